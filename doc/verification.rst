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
   * - ``test=config,cache_error``
     - every register, error counters and their clear, unknown opcodes and registers, traffic mixed in.
       Then ``STATUS`` bit 3 and ``ID`` (see "Cache error and ID"). The bank runs ``config`` alone
     -
   * - ``test=backpressure,credits``
     - ``fab_out_ready`` low for up to 60 cycles, link credits withheld. Then slices that lend 63 credits
       and return none while each bank has 82 requests to send (fills, write-backs of dirty victims, page
       writes), so each cache port must stop at exactly 63 requests and finish once the credits return
     - 63 requests on each port
   * - ``test=random``
     - seeds 1 and 2, every opcode at random, checked against the reference model
     -

Sign-off allows twelve runs, so the ``faults``, ``credits``, ``write_ids`` and ``cache_error`` tests
share a run with the ``stuck``, ``backpressure``, ``pending`` and ``config`` tests. ``+test`` takes a
list separated by commas, and each test in it starts from its own reset. None of the runs places a cache
response inside the bank's response window. That rule is tested by a unit testbench of the line handler
(see "Response window"), because the top-level testbench is held equal to the specification's copy. The
twelve runs take about 5 s together in the simulator that sign-off uses, and about 10 s in the
four-state simulator, where all twelve pass too. Figures of the ``stuck,faults``, ``reset`` and ``backpressure,credits`` runs are from
the function checks of the bench change, on commit 8a6ff30 with that change. The timings and the mutant counts below are from the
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

Cache error and ID
------------------

The fabric partition holds ``STATUS`` bit 3 (cache error) and revision 2 of ``ID``, as the Interface
specification gives them under "Configuration registers". The reference model reads
``64'h0000_0000_5249_5502`` for ``ID`` and sets ``STATUS`` bit 3 while any of its four cache error
counters is non-zero, so a saturated counter keeps the bit set.

To predict an error that meets a clear, the model counts each dropped response at the edge at which it
reaches the fabric's counter, five edges after the slice drives it. A configuration request executes two
edges after its flit is transferred, and slot 1 one edge later when slot 0 also goes to the registers. A
read sees the errors counted before its own edge, and a clear drops those counted at its own edge. Both
latencies hold on an idle fabric only, and the bench lets errors meet reads and clears nowhere else.

The ``cache_error`` test shares a run with ``config`` (``test=config,cache_error``) in the design
descriptions of the fabric and the top (``riu_fabric`` and ``riu_top``), since sign-off allows twelve
runs. It reads ``STATUS`` and the bank's ``ERR_CACHE`` counter together after every step:

===============================  ======================================================================
Case                             Check
===============================  ======================================================================
After reset                      ``ID`` reads revision 2, bit 3 and all four counters read 0
Set by each bank                 for each bank, a dropped fill beat and then a dropped acknowledge,
                                 each after a clear: bit 3 and the counter read 0 before and 1 after,
                                 and the other counters as the model has them
Held                             eight more errors from all banks, three cycles apart, with a
                                 ``STATUS`` read behind each: every read sees bit 3 set, and so does a
                                 read 200 cycles later
Requests that do not clear       a ``CONTROL`` write with bit 0 low, a ``CONTROL`` read with operand 1,
                                 writes of 1 to the eight numbers one bit away from 0x01, and opcodes
                                 7 and 15 addressed to 0x01: bit 3 and the counters stay
Cleared by ``CONTROL``           a write of 1 with random upper bits clears bit 3 and every counter
Read behind a clear              for each bank, a flit with the clear in slot 0 and a ``STATUS`` read
                                 in slot 1, with bit 3 set before: the read sees 0
Error against a clear            see below, 84 cases
Cleared by reset                 bit 3 set, then a reset: bit 3 and the counter read 0
===============================  ======================================================================

The slice drops its response at the first edge at which it is idle and the bench asks, and the clear's
flit is held back to a chosen edge, so the error can be placed on any edge around the clear. For each
bank the error reaches its counter from three edges before to three edges after the clear's edge, with
three flits: the clear and a ``STATUS`` read behind it, a ``STATUS`` read and then the clear, and a read
of the bank's counter and then the clear. A fill beat and an acknowledge take turns. The bench checks
that the slice dropped its response at the planned edge and that the clear's flit went in at its edge,
and it reads ``STATUS`` and the counter afterwards. They read 1 only for an error after the clear, and
an error at the clear's own edge leaves both at 0. A read in slot 0 sees the error only when it is
counted two or more edges before the clear, so these reads fix the error's edge from outside. The case
at offset 0 is therefore the clear's own edge and not the one before it.

