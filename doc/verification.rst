Verification
============

The unit is verified at the top level by one self-checking testbench, written from the Interface
specification, with a transaction-level reference model as its scoreboard. The router and the four cache
slices are models of the bench. The partitions are tested where they stand, so the sign-off
configurations of the bank and the fabric run the same bench with their instance named.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - figure
   * - ``test=workload``
     - random increments over all banks and a consecutive-counter stream, both at two requests a cycle on
       held lines; gives the activity for power
     - ``increments_per_kcycle`` 2000
   * - ``test=latency``
     - a poll that hits at every bank, in both slots and at both read-slot parities, on an idle unit.
       Then two polls in one flit to every ordered pair of banks, which must leave in one response flit
     - ``poll_hit_cycles`` 11
   * - ``test=mbist``
     - a run from reset with the result read back, no credit during the run, polls after it miss
     - ``mbist_cycles`` 5153
   * - ``test=stuck,faults``
     - 28 MBIST runs, each with one stuck bit in one macro's model, which must set exactly that result
       bit. Then a coupling fault in a fabric macro and in a bank macro, and ``u_bank1.u_data_ram3`` as a
       write-through array, clean and with a stuck cell (see "Coupling and write-through faults")
     - 28 of 28, 4 of 4
   * - ``test=ordering``
     - review cases R1 and R5, increments to one counter, one word and one line, model case R1
     -
   * - ``test=pending,write_ids``
     - review case R3 swept over the release, every write id with its page writes owned by each bank in
       turn, model cases R3 and early free. Then every write id held at the slices and freed one or two
       at a time by group of eight (see "Write ids")
     -
   * - ``test=eviction``
     - review case R2, dirty victims, model case R2
     -
   * - ``test=reset``
     - resets of the minimum length in mid-traffic, partners that keep credits or hold an acknowledge
       across the reset, the first access after reset, a reset during MBIST, and four plain resets at a
       random cycle of random traffic, each followed by requests that wait at the router for the first
       credit
     -
   * - ``test=config``
     - every register, error counters and their clear, unknown opcodes and registers, traffic mixed in
     -
   * - ``test=backpressure,credits``
     - ``fab_out_ready`` low for up to 60 cycles, link credits withheld. Then slices that lend 63 credits
       and return none while each bank has 82 requests to send (fills, write-backs of dirty victims, page
       writes), so each cache port must stop at exactly 63 requests and finish once the credits return
     - 63 requests on each port
   * - ``test=random``
     - seeds 1 and 2, every opcode at random, checked against the reference model
     -

Sign-off allows twelve runs, so the ``faults``, ``credits`` and ``write_ids`` tests share a run with the
``stuck``, ``backpressure`` and ``pending`` tests. ``+test`` takes a list separated by commas, and each
test in it starts from its own reset. The twelve runs take about 5 s together in the simulator that
sign-off uses, and about 10 s in the four-state simulator, where all twelve pass too. Figures of the
``stuck,faults``, ``reset`` and ``backpressure,credits`` runs are from the function checks of the bench
change, on commit 8a6ff30 with that change. The timings and the mutant counts below are from the
function checks of the partition mutant tests, on commit 074de95 with that change. The other figures
are from sign-off's bench check at commit c434c33 and later.

Coverage and mutants
--------------------

Sign-off's coverage check passes at the top (lines and branches at 90% or more). Its mutant check, run
with ``--only bench,mutants`` at each level, gives:

=========  ==============  ==================  ==================
Level      Drawn mutants   Control logic       Before these tests
=========  ==============  ==================  ==================
Top        30 of 30        20 of 20            30 of 30, 20 of 20
Bank       30 of 30        20 of 20            28 of 30, 20 of 20
Fabric     30 of 30        20 of 20            27 of 30, 20 of 20
=========  ==============  ==================  ==================

