source $::env(FLOW_DIR)/common/eco_session.tcl

# TOP CLOCK TRIM
# The edits that flat timing of this same layout calls for (scripts/eco_trim.py, written under the build
# folder by the trim stage), as the top's last round. A cell that is missing or has another master stops
# the stage, as does a round that is taken back. A table without edits passes the layout on as it is.
extract_for_timing $::env(SDC)
set report [open $::env(REPORTS)/[expr {[info exists ::env(TRIM_REPORT)] ? $::env(TRIM_REPORT) : "6_trim"}].rpt w]
puts $report "level $level"
puts $report "before"
puts $report [join [corner_figures] \n]
source $::env(FLOW_DIR)/common/clock_balance.tcl
foreach inst [partition_instances] {
  puts $report "clock by the views [offset_text $inst]"
}

set edits {}
set channel [open $::env(TRIM_TABLE)]
foreach line [split [read $channel] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 4 || [lindex $fields 0] ni {clock data}} {
    error "trim: can't read the table line: $line"
  }
  lappend edits {*}[lrange $fields 1 3]
}
close $channel

if {[llength $edits] == 0} {
  puts $report "no edit: flat timing puts every partition within the limit and every port within its budget"
} else {
  if {![trim_round $edits]} {
    error "trim: the table's round was taken back"
  }
  foreach inst [partition_instances] {
    puts $report "clock by the views after the trim [offset_text $inst]"
  }
}
check_placement
write_result [expr {[info exists ::env(TRIM_RESULT)] ? $::env(TRIM_RESULT) : "6_final"}]