A saturated counter cannot be reached in the hardware. It takes 2\ :sup:`32` errors, sign-off does not
let the bench reach inside ``dut``, and no existing test forces a counter. Only the model's self-test
checks it.

Response window
~~~~~~~~~~~~~~~

A slice samples a request at the edge after the bank loads it into its cache request register (the load
edge, L), and can answer it at L+2 at the earliest. A fill beat or an acknowledge that the bank samples at
L or L+1 therefore answers nothing. The line handler must drop it and pulse ``cache_error``, and change
nothing else (Interface specification, "Responses"). Release 2.1 took such a response as the answer, so a
stray fill beat ended the fill and a stray acknowledge released its write id early.

The rule is tested by a unit testbench of the line handler, ``tb/bank_line_tb.sv``, which drives
``bank_line`` alone. The bench plays the bank's pipeline and the slice, and the slice grants four request
credits after reset and returns one for each request. Inputs change one time unit (a tenth of the clock
period) after a rising edge, so every response is sampled at one known edge. The bench finds L on the port
as the edge that raises ``cache_req_valid``. A response at L+1 or later is driven once the request is seen.
A response at L must be driven before the bench can see the request, so its edge is taken from the edge at
which the handler sampled ``miss``, plus the latency measured on the first fill and the first page write.
Every case then checks on the port that the request was loaded and each response sampled at its planned
edge.

==============================  ===========================================  ===========================================
Case                            Driven                                       Checked
==============================  ===========================================  ===========================================
Reset                           reset, ``bist_run`` low after it             256 tag words written to 0, 16 cycles of
                                                                             ``init_credit``, then idle
Fill, first beat at L+2         a poll or an increment with return on a      no ``cache_error``. Each beat written to
                                line whose tag word is not valid, and four   its data array at the head's index with
                                beats from L+2                               the slice's data, in the cycle after it
                                                                             is sampled. One rewind and one tag write
                                                                             of the valid tag, with beat 3
Stray fill beat at L or L+1     as above, and beat 3 with inverted data      one ``cache_error``, in the cycle after
                                sampled at L or L+1, then the four beats     the stray beat, and the same writes as
                                from L+2                                     above, with nothing from the stray beat
Acknowledge at L+2              a page write of id W, acknowledged at L+2    no ``cache_error``, and W released once,
                                                                             after the acknowledge
Stray acknowledge at L or L+1   the same page write, a stray acknowledge     one ``cache_error``. W is not released
                                of W at L or L+1 and the real one at L+24    before the real acknowledge, and once
                                                                             after it
Other ids at L and L+1          page writes of W xor 1 and W xor 2, then     no ``cache_error``, and each id released
                                one of W. The first two are acknowledged     once after its own acknowledge
                                at L and L+1 of W's page write, W at L+24
==============================  ===========================================  ===========================================

The fill cases run three times, alternately for a poll and an increment with return. The real beats
start at L+2, L+3 and L+4 in turn, with 0, 1 and 2 idle cycles between them. The acknowledge cases run
for every write id from 0 to 47, so each bit of the id is set in some cases and clear in others. There are
202 cases. Each case also checks the fields of the request (the fill's line address, and the page write's
address and operand), and every cycle checks that no control output is unknown. The bench prints a line for each case and ends with
``BENCH PASS``, or with ``BENCH FAIL`` and the count of failures. A watchdog of 100,000 cycles ends a run
that hangs.

``make check-response-window`` runs the bench on ``rtl/bank_line.sv`` with the package, the clock gate
and the clock gate cell's model. It passes only when the simulator exits with 0 and the log's last line
is ``BENCH PASS``, so a run that cannot start, stops early or exceeds its 300 s limit fails.
``make check-response-window-fails`` runs the same bench on the line handler of release 2.1, kept
unchanged as ``tests/cases/checks/bank_line_released.sv``. It must fail, with the failure lines of a
stray fill beat at L and at L+1 and of stray acknowledges of ids 21 and 42, and with no failure in the
cases whose responses must be taken. Both targets are in ``make checks`` and ``make checks-fail``, and CI
runs them after the flow checks. A run takes 0.3 s in the simulator and 3 s through make.

====================  ===============  ========  ========================================
Line handler          Cases passed     Failures  Last line
====================  ===============  ========  ========================================
Release 2.1           100 of 202       318       ``BENCH FAIL 318 failures in 202 cases``
Current               202 of 202       0         ``BENCH PASS``
====================  ===============  ========  ========================================

On release 2.1 every stray case fails and every other case passes. A stray fill beat is written to data
array 3 and ends the fill, and a stray acknowledge releases its id at once::

  BENCH FAIL fill stray beat at L, poll, gap 0: data write 0 is beat 3 index 193 data 62d2538f864676b123b764f1267e0f18 at edge 308, not beat 0 index 193 data 5ae93d2781179b6382b4313e2a54fda0 at edge 310 (edge 325)
  BENCH FAIL ack 21 stray at L: id 21 released at edge 3337, before its acknowledge at edge 3359 (edge 3371)

