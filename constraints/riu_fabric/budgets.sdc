# PORT BUDGETS
# The budgets of the 909 ps grade (Partition budgets, "Budgets at 909 ps"), derived from the top's side of
# every port group on the final layouts of release 1.3 (run S10) and on four routed tops of release 2.0
# (runs D4, D7, D8 and D9), the worst of the five. The late budget is the top's side with 5 ps of margin, not
# below half the period (the share that the test and reset ports keep), rounded up to 1 ps; the spine groups
# whose partition side is a pin register and a buffer keep the specification's 600 ps, as in release 1.3.
# The link's inputs take 626 ps and -28 ps at FF, 3.2 ps over D9's late side and 3.4 ps under D8's early
# side at FF, in place of the derived 628 ps and -30 ps: the fabric's paths from fab_out_ready to its
# egress buffer must take 2 to 4 ps more at FF than they do and lose three to five times that at SS, and
# with 628 ps and -30 ps they held neither (run D10, hold -0.2 ps at sign-off).
#
# The corner of the session: sign-off sets SIGNOFF_CORNER, the project's own timing sessions CORNER. A layout
# stage with both corners loaded takes FF's, and TT takes FF's.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set budget_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::env(CORNER)]} {
  set budget_corner $::env(CORNER)
} else {
  set budget_corner FF
}
#   direction  late  early SS  early FF  ports
set budgets {
  in    626  -43  -28  {fab_in_valid fab_in_flit* fab_out_ready fab_out_credit}
  out   565  -20  -17  {fab_in_ready fab_in_credit fab_out_valid fab_out_flit*}
  out   600    0    0  {req0_* req1_*}
  in    600    0    0  {req_credit*}
  in    600    0    0  {rsp0_* rsp1_*}
  out   600    0    0  {rsp_credit*}
  in    600    0    0  {release_valid* release_id*}
  in    600    0    0  {bank_error*}
  in    600    0    0  {mbist_run mbist_we mbist_re mbist_addr* mbist_invert mbist_checker mbist_done mbist_result*}
  out   600  -47  -42  {mbist_fail*}
  in    600    0    0  {rst_n}
}

# Minimum delays. The layout's hold repair sets port_hold_offset to its own hold margin while it repairs,
# since the early budgets hold their margin already: the ports are then padded to the early budgets alone.
# Every other reader, sign-off among them, takes 0.
proc apply_early_budgets {outside budgets corner} {
  set hold_offset [expr {[info exists ::port_hold_offset] ? $::port_hold_offset : 0}]
  foreach {direction late early_ss early_ff names} $budgets {
    set early [expr {($corner eq "SS" ? $early_ss : $early_ff) + $hold_offset}]
    if {$direction eq "in"} {
      set_input_delay {*}$outside -min $early [get_ports $names]
    } else {
      set_output_delay {*}$outside -min $early [get_ports $names]
    }
  }
}
