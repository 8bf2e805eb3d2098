Fergus-RIU specification
========================

Fergus-RIU is the remote increment unit beside one memory-side cache group of
the training accelerator. Remote increments from other accelerators arrive
over the scale-out fabric and are applied here to 64-bit counters held in the
unit's own counter lines. Page writes pass through to the cache slices, and
an increment to a page with writes in flight waits until the cache has
acknowledged them. Cores poll completion flags, and a poll that hits is
answered from the counter lines.

The unit is built in ASAP7 for a 1.1 GHz core clock (release 2.0; release 1.3 is the
1.0 GHz part, see "Speed grades"). It has about 111,000
cells and 28 SRAMs after synthesis, in three levels:

==============  ==========================  ===========  ===========  ========================
Level           Instances                   Cells        Plan         SRAMs
==============  ==========================  ===========  ===========  ========================
``riu_top``     one, with the top logic     4,643        10,000       none
``riu_fabric``  ``u_fabric``                9,087        18,000       8 ``fakeregfile_64x64``
``riu_bank``    ``u_bank0`` to ``u_bank3``  24,287 each  24,000 each  4 ``fakeram_256x128``,
                                                                      1 ``fakeram7_256x34``
==============  ==========================  ===========  ===========  ========================

The cell counts are those of the trial synthesis (SS corner, LVT and RVT
cells, no SLVT) with 48 pending entries per bank. The banks came out close to
the plan, but the fabric partition and the top logic are about half their
estimates, and the unit as a whole is about 13,000 cells under the 124,000
planned. No setting of the pending table closes that gap, because it changes
only the banks (see "Pending table"). The ports, request formats, registers
and ordering rules seen from outside are given in the Interface document, and
what the chip must provide in the Integration notes.

There is one clock, ``clk``, and three modes:

=========  ========  =====================================================
Mode       Period    Use
=========  ========  =====================================================
func       0.909 ns  Normal operation, the 1.1 GHz grade (see "Speed grades")
mbist      0.909 ns  MBIST run at the full core clock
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
  responses, and the responses to unknown opcodes. A cache error register
  beside the counters gives ``STATUS`` bit 3, and ``ID`` reads revision 2.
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
  puts up to two responses a cycle on the two response lanes. Lane 1 carries a
  response only beside one on lane 0 in the same cycle.
* ``riu_station``: the register stage for the credit, release, error and
  MBIST buses, and for any station that placement adds on a long bus.
* ``riu_mbist`` (``u_mbist``): the MBIST controller.
* The reset distribution register and the ties of ``bank_index``.

Bank partition:

* ``bank_queue``: input register at the pins and a 16-entry queue that takes
  a request from each lane in the same cycle, in lane order, and returns a
  request credit for each freed entry.
* ``bank_pending``: the pending table of 48 entries, indexed by write id, each
  with a valid bit and the 36-bit page.
* ``bank_pipe``: issue, tag compare, hit select, the 64-bit add with
  forwarding, the array writes and the response.
* ``bank_line``: miss handling, the 512-bit write-back buffer and the cache
  port. There is no fill buffer (see "Bank pipeline").
* ``bank_mbist`` and the ``riu_sram_256x128`` and ``riu_sram_256x34``
  wrappers with their collars.

SRAMs and clock gates sit behind wrappers (``riu_sram_256x128``,
``riu_sram_256x34``, ``riu_regfile_64x64`` and ``riu_clock_gate``). There is
no synchronizer, because every interface is synchronous to ``clk``.

Every partition port is registered next to its pin, inside the partition, and
no combinational path crosses a partition boundary. There are two exceptions
at the unit's own pins, and neither adds a path across a partition:

* ``fab_out_ready`` drives the load enable of the fabric's egress output
  register directly, with no pin register, because a flit held until ready
  must be replaced in the same cycle that the router takes it. It reaches flop
  inputs only.
* ``bist_start`` goes from its pin straight into the MBIST controller in the
  top logic, with no pin register.