We also ran the bench on two altered copies of the current handler, outside the repository. One drops an
acknowledge of any id at L and L+1, the other drops fill beats at L+2 as well. Both failed, in the
other-id cases (192 failures) and in the fill cases without gaps (15 failures).

Results
~~~~~~~

Run V1 checked the folded sources of release 1.3 with the source checks on commit 354e233 (lock, design,
bench, coverage, mutants of the sign-off command), at each level with its own design description. Every
source file that the three reports list is the file of commit 354e233. All five checks passed at every
level. The layout checks were not part of the run, so each report ends partial.

==============  ==========  ==========  ==========  ========  ========  ============
Level           Bench runs  Lines       Branches    Drawn     Control   Twelve runs
==============  ==========  ==========  ==========  ========  ========  ============
``riu_bank``    12 of 12    301 of 301  144 of 146  30 of 30  20 of 20  5.2 s
``riu_fabric``  12 of 12    289 of 289  130 of 130  30 of 30  20 of 20  5.5 s
``riu_top``     12 of 12    685 of 685  322 of 324  30 of 30  20 of 20  4.4 s
==============  ==========  ==========  ==========  ========  ========  ============

The times are those of sign-off's simulator for the twelve runs together. The bank's runs have
``test=config`` where the fabric and the top run ``test=config,cache_error``. The two branches missed at
the bank and at the top are the same, the ``else`` of lines 196 and 207 of ``bank_line``. At the top two
further mutants were proved equivalent, and two control mutants on the chip enables of a bank's data
and tag arrays were set aside by rule and redrawn. The bench figures at every level are those of the
table under "Runs".

No mutant of V1 landed in the cache error register, the ``STATUS`` read or ``ID``. The fabric's eight
other mutants in ``fab_config`` were all caught by the ``config,cache_error`` run. At the top three were
caught and the fourth is one of the two proved equivalent. The sources under ``rtl`` and ``tb`` at
commit 354e233 are identical to the patched copy that the runs of release 1.2 read at commit cea44bd,
so run B5 below still covers the cache error code.

Release 2.0
~~~~~~~~~~~

Release 2.0 changed neither RTL nor bench; its design descriptions give the clock at 0.909 ns, so the
bench runs its twelve tests at the grade's clock. The sign-off runs of S11 (commit ff9947f) and of the
release build S12 (commit ae64866) ran the bench, coverage and mutants at each level with that clock and
passed them, with the figures of V1:

==============  ==========  ==========  ==========  ========  ========
Level           Bench runs  Lines       Branches    Drawn     Control
==============  ==========  ==========  ==========  ========  ========
``riu_bank``    12 of 12    301 of 301  144 of 146  30 of 30  20 of 20
``riu_fabric``  12 of 12    289 of 289  130 of 130  30 of 30  20 of 20
``riu_top``     12 of 12    685 of 685  322 of 324  30 of 30  20 of 20
==============  ==========  ==========  ==========  ========  ========

The bench figures are unchanged in cycles: 2,000 increments per 1,000 cycles, a poll hit in 11 cycles and
MBIST in 5,153 cycles. At the top two further mutants were proved equivalent and two control mutants
set aside by rule and redrawn, as in V1. CI ran the same source checks of the three levels.

Release 1.2
~~~~~~~~~~~

In release 1.2 the change was a patch on a copy of the sources, and the runs used the fabric's and the
top's ECO sign-off configurations, at commit cea44bd. Runs B3 and B4 (bench, coverage and mutants) gave
the same figures as V1 at the fabric and at the top, 5.6 s and 4.5 s for the twelve runs.

Run B6 (commit cea44bd) ran ``test=cache_error`` on the release 1.1 RTL with only the bench change. It
failed as it must, first on ``ID`` and then on ``STATUS`` bit 3 after the first dropped fill beat::

  BENCH FAIL cache error after reset: tag 014 (from cache error after reset): expected op 5 status 0 data 0000000052495502, seen op 5 status 0 data 0000000052495501 (cycle 92)
  BENCH FAIL cache error set by a fill beat dropped by bank 0: STATUS bit 3 reads 0 after a fill beat dropped by bank 0, expected 1 (cycle 421)

and the run ended with ``BENCH FAIL 136 failures in test cache_error``.

Neither draw of B3 and B4 put a mutant in the cache error code either, so we drew six more at the
fabric in run B5 (the mutant check with seeds 1 to 6). Three of them landed there and all three were
caught: the lost reset of the cache error register (seed 2), the ``STATUS`` case item stuck at a match
(seed 3) and the ``ID`` case item stuck at a match (seed 5).

