P2 and P3: top placement and the scan enable
============================================

The first placement of the top with the partitions' abstracts (P2) missed setup by 340.7 ps, with a TNS of
-60.2 ns. Every failing path started at ``scan_en`` or ``test_mode`` and ended at the same pins of a bank::

    startpoint  scan_en (input port, 500 ps input delay)
    endpoint    u_bank1/scan_en (riu_bank, SS timing view)
    slack       -340.7 ps

The flow SDC left both ports free so that layout would repair the shift paths for hold. At the functional
clock that asks for 500 ps of input delay, about 400 ps of top wire to the far bank and then about 380 ps of
setup inside the bank's view, which is the bank's own tree from its ``scan_en`` pin to 6,259 scan enables and
the SRAM enables. No placement closes that in 1 ns, and no mode needs it: the func and mbist modes hold both
ports at 0 by case analysis, and the shift mode times them at its 10 ns period.

We added ``set_false_path -setup -from`` on the two ports to the flow SDC of every level, with that reason
next to it. Hold from them is still timed, so the shift paths keep their hold repair. The sign-off SDCs of
the three modes are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - overflow
   * - P2, ports free
     - -340.7
     - -60.2
     - 1 track
   * - P3, setup from the test ports not timed
     - +111.3
     - 0
     - 4 tracks

With the two ports cut, the worst path of P3 runs from the merge's read pointer to its lane credit counter.
The top's timing here uses the partitions' placed views with ideal clocks, so paths inside the partitions
and clock skew across the levels are not yet seen. Flat timing with extracted parasitics has not run.
