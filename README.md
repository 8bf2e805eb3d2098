# Fergus-RIU

Fergus-RIU is a remote increment unit that sits beside one memory-side cache group of a training
accelerator. Remote increments arrive on a 256-bit credit-based flit link, are spread over four banks by
line address and are applied to 64-bit counters held in on-chip counter lines. Page writes pass through
to the cache slices, increments to a page with writes in flight wait for their acknowledges, and flag
polls are answered from the counter lines. The design is in ASAP7 at 1.0 GHz with memory BIST and full
scan: a top level `riu_top` with one fabric partition `riu_fabric` and four copies of the bank partition
`riu_bank`, 28 SRAMs in all.

![Top level after routing, run S10](doc/pictures/riu_top_routed.png)

The picture is the routed top of run S10 (commit 51a3e22), release 1.3: the fabric strip at the west edge
with the corridor for the clock, reset and test pins below it, the top logic column, the spine between the
north banks (R0) and the mirrored south banks, and the port-buffer strips along the north, south and west
edges. It is drawn by `scripts/layout_picture.py` from the routed DEF (`make pictures`) and committed as
generated.

**Status: signed off and released as 1.3.** Release 1.3 is the next base-layer build of the fabric. The
cache error bit (`STATUS` bit 3) and ID revision 2, which release 1.2 added by a metal-only ECO, are now in
the RTL, the fabric's port budgets are derived from the top's side, and the fabric and the top are laid out
again to them. A clean checkout of commit 51a3e22 built with `make -j2 signoff SIGNOFF_ARGS=--record` (run
S10) gives SIGNOFF PASS at `riu_bank`, `riu_fabric` and `riu_top`; the project's own checks and the scan
shift simulation on the final netlists pass. `signoff/pending` is empty. Release 1.3 is that build: `make
views`, `make view-vs-flat`, `make budgets-table` and `signoff run --release` at the three levels pass
(run R1.3). The figures in this README are from S10 and R1.3 unless another run is named. Later
commits change documents, run records, the recorded figures and the pictures drawn from S10 only.

## Targets

Figures from run S10, a clean checkout of commit 51a3e22 built with
`make -j2 signoff SIGNOFF_ARGS=--record`, unless named otherwise. Slack figures that touch an SRAM rest on
the kit's single-corner SRAM views and are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | sign-off: bank +19.0 ps, fabric +15.7 ps, top +25.9 ps | S10 sign-off `slack` | met |
| hold | 8 ps uncertainty | sign-off at FF: bank +8.3 ps, fabric +8.3 ps, top +11.7 ps | S10 sign-off `slack` | met |
| throughput | 2 increments per cycle | 2000 per 1000 cycles | bench `test=workload` | met |
| poll that hits | at most 14 cycles | 11 | bench `test=latency` | met |
| MBIST run | at most 20,000 cycles | 5,153 | bench `test=mbist` | met |
| MBIST names a faulty macro | each of 28 | 28 of 28 stuck bits, 4 of 4 coupling and write-through cases | bench `test=stuck,faults` | met |
| SLVT share | at most 35% at each level | 0% | synthesis, `make check-slvt` | met |
| bank outline | near square, 54% | 158.98 x 123.12 um (1.29:1), die-area goal 19,600 um2 | S10 sign-off `goals` | met |
| fabric outline | 52% | 31.00 x 246.24 um, die-area goal 7,650 um2; outline and every pin as in release 1.1 | S10 sign-off `goals`, `make check-abstract` | met |
| die outline | about 1.6:1, fixed at RTL freeze | 504.58 x 315.36 um (1.60:1), die-area goal 159,200 um2 | S10 sign-off `goals` | met |
| channels between partitions | at most 12 um | 8.64 um | S7 floorplan check; the top's floorplan is unchanged since | met |
| every third M7 track free | | no M7 wire, via or strap within 0.016 um of a reserved track | S4 routed DEF; the top's grid and M7 use are unchanged since | met |
| scan chains | at most 300 flops, ending at the edge nearest the test pins | 120 chains of 194 to 261 flops; shift through every chain of the final netlists | S10 `make scan-shift` | met |
| static IR drop, partitions | 0.4% per rail | bank 0.17%, fabric 0.35% | S10 sign-off `ir` | met |
| static IR drop, top | 1.6% per rail | 0.83% VDD, 0.74% VSS | S10 sign-off `ir` | met |
| IR split between levels | 2% in all | worst rail 1.17% | S10 `make check-ir-split` | met |
| SRAM path slack in func | at least 25 ps at SS | bank +123.3 ps, fabric +131.9 ps | S10 `make check-sram-slack` | met |
| flat timing across levels | extracted parasitics, every mode at SS and FF | setup +22.1 ps, hold +8.3 ps worst; every loaded driver and both sides of all 4,224 partition pins have parasitics, and the 1,090 drivers without are listed and drive nothing | S10 `make check-flat-timing` | met |
| one set of bank budgets in four placements | | every late margin +19.1 ps or more and every early margin +18.1 ps or more, in func, mbist and shift at SS and FF, for every port group of all four copies | S10 `make budgets-table`, `doc/budgets.rst` | met |
| fabric budgets against the top's side | every margin 0 or more | every late margin +10.0 ps or more and every early margin +20.8 ps or more, in func, mbist and shift at SS and FF, for every port group (release 1.2: down to -188.3 ps late and -33.9 ps early) | S10 `make budgets-table`, `doc/budgets.rst` | met |
| partition clock at the top's mean | within 5 ps at SS and FF, flat | SS: -4.4 ps (`u_bank1`) to +5.0 ps (`u_bank0`); FF: -4.4 ps (`u_fabric`) to +3.3 ps (`u_bank3`) | S10 `make budgets-table` clock table | met |
| cells | about 124,000 | about 110,800 (bank 24,249, fabric 9,133, top 4,496, spares not counted) | S10 synthesis | recorded |

