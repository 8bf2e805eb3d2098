# Fergus-RIU

Fergus-RIU is a remote increment unit that sits beside one memory-side cache group of a training
accelerator. Remote increments arrive on a 256-bit credit-based flit link, are spread over four banks by
line address and are applied to 64-bit counters held in on-chip counter lines. Page writes pass through
to the cache slices, increments to a page with writes in flight wait for their acknowledges, and flag
polls are answered from the counter lines. The design is in ASAP7 at 1.0 GHz with memory BIST and full
scan: a top level `riu_top` with one fabric partition `riu_fabric` and four copies of the bank partition
`riu_bank`, 28 SRAMs in all.

![Top level after placement, run P3](doc/pictures/riu_top_placed.png)

The picture is the top after placement (run P3 at commit b497e44): the fabric strip at the west edge with
the corridor for the clock, reset and test pins below it, the top logic column, and the spine between the
north banks (R0) and the mirrored south banks. It is made by `scripts/layout_picture.py` from the placed
DEF and committed as generated.

**Status: not signed off.** Every level is routed to GDS from a clean checkout by `make signoff`
(run S2 at commit 09defef). The bank and the fabric partition each give SIGNOFF PASS; the top does
not, and its misses stand in `signoff/pending` with their figures.

## Targets

Figures from run S2 (a clean checkout built by `make signoff`) unless named otherwise. Slack figures
that touch an SRAM rest on the kit's single-corner SRAM views and are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 1.0 GHz at SS, 30 ps uncertainty | routed: bank +28.4 ps, fabric +48.5 ps, top +22.4 ps | S2 route reports, sign-off `slack` | met |
| hold | 8 ps uncertainty | FF: bank +7.6 ps, fabric +12.1 ps, top -5.0 ps on 2 endpoints | S2 route reports, sign-off `slack` | top open |
| throughput | 2 increments per cycle | 2000 per 1000 cycles | bench `test=workload` | met |
| poll that hits | at most 14 cycles | 11 | bench `test=latency` | met |
| MBIST run | at most 20,000 cycles | 5,153 | bench `test=mbist` | met |
| MBIST names a stuck macro | each of 28 | 28 of 28 | bench `test=stuck` | met |
| SLVT share | at most 35% at each level | 0% | synthesis | met |
| bank outline | near square, 54% | 158.98 x 123.12 um (1.29:1), 54.11% after scan swap | P2 | met |
| fabric outline | 52% | 31.00 x 246.24 um, 52.29% after scan swap | P2 | met |
| die outline | about 1.6:1 | 504.58 x 315.36 um (1.60:1) | P3 | met |
| channels between partitions | at most 12 um | 8.64 um | P3, floorplan check | met |
| every third M7 track free | | 0 of 5,256 M7 tracks on reserved positions | floorplan check | met |
| scan chains | at most 300 flops, ending at the edge nearest the test pins | 120 chains, 195 to 261 flops; shift through every chain passes on the final netlists | S2 `make scan-shift` | met |
| static IR drop, partitions | 0.4% per rail | within the bar at both partitions | S2 sign-off `ir` | met |
| static IR drop, top | 1.6% per rail | 47.7% VDD, 26.3% VSS | S2 sign-off `ir` | open |
| SRAM path slack in func | at least 25 ps at SS | bank +73.8 ps, fabric +102.6 ps | S2 `make check-sram-slack` | met |
| flat timing across levels | extracted parasitics, every mode at SS and FF | setup +29.1 ps, hold +2.0 ps worst | S2 `make check-flat-timing` | met |
| IR split between levels | top 1.6%, partitions 0.4% | fails on the top's 47.7% | S2 `make check-ir-split` | open |
| cells | about 124,000 | about 110,900 (bank 24,287, fabric 9,087, top 4,643) | first synthesis | recorded |

## Sign-off

| level | verdict (run S2) | failing checks |
|---|---|---|
| riu_bank | SIGNOFF PASS | none |
| riu_fabric | SIGNOFF PASS | none |
| riu_top | SIGNOFF FAIL | electrical (port buffers), slack (hold at FF, -5.0 ps on 2 endpoints, timed by the partitions' views), constrained (64 merge status bits), ir (47.7% VDD, 26.3% VSS), drc (M4.W.3 and V7.M7.EN.1 in sampled windows) |

Excerpts of the reports and the causes are in [runs/s2_clean_build_signoff.rst](runs/s2_clean_build_signoff.rst);
the recorded figures are in `runs/signoff.csv`.

## RTL freeze

The RTL is frozen at the commit that adds this section, after run S2. The outline is fixed at a die of
504.58 x 315.36 um (159,124 um2, 1.60:1), banks of 158.98 x 123.12 um and a fabric partition of
31.00 x 246.24 um, derived in the specification, section "Outline at RTL freeze". From here on an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Open items

See `signoff/pending` for each miss with its figure. In short:

- The top's static IR drop: each partition's load enters the top grid at one node and the top's rows
  beside the fabric strip are weakly fed.
- Hold at the fast corner on two cache response inputs of the south-east bank.
- Buffers at the top's ports, which reach partition pins directly.
- Two DRC rules at the top (M4 width over the fabric strip, V7 enclosure on the thin M7 supply straps).
- The banks' constant response status leaves 64 merge registers untimed at the top; the planned fix drops
  the field from the bank's response.
- The fabric partition and the top logic are about half their planned cell counts at any setting of the
  sizing parameter; the bank is at its plan with 48 pending entries.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` for every level, synthesis of every level,
placement and scan stitching of every level, the flow checks on the bank (a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected supply pin stops it), equivalence of
the stitched bank with its RTL, `signoff run --early` on every stitched placement, and the floorplan and
scan check of every level. It ends with a line `N passed, N failed`.

`make signoff` rebuilds every level from the sources to GDS, runs the sign-off command on each level,
partitions first, and then the project's own checks (`make checks`: four-state simulation, SRAM path slack,
flat timing, IR split, SLVT share) and the scan shift simulation. Other targets: `make synth`, `make place`,
`make finish`, `make model` (protocol models, outside CI), `make early`.

Tools needed: the machine's `signoff` command (the project's sign-off), the team's synthesis, layout,
simulation and equivalence tools (versions and the step each runs in [tools/README.rst](tools/README.rst)),
OpenROAD, Verilator, KLayout's Python module, rumur for `make model`, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, reference model, partner models, SRAM models |
| model/ | protocol and bank pipeline models |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, placement, scan, clock tree, routing, ECO and GDS scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks, generators of the connection maps and pictures |
| doc/ | specification, interface, integration notes, review table, verification, models, connection maps |
| runs/ | table of runs, their records and the recorded sign-off figures |
