Fergus-RIU specification
========================

Fergus-RIU is the remote increment unit beside one memory-side cache group of
the training accelerator. Remote increments from other accelerators arrive
over the scale-out fabric and are applied here to 64-bit counters held in the
unit's own counter lines. Page writes pass through to the cache slices, and
an increment to a page with writes in flight waits until the cache has
acknowledged them. Cores poll completion flags, and a poll that hits is
answered from the counter lines.

The unit is built in ASAP7 for a 1.0 GHz core clock. It has about 124,000
cells and 28 SRAMs as placed, in three levels:

==============  ==========================  ===========  ========================
Level           Instances                   Cells        SRAMs
==============  ==========================  ===========  ========================
``riu_top``     one, with the top logic     10,000       none
``riu_fabric``  ``u_fabric``                18,000       8 ``fakeregfile_64x64``
``riu_bank``    ``u_bank0`` to ``u_bank3``  24,000 each  4 ``fakeram_256x128``,
                                                         1 ``fakeram7_256x34``
==============  ==========================  ===========  ========================

Cell counts are estimates until the first synthesis. The ports, request
formats, registers and ordering rules seen from outside are given in the
Interface document, and what the chip must provide in the Integration notes.

There is one clock, ``clk``, and three modes:

=========  ========  =====================================================
Mode       Period    Use
=========  ========  =====================================================
func       1.000 ns  Normal operation
mbist      1.000 ns  MBIST run at the full core clock
shift      10.0 ns   Scan shift, SRAMs as black boxes
=========  ========  =====================================================

Units
-----

Fabric partition:

* ``fab_ingress``: input register at the link pins, the 64-flit ingress
  buffer with a bypass when empty, and the link credits.
* ``fab_dispatch``: splits each flit into two request lanes, decodes the
  bank, keeps a request credit count for each bank, gives every page write a
  write id and keeps the free list of ids.
* ``fab_config``: the configuration registers and error counters and their
  responses, and the responses to unknown opcodes.
* ``fab_egress``: takes the two response lanes and the configuration
  responses, packs two responses to a flit, and holds the 64-flit egress
  buffer with a bypass when empty and the egress credit count.
* ``fab_buffer`` and the ``riu_regfile_64x64`` wrappers with their MBIST
  collars, four macros side by side for each buffer.

Top logic:

* ``riu_xbar`` (``u_xbar``): the request station at the spine's west end. It
  registers both lanes, each with a four-bit bank mask (all four bits for a
  page write), and drives them east along the spine.
* ``riu_merge`` (``u_merge``): the response merge at the same place. It has a
  four-entry buffer for each bank, returns response credits to the banks and
  puts up to two responses a cycle on the two response lanes.
* ``riu_station``: the register stage for the credit, release, error and
  MBIST buses, and for any station that placement adds on a long bus.
* ``riu_mbist`` (``u_mbist``): the MBIST controller.
* The reset distribution register and the ties of ``bank_index``.

Bank partition:

* ``bank_queue``: input register at the pins and a 16-entry queue that takes
  a request from each lane in the same cycle, in lane order, and returns a
  request credit for each freed entry.
* ``bank_pending``: the pending table of 32 entries, indexed by write id, each
  with a valid bit and the 36-bit page.
* ``bank_pipe``: issue, tag compare, hit select, the 64-bit add with
  forwarding, the array writes and the response.
* ``bank_line``: miss handling, the 512-bit write-back and fill buffers, and
  the cache port.
* ``bank_mbist`` and the ``riu_sram_256x128`` and ``riu_sram_256x34``
  wrappers with their collars.

SRAMs and clock gates sit behind wrappers (``riu_sram_256x128``,
``riu_sram_256x34``, ``riu_regfile_64x64`` and ``riu_clock_gate``). There is
no synchronizer, because every interface is synchronous to ``clk``.

Every partition port is registered next to its pin, inside the partition, and
no combinational path crosses a partition boundary.