Both keep the input budgets of their pins (see "Partition port budgets").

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
per bank and passes them on two response lanes to the fabric. Lane 1 is used
only beside lane 0 in the same cycle. The fabric returns lane credits to the
merge, at most 15 per lane, which is what the merge's four-bit counters
hold. The egress packs the responses of one cycle into one flit, with a
configuration response filling a free slot, and sends it on the link out.

A bank answers every request that reaches it with status OK, since the
error cases (unknown opcodes and configuration requests) are answered by
``fab_config``. The bank response therefore has no status field, and the
egress writes status 0 into each slot that it fills from a response lane.

Bank pipeline
-------------

The counter store of a bank holds 256 lines of 64 bytes, direct mapped. A
line is split over the four data arrays at its line index, 128 bits (two
counters) in each. The tag array holds a 32-bit tag with valid and dirty
bits. After reset, and again after an MBIST run, the bank writes every tag
word invalid (256 cycles) before it returns its first request credit.

A bank applies one increment every two cycles. An operation is issued only
while the read stage is empty and the write stage is not writing, so a read
never meets a write and the arrays alternate between the two, which gives the
same rate as fixed read and write slots. An increment with return or a poll
also needs a response credit from the merge to issue.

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
         turns dirty, written in the cycle after the add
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

On an idle bank a poll takes four edges from the bank input register to the
response register, and one more when it meets a write.

A miss stalls the bank. A dirty victim is read whole into the write-back
buffer and sent as four beats, and then the fill is requested. There is no
fill buffer. Each fill beat is written from the cache response input register
straight into the data array that its beat number names, while the bank is
stalled on the miss. This saves about 520 flops and a cycle against
collecting the line first. The operation that missed is then issued again and
reads the arrays afresh, so every address match is computed again after a
miss and no registered match survives one. A fill takes about 11 cycles
from the miss to the re-issue in the testbench.

The bank RTL carries two assertions, both armed from the first reset: every
bit of a queued wait set names a valid pending entry, and every release
names a valid entry.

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
* A request budget of four per run in the message model and three in the
  pipeline model, to keep the state space small.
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
matched on the counter instead of the word, and a tag word that is not
forwarded. With a switch on, the model must find the fault, which shows that
the properties can fail. The directed tests for these cases are listed in the
Design review.

The message model checks 946k states in 25 s and the pipeline model 635k
states in 130 s, both without an error and with every cover point reached.
Each of the four fault switches is caught. The runs are listed in the
Protocol and pipeline models document.

MBIST
-----

``riu_mbist`` runs March C- on all 28 macros at once, with two data
backgrounds, first solid and then checkerboard. For bit i of the word at
address a the written and expected value is the background XOR the element's
invert bit, where the solid background is 0 and the checkerboard is (i XOR a)
AND 1. Each address takes ten operations per background, up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), with a read and the following
write of one address in consecutive cycles. A read holds the macro's write
enable low, so it never writes the array. Addresses run from 0 to 255, and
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
returned exactly once after each reset. The merge in the top logic returns
its four response credits to each bank right after reset, before
``mbist_run`` falls. This is harmless, because a bank sends no response
during a run and the credits are not returned again. After the run each bank
writes every tag word invalid again, because March C- leaves pattern data in
the tag arrays that would otherwise hit.

Scan
----

Every flop is a scan flop (``SDFH``, whose output inverts, so a chain with an
odd number of flops inverts), with a synchronous reset because the kit's scan
flops have no asynchronous one. Scan flops are swapped in after the
floorplan and chains are stitched by placement after a first global
placement. The scan outputs are tied low in the RTL until then.

Chains hold at most 300 flops and end on the partition edge nearest the test
ports. In a bank this is the west 12% of its spine edge, in the fabric
partition its south end next to the corridor. Each partition's chains have
their own ``scan_in`` and ``scan_out`` bits, listed in the Integration notes:

