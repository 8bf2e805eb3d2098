Protocol and pipeline models
============================

Two Murphi models were written before the RTL and are checked with rumur. The
message model (``model/riu_protocol.m``) covers page writes with their write
ids, the pending entries in every bank, releases from the owning bank to the
other banks and to the dispatch, cache acknowledges, fills, write-backs,
increments and polls. A message that its receiver does not expect in its
current state is an error. The pipeline model (``model/riu_bank_pipe.m``) runs
the same traffic cycle by cycle through the lanes, the bank queue with its wait
sets, the pending table, issue, read, add and write, the word forwarding of
data and tag word, and the miss handler with write-back, fill and re-issue.

``make model`` generates C with rumur, compiles it with ``cc -O2 -mcx16``,
runs both models on two threads with a limit of 300 s each, and fails on an
error, a deadlock, a cover point never reached or a timeout. Output goes to
``build/model/``. ``make model-faults`` turns on each fault switch in a copy of
its model and fails unless the checker reports an error.

Size
----

Both models use the smallest unit at which requests collide.

* Two banks and two write ids.
* Page 0 holds line 0 (bank 0) and line 1 (bank 1). Page 1 holds line 2, which
  has the bank and index of line 0, so a miss on one evicts the other.
* Line 0 holds two counters in one 128-bit word. Lines 1 and 2 use one
  counter each.
* Counter values are kept modulo 4, and a page write stores the value 2.
* The message model allows 4 requests, the pipeline model 3. Queues hold 2
  entries.

For a directed test the model lines map to byte addresses as follows.

======== ============ ==== ===== ====
counter  byte address bank index page
======== ============ ==== ===== ====
0        0x0_0000     0    0     0x0
1        0x0_0008     0    0     0x0
2        0x0_0040     1    0     0x0
3        0x1_0000     0    0     0x10
======== ============ ==== ===== ====

Properties
----------

* Every increment is applied exactly once, across evictions too. A ghost value
  per counter is advanced at dispatch, and whenever the unit is idle the
  counter (in the bank if held, else in the slice) must equal it. Every poll
  must return the ghost value at its dispatch.
* An increment is applied only after the acknowledges of the page writes
  dispatched before it to its page. A ghost set of unacknowledged writes is
  taken at dispatch and must be empty when the add happens.
* Every wait-set bit names a valid pending entry.
* Nothing deadlocks. The message model checks that the unit can always drain
  (a liveness property) and that no state is stuck. The pipeline model drops
  the cycle parity when no register can change, offers no idle cycle there,
  and so reports a queue that waits for a release that will never come as a
  deadlock.
* A dirty eviction is reached. Both models carry a cover point on the
  write-back, and the pipeline model also covers a word forwarded to the other
  counter and a release meeting an arrival that it matches.

Decisions
---------

The plan left the following open. The models use these choices, and the
specification must state them.

* A bank can produce two releases in one cycle (a page-write hit and an
  acknowledge), but its release port carries one. Releases wait in a set of
  one bit per write id and leave one per cycle, lowest id first.
* The dispatch frees a write id only after every bank has applied its release.
  With equal release latency to every bank and the fabric this holds when the
  id is freed in the cycle after the release pin register.
* The arrival compare uses the pending table as it was before the edge,
  masked by the releases applied at that edge, plus a page write in lane 0 of
  the same cycle when the increment is in lane 1.
* Issue reads the registered wait set of the queue head. An increment whose
  last wait bit is cleared at one edge issues in the next read slot after it.
* A bank that does not own a page write's line writes only the pending entry
  and frees the queue slot on arrival.
* A page-write miss does not allocate and does not stall the bank. It is sent
  on the cache port with its id. Only increment and poll misses stall.
* The match for forwarding is registered at issue against the operation in the
  data register, the only older operation that has not yet written. The data
  word matches on index and array, the tag word on index alone. The source is
  the word and tag word written in the previous write slot.
* On a miss the operation leaves the pipeline with the tag register. A dirty
  victim is read in the next read slot and sent as a write-back before the fill
  request. The fill is written in a write slot and the missed operation is
  re-issued in the next read slot. Nothing issues between the miss and the
  re-issue, so the re-issued operation never forwards.
* A poll answers from the add stage through the forwarding select.
* A release for an invalid pending entry cannot happen. The bank RTL asserts
  it, together with the wait-set property, from the first reset on. An
  acknowledge for an id not sent and a fill beat with no miss are dropped and
  counted, as the Interface document states for the cache port.