Request path
------------

A flit enters the fabric input register and goes through the ingress buffer,
or past it when the buffer is empty. The dispatch takes a whole flit in one
cycle once every bank that it targets has enough request credit (two for two
requests to one bank) and enough write ids are free for its page writes.
Configuration and unknown-opcode slots go to ``fab_config``, and their lane
is sent empty.

The two lanes run from the fabric's lane registers to the crossbar station
and from there along the spine to all four banks. Each bank's input register
keeps the lane entries whose mask bit is its own, lane 0 first. The lanes
never stall, because the dispatch sends only into credit, so a request
reaches every bank it targets in the same cycle, a fixed time after dispatch.

A bank sends at most one response a cycle to the merge, which buffers four
per bank and passes them on two response lanes to the fabric. The egress
packs the responses of one cycle into one flit, with a configuration response
filling a free slot, and sends it on the link out.

Bank pipeline
-------------

The counter store of a bank holds 256 lines of 64 bytes, direct mapped. A
line is split over the four data arrays at its line index, 128 bits (two
counters) in each. The tag array holds a 32-bit tag with valid and dirty
bits. After reset, and again after an MBIST run, the bank writes every tag
word invalid (256 cycles) before it returns its first request credit.

A bank applies one increment every two cycles. Even cycles read the arrays
and odd cycles write them.

=======  =====================================================================
Stage    Work
=======  =====================================================================
issue    The queue head, if its wait set is empty, sends its address to the
         tag array and one data array
read     Tag compare and hit select into the 128-bit data register
         (single-cycle path)
add      Forwarding select and 64-bit add into the sum register
         (single-cycle path)
write    The 128-bit word with the new counter, and the tag word if the line
         turns dirty, written in the next odd cycle
=======  =====================================================================

The arrays have no write mask, so every write replaces a whole 128-bit word.
Forwarding therefore works on words. When an older operation (an increment
or a page-write hit) to the same word (bank, index and array) has not yet
written the array, the forwarding select takes that operation's merged word
in place of the read data. The address match is registered at issue, so the
add path gains only a mux select. The response register is loaded through the
same select, so a poll behind an increment returns the new value. The tag
word is forwarded in the same way, so an operation that follows the first
write to a line sees the line dirty, and the tag word read is kept in a
34-bit tag register that holds the victim's tag and state for the miss
handler.

A miss stalls the bank. A dirty victim is read whole into the write-back
buffer and sent as four beats, and then the fill is requested. The four fill
beats are collected in the fill buffer and written to the four arrays. The
operation that missed is then issued again and reads the arrays afresh, so
every address match is computed again after a miss and no registered match
survives one.

Ordering of page writes and increments
--------------------------------------

The lines of one page sit in all four banks, so every bank must see every
page write. The dispatch gives a page write a write id and sends it to all
four banks at once.

Each bank writes the id's pending entry with the page when the page write
arrives. In the same cycle it compares every arriving increment against every
entry, including a page write on the older lane of that cycle, and keeps the
set of matching ids with the queued increment. A release clears its entry and
that id's bit in every queued wait set. A release in the same cycle as an
arrival is masked out of that arrival's compare, so every bit of a wait set
names a valid entry. As a result an increment waits exactly for the page
writes dispatched before it.

The owning bank (the bank field of the address) also looks the page write's
line up when it reaches the head of its queue. On a hit it writes the 8 bytes
into the counter line and releases the id at once. On a miss it sends the
write on its cache port with the id, and releases the id when the
acknowledge returns. It does not fetch the line for a page write.

A release goes from the owning bank through one top station to every bank,
the owner included, and to the dispatch, all with the same latency. Because
the page write reached every bank in one cycle and its release leaves the
owner later, a release can never overtake its page write at a far bank. The
dispatch puts the id back on the free list in the cycle after its release
pin register, when every bank has seen the release too.

