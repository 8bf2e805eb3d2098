S3 to S5: closure of the top
============================

Run S2 left the top with five misses: static IR drop (47.7% on VDD), 1,540 ports without a buffer,
hold at FF (-5.0 ps), 64 untimed status bits in the merge and two DRC rules. Runs S3 to S5 are builds of
fresh clones with ``make layouts`` and then ``make -j2 signoff SIGNOFF_ARGS=--record``, each after the
fixes that the one before showed. The layout figures are the flow's route reports; the verdicts are the
sign-off command's.

Causes and fixes
----------------

- **IR drop.** The S2 grid had a macro grid over the partitions with M8 and M9 straps of its own. They
  were not supply pins and cut the core grid's straps out, so no feed reached the fabric strip or the
  banks, and the fabric's current came up from the corridor (``ir/VDD.voltage.csv`` of S2, drawn in
  ``doc/pictures/riu_top_ir_s2_VDD.png``). The top grid is now one core grid with M7, M8 and M9 over the
  whole die, every M9 strap a supply pin, and a macro grid that only cuts each partition's M6 pins to the
  M7 straps. The floorplan stage counts those cuts (``2_grid_cuts.tsv``): 22,848 V6 cuts on each rail of
  each bank, 14,763 and 15,162 on the fabric's VDD and VSS, against the same 22,848 in S2, which were
  there but fed from nowhere. The top now drops 0.83% on VDD and 0.75% on VSS (S3, and the same in S5),
  drawn per rail in ``doc/pictures/riu_top_ir_VDD.png`` and ``riu_top_ir_VSS.png`` by ``make pictures``.
- **V7.M7.EN.1.** The S2 macro grid's M8 straps ran past the ends of the M7 straps, so V7 cuts sat at a
  strap's end. A wider M7 strap across both free tracks of a triple does not serve: the technology's
  width table allows no M7 width between 0.032 and 0.160 um, and above 0.033 um it asks 0.072 um of
  spacing, which a chip bus on the reserved track would not have. The M7 straps stay at the least width,
  and M8 now stays inside the core. The rule no longer fires (S3, S4).
- **M4.W.3.** The 352 markers over the fabric strip were the fabric's own cuts onto its register files'
  supply bars: the generated via drew an M4 plate as tall as the bar, 0.096 um, an even multiple of the
  least width, and the fabric's own DRC had not sampled those windows. One row of cuts alone left the
  plate at 0.096 um (378 markers at the top on a trial build). A plate of the least width with three small
  cuts raised the fabric's drop to 0.413% against 0.4% (S4). The vias are now redrawn with one bar cut
  and a plate of 0.072 um (S5).
- **Port buffers.** Every port but ``clk`` has a fixed ``BUFx3_ASAP7_75t_L`` in a five-row strip between
  the die edge and its partition, in line with the port and the partition pin. The first build named the
  buffer and its stub net alike, so the written netlist declared a wire and a cell of one name; sign-off's
  netlist reader stopped and 2,059 nets had no parasitics. The stub nets are now ``port_stub_<port>``.
- **Hold at FF and the setup floor.** At FF the banks' registers ran 37 ps behind the top's in S2, and
  the 40 ps port hold margin gave about 29 ps in the fast view. At global route the top's hold repair put
  555 buffers on the cache nets and setup fell from +16.5 ps to -78.7 ps. With the margin at 60 ps and
  the port buffers, the top's global route is at +13.1 ps setup, above the flow's floor of -50 ps, which
  is the default again.
- **Spare cells.** Each level has groups of 14 spare cells (three inverters, two NAND2, two NOR2, two
  AO22 as muxes, two buffers, two scan flops and a tie cell), named ``spare_<group>_<cell>``: 252 cells
  in 18 groups in the bank, 98 in 7 in the fabric, 56 in 4 in the top's column and corridor, 1.04%,
  1.07% and 1.25% of the synthesized cells (``3_spares.rpt`` of S5). Sign-off raised no item on them.
