# SCAN TWINS
# Every flop of the kit that has a scan version is a DFFHQN. Its twin SDFH has
# the same drive and threshold, and the pins CLK, D and QN keep their nets.
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  return $twin
}

# Flops and latches have a CLK pin, and so do the clock gates, which keep
# their own scan enable.
proc is_sequential {master} {
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# The twin has two more pins, so the flop is rebuilt under its own name rather
# than swapped in place.
proc rebuild_as {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL"} {
    $module addInst $scan_flop
  }
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  return $scan_flop
}

# A port buffer from the floorplan stands between an input port and its loads,
# so the scan enable and the chains join the net behind it.
proc port_load_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Scan enable joins every SE pin now, and SI stays open until the chains are
# stitched by placement. A flop or latch without a twin stops the run.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set enable [port_load_net $enable_port]
  if {$enable eq "NULL"} {
    error "no net for scan enable port $enable_port"
  }
  set swapped 0
  set without {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_sequential $master]} {
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      lappend without "[$inst getName] ([$master getName])"
      continue
    }
    set scan_flop [rebuild_as $inst $twin]
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  if {[llength $without] > 0} {
    error "flops without a scan twin: [lrange $without 0 9]"
  }
  return $swapped
}
