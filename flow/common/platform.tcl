# TECHNOLOGY AND CELLS
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}

proc read_layout_views {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef [block_views BLOCK_LEFS] {
    read_lef $lef
  }
}

# LIBERTY
# One corner a session, the slow one unless CORNER names the fast one (FF).
# The SRAMs have a single view for both.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc read_timing_views {} {
  global lib_dir macro_masters corner
  suppress_message STA 1212
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  foreach lib [block_views BLOCK_LIBS_$corner] {
    read_liberty $lib
  }
}

proc block_views {variable} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return {}
}

# CELLS KEPT OUT OF REPAIR
# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins.
# SLVT is held back but for setup repair, so that repair does not spend the sign-off share of 35%.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* SDFL* ICG* *_ASAP7_75t_SL}

# SLVT IN SETUP REPAIR
# The specification allows up to 35% of SLVT cells at each level. Synthesis and design repair use RVT and
# LVT, and each setup repair may take SLVT cells where a path needs them, through allow_slvt before it and
# bar_slvt after it.
proc allow_slvt {} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use [lsearch -all -inline -not -exact $::dont_use_cells *_ASAP7_75t_SL]
}

proc bar_slvt {} {
  set_dont_use $::dont_use_cells
}

# WIRE VALUES
# The platform gives M8 and M9 no resistance, which stops the grid analysis,
# so they take the values of the extraction rules.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# EXTRACTED TIMING
# The port budgets count from the register nearest the mean clock arrival, which the constraints choose
# when they are read. Read again after extraction, as sign-off reads them on an extracted layout, they take
# the same reference as sign-off. The wires are extracted once more, since a load that the constraints set
# after the parasitics is timed wrongly until they are read again.
proc extract_for_timing {sdc} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -ext_model_file $rules -for_timing
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $rules -for_timing
}

# PORT HOLD OFFSET
# The partitions' port constraints add port_hold_offset to every minimum delay. A hold repair reads them
# with its own hold margin there, so that the ports are padded to their early budgets alone, which hold
# their margin already, less a few ps for the difference to sign-off, and reads them again at 0 after it
# (Partition budgets, "Budgets at 909 ps").
# The ports keep 2 ps of the stage's margin, the most by which sign-off read the ports' hold under the
# layout's own timing (run D5: 2.0 ps on the bank's cache responses).
set port_hold_margin 2.0

proc read_port_hold_sdc {offset} {
  set ::port_hold_offset [expr {max(0.0, $offset - $::port_hold_margin)}]
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# STAGES
proc read_stage {name {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  read_layout_views
  read_timing_views
  read_db $::env(RESULTS)/$name.odb
  read_sdc $sdc
  set_wire_values
  set_dont_use $::dont_use_cells
}

proc write_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}