========  ===========  ==========  ===================================================================
Seed      All          Control     Survivors
========  ===========  ==========  ===================================================================
1         26 of 30     18 of 20    buffer room (3), bit 13 of an error counter's next value, the saturation
                                   compare of ``ERR_CACHE2``, an egress RAM's test read enable
2         28 of 30     20 of 20    an egress RAM's test mode, bit 41 of an ingress MBIST compare
3         29 of 30     20 of 20    the checkerboard term of the egress MBIST expected word
4         29 of 30     20 of 20    the dispatch's credit check
5         29 of 30     19 of 20    the dispatch's request valid, bit 26 of ``ERR_CACHE0``
6         27 of 30     20 of 20    buffer room (2), the dispatch's credit check
========  ===========  ==========  ===================================================================

Seed 2 first ran at commit 0bd0c19 (run D1), where ``ERR_CACHE3``'s clock gate with its clock inverted
also survived. That counter then takes an error half a cycle early, which a read of the counter in the
error's own cycle shows and ``STATUS`` does not. The sweep now reads the counter in slot 0 as well, and
B5 catches it.

The survivors of the counters need 2\ :sup:`13`, 2\ :sup:`26` or 2\ :sup:`32` errors in one counter,
which no run can give within sign-off's time. The others are in release 1.1 logic that the change does
not touch (buffer room, MBIST compares, the dispatch), and we left them.

Own checks
----------

The project's own scripts cover what sign-off does not measure: a four-state simulation in which no
control output is unknown after reset, SRAM path slack at SS on the final layout with propagated clocks,
flat timing across the levels, the IR-drop split, the SLVT share and the line handler's unit testbench
(``make checks``). Each was seen to fail on a bad input kept under ``tests/cases/checks``; the SRAM check
has two, a late clock on the bank's placement and, on its final layout, a delay on the cell that drives
one data array's clock pin, which only a check on the clock tree sees. CI's flow checks fail on a
constraint that matches nothing and on any unconstrained endpoint, one included; ``make
flow-checks-fail`` shows both on the bank's stitched placement (``tests/cases/flow``). The protocol and
pipeline models run outside CI (``make model``).

The four-state simulation runs the RTL of the top's design description. The layout checks, the scan
shift and the connection maps take the fabric's final netlist, database and DEF from ``FABRIC_BUILD``
(``build/riu_fabric``) and the parasitics and IR reports of each level from the sign-off run that
``SIGNOFF_DIR_LEVEL`` names (``build/signoff/LEVEL``).

Scan shift
~~~~~~~~~~

``make scan-shift`` shifts a random pattern through every scan chain of the final netlists, one level at
a time, and the top together with its partitions' netlists, the fabric's from ``FABRIC_BUILD``.
Combinational cells use the kit's models. The scan flops and clock gates have models of their own that
update after every clock edge has arrived, because the run has no delays and the clock tree would
otherwise race the data.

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
(``tests/cases/checks/spef_cut_nets.txt``): one inside the bank (in release 2.2 a buffer's net), and the bank's half of
``req_credit``, which the timer does not report and the pin check does.

Weaknesses
----------

- The bench cannot see release timing inside a bank. The R3 sweep is placed from the page writes seen on
  the cache port, and an increment that did not wait is caught only through the order of its response.
- The specification gives only a lower bound from an acknowledge to the response of an increment that
  waited on it, so the early-free case checks that no younger write holds an increment, not a time.
- Error counters are read only while the unit is quiet, and saturation is checked only in the reference
  model's self-test.
- The ``cache_error`` sweep of an error across a clear rests on the model's two latencies, from a dropped
  response to its counter and from a flit to its configuration request. A change of either pipeline
  fails the sweep even where the rule for the clear still holds. Errors meet reads and clears only on an
  idle fabric.
- ``STATUS`` bit 3 at a saturated counter is checked only in the reference model's self-test.
- The response window is tested at the unit level only. The bank's ``ERR_CACHE`` counter and ``STATUS``
  bit 3 in the fabric are not in the unit testbench, and the top-level testbench, held equal to the
  specification's copy, has no such case. A dropped response is seen only as the ``cache_error`` pulse.
- A stray response at L is placed from the latency from ``miss`` to the load edge that the unit bench
  measures on its first requests. A change of that latency fails the check on the planned edge until the
  bench is changed with it.
- No stray response meets a write-back, a handler with other work pending, or a second response in the
  window. The make targets run one seed.
- Latency is measured only on an idle unit.
- The ``workload`` streams hold increments without return only, so the rate of increments with return,
  which the Interface specification gives under "Throughput", is not measured.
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
