R2.2: the response window, three checks and the top's trim
===========================================================

Release 2.2 lays the design out again after an RTL change to the bank's cache response check, and
restores three checks. This record gives the cause of each change, the layout trials that the new bank
called for (Y1 to Y10), and the build and release runs S15 and R2.2.

The bank's response window
--------------------------

A slice samples a cache request at the edge after the bank loads its request register, and can answer it
at the edge after that at the earliest. In release 2.1 ``fill_beat`` opened with the move to ``S_WAIT`` and
``ack_known`` with ``sent[]``, both at the edge that loads the request register, while the response input
register adds a cycle. A fill beat or an acknowledge that the bank sampled at the load edge, or at the
slice's own sampling edge, was therefore taken as the answer to a request that the slice could not yet
have seen. A stray fill beat ended the fill (the stray data written into array 3's word, the tag written
valid, the poll answered from it, and the slice's four real beats dropped and counted), and a stray
acknowledge released the page write's id, so an increment to that page in another bank was applied before
the slice's own acknowledge.

The test was first written as a run of the top-level bench (``early_response``, on every bank at both
edges), which failed on the release 2.1 RTL with 154 failures at each level, for example::

   BENCH FAIL early response, fill beat at the request's load edge, bank 0: ERR_CACHE0 reads 4 after the
     fill, expected 1 (cycle 614)
   BENCH FAIL ... page write in bank 0 with write id 21: increment of 00000660440b in bank 1 applied before
     the acknowledge of page write 000006604401 (id 21) (cycle 1636)

The sign-off command's lock check holds that bench equal to the specification's copy, and CI on commit
b354a7b failed ``lock`` at every level, so the run was taken out again (commit 502069e). The test now
stands as a unit bench of the line handler (``tb/bank_line_tb.sv``, ``make check-response-window``, in
CI): 202 cases over fills and page writes of every write id, which fail on the release 2.1 handler with
318 failures in 100 cases, on the stray responses at both edges and on nothing else::

   BENCH FAIL ack 42 stray at L+1: id 42 released at edge 6190, before its acknowledge at edge 6211 (edge 6223)

The line handler now keeps the fill and page-write loads of the last two edges in registers of its own
(``new_*`` and ``prev_*``) and drops and counts a fill beat or an acknowledge that meets either. Responses
from the second edge after the load on are taken as before, which the unit bench checks. The first form of
the change read the request register itself; it made that register drive the response check as well as
the port, and the view's delay from the bank's clock pin to ``cache_req_valid`` grew from 346 to 449 ps at
SS (trial Y1). With the window's own registers it is 361 ps, the rest of the growth being the new bank's
longer clock tree (its register latency table 13.5 ps later).

Three checks
------------

- **SRAM path slack on the clock tree.** ``scripts/checks/sram_slack.tcl`` read the func constraints and
  the sign-off SPEF without ``clock_tree_built`` and without propagating the clocks, so the check timed
  every SRAM path with ideal clocks, without each macro's clock buffer and the skew between leaves. From
  the tree stage on it now propagates the clocks, prints each macro's latest clock arrival and fails on a
  macro whose clock does not come through a tree. On release 2.1's bank with the flow's parasitics a delay
  of 450 ps on the cell that drives ``u_data_ram0``'s clock pin fails it at -51.2 ps, where the ideal-clock
  check passed the same input at +44.7 ps. On release 2.1's layouts with the flow's parasitics it gave
  bank +66.1 ps and fabric +82.8 ps with propagated clocks.
- **scan_en and test_mode in shift.** Every level's shift constraints held both ports at 1 by case
  analysis, so no mode timed a path from them. Shift now leaves them free and times them from their ports
  at 10 ns, with the functional paths. On release 2.1's bank, sign-off's ``slack`` check passed in every
  mode, and the two ports gave setup +3,426.0 and +4,279.5 ps at SS and hold +25.4 and +40.7 ps at FF in
  shift; on release 2.1's top, sign-off's timing group passed at +23.0 / +9.0 ps.
- **One unconstrained endpoint.** The flow checks matched only the plural line of ``check_setup``, so a
  single free endpoint passed. They now read the singular as well and fail on any other line about
  unconstrained endpoints. A constraint file that leaves only the bank's ``cache_error`` free passed the
  old check with 0 failures and fails the new one with ``unconstrained endpoints: 1``.

Trials on the new bank
----------------------

Layouts only, on the change's sources, in a working tree of their own; none was signed off. Slack is the
flow's own at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - Y1
     - first form of the RTL change; flow as released
     - bank +27.9 / +10.0 ps. The top stopped at global route at -161.7 ps, release paths into the fabric:
       its setup repair had reached +1.9 ps and was taken back whole (RSZ-9930, "it cost hold slack"),
       with -4.8 ps of hold left by the design repair at the merge's entries from ``u_bank2``'s responses
   * - Y2
     - the window's own registers; hold repaired ahead of setup at global route at every level
     - top +22.4 ps at global route. The fabric changed (+8.4 / +3.9 ps against +9.8 / +3.4 ps) and the
       trim stopped on one of its outputs (SLVT reached 104.67 of 110.59 ps)
   * - Y3
     - hold first at the top only
     - partitions as released but the bank; the trim stopped: ``u_bank0`` -18.10 / -8.84 ps from the
       top's mean, best master 6.64 ps
   * - Y4
     - a clock round in the top's ECO stage through the ECO rounds' destroy and reroute
     - 12 clock nets left open (RCX-0570); stopped
   * - Y5
     - the clock round through the router's small-edit session
     - kept: worst partition 14.3 to 2.7 ps, setup 21.8 to 18.0 ps, hold 9.4 ps. The trim's four clock
       edits passed, and its check then found 18 ``cache_req`` ports 0.01 to 0.62 ps over their budgets
   * - Y6
     - data pins chosen once the clock edits are known, bus bits read
     - 80 pins searched and none edited; the same 18 misses
   * - Y7
     - constraints read again after a table is applied
     - the same 18 misses; the reference register of the port delays had moved
   * - Y8
     - a second trim round on the trimmed layout
     - stopped: on a ``cache_req`` output the port buffer is the top's only cell, and the search left it out
   * - Y9
     - port buffers in the search
     - stopped on the port buffer's ``dont_touch`` (ODB-0368)
   * - Y10
     - the trim lifts ``dont_touch`` for the swap alone, first round to ``6_2_trim``
     - the trim passed: partitions -1.94 to +1.64 ps from the top's mean at SS and FF and every port
       margin 0 or more, after four clock edits and, in the second round, 19 port buffers of ``cache_req``
       outputs in SLVT; setup +18.0 ps, hold +9.4 ps in the trim stage. S15 built the same layouts

**Y1, hold ahead of setup.** The route stage's setup repair takes all its moves back when it leaves hold
worse than it found it. The design repair at global route had left a hold miss at the partitions' pins,
which no setup move caused, and that was enough. The top now repairs hold ahead of setup as well as after
it. Y2 did so at every level and moved the fabric, whose link inputs keep only 3.2 ps over the top's side
(Partition budgets), so the partitions keep the released order.

**Y3, the router's extraction and the open one.** The tree stage balances the partitions on estimated
wires, and the ECO stage reported them balanced by the views on the router's extraction (``u_bank0``
-8.4 / -0.2 ps). Timed on the open extraction of the same layout, the top's own register mean lay 12.9 ps
later at both corners (567.0 against 579.9 ps at SS), growing along the trunk (7.4 ps between
``clkbuf_4_1__f_clk`` and ``clkbuf_5_0_0_clk`` alone), while the banks' registers moved by 1.8 to
3.2 ps. Run X1 had measured the same term at 2.4 and 9.7 ps. The top's ECO stage now extracts its routed
layout once with the open engine, keeps each partition's offset by it less the router's as a bias, and
runs a clock round before the other rounds.

