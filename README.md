# Fergus-RIU

Fergus-RIU is a remote increment unit that sits beside one memory-side cache group of a training
accelerator. Remote increments arrive on a 256-bit credit-based flit link, are spread over four banks by
line address and are applied to 64-bit counters held in on-chip counter lines. Page writes pass through
to the cache slices, increments to a page with writes in flight wait for their acknowledges, and flag
polls are answered from the counter lines. The design is in ASAP7 at 1.0 GHz with memory BIST and full
scan: a top level `riu_top` with one fabric partition `riu_fabric` and four copies of the bank partition
`riu_bank`, 28 SRAMs in all.

![Top level after routing, run S5](doc/pictures/riu_top_routed.png)

The picture is the routed top of run S5 (commit 362b6ef): the fabric strip at the west edge with the
corridor for the clock, reset and test pins below it, the top logic column, the spine between the north
banks (R0) and the mirrored south banks, and the port-buffer strips along the north, south and west
edges. It is drawn by `scripts/layout_picture.py` from the routed DEF (`make pictures`) and committed as
generated.

**Status: signed off.** A clean checkout of commit 362b6ef built with `make -j2 signoff` (run S5) gives SIGNOFF PASS at `riu_bank`, `riu_fabric` and `riu_top`, and the project's own checks and the scan shift simulation pass. `signoff/pending` is empty.

## Targets

Figures from run S5, a clean checkout of commit 362b6ef built with
`make -j2 signoff SIGNOFF_ARGS=--record`, unless named otherwise. Slack figures that touch an SRAM rest on
the kit's single-corner SRAM views and are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | sign-off: bank +14.3 ps, fabric +21.1 ps, top +36.8 ps | S5 sign-off `slack` | met |
| hold | 8 ps uncertainty | sign-off at FF: bank +10.2 ps, fabric +7.9 ps, top +1.5 ps (`fab_out_ready` into the fabric, the margin left) | S5 sign-off `slack` | met |
| throughput | 2 increments per cycle | 2000 per 1000 cycles | bench `test=workload` | met |
| poll that hits | at most 14 cycles | 11 | bench `test=latency` | met |
| MBIST run | at most 20,000 cycles | 5,153 | bench `test=mbist` | met |
| MBIST names a faulty macro | each of 28 | 28 of 28 stuck bits, 4 of 4 coupling and write-through cases | bench `test=stuck,faults` | met |
| SLVT share | at most 35% at each level | 0% | synthesis, `make check-slvt` | met |
| bank outline | near square, 54% | 158.98 x 123.12 um (1.29:1), die-area goal 19,600 um2 | S5 sign-off `goals` | met |
| fabric outline | 52% | 31.00 x 246.24 um, die-area goal 7,650 um2 | S5 sign-off `goals` | met |
| die outline | about 1.6:1, fixed at RTL freeze | 504.58 x 315.36 um (1.60:1), die-area goal 159,200 um2 | S5 sign-off `goals` | met |
| channels between partitions | at most 12 um | 8.64 um | S5 floorplan check | met |
| every third M7 track free | | no M7 wire, via or strap within 0.016 um of a reserved track | S4 routed DEF (same top DEF as S5) | met |
| scan chains | at most 300 flops, ending at the edge nearest the test pins | 120 chains; shift through every chain | S5 `make scan-shift` | met |
| static IR drop, partitions | 0.4% per rail | bank 0.23%, fabric 0.35% | S5 sign-off `ir` | met |
| static IR drop, top | 1.6% per rail | 0.83% VDD, 0.75% VSS | S5 sign-off `ir` | met |
| IR split between levels | 2% in all | worst rail 1.17% (top 0.83% plus fabric 0.35%) | S5 `make check-ir-split` | met |
| SRAM path slack in func | at least 25 ps at SS | bank +105.8 ps, fabric +121.8 ps | S5 `make check-sram-slack` | met |
| flat timing across levels | extracted parasitics, every mode at SS and FF | setup +13.3 ps, hold +7.9 ps worst | S4 `make check-flat-timing` (same netlists as S5) | met |
| one set of bank budgets in four placements | | spine groups hold in all four; responses of `u_bank1` miss their budget by 29.0 ps and six cache groups by 0.3 to 8.0 ps, with positive flat slack | S4 `make budgets-table`, `doc/budgets.rst` | listed |
| cells | about 124,000 | about 110,800 (bank 24,284, fabric 9,129, top 4,496, spares not counted) | S5 synthesis | recorded |

