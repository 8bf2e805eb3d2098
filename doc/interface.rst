Interface
=========

Fergus-RIU applies remote increments to 64-bit counters held in its own
counter lines. Requests arrive on a 256-bit flit link, are spread over four
banks by line address, and leave as responses on a second flit link. Each
bank has a port to its cache slice for line fills, write-backs and page
writes. This document gives what is seen at the ports of ``riu_top`` and in
the configuration registers, which is all that the testbench checks.

Every port is synchronous to the rising edge of ``clk``. There is one clock
and one reset. Cycle numbers in this document count rising edges of ``clk``.

Ports
-----

The top ports are listed by interface. Direction is seen from the unit.

Clock and reset
~~~~~~~~~~~~~~~

=========  ===  =====  ======================================================
Port       Dir  Width  Description
=========  ===  =====  ======================================================
clk        in   1      Core clock, 1.0 GHz in functional and MBIST mode,
                       100 MHz in scan shift
rst_n      in   1      Reset of the whole cache group, active low,
                       synchronous to ``clk``
=========  ===  =====  ======================================================

Fabric link in (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
fab_in_valid   in   1      A flit is offered
fab_in_flit    in   256    Two request slots, slot 1 in bits 255:128
fab_in_ready   out  1      The unit can take a flit (registered)
fab_in_credit  out  1      One credit for one ingress flit slot per cycle
                           in which it is high
=============  ===  =====  ==================================================

Fabric link out (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  =====  =================================================
Port            Dir  Width  Description
==============  ===  =====  =================================================
fab_out_valid   out  1      A flit is offered
fab_out_flit    out  256    Two response slots, slot 1 in bits 255:128
fab_out_ready   in   1      The router takes the flit (not registered)
fab_out_credit  in   1      One credit for one router flit slot per cycle
                            in which it is high
==============  ===  =====  =================================================

Cache ports (north and south edges)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are four cache ports, one per bank. ``cache0_`` and ``cache1_`` are on
the north edge and ``cache2_`` and ``cache3_`` on the south edge, each pair
in bank order from west to east. Port ``cacheB_`` serves bank B and talks to
the cache slice of that bank. The table shows port 0.

==================  ===  =====  =============================================
Port                Dir  Width  Description
==================  ===  =====  =============================================
cache0_req_valid    out  1      Request to the slice
cache0_req_op       out  2      0 line fill, 1 write-back beat, 2 page write
cache0_req_addr     out  45     Counter address (byte address bits 47:3)
cache0_req_id       out  6      Write id of a page write, 63 for a fill
cache0_req_beat     out  2      Beat number of a write-back
cache0_req_data     out  128    Write-back data or page-write data
cache0_req_credit   in   1      One request credit per cycle in which it
                                is high
cache0_rsp_valid    in   1      Response from the slice
cache0_rsp_op       in   2      0 fill beat, 1 write acknowledge
cache0_rsp_id       in   6      63 for a fill beat, the write id for an
                                acknowledge
cache0_rsp_beat     in   2      Beat number of a fill beat
cache0_rsp_data     in   128    Fill data
==================  ===  =====  =============================================

Test (west edge)
~~~~~~~~~~~~~~~~

===========  ===  =====  ====================================================
Port         Dir  Width  Description
===========  ===  =====  ====================================================
scan_en      in   1      Scan shift, opens every clock gate
test_mode    in   1      Holds every SRAM chip enable and write enable low
scan_in      in   120    Scan chain inputs
scan_out     out  120    Scan chain outputs
bist_start   in   1      Request an MBIST run, sampled once after reset
                         (not registered)
bist_done    out  1      The MBIST run has ended
bist_fail    out  1      At least one macro failed
===========  ===  =====  ====================================================

``scan_en`` and ``test_mode`` must be low in functional and MBIST mode.
``test_mode`` changes nothing but the SRAM enables, so it is used in shift and
capture only. The scan chains and their map are given in the integration
notes, under "Scan ports".

Requests and responses
----------------------

A flit holds two 128-bit slots. Slot 0 is bits 127:0 and slot 1 is bits
255:128. Slot 0 is older than slot 1, and a flit is older than every flit
that follows it on the same link. This order is the request order used in
the rest of this document.

Request slot
~~~~~~~~~~~~

=======  =======  ===========================================================
Bits     Field    Description
=======  =======  ===========================================================
3:0      opcode   See the opcode table
15:4     tag      Returned unchanged in the response
60:16    address  Counter address, byte address bits 47:3
63:61             Must be zero, ignored by the unit
127:64   operand  Increment value, page-write data or register write data
=======  =======  ===========================================================

Response slot
~~~~~~~~~~~~~

=======  =======  ===========================================================
Bits     Field    Description
=======  =======  ===========================================================
3:0      opcode   The request's opcode
15:4     tag      The request's tag
19:16    status   0 OK, 1 bad opcode, 2 bad register
63:20             Zero
127:64   data     See the opcode table
=======  =======  ===========================================================

A flit on the link out carries one or two responses. Slot 0 always carries a
response, and slot 1 is either a response or all zero. An all-zero slot has
opcode 0 and is not a response.

Opcodes
~~~~~~~

======  ========================  =========  ================================
Code    Request                   Response   Response data
======  ========================  =========  ================================
0       empty slot, ignored       no
1       increment                 no         (posted)
2       increment with return     yes        counter value before the add
3       page write                no         (posted)
4       flag poll                 yes        counter value
5       configuration read        yes        register value
6       configuration write       yes        zero
7..15   unknown                   yes        zero, with status 1
======  ========================  =========  ================================

An increment adds the operand to the counter modulo 2\ :sup:`64`. A page
write replaces the 8-byte counter at its address with the operand, and it is
also the event that orders later increments to the same 4 KiB page (see
"Ordering"). A poll returns the counter value and changes nothing.

A poll or increment whose line is not held is not an error. The bank fetches
the line from its cache slice and then applies the request, so every counter
address is valid. Only the hit latency is bounded.

Unknown opcodes are answered by the fabric partition with status 1, the
request's tag and opcode, and data 0. Each one is counted in ``ERR_OPCODE``.

Address fields
~~~~~~~~~~~~~~

The fields of the 45-bit counter address are:

=======  =====================  =============================================
Bits     Byte address bits      Use
=======  =====================  =============================================
0        3                      Half of the 128-bit array word (0 is bits
                                63:0)
2:1      5:4                    Data array of the line (0 to 3)
2:0      5:3                    Counter within the 64-byte line (0 to 7)
4:3      7:6                    Bank, so consecutive lines go to
                                consecutive banks
12:5     15:8                   Line index, 256 lines per bank, direct mapped
44:13    47:16                  Line tag
44:9     47:12                  4 KiB page, used to order page writes
7:0      10:3                   Register number (configuration requests)
=======  =====================  =============================================

Two addresses with the same bank and index but different tags map to the same
counter line, so one evicts the other. Addresses 64 KiB apart (bit 13 of the
counter address) are the smallest such pair.

Fabric link
-----------

Both links use valid and ready with credits. A flit is transferred at a
rising edge at which both valid and ready are high. A sender must hold a
credit before it raises valid, and it spends the credit at the transfer.
The receiver returns one credit for each freed flit slot by driving its
credit output high for one cycle, and it returns at most one credit per
cycle. Credit counts start at zero at reset in both directions.

Link in
~~~~~~~

The ingress buffer holds 64 flits. After reset and initialisation (see
"Reset") the unit returns its 64 initial credits on ``fab_in_credit``, one
per cycle. After that it returns one credit for each flit that leaves the
ingress buffer, including a flit that passes an empty buffer on its bypass.

``fab_in_ready`` is low while the unit is in reset and until its first credit
pulse. It rises in the cycle of the first credit pulse or in the cycle after
it, and then stays high until the next reset. The credits alone keep the
sender within the buffer, so ``fab_in_ready`` does not drop in operation.

A flit that is transferred while the sender holds no credit is dropped. The
unit counts the sender's credits as its count of credits returned minus
flits received, both since the reset, and a credit pulse counts from its own
cycle. A dropped flit has no effect, returns no credit and is counted in
``ERR_LINK``. A flit offered while ``fab_in_ready`` is low is not transferred
and is not counted.

A transferred flit whose two slots are both empty has no effect, but it uses
and returns a credit like any other flit.

Link out
~~~~~~~~

The router returns credits for its own flit slots on ``fab_out_credit``. The
unit counts at most 64 credits, so the router must not hold more than 64
slots for the unit at any time. The unit raises ``fab_out_valid`` only while
it holds a credit. Once raised, ``fab_out_valid`` and ``fab_out_flit`` stay
unchanged until a cycle in which ``fab_out_ready`` is high, and the credit is
spent at that transfer. The router may hold ``fab_out_ready`` low for any
number of cycles. ``fab_out_ready`` has no pin register in the unit, because
the next flit must be loaded in the same cycle that the router takes the
current one, so it must meet the same input delay as the other link inputs.

When the link out stops, the unit backs up without losing anything. The
egress buffer fills, the banks stop as soon as they have a response they
cannot pass on, their queues fill, the dispatch stops, and the unit stops
returning link credits. Posted requests behind a stopped bank wait too.

Cache ports
-----------

Each bank sends requests to its slice only with a credit, one credit per
request, including each beat of a write-back. The bank's count starts at zero
at reset. The bank counts at most 63 credits, so a slice must not hold more
than 63 request slots for its bank at any time. The slice returns a credit by
driving ``cacheB_req_credit`` high for one cycle.

The response channel has no back-pressure. A bank has room for every
response it has asked for, and the slice may send one response in any cycle.

Requests
~~~~~~~~

===============  ==  ====================  =====  ====  ======================
Request          op  addr                  id     beat  data
===============  ==  ====================  =====  ====  ======================
Line fill        0   line's first counter  63     0     not used
                     address
Write-back beat  1   line's first counter  not    0..3  array ``beat``'s word
                     address               used
Page write       2   counter address       write  0     bits 63:0 operand,
                                           id           bits 127:64 not used
===============  ==  ====================  =====  ====  ======================

The line's first counter address has bits 2:0 zero. A write-back is four
beats in order 0 to 3, and it is not acknowledged. A page write is
acknowledged exactly once. Beat B of a line holds data array B's word, which
contains counter 2B in bits 63:0 and counter 2B + 1 in bits 127:64.

Responses
~~~~~~~~~

===================  ==  ===========  =====  =================================
Response             op  id           beat   data
===================  ==  ===========  =====  =================================
Fill beat            0   63           0..3   array ``beat``'s word
Write acknowledge    1   write id     0      not used
===================  ==  ===========  =====  =================================

The four fill beats of a line come in order 0 to 3. They need not be in
consecutive cycles, and acknowledges may come between them. Acknowledges may
come in any order. Opcodes 2 and 3 must not be sent.

A fill beat or an acknowledge answers a request only when the bank samples it
after the edge at which the slice sampled that request. A response sampled
at that edge or earlier, a fill beat while the bank has no fill outstanding,
and an acknowledge for an id that the bank has not sent or has already seen
acknowledged are dropped and counted in ``ERR_CACHEB`` (``ERR_CACHE0`` to
``ERR_CACHE3`` for banks 0 to 3), which also sets ``STATUS`` bit 3.

Requirements on the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice must handle the requests of one port in order for the same line. A
fill that follows a write-back or a page write of the same line must return
the data that they wrote. The unit relies on this for the outcomes under
"Ordering". The slice may take any time to acknowledge a page write, but the
increments that wait on it hold up their bank until it does.

Configuration registers
-----------------------

Registers are 64 bits wide and are reached by configuration read (opcode 5)
and write (opcode 6). The register number is bits 7:0 of the counter address,
and the other address bits are ignored. A write takes its value from the
operand.

======  ============  ======  ===============================================
Number  Name          Access  Content
======  ============  ======  ===============================================
0x00    ID            RO      Revision of the unit, see below
0x01    CONTROL       RW      Bit 0: writing 1 clears every error counter
                              and ``STATUS`` bit 3. Every bit reads 0
0x02    STATUS        RO      Bit 0: link credits returned (reads 1 once
                              the first credit has been returned). Bit 1:
                              MBIST done. Bit 2: MBIST fail. Bit 3: cache
                              error (revision 2 on)
0x03    MBIST_RESULT  RO      Bits 27:0, one fail bit per macro, see
                              "MBIST"
0x04    ERR_LINK      RO      Flits dropped for lack of credit
0x05    ERR_OPCODE    RO      Requests with an unknown opcode
0x08    ERR_CACHE0    RO      Responses dropped by bank 0
0x09    ERR_CACHE1    RO      Responses dropped by bank 1
0x0A    ERR_CACHE2    RO      Responses dropped by bank 2
0x0B    ERR_CACHE3    RO      Responses dropped by bank 3
======  ============  ======  ===============================================

The error counters are 32 bits in data bits 31:0, with bits 63:32 zero. They
saturate at 2\ :sup:`32` - 1 and are cleared by reset and by a write of 1 to
``CONTROL`` bit 0. A dropped flit or cache response is counted, and a dropped
cache response sets ``STATUS`` bit 3, by the fourth edge after the edge at
which the unit samples it. Bits of ``STATUS`` and ``MBIST_RESULT`` not listed
read 0.

``STATUS`` bit 3 reads 1 while any of ``ERR_CACHE0`` to ``ERR_CACHE3`` is
non-zero. It is set by the dropped fill beats and acknowledges that those
counters count, stays set when a counter saturates, and is cleared with the
counters. An error sampled at least four cycles before the edge at which the
clear's flit is transferred is cleared, from the counters and from the bit,
and whether a later one survives the clear is free. A read in slot 1 behind
a clear in slot 0 of the same flit sees 0.

``ID`` gives the revision in bits 7:0:

========  ===========================  ====================
Release   ``ID``                       Revision
========  ===========================  ====================
1.0, 1.1  ``64'h0000_0000_5249_5501``  1
1.2       ``64'h0000_0000_5249_5502``  2, ``STATUS`` bit 3
1.3       ``64'h0000_0000_5249_5502``  2, as release 1.2
========  ===========================  ====================

Release 1.2 added ``STATUS`` bit 3 to the fabric partition by a metal-only
change. Release 1.3 carries it in the RTL, with the same function, registers
and ``ID``.

A read of any other register number, or a write to a read-only register or
to any other number, is answered with status 2 and data 0 and has no effect.
A successful read is answered with status 0 and the register value, and a
successful write with status 0 and data 0.

Configuration requests are answered by the fabric partition, not by a bank.
They take effect in request order, so a read that follows a write in request
order sees the write.

MBIST result bits
~~~~~~~~~~~~~~~~~

==========  =========================================================
Bits        Macro
==========  =========================================================
3:0         Fabric ingress buffer, ``u_ingress_ram0`` to ``u_ingress_ram3``
7:4         Fabric egress buffer, ``u_egress_ram0`` to ``u_egress_ram3``
8 + 5B + n  Bank B, data array n (``u_data_ram0`` to ``u_data_ram3``)
            for n = 0 to 3
12 + 5B     Bank B, tag array (``u_tag_ram``)
==========  =========================================================

So bank 0 owns bits 12:8, bank 1 bits 17:13, bank 2 bits 22:18 and bank 3
bits 27:23, and the tag arrays are bits 12, 17, 22 and 27.

Reset
-----

``rst_n`` is the reset of the whole cache group. The router port and the four
cache slices are reset with the unit, and they drop their transfers in flight
and their credits with it. The minimum reset length is 8 cycles, meaning that
``rst_n`` must be sampled low at 8 consecutive rising edges.

Inside the unit the reset passes two registers, the top's distribution
register and a pin register in each partition. The timeline below numbers
edges from edge 0, the first rising edge at which ``rst_n`` is sampled high.

=======  =====================================================================
Edge     Event
=======  =====================================================================
0        ``rst_n`` sampled high. The top's logic leaves reset at edge 1
1        The partitions' reset pin registers sample the released reset
2        Every flop of the unit has left reset. From here a cache response
         that the bank did not ask for is dropped and counted
8        ``bist_start`` is sampled. This is also the earliest edge at which
         the unit may sample a partner's first credit
after 8  Without an MBIST run, the first link-in credit comes within 16
         cycles of edge 8, and the 64 initial credits follow one per cycle.
         Each bank invalidates its 256 tag words and then takes requests.
         With a run, both wait for its end
=======  =====================================================================

Partners must not return their first credit before edge 8. This holds for
the router on ``fab_out_credit`` and for each slice on ``cacheB_req_credit``.
A credit sampled before edge 2 is lost, because the counter is still held in
reset.

No port takes a transfer while the logic behind it is in reset.
``fab_in_ready`` is low, every credit output is low, and every valid output is
low. A cache response sampled before edge 2 is ignored. After the end of
reset the unit takes no flit before its first credit, so a flit in the first
cycle after reset is never transferred.

The top-level outputs take their reset values by the third edge at which
``rst_n`` is sampled low and keep them while ``rst_n`` is low:

=================================  ===========
Output                             Reset value
=================================  ===========
fab_in_ready, fab_in_credit        0
fab_out_valid                      0
cacheB_req_valid                   0
bist_done, bist_fail               0
=================================  ===========

Reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~

A reset at any time, including in the middle of a transfer, returns the
unit to the state after power-up:

* Every counter line is invalidated after reset, and the counter values held
  in dirty lines are lost. The slice holds what was last written back.
* The pending table, the queues, the ingress and egress buffers and every
  flit, request and response in flight are discarded. Requests whose
  responses have not left are not answered.
* All credit counts return to zero in both directions, and the initial
  credits are returned once more.
* The error counters, ``STATUS``, ``MBIST_RESULT``, ``bist_done`` and
  ``bist_fail`` are cleared.

The unit also guards against a partner that was not reset with it. A router
that keeps its old credits and sends on them is caught only once it has sent
more flits than the unit has returned credits since the reset. Those flits
are dropped and counted in ``ERR_LINK``. A fill beat or acknowledge
from before the reset is dropped and counted in ``ERR_CACHEB``, provided that
it arrives before its id is used again. After that the unit cannot tell it
from a real acknowledge, which is why the group must be reset as one.

MBIST
-----

An MBIST run tests all 28 macros with March C- in two data backgrounds. It
can only start right after a reset. The unit samples ``bist_start`` at edge 8
(see "Reset") and at no other edge, so ``bist_start`` must be steady from
the start of reset until after edge 8. If it is high at edge 8 a run
starts. If it is low the unit starts normal operation, and ``bist_start`` is
then ignored until the next reset.

During a run the unit returns no credit of any kind. ``fab_in_ready`` stays
low and no cache request is sent. At the end of the run ``bist_done`` rises
and stays high until reset. ``bist_fail`` is the OR of the 28 result bits and
is valid from the cycle in which ``bist_done`` rises. Both outputs stay low
when no run was started.

After the run each bank writes every tag word invalid again before it takes
requests, so no pattern data left in the tag arrays can hit. The first
link-in credit comes within 16 cycles of the rise of ``bist_done``. The
result is then readable in ``MBIST_RESULT``, and ``STATUS`` bits 1 and 2
follow ``bist_done`` and ``bist_fail``.

A run is counted from edge 8 to the first cycle in which ``bist_done`` is
high. The specification allows 20,000 cycles, and the ``mbist`` run measures
5,153 (testbench at commit c434c33).

A macro with a stuck bit sets its own result bit and no other, which the
``stuck`` run shows for each of the 28 macros in turn. The result bits are
cleared only by reset.

Ordering
--------

The rules below give the outcome wherever two requests can meet on one
counter, line, page or resource. Where the outcome is not listed as fixed,
the order is free and the testbench must accept any order.

Request order within a bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank handles its requests in request order, one at a time, and the
responses of one bank leave in that order. Responses of different banks may
leave in any order, since each carries its tag. Responses from the fabric
partition (configuration and unknown opcodes) leave in request order among
themselves, and in any order against bank responses. Within one response
flit, slot 0 is older than slot 1 when both come from one bank.

A request waits only for earlier requests to its own bank, for the page
writes described below, for credit, and behind an earlier flit that the
dispatch holds. Polls and configuration requests never wait on the pending
table.

Outcomes
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two increments to one counter, in one flit or in different flits
     - Both are applied in request order. The counter ends at the old value
       plus both operands. With return, the older returns the old value and
       the younger the old value plus the older operand.
   * - Increments to the two counters of one array word
     - Both are applied. Neither write undoes the other, although every
       array write replaces the whole 128-bit word.
   * - Increments to several counters of one line
     - All are applied in request order. The line is fetched at most once
       if it is not held.
   * - Increment with return, then a poll of the same counter
     - The poll returns the value after the increment, and the two
       responses leave in that order. This holds in one flit too.
   * - Poll, then an increment of the same counter
     - The poll returns the value before the increment.
   * - Page write to a counter, then an increment or poll of it
     - The increment adds to the written value. The poll returns the
       written value.
   * - Increment, then a page write to the same counter
     - The counter ends at the page write's operand.
   * - Two page writes to one counter
     - The younger one's operand remains.
   * - Page write, then an increment to the same 4 KiB page in another bank
     - The increment is applied only after the page write has been applied
       to the counter line of its own bank (a hit) or acknowledged by that
       bank's slice (a miss). Every later request to the increment's bank
       waits with it. The other banks go on.
   * - Page write, then a poll of another counter of the same page
     - The poll does not wait for the page write. It may be answered before
       the page write is acknowledged.
   * - Increment, then a page write to the same page
     - The increment does not wait. Only page writes older than an increment
       can hold it up.
   * - Page write that hits a counter line
     - The bank writes the operand into the line, marks it dirty and sends
       nothing to the slice. The slice's copy of that line is stale until
       the line is written back.
   * - Page write that misses
     - The bank sends it to its slice and does not fetch the line. Later
       increments to the page wait for its acknowledge.
   * - Miss whose victim is dirty
     - The bank sends the victim's four write-back beats, then the fill
       request, and waits for the four fill beats before it applies the
       request and goes on. A clean victim is not written back. A line is
       dirty once an increment, whatever its operand (0 included), or a
       page write has written it since its fill. Later requests to that
       bank wait. The other banks go on.
   * - Increment to line L, then straight after an increment to line L plus
       64 KiB
     - Both are applied. L is written back with the first increment in it,
       although its write had not reached the array when the second one
       looked the line up.
   * - Fill of a line that was just written back
     - The fill returns the written-back data, because the slice keeps the
       order of one port for one line.
   * - Configuration requests in one flit with bank traffic
     - The flit is taken as a whole, so a configuration slot waits until
       the other slot's bank has credit. Configuration requests never wait
       on the pending table.
   * - Configuration read of an error counter while errors occur
     - A read whose flit is transferred at edge E counts every error sampled
       at edge E - 4 or earlier. Whether it counts a later one is free.
   * - ``CONTROL`` clear while errors occur
     - See the rule for ``STATUS`` bit 3 and the counters under
       "Configuration registers".
   * - Flit with two requests for one bank
     - Both enter that bank in the same cycle, slot 0 first.
   * - Page write while one bank has no free queue entry
     - A page write is recorded by all four banks, so its flit waits until
       every bank has room.
   * - Page write while no write id is free
     - Its flit waits in the dispatch, and every later flit waits behind
       it until an acknowledge frees an id.
   * - ``bist_start`` raised during traffic
     - No effect. It is sampled only at edge 8 after reset, before any
       credit is returned, so a run never meets traffic. Any change after
       edge 8 is ignored until the next reset.

Latency and throughput
----------------------

Poll latency
~~~~~~~~~~~~

The latency of a poll is counted from the cycle in which its flit is
transferred on the link in to the first cycle in which its response is on
``fab_out_flit`` with ``fab_out_valid`` high. A flit transferred in cycle c
with a latency of 11 has its response on the link out from cycle c + 11. This
count equals the number of registers from the fabric input register to the
egress output register, both included. A poll that hits on an idle unit has
a latency of 11 cycles in every bank, or 12 when it meets a write in its
bank. The specification bounds it at 14, which leaves room for one
pipeline station each way that placement may add on the spine.

The bound applies to a poll that hits, with empty queues and buffers, no
wait on a page write, an egress credit held and ``fab_out_ready`` high. It is
checked at each bank, for both slots of a flit and at both cycle parities.
The ``latency`` run measures 11 cycles in every case (testbench at commit
c434c33).

Throughput
~~~~~~~~~~

A bank applies one increment every two cycles. The four banks together take
two increments per cycle, which is the peak of the link in. The unit must
sustain that rate for increments with or without return on lines that are
held, counted as increment slots taken per 1,000 cycles in steady state (the
specification asks for at least 2,000), with flits of two increments each,
with or without return, spread evenly over the banks and the router holding
enough credits to send a flit every cycle. A stream of consecutive counters,
which sends eight increments to one bank in four cycles, must reach the same
rate.

The rate is measured on held lines because a miss stalls its bank, for about
11 cycles from the miss to the re-issue in the testbench. A stream over lines
that are not held therefore runs below two increments a cycle. The
``workload`` run loads the lines of each stream first and then measures
2,000 increments per 1,000 cycles on both the random and the
consecutive-counter streams (testbench at commit c434c33). Both streams hold
increments without return only, so no run measures the rate of increments
with return.