=======  ======  ======  ==============
Level    Chains  Flops   Chain length
=======  ======  ======  ==============
Bank     24      6,259   260 to 261
Fabric   16      3,124   195 to 196
Top      8       1,959   244 to 245
=======  ======  ======  ==============

The flop counts are those of the trial netlist after the scan swap, and every
chain ends next to its level's scan pins. ``test_mode`` holds every SRAM chip
enable and write enable low in shift and capture, so the SRAMs are black
boxes. Test muxes sit on SRAM inputs only, and read data goes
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

Speed grades
------------

Release 2.0 is the 1.1 GHz speed grade of the unit: the same unit, function,
registers and outline as release 1.3, which stays the signed-off 1.0 GHz part
(commit 51a3e22). The grade closes at a period of 909 ps at SS, 0.63 V,
100 C. The specification's limits keep 1.0 ns as the longest period that
sign-off accepts; each level's sign-off configuration adds the grade as a goal
on the period, at most 0.909 ns.

===================  ===========================================================
Item                 1.1 GHz grade (release 2.0)
===================  ===========================================================
Core clock           909 ps at SS in func and mbist; setup uncertainty 30 ps,
                     hold 8 ps, 5% on-chip variation on cells and nets
Scan shift           100 MHz, as at 1.0 GHz
Chip port delays     fabric in 550 ps, fabric out 500 ps, cache ports 400 ps in
                     and out, unchanged in ps: they are wire flight to the
                     router two tiles away and to the adjacent slices. Test and
                     reset ports keep half the period, 454.5 ps
Function, ID         release 1.3's, ID ``64'h0000_0000_5249_5502``
Bench targets        2 increments per cycle, a poll hit in at most 14 cycles,
                     MBIST of all 28 macros within 20,000 cycles naming a faulty
                     macro, all at the new clock
SRAM paths           at least 25 ps of setup slack at SS in func at 909 ps
SLVT                 at most 35% of cells at each level; LVT unrestricted
IR drop              2% per rail in all (top 1.6%, partitions 0.4%), with
                     4.4 mW per ``fakeram_256x128`` and 2.2 mW per other macro,
                     the energy per cycle at 1.1 GHz
Outline              the die, the unit's pins and the free M7 tracks as
                     released; the partitions' outlines of the RTL freeze
===================  ===========================================================

The macros' power of the specification's limits is that of 1.0 GHz (4.0 mW and
2.0 mW). Sign-off's power and IR analysis of each level adds it to the energy
of the kit's SRAM views, 1.345 pJ on every edge of each clock pin, so in run
S12 its IR analysis carries 7.14 to 7.16 mW a 256x128 macro, 5.12 mW the
256x34 macro and 8.04 to 8.05 mW a register file, more than the grade's
figures. The project's IR split check runs sign-off's IR check once more on
each partition, from a copy of its configuration whose limits give the macros
the grade's 4.4 mW and 2.2 mW, and takes the top's drop 1.1 times, a bound,
since the drop is linear in the currents.

The partitions' port budgets of the grade are derived from the top's side of
each port group on release 1.3's final layouts (Partition budgets document,
"Budgets at 909 ps").

Floorplan
---------

The outlines below are measured in the placement run of the trial netlist
(runs/ table, run P2), at the SS corner with ideal clocks and placement
parasitics. The die is 504.58 x 315.36 um, 1.6:1, and every partition stands
4.32 um inside the die edge. Since run S5 the north, south and west strips
between the die edge and the partitions hold the top's port buffers: the core
reaches 0.54 um from the die on those edges, and every top port but ``clk``
meets one fixed buffer there, in line with its port and its partition pin.

::

   west                                                                    east
   +--------+--------+-----------------------+----+-----------------------+
   | fabric |        | bank 0 (R0)           |    | bank 1 (R0)           |
   | 31.00  |        | 158.98 x 123.12 um    |8.64| 158.98 x 123.12 um    |
   | x      |  top   +-----------------------+----+-----------------------+
   | 246.24 |  logic | spine, 60.48 um tall                               |
   |        |  xbar  +-----------------------+----+-----------------------+
   +--------+  merge | bank 2 (MX)           |    | bank 3 (MX)           |
   |        |  138.4 | 158.98 x 123.12 um    |8.64| 158.98 x 123.12 um    |
   |corridor|  wide  |                       |    |                       |
   +--------+--------+-----------------------+----+-----------------------+