An increment or increment with return waits at the head of its bank while its
wait set is not empty. The bank is in order, so what follows it in that bank
waits too, while the other banks go on. Polls and configuration requests
never wait on the pending table. A page write waits in the dispatch while no
write id is free.

Counter lines belong to this unit. A page write that hits a line updates the
line, and the slice's copy is stale until the line is written back. The slice
must handle the requests of one port in order for the same line, so a fill
that follows a write-back or a page write of the same line sees its data.

Protocol models
~~~~~~~~~~~~~~~

The protocol and the bank pipeline are model-checked, and ``make model`` runs
both models:

* The message model holds the dispatch, the lanes, the banks' queues and
  pending tables, the cache ports with an in-order slice, and the releases.
  A message that a state does not expect is an error.
* The pipeline model follows the bank cycle by cycle with all its tables:
  queue, wait sets, pending table, issue, data and sum registers, word
  forwarding, the tag register and the miss handler, with only the stalls
  and bypasses stated above.

Both check that every increment is applied exactly once, across evictions
too, that an increment is applied only after the acknowledges of the page
writes dispatched before it, that a poll returns the value due in request
order, that every wait-set bit names a valid entry, and that the unit
drains. They are built at the smallest size at which requests
collide: two banks, two write ids, and two pages, of which the second has a
line at the same index as a line of the first, so that lines are evicted. Two
of the counters share one array word.

The models leave out the following, which we judged not to change the
properties:

* Queues of two entries rather than 16, and counter values modulo 4.
* A request budget of four per run, to keep the state space small.
* In the pipeline model, a request credit counts as returned in the cycle
  that its entry frees, which allows more traffic than the real credit loop.
* Configuration requests, MBIST and the link buffers, which do not touch the
  counter lines.

The message model writes a request into the queues of all its banks in one
step, which stands for lanes of equal latency to every bank, and its slice
serves each port in order, as the Integration notes require of the chip.

The models also carry switches, off in the checked runs, that put back a
fault: a write id freed before every bank has seen its release, an arrival
compare that a release of the same cycle does not mask, and forwarding
matched on the counter instead of the word. With a switch on, the model must
find the fault, which shows that the properties can fail. The directed tests
for these cases are listed in the Design review.

MBIST
-----

``riu_mbist`` runs March C- on all 28 macros at once, with two data
backgrounds, solid and checkerboard. For bit i of the word at address a the
written and expected value is the background XOR the element's invert bit,
where the solid background is 0 and the checkerboard is (i XOR a) AND 1.
Each address takes ten operations per background, up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), with a read and the following
write of one address in consecutive cycles. Addresses run from 0 to 255, and
a 64-word array acts only when the upper two address bits are zero.

The controller drives ``mbist_run``, ``mbist_we``, ``mbist_re``,
``mbist_addr``, ``mbist_invert`` and ``mbist_checker`` through the top's
stations to every partition. A collar in each partition drives the SRAM
inputs through a mux and compares the read data in the functional register
that the data goes to anyway:

* the 512-bit write-back buffer for the four data arrays of a bank, all four
  at once,
* the 34-bit tag register for the tag array,
* the flit registers after the ingress and egress buffers in the fabric.

The bank's data register is never a compare point, so the single-cycle read
path carries no test logic. Each macro has a sticky fail flag, cleared only
by reset. The flags return through a station to the controller, which drives
``bist_done`` and ``bist_fail`` and holds the 28-bit result for the
``MBIST_RESULT`` register.

``bist_start`` is sampled once, at the eighth edge after the top's reset
register releases, which is before any credit is returned. ``mbist_run`` is
high from reset. It falls at that sample when ``bist_start`` is low, or at the
end of the run. No partition returns any credit while ``mbist_run`` is high
at its pins, so a run can never meet traffic, and the initial credits are
returned exactly once after each reset. After the run each bank writes every
tag word invalid again, because March C- leaves pattern data in the tag
arrays that would otherwise hit.

Scan
----

