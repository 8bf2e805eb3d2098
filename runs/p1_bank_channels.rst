P1: bank channels between the macros
=====================================

The first placement of the bank (netlist with 32 pending entries) overflowed at the south mouth of the
channel between data1 and data2. The congestion report gave 17 tracks over capacity on 16 gcell edges,
all vertical, where the pins of two macros meet the logic rows below the macro row.

The channels were 9.20 um, sized at a quarter of the channel area for hold buffers. The fakeram pins are all
on one edge on M4 and each input needs room for about five buffers at every corner, so we sized the
channel at a fifth of its area for those buffers (10.50 um with the 2 um halos) and put soft blockages over
each channel and 5 um beyond its mouths, so that placement keeps ordinary logic out of them.

We also set the placement density 20 points over the cells' share of the free area, in place of a figure
over core utilization, and tried routability-driven global placement, which we did not keep.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - channel 9.20 to 10.50 um, soft mouths
     - 17 tracks on 16 edges
     - 1 track on 1 edge
   * - density over the free-area share
     - top 9 tracks, bank +44.2 ps
     - top 0 tracks, bank +50.5 ps
   * - routability-driven placement (not kept)
     - bank +59.5 ps, 17 tracks
     - bank +27.5 ps, 10 tracks

The remaining overflow of the P2 run (2 tracks) is only over the derated capacity. The router reported free
physical tracks at both edges (GRT-9010). Detailed routing has not been run, so the channel width is not yet
confirmed by a routed bank.