**Y5 to Y9, the reference register.** Sign-off's constraints count the port delays from the register
nearest the mean clock arrival (``at_mean_arrival``), chosen when the constraints are read. Before the
trim it was a register of ``u_bank1``; the trim's clock edits moved every bank about 4 ps later, the mean
with them, and the register to a spare flop of the fabric
(``u_fabric/spare_logic4_flop0``), which shares less of its clock path with the banks. The reconvergence
credit of ``u_bank3``'s ``cache_req_data[11]`` fell from 32.95 to 26.39 ps, and its margin from +4.78 to
-0.62 ps. The session that plans the trim could not see this before the layout held the edits, since the
register turns on tenths of a ps. The trim stage therefore runs a second round on the trimmed layout,
which chooses its pins from the measured margins. On a bank's ``cache_req`` output the top's only cell is
the port buffer, which the search now may give SLVT, lifting its ``dont_touch`` for that swap alone. Y6
also showed that the search compared bus bits with braces on one side and without on the other, so it had
never selected a bus bit; it does now.

S15 and R2.2
------------

Run S15, the clean build of commit b354a7b, laid out every level as Y10 did and signed off the fabric; it
was stopped during the bank's sign-off once CI on the same commit failed the ``lock`` check on the
testbench. Run S16 is the clean build of commit 502069e, which restores the locked bench; its layouts
equal S15's, since no layout input changed.

``make -j2 signoff SIGNOFF_ARGS=--record`` laid out every level and signed off the partitions. The top's
sign-off was then run by hand with the Makefile's command at 12 cores, in place of the make target's 6,
and ``make checks`` and the scan shift followed:

.. code-block:: text

   SIGNOFF PASS riu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riu_fabric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   riu_top figures: synth_cells=4499 cell_area_um2=1784 power_mw=227.12 period_ns=0.909
     setup_slack_ns=0.019594 hold_slack_ns=0.009076 timed_endpoints=23336
   PASS  drc          3 of 3 items passed, 1779 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   SIGNOFF PASS riu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS four-state: 9 control outputs known in all 1000 sampled cycles, 146 flits in, 124 out, 19 cache requests, reset 8 cycles
   PASS sram-slack: riu_bank, 5 macros, worst 60.5 ps (at least 25.0 ps), SS func, propagated clocks, parasitics from SS.spef
   PASS sram-slack: riu_fabric, 8 macros, worst 91.9 ps (at least 25.0 ps), SS func, propagated clocks, parasitics from SS.spef
   PASS flat-timing: worst setup 14.7 ps, worst hold 9.1 ps over 3 modes at SS, FF, 5 partition instances, ...
   PASS ir-split: worst rail 1.339% of the supply (at most 2.0, top 1.6, partitions 0.4), ...
   PASS slvt: worst level 6.7% SLVT cells (at most 35%), 3 netlists
   FAIL maps: doc/scan_map.rst differs from the 6_final data in 129 lines, first 'The top carries 120 chains and 30,040 flops, ...'
   PASS abstract: riu_fabric 30.996 x 246.24 um, 1078 pins and 1190 pin shapes as in flow/riu_fabric/pins.tsv
   FAIL scan-shift: riu_bank 80 differences from doc/scan_map.rst, simulation failed ...

The two failures are the committed map of release 2.1: the window's 16 registers a bank changed the
chains. ``make scan-map`` wrote the map again from S16 (commit a3d1fd0), and on the same build:

.. code-block:: text

   PASS maps: doc/scan_map.rst and doc/mbist_map.rst equal the maps of the 6_final netlists and DEF files, ...
   PASS scan-shift: riu_bank 24 chains as in doc/scan_map.rst, 6275 flops, 6517 bits at scan_out and 50200 flop states checked
   PASS scan-shift: riu_fabric 16 chains as in doc/scan_map.rst, 3117 flops, 3267 bits at scan_out and 24936 flop states checked
   PASS scan-shift: riu_top 120 chains as in doc/scan_map.rst, 30104 flops, 33856 bits at scan_out and 240832 flop states checked

Every own check then failed on its bad input (``make checks-fail``, and ``make flow-checks-fail``), once the
flat timing check's second case named its failing driver by form: the cut net is a buffer's net in the
new bank netlist (commit 7e65d70).

.. code-block:: text

   FAIL sram-slack: riu_bank, 5 macros, worst -88.8 ps (at least 25.0 ps), SS func, propagated clocks,
     parasitics from SS.spef; u_data_ram0.u_macro out: -88.8 ps
   FAIL unconstrained endpoints: 1

Release run R2.2 on the S16 build (``signoff run signoff/LEVEL.toml --release``, the top's at 10 cores,
the bank's restarted at 8 cores after a start at one):

.. code-block:: text

   SIGNOFF PASS riu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s      (each level, against S16's recorded figures)

``make views`` wrote 19 files a level, 57 in all, with the view scripts of commit c33f702. ``make
view-vs-flat``, ``make budgets-table``, ``make power-split`` and ``make pictures`` ran on the build; their
figures are in the Hand-off views and Partition budgets documents and the README.

Budgets and views
-----------------

In func and mbist every bank and fabric margin is 0 or more, the banks' ``cache_req`` outputs by +0.0 to
+0.5 ps late after the trim's second round. In shift the group of ``scan_en`` and ``test_mode`` misses: the
partitions give the two ports 5,000 ps, and the top's side from the chip's port, which takes half the
period itself, reaches 6,081 ps at ``u_bank3`` (margins -599.0 to -1,080.9 ps at the banks, -259.5 ps at the
fabric). They need about 6,100 ps, as the scan ports have 6,000. This follows from timing the two ports in
shift at all, and stands in ``signoff/pending``; sign-off's shift timing of the same paths passes with
+2,151.2 ps flat.

The views with the router's own extraction read up to 14.2 ps optimistic on the banks' cache ports, since
that extraction puts the top's register mean 8.1 ps earlier than the open one. With the open extraction
(commit c33f702) they lie within 6.5 ps; the rest is the reconvergence credit of flat timing's reference
register, a spare flop of the fabric. The hand-off allows 5 ps, so this is listed as a miss.

Flow against sign-off
---------------------

======  ===============================  =============================
Level   Flow, last stage (setup / hold)  Sign-off (setup SS / hold FF)
======  ===============================  =============================
bank    +28.8 / +9.8 ps (ECO)            +38.3 / +9.6 ps
fabric  +9.8 / +3.4 ps (ECO)             +10.9 / +3.2 ps
top     +18.0 / +9.4 ps (trim)           +19.6 / +9.1 ps
======  ===============================  =============================

What was not run
----------------

DRC drew seeds 1 and 2 beside seed 0 at the bank (42 of 208 windows each) and the fabric (36 of 100), and
all passed; at the top only seed 0 ran (327 of 1,632 windows, in S16 and again in R2.2), and its seeds 1
and 2 were not run for time. The rest of each die was not checked by the deck. Flat timing at TT was not run. The trials' layouts were
not signed off. The top-level testbench has no stray-response case, since it is the specification's locked
copy; the unit bench stands in for it.