The cache pins of banks 0 and 1 are on the north edge and those of banks 2
and 3 on the south edge, each above or below its own bank.

* The die height is two banks, the spine and the two edge margins. The width
  follows from 1.6:1, and the top logic column takes what the banks and the
  fabric partition leave, 138.4 um. The outline, not the logic, sets its
  width. It holds the crossbar station, the merge, the other stations, the
  MBIST controller and the clock and reset roots, and its spare area is filled
  with decap.
* The fabric partition stands at the north end of the west edge. The top
  keeps a corridor of 17.28 um at the die's south-west for 247 ports
  (``clk``, ``rst_n``, ``scan_en``, ``test_mode``, 240 scan bits and three
  BIST pins), which sit on the west edge there and run east to the top logic.
  The top cannot cross a partition below M7, and M7 runs north to south, so a
  full-height fabric partition would cut these pins off.
* The spine runs east from the top logic between the two rows of banks.
  Banks 0 and 1 are on the north side in R0, and banks 2 and 3 on the south
  side mirrored about the x axis (MX). Every bank has its cache pins on its
  north edge, which faces the die edge after mirroring, and its lane,
  response, release, MBIST, scan and clock pins on the spine edge. The plain
  channel between the two banks of a row is 8.64 um.

Bank partition
~~~~~~~~~~~~~~

The five macros stand in one row at the bank's east end. From west to east
they are the tag array (R0, pins toward the logic), data arrays 0 (MY) and 1
(R0) with their pin edges facing a shared channel, and data arrays 2 (MY) and
3 (R0) around a second channel. Each channel is 10.50 um wide, which is the
2 um halo on each side plus room for five ``BUFx2`` per macro input at a
fifth of its area. Soft blockages keep cells out of the channels and out of
5 um beyond each channel mouth. The logic fills the rest of the bank.

The cache pins are on the north edge and every other pin on the south (spine)
edge. The scan pins take the west 12% of the south edge, and the clock pin
is at its centre.

Fabric partition
~~~~~~~~~~~~~~~~

The eight register files stand in one column at the west edge, mirrored (MY),
with the egress buffer in the south half and the ingress buffer in the north
half. The ``fab_*`` pins are on the west edge, every partition port toward
the top on the east edge, and the scan pins at the south end.

Placement
~~~~~~~~~

The same run gives the following, with overflow counted by the global router
against the capacity derated by a quarter:

==============  ========================  =====================  =========  ===================
Level           Outline (um)              Utilization, after     WNS        Overflow
                                          scan swap / placed
==============  ========================  =====================  =========  ===================
``riu_bank``    158.98 x 123.12 (1.29:1)  54.11% / 55.27%        +69.2 ps   2 tracks on 2 edges
``riu_fabric``  31.00 x 246.24            52.29% / 53.25%        +74.2 ps   none
``riu_top``     504.58 x 315.36 (1.60:1)  57.5% placed, with     +111.3 ps  4 tracks on 4 edges
                                          the partitions
==============  ========================  =====================  =========  ===================

Three settings were chosen at placement:

* Widening the bank's macro channels from 9.20 to 10.50 um took the overflow
  at a channel mouth from 17 tracks to 1.
* A placement density 20 points above the cells' share of the free area took
  the top's overflow from 9 tracks to 0 at that stage, and the bank's WNS
  from +44.2 to +50.5 ps.
* Routability-driven placement was tried and not kept, because it took the
  bank's WNS from +59.5 to +27.5 ps.

