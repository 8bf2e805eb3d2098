Runs
====

One row per run that decided something. Slack is setup at SS in the func mode of the flow SDC, with the
stage's parasitics; placement runs use ideal clocks and placement estimates, so their slack is an estimate.
Overflow counts the global-route estimate against the capacity left after the router's 25% derating. Hold,
DRC and routed figures are blank until the back end runs. Area is the standard-cell area in um2 as the
placement report gives it, macros excluded for the partitions and partitions included for the top; from
run S6 on it is the sign-off command's ``cell_area_um2``, the top's own cells only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow (tracks)
     - DRC
     - area (um2)
     - record
   * - P1
     - 30135c9 + working tree
     - riu_bank (32 pending entries)
     - detailed placement
     - +44.2
     - 0
     -
     - 17 on 16 edges
     -
     -
     - `Bank channels <p1_bank_channels.rst>`_
   * - P2
     - 1b742fe
     - riu_bank
     - detailed placement
     - +69.2
     - 0
     -
     - 2 on 2 edges
     -
     - 10485
     -
   * - P2
     - 1b742fe
     - riu_fabric
     - detailed placement
     - +74.2
     - 0
     -
     - 0
     -
     - 3748
     -
   * - P2
     - 1b742fe
     - riu_top
     - detailed placement
     - -340.7
     - -60.2
     -
     - 1 on 1 edge
     -
     -
     - `Top scan enable <p2_top_scan_enable.rst>`_
   * - P3
     - b497e44
     - riu_top
     - detailed placement
     - +111.3
     - 0
     -
     - 4 on 4 edges
     -
     - 87510
     - `Top scan enable <p2_top_scan_enable.rst>`_
   * - B1
     - dc70b7f
     - riu_top bench
     - workload run
     -
     -
     -
     -
     -
     -
     - `Workload on cold lines <b1_workload_cold_lines.rst>`_
   * - R1
     - ef9a006 + back-end scripts
     - riu_bank
     - routed, ECO, GDS
     - +52.7
     - 0
     - +14.8 SS, +7.7 FF
     - 0 physical (3 derated)
     - 0
     -
     - `Partition sign-off <s1_partition_signoff.rst>`_
   * - R1
     - ef9a006 + back-end scripts
     - riu_fabric
     - routed, ECO, GDS
     - +36.9
     - 0
     - +20.4 SS, +7.8 FF
     - 0
     - 0
     -
     - `Partition sign-off <s1_partition_signoff.rst>`_
   * - S2
     - 09defef
     - riu_bank
     - sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +24.4 SS, +7.6 FF
     - 0 physical (3 derated)
     - 0
     -
     - `Clean build and sign-off <s2_clean_build_signoff.rst>`_
   * - S2
     - 09defef
     - riu_fabric
     - sign-off, SIGNOFF PASS
     - +48.5
     - 0
     - +41.6 SS, +12.1 FF
     - 0 physical (4 derated)
     - 0
     -
     - `Clean build and sign-off <s2_clean_build_signoff.rst>`_
   * - S2
     - 09defef
     - riu_top
     - sign-off, FAIL
     - +22.4
     - 0
     - +2.2 SS, -5.0 FF (sign-off)
     - 0 physical (1 derated)
     - 0
     -
     - `Clean build and sign-off <s2_clean_build_signoff.rst>`_
   * - S3
     - 95afdf9 (sign-off at 4f8a76b)
     - riu_top
     - sign-off stopped in DRC; IR passed
     - +28.4
     - 0
     - +34.3 SS, +1.7 FF
     - 0 physical (2 derated)
     -
     - 87672
     - `Closure of the top <s3_s5_closure.rst>`_
   * - S4
     - 21cfb9e
     - riu_fabric
     - sign-off, FAIL on ir (0.413%)
     - +23.2
     - 0
     - +34.2 SS, +8.4 FF
     - 0 physical (4 derated)
     - 0
     - 3837
     - `Closure of the top <s3_s5_closure.rst>`_
   * - S4
     - 21cfb9e
     - riu_top
     - sign-off, FAIL on levels only
     - +28.4
     - 0
     - +34.3 SS, +1.7 FF
     - 0 physical (2 derated)
     - 0
     - 87672
     - `Closure of the top <s3_s5_closure.rst>`_
   * - S5
     - 362b6ef
     - riu_bank
     - sign-off, SIGNOFF PASS
     - +9.3
     - 0
     - +32.4 SS, +10.8 FF
     - 0 physical (3 derated)
     - 0
     - 10555
     - `Closure of the top <s3_s5_closure.rst>`_
   * - S5
     - 362b6ef
     - riu_fabric
     - sign-off, SIGNOFF PASS
     - +23.2
     - 0
     - +34.2 SS, +8.4 FF
     - 0 physical (4 derated)
     - 0
     - 3837
     - `Closure of the top <s3_s5_closure.rst>`_
   * - S5
     - 362b6ef
     - riu_top
     - sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +34.3 SS, +1.7 FF
     - 0 physical (2 derated)
     - 0
     - 87672
     - `Closure of the top <s3_s5_closure.rst>`_
   * - R1.0
     - 362b6ef
     - every level
     - release run, SIGNOFF PASS at riu_bank, riu_fabric and riu_top
     - +14.3 / +21.1 / +36.8 (sign-off)
     - 0
     - +10.2 / +7.9 / +1.5 FF (sign-off)
     - 0 physical
     - 0
     -
     - `Release 1.0 <r1_release.rst>`_
   * - S6
     - 7da0805
     - riu_bank, riu_fabric
     - sign-off, SIGNOFF PASS
     - +16.9 / +8.4
     - 0
     - +25.1 / +36.7 SS, +8.9 / +9.6 FF
     - 0 physical
     - 0
     - 4753 / 2106
     - `Clock and bank budgets <s6_s7_clock_budgets.rst>`_
   * - S6
     - 7da0805
     - riu_top
     - sign-off, stopped after FAIL on electrical (147 pins over their slew limit on held scan-out stubs)
     - +13.9
     - 0
     - +32.7 SS, +11.1 FF
     - 0 physical
     - 0
     -
     - `Clock and bank budgets <s6_s7_clock_budgets.rst>`_
   * - S7
     - f001cb9
     - riu_bank
     - sign-off, SIGNOFF PASS
     - +16.9
     - 0
     - +25.1 SS, +8.9 FF
     - 0 physical (3 derated)
     - 0
     - 4753
     - `Clock and bank budgets <s6_s7_clock_budgets.rst>`_
   * - S7
     - f001cb9
     - riu_fabric
     - sign-off, SIGNOFF PASS
     - +8.4
     - 0
     - +36.7 SS, +9.6 FF
     - 0 physical (17 derated)
     - 0
     - 2106
     - `Clock and bank budgets <s6_s7_clock_budgets.rst>`_
   * - S7
     - f001cb9
     - riu_top
     - sign-off, SIGNOFF PASS
     - +11.0
     - 0
     - +33.8 SS, +12.1 FF
     - 0 physical (2 derated)
     - 0
     - 1753
     - `Clock and bank budgets <s6_s7_clock_budgets.rst>`_
   * - R1.1
     - f001cb9
     - every level
     - release run, SIGNOFF PASS at riu_bank, riu_fabric and riu_top
     - +19.0 / +13.0 / +11.7 (sign-off)
     - 0
     - +8.3 / +9.0 / +11.0 FF (sign-off)
     - 0 physical
     - 0
     -
     - `Release 1.1 <r1_1_release.rst>`_
   * - E1 (A1 to A5)
     - 082a4a4 to 701d751 + working tree
     - riu_fabric_eco
     - ECO edit and routing of the touched nets, on the rebuilt release 1.1 fabric
     - -77.6, +8.8, -26.6, +6.1, +5.7
     - 0
     - +9.6 to +8.1 FF
     -
     - 0
     - 2106
     - `Fabric ECO <e1_fabric_eco.rst>`_
   * - S8
     - ecbf0c8
     - riu_bank
     - sign-off, SIGNOFF PASS
     - +16.9
     - 0
     - +25.1 SS, +8.9 FF
     - 0 physical (3 derated)
     - 0
     - 4753
     - `Fabric ECO <e1_fabric_eco.rst>`_
   * - S8
     - ecbf0c8
     - riu_fabric_eco
     - sign-off, SIGNOFF PASS
     - +5.7
     - 0
     - +36.6 SS, +8.1 FF
     -
     - 0
     - 2106
     - `Fabric ECO <e1_fabric_eco.rst>`_
   * - S8
     - ecbf0c8
     - riu_top_eco
     - sign-off, SIGNOFF PASS
     - +11.0
     - 0
     - +33.8 SS, +12.1 FF
     - 0 physical (2 derated)
     - 0
     - 1753
     - `Fabric ECO <e1_fabric_eco.rst>`_
   * - R1.2
     - ecbf0c8
     - riu_bank, riu_fabric_eco, riu_top_eco
     - release run, SIGNOFF PASS at every level
     - +19.0 / +11.2 / +12.3 (sign-off)
     - 0
     - +8.3 / +8.7 / +11.0 FF (sign-off)
     - 0 physical
     - 0
     -
     - `Release 1.2 <r1_2_release.rst>`_
   * - C1
     - 362b6ef, f001cb9
     - riu_fabric, riu_top
     - worst setup paths of the final layouts, func constraints, flow's extraction
     - +19.5 / +10.0 (fabric), +34.1 / +13.8 (top)
     - 0
     -
     -
     -
     -
     - `Worst setup paths <c1_worst_paths.rst>`_
   * - C1 trial
     - f001cb9 + tree stage's hold repair with the setup margin
     - riu_fabric, riu_top
     - back end from the S7 stitch, no sign-off
     - +20.5 (fabric), +26.6 (top)
     - 0
     - +10.9 / +7.4 FF (flow SDC, ECO report)
     -
     -
     -
     - `Worst setup paths <c1_worst_paths.rst>`_
   * - L1
     - working tree before 38b714f
     - riu_fabric, riu_top
     - fabric routed; top stopped at global route
     - +6.2 (fabric), -151.1 (top, global route)
     - 0 (fabric)
     - +8.0 FF (fabric)
     -
     -
     -
     - `Fabric respin <s9_s10_fabric_respin.rst>`_
   * - L2
     - working tree before 38b714f
     - riu_fabric, riu_top
     - routed, flow ECO report
     - +7.7 (fabric), +13.7 (top)
     - 0
     - +7.1 / +7.7 FF
     - 0 physical
     -
     -
     - `Fabric respin <s9_s10_fabric_respin.rst>`_
   * - L3
     - 38b714f
     - riu_fabric, riu_top
     - routed; fabric sign-off FAIL (drc, one V0.M1.AUX.3 marker)
     - +11.3 (fabric), +29.3 (top)
     - 0
     - +9.0 / +11.3 FF
     - 0 physical
     - 1 (fabric, sign-off)
     -
     - `Fabric respin <s9_s10_fabric_respin.rst>`_
   * - V1
     - 354e233
     - riu_bank, riu_fabric, riu_top
     - source checks (lock, design, bench, coverage, mutants)
     -
     -
     -
     -
     -
     -
     - Verification document, "Cache error and ID"
   * - S9
     - 528915c
     - riu_bank, riu_fabric, riu_top
     - clean build, sign-off, SIGNOFF PASS at every level; fabric DRC seed 1 of the same layout finds a second marker
     - +16.9 / +11.2 / +32.2
     - 0
     - +8.9 / +9.0 / +11.8 FF
     - 0 physical
     - 0 (seed 0)
     - 4753 / 2100 / 1747
     - `Fabric respin <s9_s10_fabric_respin.rst>`_
   * - S10
     - 51a3e22
     - riu_bank
     - clean build, sign-off, SIGNOFF PASS
     - +16.9
     - 0
     - +25.1 SS, +8.9 FF
     - 0 physical (3 derated)
     - 0
     - 4753
     - `Fabric respin <s9_s10_fabric_respin.rst>`_
   * - S10
     - 51a3e22
     - riu_fabric
     - clean build, sign-off, SIGNOFF PASS
     - +11.2
     - 0
     - +29.5 SS, +9.0 FF
     - 0 physical (3 derated)
     - 0
     - 2100
     - `Fabric respin <s9_s10_fabric_respin.rst>`_
   * - S10
     - 51a3e22
     - riu_top
     - clean build, sign-off, SIGNOFF PASS
     - +27.0
     - 0
     - +33.6 SS, +11.8 FF
     - 0 physical (1 derated)
     - 0
     - 1749
     - `Fabric respin <s9_s10_fabric_respin.rst>`_
   * - R1.3
     - 51a3e22 (S10 build)
     - riu_bank, riu_fabric, riu_top
     - release run, SIGNOFF PASS at every level
     - +19.0 / +15.7 / +25.9 (sign-off)
     - 0
     - +8.3 / +8.3 / +11.7 FF (sign-off)
     - 0 physical
     - 0
     -
     - `Release 1.3 <r1_3_release.rst>`_
   * - C2
     - 51a3e22 (S10 build) at 909 ps
     - riu_bank, riu_fabric, riu_top, flat
     - timing of release 1.3's final layouts at 909 ps
     - -76.4 / -81.9 / -65.8 alone, -68.9 flat
     -
     - all met
     -
     -
     -
     - `Release 1.3 at 909 ps <c2_909_classes.rst>`_
   * - T1 to T11, D1 to D12, B1
     - e201fbb to c404ab4
     - riu_bank, riu_fabric, riu_top
     - working builds at 909 ps, ECO stage; sign-off timing and flat timing where named
     - see record
     -
     - see record
     - 0 physical
     -
     -
     - `Closure at 909 ps <d_909_closure.rst>`_
   * - S11
     - ff9947f
     - riu_bank
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +31.3
     - 0
     - +9.1 FF
     - 0 physical
     - 0
     - 4734
     - `Release 2.0 <r2_0_release.rst>`_
   * - S11
     - ff9947f
     - riu_fabric
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +10.9
     - 0
     - +3.2 FF
     - 0 physical
     - 0
     - 2068
     - `Release 2.0 <r2_0_release.rst>`_
   * - S11
     - ff9947f
     - riu_top
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +15.8
     - 0
     - +9.0 FF
     - 0 physical
     - 0
     - 1758
     - `Release 2.0 <r2_0_release.rst>`_
   * - T12
     - ff9947f (S11 build), then ae64866
     - riu_top
     - trial: the top's trim table from flat timing, laid into S11's routed top; sign-off parasitics, slack, clocks, electrical, corners
     - +22.1
     - 0
     - +9.0 FF
     - 0 physical
     - 0
     -
     - `Top trim <t12_top_trim.rst>`_
   * - S12
     - ae64866
     - riu_bank
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +31.3
     - 0
     - +9.1 FF
     - 0 physical
     - 0
     - 4734
     - `Release 2.0 <r2_0_release.rst>`_
   * - S12
     - ae64866
     - riu_fabric
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +10.9
     - 0
     - +3.2 FF
     - 0 physical
     - 0
     - 2068
     - `Release 2.0 <r2_0_release.rst>`_
   * - S12
     - ae64866
     - riu_top
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +22.1
     - 0
     - +9.0 FF
     - 0 physical
     - 0
     - 1758
     - `Release 2.0 <r2_0_release.rst>`_
   * - R2.0
     - ae64866 (S12 build)
     - riu_bank, riu_fabric, riu_top
     - release run, SIGNOFF PASS at every level
     - +31.3 / +10.9 / +22.1 (sign-off)
     - 0
     - +9.1 / +3.2 / +9.0 FF (sign-off)
     - 0 physical
     - 0
     -
     - `Release 2.0 <r2_0_release.rst>`_
   * - W1
     - bec9e57 (S12 and S10 sign-off folders)
     - riu_bank, riu_fabric, riu_top
     - analysis: the workload power of each level split by source from sign-off's reports
     -
     -
     -
     -
     -
     -
     - `Power by source <w1_power_by_source.rst>`_
   * - X1
     - ae64866 (S12 build), b6de28e
     - riu_top
     - analysis: the partitions' clock estimate of the top's flow against flat timing, term by term
     -
     -
     -
     -
     -
     -
     - `Clock estimate <x1_clock_estimate.rst>`_
   * - K1
     - working tree before b6de28e, the partitions' final views on the open extraction
     - riu_top
     - trial: tree, route, ECO; trim stage stopped (u_bank1 best 5.41 ps from the top's mean)
     - +34.6 (ECO stage)
     - 0
     - +10.0 FF
     -
     -
     -
     - `Clock estimate <x1_clock_estimate.rst>`_
   * - K2
     - as K1, with at most 60 um between tree cells
     - riu_top
     - trial: tree, route, ECO; trim stage stopped (u_bank0 6.0 / 5.1 ps early)
     - +9.2 (ECO stage)
     - 0
     - +9.1 FF
     -
     -
     -
     - `Clock estimate <x1_clock_estimate.rst>`_
   * - K3
     - as K1, with at most 100 um between tree cells
     - riu_top
     - trial: route stage stopped, setup at global route -184.6 ps
     - -184.6 (global route)
     -
     -
     -
     -
     -
     - `Clock estimate <x1_clock_estimate.rst>`_
   * - K4
     - 71ef0e7 with SLVT delay masters in the top's tree stage
     - riu_top
     - trial: whole top flow, trim stage PASS; sign-off parasitics and make budgets-table
     - +21.9 (trim stage)
     - 0
     - +10.2 FF
     -
     - 0 router markers
     -
     - `Clock estimate <x1_clock_estimate.rst>`_
   * - S13
     - 71ef0e7
     - riu_bank, riu_fabric, riu_top
     - clean build; partitions SIGNOFF PASS at 909 ps, stopped during the top's sign-off (views 8.7 ps off flat timing at the banks' cache_req)
     - +31.3 / +10.9 / +21.7 (top: trim stage)
     - 0
     - +9.1 / +3.2 / +9.4 FF
     - 0 physical
     - 0
     -
     - `Clock estimate <x1_clock_estimate.rst>`_
   * - S14
     - a2fe657
     - riu_bank
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +31.3
     - 0
     - +9.1 FF
     - 0 physical
     - 0
     - 4734
     - `Release 2.1 <r2_1_release.rst>`_
   * - S14
     - a2fe657
     - riu_fabric
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +10.9
     - 0
     - +3.2 FF
     - 0 physical
     - 0
     - 2068
     - `Release 2.1 <r2_1_release.rst>`_
   * - S14
     - a2fe657
     - riu_top
     - clean build with the top's trim stage, sign-off, SIGNOFF PASS at 909 ps
     - +23.0
     - 0
     - +9.0 FF
     - 0 physical
     - 0
     - 1758
     - `Release 2.1 <r2_1_release.rst>`_
   * - R2.1
     - a2fe657 (S14 build)
     - riu_bank, riu_fabric, riu_top
     - release run, SIGNOFF PASS at every level; three DRC draws at each level
     - +31.3 / +10.9 / +23.0 (sign-off)
     - 0
     - +9.1 / +3.2 / +9.0 FF (sign-off)
     - 0 physical
     - 0
     -
     - `Release 2.1 <r2_1_release.rst>`_
   * - Y1
     - 1fe7715 sources, first form of the window
     - riu_bank, riu_fabric, riu_top
     - trial: layouts; top stopped at global route (setup repair taken back for hold)
     - +27.9 / +9.8 / -161.7 (top: global route)
     -
     - +10.0 / +3.4 / - FF
     - 0 physical
     -
     -
     - `Release 2.2 <r2_2_release.rst>`_
   * - Y2
     - as Y1 with the window's own registers, hold first at global route at every level
     - riu_bank, riu_fabric, riu_top
     - trial: layouts; trim stopped on a fabric output over its budget
     - +29.1 / +8.4 / +22.4 (top: route)
     - 0
     - +4.7 / +3.9 / +10.4 FF
     - 0 physical
     -
     -
     - `Release 2.2 <r2_2_release.rst>`_
   * - Y3
     - as Y2, hold first at the top only
     - riu_top
     - trial: tree, route, ECO; trim stopped (u_bank0 -18.10 / -8.84 ps, best 6.64 ps)
     - +21.8 (ECO stage)
     - 0
     - +9.4 FF
     - 0 physical
     -
     -
     - `Release 2.2 <r2_2_release.rst>`_
   * - Y4
     - as Y3 with a clock round through the ECO rounds' reroute
     - riu_top
     - trial: ECO stage stopped, 12 clock nets open
     -
     -
     -
     -
     -
     -
     - `Release 2.2 <r2_2_release.rst>`_
   * - Y5
     - as Y3 with the clock round through the small-edit session
     - riu_top
     - trial: ECO clock round kept (worst partition 14.3 to 2.7 ps); trim check found 18 cache_req ports 0.01 to 0.62 ps over budget
     - +18.0 (trim stage)
     - 0
     - +9.4 FF
     - 0 physical
     - 0 router markers
     -
     - `Release 2.2 <r2_2_release.rst>`_
   * - Y6 to Y9
     - as Y5 with the trim's data search changed
     - riu_top
     - trials: trim stage; the same 18 misses (Y6, Y7), a second round stopped on the port buffers (Y8, Y9)
     - +18.0 (trim stage)
     - 0
     - +9.4 FF
     - 0 physical
     - 0 router markers
     -
     - `Release 2.2 <r2_2_release.rst>`_
   * - Y10
     - b354a7b's flow on the trials' build
     - riu_top
     - trial: tree, route, ECO, two trim rounds; trim PASS (partitions -1.94 to +1.64 ps)
     - +18.0 (trim stage)
     - 0
     - +9.4 FF
     - 0 physical
     - 0 router markers
     -
     - `Release 2.2 <r2_2_release.rst>`_
   * - S15
     - b354a7b
     - riu_bank, riu_fabric, riu_top
     - clean build; layouts as Y10, fabric SIGNOFF PASS; stopped in the bank's sign-off (CI on b354a7b failed lock on the testbench)
     - +28.8 / +9.8 / +18.0 (flow)
     - 0
     - +9.8 / +3.4 / +9.4 FF (flow)
     - 0 physical
     -
     -
     - `Release 2.2 <r2_2_release.rst>`_
   * - S16
     - 502069e
     - riu_bank
     - clean build, sign-off, SIGNOFF PASS at 909 ps
     - +38.3
     - 0
     - +9.6 FF
     - 0 physical
     - 0
     - 4793
     - `Release 2.2 <r2_2_release.rst>`_
   * - S16
     - 502069e
     - riu_fabric
     - clean build, sign-off, SIGNOFF PASS at 909 ps (release 2.1's layout)
     - +10.9
     - 0
     - +3.2 FF
     - 0 physical
     - 0
     - 2068
     - `Release 2.2 <r2_2_release.rst>`_
   * - S16
     - 502069e
     - riu_top
     - clean build with the ECO clock round and two trim rounds, sign-off (by hand at 12 cores), SIGNOFF PASS at 909 ps
     - +19.6
     - 0
     - +9.1 FF
     - 0 physical
     - 0
     - 1784
     - `Release 2.2 <r2_2_release.rst>`_
   * - R2.2
     - 502069e (S16 build)
     - riu_bank, riu_fabric, riu_top
     - release run, SIGNOFF PASS at every level (29, 29, 30 passed)
     - +38.3 / +10.9 / +19.6 (sign-off)
     - 0
     - +9.6 / +3.2 / +9.1 FF (sign-off)
     - 0 physical
     - 0
     -
     - `Release 2.2 <r2_2_release.rst>`_
