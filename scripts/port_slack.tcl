# PARTITIONS AND PORT GROUPS
# Each group is a label and its port patterns. A port that matches none counts under "others". The scan
# data ports carry data only in shift, so the other modes leave them untimed.
set instances {
  riu_bank {u_bank0 u_bank1 u_bank2 u_bank3}
  riu_fabric {u_fabric}
}
set port_groups {
  riu_bank {
    req0_* {req0_*}
    req1_* {req1_*}
    req_credit {req_credit}
    rsp_* {rsp_*}
    release_* {release_*}
    mbist_* {mbist_*}
    cache_req_* {cache_req_*}
    cache_rsp_* {cache_rsp_*}
    scan_in/out {scan_in* scan_out*}
  }
  riu_fabric {
    fab_* {fab_*}
    req0_* {req0_*}
    req1_* {req1_*}
    req_credit {req_credit*}
    rsp0_* {rsp0_*}
    rsp1_* {rsp1_*}
    rsp_credit {rsp_credit*}
    release_* {release_*}
    bank_error {bank_error*}
    mbist_* {mbist_*}
    scan_in/out {scan_in* scan_out*}
  }
}
set untimed {scan_in/out {func mbist}}

proc fail {text} {
  puts "FAIL port-slack: $text"
  exit 1
}

proc signed {value} {
  if {$value eq ""} {
    return none
  }
  return [format %+.1f $value]
}

proc lookup {values keys fallback} {
  if {[dict exists $values {*}$keys]} {
    return [dict get $values {*}$keys]
  }
  return $fallback
}

proc worst {current value} {
  if {$current eq ""} {
    return $value
  }
  return [expr {min($current, $value)}]
}

proc group_of {name} {
  foreach {label patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $label
      }
    }
  }
  return others
}

