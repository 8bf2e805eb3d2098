proc fail {text} {
  puts "FAIL sram-slack: $text"
  exit 1
}

foreach variable {PLATFORM_DIR LAYOUT SDC PROPAGATED} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set layout $::env(LAYOUT)
set sdc $::env(SDC)
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set min_slack [expr {[info exists ::env(MIN_SLACK_PS)] ? $::env(MIN_SLACK_PS) : 25.0}]
foreach path [list $layout $sdc {*}$extra_sdc {*}$spef] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

# SLOW CORNER LIBERTY
# Cells first, so that their picosecond unit is the session's; the SRAM views are in ns.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $layout"
}
set level [$block getName]

# CLOCKS
# A layout with its clock tree is timed on the tree: each macro's clock buffer and the skew between the
# leaves lie on exactly these paths.
set propagated [expr {$::env(PROPAGATED) eq "1"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates, no SPEF"
}

# WORST SLACK BY MACRO
# Read data is taken through the macro's output pins, so that the path starts at its clock.
proc worst_slack {pins direction} {
  if {[llength $pins] == 0} {
    return ""
  }
  if {$direction eq "in"} {
    set paths [find_timing_paths -to $pins -path_delay max]
  } else {
    set paths [find_timing_paths -through $pins -path_delay max]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  fail "$level has no macro in $layout"
}

set worst ""
set failures {}
puts [format "%-36s %-20s %10s %10s %10s" macro master "clock (ps)" "in (ps)" "out (ps)"]
foreach name [lsort $macros] {
  set cell [get_cells $name]
  set inputs {}
  set outputs {}
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "input" && [get_property $pin is_clock]} {
      lappend clock_pins $pin
    } elseif {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }

  # The clock's latest arrival at the macro's clock pins (two on a two-port register file) through the tree.
  if {[llength $clock_pins] == 0} {
    lappend failures "$name has no clock pin"
    set row [list none]
  } elseif {!$propagated} {
    set row [list ideal]
  } else {
    set latest ""
    foreach pin $clock_pins {
      set arrival [sta::format_time [$pin arrival rise max] 1]
      if {![string is double -strict $arrival] || $arrival <= 0.0} {
        lappend failures "$name: clock arrives at [get_full_name $pin] at $arrival ps, not through a tree"
      } elseif {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    set row [list [expr {$latest eq "" ? "none" : $latest}]]
  }
  foreach {pins direction} [list $inputs in $outputs out] {
    set slack [worst_slack $pins $direction]
    if {$slack eq "" || ![string is double -strict $slack]} {
      lappend failures "$name $direction: no timed path"
      lappend row "none"
      continue
    }
    if {$slack < $min_slack} {
      lappend failures [format "%s %s: %.1f ps" $name $direction $slack]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    lappend row [format "%.1f" $slack]
  }
  puts [format "%-36s %-20s %10s %10s %10s" $name [get_property $cell ref_name] {*}$row]
}

if {$worst ne ""} {
  set worst [format "%.1f ps" $worst]
}
set summary [format "%s, %d macros, worst %s (at least %.1f ps), SS func, %s clocks, %s" \
  $level [llength $macros] $worst $min_slack [expr {$propagated ? "propagated" : "ideal"}] $parasitics]
if {[llength $failures] > 0} {
  fail "$summary; [join $failures {; }]"
}
puts "PASS sram-slack: $summary"
