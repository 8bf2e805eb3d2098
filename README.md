# Fergus-RIU

Fergus-RIU is a remote increment unit that sits beside one memory-side cache group of a training
accelerator. Remote increments arrive on a 256-bit credit-based flit link, are spread over four banks by
line address and are applied to 64-bit counters held in on-chip counter lines. Page writes pass through
to the cache slices, increments to a page with writes in flight wait for their acknowledges, and flag
polls are answered from the counter lines. The design is in ASAP7 at 1.0 GHz with memory BIST and full
scan: a top level `riu_top` with one fabric partition `riu_fabric` and four copies of the bank partition
`riu_bank`, 28 SRAMs in all.

![Top level after routing, run S8](doc/pictures/riu_top_routed.png)

The picture is the routed top of run S8 (commit ecbf0c8), whose own layout is release 1.1's and draws the
same as in run S7: the fabric strip at the west edge with the
corridor for the clock, reset and test pins below it, the top logic column, the spine between the north
banks (R0) and the mirrored south banks, and the port-buffer strips along the north, south and west
edges. It is drawn by `scripts/layout_picture.py` from the routed DEF (`make pictures`) and committed as
generated.

**Status: signed off and released as 1.2.** Release 1.2 adds `STATUS` bit 3 (cache error) and ID
revision 2 to the fabric partition by a metal-only ECO on the released fabric database. A clean checkout
of commit ecbf0c8 built with `make -j2 signoff SIGNOFF_ARGS=--record` (run S8) rebuilds every level of
release 1.1, makes the ECO, and gives SIGNOFF PASS at `riu_bank`, `riu_fabric_eco` and `riu_top_eco`;
the project's own checks and the scan shift simulation on the final netlists pass. `signoff/pending` is
empty. Release 1.2 is that build: `make views` and `signoff run --release` pass at those three levels
(run R1.2). The released `riu_fabric` and `riu_top` of 1.1 are rebuilt by the same run, byte for byte
equal in their DEF to run S7, and are not signed off again in it (`make signoff-riu_fabric
signoff-riu_top` does). Later commits change documents, run records, the recorded figures, the tools'
README and the pictures (`make pictures` and its drawing script) only.

## Targets

