# Fergus-RIU

Fergus-RIU is a remote increment unit that sits beside one memory-side cache group of a training
accelerator. Remote increments arrive on a 256-bit credit-based flit link, are spread over four banks by
line address and are applied to 64-bit counters held in on-chip counter lines. Page writes pass through
to the cache slices, increments to a page with writes in flight wait for their acknowledges, and flag
polls are answered from the counter lines. The design is in ASAP7 with memory BIST and full scan: a top
level `riu_top` with one fabric partition `riu_fabric` and four copies of the bank partition `riu_bank`,
28 SRAMs in all. Release 2.0 is the 1.1 GHz speed grade (909 ps at SS); release 1.3 is the 1.0 GHz part.

![Top level after routing, run S14](doc/pictures/riu_top_routed.png)

The picture is the routed top of run S14 (commit a2fe657), release 2.1: the fabric strip at the west edge
with the corridor for the clock, reset and test pins below it, the top logic column, the spine between the
north banks (R0) and the mirrored south banks, and the port-buffer strips along the north, south and west
edges. It is drawn by `scripts/layout_picture.py` from the routed DEF (`make pictures`) and committed as
generated; S14's drawing is byte for byte S12's.

**Status: signed off and released as 2.1, the 1.1 GHz grade.** Release 2.1 is release 2.0's unit, RTL,
bench, registers, ID, outlines and pins at 909 ps at SS. It makes the top's clock trim a stage of the
top's own flow, which times the same build flat on sign-off's parasitics and writes its table under
`build/`, and it splits the power of each level by source, so that the integration notes give the chip the
power that the specification asks for. A clean checkout of commit a2fe657 built with `make -j2 signoff
SIGNOFF_ARGS=--record` (run S14) gives SIGNOFF PASS at `riu_bank`, `riu_fabric` and `riu_top`, each with
its goal of `period_ns` at most 0.909; `make checks` and the scan shift on the final netlists pass in the
same run. `signoff/pending` is empty. Release 2.1 is that build: `make views`, `make view-vs-flat`, `make
budgets-table`, `make power-split`, three DRC draws at each level and `signoff run --release` at the three
levels (run R2.1). Every target of the grade is met. The figures in this README are from S14 and R2.1
unless another run is named. Release 2.0 (ae64866) and release 1.3 (51a3e22, the 1.0 GHz part) stay
buildable from their commits.

## Targets