Every flop is a scan flop (``SDFH``, whose output inverts, so a chain with an
odd number of flops inverts), with a synchronous reset because the kit's scan
flops have no asynchronous one. Scan flops are swapped in after the
floorplan and chains are stitched by placement after a first global
placement. The scan outputs are tied low in the RTL until then.

Chains hold at most 300 flops and end on the partition edge nearest the test
ports. In a bank this is the west end of its spine edge, in the fabric
partition its south end next to the corridor. Each partition's chains have
their own ``scan_in`` and ``scan_out`` bits, listed in the Integration notes:

=======  ======  ================  ============================
Level    Chains  Flops at most     Flops (est.)
=======  ======  ================  ============================
Bank     24      7,200             about 6,000
Fabric   16      4,800             about 3,000
Top      8       2,400             about 2,000
=======  ======  ================  ============================

The flop counts are estimates until the first synthesis. ``test_mode`` holds
every SRAM chip enable and write enable low in shift and capture, so the SRAMs
are black boxes. Test muxes sit on SRAM inputs only, and read data goes
straight to its functional capture flop.

Clock gating
------------

Clock gates are ``ICGx1`` cells behind ``riu_clock_gate``. We gate each wide
register that loads on an enable: the flit and lane registers, queue and
pending entries, pipeline registers, line buffers, configuration entries and
station registers. The gate's test enable is ``scan_en``, so every gate is
open in shift.

Clocking and reset
------------------

``clk`` enters at the south-west corridor. The top builds a trunk from there
to the spine's west end and along the spine. Each bank's clock pin is at the
centre of its spine edge, and the fabric partition's at the centre of its
east edge. The top balances its own flops, mostly the stations at the spine's
west end, against the partitions' insertion delay, and flat timing across
both levels confirms it. Setup uncertainty is 30 ps and hold uncertainty
8 ps, with 5% on-chip variation on cells and nets.

``rst_n`` is active low and synchronous. It passes one distribution register
in the top, which the top logic uses, and one pin register inside each
partition, which drives the synchronous reset of every flop that needs one.
A flop is out of reset by the third edge after ``rst_n`` is sampled high.
Data registers whose valid bit is reset carry no reset of their own.

The minimum reset length is 8 cycles. The reset needs three edges to reach
every flop, and no pipeline must be drained because every valid bit, credit
count and state register is reset directly. The rest of the 8 cycles is for
the partners, which share ``rst_n``. A partner returns its first credit no
earlier than the eighth edge after ``rst_n`` is sampled high, by which time
every credit counter in the unit has left reset. There is one reset domain,
so no reset of the unit can happen without its partners.

Floorplan
---------

The die is about 458 x 286 um, 1.6:1 (estimate, derived below from the
partition outlines and the spine height, and fixed at RTL freeze from the
measured areas). The sketch below is the plan, not the result of a run.

::

   west                                                                  east
   +--------+--------+----------------------+----+----------------------+
   |        |        | bank 0 (R0)          |    | bank 1 (R0)          |
   | fabric |        | 156 x 120 um         |<=12| 156 x 120 um         |
   | 36 um  |  top   +----------------------+----+----------------------+
   | wide   |  logic | spine, 46 um tall                                |
   |        |  xbar  +----------------------+----+----------------------+
   |        |  merge | bank 2 (MX)          |    | bank 3 (MX)          |
   +--------+        | 156 x 120 um         |<=12| 156 x 120 um         |
   |corridor|        |                      |    |                      |
   +--------+--------+----------------------+----+----------------------+

The cache pins of banks 0 and 1 are on the north edge and those of banks 2
and 3 on the south edge, each above or below its own bank.

* The west column is about 134 um wide. The outline, not the logic, sets its
  width. It holds the fabric partition at the die's west edge, then the
  crossbar station, the merge, the other stations, the MBIST controller and
  the clock and reset roots, and its spare area is filled with decap.
