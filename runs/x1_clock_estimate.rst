X1: the partitions' clock estimate and the top's trim stage
===========================================================

Release 2.0 applied a trim table of S11's cell names as the top's last ECO round (run record T12), because
the flow's own estimate of each partition's clock, from the partitions' timing views on the flow's
extraction, ran 2.3 to 4.5 ps late against flat timing on sign-off's parasitics. We traced that bias to
its parts on the routed tops of S12 and of trial K1, and replaced the committed table with a stage of the
top's flow that measures the same build flat and trims it (commit b6de28e).

How the flow estimates a partition's clock
------------------------------------------

The tree and ECO stages of the top time each partition by its timing view. A partition's registers are
taken to arrive at the arrival on its clock pin plus its latency, which the partition's finish stage
writes against the slew at the pin (``final/LEVEL_CORNER.latency``), and the result is compared with the
mean arrival of the top's own registers. Flat timing reads both partitions' netlists under the top with
every level's parasitics and takes the mean over each partition's own registers (``make budgets-table``,
scripts/port_slack.tcl).

Causes
------

We timed S12's final top in sessions of the flow's kind with one part of the estimate changed at a time
(probe scripts on S12's build, not committed) and compared each with the clock table of S12's
``make budgets-table``. Offsets are a partition's register mean less the top's, in ps, at SS / FF.

==========  ===============  ===============  ===============  ===============
Partition   Flow's estimate  Top on sign-off  Latency tables   Flat, sign-off
                             parasitics       on them too      parasitics
==========  ===============  ===============  ===============  ===============
u_bank0     +0.45 / -0.34    +2.16 / +0.16    +1.06 / +0.07    -1.35 / -1.75
u_bank1     +0.36 / -1.44    +0.79 / -1.76    -0.31 / -1.85    -2.24 / -3.05
u_bank2     +0.14 / -0.45    +1.93 / +0.11    +0.83 / +0.02    -1.59 / -1.81
u_bank3     +3.34 / -0.49    +3.37 / -1.07    +2.27 / -1.16    -0.10 / -2.74
u_fabric    +4.36 / +2.56    +2.62 / +0.39    +0.43 / -0.49    -0.06 / -0.73
==========  ===============  ===============  ===============  ===============

Three terms make up the bias:

- The router's extraction. The flow extracts with the router's own engine, and sign-off with the open
  extraction engine (``extract_parasitics`` with the platform's rules and a resistance on every cut
  layer) on the DEF. On S12's top the router's put the top's register mean 2.4 ps early at SS and 3.1 ps
  early at FF, and the partitions' pins 0.6 to 4.1 ps early, so the offsets moved by -1.7 to +1.7 ps
  from partition to partition. On K1's top, another tree, it put the top's mean 9.7 ps early at SS. The
  via resistances are not the difference: the flow's database carries the same ones, and a SPEF written
  from the router's extraction and read back gave the same figures. The open engine's SPEF of the same
  DEF equals sign-off's but for the date in its header.
- The latency tables. Written from the partition's own extraction by the router, they lie 1.1 ps late
  at SS and 0.1 ps at FF in the bank, and 2.2 and 0.9 ps in the fabric, against the same tables on
  sign-off's parasitics.
- The view's clock pin. With both of the above on sign-off's parasitics, the banks still read 1.9 to
  2.4 ps late at SS and 1.2 to 1.8 ps at FF, and the fabric 0.5 and 0.2 ps. In flat timing the delay cell
  in front of the pin drives the partition's own wire to its first buffer, and the table, taken with an
  ideal ramp at the pin, sees that wire from the other side; the view does not carry that part. It was
  not traced further.

On K1's routed top (below), whose partitions' views and latency tables were written from the open
extraction, the same comparison before its trim gave:

==========  ===============  ===============  ===============
Partition   Flow's estimate  All on sign-off  Flat, sign-off
                             parasitics       parasitics
==========  ===============  ===============  ===============
u_bank0     +11.77 / +3.63   +9.14 / +0.07    +7.67 / -0.77
u_bank1     +12.26 / +1.11   +8.01 / -3.63    +6.57 / -4.61
u_bank2     +11.53 / +3.45   +8.83 / -0.08    +7.36 / -0.94
u_bank3     +13.14 / +1.38   +8.34 / -3.65    +7.10 / -4.45
u_fabric    +7.94 / +0.81    +7.20 / -0.60    +6.87 / -0.76
==========  ===============  ===============  ===============

On S12's layout the three terms add up to the 2.3 to 4.5 ps of run record T12. They differ from partition to
partition because each partition's pin wire, delay cells and branch of the tree differ, and from top to
top because the tree does.

What was tried
--------------

- K1: the partitions' final views and latency tables from the open extraction (the finish stage reading
  its SPEF). The views' estimate of the routed top, with the top on the same parasitics, then came
  within 1.5 ps at SS and 1.0 ps at FF of flat timing at every partition. The top's tree, built against
  the new views, came out different, and its own registers' arrival scaled from SS to FF by 1.60 where
  S12's had scaled by 1.66 and the partitions' paths by 1.64 to 1.70: the top's trunk carried wires of up
  to 24 ps, whose delay is the same at both corners. Flat timing put the partitions 6.6 to 7.7 ps late at
  SS and 0.8 to 4.6 ps early at FF, and no master on the delay cells, SLVT included, could bring
  ``u_bank1`` (+6.57 / -4.61 ps) or ``u_bank3`` (+7.10 / -4.45 ps) within 5 ps at both corners (best
  5.41 and 5.13 ps). The trim stage stopped:

  .. code-block:: text

     FAIL eco-trim: u_bank1: no master of its delay cells brings its registers within 5.0 ps of the top's
     mean at SS and FF (best 5.41 ps, from +6.57 / -4.61 ps)

  The finish stage went back to the router's extraction. A correct estimate is of no use to a tree whose
  corners scale apart from the partitions'.
