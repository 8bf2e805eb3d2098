# Fergus-RIU

Fergus-RIU is a remote increment unit beside one memory-side cache group of a training accelerator.
Increments arrive on a 256-bit credit-based flit link, are spread over four banks by line address and
are applied to 64-bit counters in on-chip counter lines. Page writes pass to the cache slices, increments
to a page with writes in flight wait for their acknowledges, and flag polls are answered from the lines.

The design is in ASAP7 with memory BIST and full scan: a top level `riu_top` with one fabric partition
`riu_fabric` and four copies of the bank partition `riu_bank`, 28 SRAMs in all. Release 2.1 is the
1.1 GHz grade (909 ps at SS).

![Routed top, run S14](doc/pictures/riu_top_routed.png)

The routed top of run S14: the fabric strip at the west edge, the top logic column, the banks north and
south of the spine, and the port-buffer strips. It is drawn by `scripts/layout_picture.py` from the routed
DEF (`make pictures`) and committed as generated.

## Status

Release 2.1 is a clean checkout of a2fe657 built by `make -j2 signoff SIGNOFF_ARGS=--record` (run S14)
and released from that build (run R2.1). SIGNOFF PASS stands at `riu_bank`, `riu_fabric` and `riu_top`,
each with its goal of `period_ns` at most 0.909, and `signoff/pending` is empty. The figures here come
from S14 and R2.1 at a2fe657; the commits after it change documents only. Every release, how to build it
and what it changed are in [Releases](doc/releases.rst).

## Targets

Slack in ps. Figures that touch an SRAM rest on the kit's single-corner SRAM views and are estimates.
The full table is in [Releases](doc/releases.rst), and the detail behind a row in the record it links to.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| setup | 909 ps at SS, 30 ps uncertainty | bank +31.3, fabric +10.9, top +23.0 | [S14](runs/r2_1_release.rst) | met |
| hold | 8 ps uncertainty, FF | bank +9.1, fabric +3.2, top +9.0 | [S14](runs/r2_1_release.rst) | met |
| throughput | 2 increments a cycle | 2000 per 1000 cycles | [S14](runs/signoff.csv) | met |
| poll that hits | at most 14 cycles | 11 | [S14](runs/signoff.csv) | met |
| MBIST run | at most 20,000 cycles | 5,153 | [S14](runs/signoff.csv) | met |
| MBIST names a faulty macro | each of 28 | 28 of 28; 4 of 4 coupling and write-through cases | [S14](doc/verification.rst) | met |
| SLVT share | at most 35% a level | 5.7% at most | [S14](doc/releases.rst) | met |
| bank outline | released | 158.54 x 123.12 um | [S14](doc/releases.rst) | met |
| fabric outline | released | 31.00 x 246.24 um, release 1.1's pins | [S14](doc/releases.rst) | met |
| die outline | released | 504.58 x 315.36 um | [S14](doc/releases.rst) | met |
| scan chains | at most 300 flops | 120 chains of 194 to 261, shifted | [S14](doc/scan_map.rst) | met |
| IR drop, partitions | 0.4% a rail | bank 0.15%, fabric 0.39% | [S14](doc/integration.rst) | met |
| IR drop, top | 1.6% a rail | 0.87% VDD, 0.78% VSS | [S14](doc/integration.rst) | met |
| IR split | 2% in all | 1.33% worst rail | [S14](doc/integration.rst) | met |
| chip's power budget | reported | 123.6 mW at 1.1 GHz | [W1](runs/w1_power_by_source.rst) | reported |
| power by source | none | sign-off's 226.0 mW: cells 26.8, SRAM views 111.2, macro power 88.0 | [W1](runs/w1_power_by_source.rst) | reported |
| SRAM path slack | 25 ps at SS | bank +57.1, fabric +88.8 | [S14](runs/r2_1_release.rst) | met |
| flat timing | every mode, SS and FF | +21.1 / +8.9 | [S14](runs/r2_1_release.rst) | met |
| partition budgets | margins 0 or more | bank +5.3 / +5.6, fabric +9.4 / +8.4 | [R2.1](doc/budgets.rst) | met |
| partition clocks | 5 ps from the top's mean | -3.1 to +0.8 ps | [R2.1](doc/budgets.rst) | met |
| top's trim | from its own build | S14 and trial K4 close alone | [X1](runs/x1_clock_estimate.rst) | met |
| views against flat | 5 ps, func and mbist | within 3.7 ps | [R2.1](doc/handoff.rst) | met |
| DRC draws | three a level | seeds 0, 1 and 2 pass | [R2.1](runs/r2_1_release.rst) | met |
| cells | about 124,000 | about 111,200 after synthesis | [S14](doc/releases.rst) | recorded |