* The fabric partition runs from the die's north edge down to a corridor of
  about 20 um at the die's south-west, which the top owns. The clock, reset,
  scan, ``test_mode`` and BIST pins sit on the west edge in that corridor and
  run east to the top logic in it. The top cannot cross a partition below M7,
  and M7 runs north to south, so a full-height fabric partition would cut
  these pins off. The fabric's eight macros stand in one column, about 256 um
  with their halos.
* The spine runs east from the top logic between the two rows of banks.
  Banks 0 and 1 are on the north side in R0, and banks 2 and 3 on the south
  side mirrored about the x axis (MX). Every bank has its cache pins on its
  north edge, which faces the die edge after mirroring, and its lane,
  response, release, MBIST, scan and clock pins on the spine edge.
* The spine pins of a bank lie in the west 80% of its spine edge, with scan
  and test at the west corner. The plain channels between banks 0 and 1 and
  between banks 2 and 3 are at most 12 um.
* Each bank keeps its five macros in one row at its east end, about 76 um
  wide and 84 um tall, with the tag array at the row's west end and the data
  arrays in two pairs whose pin edges face a shared channel. The logic fills
  the rest of the bank, with the queue, pending table, issue, tag compare and
  adder toward the spine and the row, and the line buffers toward the cache
  edge.

Partitions route on M1 to M6, so nothing of the top can cross a bank east to
west, and every east-west bus of the top runs in the spine on M4 and M6. M7
runs north to south, and the top keeps every third M7 track free across the
outline for the chip's buses.

Power grid
----------

The partitions have M1 and M2 rails with M5 and M6 straps, and their power
pins on M6. The top has the same grid below M7 in its own regions (the west
column, the corridor, the spine and the channels), and M8 and M9 straps over
the whole outline, with vias down to the partition pins placed off the
reserved M7 tracks. The M8 and M9 straps are widened over the fabric
partition and the macro rows.

The static IR-drop limit of 2% per rail is shared, with 1.6% for the top and
0.4% for each partition. Most of the drop is in the top's M8 and M9, because the
macro power is dense. A bank's macro row draws 18 mW (four 4 mW and one 2 mW
macro, active every cycle) in about 76 x 84 um, which is 2.8 W/mm\ :sup:`2`
before any logic power. The top's drop is analysed with pad-sized feed points
on M9 at a 50 um pitch for each rail, standing for the chip's bumps, and with
the partitions' load: their SRAM power at the macro rows and their logic
power. The Integration notes state both assumptions for the chip.

Sizes and margins
-----------------

The figures below are marked (est.) where they rest on estimates. The area
figures will be replaced by the measured ones after the first synthesis, and
the wire lengths after the top's first global route.

Latency of a poll that hits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edges are counted from the one that loads the poll's flit into the
fabric input register.

====  ========================================================================
Edge  Register
====  ========================================================================
1     Fabric input register
2     Lane registers, through the dispatch (ingress buffer bypassed)
3     Crossbar station at the spine's west end
4     Bank input register at the pins
5     Bank queue, with the wait-set compare
6     Issue (the arrays sample the read address from the queue head)
7     Data register
8     Bank response register at the pins, through the forwarding select
9     Merge station at the spine's west end (merge buffer bypassed)
10    Fabric response register
11    Egress output register (egress buffer bypassed), seen on
      ``fab_out_valid``
====  ========================================================================

Every bank answers in 11 cycles, since the lanes and the response buses
reach all banks without a station. Waiting for the read slot adds at most one
cycle, so the worst case is 12. The specification allows 14, so placement may
add one station on the far banks' buses each way, and no more. The longest
spine run, from the crossbar station to a far bank's lane pins, is about 300 um
(est.) and needs about 150 ps with repeaters, so no station is planned.

Bank queue depth
~~~~~~~~~~~~~~~~

The request credit loop of a bank has eight registers:

#. bank credit output register
#. top station
#. fabric pin register
#. dispatch credit count
#. lane register
#. crossbar station
#. bank input register
#. queue write