The top first placed at -340.7 ps WNS and -60.2 ns TNS. Every failing path
started at ``scan_en`` or ``test_mode``: 500 ps of input delay, about 400 ps
of top wire, and then about 380 ps of setup in the bank's view through its
scan-enable tree. Both ports are held at 0 in func and mbist and are timed at
10 ns in shift, so the flow's constraints drop setup timing from them at the
functional clock. The top then placed at +111.3 ps.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen after the clean build and sign-off of run S2 (Releases,
section "RTL freeze"), and the outline is fixed from the measured areas of that
run:

==============  =====================  ==============  ================================
Level           Outline (um)           Area (um2)      Set by
==============  =====================  ==============  ================================
``riu_top``     504.58 x 315.36        159,124         1.6:1, height from two bank rows
                                                       and the 60.48 um spine
``riu_bank``    158.98 x 123.12        19,574          54% utilization, at most 1.3:1
``riu_fabric``  31.00 x 246.24         7,633           52% utilization, height from the
                                                       column of eight register files
==============  =====================  ==============  ================================

The die height is two bank heights, the spine and the insets (2 x 123.12 +
60.48 + 2 x 4.32 = 315.36 um), and the width follows at 1.6:1. Two banks and
their channel take 326.6 um of it, which leaves the west column for the fabric
strip and the top logic. After freeze, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The first such change
is the removal of the banks' constant response status, whose 64 merge
registers the ``constrained`` check of run S2 found untimed at the top.

Partitions route on M1 to M6, so nothing of the top can cross a bank east to
west, and every east-west bus of the top runs in the spine on M4 and M6. M7
runs north to south, and the top keeps every third M7 track free across the
outline for the chip's buses. Those tracks are removed from the top's track
grid, so no signal wire of the top can use them.

Power grid
----------

The partitions have M1 and M2 rails with M5 and M6 straps, and their power
pins on M6. The top has the same grid below M7 in its own regions (the top
logic column, the corridor, the spine and the channels). Its M7 straps are of
the least width and stand in pairs, one rail on each of two neighbouring
tracks, every twelve tracks, and only on tracks that the top may use, so
neither rail nor via touches a reserved track. The M7 straps, and the M8 and
M9 straps of 1.2 um at a 10.8 um pitch, cover the whole outline, partitions
included, as one grid, and every M9 strap is a supply pin. The partitions' M6
supply pins have V6 cuts to every M7 strap that crosses them. A wider M7
strap across the two free tracks of a triple was rejected: the technology's
width table allows no M7 width between 0.032 and 0.160 um, and above 0.033 um
it asks 0.072 um of spacing, which a bus on the reserved track would not
have.

The static IR-drop limit of 2% per rail is shared, with 1.6% for the top and
0.4% for each partition. Most of the drop is in the top's M8 and M9, because
the macro power is dense. A bank's macro row draws 18 mW at 1.0 GHz and 19.8
mW at 1.1 GHz (four 4.0 or 4.4 mW and one 2.0 or 2.2 mW macro, active every
cycle) in about 76 x 84 um, which is 2.8 and 3.1 W/mm\ :sup:`2` before any
logic power. Each partition's own analysis places that power at its macro
rows, with the SRAM views' clock energy added, 33.7 mW in the bank's row in
run S12 (5.3 W/mm\ :sup:`2`). The top's analysis feeds each rail along all of
its M9 straps and draws each partition's power from its supply pins, and gives
0.83% on VDD and 0.75% on VSS in run S5, against 0.23% in the bank and 0.35%
in the fabric. The Integration notes state the feed that the chip must
provide.

Sizes and margins
-----------------

The figures below are marked (est.) where they rest on estimates, and a
measured figure names its run. The cell counts come from the trial synthesis
and the outlines from run P2. The wire lengths and budgets stay estimates
until the top's first global route.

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
reach all banks without a station. A poll that meets a write in its bank
waits one cycle, so the worst case is 12. The ``latency`` run measures 11
cycles at every bank, for both slots of a flit and at both cycle parities
(testbench at commit c434c33). The specification allows 14, so placement may
add one station on the far banks' buses each way, and no more. The longest
spine run, from the crossbar station to a far bank's lane pins, is about 300 um
(est.) and needs about 150 ps with repeaters, so no station is planned.

