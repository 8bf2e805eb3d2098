S2: clean build and sign-off of every level
===========================================

A fresh checkout was built with ``make -j2 signoff``: synthesis, floorplan, scan swap, placement, scan
stitching, clock tree, routing, the ECO stage, GDS and the routed partition views, then the sign-off
command on each level, partitions first. The layout figures below are the flow's own route reports; the
verdicts are the sign-off command's. Three fixes went in during the run, each from a report of it:

- The top's global route overflowed by 4,145 tracks in the strips between the die edge and the
  partitions. The top's repair had filled them with buffers on partition outputs that reached it with up
  to 258 ps of slew (``u_bank0/cache_req_id[0]``, 258.4 ps). Every partition output is now buffered at its
  pin, and the top then routed with no physical overflow and no router marker.
- The top stopped at its global route with -78.7 ps of setup against the flow's floor of -50 ps, on the
  fabric's link outputs, where hold cells for the fast corner sat on paths that the slow corner needs.
  The top is now routed to GDS with a floor of -250 ps so that sign-off measures it. After detailed routing
  its slow setup is +22.4 ps.
- Sign-off's LVS found the mirrored south banks out of place in the top's GDS (``only the GDS has a
  riu_bank at 173.664 4.320 um``). The merge read the partitions' LEFs by a relative path, had no size for
  them and set the mirrored instances' origin at their DEF corner. The LEFs are now named in full and LVS
  passes.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS (ps)
     - hold SS / FF (ps)
     - router markers
     - open
   * - riu_bank
     - SIGNOFF PASS
     - +28.4
     - +24.4 / +7.6
     - 0
     -
   * - riu_fabric
     - SIGNOFF PASS
     - +48.5
     - +41.6 / +12.1
     - 0
     -
   * - riu_top
     - SIGNOFF FAIL
     - +22.4
     - +2.2 / -5.0
     - 0
     - electrical, slack, constrained, ir

Against run S1 the partitions' clock pin slew, port skew, port buffers and the fabric's drop now pass: the
SRAM clock pins hang on buffers of their own, every partition port has a buffer, and the fabric's M5 and M6
straps are about twice as wide (its drop was 0.55%).

The top's misses, each in the pending list with its cause:

- ``port_buffers``: 1540 top ports meet partition pins with no buffer at the top.
- ``hold/*/FF``: -5.0 ps on ``cache3_rsp_data[65]`` to ``u_bank3``, two endpoints.
- ``endpoints/*``: 64 status bits in the merge are untimed, because the banks tie their response status
  to OK and their timing views have no arc on those pins.
- ``drop/*``: VDD 47.7% and VSS 26.3% against 1.6%. Each partition's load enters the top grid at a single
  M1 node (the fabric's node reads 0.366 V), and the top's own rows at the fabric's south end read
  0.561 V.

The project's own checks on this build: four-state simulation, SLVT share (0.0%), SRAM path slack
(bank +73.8 ps, fabric +102.6 ps at SS with the sign-off's extracted parasitics) and the scan shift
through all 120 chains on the final netlists passed. Flat timing and the IR split are reported in the
README with the run that made them.
