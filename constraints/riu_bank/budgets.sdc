# PORT BUDGETS
# The budgets of the 909 ps grade (Partition budgets, "Budgets at 909 ps"), derived from the top's side of
# every port group on the final layouts of release 1.3 (run S10) and on four routed tops of release 2.0
# (runs D4, D7, D8 and D9), the worst of the five. The late budget is the top's side with 5 ps of margin, not
# below half the period (the share that the test and reset ports keep), rounded up to 1 ps; the spine groups
# whose partition side is a pin register and a buffer keep the specification's 600 ps, as in release 1.3. The early budgets, one for SS
# and one for FF, are the top's side at that corner less 5 ps, rounded down to 1 ps, and 0 at most. The
# top's side at SS is the wider, since the 5% derates act on longer clock paths there. A negative early
# budget asks the partition to hold its outputs that long after its register clock and to take inputs that
# change that early; the layout's hold repairs, which load both corners, pad the ports to the FF budget,
# and the delay cells that meet it cover SS three times over.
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
  in    541    0    0  {req0_* req1_*}
  out   600    0    0  {req_credit}
  out   690    0    0  {rsp_valid rsp_op* rsp_tag* rsp_data*}
  in    600    0    0  {rsp_credit}
  in    600    0    0  {release_in_*}
  out   600  -50  -43  {release_valid release_id*}
  in    600    0    0  {mbist_run mbist_we mbist_re mbist_addr* mbist_invert mbist_checker}
  out   600    0    0  {mbist_fail*}
  out   600    0    0  {cache_error}
  in    600    0    0  {rst_n bank_index*}
  out   455  -39  -20  {cache_req_valid cache_req_op* cache_req_addr* cache_req_id* cache_req_beat* cache_req_data*}
  in    472  -36  -25  {cache_req_credit}
  in    502  -36  -25  {cache_rsp_*}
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