Bank queue depth
~~~~~~~~~~~~~~~~

The request credit loop of a bank, counted at the RTL, is 10 cycles. Edges
are counted as in the latency table, from the fabric input register:

#. The dispatch spends the credit in the cycle after edge 1.
#. Lane register (edge 2), crossbar station (3), bank input register (4),
   queue (5) and issue (6).
#. The request retires in the add stage, and its entry frees.
#. Bank credit output register (8), top station (9) and fabric pin register
   (10).
#. The dispatch credit count is updated at edge 11, so the credit can be
   spent again in the cycle after it, 10 cycles after it was first spent.

The case that needs a deep queue is a stream of consecutive counters. It
sends the eight increments of one line to one bank in four cycles, two a
cycle, and comes back to the same bank every 16 cycles. The bank applies one
every two cycles, so when the next burst starts three credits of the last
one are still out, and at most 8 + 3 = 11 credits are in flight. A queue of
16 entries covers that, and the dispatch is then held up only by a bank that
is really behind, never by the loop. In the ``workload`` run the queue holds
at most 13 entries. With evenly spread traffic a bank takes half a request a
cycle and uses only five entries of the loop.

If placement adds a station each way on a far bank's buses, its loop grows
to 12 cycles. Every credit then comes back two cycles later, so one more
credit of the last burst is still out when the next one starts, 12 in all,
which 16 entries still cover.

Spine height
~~~~~~~~~~~~

We count the wires that cross the spine's west end, where every bus to every
bank passes, from the partition port lists:

================================================  =====  ======  =====
Group                                             Width  Copies  Wires
================================================  =====  ======  =====
Request lanes (valid, mask, op, tag, address,     136    2       272
data, write id)
Bank responses (valid, op, tag, data)             81     4       324
Request credits from the banks                    1      4       4
Response credits to the banks                     1      4       4
Releases from the banks (valid, id)               7      4       28
Releases to the banks, shared (4 valid, 4 ids)    28     1       28
Cache errors                                      1      4       4
MBIST bus, shared                                 13     1       13
MBIST fail flags                                  5      4       20
Bank scan chains (24 in, 24 out)                  48     4       192
Reset, scan enable and test mode, shared          3      1       3
Total                                                            892
================================================  =====  ======  =====

The clock runs on its own tree, and the ``bank_index`` ties sit next to each
bank, so neither is counted.

The spine runs east-west on M4 and M6. M4 has a 48 nm pitch, 20.8 tracks per
um, and M6 a 64 nm pitch, 15.6 tracks per um. Once the power grid and the
cells' pins are taken off, and with the global router's capacity derated by a
quarter on this kit, we count on 20 usable tracks per um for the two layers
together. With 30% margin the 892 wires need 1,160 tracks, about 58 um. The
outline at RTL freeze was derived while each bank response still carried a
four-bit status. The top's floorplan then counted exactly 908 spine nets in
the netlist, which need 1,180 tracks, about 59 um, and it rounded this up to
60.48 um on its 2.16 um grid. An earlier count of 25.6 usable tracks per um
gave 46 um.

The spine sets the die height, 2 x 123.12 + 60.48 plus 4.32 um at each edge,
or 315.36 um. The die is therefore 504.58 x 315.36 um, larger than the
458 x 286 um planned before the first placement.

Pending table
~~~~~~~~~~~~~

A write id is held from dispatch until the dispatch sees its release. For a
page write that misses, that is about 12 cycles inside the unit (seven from
the lane register to the cache port, five from the acknowledge back to the
free list) plus the slice's acknowledge latency A. A page write that hits
releases its id at once, so A does not apply to it.

