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

**Status: not signed off.** The trial netlist is placed at every level. Clock trees, routing, GDS and the
sign-off of the layout have not run yet, so no level has a sign-off verdict beyond the source and bench
checks.

## Targets

Figures from commit c434c33 and later, as named. Placement figures are at SS with ideal clocks and
placement parasitics, and the SRAM views are the kit's single-corner models, so every slack here is an
estimate until sign-off's extracted timing.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS | setup WNS +69.2 ps bank, +74.2 ps fabric, +111.3 ps top | P2, P3 placement | open, not routed |
| throughput | 2 increments per cycle | 2000 per 1000 cycles | bench `test=workload` | met |
| poll that hits | at most 14 cycles | 11 | bench `test=latency` | met |
| MBIST run | at most 20,000 cycles | 5,153 | bench `test=mbist` | met |
| MBIST names a stuck macro | each of 28 | 28 of 28 | bench `test=stuck` | met |
| SRAM path slack in func | at least 25 ps | +106.4 ps bank, +96.3 ps fabric | `make check-sram-slack CHECK_STAGE=3_place` on P2 | estimate, not routed |
| SLVT share | at most 35% | 0% at every level | synthesis, P2 | met |
| bank outline | near square, 54% | 158.98 x 123.12 um (1.29:1), 54.11% | P2 | met at placement |
| fabric outline | 52% | 31.00 x 246.24 um, 52.29% | P2 | met at placement |
| die outline | about 1.6:1 | 504.58 x 315.36 um (1.60:1) | P3 | met at placement |
| channels between partitions | at most 12 um | 8.64 um | P3 | met at placement |
| scan chains | at most 300 flops | 261 bank, 196 fabric, 245 top | stitch of P2 | met, shift simulation open |
| static IR drop | 2% per rail (top 1.6, partitions 0.4) | not run | | open |
| flat timing across levels | extracted, both levels | not run on a layout | | open |
| cells | about 124,000 | about 110,800 (bank 24,287, fabric 9,087, top 4,643) | first synthesis | recorded |

## Open items

- Clock trees, routing, the ECO stage, GDS and partition views from routed partitions.
- `signoff run` on the layout of every level, flat timing with extracted parasitics, and the IR-drop split.
- The scan shift simulation through every chain on the final netlists.
- RTL freeze and the outline derived from routed areas.
- The fabric partition and the top logic are about half their planned cell counts at any setting of the
  sizing parameter; the bank is at its plan with 48 pending entries.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs `signoff run --only lock,design,bench,mutants` for every level, synthesis of every level, the bank
flow through placement and scan stitching, equivalence of the stitched bank with its RTL, `signoff run
--early` on every level, and the floorplan check. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make place`, `make stitch-riu_bank`, `make abstract-riu_bank`, `make model`
(protocol models, outside CI), `make checks` (the project's own checks; several need routed layouts and fail
until then), `make early`.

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
| flow/ | floorplan, grid, placement, scan and back-end scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks, generators of the connection maps and pictures |
| doc/ | specification, interface, integration notes, review table, models, connection maps |
| runs/ | table of runs and their records |
