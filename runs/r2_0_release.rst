R2.0: release run
=================

Release 2.0, the 1.1 GHz grade, is cut from run S12, the clean build of commit ae64866 that ``make -j2
signoff SIGNOFF_ARGS=--record`` took from an empty build folder through every level to SIGNOFF PASS at
``riu_bank``, ``riu_fabric`` and ``riu_top`` at 909 ps, with ``make checks`` and the scan shift on the final
netlists passing in the same run. On the same build, ``make views`` wrote the hand-off views and ``make
view-vs-flat`` compared them with flat timing (started once the partitions' sign-off had begun, beside the
sign-off runs), ``make budgets-table`` timed the partition ports, ``make pictures`` drew the routed top and
its IR maps, ``signoff run signoff/LEVEL.toml --release`` ran at each level into
``build/signoff_release/LEVEL``, and ``signoff run signoff/LEVEL.toml --only drc --seed N`` drew seeds 1 and
2 at each level into ``build/signoff_drc/LEVEL_N``. The release runs compare their figures with the record
that S12 wrote, so the top's ran once its sign-off had ended and the partitions' once ``make signoff`` had.

S12 against S11
---------------

The first release build, S11 (commit ff9947f), passed sign-off at every level, and the release run made on
it (then recorded as R2.0) passed ``--release`` at every level, but its budgets table left two targets of
the grade open: ``rsp_valid``
of ``u_bank1`` took 700.9 ps of its 690 ps budget at the top (-10.9 ps), and ``u_bank0`` and ``u_fabric``
lay 6.6 and 6.7 ps early against the top's register mean at SS (5.8 and 4.8 ps at FF). Run T12 traced both
and wrote the top's trim table from S11's layouts (run record T12); commit ae64866 applies it as the last
round of the top's ECO stage. Nothing else changed, so S12 rebuilt S11: the partitions' final DEF files
are byte for byte S11's, and the top's ECO stage found S11's top before its trim (same figures, same
clock offsets) and kept the trim round:

.. code-block:: text

   trim u_bank0_clock_delay4792 from BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R
   trim u_fabric_clock_delay4800 from HB2xp67_ASAP7_75t_L to HB3xp67_ASAP7_75t_L
   trim u_fabric_clock_delay4802 from BUFx4_ASAP7_75t_R to BUFx6f_ASAP7_75t_R
   trim _05839_ from OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_SL
   kept trim: router overflow 0.0 edges 0 violations 0 ..., markers 0 -> 0, unrouted nets 0 -> 0,
     setup 17.3 -> 22.6 ps, hold 9.4 -> 9.4 ps