At the top two further mutants were proved equivalent, and two control mutants were set aside by rule
(a bank array's chip enable stuck at 1, which only adds reads that nothing uses). The new tests leave
the draw unchanged at every level, so the same mutants were run before and after.

Two mutants survived at the top with stuck-bit memory models. The ``faults`` test now catches both:

- ``bist_invert`` inverted in the fabric's background term. The same term feeds the write data and the
  expected data of all eight fabric macros, so writes and compares stay consistent, and every stuck bit
  is still found. At the macro pins the solid background becomes column stripes (bits alternating within
  a word, the same in every word) and the checkerboard becomes row stripes (whole words alternating by
  address), so the array never holds a checkerboard. The coupling fault needs one: its odd aggressor bit
  in an even word is raised beside a victim at 0 only by the first checkerboard write after the solid
  background. The mutated design leaves the macro's result bit clear.
- The test write enable of ``u_bank1.u_data_ram3`` stuck at 1. The array then also writes during each
  test read. The design drives the expected word on the data inputs during a read (seen at the macro
  pins in the ``mbist`` run), so a good word is rewritten with its own contents. With a write-through
  array, such a read returns the data inputs rather than the cell, so the stuck cell behind it is never
  seen and the result bit stays clear. Had the data inputs carried any other word, the clean
  write-through case would have failed instead.

Former partition survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~

The five survivors of the function checks of the bench change are caught by three tests:

- Bank, ``bank_pending.sv`` line 51, two faults in the compare of releases from bank 2. In the first the
  release valid of bank 2 is stuck at 0 in the compare with id 21, so a release of id 21 from bank 2
  never clears entry 21. In the second the compare for id 34 takes id 42 instead, so entry 34 is cleared
  by the release of id 42 and not by its own. The every-id sweep of ``pending`` had all its page writes
  in bank 0, so only bank 0 ever released an id. The sweep now runs once for each owning bank and each
  increment lane, eight passes in all. With the first mutant the increments behind id 21 wait for good
  and the pass times out. With the second, id 42 is acknowledged before id 34, and the increments behind
  id 34 are answered before its acknowledge, which the reference model reports.
- Fabric, ``fab_egress.sv`` line 164, bit 3 of the lane 1 credit count stuck at 0. The count never
  reaches 15, so after reset the fabric grants lane 1 credits until its egress buffer has one flit left,
  48 in all, which the merge's four-bit counter wraps to zero. Lane 1 then stays shut and every response
  leaves alone in its flit, which no check looked at. ``latency`` now sends two polls in one flit to each
  ordered pair of banks on an idle unit. Both banks answer in the same cycle, so the two responses must
  leave in one flit, within 11 or 12 cycles. With the mutant they leave 4 cycles apart.
- Fabric, ``fab_dispatch.sv`` lines 159 and 162, two faults in the count of free write ids of group 3
  (ids 24 to 31). The first misses two free ids in that group when no other group has one, so a flit of
  two page writes stalls. The second counts a single free id in group 3 as two, so such a flit goes out
  with one id for both page writes. It also misses a free id in group 3 beside one in a lower group. The
  ``write_ids`` test (below) catches the first by its stall and the second by the id sent twice.

Write ids
~~~~~~~~~

``write_ids`` holds every acknowledge at the slices and has them sent one write id at a time. First 24
flits of two page writes take all 48 ids. Then, for each group of eight ids:

- one freed id, and a flit with one page write, which must reach its cache port,
- the same id freed again, and a flit with two page writes, which must wait, since one id is not
  enough,
- a second id of the group freed, after which the waiting flit must take both.

Last, one id is freed in each of two groups, for every pair of groups, and a flit with two page writes
must go. A page write must reach its cache port within 40 cycles of the flit's transfer, and one that
must wait must not appear there in that time. The reference model also reports any id sent to a slice
again before its acknowledge. The test frees ids by group of eight because that is how the dispatch
counts them, which comes from the RTL, not the specification. What the test checks comes from the
specification.

Coupling and write-through faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM models hold one fault at a time, armed before the reset that starts the MBIST run and cleared
when ``bist_done`` rises. ``MBIST_RESULT`` must have exactly that macro's bit set, or no bit where the
table says clear.

================================  ==========================================================  ===========
Fault                             Model                                                       Result
================================  ==========================================================  ===========
Stuck bit                         one read data bit of one word at a fixed value               the macro
Coupling                          a write that raises the aggressor bit and leaves its         the macro
                                  neighbour (the victim) at 0 also sets the victim. A
                                  victim that the same write changes follows its own data
Write-through                     in a write cycle the read data shows the data inputs         clear
Write-through with a stuck cell   as above, and one cell of one word holds a fixed value,      the macro
                                  seen only by a read with the write enable low
================================  ==========================================================  ===========

Each ``faults`` test places a coupling fault in a random fabric macro and a random bank macro, at a
random odd aggressor bit of a random even word, with the victim on either side. We keep the aggressor
odd because stripes can raise an even aggressor beside a victim at 0 in the first write of a run, from
whatever the array held at power-up, which would make the outcome depend on it. The write-through cases
use ``u_bank1.u_data_ram3`` with a random cell. A correct design needs both backgrounds in the specified
order and a read that never writes, as the MBIST section of the specification states.

Own checks
----------

The project's own scripts cover what sign-off does not measure: a four-state simulation in which no
control output is unknown after reset, SRAM path slack at SS, flat timing across the levels, the IR-drop
split and the SLVT share (``make checks``). Each was seen to fail on a bad input kept under
``tests/cases/checks``. The protocol and pipeline models run outside CI (``make model``).

Scan shift
~~~~~~~~~~

``make scan-shift`` shifts a random pattern through every scan chain of the final netlists, one level at
a time, and the top together with its partitions' netlists. Combinational cells use the kit's models. The
scan flops and clock gates have models of their own that update after every clock edge has arrived,
because the run has no delays and the clock tree would otherwise race the data.

Each chain is first traced from its ``scan_in`` bit through the buffers, inverters and delay cells that
the clock tree, routing and ECO stages added. The traced chains must equal those of the Scan chain map
in number, ``scan_out`` bit, length, polarity, first and last flop, and at the top in the partition chain
that they pass. The testbench then takes its chains from the map and shifts at 100 MHz with ``scan_en``
and ``test_mode`` high. Every bit at ``scan_out`` is checked once a chain is full. Over the last eight
cycles every flop of every chain is also read in place, so that a chain of the right length through
the wrong flops or in the wrong order fails as well. ``make signoff`` runs the check after its other
own checks.

On the final netlists of run S7 every chain passes:

==================  ======  ======  ===================  ================  ===========  ========
Level               Chains  Flops   Cells between flops  Bits at scan_out  Flop states  Run time
==================  ======  ======  ===================  ================  ===========  ========
``riu_bank``        24      6,259   1,289 (463 delay)    6,485             50,072       10 s
``riu_fabric``      16      3,116   731 (369 delay)      3,268             24,928       3 s
``riu_top``         120     30,039  8,355 (2,340 delay)  33,681            240,312      12 s
==================  ======  ======  ===================  ================  ===========  ========

The run time is the trace and the simulation together, with four simulator
threads, and it varies with the load of the machine. On the final netlists of
run S5 the chains passed the same way, with 1,504, 466 and 9,000 cells between
their flops, and the stitched netlists of run S5 have 24, 16 and 1,135 such
cells and the same flops in the same order, so the later stages added cells
but moved no flop.

``make scan-shift-fails`` runs the top on two bad inputs, the map with the ``scan_out`` bits of chains
112 and 113 crossed (``tests/cases/scan``) and the netlist with the middle flop of chain 112 cut off its
scan input. Both fail, the first on the comparison with the map and at ``scan_out``, the second at
``scan_out`` and at every flop after the cut that holds the wrong value.
=======
The flat timing check (``make check-flat-timing``) reads the sign-off parasitics of every level, each
partition's under its instances, and fails on any driver with a load that has no parasitics or only part
of them. It also fails on any partition pin whose net is missing from the top's SPEF or from the
partition's, because the timer joins the two halves of such a net and counts its driver as annotated
when either half is there. Drivers without a load are counted apart and listed by level and cell in
``unannotated.rst`` beside the check's reports. On the layouts of run S5 at commit 362b6ef every loaded
driver and both sides of all 4,224 partition pins have parasitics, and the 1,096 drivers without them
drive nothing:

==========  ===================================================  ============================
Level       Spare cell outputs without a net                     Adder carries without load
==========  ===================================================  ============================
riu_bank    234 a copy, 936 in all (36 each of AO22x1, BUFx2,     1 a copy (FAx1, CON)
            NAND2x1, NOR2x1 and SDFHx1, 54 INVx1)
riu_fabric  91 (14 each of AO22x1, BUFx2, NAND2x1, NOR2x1 and     8 (FAx1, CON)
            SDFHx1, 21 INVx1)
riu_top     52 (8 each of AO22x1, BUFx2, NAND2x1, NOR2x1 and      5 (FAx1, CON)
            SDFHx1, 12 INVx1)
==========  ===================================================  ============================

The bad input for this part cuts two nets of the bank out of its sign-off SPEF
(``tests/cases/checks/spef_cut_nets.txt``): one between two cells inside the bank, and the bank's half of
``req_credit``, which the timer does not report and the pin check does.

Weaknesses
----------

- The bench cannot see release timing inside a bank. The R3 sweep is placed from the page writes seen on
  the cache port, and an increment that did not wait is caught only through the order of its response.
- The specification gives only a lower bound from an acknowledge to the response of an increment that
  waited on it, so the early-free case checks that no younger write holds an increment, not a time.
- Error counters are read only while the unit is quiet, and saturation is checked only in the reference
  model's self-test.
- Latency is measured only on an idle unit.
- The specification does not say what the data inputs carry during a test read. The write-through cases
  catch a read that writes whatever they carry, but only in ``u_bank1.u_data_ram3``. A stuck test write
  enable of another macro would not be seen.
- Coupling faults are placed in two macros a run, so most macros see a coupling fault in no run.
- The bank's internal checks (every wait-set bit names a valid entry, every release names a valid entry)
  are assertions in the RTL. The bench sees them only through their effects.
- The scan shift runs without delays, so shift timing rests on flat timing in shift mode. Capture is not
  simulated.
- The response lane credits are seen only through the pairing of responses in a flit on an idle unit. A
  count that goes wrong only under load would show as lost throughput, which no run measures for
  responses.