## Sign-off

| level | build run S14 | release run R2.1 |
|---|---|---|
| riu_bank | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_fabric | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_top | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

`make checks` and the scan shift pass in S14. CI: 18 passed, 0 failed, 1,015 s at a2fe657. The recorded
figures are in `runs/signoff.csv` and every run is in the [table of runs](runs/README.rst).

## Open items

- The flow's view-based clock estimate runs 2.3 to 4.5 ps late; the trim stage closes it, but stops where
  the top's tree and a partition scale apart by about 10 ps (K1). The view's clock pin term is not traced. [X1](runs/x1_clock_estimate.rst)
- Flat timing's port reference register turns on tenths of a ps (in S13 the views read 8.7 ps optimistic
  in hold; in S14 it is a spare flop of `u_bank0`). [X1](runs/x1_clock_estimate.rst)
- The bank's worst budget margins, +5.3 / +5.6 ps, are just over the derivation's 5 ps. [Budgets](doc/budgets.rst)
- The limits give sign-off 1.0 GHz macro power, so its power and IR carry 5.1 to 8.1 mW a macro; its power
  is not the chip's budget, and `make check-ir-split`'s 1.1 factor is wider than needed. [W1](runs/w1_power_by_source.rst)
- Power leaves out glitches and takes the macro power to hold leakage; no IR run was made at the chip's
  budget power. [W1](runs/w1_power_by_source.rst)
- In shift the bank's `scan_out` views read 9.9 ps pessimistic at FF, not traced. [Hand-off views](doc/handoff.rst)
- The fabric's link inputs keep 3.2 / 3.4 ps over the top's side, not 5 ps, and that side moved 19 ps
  between working tops. [Budgets](doc/budgets.rst)
- The budgets come from working tops of 2.0 and 1.3; the release's top is checked by `make budgets-table` only. [Budgets](doc/budgets.rst)
- DRC checks three draws of windows a level, and DRC repair acts on listed markers only. [R2.1](runs/r2_1_release.rst)
- Flat timing at TT was not run. [R2.1](runs/r2_1_release.rst)
- A saturated error counter is checked only in the reference model; the clear's sweep rests on an idle
  link's latencies. [Verification](doc/verification.rst)
- Review cases T5, T9 and T12 are listed, not fixed. [Design review](doc/design_review.rst)
- The top's IR check draws each partition's current at one node a strap, without the SRAM rows'. [Design review](doc/design_review.rst)
- The scan shift runs without delays, and capture is not simulated. [Verification](doc/verification.rst)
- The fabric and top logic are about half their planned cells; the bank has 48 pending entries. [Specification](doc/spec.rst)
- Weaknesses of the testbench are listed. [Verification](doc/verification.rst)

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the sign-off command's source checks, synthesis, placement and scan of every level, the bank's
flow checks and equivalence, and `signoff run --early`, and ends with `N passed, N failed`. `make -j2 signoff` builds every level to GDS, signs it off and runs
`make checks` and the scan shift. `make views`, `make view-vs-flat`, `make budgets-table`, `make
power-split` and `make pictures` follow on a build, and `make checks-fail` shows each own check failing.

## Tools

The machine's `signoff` command (the project's sign-off); the team's synthesis, layout, simulation and
equivalence tools ([tools/README.rst](tools/README.rst)); OpenROAD, Verilator, KLayout's Python module,
rumur for `make model`, and the ASAP7 platform under `$FLOW_HOME`.

## Layout of the repository

`rtl/` SystemVerilog; `tb/` testbench and models; `model/` protocol models; `constraints/` SDC;
`flow/` layout scripts; `tools/` all that names the team's tools; `signoff/` sign-off configurations;
`scripts/` own checks and generators; `doc/` the [documents](doc/index.rst); `runs/` run records.