Figures from run S14, a clean checkout of commit a2fe657 built with `make -j2 signoff SIGNOFF_ARGS=--record`,
and from the release run R2.1 on that build, unless named otherwise. Slack figures that touch an SRAM rest
on the kit's single-corner SRAM views and are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 1.1 GHz grade: 909 ps at SS, 30 ps uncertainty | sign-off: bank +31.3 ps, fabric +10.9 ps, top +23.0 ps; `period_ns` 0.909 at every level | S14 sign-off `slack`, `goals` | met |
| hold | 8 ps uncertainty | sign-off at FF: bank +9.1 ps, fabric +3.2 ps, top +9.0 ps | S14 sign-off `slack` | met |
| throughput | 2 increments per cycle | 2000 per 1000 cycles | S14 bench `test=workload` | met |
| poll that hits | at most 14 cycles | 11 | S14 bench `test=latency` | met |
| MBIST run | at most 20,000 cycles | 5,153 | S14 bench `test=mbist` | met |
| MBIST names a faulty macro | each of 28 | 28 of 28 stuck bits, 4 of 4 coupling and write-through cases | S14 bench `test=stuck,faults` | met |
| SLVT share | at most 35% at each level | bank 4.8%, fabric 3.1%, top 5.7% of the final netlists' cells (0% after synthesis, which maps to RVT and LVT) | S14 `make check-slvt` (final netlists) | met |
| bank outline | released | 158.54 x 123.12 um, die-area goal 19,600 um2 | S14 sign-off `goals` | met |
| fabric outline | released | 31.00 x 246.24 um, die-area goal 7,650 um2; outline and every pin as in release 1.1 | S14 sign-off `goals`, `make check-abstract` | met |
| die outline | released | 504.58 x 315.36 um, die-area goal 159,200 um2; the unit's pins and M7 use as released | S14 sign-off `goals` | met |
| scan chains | at most 300 flops, ending at the edge nearest the test pins | 120 chains of 194 to 261 flops; shift through every chain of the final netlists | S14 `make scan-shift` | met |
| static IR drop, partitions | 0.4% per rail at the grade's macro power | sign-off's own run: bank 0.15%, fabric 0.38%, with 5.1 to 8.1 mW a macro, more than the grade's 4.4 and 2.2 mW; `make check-ir-split` at the limits' macro power raised to the grade's: 0.15% and 0.39% (VSS) | S14 sign-off `ir`, `make check-ir-split` | met |
| static IR drop, top | 1.6% per rail | 0.87% VDD, 0.78% VSS at 226.0 mW; 0.96% taken 1.1 times by `make check-ir-split` | S14 sign-off `ir`, `make check-ir-split` | met |
| IR split between levels | 2% in all | worst rail 1.24% (VDD) from sign-off's own drops, which bound the grade's; 1.33% with the top's drop taken 1.1 times and the fabric's grade run | S14 sign-off `ir`, `make check-ir-split` | met |
| chip's power budget at the workload, 1.1 GHz | the cells' power plus the specification's macro power, 4.4 mW a 256x128 macro and 2.2 mW the others | bank 25.2 mW each, fabric 20.6 mW, top's own cells 2.5 mW, unit 123.6 mW; sign-off's own figure, 226.0 mW, holds the SRAM views' energy as well (at 1.0 GHz: 112.3 mW, run S10) | S14 sign-off `power`, `make power-split` | reported |
| power by source, unit, TT | none | cells 26.8 mW (clock network 7.4, registers 12.0, combinational 7.3, leakage 0.15), SRAM views 111.2 mW (106.4 on 36 clock pins at 1.345 pJ an edge), limits' macro power 88.0 mW | S14 `make power-split` | reported |
| SRAM path slack in func | at least 25 ps at SS at 909 ps | bank +57.1 ps, fabric +88.8 ps | S14 `make check-sram-slack` | met |
| flat timing across levels | extracted parasitics, every mode at SS and FF | setup +21.1 ps, hold +8.9 ps worst; every loaded driver and both sides of all 4,224 partition pins have parasitics, and the 1,096 drivers without are listed and drive nothing | S14 `make check-flat-timing` | met |
| bank and fabric budgets against the top's side | every margin 0 or more | bank: every late margin +5.3 ps or more and every early margin +5.6 ps or more (`rsp_valid` of `u_bank1` +10.6 ps, -10.9 ps before the trim stage); fabric: +9.4 ps late and +8.4 ps early or more; in func, mbist and shift at SS and FF | R2.1 `make budgets-table`, `doc/budgets.rst` | met |
| partition clock at the top's mean | within 5 ps at SS and FF, flat | SS: -2.2 ps (`u_bank1`) to +0.8 ps (`u_fabric`); FF: -3.1 ps (`u_bank1`) to -0.8 ps (`u_fabric`); before the trim stage `u_bank0` and `u_fabric` lay 6.6 and 6.7 ps early at SS | R2.1 `make budgets-table` clock table, trim stage | met |
| top's trim from its own build | no committed cell name; two builds that differ upstream close alone | the trim stage wrote and laid in its own table in S14 and in trial K4 (tree stage with SLVT delay masters), each meeting every budget and clock target; it stops with a plain message where it cannot (trial K1, `make top-trim-fails`) | S14, K4, run record X1 | met |
| views against flat timing | within 5 ps in setup and hold, func and mbist | within 3.7 ps in setup and hold in func and mbist at SS and FF (the bank's `cache_req` group, in setup) | R2.1 `make view-vs-flat`, `doc/handoff.rst` | met |
| DRC draws | at least three at each level | seeds 0 (S14 and R2.1), 1 and 2 at each level: bank 42 of 208 windows a draw, fabric 36 of 100, top 327 of 1,632; no marker beyond the stock rules' in any draw | S14 and R2.1 sign-off `drc`, seeds 1 and 2 | met |
| cells | about 124,000 | about 111,200 after synthesis (bank 24,394, fabric 9,159, top 4,499, spares not counted) | S14 synthesis | recorded |

## Sign-off

| level | verdict (run S14) | release verdict (R2.1) |
|---|---|---|
| riu_bank | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_fabric | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_top | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

The cause of the flow's clock estimate and the trim stage are in [runs/x1_clock_estimate.rst](runs/x1_clock_estimate.rst),
the power by source in [runs/w1_power_by_source.rst](runs/w1_power_by_source.rst), and the release record with
report excerpts in [runs/r2_1_release.rst](runs/r2_1_release.rst); the recorded figures are in
`runs/signoff.csv`. Release 2.0's records stay: the classes of failing paths of release 1.3 at 909 ps in
[runs/c2_909_classes.rst](runs/c2_909_classes.rst), the closure trials in
[runs/d_909_closure.rst](runs/d_909_closure.rst), the top's trim of release 2.0 in
[runs/t12_top_trim.rst](runs/t12_top_trim.rst) and its release record in
[runs/r2_0_release.rst](runs/r2_0_release.rst). The project's own checks, in run S14: `make checks` passes
(four-state, SRAM slack +57.1 ps bank and +88.8 ps fabric, flat timing +21.1/+8.9 ps with every loaded
driver extracted, IR split 1.33% worst rail, SLVT share 5.7% at most, the connection maps, the fabric's
abstract against release 1.1's pins), and the scan shift through all 120 chains of the final netlists
passes (33,680 bits at `scan_out`, 240,320 flop states). CI (`.ci/run` in a clean clone of a2fe657, empty
environment and HOME): 18 passed, 0 failed, 1,015 s beside the release runs (783 s at 71ef0e7 on a quieter
machine); the commits after a2fe657 change documents only.

## Release 2.1

Release 2.1 is built from a clean checkout of commit a2fe657 as run S14 and released as run R2.1
([runs/r2_1_release.rst](runs/r2_1_release.rst)). The commits after a2fe657 change documents only. It keeps release 2.0's RTL, testbench, function, registers, ID, outlines and pins, and the period of
909 ps. Against release 2.0 it changes:

- **The top's trim is a stage of its own build.** Release 2.0 applied a committed table of S11's cell
  names as the top's last ECO round, so a change upstream of that round stopped the build. The top's ECO
  stage now writes `6_1_eco`, and a trim stage times that layout flat with the final partitions on the
  parasitics of the open extraction engine, which equal sign-off's (`flow/common/extract.tcl`), writes
  the trim table under `build/riu_top/trim` (`scripts/eco_trim.py`), lays it in through the router's edit
  session (`flow/common/trim.tcl`) and times the result flat again. It writes `6_final` only if every
  partition lies within 5 ps of the top's register mean at SS and FF and every port margin is 0 or more in
  func, and stops with a plain message otherwise (`scripts/top_trim.py`, `make top-trim-fails`). The
  search takes delay masters in RVT, LVT and SLVT, and two cells at once only where one is not enough. No
  committed file names a cell of a build's netlist.
- **Why the flow's own estimate missed.** Run X1 ([runs/x1_clock_estimate.rst](runs/x1_clock_estimate.rst))
  split the 2.3 to 4.5 ps by which the flow's view-based estimate of the partitions' clocks ran late
  against flat timing: the router's extraction (the top's register mean 2.4 ps early at SS on S12's top,
  9.7 ps on another tree), the latency tables on that extraction (1.1 ps in the bank, 2.2 ps in the fabric
  at SS) and the view's clock pin (up to 2.4 ps). With views on the open extraction the estimate came within
  1.5 ps of flat timing, but the tree built against them scaled apart from the partitions between SS and FF, and no delay
  cell could bring two banks within 5 ps at both corners (trial K1); the views stay as they were, and the
  trim stage measures instead of estimating.
- **Two builds close without a hand edit.** The release sources (S14) and trial K4, whose tree stage also
  takes SLVT delay masters and whose routed top differs from S14's from there on, each wrote and laid in
  their own table, and each meets the clock and budget targets of `make budgets-table`.
- **Power by source.** `make power-split` (`scripts/power_split.py`) splits each level's workload power
  from sign-off's reports into the clock network, registers, combinational cells, leakage, the
  specification's macro power and the kit SRAM views' own energy ([runs/w1_power_by_source.rst](runs/w1_power_by_source.rst)).
  Sign-off charges every macro the view's 1.345 pJ on every clock edge, accessed or not, and adds the
  limits' macro power on top, so its 226.0 mW for the unit holds 111.2 mW of view energy beside 88.0 mW of
  macro power and 26.8 mW of cells. The integration notes now give the chip's budget, the cells' power
  plus the specification's macro power at the clock: 123.6 mW at 1.1 GHz and 112.3 mW at 1.0 GHz, beside
  sign-off's figure, and the current per macro that sign-off's IR check carried (5.1 to 8.1 mW a macro,
  against the grade's 4.4 and 2.2 mW).
- **The IR split check's 1.1 bound is needless.** Sign-off's IR check already draws more current at every
  macro than the grade's budget, so its own drops bound the grade's (1.24% worst rail in S12). `make
  check-ir-split` is kept as it was, a wider bound.

The figures before and after, sign-off unless named (slack in ps):

| figure | release 2.0, run S12 | release 2.1, run S14 |
|---|---|---|
| `riu_bank` setup / hold | +31.3 / +9.1 | +31.3 / +9.1 (the same layout) |
| `riu_fabric` setup / hold | +10.9 / +3.2 | +10.9 / +3.2 (the same layout) |
| `riu_top` setup / hold | +22.1 / +9.0 | +23.0 / +9.0 |
| flat timing setup / hold | +19.8 / +8.9 | +21.1 / +8.9 |
| the top's trim | committed table of S11's cells, three delay cells and one SLVT cell | table of the build's own flat timing under `build/riu_top/trim`: three delay cells and the same SLVT cell |
| partition clocks at the top's mean, SS / FF | -2.2 to -0.1 / -3.1 to -0.7 ps | -2.2 to +0.8 / -3.1 to -0.8 ps |
| worst bank budget margin, late / early | +4.8 / +4.9 | +5.3 / +5.6 |
| worst fabric budget margin, late / early | +8.1 / +9.2 | +9.4 / +8.4 |
| views against flat timing, func and mbist | within 3.1 ps | within 3.7 ps |
| top's final cells, SLVT and LVT share | 14,376 cells: 5.7% SLVT, 27.7% LVT | 14,376 cells: 5.7% SLVT, 27.7% LVT |
| power at the workload, TT, sign-off (unit) | 226.0 mW | 226.0 mW: cells 26.8, SRAM views 111.2, limits' macro power 88.0 |
| chip's budget at 1.1 GHz (unit) | not stated (the integration notes gave sign-off's figure) | 123.6 mW |

Release 2.0 stays buildable and signed off: a clean checkout of ae64866 and `make -j2 signoff` rebuild it
as run S12 did. Release 1.3 (51a3e22) stays the signed-off 1.0 GHz part.

## Release 2.0

Release 2.0 is the 1.1 GHz speed grade, built from a clean checkout of commit ae64866 as run S12 and
released as run R2.0 ([runs/r2_0_release.rst](runs/r2_0_release.rst)). The commits after ae64866 change the
documents only. The function, the registers, the ID
(`64'h0000_0000_5249_5502`), the bench, the outlines, the unit's pins and the free M7 tracks are release
1.3's, and no RTL changed. Against release 1.3 it changes:

- **The period.** `constraints/core_clock.sdc` sets 909 ps for func, mbist and the layout flow; the test
  and reset ports keep half the period, and the chip's port delays stay in ps (link 550 and 500 ps, cache
  400 ps). Each sign-off configuration adds a goal of `period_ns` at most 0.909, and the limits' 1.0 ns
  stays the longest period that sign-off accepts. The specification has a section "Speed grades".
