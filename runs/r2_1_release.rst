R2.1: release run
=================

Release 2.1 is cut from run S14, the clean build of commit a2fe657 that ``make -j2 signoff
SIGNOFF_ARGS=--record`` took from an empty build folder through every level to SIGNOFF PASS at
``riu_bank``, ``riu_fabric`` and ``riu_top`` at 909 ps, with ``make checks`` and the scan shift on the final
netlists passing in the same run. On the same build, ``make views`` wrote the hand-off views and ``make
view-vs-flat`` compared them with flat timing, ``make budgets-table`` timed the partition ports, ``make
power-split`` split each level's power by source, ``make pictures`` drew the routed top and its IR maps,
``signoff run signoff/LEVEL.toml --release`` ran at each level into ``build/signoff_release/LEVEL``, and
``signoff run signoff/LEVEL.toml --only drc --seed N`` drew seeds 1 and 2 at each level into
``build/signoff_drc/LEVEL_N``. The release runs compare their figures with the record that S14 wrote, so
the top's ran once its sign-off had ended and the partitions' once ``make signoff`` had.

S14 against S12
---------------

Release 2.1 changes no RTL and no partition. S14's partitions are S12's byte for byte (the final DEF files
of both levels compare equal), and so are their sign-off figures. The top is S12's up to its ECO stage,
which now writes ``6_1_eco``; the trim stage then measured it flat, found what run T12 had found on S11,
and laid in its own table:

.. code-block:: text

   # u_bank0_clock_delay4792: u_bank0 register mean -6.60 / -5.82 ps at SS / FF -> -1.37 / -1.76 ps
   # u_fabric_clock_delay4800: u_fabric register mean -6.70 / -4.76 ps at SS / FF -> +0.68 / -0.83 ps
   # _05839_: through u_bank1/output3732/Y: flat slack at SS -> 86.87 ps, wanted 81.38 ps
   trim u_bank0_clock_delay4792 from BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R
   trim u_fabric_clock_delay4800 from HB2xp67_ASAP7_75t_L to HB3xp67_ASAP7_75t_L
   trim u_fabric_clock_delay4802 from BUFx4_ASAP7_75t_R to BUFx4f_ASAP7_75t_R
   trim _05839_ from OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_SL
   kept trim: ..., markers 0 -> 0, unrouted nets 0 -> 0, setup 17.3 -> 23.5 ps, hold 9.4 -> 9.4 ps
   PASS top-trim: every partition within 5.0 ps of the top's mean and every port margin 0 or more in
     func at SS and FF

The fabric's second delay cell takes ``BUFx4f_R`` where S12 took ``BUFx6f_R``, since the search tries sizes
next to a cell's own when it changes two cells at once; the fabric's registers lie +0.8 / -0.8 ps from the
top's mean, against -0.1 / -0.7 ps in S12. The message of commit a2fe657 says that flat timing's port
reference stays on a register of the top; it is a spare flop of ``u_bank0`` (run record X1).