An entry that frees in one cycle can therefore hold a new request eight
cycles later. The dispatch can send two requests a cycle to one bank, one on
each lane, so up to 2 x 8 = 16 requests are in flight on credits that the
bank has already returned. A queue of 16 entries covers the whole loop at
that rate, and the dispatch is then held up only by a bank that is really
behind, never by the loop. The case that needs it is a stream of consecutive
counters, which sends the eight increments of one line to one bank in four
cycles. With evenly spread traffic a bank takes half a request a cycle and
uses only four entries of the loop.

If placement adds a station each way on a far bank's buses, its loop grows to
ten registers. At the start of each burst of a consecutive-counter stream the
dispatch then still holds at least 11 credits (16 less the five entries freed
in the last ten cycles), which covers the burst of eight.

Spine height
~~~~~~~~~~~~

We count the wires that cross the spine's west end, where every bus to every
bank passes, from the partition port lists:

================================================  =====  ======  =====
Group                                             Width  Copies  Wires
================================================  =====  ======  =====
Request lanes (valid, mask, op, tag, address,     136    2       272
data, write id)
Bank responses (valid, op, tag, status, data)     85     4       340
Request credits from the banks                    1      4       4
Response credits to the banks                     1      4       4
Releases from the banks (valid, id)               7      4       28
Releases to the banks, shared (4 valid, 4 ids)    28     1       28
Cache errors                                      1      4       4
MBIST bus, shared                                 13     1       13
MBIST fail flags                                  5      4       20
Bank scan chains (24 in, 24 out)                  48     4       192
Reset, scan enable and test mode, shared          3      1       3
Total                                                            908
================================================  =====  ======  =====

The clock runs on its own tree, and the ``bank_index`` ties sit next to each
bank, so neither is counted.

The spine runs east-west on M4 and M6. M4 has a 48 nm pitch, 20.8 tracks per
um, and M6 a 64 nm pitch, 15.6 tracks per um, of which the power straps
take about 15%, leaving 13.3. The global router derates capacity by a quarter
on this kit, so we count on 25.6 usable tracks per um. With 30% margin the
908 wires need 1,180 tracks, which makes the spine 46 um tall (est.).

Pending table
~~~~~~~~~~~~~

A write id is held from dispatch until the dispatch sees its release. For a
page write that misses, that is about 12 cycles inside the unit (seven from
the lane register to the cache port, five from the acknowledge back to the
free list) plus the slice's acknowledge latency A. Every page write takes a
queue entry in all four banks, and a bank frees at most one entry a cycle, so
at most one page write a cycle can enter. The ids in flight are the page
write rate times (12 + A).

=======  ==============================  ===============================
Entries  Largest A at one page write     Largest A at one page write
         per cycle                       every two cycles
=======  ==============================  ===============================
16       4                               20
32       20                              52
48       36                              84
=======  ==============================  ===============================

We plan 32 entries (the accepted range is 16 to 48). They keep page writes at
the full rate against an acknowledge latency of 20 cycles, and at half that
rate up to 52 cycles. A slower slice only slows page writes, which then wait
for an id in the dispatch, and never slows increments to other pages. Each
entry costs about 170 cells (est.), for its page, its two compares with the
two lanes and its bit in the 16 queued wait sets. So 32 entries are about
5,400 cells per bank, and going to 16 or to 48 moves the unit by about 11,000
cells either way.

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization is counted as sign-off counts it, cells, taps and macros over the
core. Cells are counted at the size of the scan flops that replace the flops,
and at 0.17 um\ :sup:`2` per cell on average (est.).

========  =======  ==========  =====  ============  ===========  ===========
Level     Cells    Cell area   Taps   Macro area    Utilization  Core
========  =======  ==========  =====  ============  ===========  ===========
Bank      24,000   4,080       60     5,993         54%          18,700
Fabric    18,000   3,060       30     1,873         52%          9,500
========  =======  ==========  =====  ============  ===========  ===========

