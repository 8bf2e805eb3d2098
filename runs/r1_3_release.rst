R1.3: release run
=================

Release 1.3 is cut from run S10, the clean build of commit 51a3e22 that ``make -j2 signoff
SIGNOFF_ARGS=--record`` took from an empty build folder through every level to SIGNOFF PASS at
``riu_bank``, ``riu_fabric`` and ``riu_top``, with ``make checks`` and the scan shift on the final netlists
passing. On the same build, ``make views`` wrote the hand-off views, ``make view-vs-flat`` and ``make
budgets-table`` timed the partition ports, ``make pictures`` drew the routed top and its IR maps, and
``signoff run signoff/LEVEL.toml --release`` ran at each level into ``build/signoff_release/LEVEL``. The
release runs compare their figures with the record that S10 wrote, so they ran after each level's own
sign-off: the partitions beside the top's sign-off run, and the top after ``make signoff`` had ended.

The bank's final DEF in S10 is byte for byte that of runs S7 and S8 (release 1.1). The fabric's final DEF
in S10 is byte for byte that of the working build on which its DRC draws below ran.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS riu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` wrote 19 files a level, 57 in all. ``make view-vs-flat`` compared the mode views with flat
timing in every mode (Hand-off views document), and ``make budgets-table`` found every margin of every
fabric and bank port group at 0 or more (Partition budgets document). ``signoff/pending`` is empty.

Report excerpts
---------------

.. code-block:: text

   riu_fabric
   figures: synth_cells=9133 die_area_um2=7632.5 cell_area_um2=2100.2 wire_length_um=1.1898e+05
     power_mw=62.65 setup_slack_ns=0.015727 hold_slack_ns=0.008274 timed_endpoints=22222
   PASS  slack        54 of 54 items passed, 382 s
           note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed
           drop/VDD 0.33986 % (at most 0.4); drop/VSS 0.35443 % (at most 0.4)
   PASS  drc          3 of 3 items passed, 641 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s

   riu_bank
   figures: synth_cells=24249 die_area_um2=19520 power_mw=37.25 setup_slack_ns=0.019006
     hold_slack_ns=0.008326
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  record       18 of 18 items passed, 0 s

.. code-block:: text

   riu_top
   figures: synth_cells=4496 die_area_um2=1.5912e+05 power_mw=213.93 setup_slack_ns=0.025881
     hold_slack_ns=0.011719
   PASS  slack        54 of 54 items passed, 255 s
           note: timed by the project's Liberty views as given, not flat: riu_bank, riu_fabric
   PASS  ir           2 of 2 items passed, 915 s
           drop/VDD 0.83214 % (at most 1.6); drop/VSS 0.74057 % (at most 1.6)
   PASS  drc          3 of 3 items passed, 2794 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

No level lists a planted fault (``faults`` does not apply). The fault of release 1.2 was a fault of the
ECO's script, which left with the ECO.

Project checks of S10
---------------------

.. code-block:: text

   PASS four-state: 9 control outputs known in all 1000 sampled cycles, 146 flits in, 124 out, 19 cache requests, reset 8 cycles
   PASS sram-slack: riu_bank, 5 macros, worst 123.3 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS sram-slack: riu_fabric, 8 macros, worst 131.9 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS flat-timing: worst setup 22.1 ps, worst hold 8.3 ps over 3 modes at SS, FF, 5 partition instances
   PASS ir-split: worst rail 1.172% of the supply (at most 2.0, top 1.6, partitions 0.4)
   PASS slvt: worst level 0.0% SLVT cells (at most 35%), 3 netlists
   PASS maps: doc/scan_map.rst and doc/mbist_map.rst equal the maps of the 6_final netlists and DEF files
   PASS abstract: riu_fabric 30.996 x 246.24 um, 1078 pins and 1190 pin shapes as in flow/riu_fabric/pins.tsv
   PASS scan-shift: riu_top 120 chains as in doc/scan_map.rst, 30040 flops, 33680 bits at scan_out and 240320 flop states checked

DRC draws
---------

The deck runs on a draw of windows, 36 of the fabric's 100 and 327 of the top's 1,632. Seed 0 found the
first ``V0.M1.AUX.3`` marker on the fabric of commit 38b714f. On the fabric of commit 528915c, which
differs from the release only around the second marker, seeds 0 to 11 found the second (seeds 1, 6 and 9)
and no other marker beyond the rules that stock blocks break too. The ECO stage now routes both away (run
record of S9 and S10). On the release fabric seeds 0, 1, 6 and 9, the draws that
had found a marker, pass. The top's layout of release 1.3 passes seed 0 (its sign-off and release runs)
and seed 1 (``signoff run signoff/riu_top.toml --only drc --seed 1`` on the S10 build, 2,096 s), each a
draw of 327 windows. The bank's layout is release 1.1's, whose three draws are in the
release 1.1 record. The windows that no draw took were not checked by the deck.