proc write_table {output header rows} {
  set widths [lrepeat [llength [lindex $header 0]] 0]
  foreach cells [concat $header $rows] {
    set widths [lmap width $widths cell $cells { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $output ""
  puts $output $rule
  foreach cells $header {
    puts $output [string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] "  "]]
  }
  puts $output $rule
  foreach cells $rows {
    puts $output [string trimright [join [lmap width $widths cell $cells { format %-${width}s $cell }] "  "]]
  }
  puts $output $rule
}

# TABLE
# With PARTS set, the figures of the timing sessions are joined into the tables of one partition, and no
# design is read.
if {[info exists ::env(PARTS)]} {
  set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : ""}]
  if {![dict exists $instances $partition]} {
    fail "no port groups for the partition \"$partition\""
  }
  set copies [dict get $instances $partition]
  set groups [dict get $port_groups $partition]
  set column [expr {$partition eq "riu_bank" ? "Bank" : "Instance"}]
  proc figure {value line} {
    if {$value eq "none"} {
      return ""
    }
    if {![string is double -strict $value]} {
      fail "can't read \"$value\" in: $line"
    }
    return $value
  }

  set shape {flat 8 own 9 clock 6}
  set sessions {}
  set flat {}
  set own {}
  set clock {}
  foreach part $::env(PARTS) {
    if {![file readable $part]} {
      fail "no figures in $part"
    }
    set channel [open $part]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[llength $lines] == 0} {
      fail "no figures in $part"
    }
    foreach line $lines {
      if {[catch {llength $line} count]} {
        fail "can't read the line: $line"
      }
      set kind [lindex $line 0]
      if {![dict exists $shape $kind] || $count != [dict get $shape $kind]} {
        fail "can't read the line: $line"
      }
      lassign $line - mode corner
      if {[list $mode $corner] ni $sessions} {
        lappend sessions [list $mode $corner]
      }
      switch $kind {
        flat {
          lassign $line - - - copy name direction setup hold
          if {$copy ni [concat {*}[dict values $instances]] || $direction ni {in out}} {
            fail "can't read the line: $line"
          }
          if {$copy ni $copies} {
            continue
          }
          dict set flat $mode $corner $copy $name [list $direction [figure $setup $line] [figure $hold $line]]
        }
        own {
          lassign $line - - - name direction late early setup hold
          if {$direction ni {in out}} {
            fail "can't read the line: $line"
          }
          dict set own $mode $corner $name [list $direction [figure $late $line] [figure $early $line] \
            [figure $setup $line] [figure $hold $line]]
        }
        clock {
          lassign $line - - - instance pin registers
          dict set clock $instance $mode $corner [list [figure $pin $line] [figure $registers $line]]
        }
      }
    }
  }

  # Every session needs the partition's own timing beside the flat one.
  foreach session $sessions {
    foreach kind {flat own} {
      if {![dict exists [set $kind] {*}$session]} {
        fail "no $kind figures for [join $session]"
      }
    }
  }

  # MARGINS
  # A port's late margin is its flat setup slack less its setup slack in the partition's own timing, and
  # the early margin the same for hold. Both sessions time the partition's side alike, so the difference
  # is the budget less what the top takes, clock reconvergence and reference offsets included.
  set figures {}
  foreach session $sessions {
    lassign $session mode corner
    foreach copy $copies {
      if {![dict exists $flat $mode $corner $copy]} {
        fail "no figures for $copy in $mode $corner"
      }
      dict for {name values} [dict get $flat $mode $corner $copy] {
        lassign $values direction setup hold
        if {$setup eq "" && $hold eq ""} {
          continue
        }
        if {![dict exists $own $mode $corner $name]} {
          fail "the partition's own timing in $mode $corner has no port $name"
        }
        lassign [dict get $own $mode $corner $name] own_direction late early own_setup own_hold
        if {$own_direction ne $direction} {
          fail "$name is an $direction port of $copy but an $own_direction port of $partition alone"
        }
        if {$late eq "" || $early eq ""} {
          fail "the constraints of $partition for $mode give $name no budget"
        }
        set group [group_of $name]
        set key [list $mode $group $copy]
        set known [lookup $figures [list {*}$key budget $direction] {}]
        dict set figures {*}$key budget $direction [lsort -unique -real [concat $known $late]]
        foreach side {setup hold} own_side [list $own_setup $own_hold] margin {late early} {
          set value [set $side]
          if {$value eq ""} {
            continue
          }
          if {$own_side eq ""} {
            fail "$name is timed for $side in the flat $mode $corner session but not in the partition's own"
          }
          dict set figures {*}$key $corner $side [worst [lookup $figures [list {*}$key $corner $side] ""] $value]
          set difference [expr {$value - $own_side}]
          set current [lookup $figures [list {*}$key $margin] {"" ""}]
          if {[lindex $current 0] eq "" || $difference < [lindex $current 0]} {
            dict set figures {*}$key $margin [list $difference $corner]
          }
        }
      }
    }
  }

  # Every group has setup and hold figures in every session, except where it is listed as untimed.
  set labels [concat [dict keys $groups] others]
  foreach session $sessions {
    lassign $session mode corner
    foreach group $labels {
      set expected [expr {$mode ni [lookup $untimed $group {}]}]
      foreach copy $copies {
        foreach side {setup hold} {
          set found [dict exists $figures $mode $group $copy $corner $side]
          if {$expected && !$found} {
            fail "no $side figure for $group of $copy in $mode $corner"
          }
          if {!$expected && [dict exists $figures $mode $group $copy]} {
            fail "$group of $copy is timed in $mode $corner, where it is listed as untimed"
          }
        }
      }
    }
  }

  proc budget_text {budgets} {
    set parts {}
    foreach direction {out in} {
      if {[dict exists $budgets $direction]} {
        lappend parts [join [lmap value [dict get $budgets $direction] { format %.0f $value }] ,]
      }
    }
    if {[llength $parts] == 2 && [lindex $parts 0] eq [lindex $parts 1]} {
      set parts [lrange $parts 0 0]
    }
    return [join $parts /]
  }

  set output [open $::env(TABLE) w]
  puts $output ".. Written by scripts/port_slack.tcl (make budgets-table) from flat timing of the final layouts."

  # PORT TABLES, ONE A MODE
  set modes {}
  foreach session $sessions {
    if {[lindex $session 0] ni $modes} {
      lappend modes [lindex $session 0]
    }
  }
  set worst_late {}
  set worst_early {}
  foreach mode $modes {
    set corners {}
    foreach session $sessions {
      if {[lindex $session 0] eq $mode} {
        lappend corners [lindex $session 1]
      }
    }
    set rows {}
    foreach group $labels {
      if {![dict exists $figures $mode $group]} {
        continue
      }
      foreach copy $copies {
        set values [dict get $figures $mode $group $copy]
        set budgets [dict get $values budget]
        set cells [list $group [join [lsort -decreasing [dict keys $budgets]] /] [budget_text $budgets] $copy]
        foreach corner $corners {
          foreach side {setup hold} {
            lappend cells [signed [lookup $values [list $corner $side] ""]]
          }
        }
        foreach margin {late early} {
          lassign [lookup $values $margin {"" ""}] value corner
          lappend cells [signed $value]
          set summary worst_$margin
          if {$value ne "" && ([set $summary] eq "" || $value < [lindex [set $summary] 0])} {
            set $summary [list $value $group $copy $mode $corner]
          }
        }
        lappend rows $cells
      }
    }
    set first [list Ports Dir Budget $column]
    set second [list "" "" "" ""]
    foreach corner $corners {
      lappend first "$mode $corner" "$mode $corner"
      lappend second setup hold
    }
    lappend first "$mode late" "$mode early"
    lappend second margin margin
    write_table $output [list $first $second] $rows
  }

  # CLOCK TABLE
  set rows {}
  foreach instance [dict keys $clock] {
    set cells [list $instance]
    foreach session $sessions {
      foreach value [lookup $clock [list $instance {*}$session] {"" ""}] {
        lappend cells [expr {$value eq "" ? "" : [format %.1f $value]}]
      }
    }
    lappend rows $cells
  }
  set first [list Clock]
  set second [list ""]
  foreach session $sessions {
    lappend first [join $session] [join $session]
    lappend second pin registers
  }
  write_table $output [list $first $second] $rows

  # SUMMARY
  puts $output ""
  foreach margin {late early} {
    set found [set worst_$margin]
    if {$found eq ""} {
      fail "no $margin margin in any session"
    }
    lassign $found value group copy mode corner
    puts $output "worst $margin margin [signed $value] ps $group $copy $mode $corner"
  }
  close $output
  exit 0
}

