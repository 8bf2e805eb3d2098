# OPEN EXTRACTION
# The wires of a routed DEF priced as the sign-off parasitics are: the open extraction engine, the
# platform's rules with their first model, and each cut layer at the platform's via resistance. The
# router's own extraction read the top's register mean 2.4 to 9.7 ps early at SS against these (run X1).
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