- K2 and K3: the top's tree with at most 60 and 100 um between tree cells, to shorten the trunk wires.
  At 60 um the tree was 100 ps longer at SS (top's mean 634.7 ps), the ECO stage's setup fell to +9.2 ps,
  and ``u_bank0`` lay 6.0 / 5.1 ps early with one delay cell whose only slower master drove its pin over
  the 55 ps slew limit; the trim stage stopped. At 100 um the route stage stopped on its guard, setup at
  global route -184.6 ps. Neither was taken further.

The trim stage
--------------

The top's ECO stage now writes ``6_1_eco``, and a trim stage writes ``6_final``
(``flow/backend.mk``, "Top clock trim"):

1. The open extraction (``flow/common/extract.tcl``) prices the routed top and the final partitions as
   sign-off does.
2. Flat sessions in func at SS and FF (``scripts/top_trim.py sessions``, with scripts/port_slack.tcl)
   give each partition's register mean and each partition pin's slack, and the partitions' own timing
   under their constraints gives the budgets.
3. ``scripts/eco_trim.py`` searches flat sessions for the masters of each delay chain in front of a
   partition more than 4 ps from the top's mean (BUF and HB cells in RVT, LVT and SLVT, one cell at a
   time, and both cells of a chain of two near their own size where one cell leaves more than 1.0 ps),
   and for SLVT on the top's cells of the worst path through each pin over its late budget. The table
   goes to ``build/riu_top/trim/eco_trim.tsv``. It stops where no edit brings a partition within 5 ps.
4. The router's session for small edits lays the table into the layout (``flow/common/trim.tcl``).
5. The result is extracted and timed flat again, and ``scripts/top_trim.py check`` passes it only if
   every partition lies within 5 ps of the top's mean at SS and FF and every port's late and early
   margin is 0 or more. Otherwise the layout is moved to ``build/riu_top/trim/failed`` and the stage
   fails.

``make top-trim-fails`` shows the check failing on figures of K1's top before its trim, with
``u_bank1``'s registers moved to 7.2 ps early and its ``rsp_valid`` margin to -1.5 ps.

Two builds
----------

The release sources (run S14, commit a2fe657) and trial K4 differ upstream of the top's ECO stage by one
setting of the top's tree stage: K4 lets the delay cells in front of the partitions' clock pins take SLVT
masters as well as RVT and LVT, since K1 showed that a partition's path and the top's registers can
scale apart between SS and FF and an SLVT cell scales least. Its tree stage put ``u_bank3`` at
0.0 / -0.7 ps by the views, against +2.0 / -1.4 ps in S14, and its routed top differs from S14's from
that cell on. K4 was built from commit a2fe657 with that one change, on the partitions of S13 (the same
sources, byte for byte the same DEF files); sign-off's parasitics (``signoff run --only parasitics`` at
each level) fed its ``make budgets-table``. The rest of sign-off was not run on K4.