Areas are in um\ :sup:`2`. The bank's macros are four ``fakeram_256x128`` of
16.72 x 84 um and one ``fakeram7_256x34`` of 8.93 x 42 um. The fabric's are
eight ``fakeregfile_64x64`` of 8.36 x 28 um.

* The bank is about 156 x 120 um, 1.3:1, which is the most that we accept as
  near square. Its macro row of 76 x 84 um leaves bands of about 18 um above
  and below it and about 75 um of width for the logic.
* The fabric partition is about 36 x 266 um, set by the die height less the
  corridor.
* The top logic (10,000 cells, about 1,700 um\ :sup:`2`) fits in the spine
  and the west column.

The die height is two banks and the spine, 120 + 46 + 120 = 286 um, and 1.6:1
makes it about 458 um wide. Two banks and a channel take 156 + 12 + 156 =
324 um, which leaves the west column about 134 um. The corridor carries 247
wires (``clk``, ``rst_n``, ``scan_en``, ``test_mode``, 240 scan bits and three
BIST pins), which need about 13 um of tracks with 30% margin, and we keep
20 um for it and its pins.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered next to its pin, so the partition's side
of a port path is short: a buffer and the register's setup on an input, the
register's clock-to-output and a buffer on an output, about 60 to 90 ps
(est.). The top's side carries the long wires, so we give the top most of the
cycle. One set of budgets serves all four banks, taken from the far banks,
whose pins are furthest from the stations.

The top's side of the longest spine path ends at the far bank's release
pins, about 330 um of wire from the stations at the spine's west end. With
60 ps clock-to-output of the station, 165 ps of repeated wire at about 50 ps
per 100 um and 30 ps of clock skew between the top and the bank's clock pin,
that is about 255 ps (est.). The fabric's spine-side pins are at most about
150 um from the stations, about 170 ps (est.).

===========================================  ========  =========  ==========
Ports (func and mbist)                       Input     Output     Partition
                                                                  keeps
===========================================  ========  =========  ==========
Bank spine ports (lanes, credits, releases,  600 ps    600 ps     370 ps
responses, errors, MBIST, reset)
Fabric spine ports (lanes, credits,          600 ps    600 ps     370 ps
releases, responses, errors, MBIST, reset)
Fabric link ports                            580 ps    530 ps     390 ps,
                                                                  440 ps
Bank cache ports                             400 ps    400 ps     570 ps
Scan and test ports                          500 ps    500 ps     470 ps
===========================================  ========  =========  ==========

* The spine budgets give the top 600 ps, more than twice its estimated
  255 ps, because its wires are not routed yet. The partition keeps
  1,000 - 600 - 30 = 370 ps, four times what its side needs.
* The fabric link ports take the specification's 550 and 500 ps plus 30 ps
  for the top's wire between the west pins and the fabric partition.
* A bank's cache pins face the die edge, and the top's wire to its cache
  pins is a few um long. The bank takes the specification's 400 ps unchanged,
  and flat timing covers the few picoseconds of top wire from its margin.
* In shift every port of every level has 50% of the 10 ns period, 5 ns, for
  input and output delay.

The minimum input and output delays are zero. The budgets are estimates
until the top's global route gives the wire lengths, and flat timing across
both levels checks them.

MBIST run length
~~~~~~~~~~~~~~~~

A 256-word array takes 10 x 256 = 2,560 cycles per background, and two
backgrounds take 5,120. The 64-word arrays run in step with the others,
acting only on the first 64 addresses. With a 32-cycle drain, which covers
the bus stations, the partition pin registers, the collar and capture stages
and the return of the fail flags, ``bist_done`` rises about 5,150 cycles after
``bist_start`` is sampled (est.), against the specification's 20,000. Testing the data arrays one at a time would have
taken about 25,600 cycles, which is why all four compare at once in the
write-back buffer.
