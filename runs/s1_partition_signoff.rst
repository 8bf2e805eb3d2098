S1: first sign-off of the routed partitions
===========================================

``signoff run`` was run on the routed bank and fabric of run R1 (all groups, four jobs). The bank passed 24
checks and the fabric 22. Routing, DRC, LVS, equivalence, the RTL comparison, slack in every mode at the
slow and fast corners, crossings, power and the macro views passed at both levels. What failed:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - report line
   * - riu_bank
     - structure
     - ``4 constant outputs not listed under [[allow]] what = "constant_output": rsp_status[0] ...``
   * - riu_bank
     - clocks
     - ``slew/func/TT 105.37 ps (at most 60), u_line.due[18]$_SDFF_PP0_/CLK; 62 of 6259 pins over``
   * - riu_bank
     - electrical
     - ``18 ports meet logic with no buffer or pad between: cache_rsp_valid, mbist_re, ...``
   * - riu_fabric
     - clocks
     - ``slew/func/TT 176.72 ps (at most 60), u_egress.u_buffer.bist_fail[0]$_SDFFE_PP0P_/CLK; 116 of 3124 pins over``
   * - riu_fabric
     - clocks
     - ``port_skew/func/SS/clk 0.087875 ns (at most 0.05) ... 31 of 1079 port registers over``
   * - riu_fabric
     - electrical
     - ``17 ports meet logic with no buffer or pad between: bank_error[0], ...``
   * - riu_fabric
     - ir
     - ``drop/VDD 0.54729 % (at most 0.4), 3.83 mV at u_ingress.u_ingress_ram0.u_macro``
   * - both
     - record
     - ``runs/signoff.csv has no row``

Diagnosis and fixes:

- The bank's response status is constant by design (a bank answers only requests that it can serve, and
  the fabric answers the error cases). It is listed under ``[[allow]]`` with that reason.
- Inputs whose pin register has a synchronous reset or a lane filter meet a gate, not a flop. Placement now
  puts a buffer on every partition input (``buffer_ports -inputs``). The bank then placed at +77.1 ps with no
  overflow.
- The fabric's slow clock pins sit on a leaf that also carries the clock pins of an SRAM (25 fF for each of
  its two clock pins), so that leaf's slew and arrival are both high. The late leaf is also what moves the
  port registers' skew. The SRAM clock pins need their own buffer or a stronger leaf driver.
- The fabric's drop is highest at the ingress register file at the north end of its column, far from the
  grid's strongest straps. The partition grid needs more M5 and M6 straps over the column.
- The record is written once every level passes with ``--record``.

The bench failure that the fabric's run also showed came from a testbench case that was being written at
the time; the finished case passes on the RTL and at gate level (``--only bench,gatesim`` on the fabric).
