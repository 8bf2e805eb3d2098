R2.0: release run
=================

Release 2.0, the 1.1 GHz grade, is cut from run S11, the clean build of commit ff9947f that ``make -j2
signoff SIGNOFF_ARGS=--record`` took from an empty build folder through every level to SIGNOFF PASS at
``riu_bank``, ``riu_fabric`` and ``riu_top`` at 909 ps, with the scan shift on the final netlists and
``make checks`` passing but for the first form of its IR split check (last section), and ``make checks``
passing whole when run again on S11's layouts at commit 762e47e. On the same build, ``make views`` wrote the hand-off views and ``make
view-vs-flat`` compared them with flat timing (started once the layouts were done, beside the sign-off
runs), ``make budgets-table`` timed the partition ports, ``make pictures`` drew the routed top and its IR
maps, ``signoff run signoff/LEVEL.toml --release`` ran at each level into ``build/signoff_release/LEVEL``,
and ``signoff run signoff/LEVEL.toml --only drc --seed N`` drew seeds 1 and 2 at each level into
``build/signoff_drc/LEVEL_N``. The release runs compare their figures with the record that S11 wrote, so
they ran after ``make signoff`` had ended.

S11's layouts are not byte for byte those of the closure trials: the ECO stage of commit ff9947f puts a
buffer on each partition input that drove cells straight from its pin, ``mbist_run`` at the bank and
``scan_in[13]`` and ``test_mode`` at the fabric, and routes those nets again (the ECO stage's report:
bank 2 nets, setup and hold unchanged at +32.5 / +10.0 ps; fabric 4 nets, unchanged at +9.8 / +3.9 ps,
the flow's own figures). The rest of each partition's flow is that of run B1.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS riu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` wrote 19 files a level, 57 in all. ``make view-vs-flat`` compared the mode views with flat
timing in every mode (Hand-off views document: within 3.9 ps in func and mbist). ``make budgets-table``
is below and in the Partition budgets document. ``signoff/pending`` is empty.

``make checks`` on S11's layouts at commit 762e47e, after the IR split check changed:

.. code-block:: text

   PASS four-state: 9 control outputs known in all 1000 sampled cycles, 146 flits in, 124 out, 19 cache requests, reset 8 cycles
   PASS sram-slack: riu_bank, 5 macros, worst 57.1 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS sram-slack: riu_fabric, 8 macros, worst 88.8 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS flat-timing: worst setup 17.0 ps, worst hold 8.9 ps over 3 modes at SS, FF, 5 partition instances, ...
   VDD        0.960        0.373   1.333  build/signoff_grade/riu_fabric/report.json
   VSS        0.854        0.389   1.243  build/signoff_grade/riu_fabric/report.json
   PASS ir-split: worst rail 1.333% of the supply (at most 2.0, top 1.6, partitions 0.4), the top's drops taken 1.1 times for the macros' power
   PASS slvt: worst level 5.6% SLVT cells (at most 35%), 3 netlists
   PASS maps: doc/scan_map.rst and doc/mbist_map.rst equal the maps of the 6_final netlists and DEF files, riu_fabric from build/riu_fabric
   PASS abstract: riu_fabric 30.996 x 246.24 um, 1078 pins and 1190 pin shapes as in flow/riu_fabric/pins.tsv

Report excerpts
---------------

.. code-block:: text

   riu_bank (S11 sign-off)
   figures: synth_cells=24394 die_area_um2=19520 cell_area_um2=4734.2 power_mw=39.066 period_ns=0.909
     setup_slack_ns=0.031277 hold_slack_ns=0.009128 timed_endpoints=40355
   PASS  drc          3 of 3 items passed, 1149 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS riu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   riu_fabric (S11 sign-off)
   figures: synth_cells=9159 die_area_um2=7632.5 cell_area_um2=2067.6 power_mw=67.322 period_ns=0.909
     setup_slack_ns=0.010936 hold_slack_ns=0.003191 timed_endpoints=22312
   PASS  slack        54 of 54 items passed, 283 s
   PASS  drc          3 of 3 items passed, 598 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
   SIGNOFF PASS riu_fabric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   riu_top (S11 sign-off)
   figures: synth_cells=4499 die_area_um2=1.5912e+05 power_mw=226.03 period_ns=0.909
     setup_slack_ns=0.015785 hold_slack_ns=0.008968 timed_endpoints=21431
   PASS  ir           2 of 2 items passed, 1252 s
           drop/VDD 0.87271 % (at most 1.6); drop/VSS 0.77657 % (at most 1.6)
   PASS  drc          3 of 3 items passed, 3041 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS riu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   make checks and the scan shift (S11 at ff9947f)
   PASS four-state: 9 control outputs known in all 1000 sampled cycles, 146 flits in, 124 out, 19 cache requests, reset 8 cycles
   PASS sram-slack: riu_bank, 5 macros, worst 57.1 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS sram-slack: riu_fabric, 8 macros, worst 88.8 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS flat-timing: worst setup 17.0 ps, worst hold 8.9 ps over 3 modes at SS, FF, 5 partition instances, ...
   FAIL ir-split: worst rail 1.360% ..., sign-off's drops taken 1.1 times for the macros' power;
     VDD build/signoff/riu_fabric/report.json 0.400% over 0.4%; ...
   PASS slvt: worst level 5.6% SLVT cells (at most 35%), 3 netlists
   PASS maps: doc/scan_map.rst and doc/mbist_map.rst equal the maps of the 6_final netlists and DEF files
   PASS abstract: riu_fabric 30.996 x 246.24 um, 1078 pins and 1190 pin shapes as in flow/riu_fabric/pins.tsv
   PASS scan-shift: riu_top 120 chains as in doc/scan_map.rst, 30040 flops, 33680 bits at scan_out and
     240320 flop states checked

Flow against sign-off
---------------------

The route, ECO and finish stages now read the port constraints again on extracted clocks. The layout
flow's own figures at the ECO stage (SS setup, FF hold, its extraction) against sign-off's:

======  ===============================  =============================  ====================================
Level   Flow, ECO stage (setup / hold)   Sign-off (setup SS / hold FF)  Difference
======  ===============================  =============================  ====================================
bank    +32.5 / +10.0 ps                 +31.3 / +9.1 ps                -1.2 / -0.9 ps
fabric  +9.8 / +3.4 ps                   +10.9 / +3.2 ps                +1.1 / -0.2 ps
top     +17.3 / +9.4 ps                  +15.8 / +9.0 ps                -1.5 / -0.4 ps (sign-off flat,
                                                                                    the flow on the views)
======  ===============================  =============================  ====================================

Flow and sign-off agree within 1.5 ps at every level. Before the change, run C1 had found the release 1.1
fabric's reference register 8.9 ps earlier in the flow than on extracted wires.

Extra DRC draws
---------------

``signoff run signoff/LEVEL.toml --only drc --seed N`` on S11's layouts, beside the sign-off run's own
draw (seed 0), which the release run repeated:

==========  ======  ================  =======================================================
Level       Seed    Windows           Verdict
==========  ======  ================  =======================================================
riu_bank    0       42 of 208         PASS (S11 and R2.0)
riu_bank    1       42 of 208         PASS
riu_bank    2       42 of 208         PASS
riu_fabric  0       36 of 100         PASS (S11 and R2.0)
riu_fabric  1       36 of 100         PASS
riu_fabric  2       36 of 100         PASS
riu_top     0       327 of 1,632      PASS (S11 and R2.0)
riu_top     1       327 of 1,632      PASS, 3,893 s
riu_top     2       327 of 1,632      PASS, 3,926 s
==========  ======  ================  =======================================================

Each draw leaves unjudged the markers in the rules that the stock blocks break too (11 to 13 rules at
the partitions, 15 at the top, as sign-off's notes in each run say); the deck ran only in the drawn windows, so DRC is sampled, not full-die.

Budgets and clocks
------------------

``make budgets-table`` on the build: every fabric margin is 0 or more (late +5.3 ps, early +9.5 ps, both on
``fab_*`` at SS). Every bank margin is 0 or more but one: ``rsp_valid`` of ``u_bank1``, where the top's
merge takes 700.9 ps of the 690 ps budget at SS (-10.9 ps). Flat timing passes that path with +65.4 ps and
the bank alone meets its budget with +76.4 ps. The top's side of that port was 668.1 ps in S10 and
684.1 ps in D8, the worst before the derivation; S11's top, laid out again, takes 16.8 ps more. A budget of
706 ps would hold both sides, but the bank was not laid out again to it. The clock table (ps, each
partition's register mean less the top's own):

==========  =======  =======
Partition   SS       FF
==========  =======  =======
u_bank0     -6.6     -5.8
u_bank1     -2.2     -3.1
u_bank2     -1.5     -1.8
u_bank3     0.0      -2.8
u_fabric    -6.7     -4.8
==========  =======  =======

``u_bank0`` and ``u_fabric`` lie outside the aim of 5 ps (closure record, last section). Both are listed.

What was not run
----------------

Flat timing at TT was not run. The sign-off DRC deck checks a draw of windows at each seed; the windows of
the three draws are given above, and the rest of each die was not checked by the deck. The make checks
of S11 at ff9947f failed the IR split check alone: its first form took every level's drop 1.1 times for
the grade's macro power, which bounded the fabric at 0.418% against 0.4%. The check now runs sign-off's
IR check on each partition at the grade's macro power (commit 3052a55), and ``make checks`` was run again
on S11's layouts at the release commit (below).
