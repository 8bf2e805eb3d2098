# Fergus-RIU

Fergus-RIU is a remote increment unit beside one memory-side cache group of a training accelerator.
Increments arrive on a 256-bit credit-based flit link, are spread over four banks by line address and
are applied to 64-bit counters in on-chip counter lines. Page writes pass to the cache slices, increments
to a page with writes in flight wait for their acknowledges, and flag polls are answered from the lines.

The design is in ASAP7 with memory BIST and full scan: a top level `riu_top` with one fabric partition
`riu_fabric` and four copies of the bank partition `riu_bank`, 28 SRAMs in all. Release 2.2 is the
1.1 GHz grade (909 ps at SS).

![Routed top, run S16](doc/pictures/riu_top_routed.png)

The routed top of run S16: the fabric strip at the west edge, the top logic column, the banks north and
south of the spine, and the port-buffer strips. It is drawn by `scripts/layout_picture.py` from the routed
DEF (`make pictures`) and committed as generated.

## Status

Release 2.2 is a clean checkout of 502069e built by `make -j2 signoff SIGNOFF_ARGS=--record` (run S16)
and released from that build (run R2.2). SIGNOFF PASS stands at `riu_bank`, `riu_fabric` and `riu_top`,
each with its goal of `period_ns` at most 0.909. Two own targets are missed and stand in `signoff/pending`:
the partitions' shift budgets of `scan_en` and `test_mode`, and the views' 5 ps against flat timing (below). The figures here come from S16 and R2.2
at 502069e. The commits after it write the scan chain map again from S16 (a3d1fd0), have the hand-off
views read the open extraction (c33f702, with which R2.2's `make views` ran), add the line handler's unit
testbench with its make targets and CI step, let the flat timing check's bad input name its driver by form
(7e65d70), and change documents. None changes RTL, constraints, the layout stages, the sign-off benches or
the sign-off configurations. Every release, how to build it and what it changed are in
[Releases](doc/releases.rst).

Against release 2.1, release 2.2 changes:

- **RTL: the bank's response window.** A fill beat or an acknowledge that the bank sampled at the edge
  that loaded its cache request, or at the next edge, was taken as the answer to a request that the slice
  could not yet have seen. The line handler now drops and counts it, and the bank and top are laid out
  again (the fabric is release 2.1's). [R2.2](runs/r2_2_release.rst)
- **Checks.** SRAM path slack is timed on the clock tree, shift times `scan_en` and `test_mode` from their
  ports at 10 ns, and the flow checks fail on a single unconstrained endpoint. Each was seen to fail on a
  bad input. [R2.2](runs/r2_2_release.rst)
- **The top's flow.** Hold before setup at the top's global route, a clock round on the open extraction in
  its ECO stage, and a second trim round on the trimmed layout. [R2.2](runs/r2_2_release.rst)
- **Documents.** Interface rules where the documents were silent or wrong, and the page-write rate derived
  from the banks' issue slots. [Interface](doc/interface.rst), [Specification](doc/spec.rst)

## Targets

Slack in ps. Figures that touch an SRAM rest on the kit's single-corner SRAM views and are estimates.
The full table is in [Releases](doc/releases.rst), and the detail behind a row in the record it links to.

| target | requirement | measured | run | state |
|---|---|---|---|---|
| setup | 909 ps at SS, 30 ps uncertainty | bank +38.3, fabric +10.9, top +19.6 | [S16](runs/r2_2_release.rst) | met |
| hold | 8 ps uncertainty, FF | bank +9.6, fabric +3.2, top +9.1 | [S16](runs/r2_2_release.rst) | met |
| throughput | 2 increments a cycle | 2000 per 1000 cycles, increments without return | [S16](runs/signoff.csv) | met without return; with return not measured |
| poll that hits | at most 14 cycles | 11 | [S16](runs/signoff.csv) | met |
| MBIST run | at most 20,000 cycles | 5,153 | [S16](runs/signoff.csv) | met |
| MBIST names a faulty macro | each of 28 | 28 of 28; 4 of 4 coupling and write-through cases | [S16](doc/verification.rst) | met |
| SLVT share | at most 35% a level | 6.7% at most (top) | [S16](runs/r2_2_release.rst) | met |
| bank outline | released | 158.54 x 123.12 um | [S16](doc/releases.rst) | met |
| fabric outline | released | 31.00 x 246.24 um, release 1.1's pins | [S16](doc/releases.rst) | met |
| die outline | released | 504.58 x 315.36 um | [S16](doc/releases.rst) | met |
| scan chains | at most 300 flops | 120 chains of up to 262, shifted | [S16](doc/scan_map.rst) | met |
| IR drop, partitions | 0.4% a rail | bank 0.27%, fabric 0.38% | [S16](runs/r2_2_release.rst) | met |
| IR drop, top | 1.6% a rail | 0.88% worst rail | [S16](runs/r2_2_release.rst) | met |
| IR split | 2% in all | 1.34% worst rail | [S16](runs/r2_2_release.rst) | met |
| chip's power budget | reported | 124.6 mW at 1.1 GHz | [S16](runs/r2_2_release.rst) | reported |
| power by source | none | sign-off's 227.1 mW: cells 27.8, SRAM views 111.3, macro power 88.0 | [S16](runs/r2_2_release.rst) | reported |
| SRAM path slack | 25 ps at SS, on the clock tree | bank +60.5, fabric +91.9 | [S16](runs/r2_2_release.rst) | met |
| flat timing | every mode, SS and FF | +14.7 / +9.1 | [S16](runs/r2_2_release.rst) | met |
| partition budgets | margins 0 or more | func and mbist: bank +0.0 / +5.1, fabric +3.0 / +7.8; shift: `scan_en` and `test_mode` -1,080.9 (bank), -259.5 (fabric) | [S16](doc/budgets.rst) | missed in shift |
| partition clocks | 5 ps from the top's mean | -1.9 to +1.6 ps | [S16](doc/budgets.rst) | met |
| top's trim | from its own build | ECO clock round and two trim rounds close S16 | [R2.2](runs/r2_2_release.rst) | met |
| views against flat | 5 ps, func and mbist | within 6.5 ps (bank's cache ports) | [R2.2](doc/handoff.rst) | missed by 1.5 ps |
| DRC draws | three a level | bank and fabric: seeds 0, 1 and 2 pass; top: seed 0 only (S16 and R2.2) | [R2.2](runs/r2_2_release.rst) | not met at the top |
| cells | about 124,000 | about 110,700 after synthesis | [S16](doc/releases.rst) | recorded |

## Sign-off

| level | build run S16 | release run R2.2 |
|---|---|---|
| riu_bank | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_fabric | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| riu_top | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

`make checks` and the scan shift pass on S16's build with the scan map written again from it (commit a3d1fd0); against release 2.1's map, which the build commit still held, `make check-maps` and the scan shift failed on the bank's new chains. The top's sign-off run was started by hand with the Makefile's command at 12 cores in place of 6. CI: 19 passed, 0 failed, 955 s at a79852e (clean clone, empty environment and HOME); later commits change documents and `signoff/pending` only. The recorded figures are in `runs/signoff.csv` and every run is in the
[table of runs](runs/README.rst).

## Open items

- The top's trim rests on which register sign-off's constraints count the ports from, which turns on
  tenths of a ps and moved the banks' `cache_req` margins by up to 6.6 ps in trial Y7; a second trim
  round mends what the first leaves. [R2.2](runs/r2_2_release.rst)
- The router's extraction reads the top's tree up to 12.9 ps early against the open extraction; the ECO
  stage's clock round corrects for it on each build, and the tree stage still balances on estimates. The
  view's clock pin term is not traced. [R2.2](runs/r2_2_release.rst), [X1](runs/x1_clock_estimate.rst)
- The response window is tested at the line handler's ports only; the top-level bench is the
  specification's locked copy and has no stray-response case. [Verification](doc/verification.rst)
- No run measures throughput for increments with return, and the page-write rate of about 0.4 a cycle
  is derived, not measured. [Interface](doc/interface.rst), [Specification](doc/spec.rst)
- The partitions give `scan_en` and `test_mode` 5,000 ps of shift budget, and the top's side from the chip's
  port takes up to 6,081 ps (late margin -1,080.9 ps at `u_bank3`, -259.5 ps at the fabric); they need about
  6,100 ps, as the scan ports have 6,000. Sign-off's shift timing passes. [Budgets](doc/budgets.rst), `signoff/pending`
- The views lie within 6.5 ps of flat timing on the banks' cache ports, not 5 ps: flat timing counts the top's
  ports from a fabric register with 6.5 ps less reconvergence credit. [Hand-off views](doc/handoff.rst)
- The banks' `cache_req` outputs keep their late budgets by +0.0 to +0.5 ps only, after the trim's second round. [Budgets](doc/budgets.rst)
- The limits give sign-off 1.0 GHz macro power, so its power and IR carry 5.1 to 8.1 mW a macro; its power
  is not the chip's budget, and `make check-ir-split`'s 1.1 factor is wider than needed. [W1](runs/w1_power_by_source.rst)
- Power leaves out glitches and takes the macro power to hold leakage; no IR run was made at the chip's
  budget power. [W1](runs/w1_power_by_source.rst)
- In shift the fabric's `scan_out` views read 17.7 ps pessimistic and the bank's `scan_in` 11.8 ps optimistic in
  hold, not traced. [Hand-off views](doc/handoff.rst)
- The fabric's link keeps +3.0 ps of late margin over the new top's side, not 5 ps (+9.4 ps in release 2.1
  on the same fabric layout); that side has moved by up to 19 ps between tops. [Budgets](doc/budgets.rst)
- The budgets come from working tops of 2.0 and 1.3; the release's top is checked by `make budgets-table` only. [Budgets](doc/budgets.rst)
- DRC checks sampled windows: three draws for the bank and the fabric, one for the top in release 2.2 (its
  seeds 1 and 2 were not run for time), and DRC repair acts on listed markers only. [R2.2](runs/r2_2_release.rst)
- Flat timing at TT was not run. [R2.2](runs/r2_2_release.rst)
- A saturated error counter is checked only in the reference model; the clear's sweep rests on an idle
  link's latencies. [Verification](doc/verification.rst)
- Review cases T5, T9 and T12 are listed, not fixed. [Design review](doc/design_review.rst)
- The top's IR check draws each partition's current at one node a strap, without the SRAM rows'. [Design review](doc/design_review.rst)
- The scan shift runs without delays, and capture is not simulated. [Verification](doc/verification.rst)
- The fabric and top logic are about half their planned cells; the bank has 48 pending entries. [Specification](doc/spec.rst)
- Weaknesses of the testbench and the unit testbench are listed. [Verification](doc/verification.rst)

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It runs the sign-off command's source checks, synthesis, placement and scan of every level, the bank's
flow checks and equivalence, the line handler's unit testbench, and `signoff run --early`, and ends with
`N passed, N failed`. `make -j2 signoff` builds every level to GDS, signs it off and runs `make checks` and
the scan shift. `make views`, `make view-vs-flat`, `make budgets-table`, `make power-split` and `make
pictures` follow on a build, and `make checks-fail` shows each own check failing.

## Tools

The machine's `signoff` command (the project's sign-off); the team's synthesis, layout, simulation and
equivalence tools ([tools/README.rst](tools/README.rst)); OpenROAD, Verilator, KLayout's Python module,
rumur for `make model`, and the ASAP7 platform under `$FLOW_HOME`.

## Layout of the repository

`rtl/` SystemVerilog; `tb/` testbench, unit testbench and models; `model/` protocol models; `constraints/`
SDC; `flow/` layout scripts; `tools/` all that names the team's tools; `signoff/` sign-off configurations;
`scripts/` own checks and generators; `doc/` the [documents](doc/index.rst); `runs/` run records.
