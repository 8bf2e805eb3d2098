Runs T1 to T11 and D1 to D7: closing the partitions and the top at 909 ps
==========================================================================

Working builds of release 2.0 between run C2 (release 1.3 timed at 909 ps) and the release build. Each
trial changed what the figures before it called for, in the order of the classes of run C2: the ports'
hold padding and budgets, cell choice, the clock tree, and the ECO stage. No RTL changed. Every layout
figure here is the layout flow's own at the stage named (SS setup and FF hold, the flow's extraction),
unless marked as sign-off (``signoff run --only timing``) or flat (``make budgets-table`` and ``make
check-flat-timing`` on sign-off's parasitics). The T runs built the partitions alone; the D runs are
whole builds of the three levels.

Partitions
----------

======  ==========  =====================================================  ==============  ==============
Run     Commit      Change                                                 Bank            Fabric
======  ==========  =====================================================  ==============  ==============
T1      e201fbb     Release 1.3's flow and budgets, period 909 ps           tree -65.6 ps   floorplan stop
T2      e201fbb+    Released outlines; ports padded to derived early       ECO -28.2 ps    ECO -38.6 ps
                    budgets; hold repair keeps the setup margin; SLVT in
                    setup repair; late budgets not below 600 ps
T3      e201fbb+    Late budgets not below half the period; the fabric's   ECO +41.3 ps    ECO -16.9 ps
                    egress output gate cloned (RVT, 24 registers each)
T4      e201fbb+    The clones in SLVT, 16 registers each                  (T3)            ECO +4.4 ps,
                                                                                           hold -3.6 ps
T5      e201fbb+    port_hold_offset: ports padded to the early budgets    ECO +41.3 ps    ECO +10.5 ps,
                    without the stage's hold margin                                        hold -3.1 ps
T7      5343b4b     Hold mend at the ECO stage (SLVT buffer)               sign-off        ECO +2.6 ps,
                                                                           +67.6/+10.2 ps  hold +2.7 ps;
                                                                                           sign-off
                                                                                           +9.6/+1.8 ps
T9      01d666f-    Budgets from S10 and D4 with 5 ps margin, early by     ECO +24.7 ps,   ECO +5.8 ps,
                    corner; the ingress input gate cloned too              hold +2.2 ps    hold +1.5 ps
T11     01d666f     Hold mend by threshold voltage first, under 2 ps       sign-off        ECO +9.7 ps,
                                                                           +48.2/+0.2 ps   hold +1.8 ps;
                                                                                           sign-off
                                                                                           +12.7/+1.2 ps
======  ==========  =====================================================  ==============  ==============

T1 stopped at the fabric's floorplan: the floorplan sized the outline from the netlist's area, which the
909 ps synthesis made 0.054 um wider than release 1.1's pin table. The outlines are now those of the RTL
freeze. In T1 the bank's tree stage left -65.6 ps, on the same paths as C2: delay cells on every input.

In T2 the bank's worst paths were the clock gates of its request lanes (``req0_mask[1]`` to
``u_queue.g_lane[0].u_lane_gate.u_icg/ENA``, -25.5 ps): the enable is ``req*_valid`` and the lane mask,
straight from the pins, and the gate is clocked 115 ps before the registers' mean. The top's side of the
lanes was 497.8 ps in S10, so a budget of 510 ps in place of the 600 ps floor gave the gate the time back
(T3). The fabric's worst was ``fab_out_ready`` to its egress output gate (-39.1 ps): the gate is clocked 111
ps early, since the tree clocks it by the depth of the 256 registers behind it, and the RVT ``ICGx1``'s
enable takes 67.4 ps of setup at SS. Cloning it into 11 gates of 24 registers brought the gates' clock to
115-120 ps (T3, -17.4 ps), and SLVT gates of 16 registers, whose enable takes less setup, to +4.4 ps (T4).

From T4 on, the fabric's tightest paths run from ``fab_out_ready`` to ``u_egress.u_buffer.staged[0]`` and
``staged[1]``: with the link's early budget at FF, the 5% derates on both clock paths and the registers
clocked 21 ps after the budget's reference at FF, the path must take 2 to 4 ps more at FF, and each ps of
added delay costs 3 to 5 ps at SS. The repair leaves them (RSZ-0064), so the ECO stage mends them: an SLVT
buffer cost 8 to 20 ps of setup (T7), the driver in LVT or RVT 0 to 9 ps (T11).

Top and flat timing
-------------------

======  ==========  ==================================================  ==========  ===========  ==========================
Run     Commit      Change                                              Top (ECO)   Flat         Worst margin / clock offset
======  ==========  ==================================================  ==========  ===========  ==========================
D1      5343b4b     First whole build at 909 ps                         +12.1 ps,   +19.8 ps,    late -45.3 ps (fabric
                                                                        +8.5 ps     +6.6 ps      ``req1_*``); early -12.1
                                                                                                 ps (link); u_bank1 -10.6
                                                                                                 ps at SS, u_fabric +7.9 ps
                                                                                                 at FF
D2      5343b4b+    The tree stage aims at a bias measured on D1        +5.6 ps     not timed    u_bank3 +10.2/+12.2 ps,
                                                                                                 taken back
D4      01d666f-    The ECO stage trims the partitions' clock buffers   +6.1 ps     (see text)   late -51.5 ps (fabric
                    against the bias of D1                                                       ``rsp0_*``); early -1.5
                                                                                                 ps (link); u_bank1
                                                                                                 -5.1/+7.0 ps
======  ==========  ==================================================  ==========  ===========  ==========================

D1 passed flat timing, but the budgets table showed the top taking more than the budgets derived from S10
on several spine groups (up to 51.5 ps on the fabric's responses in D4): the top was synthesized and
repaired at 909 ps, and its stations and merge moved. The derivation therefore takes the worse of the two
tops, S10 and D4, with 5 ps of margin in place of 10 ps; with 10 ps the link's late budget would have been
630 ps, which the fabric's ``fab_out_ready`` paths cannot give. The top's early side is -31.5 ps at SS and
-20.0 ps at FF on the link, since the derates act on longer clock paths at SS, so each group has an early
budget for each corner, and the layout stages pad to FF's.

The partitions' clocks: the tree stage balances each partition to the top's own registers on its
placement estimate. On D1, flat timing put ``u_bank1`` and ``u_bank3`` 10.6 and 10.3 ps early at SS and
0.1 and 0.4 ps late at FF, and ``u_fabric`` 7.9 ps late at FF. The views and extracted wires at the ECO stage
estimated each bank 6.1 to 7.1 ps later at SS and 4.0 to 4.8 ps later at FF than flat timing, and the fabric
1.4 and 0.4 ps; that difference is the bias of ``flow/riu_top/clock_bias.tsv``. A bias at the tree stage
(D2) moved with the cells it chose (a delay cell's estimate was 12 ps off) and was taken back. At the ECO
stage the buffers alone follow it within 1.2 ps (D4). What remains is the spread between the corners: the
top's branches to the far banks carry more wire than its branches to its own registers, so those banks run
later at FF than at SS by 10.7 ps against the top's registers, and any buffer in front of the pin adds at
least about 0.55 ps at FF for each ps at SS. A window of 10 ps (within 5 ps each way) then leaves
``u_bank1`` short by up to 2 ps, which the release build's figures give below.
