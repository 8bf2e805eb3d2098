B1: workload run on cold lines
==============================

The workload run of the top-level testbench measured 1,773 increments per 1,000 cycles against the bar of
2,000. Random increments spread over the banks reached 2,000, while the consecutive-counter stream reached
1,592 (4,000 increments in 2,511 cycles).

A print probe in the bank showed the cause. The stream's lines were touched for the first time inside the
measured window, so about 150 of its increments missed, 37 or 38 per bank. A miss stalls its bank for the
fill, about 11 cycles from the miss to the re-issue, and a stalled bank holds up the dispatch through its
credits. Split at the last fill, the window read:

.. list-table::
   :header-rows: 1

   * - part of the window
     - cycles
     - flits sent
     - increments per 1,000 cycles
   * - with fills, before cycle 6030
     - 1,096
     - 600
     - 1,095
   * - lines held, 6030 to 7445
     - 1,415
     - 1,403
     - 1,983

The interface specification states the throughput for held lines. The credit loop and the issue rule were
not the cause: with the lines held the dispatch sent a flit in every cycle, every bank issued 1,000 times in
2,000 cycles, and the queue occupancy peaked at 13 of 16.

The testbench now loads the stream's lines with a first pass of 1,024 flits and measures after it. The run
then gives ``FIGURE increments_per_kcycle 2000`` at commit c434c33. The RTL was not changed for this.
