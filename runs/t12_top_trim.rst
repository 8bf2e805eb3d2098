T12: the top's trim from flat timing
=====================================

Release build S11 (commit ff9947f) left two targets of the 1.1 GHz grade open in ``make budgets-table``:
the late margin of ``rsp_valid`` of ``u_bank1`` (-10.9 ps at SS) and the clocks of ``u_bank0`` and
``u_fabric`` (-6.6 and -6.7 ps from the top's register mean at SS, -5.8 and -4.8 ps at FF, against 5 ps).
Run T12 traced both on S11's layouts with the flat timing of ``make budgets-table`` (sign-off parasitics of
the three levels), wrote the edits as a table, and laid the table into S11's routed top with the ECO stage.

Causes
------

``rsp_valid`` of ``u_bank1``. Its worst path at SS runs from the bank's ``u_pipe.rsp_valid`` register
through two slew buffers at the top into the merge's credit count (``u_merge.lane_credits[6]``): an OR and
inverter tree, three full adders and a NOR, most of them RVT (``OR3x1`` 54.1 ps, the adders' carry and sum
50 to 103 ps). The top's side took 700.9 ps of the 690 ps budget. The top's own timing passes the path by
+65.4 ps, since the bank's register launches it 76.4 ps ahead of the budget, so no stage of the top's flow
saw a miss: its repair works on its own slack, not on the budget.

The clocks. The tree stage and the ECO stage set the delay cells in front of each partition's clock pin
from the partitions' timing views on the flow's extracted wires. On S11 they put ``u_bank0`` at -4.3 ps and
``u_fabric`` at -2.2 ps at SS, where flat timing reads -6.6 and -6.7 ps: the views' estimate of a partition
runs 2.3 to 4.5 ps late against flat timing on the same layout, and the bias differs from partition to
partition and from top to top (run record of the closure trials, D1 to D7).

The edits
---------

``make eco-trim-table`` (``scripts/eco_trim.py`` and ``scripts/eco_trim.tcl``, flat sessions at SS and
FF on S11's layouts) looked at every partition more than 4 ps from the top's mean at either corner, and at
every partition pin with a late margin under 0:

- For a partition's clock, each of the 28 delay masters on each delay cell in front of its clock pin, and
  on both cells at once where there are two, with the partition's register mean against the top's at SS
  and at FF; the edit with the smaller worse corner wins, fewer edits and equal footprints first within
  0.3 ps, and no edit that takes the slew at the pin over 55 ps.
- For a pin, the top's cells on its worst path to SLVT one at a time, the best first, until the flat slack
  is the partition's own plus 5 ps. SLVT twins have the cell's footprint, so only the cell's GDS changes.

The table, ``flow/riu_top/eco_trim.tsv``, with the figures that flat timing predicts:

=========================  =====================  =====================  ==================================
Cell                       From                   To                     Prediction at SS / FF
=========================  =====================  =====================  ==================================
u_bank0_clock_delay4792    BUFx3_ASAP7_75t_R      BUFx4_ASAP7_75t_R      u_bank0 -6.60 / -5.82 ps to
                                                                         -1.37 / -1.76 ps
u_fabric_clock_delay4800   HB2xp67_ASAP7_75t_L    HB3xp67_ASAP7_75t_L    u_fabric -6.70 / -4.76 ps to
u_fabric_clock_delay4802   BUFx4_ASAP7_75t_R      BUFx6f_ASAP7_75t_R     -0.22 / -0.81 ps
_05839_                    OR3x1_ASAP7_75t_R      OR3x1_ASAP7_75t_SL     u_bank1 rsp_valid flat slack
                                                                         65.44 to 86.87 ps, wanted 81.38 ps
=========================  =====================  =====================  ==================================

Worst flat setup at SS 17.02 to 22.20 ps, worst hold at FF 8.92 ps before and after; hold through the
SLVT cell 106.8 ps at FF.

The ECO stage
-------------

The top's ECO stage applies the table as its last round, after the rounds that S11's top ran (none: it met
setup and hold), so that every cell of the table is there with the master it names; a missing cell, another
master or a round that is taken back stops the stage. The first form of the round took its edits through
the ECO stage's own way of routing again, which destroys the wires of every net whose pins changed: the
resized delay cells' clock nets (``clknet_leaf_0_clk``, ``clknet_leaf_1_clk`` and the nets to the two
partitions' clock pins) were left without wires, with or without their clock type, and after a second,
whole global route as well, and the round was taken back. The round now goes through the router's own
session for small edits, which places the cells that changed and routes the nets that changed, clock nets
included; on S11's top it kept the round with 0 router markers, 0 nets without wire, and setup 17.3 to
22.6 ps and hold 9.4 ps at the flow's own timing.

Result on S11's top
-------------------

The trimmed top was written to GDS and timed by sign-off (``signoff run signoff/riu_top.toml --only
parasitics,slack,clocks,electrical,corners``, the rest of sign-off not run), and ``make budgets-table`` ran
on its new parasitics with the partitions' of S11:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      14 of 14 items passed
   PASS  clocks       15 of 15 items passed
   figures: period_ns=0.909 setup_slack_ns=0.022122 hold_slack_ns=0.008968

==========  ===================  ===================
Partition   SS, S11 -> T12 (ps)  FF, S11 -> T12 (ps)
==========  ===================  ===================
u_bank0     -6.6 -> -1.4         -5.8 -> -1.8
u_bank1     -2.2 -> -2.2         -3.1 -> -3.1
u_bank2     -1.5 -> -1.6         -1.8 -> -1.8
u_bank3     -0.1 -> -0.1         -2.7 -> -2.7
u_fabric    -6.7 -> -0.1         -4.8 -> -0.7
==========  ===================  ===================

Budget margins: bank worst late +4.8 ps (``cache_req_*`` of ``u_bank2``) and early +4.9 ps (``cache_req_*``
of ``u_bank3``), ``rsp_*`` of ``u_bank1`` +10.3 ps late (S11: -10.9 ps); fabric worst late +8.1 ps and early
+9.2 ps (S11: +5.3 and +9.5 ps). Top setup +22.1 ps and hold +9.0 ps at sign-off (S11: +15.8 and +9.0 ps).

The message of commit ae64866 calls this trial T1; the run records name it T12, since T1 to T11 name
earlier trials (run record of the closure trials). T12 was a trial on S11's database and not a release:
the release build is S12, a clean build of the commit that holds the table (release record).