S12's top DEF is byte for byte the one that T12 wrote on S11's database. S11's layouts are not byte for
byte those of the closure trials: the ECO stage of commit ff9947f puts a buffer on each partition input
that drove cells straight from its pin, ``mbist_run`` at the bank and ``scan_in[13]`` and ``test_mode`` at
the fabric, and routes those nets again (the ECO stage's report: bank 2 nets, setup and hold unchanged at
+32.5 / +10.0 ps; fabric 4 nets, unchanged at +9.8 / +3.9 ps, the flow's own figures). S12 has the same
buffers.

S11's sign-off: ``riu_bank`` +31.3/+9.1 ps, ``riu_fabric`` +10.9/+3.2 ps, ``riu_top`` +15.8/+9.0 ps; flat
timing +17.0/+8.9 ps; its DRC draws of seeds 0, 1 and 2 at every level passed (the same windows as
below; the top's seeds 1 and 2 in 3,893 and 3,926 s). Its ``make checks`` at ff9947f failed the IR split
check alone, in that check's first form, which took every level's drop 1.1 times for the grade's macro
power and bounded the fabric at 0.418% against 0.4%; the check now runs sign-off's IR check on each
partition at the grade's macro power (commit 3052a55), and passed on S11's layouts at commit 762e47e and
in S12. The S11 record gave the bank's late budget margins as +29.2 ps or more but on ``rsp_valid``; its
own table has ``cache_req_*`` of ``u_bank0`` at +2.6 ps, so that sentence was wrong.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS riu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` wrote 19 files a level, 57 in all. ``make view-vs-flat`` compared the mode views with flat
timing in every mode (Hand-off views document: within 3.1 ps in func and mbist). ``make budgets-table``
is below and in the Partition budgets document. ``signoff/pending`` is empty.

Report excerpts
---------------

.. code-block:: text

   riu_bank (S12 sign-off)
   figures: synth_cells=24394 die_area_um2=19520 cell_area_um2=4734.2 power_mw=39.066 period_ns=0.909
     setup_slack_ns=0.031277 hold_slack_ns=0.009128 timed_endpoints=40355
   PASS  drc          3 of 3 items passed, 1009 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS riu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   riu_fabric (S12 sign-off)
   figures: synth_cells=9159 die_area_um2=7632.5 cell_area_um2=2067.6 power_mw=67.322 period_ns=0.909
     setup_slack_ns=0.010936 hold_slack_ns=0.003191 timed_endpoints=22312
   PASS  slack        54 of 54 items passed, 257 s
   PASS  drc          3 of 3 items passed, 536 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
   SIGNOFF PASS riu_fabric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   riu_top (S12 sign-off)
   figures: synth_cells=4499 die_area_um2=1.5912e+05 cell_area_um2=1757.9 power_mw=226.04 period_ns=0.909
     setup_slack_ns=0.022122 hold_slack_ns=0.008968 timed_endpoints=21431
   PASS  ir           2 of 2 items passed, 1032 s
           (ir_drop_pct 0.8727 in report.json)
   PASS  drc          3 of 3 items passed, 2826 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
           note: 304633 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS riu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   make checks and the scan shift (S12 at ae64866)
   PASS four-state: 9 control outputs known in all 1000 sampled cycles, 146 flits in, 124 out, 19 cache requests, reset 8 cycles
   PASS sram-slack: riu_bank, 5 macros, worst 57.1 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS sram-slack: riu_fabric, 8 macros, worst 88.8 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS slvt: worst level 5.7% SLVT cells (at most 35%), 3 netlists
   PASS flat-timing: worst setup 19.8 ps, worst hold 8.9 ps over 3 modes at SS, FF, 5 partition instances,
     extracted parasitics on every loaded driver and on both sides of 4224 partition pins, 1096 drivers
     without a load left without (1079 with no net, 17 on a net without load), propagated clocks
   PASS maps: doc/scan_map.rst and doc/mbist_map.rst equal the maps of the 6_final netlists and DEF files
   PASS abstract: riu_fabric 30.996 x 246.24 um, 1078 pins and 1190 pin shapes as in flow/riu_fabric/pins.tsv
   PASS scan-shift: riu_bank 24 chains as in doc/scan_map.rst, 6259 flops, 6485 bits at scan_out and 50072 flop states checked
   PASS scan-shift: riu_fabric 16 chains as in doc/scan_map.rst, 3117 flops, 3267 bits at scan_out and 24936 flop states checked
   PASS scan-shift: riu_top 120 chains as in doc/scan_map.rst, 30040 flops, 33680 bits at scan_out and 240320 flop states checked
   VDD        0.960        0.373   1.333  build/signoff_grade/riu_fabric/report.json
   VSS        0.854        0.389   1.243  build/signoff_grade/riu_fabric/report.json
   PASS ir-split: worst rail 1.333% of the supply (at most 2.0, top 1.6, partitions 0.4), the top's drops taken 1.1 times for the macros' power

Threshold voltages of the final netlists (``make check-slvt``, S12):

==========  ======  ======  =====  =====  ======
Level       Cells   RVT     LVT    SLVT   SLVT %
==========  ======  ======  =====  =====  ======
riu_bank    30398   27121   1825   1452   4.8
riu_fabric  13583   11263   1893   427    3.1
riu_top     14376   9576    3987   813    5.7
==========  ======  ======  =====  =====  ======

Flow against sign-off
---------------------

The route, ECO and finish stages read the port constraints again on extracted clocks. The layout flow's own
figures at the end of the ECO stage (SS setup, FF hold, its extraction) against sign-off's:

======  ===============================  =============================  ====================================
Level   Flow, ECO stage (setup / hold)   Sign-off (setup SS / hold FF)  Difference
======  ===============================  =============================  ====================================
bank    +32.5 / +10.0 ps                 +31.3 / +9.1 ps                -1.2 / -0.9 ps
fabric  +9.8 / +3.4 ps                   +10.9 / +3.2 ps                +1.1 / -0.2 ps
top     +22.6 / +9.4 ps                  +22.1 / +9.0 ps                -0.5 / -0.4 ps (sign-off flat,
                                                                                    the flow on the views)
======  ===============================  =============================  ====================================

Flow and sign-off agree within 1.2 ps at every level. Before the route, ECO and finish stages read the
constraints on extracted clocks, run C1 had found the release 1.1 fabric's reference register 8.9 ps
earlier in the flow than on extracted wires. The flow's own estimate of the partitions' clocks, from their
views, still differs from flat timing: after the trim it puts ``u_fabric`` at +4.4 ps at SS where flat
timing reads -0.1 ps (run record T12).

Extra DRC draws
---------------

``signoff run signoff/LEVEL.toml --only drc --seed N`` on S12's layouts, beside the sign-off run's own
draw (seed 0), which the release run repeated:

==========  ======  ================  =======================================================
Level       Seed    Windows           Verdict
==========  ======  ================  =======================================================
riu_bank    0       42 of 208         PASS (S12, 1,009 s; R2.0, 2,258 s)
riu_bank    1       42 of 208         PASS, 1,480 s
riu_bank    2       42 of 208         PASS, 1,387 s
riu_fabric  0       36 of 100         PASS (S12, 536 s; R2.0, 1,178 s)
riu_fabric  1       36 of 100         PASS, 918 s
riu_fabric  2       36 of 100         PASS, 846 s
riu_top     0       327 of 1,632      PASS (S12, 2,826 s; R2.0, 3,034 s)
riu_top     1       327 of 1,632      PASS, 4,133 s
riu_top     2       327 of 1,632      PASS, 4,201 s
==========  ======  ================  =======================================================

Each draw leaves unjudged the markers in the rules that the stock blocks break too (11 to 13 rules at
the partitions, 15 at the top, as sign-off's notes in each run say); the deck ran only in the drawn
windows, so DRC is sampled, not full-die. The partitions' layouts are S11's byte for byte, and their draws
of seeds 1 and 2 on S11 passed as well.

Budgets and clocks
------------------

``make budgets-table`` on the build: every bank and fabric margin is 0 or more in func, mbist and shift at
SS and FF. The bank's worst late margin is +4.8 ps (``cache_req_*`` of ``u_bank2`` at SS) and its worst
early margin +4.9 ps (``cache_req_*`` and ``cache_rsp_*`` of ``u_bank3`` at SS); ``rsp_valid`` of
``u_bank1`` keeps its budget by +10.3 ps, where S11 had -10.9 ps. The fabric's worst margins are +8.1 ps
late and +9.2 ps early, on ``fab_*``. The clock table (ps, each partition's register mean less the top's
own):

==========  =============  =============
Partition   SS (S11)       FF (S11)
==========  =============  =============
u_bank0     -1.4 (-6.6)    -1.8 (-5.8)
u_bank1     -2.2 (-2.2)    -3.1 (-3.1)
u_bank2     -1.6 (-1.5)    -1.8 (-1.8)
u_bank3     -0.1 (-0.1)    -2.7 (-2.7)
u_fabric    -0.1 (-6.7)    -0.7 (-4.8)
==========  =============  =============

Every partition lies within the aim of 5 ps at SS and FF.

What was not run
----------------

Flat timing at TT was not run. The sign-off DRC deck checks a draw of windows at each seed; the windows of
the three draws are given above, and the rest of each die was not checked by the deck. The trim table's
predictions were made with sign-off's parasitics of S11's top and the edited cells' old parasitics; the
figures above are S12's own, measured after the top was routed and extracted again.