## Sign-off

| level | verdict (run S5) |
|---|---|
| riu_bank | SIGNOFF PASS |
| riu_fabric | SIGNOFF PASS |
| riu_top | SIGNOFF PASS |

The causes and fixes since run S2 are in [runs/s3_s5_closure.rst](runs/s3_s5_closure.rst); the recorded
figures are in `runs/signoff.csv`. The project's own checks of S5 (`make checks`, `make scan-shift`):
four-state, SRAM slack, flat timing (setup +13.3 ps, hold +7.9 ps; the flat session leaves 1,096 drivers without parasitics and says so), IR split, SLVT share and connection maps pass, and the scan shift through all 120 chains of the stitched netlists passes (33,681 bits).

## Release 1.0

Release 1.0 is commit 362b6ef, built from a clean checkout as run S5. On that build `make views` wrote
the hand-off views of every level (`doc/handoff.rst`), and `signoff run --release` passed at every level:

| level | release verdict |
|---|---|
| riu_bank | SIGNOFF PASS (29 passed) |
| riu_fabric | SIGNOFF PASS (29 passed) |
| riu_top | SIGNOFF PASS (30 passed) |

`signoff/pending` is empty. The record with report excerpts is
[runs/r1_release.rst](runs/r1_release.rst). Later commits change documents, pictures, the recorded sign-off figures and the picture
script only.

## RTL freeze

The RTL was frozen after run S2, with the outline fixed at a die of 504.58 x 315.36 um, banks of
158.98 x 123.12 um and a fabric partition of 31.00 x 246.24 um (specification, section "Outline at RTL
freeze"). One RTL change came after it, with its reason in its commit: the bank's response lost its
constant status field, because sign-off found 64 merge registers untimed at the top.

## Open items

`signoff/pending` is empty. What is still open or only partly checked:

- The bank's response and cache port groups close in every placement on slack that the bank keeps
  beyond its budget, not within their budgets (`doc/budgets.rst`).
- Design review cases T5, T9 and T12 (port stubs that step off their track under the top's M5 and M6
  straps, the north edge without a VDD M8 strap for 10 um, the crowded corridor) are listed, not fixed.
- At the top, the sign-off IR check draws each partition's current at one node on each of its supply
  straps; the SRAM rows' current is placed only in each partition's own run.
- The sign-off DRC ran on a sample of windows at each level (327 of 1,632 at the top); the rest of the
  die was not checked by the deck in runs S5 and R1.0.
- The top's hold margin at FF is +1.5 ps on `fab_out_ready`, timed through the fabric's view; flat
  timing gives +7.9 ps, with 1,096 drivers left without parasitics in the flat session, which is not
  explained yet.
- The scan shift simulation runs on the stitched netlists, not on the routed ones.
- The timing views leave out path exceptions with `-to`, so they time `scan_out` at the functional
  clock (`doc/handoff.rst`).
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

`make -j2 signoff` rebuilds every level from the sources to GDS, runs the sign-off command on each level,
partitions side by side and then the top, and then the project's own checks (`make checks`: four-state
simulation, SRAM path slack, flat timing, IR split, SLVT share, connection maps against the layout) and
the scan shift simulation. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make views` builds the
hand-off views of every level under `build/views` (`doc/handoff.rst`), `make view-vs-flat` and
`make budgets-table` time the partition ports, `make pictures` draws the routed top and its IR maps.
Other targets: `make synth`, `make place`, `make finish`, `make maps`, `make model` (protocol models,
outside CI), `make early`.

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