================================  ==================================  ==================================
                                  S14 (release sources)               K4 (SLVT delay masters)
================================  ==================================  ==================================
Flat before the trim, SS / FF     ``u_bank0`` -6.60 / -5.82 ps,       ``u_bank0`` -6.81 / -5.98 ps,
                                  ``u_fabric`` -6.70 / -4.76 ps,      ``u_fabric`` -5.59 / -3.44 ps,
                                  the rest -0.09 to -3.05 ps          the rest -1.50 to -3.25 ps
``rsp_valid`` of ``u_bank1``,     -10.94 ps                           -15.28 ps
late margin at SS
Table                             ``u_bank0`` delay cell BUFx3_R      ``u_bank0`` delay cell BUFx3_R
                                  to BUFx4_R; ``u_fabric`` delay      to BUFx4_R; ``u_fabric`` delay
                                  cells HB2xp67_L to HB3xp67_L and    cell HB2xp67_L to HB3xp67_SL;
                                  BUFx4_R to BUFx4f_R; ``_05839_``    ``_07711_`` FAx1_R to SL
                                  OR3x1_R to SL
Flat after the trim, SS           -2.24 to +0.82 ps                   -2.67 to -1.06 ps
Flat after the trim, FF           -3.05 to -0.77 ps                   -3.25 to +0.98 ps
Trim stage: router markers,       0, +23.5 / +9.4 ps                  0, +21.9 / +10.2 ps
setup / hold
``make budgets-table``,           bank +5.3 late, +5.6 early;         bank +6.6 late, +7.1 early;
worst margins                     fabric +9.4 late, +8.4 early        fabric +10.3 late, +6.8 early
``make budgets-table``,           -2.2 to +0.8 ps at SS,              -2.7 to -1.1 ps at SS,
clock table                       -3.1 to -0.8 ps at FF               -3.2 to +1.0 ps at FF
================================  ==================================  ==================================

The data edits differ: the worst path from ``rsp_valid`` of ``u_bank1`` into the merge's credit count
runs through an ``OR3x1`` (``_05839_``) in S14 and a full adder (``_07711_``) in K4, and each build's own
search found its cell.

The first build of the release sources
--------------------------------------

Run S13, the clean build of commit 71ef0e7, searched both cells of a chain only where a single edit left
more than 2.5 ps. Its trim passed (partitions -2.24 to -0.10 ps at SS and -3.05 to -0.34 ps at FF), with
the fabric's registers at -2.17 ps at SS after one edit (``HB2xp67_L`` to ``HB3xp67_SL``). Flat timing of
``make view-vs-flat`` then counted the top's cache ports from a fabric register
(``u_fabric/u_ingress.u_buffer.g_stage[1].flit[93]``), the register that sign-off's ``at_mean_arrival``
finds nearest the mean of all registers, where S12 had counted from a register of the top's merge. The
fabric register shares less of its clock path with the banks, so the clock reconvergence credit of the
banks' ``cache_req`` paths fell from 32.1 to 25.7 ps, and the views read 6.2 ps optimistic in setup and
8.7 ps in hold at SS against flat timing:

.. code-block:: text

   riu_bank    cache_req   func   SS      141.2        135.0       -6.2        102.1       93.4       -8.7

The views were not at fault (their figures are S12's to the tenth). Commit a2fe657 searches pairs wherever
a single edit leaves more than 1.0 ps, which put the fabric at +0.82 / -0.77 ps with two edits on the same
layout; flat timing's reference moved to a spare flop of ``u_bank0`` (``spare_west8_flop0``), with
32.1 ps of credit again, and the views came within 3.7 ps (``make view-vs-flat`` on that layout before
S14, and in S14). S13 was stopped during the top's sign-off run. Which register
flat timing counts the ports from stays a matter of tenths of a ps between the top's and the partitions'
registers, and is listed in the README.