An earlier build of the release sources, S13 (commit 71ef0e7), was stopped during the top's sign-off run
once ``make view-vs-flat`` showed the views 8.7 ps off flat timing at the banks' ``cache_req`` ports; run
record X1 gives the cause and the change of a2fe657.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS riu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` wrote 19 files a level, 57 in all. ``make view-vs-flat`` compared the mode views with flat
timing in every mode (Hand-off views document: within 3.7 ps in func and mbist). ``make budgets-table``
is below and in the Partition budgets document. ``signoff/pending`` is empty.

Report excerpts
---------------

.. code-block:: text

   riu_bank (S14 sign-off)
   figures: synth_cells=24394 die_area_um2=19520 cell_area_um2=4734.2 power_mw=39.066 period_ns=0.909
     setup_slack_ns=0.031277 hold_slack_ns=0.009128 timed_endpoints=40355
   PASS  drc          3 of 3 items passed, 1109 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others
   SIGNOFF PASS riu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   riu_fabric (S14 sign-off)
   figures: synth_cells=9159 die_area_um2=7632.5 cell_area_um2=2067.6 power_mw=67.322 period_ns=0.909
     setup_slack_ns=0.010936 hold_slack_ns=0.003191 timed_endpoints=22312
   PASS  drc          3 of 3 items passed, 562 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
   SIGNOFF PASS riu_fabric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   riu_top (S14 sign-off)
   figures: synth_cells=4499 die_area_um2=1.5912e+05 cell_area_um2=1757.9 power_mw=226.03 period_ns=0.909
     setup_slack_ns=0.023001 hold_slack_ns=0.008968 timed_endpoints=21431
   PASS  slack        54 of 54 items passed, 428 s
   PASS  clocks       15 of 15 items passed, 1019 s
   PASS  drc          3 of 3 items passed, 3094 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
           note: 304633 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS riu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   make checks and the scan shift (S14 at a2fe657)
   PASS four-state: 9 control outputs known in all 1000 sampled cycles, 146 flits in, 124 out, 19 cache requests, reset 8 cycles
   PASS sram-slack: riu_bank, 5 macros, worst 57.1 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS sram-slack: riu_fabric, 8 macros, worst 88.8 ps (at least 25.0 ps), SS func, parasitics from SS.spef
   PASS slvt: worst level 5.7% SLVT cells (at most 35%), 3 netlists
   PASS flat-timing: worst setup 21.1 ps, worst hold 8.9 ps over 3 modes at SS, FF, 5 partition instances,
     extracted parasitics on every loaded driver and on both sides of 4224 partition pins, 1096 drivers
     without a load left without ...
   PASS maps: doc/scan_map.rst and doc/mbist_map.rst equal the maps of the 6_final netlists and DEF files
   PASS abstract: riu_fabric 30.996 x 246.24 um, 1078 pins and 1190 pin shapes as in flow/riu_fabric/pins.tsv
   PASS scan-shift: riu_top 120 chains as in doc/scan_map.rst, 30040 flops, 33680 bits at scan_out and 240320 flop states checked
   VDD        0.960        0.373   1.333  build/signoff_grade/riu_fabric/report.json
   PASS ir-split: worst rail 1.333% of the supply (at most 2.0, top 1.6, partitions 0.4), the top's drops taken 1.1 times for the macros' power

Threshold voltages of the final netlists (``make check-slvt``, S14):

==========  ======  ======  =====  =====  ======
Level       Cells   RVT     LVT    SLVT   SLVT %
==========  ======  ======  =====  =====  ======
riu_bank    30398   27121   1825   1452   4.8
riu_fabric  13583   11263   1893   427    3.1
riu_top     14376   9576    3987   813    5.7
==========  ======  ======  =====  =====  ======

Flow against sign-off
---------------------

The layout flow's own figures at the end of each level's last stage (SS setup, FF hold, its extraction)
against sign-off's:

======  ===============================  =============================  ====================================
Level   Flow, last stage (setup / hold)  Sign-off (setup SS / hold FF)  Difference
======  ===============================  =============================  ====================================
bank    +32.5 / +10.0 ps (ECO)           +31.3 / +9.1 ps                -1.2 / -0.9 ps
fabric  +9.8 / +3.4 ps (ECO)             +10.9 / +3.2 ps                +1.1 / -0.2 ps
top     +23.5 / +9.4 ps (trim)           +23.0 / +9.0 ps                -0.5 / -0.4 ps (sign-off flat,
                                                                        the flow on the views)
======  ===============================  =============================  ====================================

The trim stage's own flat check, on the open extraction, and ``make budgets-table``, on sign-off's
parasitics, give the same clock table to the tenth of a ps, as their parasitics are the same but for the
SPEF header's date.

Extra DRC draws
---------------

``signoff run signoff/LEVEL.toml --only drc --seed N`` on S14's layouts, beside the sign-off run's own
draw (seed 0), which the release run repeated:

==========  ======  ================  =======================================================
Level       Seed    Windows           Verdict
==========  ======  ================  =======================================================
riu_bank    0       42 of 208         PASS (S14, 1,109 s; R2.1, 2,518 s)
riu_bank    1       42 of 208         PASS, 1,700 s
riu_bank    2       42 of 208         PASS, 1,653 s
riu_fabric  0       36 of 100         PASS (S14, 562 s; R2.1, 1,442 s)
riu_fabric  1       36 of 100         PASS, 1,126 s
riu_fabric  2       36 of 100         PASS, 1,045 s
riu_top     0       327 of 1,632      PASS (S14, 3,094 s; R2.1, 3,286 s)
riu_top     1       327 of 1,632      PASS, 4,349 s
riu_top     2       327 of 1,632      PASS, 4,416 s
==========  ======  ================  =======================================================

Each draw leaves unjudged the markers in the rules that the stock blocks break too, as sign-off's notes in
each run say; the deck ran only in the drawn windows, so DRC is sampled, not full-die.

Budgets, clocks and power
-------------------------

``make budgets-table`` on the build: every bank and fabric margin is 0 or more in func, mbist and shift at
SS and FF. The bank's worst late margin is +5.3 ps (``cache_req_*`` of ``u_bank2`` at SS) and its worst
early margin +5.6 ps (``cache_req_*`` and ``cache_rsp_*`` of ``u_bank3`` at SS); ``rsp_valid`` of
``u_bank1`` keeps its budget by +10.6 ps, where the top before its trim stage had -10.9 ps. The fabric's
worst margins are +9.4 ps late and +8.4 ps early, on ``fab_*``. The clock table (ps, each partition's
register mean less the top's own):

==========  =============  =============
Partition   SS (S12)       FF (S12)
==========  =============  =============
u_bank0     -1.4 (-1.4)    -1.8 (-1.8)
u_bank1     -2.2 (-2.2)    -3.1 (-3.1)
u_bank2     -1.6 (-1.6)    -1.8 (-1.8)
u_bank3     -0.1 (-0.1)    -2.7 (-2.7)
u_fabric    +0.8 (-0.1)    -0.8 (-0.7)
==========  =============  =============

Every partition lies within the aim of 5 ps at SS and FF.

``make power-split`` on S14 gives S12's figures (run record W1): 226.035 mW for the unit, of which
26.805 mW of cells, 111.229 mW of SRAM view energy and 88.000 mW of the limits' macro power.

What was not run
----------------

Flat timing at TT was not run. The sign-off DRC deck checks a draw of windows at each seed; the windows of
the three draws are given above, and the rest of each die was not checked by the deck. The trim table's
predictions are made before the round routes the edited nets again; the figures above are S14's own,
measured after the top was routed and extracted again. Trial K4 ran sign-off's parasitics and ``make
budgets-table`` only.