No page-write rate is required, and the banks set the rate at which page
writes can enter. Every page write, whichever bank owns it, takes an issue
slot of two cycles in each of the four banks, and one that misses holds its
owning bank for about four cycles. With misses spread evenly over the banks,
a bank spends 3/4 x 2 + 1/4 x 4 = 2.5 cycles on each page write, so page
writes that miss enter at about 0.4 a cycle. Misses that all fall in one bank
enter at 0.25 a cycle, and page writes that hit at 0.5. The ids in flight are
the rate r times (12 + A), so N entries hold r up to A = N / r - 12. The
rates are derived from the issue slots and the table from this sum, and no
run measures them.

=======  ============================  ============================
Entries  Largest A at 0.4 a cycle      Largest A at 0.25 a cycle
         (misses over all banks)       (misses in one bank)
=======  ============================  ============================
16       16 / 0.4 - 12 = 28            16 / 0.25 - 12 = 52
32       32 / 0.4 - 12 = 68            32 / 0.25 - 12 = 116
48       48 / 0.4 - 12 = 108           48 / 0.25 - 12 = 180
=======  ============================  ============================

The table of the trial synthesis gives the bank's cells against the number
of entries. The bank also holds its five macros at every size.

=======  ===========
Entries  Bank cells
=======  ===========
16       15,201
24       17,617
32       20,055
40       22,233
48       24,285
=======  ===========

We set 48 entries, the top of the accepted range of 16 to 48, because it
brings the bank nearest its planned 24,000 cells. They hold page writes that
miss at 0.4 a cycle up to an acknowledge latency of about 100 cycles. This is
below the 108 cycles of the table, which leaves no time for a wait in the
bank queues, while at 0.4 a cycle the banks are always busy and the second
page write of a flit queues behind the first. A slower slice slows page
writes, and once every id is held, the page write's flit and every flit
behind it wait in the dispatch, increments to other pages included. Each
entry costs about 280 cells, for its page, its two compares with the two
lanes and its bit in the 16 queued wait sets. The knob moves only the banks,
so it cannot bring the fabric partition and the top logic to their estimates.

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization is counted as sign-off counts it, cells, taps and macros over the
core, with the flops counted at the size of the scan flops that replace them.
Each partition's floorplan derives its core from the synthesized cell area
and a target utilization. The bank's target is 54% at 1.3:1, which is the
most that we accept as near square. The fabric's is 52%, and the column of
its eight macros sets its height, so its width follows from its area. The
measured outlines and utilizations are in the table under "Floorplan".

The bank's macros are four ``fakeram_256x128`` of 16.72 x 84 um and one
``fakeram7_256x34`` of 8.93 x 42 um. The fabric's are eight
``fakeregfile_64x64`` of 8.36 x 28 um.

* The bank came out at 158.98 x 123.12 um, close to the 156 x 120 um of the
  plan, because its cell count is close to the estimate.
* The fabric partition came out at 31.00 x 246.24 um against the planned
  36 x 266 um, because its cells are half the estimate.
* The top logic, 4,643 cells, fits easily in the spine and the top logic
  column, which the outline sizes.

The corridor carries 247 wires (``clk``, ``rst_n``, ``scan_en``,
``test_mode``, 240 scan bits and three BIST pins). At 20 tracks per um with
30% margin they need about 16 um, and the floorplan keeps 17.28 um.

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
Bank spine ports (credits, releases,         600 ps    600 ps     279 ps
errors, MBIST, reset)
Bank request lanes                           541 ps               338 ps
Bank responses                                         690 ps     189 ps
Fabric spine ports (lanes, credits,          600 ps    600 ps     279 ps
releases, responses, errors, MBIST, reset)
Fabric link ports                            626 ps    565 ps     253 ps,
                                                                  314 ps
Bank cache ports                             472 ps,   455 ps     407 ps,
                                             502 ps               424 ps
Scan and test ports                          454.5 ps  454.5 ps   424.5 ps
===========================================  ========  =========  ==========