- **Untimed status bits.** The bank's response no longer carries a status field (the first RTL change
  after the freeze); the fabric supplies OK.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - global route setup SS (ps)
     - routed setup SS (ps)
     - routed hold FF (ps)
     - router markers
     - sign-off
   * - riu_bank
     - S5
     - +8.3
     - +9.3
     - +10.8
     - 0
     - SIGNOFF PASS
   * - riu_fabric
     - S5
     - +15.7
     - +23.2
     - +8.4
     - 0
     - SIGNOFF PASS
   * - riu_top
     - S5
     - +13.1
     - +28.4
     - +1.7
     - 0
     - SIGNOFF PASS

Sign-off figures of S5 (``runs/signoff.csv`` holds them all):

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - hold FF (ps)
     - IR VDD / VSS
     - DRC beyond stock
     - power (mW)
   * - riu_bank
     - +14.3 (``bank_index[1]``)
     - +10.2
     - 0.23% / 0.21%
     - 0
     - 37.3
   * - riu_fabric
     - +21.1 (``fab_in_flit[32]``)
     - +7.9
     - 0.34% / 0.35%
     - 0
     - 62.7
   * - riu_top
     - +36.8 (``fab_in_flit[32]`` into the fabric)
     - +1.5 (``fab_out_ready`` into the fabric)
     - 0.83% / 0.75%
     - 0
     - 214.5

From the top's report: ``SIGNOFF PASS riu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``; ``electrical port_buffers 0 ports meet logic with no buffer or pad between``;
``ir drop/VDD 0.832 % (at most 1.6), 5.82 mV at u_bank3 (420.768, 66.152)``; ``goals die_area_um2
1.5912e+05 (at most 1.592e+05)``. The DRC deck ran on 327 of the top's 1,632 windows, as it samples a
die of this size, and found no marker beyond the rules that stock blocks break. The project's own
checks passed: IR split 1.17% worst rail, SRAM slack +105.8 ps (bank) and +121.8 ps (fabric), flat
timing +13.3 ps setup and +7.9 ps hold, and the scan shift through all 120 chains.

Port stubs
----------

Wire lengths in um from the top's global route on the trial build of the port buffers (the same
floorplan as S5), per port group. The router adds about one 0.57 um gcell to each wire. Where hold
repair put delay cells between a partition pin and its port buffer, the buffer-to-pin figure covers the
whole run.

==================  =====  ====================  ====  ====================  ====
group               ports  port to buffer worst  mean  buffer to pin worst   mean
==================  =====  ====================  ====  ====================  ====
cache0 req          185    3.50                  2.03  7.56                  4.22
cache0 rsp          139    3.50                  2.01  7.98                  4.24
cache1 req          185    3.50                  2.02  23.10                 8.45
cache1 rsp          139    3.50                  2.02  7.98                  4.20
cache2 req          185    3.99                  1.88  23.37                 7.95
cache2 rsp          139    3.42                  1.85  5.70                  4.30
cache3 req          185    3.99                  1.88  21.66                 7.56
cache3 rsp          139    3.42                  1.89  9.12                  4.30
fabric link in      259    2.85                  1.31  7.98                  4.24
fabric link out     259    2.85                  1.61  15.96                 6.69
corridor            246    3.99                  1.90
==================  =====  ====================  ====  ====================  ====

The corridor's 226 scan bits run on from their buffers to the distant partition pins through repair
buffers, as before the change.

What S3 and S4 showed on the way:

- S3 (layouts at 95afdf9): bank and fabric SIGNOFF PASS. The top passed every check up to ``ir`` and
  ``routing``, with ``ir`` at 0.83% and 0.75%; the run was stopped in its DRC once the port-buffer,
  hold and status rows of the pending list were seen to pass, so that S4 could start.
- S4 (21cfb9e): bank PASS; fabric FAIL on ``ir`` only, 0.413% on VDD and 0.419% on VSS at
  ``u_ingress.u_ingress_ram0``, from the thin M4 plates. The bank's and the top's netlists and the top's
  DEF are byte for byte those of S5, so S4's flat timing, budgets and view comparisons in the documents
  hold for S5.