## Sign-off

| level | verdict (run S10) | release verdict (R1.3) |
|---|---|---|
| riu_bank | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_fabric | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_top | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

The layout trials, the DRC markers and the runs S9 and S10 are in
[runs/s9_s10_fabric_respin.rst](runs/s9_s10_fabric_respin.rst), the comparison of releases 1.0 and 1.1 in
[runs/c1_worst_paths.rst](runs/c1_worst_paths.rst), and the release record with report excerpts in
[runs/r1_3_release.rst](runs/r1_3_release.rst); the recorded figures are in `runs/signoff.csv`. The
project's own checks of S10 (`make checks`, `make scan-shift`): four-state, SRAM slack (+123.3 ps bank,
+131.9 ps fabric), flat timing (setup +22.1 ps, hold +8.3 ps, every loaded driver with parasitics), IR
split (1.17%), SLVT share (0%), connection maps and the fabric's abstract against release 1.1's pins pass,
and the scan shift through all 120 chains of the final netlists passes (33,680 bits at `scan_out`, 240,320
flop states). CI (`.ci/run` in a clean clone of 51a3e22, empty environment and HOME): 18 passed, 0
failed, 591 s.

## Release 1.3

Release 1.3 is commit 51a3e22, built from a clean checkout as run S10 and released as run R1.3. Against
release 1.2 it changes:

- **The ECO folded into the sources.** `rtl/` and `tb/` are release 1.1's with release 1.2's patches
  applied: the cache error register in `fab_config`, `STATUS` bit 3 and `ID` reading
  `64'h0000_0000_5249_5502`. The function, the registers and the ID are release 1.2's, and no other RTL
  or bench change is in this release. The fabric and the top run `+test=cache_error` in their benches.
  The ECO's patches, flow stage (`flow/eco.mk`), design descriptions and sign-off configurations
  (`riu_fabric_eco`, `riu_top_eco`) are gone, and `make signoff` signs off `riu_bank`, `riu_fabric` and
  `riu_top` again. Synthesis builds the register and its read from base cells, and every spare group of
  the fabric is placed whole and unused (7 groups, 98 cells, at the centres of release 1.1; in S10 no
  spare cell's output drives a load). Bench, coverage and mutants pass at the three levels on the folded
  sources (run V1 and every sign-off run since).
- **Fabric budgets from the top's side.** Each fabric port group's late and early budget in func, mbist
  and shift is derived from the top's side as run S8 measured it, with a margin of 10 ps: link inputs
  620 ps and outputs 570 ps, response credits 620 ps, minimum delays of -40 ps (-60 ps on the fail flags),
  and in shift 5,100 ps on the link and 6,000 ps on the scan ports (Partition budgets, "Fabric budgets
  from the top's side"). They are in the fabric's constraints by mode and in its sign-off configuration.
  The chip's port budgets in the limits do not change.
  On the release 1.3 build every fabric margin is 0 or more (late +10.0 ps and early +20.8 ps at worst),
  where release 1.2 had the link ports at -56.7 ps late and -23.2 ps early, the response credits at
  -8.5 ps, the fail flags at -33.9 ps early and in shift the link and scan ports down to -188.3 ps.
- **The top's link input stubs held.** The top's hold repair had put a cell on eight link input stubs
  (up to 55.7 ps); those stubs are now held against repair like the link and cache request outputs, and
  the fabric meets hold at those pins by its early budget.
- **Hold repair that keeps the setup margin.** Run C1 ([runs/c1_worst_paths.rst](runs/c1_worst_paths.rst))
  laid out releases 1.0 and 1.1 from their commits and compared their ten worst setup paths: the fabric
  lost its slack between them (+21.1 ps in S5 to +13.0 ps in S7 at sign-off) to one 56 ps hold delay cell
  that the tree stage put on a register's D pin behind `fab_out_ready`, since its hold repair could spend
  a path's setup slack to zero; the top lost it through the fabric's timing view and 7 ps of intended
  clock balance. The fabric's and the top's tree stages now keep the setup margin in hold repair; the
  bank's layout is unchanged and stays that of release 1.1, byte for byte.
- **The fabric's outline and pins kept.** The fabric's floorplan places every pin from a table of release
  1.1's abstract (`flow/riu_fabric/pins.tsv`, written by `scripts/pin_table.py`) and stops if the die
  differs; with the folded RTL the pin placer had moved pins by up to 1.9 um. `make check-abstract`
  compares the final abstract with the table (outline, 1,078 pins, 1,190 shapes) and passes; its bad
  input is a table with one pin moved. Macro placement and spare group centres are computed as in 1.1.
- **A DRC repair round.** The ECO stage routes again the nets near each sign-off DRC marker listed for the
  level (`flow/LEVEL/drc_markers.tsv`), each marker a trial of its own. The fabric lists two V0.M1.AUX.3
  markers that the sign-off deck found on working builds (seed 0, and seeds 1, 6 and 9 of twelve draws),
  where the router had left an M1 stub over a cell's V0, which the router's own check cannot see; 37 and
  38 nets were routed again, with no router marker and setup 11.3 to 11.2 ps in the flow's report
  ([runs/s9_s10_fabric_respin.rst](runs/s9_s10_fabric_respin.rst)).

The fabric's and the top's slack and margins before and after, in ps (sign-off figures unless named):

| figure | release 1.2, run S8 | release 1.3, run S10 |
|---|---|---|
| `riu_bank` setup / hold | +19.0 / +8.3 | +19.0 / +8.3 (same layout) |
| fabric setup / hold | +11.2 / +8.7 (`riu_fabric_eco`) | +15.7 / +8.3 |
| top setup / hold | +12.3 / +11.0 (`riu_top_eco`) | +25.9 / +11.7 |
| flat timing setup / hold (`make check-flat-timing`) | +15.7 / +8.3 | +22.1 / +8.3 |
| fabric SRAM path slack at SS (`make check-sram-slack`) | +95.3 | +131.9 |
| fabric IR drop, worst rail | 0.35% | 0.35% |
| worst fabric budget margin, late / early (`make budgets-table`) | -188.3 / -33.9 | +10.0 / +20.8 |
| worst bank budget margin, late / early | +21.6 / +16.2 | +19.1 / +18.1 |
| partition registers against the top's mean, SS / FF | -7.2 to -1.8 / -4.2 to +4.2 (S7) | -4.4 to +5.0 / -4.4 to +3.3 |

Release 1.2 stays buildable: a clean checkout of ecbf0c8 and `make -j2 signoff` rebuild its layouts,
ECO and checks as run S8 did, and a clean checkout of f001cb9 builds release 1.1 as run S7 did (`make
layouts` alone builds the layouts). The sign-off command's `lock` check now holds the function of release
1.2 as folded files, so the sign-off of such a rebuild fails `lock` at every level, as expected; the
release records of 1.2 and 1.1 stand.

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

- The timing views differ from flat timing by more than 5 ps of setup at the fabric's `fab_out` pins at
  SS, where the views are 7.0 ps optimistic (+25.1 ps against +18.2 ps flat), and at the scan pins in
  shift (up to 23.8 ps, pessimistic); neither was traced path by path (`doc/handoff.rst`). Hold differs by
  at most 2.0 ps outside shift.
- The bank's tree stage runs hold repair without the setup margin that the fabric's and the top's now
  keep, so that the bank's layout stays that of release 1.1; the bank was not laid out with the change.
- The flow's finish and ECO stages read the port constraints before extracting, so they take the port
  budgets' reference register from clock arrivals without wires. On the release 1.1 fabric that register
  was 8.9 ps earlier than on extracted wires, and the flow saw the input paths that much better than
  sign-off does (run C1). Not changed in this release.
- The DRC repair round acts on a list of sign-off markers. Sign-off's deck checks a draw of windows, so
  a marker in a window that no draw took is not found. On working builds the deck found two markers in
  the fabric (seed 0 on one layout, seeds 1, 6 and 9 of twelve draws on the next), both now routed away; the release fabric passes the four draws that had found them (seeds 0, 1, 6, 9). The
  top of release 1.3 passes seeds 0 and 1 (327 of its 1,632 windows each), and the bank's three draws are
  those of release 1.1 (84 of 208 windows). The rest of each die was not checked by the deck.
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
(`make checks`: four-state simulation, SRAM path slack, flat timing, IR split, SLVT share, connection maps
against the layout, the fabric's abstract against release 1.1's pins) and the scan shift simulation on the
final netlists. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; a release run (`--release`) compares
with that record and so runs after it, on its own. `make views` builds the hand-off views of every level
under `build/views` (`doc/handoff.rst`), `make view-vs-flat` and `make budgets-table` time the partition
ports, `make pictures` draws the routed top and its IR maps. `make checks-fail` shows each own check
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
| flow/ | floorplan, pin table, grid, port buffers, spare cells, placement, scan, clock tree, routing, ECO and DRC repair, GDS and view scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks, generators of the connection maps and pictures |
| doc/ | specification, interface, integration notes, budgets, review table, verification, models, connection maps, hand-off views |
| runs/ | table of runs, their records and the recorded sign-off figures |