# DESIGN
# The flat top, or a partition alone under its own constraints.
source [file join [file dirname [file normalize [info script]]] checks flat_timing.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set figures {}

# The slack of a path through a port is taken at the partition's own cells on the port's net, the loads of
# an input or the driver of an output, so that the flat session and the partition alone read the same pins.
# Where an input has several loads, such as a hold delay cell beside its register, the worst of them counts.
proc slack_of {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

proc own_cell {net direction} {
  set cells {}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq $direction} {
      lappend cells $pin
    }
  }
  if {[llength $cells] == 0 || ($direction eq "output" && [llength $cells] != 1)} {
    fail "$net has [llength $cells] cells of the partition on its net as its $direction"
  }
  return $cells
}

if {$::env(TOP) ne "riu_top"} {
  # BUDGETS
  # Each port's input or output delay as the partition's constraints of the mode set it.
  set written $::env(REPORT_STEM)_constraints.sdc
  write_sdc $written
  set budgets {}
  set channel [open $written]
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay} $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*) \[get_ports \{([^ \}]+)\}\]$} $line -> kind value options name]} {
      fail "can't read the constraint: $line"
    }
    set options [regsub -all {\[get_(clocks|pins) \{[^\}]*\}\]} $options ""]
    set sides {max min}
    foreach option $options {
      switch -- $option {
        -max - -min { set sides [string range $option 1 end] }
        -clock - -reference_pin - -add_delay - -rise - -fall {}
        default { fail "can't read the constraint: $line" }
      }
    }
    foreach side $sides {
      set current [lookup $budgets [list $name $side] ""]
      if {$current eq "" || ($side eq "max" ? $value > $current : $value < $current)} {
        dict set budgets $name $side $value
      }
    }
  }
  close $channel
  if {[dict size $budgets] == 0} {
    fail "no input or output delay in the constraints of $::env(TOP) for $mode"
  }

  # OWN PORTS
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set cell [own_cell $name [expr {$direction eq "in" ? "input" : "output"}]]
    lappend figures [list own $mode $corner $name $direction [lookup $budgets [list $name max] none] \
      [lookup $budgets [list $name min] none] [slack_of $cell max] [slack_of $cell min]]
  }
} else {
  # CLOCK ARRIVALS
  # Early and late times of rising data at a pin from the rising clock edge, taken midway between the
  # two, as the partitions' latency views take them.
  proc arrival_at {pin} {
    with_output_to_variable text {report_arrival $pin}
    if {![regexp {\(clk \^\) r (\S+):(\S+) f} $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      return ""
    }
    return [expr {($early + $late) / 2.0}]
  }

  set partitions [concat {*}[dict values $instances]]
  set sums {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} {
      continue
    }
    set time [arrival_at $pin]
    if {$time eq ""} {
      continue
    }
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $partitions} {
      set owner riu_top
    }
    foreach key [list $owner all] {
      lassign [lookup $sums $key {0 0}] total count
      dict set sums $key [list [expr {$total + $time}] [expr {$count + 1}]]
    }
  }
  foreach key [concat riu_top $partitions all] {
    if {![dict exists $sums $key]} {
      fail "no register clocked by clk in $key"
    }
    lassign [dict get $sums $key] total count
    set pin_arrival none
    if {$key in $partitions} {
      set roots [get_pins -of_objects [get_nets $key/clk]]
      if {[llength $roots] != 1} {
        fail "$key/clk reaches [llength $roots] cells, not one clock root"
      }
      set pin_arrival [arrival_at [lindex $roots 0]]
      if {$pin_arrival eq ""} {
        fail "no clock arrival at $key/clk"
      }
    }
    lappend figures [list clock $mode $corner $key $pin_arrival [expr {$total / $count}]]
  }

  # FLAT PORTS
  foreach instance $partitions {
    foreach port [get_pins $instance/*] {
      set name [lindex [split [get_full_name $port] /] end]
      if {$name eq "clk"} {
        continue
      }
      set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
      set cell [own_cell $instance/$name [expr {$direction eq "in" ? "input" : "output"}]]
      lappend figures [list flat $mode $corner $instance $name $direction [slack_of $cell max] [slack_of $cell min]]
    }
  }
}

set output [open $::env(OUT) w]
foreach line $figures {
  puts $output $line
}
close $output
puts "port-slack: $::env(TOP) $mode $corner, [llength $figures] lines in $::env(OUT)"