Left out
--------

* Fill and write-back are one transfer each, and only data array 0 is
  modelled. The other three beats carry no modelled data.
* The request credit is taken back in the cycle a queue entry frees, which
  allows more traffic than the real credit loop. Cache-port credits, the
  response merge, the pin registers on the cache port, configuration requests,
  reset and MBIST are not modelled.
* Increment with return is checked as an increment. Its response passes the
  same select as a poll.
* The slice serves its port in order and may take any number of cycles.
* The pipeline model allows 3 requests. A run with 4 had not finished after
  300 s (more than 2.1 million states), so traffic that needs four requests in
  flight at once, such as two page writes together with two increments, is not
  covered there. The message model covers it at 4 requests.
* Livelock is checked only in the message model.
* The model issues in fixed read and write slots. The RTL issues whenever the
  read stage is empty and the write stage is not writing, which gives the
  same rate and never lets a read meet a write. The RTL can therefore issue
  one cycle earlier than the model where the model waits for its read slot,
  for example when a wait set empties or after a fill. The order of the
  operations is the same, and those timings are covered by the testbench
  only.

Results
-------

The figures below are from ``make model`` and ``make model-faults``, on two
threads. Fault runs set one switch in a copy of the model.

======================= ============ ========== ========= ====================================================
run                     states       rules      time      result
======================= ============ ========== ========= ====================================================
riu_protocol            945,982      3,315,629  25 s      no error, all cover points reached
riu_bank_pipe           634,853      1,027,512  127 s     no error, all cover points reached
FAULT_EARLY_FREE        9,122        17,110     below 1 s page write arrives at a valid pending entry
FAULT_UNMASKED_ARRIVAL  70,969       97,666     10 s      wait bit names an invalid entry
same, that check off    95,362       135,993    14 s      deadlock
FAULT_COUNTER_FORWARD   99,432       144,407    15 s      increment lost
FAULT_TAG_NOT_FORWARDED 116,094      168,907    17 s      increment lost
protocol, 1 request     100          123        below 1 s cover point on the write-back not reached
======================= ============ ========== ========= ====================================================

The models as written find no error. The counterexamples of the fault runs
become directed tests.

Directed tests
--------------

Release meets an arrival (fault FAULT_UNMASKED_ARRIVAL, 15 cycles).

#. Increment 0x0_0000 (bank 0 misses and requests a fill).
#. Page write to 0x0_0040 with write id 0. Bank 1 misses and sends it on its
   cache port.
#. The slice of bank 1 acknowledges id 0.
#. Increment 0x0_0000, dispatched two cycles after the acknowledge, reaches
   bank 0's queue in the cycle that the release of id 0 is at bank 0's release
   pin register.

Expected: the second increment gets an empty wait set, is applied, and a poll
of 0x0_0000 returns 2. The testbench sweeps the dispatch of the increment from
six cycles before to six cycles after the acknowledge, at each bank, with an
assertion that every wait-set bit names a valid entry.

Word forwarding (fault FAULT_COUNTER_FORWARD, 19 cycles).

#. Increment 0x0_0000. It misses, the slice returns the fill, and the
   increment is re-issued.
#. Increment 0x0_0008, dispatched so that it issues in the read slot after the
   re-issued increment.
#. Poll 0x0_0000 and 0x0_0008.

Expected: both polls return 1. The same flit with both increments on a line
that is held must give the same result.

Tag forwarding and dirty eviction (fault FAULT_TAG_NOT_FORWARDED, 25 cycles).

#. Increment 0x0_0000. It misses, fills and is re-issued.
#. Poll 0x1_0000 (same bank and index, other page), issued in the read slot
   after it. It misses.
#. Poll 0x0_0000.

Expected: the miss of 0x1_0000 writes back line 0x0_0000 with counter 0 at 1
before its fill request, and the last poll returns 1. An increment in place of
the first poll must give the same result.

Early reuse of a write id (fault FAULT_EARLY_FREE, 7 steps).

#. Page write to 0x0_0040 with write id 0. Bank 1 misses and sends it.
#. The slice acknowledges, and bank 1 broadcasts the release.
#. The dispatch frees id 0 and sends a page write to 0x0_0000 with id 0 before
   bank 0 has applied the release.

Expected: the dispatch reuses an id only after every bank has applied its
release. The testbench exhausts the free list so that every id is reused at the
earliest cycle that the dispatch allows, and asserts that a page write never
arrives at a valid pending entry.