- **Where 1.3 failed at 909 ps.** Run C2 ([runs/c2_909_classes.rst](runs/c2_909_classes.rst)) timed
  1.3's layouts at 909 ps alone and flat and sorted every failing endpoint into classes: nearly all were
  the partitions' inputs, whose blanket 60 ps hold pad the delay cells turned into up to 285 ps at SS;
  then the bank's 740 ps response budget, the fabric's `fab_out_ready` into an early-clocked RVT clock
  gate, and two LVT logic paths (add with forwarding -19.1 ps, a fabric counter -11.9 ps). Hold passed.
- **Budgets at 909 ps.** Every bank and fabric port group has a late budget and an early budget at SS and
  at FF, derived from the top's side on five routed tops (S10 and four working tops of 2.0) with a 5 ps
  margin; the spine groups whose partition side is a pin register keep 600 ps, and the fabric's link
  inputs take 626 ps and -28 ps at FF, 3.2 and 3.4 ps inside the top's worst side, as much as the
  fabric's `fab_out_ready` paths leave (Partition budgets, "Budgets at 909 ps";
  `constraints/LEVEL/budgets.sdc`, `scripts/budget_derivation.py`, `make budget-derivation`).
- **Hold padding to the budgets.** The partitions' ports are padded to their early budgets plus 2 ps, in
  place of the blanket 60 ps; hold repair keeps the setup margin at every level, the bank's tree stage
  included, and in the route and ECO stages.