These are the budgets of the 909 ps grade, derived from the top's side of
each group on five routed tops (Partition budgets document, "Budgets at
909 ps"). A partition keeps 909 ps less its budget and the 30 ps of setup
uncertainty. The minimum delays are derived the same way, one for SS and one
for FF, and are 0 on every spine port. The points below give the budgets of
the 1.0 GHz grade up to release 1.3 and their reasons.

* At 1.0 GHz the spine budgets gave the top 600 ps, more than twice its
  estimated 255 ps, because its wires were not routed yet. The partition
  kept 1,000 - 600 - 30 = 370 ps, four times what its side needs.
* The fabric link ports take the specification's 550 and 500 ps plus 20 ps
  for the top's port buffer and stub, 36 ps for the spread between the clock
  of the chip's reference register and the fabric's registers, and 10 ps of
  margin. The response credits take 620 ps for the merge's credit count.
  Release 1.3 derives these from the top's side as measured (Partition
  budgets document, "Fabric budgets from the top's side"); until release 1.2
  the link ports had 610 ps and 560 ps and the response credits 600 ps. The bank cache ports take the
  specification's 400 ps plus 40 ps for the same buffer and its two short
  stubs, and 40 ps for the derates on the clock paths that the chip's
  reference register and the bank's registers do not share. The bank's
  responses take 740 ps, since the merge decodes ``rsp_valid`` in the same
  cycle (Partition budgets document, "Derivation"). ``fab_out_ready`` keeps the 620 ps input budget of the fabric's link
  ports, but with no pin register its 350 ps inside the fabric must carry it
  to the output register's load enable, the valid and the egress buffer's
  pop.
* ``bist_start`` has no pin register either. It keeps the 500 ps input
  budget of the test ports and goes straight into the MBIST controller.
* ``scan_en`` and ``test_mode`` are held at 0 in func and mbist, so the
  constraints drop setup timing from them at the functional clock, where
  their paths into the banks cannot meet 1 ns (see "Placement"). They are
  timed at 10 ns in shift.
* ``scan_in`` and ``scan_out`` carry data only while ``scan_en`` is high.
  With ``scan_en`` at 0 every scan flop takes its D input, which the
  equivalence check proves (the stitched netlist equals the RTL, which never
  reads ``scan_in``), so the func and mbist constraints declare the paths
  from ``scan_in`` and to ``scan_out`` false. Across the die they had missed
  setup by 213 ps at the functional clock. Shift times them at 10 ns.
* A bank's cache pins face the die edge, and the top's wire to its cache
  pins is a few um long, so the top's side of a cache port is its port
  buffer, its two stubs and the clock between the chip's reference register
  and the bank's registers.
* In shift every port has 50% of the 10 ns period, 5 ns, for input and
  output delay, but for the partition ports that meet the top's own ports:
  the bank's cache and scan ports and the fabric's link and scan ports.

The minimum input and output delays of the top are zero. The partitions'
were -40 ps up to release 1.3, and -60 ps on the bank's release and cache
request outputs and on the fabric's MBIST fail flags, for the same unshared
clock paths; release 2.0 derives them per group and corner (0 on the spine,
down to -50 ps at SS and -43 ps at FF). In shift the bank's cache ports and
the fabric's link ports have 5,100 ps and the scan ports of both 6,000 ps.
Flat timing across both levels and the budgets table check them on the final
layouts.

MBIST run length
~~~~~~~~~~~~~~~~

A 256-word array takes 10 x 256 = 2,560 cycles per background, and two
backgrounds take 5,120. The 64-word arrays run in step with the others,
acting only on the first 64 addresses. With a 32-cycle drain, which covers
the bus stations, the partition pin registers, the collar and capture stages
and the return of the fail flags, ``bist_done`` rises 5,153 cycles after
``bist_start`` is sampled at edge 8, as the ``mbist`` run measures (testbench
at commit c434c33), against the specification's 20,000. Testing the data
arrays one at a time would have taken about 25,600 cycles, which is why all
four compare at once in the write-back buffer.