Figures from run S8, a clean checkout of commit ecbf0c8 built with
`make -j2 signoff SIGNOFF_ARGS=--record`, unless named otherwise; the fabric is the ECO'd one
(`riu_fabric_eco`) and the top is the one with it (`riu_top_eco`). Slack figures that touch an SRAM rest on
the kit's single-corner SRAM views and are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | sign-off: bank +19.0 ps, fabric +11.2 ps, top +12.3 ps | S8 sign-off `slack` | met |
| hold | 8 ps uncertainty | sign-off at FF: bank +8.3 ps, fabric +8.7 ps, top +11.0 ps | S8 sign-off `slack` | met |
| throughput | 2 increments per cycle | 2000 per 1000 cycles | bench `test=workload` | met |
| poll that hits | at most 14 cycles | 11 | bench `test=latency` | met |
| MBIST run | at most 20,000 cycles | 5,153 | bench `test=mbist` | met |
| MBIST names a faulty macro | each of 28 | 28 of 28 stuck bits, 4 of 4 coupling and write-through cases | bench `test=stuck,faults` | met |
| SLVT share | at most 35% at each level | 0% | synthesis, `make check-slvt` | met |
| bank outline | near square, 54% | 158.98 x 123.12 um (1.29:1), die-area goal 19,600 um2 | S8 sign-off `goals` | met |
| fabric outline | 52% | 31.00 x 246.24 um, die-area goal 7,650 um2 | S8 sign-off `goals` | met |
| die outline | about 1.6:1, fixed at RTL freeze | 504.58 x 315.36 um (1.60:1), die-area goal 159,200 um2 | S8 sign-off `goals` | met |
| channels between partitions | at most 12 um | 8.64 um | S7 floorplan check | met |
| every third M7 track free | | no M7 wire, via or strap within 0.016 um of a reserved track | S4 routed DEF; the top's grid and M7 use are unchanged since | met |
| scan chains | at most 300 flops, ending at the edge nearest the test pins | 120 chains of 194 to 261 flops (fabric chain 7 with the ECO's register, 196); shift through every chain of the final netlists | S8 `make scan-shift` | met |
| static IR drop, partitions | 0.4% per rail | bank 0.17%, fabric 0.35% | S8 sign-off `ir` | met |
| static IR drop, top | 1.6% per rail | 0.83% VDD, 0.74% VSS | S8 sign-off `ir` | met |
| IR split between levels | 2% in all | worst rail 1.17% (top 0.83% plus fabric 0.34%) | S8 `make check-ir-split` | met |
| SRAM path slack in func | at least 25 ps at SS | bank +123.3 ps, fabric +95.3 ps (S7: +96.7 ps before the ECO) | S8 `make check-sram-slack` | met |
| flat timing across levels | extracted parasitics, every mode at SS and FF | setup +15.7 ps, hold +8.3 ps worst; every loaded driver and both sides of all 4,224 partition pins have parasitics, and the 1,082 drivers without are listed and drive nothing | S8 `make check-flat-timing` | met |
| one set of bank budgets in four placements | | every late margin +21.6 ps or more and every early margin +16.2 ps or more, in func, mbist and shift at SS and FF, for every port group of all four copies | S8 `make budgets-table`, `doc/budgets.rst` | met |
| fabric budgets against the top's side | | flat slack positive at every group; margins short at the link ports (late -56.7 ps, early -23.2 ps), `rsp_credit` (late -8.5 ps), `mbist_*` (early -33.9 ps) and in shift at the link and scan ports (down to -188.3 ps) | S8 `make budgets-table`, `doc/budgets.rst` | measured; short groups listed |
| partition clock at the top's mean | within 5 ps at SS and FF, flat | flat: at FF every partition within 4.2 ps; at SS `u_bank2` and `u_fabric` within 2.6 ps, and `u_bank1`, `u_bank0` and `u_bank3` early by 5.1, 6.8 and 7.2 ps | S8 `make budgets-table` clock table | met at FF; missed at SS by 0.1 to 2.2 ps at three banks (listed) |
| cells | about 124,000 | about 110,800 (bank 24,249, fabric 9,129, top 4,496, spares not counted) | S7 synthesis | recorded |

## Sign-off

| level | verdict (run S8) | release verdict (R1.2) |
|---|---|---|
| riu_bank | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_fabric_eco | SIGNOFF PASS (30 passed) | SIGNOFF PASS (31 passed) |
| riu_top_eco | SIGNOFF PASS (30 passed) | SIGNOFF PASS (31 passed) |

The released `riu_fabric` and `riu_top` of 1.1 are not signed off again in S8: their layouts are rebuilt
byte for byte (the DEFs equal those of S7), and release 1.1's verdicts stand for them (runs S7, R1.1).
The ECO's record with its spare cells, nets, trials and slack before and after is in
[runs/e1_fabric_eco.rst](runs/e1_fabric_eco.rst), and the release record with report excerpts in
[runs/r1_2_release.rst](runs/r1_2_release.rst); the recorded figures are in `runs/signoff.csv`. The
project's own checks of S8 (`make checks`, `make scan-shift`) on the bank, the ECO'd fabric and the top
with it: four-state, SRAM slack (+123.3 ps bank, +95.3 ps fabric), flat timing (setup +15.7 ps, hold
+8.3 ps, every loaded driver with parasitics), IR split (1.17%), SLVT share (0%) and connection maps
pass, and the scan shift through all 120 chains of the final netlists passes (33,680 bits at `scan_out`,
240,320 flop states).

![Middle of the ECO'd fabric, run S8](doc/pictures/riu_fabric_eco.png)

The picture shows the fabric from y 80 um to 165 um in run S8, with the eleven spare cells that the ECO
uses and the inverter whose input it tied in red, in groups logic4 (top), logic3 and logic2 (bottom).

## Release 1.2

Release 1.2 is commit ecbf0c8, built from a clean checkout as run S8 and released as run R1.2. Against
release 1.1 it changes:

- **`STATUS` bit 3 and ID revision 2.** `STATUS` bit 3 reads 1 while any cache error counter is
  non-zero, and `ID` reads `64'h0000_0000_5249_5502` (Interface document, "Configuration registers";
  the Integration notes, "Revisions", say how the chip tells the revisions apart). The RTL and bench
  changes are patches in `eco/`, which `make` applies to a copy under `build/eco/src`; `rtl/` and `tb/`
  are release 1.1's.
- **Metal-only ECO of the fabric.** `flow/eco.mk` edits the rebuilt release 1.1 fabric's routed database
  with eleven spare cells in groups logic2 to logic4 (`flow/eco/status_edit.tcl`, every object found by
  query), proves the edited netlist equal to the synthesised patched RTL before routing, and routes the
  28 touched nets on M1 to M6 with every other net held fixed. No cell was added, removed, moved or
  resized (sign-off `frozen` and `goals`, `nets_rerouted` = 28). The new register joins fabric scan
  chain 7, now 196 flops. The figures, spare cells, nets and failed attempts are in
  [runs/e1_fabric_eco.rst](runs/e1_fabric_eco.rst).
- **Sign-off of the ECO.** `signoff/riu_fabric_eco.toml` signs off the ECO'd fabric against the
  patched RTL and bench, with the release 1.1 fabric as its frozen start and a planted fault (the script
  without the clear term) that `equiv` catches. `signoff/riu_top_eco.toml` signs off the released top
  with the ECO'd fabric's views and GDS; its final DEF is the released top's own file, and its frozen
  check holds ports, cells, connections and clock tree against the released netlist, since the sign-off
  command refuses a start that is the final layout itself.
- **Checks, views and budgets on the ECO'd design.** `make checks`, the scan shift, the connection maps,
  `make views` and `make view-vs-flat` read the ECO'd fabric and the top with it (`FABRIC_BUILD` and
  `SIGNOFF_DIR_*` in the Makefile name them, and its comment gives their values for release 1.1).
  `make budgets-table` now also measures the fabric's port budgets against the top's side (Partition
  budgets document, "Fabric ports in the top").
- **Tests.** The patched bench adds `+test=cache_error` (bit set by each bank, held, cleared, an error
  swept across the clear's edge, a read behind a clear, new ID). `make eco-bench` runs it in the
  simulator, `make eco-bench-fails` shows it failing on the release 1.1 RTL, and CI runs
  `signoff run --only lock,design,bench` of the ECO'd fabric. CI in a clean clone of commit 8fa1e9b
  with an empty environment and HOME: 19 passed, 0 failed, 613 s.

Release 1.1 stays buildable: a clean checkout of f001cb9 and `make -j2 signoff` build it as run S7 did.
The same levels are rebuilt by every later `make signoff`, and `make signoff-riu_fabric signoff-riu_top`
signs them off again.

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

- At SS the registers of `u_bank1`, `u_bank0` and `u_bank3` arrive 5.1 ps, 6.8 ps and 7.2 ps before the
  top's own, against the aim of 5 ps (at FF all five partitions are within 4.2 ps). The stages after the tree move the
  offsets by up to 6.1 ps at SS, and the partitions' branches carry more wire than the top's, which delay
  cells can't take out at both corners (`doc/budgets.rst`, "Clock at the partition pins"). Sizing the cells again on the
  routed top was tried and taken back.
- The timing views differ from flat timing by more than 5 ps in hold at the pins that face the top's
  ports (up to 6.2 ps in run S8, where the mean clock of the views lies 4.3 ps from the flat one at SS)
  and at the scan pins in shift (up to 17.3 ps in setup and 13.6 ps in hold); the rest was not traced
  path by path (`doc/handoff.rst`). Setup differs by at most 3.0 ps elsewhere.
- The fabric's budgets do not all hold against the top's side, measured in flat timing on the release
  1.2 build (Partition budgets document, "Fabric ports in the top"). Flat slack is positive on every
  group, so the fabric's own slack covers each shortfall, but the margins are: link ports (`fab_*`) late
  -56.7 ps and early -23.2 ps, `rsp_credit` late -8.5 ps (8.0 ps of it from the ECO's later fabric
  clock), `mbist_*` early -33.9 ps, and in shift the link ports down to -116.6 ps and the scan ports down
  to -188.3 ps. The causes found: the top's hold repair put a cell on eight link-input stubs, the link
  budgets carry no allowance for the clock spread between the chip's reference register and the
  fabric's (35.5 ps), the fabric's minimum delays are 0 where the bank's are -40 ps and -60 ps, and the
  fabric has no shift budgets of its own as the bank has. A metal-only release keeps the fabric's
  constraints, so the budgets were not changed.
- The top's frozen check in `riu_top_eco` compares ports, cells, connections and clock tree with the
  released netlist. Placement, base layers and pins are the released ones because the final DEF is the
  released top's own file; the sign-off command would not compare that file with itself or with a copy
  of it.
- The ECO asked for `[frozen] layers` to list the layers that the ECO may touch; the sign-off command
  holds the layers listed there unchanged, so `riu_fabric_eco` lists those that it must not touch (V0
  and V6 to Pad), and the changes on M1 to M6 are judged by `nets_rerouted` and the other keys.
- A saturated error counter keeping `STATUS` bit 3 at 1 is checked only in the reference model's own
  test: the bench cannot reach 2^32 errors, and sign-off forbids forcing a counter inside the design.
  The sweep of an error across the clear's edge rests on the fabric's latencies on an idle link.
- Design review cases T5, T9 and T12 (port stubs that step off their track under the top's M5 and M6
  straps, the north edge without a VDD M8 strap for 10 um, the crowded corridor) are listed, not fixed.
- At the top, the sign-off IR check draws each partition's current at one node on each of its supply
  straps; the SRAM rows' current is placed only in each partition's own run.
- The sign-off DRC checked 84 of 208 windows in the bank, 61 of 100 in the fabric and 637 of 1,632 at the top over three draws (seeds 0, 1 and 2); the rest of each die was not checked by the deck.
- The scan shift runs without delays, and capture is not simulated (`doc/verification.rst`).
- The fabric partition and the top logic are about half their planned cell counts at any setting of the
  sizing parameter; the bank is at its plan with 48 pending entries.
- Weaknesses of the testbench are listed in `doc/verification.rst`.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` for every level and
`--only lock,design,bench` for the ECO'd fabric on the patched sources, synthesis of every level,
placement and scan stitching of every level, the flow checks on the bank (a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected supply pin stops it), equivalence of
the stitched bank with its RTL, `signoff run --early` on every stitched placement, and the floorplan and
scan check of every level. It ends with a line `N passed, N failed`.

`make -j2 signoff` rebuilds every level of release 1.1 from the sources to GDS, makes the fabric's ECO
(`make eco-layouts`: patched sources, synthesis of the patched fabric, netlist edit, its proof, routing of
the touched nets, GDS and views, and the top's GDS with the ECO'd fabric), runs the sign-off command on
`riu_bank`, `riu_fabric_eco` and `riu_top_eco`, partitions side by side and then the top, and then the
project's own checks (`make checks`: four-state
simulation, SRAM path slack, flat timing, IR split, SLVT share, connection maps against the layout) and
the scan shift simulation on the final netlists. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; a
release run (`--release`) compares with that record and so runs after it, on its own. `make views` builds
the hand-off views of every level under `build/views` (`doc/handoff.rst`), `make view-vs-flat` and
`make budgets-table` time the partition ports, `make pictures` draws the routed top and its IR maps.
`make checks-fail` shows each own check failing on its bad input, and `make eco-bench-fails` the
patched bench failing on the release 1.1 RTL. `make eco-bench` runs the patched bench in the simulator,
and `make eco-equivalence` proves the ECO's netlist edit. Other targets: `make synth`,
`make place`, `make finish`, `make maps`, `make model` (protocol models, outside CI), `make early`.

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
| flow/ | floorplan, grid, port buffers, spare cells, placement, scan, clock tree, routing, ECO, GDS and view scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks, generators of the connection maps and pictures |
| doc/ | specification, interface, integration notes, budgets, review table, verification, models, connection maps, hand-off views |
| runs/ | table of runs, their records and the recorded sign-off figures |