- **Cell choice and clock gates.** Setup repair may take SLVT cells at every stage (at most 5.7% of a
  level's cells). The fabric's egress output gate and ingress input gate, whose enables come from
  `fab_out_ready` and `fab_in_valid`, are cloned into 16 SLVT gates of 16 registers each, so that each
  gate is clocked near its registers (`flow/riu_fabric/clock_gates.tsv`).
- **Flow.** The floorplans take the released outlines; the route, ECO and finish stages read the
  constraints again on extracted clocks, so that the ports count from sign-off's reference register; the
  ECO stage mends the last hold endpoints by threshold voltage before buffers, keeps 5 ps of setup in its
  hold round and takes back any trial that leaves a net without wires; the top holds every cache stub
  against repair, as it holds the link's; the route stage counts overflow against the tracks an edge has. The ECO stage also buffers any partition input that drives cells straight from its pin (in S11 and S12: `mbist_run` at the bank, `scan_in[13]` and `test_mode` at the fabric), with setup and hold unchanged.
- **The top's trim from flat timing.** The first release build, S11, left `rsp_valid` of `u_bank1` 10.9 ps
  over its budget at the top's merge and `u_bank0` and `u_fabric` 6.6 and 6.7 ps early against the top's
  register mean, because the top's flow times the partitions by their views and sees neither. Release
  2.0's `make eco-trim-table` (`scripts/eco_trim.py`; release 2.1 makes it a stage of the top's flow)
  searched flat timing of a finished build for delay cell masters
  that bring each partition within 4 ps of the top's mean, and for SLVT cells on the top's side of a port
  over its budget; run T12 wrote `flow/riu_top/eco_trim.tsv` from S11 (three delay cells resized, one
  `OR3x1` of the merge's credit count in SLVT), and the top's ECO stage applies it as its last round
  through the router's edit session ([runs/t12_top_trim.rst](runs/t12_top_trim.rst)).
- **IR at the grade's macro power.** The specification's limits give sign-off the macros' power at
  1.0 GHz (4.0 and 2.0 mW), and a level's configuration cannot raise it. `make check-ir-split` runs
  sign-off's IR check once more on each partition, from a copy of its configuration whose limits give the
  grade's 4.4 and 2.2 mW (`scripts/grade_config.py`), and takes the top's drop 1.1 times, a bound since
  the drop is linear in the currents.
- **The 7.0 ps of release 1.3's views at `fab_out`,** traced to the reference register of the port
  delays (3.0 ps), the port buffer's edge (1.5 ps) and the view's single setup arc (2.5 ps); at 909 ps
  the views lie within 3.1 ps of flat timing in func and mbist (`doc/handoff.rst`).

The figures before and after, sign-off unless named (slack in ps). The power rows are split by `make
power-split` (run record W1); until release 2.1 this README gave sign-off's leakage figure, which holds the
SRAM views' 0.13 mW a macro, as the cells' leakage (0.65 / 1.04 / 0.01 mW in S10, 0.67 / 1.04 / 0.02 mW in
S12).

| figure | release 1.3, run S10, 1,000 ps | release 2.0, run S12, 909 ps |
|---|---|---|
| `riu_bank` setup / hold | +19.0 / +8.3 | +31.3 / +9.1 |
| `riu_fabric` setup / hold | +15.7 / +8.3 | +10.9 / +3.2 |
| `riu_top` setup / hold | +25.9 / +11.7 | +22.1 / +9.0 |
| flat timing setup / hold | +22.1 / +8.3 | +19.8 / +8.9 |
| SRAM path slack at SS, bank / fabric | +123.3 / +131.9 | +57.1 / +88.8 |
| cells after synthesis, bank / fabric / top | 24,249 / 9,133 / 4,496 | 24,394 / 9,159 / 4,499 |
| final cells, SLVT and LVT share, bank | 30,333 cells: 0% SLVT, 9.3% LVT | 30,398 cells: 4.8% SLVT, 6.0% LVT |
| final cells, SLVT and LVT share, fabric | 13,789 cells: 0% SLVT, 13.3% LVT | 13,583 cells: 3.1% SLVT, 13.9% LVT |
| final cells, SLVT and LVT share, top | 14,094 cells: 0% SLVT, 34.4% LVT | 14,376 cells: 5.7% SLVT, 27.7% LVT |
| power at the workload, TT, sign-off (bank each / fabric / unit) | 37.3 / 62.6 / 213.9 mW | 39.1 / 67.3 / 226.0 mW |
| of which the SRAM views' energy (bank each / fabric / unit) | 14.4 / 44.1 / 101.6 mW | 15.7 / 48.4 / 111.2 mW |
| of which the limits' macro power, 1.0 GHz figures (bank each / fabric / unit) | 18.0 / 16.0 / 88.0 mW | 18.0 / 16.0 / 88.0 mW |
| cells at the workload (bank each / fabric / top's own / unit) | 4.87 / 2.54 / 2.28 / 24.3 mW | 5.35 / 2.95 / 2.45 / 26.8 mW |
| chip's budget: cells and the specification's macro power at the clock (bank each / fabric / unit) | 22.9 / 18.5 / 112.3 mW at 1.0 GHz | 25.2 / 20.6 / 123.6 mW at 1.1 GHz |
| leakage at TT, cells (bank each / fabric / top's own) | 0.009 / 0.004 / 0.011 mW | 0.028 / 0.009 / 0.023 mW |
| IR drop, worst rail, bank / fabric / top | 0.17% / 0.35% / 0.83% | 0.15% / 0.38% / 0.87% (sign-off's own; `make check-ir-split`: 0.15% / 0.39% / 0.96%) |
| worst bank budget margin, late / early | +19.1 / +18.1 | +4.8 / +4.9 |
| worst fabric budget margin, late / early | +10.0 / +20.8 | +8.1 / +9.2 |

Release 1.3 stays buildable and signed off at 1.0 GHz: a clean checkout of 51a3e22 and `make -j2 signoff`
rebuild it as run S10 did, and its sign-off passes `lock`, which now holds the testbench alone.

## Release 1.3

Release 1.3 is commit 51a3e22, the 1.0 GHz part, built from a clean checkout as run S10 and released as run
R1.3 ([runs/r1_3_release.rst](runs/r1_3_release.rst)); it stays signed off and buildable from that commit.
Against release 1.2 it folded the ECO into the RTL (the cache error register, `STATUS` bit 3 and `ID`
`64'h0000_0000_5249_5502`), derived the fabric's budgets from the top's side, laid out the fabric and the
top again to them with every fabric pin in release 1.1's place, kept the setup margin in the fabric's and
the top's hold repair, and added a DRC repair round for listed sign-off markers. Its sign-off: `riu_bank`
+19.0/+8.3 ps, `riu_fabric` +15.7/+8.3 ps, `riu_top` +25.9/+11.7 ps; flat timing +22.1/+8.3 ps
([runs/s9_s10_fabric_respin.rst](runs/s9_s10_fabric_respin.rst), [runs/c1_worst_paths.rst](runs/c1_worst_paths.rst)).
The sign-off command's `lock` check now holds the testbench alone, which release 1.3's sign-off at its
own commit passes. Release 1.2 (ecbf0c8) and 1.1 (f001cb9) rebuild as runs S8 and S7 did; their sign-off
fails `lock`, since their `tb/` is not release 1.3's, as expected, and their release records stand.

## Release 1.2

Release 1.2 is commit ecbf0c8, built from a clean checkout as run S8 and released as run R1.2
([runs/r1_2_release.rst](runs/r1_2_release.rst)). Against release 1.1 it added `STATUS` bit 3 (cache
error) and ID revision 2 to the fabric partition by a metal-only ECO of the released fabric database:
eleven spare cells in groups logic2 to logic4, 28 rerouted nets, no cell added, removed, moved or resized
([runs/e1_fabric_eco.rst](runs/e1_fabric_eco.rst)). The RTL and bench changes were patches in `eco/`,
applied by `make` to a copy. It was signed off at `riu_bank` (+19.0 ps setup, +8.3 ps hold),
`riu_fabric_eco` (+11.2 ps, +8.7 ps) and `riu_top_eco` (+12.3 ps, +11.0 ps). Its budgets table showed the
fabric's port budgets short against the top's side, which release 1.3 fixes.

## Release 1.1

Release 1.1 is commit f001cb9, built from a clean checkout as run S7. Against release 1.0 it changes:

- **The top's clock at the partition pins.** The clock-tree stage estimates wires by the extraction
  rules, each partition's latency is written against the slew at its clock pin and read at that slew, and
  the delay cells in front of each pin are sized for SS and FF together. In flat timing every partition's
  register mean lies within 7.2 ps at SS and 4.2 ps at FF of the top's own, where release 1.0 had them 10 to 24 ps late.
- **Bank budgets.** Responses 740 ps, cache ports 480 ps, early budgets of -40 ps and -60 ps, and shift
  budgets of 5,100 ps and 6,000 ps on the ports that meet the top's ports. `make budgets-table` now covers
  func, mbist and shift at SS and FF and measures each margin as flat slack less the bank's own slack.
  Every margin is at least +16.2 ps in all four placements.
- **Port stubs.** The stubs from the partitions' cache request and link outputs to their port buffers are
  held against repair, which had put up to 93 ps of hold cells on them.
- **Timing views by mode.** `make views` writes each level's Liberty for every mode and corner, with the
  false paths to `scan_out` as missing arcs in func and mbist, and `make view-vs-flat` compares them with
  flat timing in every mode.
- **Flat timing with every net extracted.** `make check-flat-timing` fails on any loaded driver or
  partition pin without parasitics, and lists the 1,092 drivers that drive nothing (run S7).
- **Scan shift on the final netlists.** `make scan-shift` runs on the routed netlists of every level and
  holds every chain to the final scan map.
- **DRC on more windows.** The sign-off DRC ran at every level with two more seeds (84 of the bank's 208 windows, 61 of the fabric's 100 and 637 of the top's 1,632 over the three draws, with no marker beyond the stock rules).

The RTL, the testbench and the partitions' outlines and pins are those of release 1.0.

## Release 1.0

Release 1.0 is commit 362b6ef, built from a clean checkout as run S5, with `make views` and
`signoff run --release` passing at every level ([runs/r1_release.rst](runs/r1_release.rst)). It stays
buildable from that commit.

## RTL freeze

The RTL was frozen after run S2, with the outline fixed at a die of 504.58 x 315.36 um, banks of
158.98 x 123.12 um and a fabric partition of 31.00 x 246.24 um (specification, section "Outline at RTL
freeze"). One RTL change came after it, with its reason in its commit: the bank's response lost its
constant status field, because sign-off found 64 merge registers untimed at the top.

## Open items

`signoff/pending` is empty. What is still open or only partly checked:

- The flow's own estimate of the partitions' clocks, from their views on the router's extraction, still
  runs late against flat timing (2.3 to 4.5 ps on S12's top, run record X1), so the tree stage
  balances to within that and the trim stage closes the rest from flat timing. The trim can only resize
  the delay cells in front of each partition's clock pin: where the top's tree and a partition's path
  scale apart between SS and FF by more than about 10 ps, as on trial K1's tree, no master brings the
  partition within 5 ps at both corners and the stage stops. The view's clock pin term (up to 2.4 ps) was
  not traced further.
- Flat timing counts the top's port delays from the register that sign-off's `at_mean_arrival` finds
  nearest the mean of all registers, the partitions' included, and the views from the top's own. Which
  one flat timing picks turns on tenths of a ps: in run S13 it was a fabric register, and the banks'
  `cache_req` paths lost 6.4 ps of clock reconvergence credit, so the views read 8.7 ps optimistic in hold
  against flat timing (run record X1). In the release build flat timing counts from a spare flop of
  `u_bank0`, with the same 32.1 ps of credit as S12's register of the top's merge.
- The bank's worst budget margins are +5.3 ps late and +5.6 ps early (`cache_req_*`), just over the 5 ps
  that the derivation put on the budgets; in release 2.0 (S12) they were +4.8 and +4.9 ps, under it.
- The specification's limits give sign-off the macros' power of 1.0 GHz (4.0 mW and 2.0 mW), and they
  cannot be raised from a level's configuration. Sign-off's power and IR checks add that power to the
  kit SRAM views' own clock energy, so they carry 5.1 to 8.1 mW a macro, more than the grade's 4.4 mW and
  2.2 mW; its drops therefore bound the grade's, and `make check-ir-split`'s further 1.1 times is wider
  than needed (run record W1). Sign-off's power figure is not the chip's budget, which the integration
  notes give. No pending row stands, since no check fails.
- The power figures rest on a workload simulated without cell delays, so glitch power is left out, and
  the specification's macro power is taken to include the macros' leakage. No IR run was made at the
  chip's budget power; its drop is bounded by sign-off's, not measured.
- In shift, the views of the bank's `scan_out` read 9.9 ps pessimistic in setup at FF against flat timing
  (S12: 0.8 ps optimistic); the 10 ns period leaves 4.5 ns, and the term was not traced.
- The fabric's link inputs take 3.2 ps (late) and 3.4 ps (early at FF) of margin over the worst top's
  side measured, against 5 ps elsewhere; the paths from `fab_out_ready` to the egress buffer leave no
  more. The top's side of the link moved by 19 ps between the working tops of release 2.0 with the clock
  spread between the chip's reference register and the fabric's registers.
- The budgets are derived from the working tops of 2.0 as well as release 1.3's; the release's own top is
  checked against them by `make budgets-table` only.
- The DRC repair round acts on a list of sign-off markers, and sign-off's deck checks a draw of windows:
  the release build ran three draws at each level (42 of the bank's 208 windows, 36 of the fabric's 100 and 327 of the top's 1,632 in each draw), and the rest of each die was not checked
  by the deck.
- A saturated error counter keeping `STATUS` bit 3 at 1 is checked only in the reference model's own
  test: the bench cannot reach 2^32 errors, and sign-off forbids forcing a counter inside the design.
  The sweep of an error across the clear's edge rests on the fabric's latencies on an idle link.
- Design review cases T5, T9 and T12 (port stubs that step off their track under the top's M5 and M6
  straps, the north edge without a VDD M8 strap for 10 um, the crowded corridor) are listed, not fixed.
- At the top, the sign-off IR check draws each partition's current at one node on each of its supply
  straps; the SRAM rows' current is placed only in each partition's own run.
- The scan shift runs without delays, and capture is not simulated (`doc/verification.rst`).
- The fabric partition and the top logic are about half their planned cell counts at any setting of the
  sizing parameter; the bank is at its plan with 48 pending entries.
- Weaknesses of the testbench are listed in `doc/verification.rst`.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` for every level, synthesis of every level,
placement and scan stitching of every level, the flow checks on the bank (a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected supply pin stops it), equivalence of
the stitched bank with its RTL, `signoff run --early` on every stitched placement, and the floorplan and
scan check of every level. It ends with a line `N passed, N failed`.

`make -j2 signoff` rebuilds every level from the sources to GDS, runs the sign-off command on `riu_bank`,
`riu_fabric` and `riu_top`, partitions side by side and then the top, and then the project's own checks
(`make checks`: four-state simulation, SRAM path slack, flat timing, IR split with each partition's IR at
the grade's macro power, SLVT share, connection maps against the layout, the fabric's abstract against
release 1.1's pins) and the scan shift simulation on the final netlists. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; a release run (`--release`) compares
with that record and so runs after it, on its own. `make views` builds the hand-off views of every level
under `build/views` (`doc/handoff.rst`), `make view-vs-flat` and `make budgets-table` time the partition
ports, `make budget-derivation` derives the partitions' budgets from budgets-table figures, `make power-split` splits each level's workload power by source from its sign-off run, `make pictures` draws the routed top and its IR maps. The top's trim stage (`make eco-riu_top` builds up to it) writes its table and figures under `build/riu_top/trim`. `make checks-fail` shows each own check
failing on its bad input. Other targets: `make synth`, `make place`, `make finish`, `make maps`, `make
model` (protocol models, outside CI), `make early`.

Tools needed: the machine's `signoff` command (the project's sign-off), the team's synthesis, layout,
simulation and equivalence tools (versions and the step each runs in [tools/README.rst](tools/README.rst)),
OpenROAD, Verilator, KLayout's Python module, rumur for `make model`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, reference model, partner models, SRAM models with fault models |
| model/ | protocol and bank pipeline models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, pin table, grid, port buffers, spare cells, placement, scan, clock tree, routing, ECO, DRC repair, the open extraction and the top's trim stage, GDS and view scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks, generators of the connection maps, pictures, budgets, the power split and the top's trim search and check |
| doc/ | specification, interface, integration notes, budgets, review table, verification, models, connection maps, hand-off views |
| runs/ | table of runs, their records and the recorded sign-off figures |
