Runs T1 to T11, D1 to D12 and B1: closing the partitions and the top at 909 ps
==============================================================================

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

The D runs are whole builds: the partitions and then the top, each top synthesized and laid out against
the partitions of the run. Flat figures are ``make check-flat-timing`` and ``make budgets-table`` on the
sign-off parasitics of the three levels; "clock" gives the partitions' register means against the top's
own at SS and FF, the worst of the five.

======  ==========  =================================================  ==========  ===========  ==============================
Run     Commit      Change                                             Top (ECO)   Flat         Worst margin late / early;
                                                                                                clock
======  ==========  =================================================  ==========  ===========  ==============================
D1      5343b4b     First whole build at 909 ps                        +12.1 ps,   +19.8 ps,    -45.3 ps (fabric ``req1``) /
                                                                       +8.5 ps     +6.6 ps      -12.1 ps (link); -10.6 ps
                                                                                                (``u_bank1``, SS)
D2      5343b4b+    The tree stage aims at a bias measured on D1       +5.6 ps     not timed    ``u_bank3`` +10.2/+12.2 ps;
                                                                                                taken back
D4      01d666f-    The ECO stage trims the partitions' clock buffers  +6.1 ps     not timed    -51.5 ps (fabric ``rsp0``) /
                    against the bias of D1                                                      -1.5 ps (link); ``u_bank1``
                                                                                                -5.1/+7.0 ps
D7      fe10721     Budgets from S10 and D4, early by corner, port     +21.5 ps,   +27.0 ps,    -12.7 ps (fabric releases) /
                    margin 2 ps                                        +10.7 ps    +10.2 ps     +2.1 ps; ``u_bank0`` -7.5/-6.4
                                                                                                ps
D8      883bd6f+    Budgets from S10, D4 and D7                        +17.8 ps,   not passed   -29.3 ps (bank releases) /
                                                                       +10.0 ps    (unrouted    -8.7 ps; ``u_bank1`` -9.5/-14.5
                                                                                   mend net)    ps
D9      883bd6f+    Budgets from four tops; unrouted nets refused      +8.8 ps,    +9.0 ps,     -21.8 ps (``u_bank3`` cache
                                                                       +11.0 ps    +6.6 ps      responses) / +2.1 ps; ``u_bank2``
                                                                                                +10.5 ps at SS
D10     969c143-    Spine at 600 ps, cache stubs held, ECO hold keeps  not timed   not timed    fabric sign-off hold -0.2 ps
                    5 ps of setup; link 628/-30 ps
D11     969c143     Link 624/-28 ps                                    stopped     not timed    global route -205.7 ps
D12     b4468f5+    Link 628/-29 ps                                    +18.9 ps,   not timed    -31.7 ps / -30.0 ps (bank
                                                                       +9.7 ps                  responses)
B1      b4468f5+    Link 626/-28 ps                                    +17.8 ps,   +19.3 ps,    +3.1 ps / +5.0 ps (bank cache
                                                                       +10.2 ps    +9.8 ps      requests); ``u_bank0`` -6.8/-5.9
                                                                                                ps
======  ==========  =================================================  ==========  ===========  ==============================

D1 passed flat timing, but the budgets table showed the top taking more than the budgets derived from S10
on several spine groups: the top was synthesized and repaired at 909 ps, and its stations and merge moved.
Each later top moved again, because every partition change reaches the top's synthesis and placement
through the partitions' placement-stage views, and the top's tree latency went from 578 ps (D4) to 466 ps
(D7) and 570 ps (D8) at SS. The derivation therefore takes the worst side over every top measured, with
5 ps of margin, and the spine groups whose partition side is a pin register keep 600 ps, which the top's
side on them never reached (at most 535.9 ps). The top's early side is -31.5 ps at SS and -20.0 ps at FF on
the link in D4, since the derates act on longer clock paths at SS, so each group has an early budget for
each corner, and the layout stages pad to FF's.

Three flow faults showed on the way. The route stage's overflow count took an edge of capacity 2 for
2 tracks where it has 3 (D7, fixed). A mending buffer's net in the fabric was left without a wire, which
neither the router's check nor check_wiring saw and flat timing found as an unannotated driver (D8); every
ECO trial that leaves such a net is now taken back, and the stage stops on one. And the top's hold repair
put 57 ps on a cache response stub of ``u_bank3`` (D9); every cache stub is now held, as the link's are.

The link's inputs are the one group below the derivation's rule. With the derived 628 ps and -30 ps at FF
the fabric's paths from ``fab_out_ready`` to ``u_egress.u_buffer.staged[0]`` held neither (D10: sign-off
hold -0.2 ps at FF, +5.4 ps of setup, no mend that did not cost more setup than it had). D11 and D12 tried
624/-28 ps and 628/-29 ps: D11's top stopped at global route, where the top's design repair put 4,321
buffers on nets into the partitions and a release path from ``u_release_id_station`` to the fabric missed
by 211.7 ps; D12's fabric met its own timing at +1.6/+2.6 ps, but its top took 31.7 ps more than the bank's
response budget. B1 (626 ps, -28 ps at FF, in a worktree of its own) gave the fabric +10.9/+3.2 ps at
sign-off and a top whose every margin is 0 or more, and is the release's setting. The release builds
are B1's settings: S11 adds the ECO stage's buffers on bare partition inputs, and its top, laid out again,
took 700.9 ps of the bank's 690 ps response budget; S12 adds the top's trim of run T12, which closes that
port and the partitions' clocks.

The partitions' clocks. The tree stage balances each partition to the top's own registers on its
placement estimate. On D1, flat timing put ``u_bank1`` and ``u_bank3`` 10.6 and 10.3 ps early at SS and
0.1 and 0.4 ps late at FF, and ``u_fabric`` 7.9 ps late at FF. The views and extracted wires at the ECO
stage estimated each bank 6.1 to 7.1 ps later at SS and 4.0 to 4.8 ps later at FF than flat timing. A
bias at the tree stage (D2) moved with the cells it chose and was taken back. At the ECO stage, sizing the
buffers in front of each partition against that bias came within 1.2 ps of flat timing on the same top
(D4), but the bias of one top did not hold on the next (D7: 3.4 ps off), and the trim was removed. What
the delay cells cannot close is the spread between the corners: a partition whose branch carries more
wire than the top's own runs later at FF than at SS against the top's registers, and a buffer in front of
its pin adds at least about 0.55 ps at FF for each ps at SS. Run T12 trims the delay cells of the finished
top against flat timing of that same top, the bias then being measured and not carried from another top.
