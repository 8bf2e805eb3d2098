Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: areas and pin counts against the floorplan, timing budgets,
clock and power plans, and the design's own hazards. Only faults that could
be shown with a failing case were kept. The plan was fixed for each one,
and the Fergus-RIU specification describes the fixed design. The changed
plan was reviewed again in the same way, which found the six cases S1 to S6.
For these, the last column says whether the case is fixed or still open.

Testbench runs are named by their ``+test=`` argument, for example the
``ordering`` run. The twelve runs take about 5 s together in the simulator
that sign-off uses, and the figures quoted here are from commit c434c33 and
later. The models are the message model and the pipeline model that
``make model`` checks. Layout items name the run of the flow that shows
them, and the table says where that run has not been made yet. Layout
figures come from the placement run of the trial netlist (runs/ table,
run P2), called run P2 below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Increments to counters 0 and 1 of one array word, two cycles apart.
       The second reads the word before the first has written it, and its
       whole-word write puts back the old counter 0. A page-write hit loses
       data in the same way.
     - serious
     - Forwarding matches the word (bank, index and array) and passes the
       older operation's whole merged word, from increments and page-write
       hits alike.
     - ``ordering`` run, one flit with increments to byte addresses 0x40
       and 0x48, then polls of both. Pipeline model, which has two counters
       in one word.
   * - R2
     - Increment A fills line L and makes it dirty in its write cycle.
       Increment B to L + 64 KiB issues two cycles later, reads the tag word
       before that write, sees L clean and evicts it without a write-back.
     - serious
     - The tag word is forwarded like the data, and the victim's state comes
       from the forwarded word, held in a 34-bit tag register.
     - ``eviction`` run, increments to L and L + 64 KiB back to back, then a
       poll of L. Both models check that no increment is lost across an
       eviction.
   * - R3
     - A release reaches a bank in the same cycle as an increment to the same
       page arrives there. The arrival compare still sees the entry valid,
       the release clears only queued wait sets, and the increment waits for
       an entry that is gone. The bank stops, page writes then lack credit,
       and the unit deadlocks.
     - serious
     - The arrival compare is masked with the releases of the same cycle.
     - Pipeline model, with release and arrival in one step and the property
       that every wait-set bit names a valid entry. ``pending`` run, which
       moves an increment's dispatch across the release cycle at each bank
       and asserts the same property.
   * - R4
     - The poll latency table wrote the bank queue straight from the pins,
       against the rule of a register at every partition pin. Counting that
       register, the far bank used up the bound before any added station, so
       the allowance of extra stations broke the 14 cycles.
     - serious
     - Table re-derived with the bank input register and without planned
       spine stations. Every bank answers in 11 cycles, 12 at worst, and at
       most one station may be added each way.
     - ``latency`` run, a poll to each bank at both read-slot parities on an
       idle unit, checked against 14. It is repeated after any station
       change.
   * - R5
     - An increment with return to counter c in slot 0 and a poll of c in
       slot 1. The poll's response bypassed the forwarding select and
       returned the old value, although one bank answers in request order.
     - serious
     - The response register is loaded through the forwarding select.
     - ``ordering`` run, with that flit and with a page-write hit followed by
       a poll of the same counter.
   * - R6
     - ``rst_n`` is pulsed in mid-traffic. A late acknowledge of an old write
       id releases the new page write that reused the id, so increments run
       before that write is acknowledged. A router that kept its credits can
       overrun the 64-flit ingress buffer.
     - serious
     - ``rst_n`` is the reset of the whole cache group, router port and
       slices included. The unit also drops and counts flits sent without
       credit and cache responses that it did not ask for.
     - ``reset`` run, with a slice model that holds an acknowledge across the
       reset and a router model that keeps its credits and sends on them
       once the credits returned since the reset are used up. Both must be
       dropped and counted.
   * - R7
     - The tag array's read data fed only the tag compare, so the tag arrays
       (result bits 12, 17, 22 and 27) had no capture register to compare
       in. Comparing in the data register would put test logic on the
       single-cycle read path and test the data arrays one at a time, in
       about 25,600 cycles.
     - serious
     - The data arrays compare in the 512-bit write-back buffer, all four at
       once, and the tag array in the functional 34-bit tag register.
     - ``stuck`` run, one stuck bit in each of the 28 macro models in turn,
       which must set exactly that macro's result bit. ``mbist`` run for the
       cycle count.
   * - R8
     - A bank of 136 x 108 um leaves bands of 24 um in all beside an 84 um
       macro row, about 3,300 um\ :sup:`2` for cells that need about
       7,600 um\ :sup:`2`. The plan also gave two utilization figures that
       disagreed (47% and 69%).
     - serious
     - Utilization is counted as sign-off counts it (cells, taps and macros
       over core). The bank is about 156 x 120 um, at most 1.3:1, and the die
       is derived from it.
     - Run P2. The bank is 158.98 x 123.12 um (1.29:1) at 54.11% after the
       scan swap and 55.27% placed, with +69.2 ps and 2 tracks of overflow
       on 2 edges. The die is derived from it.
   * - R9
     - The spine was sized at 35 um for 700 wires with no margin and left out
       the banks' scan chains, the MBIST bus and the credits. Counted from
       the port lists, about 910 wires cross its west end.
     - serious
     - The spine height is derived from the counted nets with 30% margin.
     - Run P2 counts 908 spine nets and makes the spine 60.48 um at 20
       tracks per um with 30% margin. The top placed with 4 tracks of
       overflow on 4 edges. The top's global route with every scan and MBIST
       port connected, reporting M4 and M6 overflow at the spine's west end,
       is not yet made.
   * - R10
     - The plan split the 2% IR-drop limit as 1.4% for the top and 0.6% for
       each partition. Most of the drop is in the top's M8 and M9 under the
       macro power, so the top had the smaller share of the margin.
     - serious
     - Split 1.6% for the top and 0.4% for each partition. Pad-sized feed
       points on M9 at a 50 um pitch for each rail, and M8 and M9 straps
       widened over the fabric partition and the macro rows.
     - Sign-off's IR-drop check of the bank, the fabric partition and the
       top with the stated macro power. Not yet made.
   * - R11
     - The credit loop of a bank is 10 cycles, counted at the RTL (the plan
       gave 8), and a stream of consecutive counters sends eight requests to
       one bank in four cycles. A queue shallower than the credits in flight
       stalls the dispatch below two increments per cycle.
     - minor
     - The bank queue holds 16 entries. With bursts of eight, two a cycle,
       every 16 cycles, at most 8 + 3 = 11 credits are in flight.
     - ``workload`` run with a consecutive-counter stream, measuring 2,000
       increments per 1,000 cycles. The queue holds at most 13 entries.
   * - R12
     - March C- leaves its last background in the arrays. After a
       checkerboard pass about half of the tag words look valid, and a poll
       hits on pattern data.
     - minor
     - Each bank writes every tag word invalid after a run, before it takes
       requests.
     - ``mbist`` run, with a poll after the run that must miss and fetch its
       line.
   * - S1
     - With the fabric partition as a full-height strip at the west edge,
       the clock, reset, scan, ``test_mode`` and BIST pins on that edge
       cannot reach the top logic. The top cannot cross a partition below M7,
       and M7 runs north to south.
     - serious
     - The fabric partition is shortened, and a corridor owned by the top is
       kept at the die's south-west for these pins.
     - Fixed. Run P2 keeps a corridor of 17.28 um below the fabric
       partition for 247 ports, and the top placed at +111.3 ps. The top's
       global route is not yet made.
   * - S2
     - ``bist_start`` raised while traffic runs starts a run that overwrites
       the counter lines, so dirty counters are lost. Each bank then returns
       its initial credits a second time, and the dispatch counts more room
       than a queue has.
     - serious
     - ``bist_start`` is sampled once, 8 cycles after reset, before any
       credit. No partition returns a credit during a run, and the initial
       credits are returned exactly once after each reset.
     - Fixed. ``bist_start`` is sampled once at edge 8 and credits follow.
       ``mbist`` run, in which ``bist_start`` changes during traffic with no
       effect and exactly 64 link credits follow the run, so no credit is
       returned twice. ``reset`` run.
   * - S3
     - The protocol model held one page of two lines, and no two of its
       addresses shared a line index. No line was ever evicted, so the
       property that no increment is lost across an eviction was never
       exercised.
     - serious
     - A second page whose lines share the first page's indices. The
       pipeline re-issues an operation after its fill, so every address
       match is computed again after a miss.
     - Fixed. ``make model``, message model and pipeline model with the
       second page, both reaching the cover point on a dirty eviction.
       ``eviction`` run, with re-issue after the miss.
   * - S4
     - The router and the slices leave reset with the unit and may return
       their first credits in the next cycles, while the unit's credit
       counters are still held by its two reset registers. The credits are
       lost, and a bank can wait for ever for a cache credit.
     - serious
     - The minimum reset is 8 cycles, and a partner returns its first credit
       no earlier than the 8th edge after ``rst_n`` is sampled high.
     - Fixed. The 8-edge rule is in the Interface document, section
       "Reset". ``reset`` run, with resets of exactly 8 cycles alone and in
       mid-traffic and partners that return their first credit at exactly
       the 8th edge. ``random`` runs with seeds 1 and 2.
   * - S5
     - The requirements ask for valid and ready with credits on the link,
       but the plan had no ready signal. The unit could not refuse a flit
       while in reset, and the router could not hold a flit on the link out.
     - serious
     - ``fab_in_ready`` and ``fab_out_ready`` are added. ``fab_in_ready`` is
       low in reset and until the first credit. The unit holds a flit on the
       link out until ``fab_out_ready`` is high.
     - Fixed. ``backpressure`` run, with ``fab_out_ready`` low for long
       stretches. ``reset`` run, in which no flit is taken while
       ``fab_in_ready`` is low.
   * - S6
     - The top's early IR run had only its own grid, with no current drawn
       by the partitions. Its power density of 1.6 to 2 W/mm\ :sup:`2` is
       also below the 2.8 W/mm\ :sup:`2` of a bank's macro row (18 mW in
       about 76 x 84 um).
     - serious
     - The top's IR analysis includes the partitions' load, their SRAM power
       at the macro rows and their logic power.
     - Fixed for the grid. Run S2 failed at 47.7% on VDD because the M9
       straps over the partitions were not supply pins, so no feed reached
       the fabric strip or the banks. With M7, M8 and M9 over the whole die,
       every M9 strap a pin and every partition supply pin cut to the M7
       straps, the top drops 0.83% on VDD and 0.75% on VSS (run S4), and the
       partitions 0.23% and 0.35%. The SRAM current is placed at the macro
       rows only inside each partition's own run; at the top the sign-off
       command draws each partition's current at one node on each supply
       strap.

Changes since the plan
----------------------

The design departs from the plan where the RTL or the layout showed a
better choice. Each change is stated in the Fergus-RIU specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 31 31

   * - ID
     - Change
     - Reason
     - Covered by
   * - C1
     - The pending table has 48 entries per bank, against 32 in the plan.
     - Of the sizes from 16 to 48, 48 brings the bank nearest its planned
       24,000 cells (24,285 in the trial synthesis). The 48 entries hold
       page writes that miss, about 0.4 a cycle over the four banks, up to
       an acknowledge latency of about 100 cycles.
     - Trial synthesis at 16, 24, 32, 40 and 48 entries. ``pending`` run.
       The page-write rate is derived from the issue slots and is not
       measured by any run.
   * - C2
     - The bank has no 512-bit fill buffer. Each fill beat is written from
       the cache response input register straight into the data array that
       its beat names, while the bank is stalled on the miss.
     - Saves about 520 flops and a cycle of every fill.
     - ``eviction`` and ``random`` runs.
   * - C3
     - Fixed read and write slots are replaced by an issue rule. A read is
       not issued while the read stage holds an operation or the write stage
       is writing.
     - The rate stays at one increment every two cycles, but an idle bank
       issues at once. A poll takes four edges from the bank input register
       to the response register, and one more when it meets a write.
     - ``latency`` run, 11 cycles at every bank, both slots and both cycle
       parities. ``workload`` run, 2,000 increments per 1,000 cycles. The
       pipeline model still uses fixed slots (see the Protocol and pipeline
       models document, section "Left out").
   * - C4
     - ``fab_out_ready`` is not registered at the fabric pin. It drives the
       egress output register's load enable directly.
     - Hold until ready needs it in the same cycle. It reaches flop inputs
       only, so no combinational path crosses the partition. It keeps the
       top's 550 ps input budget, and the fabric's budget for it is 580 ps.
     - ``backpressure`` run. Run P2, fabric partition at +74.2 ps.
   * - C5
     - The credit counters are capped: 15 lane credits per lane from the
       fabric to the merge (a four-bit counter in the merge), seven bits for
       the egress link credits, six bits for a bank's cache request credits.
     - The widths bound what a partner may lend: the router at most 64
       credits and a slice at most 63, as the Interface document states.
       The fabric itself never grants more than 15 lane credits.
     - ``backpressure`` run. The router model lends its full 64 slots in
       every run. The slice model lends 4, so the cap of 63 is not
       exercised.
   * - C6
     - In the merge, lane 1 carries a response only beside lane 0 in the same
       cycle. The merge returns its four response credits to each bank right
       after reset, before ``mbist_run`` falls.
     - Lane 0 takes the first ready bank from a rotating start and lane 1 the
       second. The order comes from the start register, so only the ready
       bits from the spine arrive late in the cycle. The early credits are
       harmless because a bank sends no response during MBIST.
     - ``mbist`` run, with traffic after the run. ``random`` runs.
   * - C7
     - ``bist_start`` goes from the pin straight into the MBIST controller,
       with no pin register.
     - It is sampled once, at edge 8, and meets the 500 ps input budget of
       the test ports without a register.
     - ``mbist`` run. Run P2, top at +111.3 ps.
   * - C8
     - The bank RTL asserts that every queued wait-set bit names a valid
       pending entry and that every release names a valid entry. Both arm at
       the first reset.
     - The models check the first property, and their decisions leave the
       second, which cannot happen in them, to an assertion in the RTL.
     - Every testbench run, with the ``pending`` run moving an increment's
       dispatch across the release cycle at each bank. Both assertions were
       seen to fire on a broken pending table.
   * - C9
     - Throughput is specified and measured on held lines.
     - A miss stalls its bank for about 11 cycles from the miss to the
       re-issue, so a stream over lines that are not held runs below two
       increments a cycle.
     - ``workload`` run, 2,000 increments per 1,000 cycles on the random and
       the consecutive-counter streams, with their lines loaded first.
   * - C10
     - The die is 504.58 x 315.36 um, against about 458 x 286 um in the
       plan.
     - The spine counted from the netlist needs 60.48 um for 908 nets at
       20 usable tracks per um with 30% margin, and the die height and the
       1.6:1 width follow from it.
     - Run P2.
   * - C11
     - Setup timing from ``scan_en`` and ``test_mode`` is dropped at the
       functional clock.
     - The top first placed at -340.7 ps (TNS -60.2 ns), every failing path
       starting at one of the two ports. Both are held at 0 in func and
       mbist and are timed at 10 ns in shift.
     - Run P2, top at +111.3 ps after the change.
   * - C12
     - The bank's response has no status field. The fabric writes status
       OK into each response slot that it fills from a bank.
     - Every bank tied the field to OK, so 64 status registers of the merge
       held a constant and were untimed at the top (sign-off ``constrained``
       report of run S2). This is the first RTL change after the freeze.
     - Every testbench run. The new fabric was proved equivalent to the old
       one with its lane status tied to OK. Run S4, ``constrained`` passes
       at the top.
   * - C13
     - Every top port but ``clk`` has a fixed buffer in a strip between the
       die edge and its partition, and the partitions' budgets on those
       ports grow by the buffer (bank cache ports 440 ps, fabric link ports
       610 and 560 ps).
     - The sign-off rule wants a buffer at each port that switches, and the
       stock port buffering had overflowed the strips in run S2.
     - Run S4, ``electrical`` passes at the top, global route with no
       physical overflow.
   * - C14
     - Each partition pads the hold of its input ports by 60 ps instead of
       40 ps.
     - At the fast corner the banks' registers ran 37 ps behind the top's
       in run S2, and the top missed hold by 5.0 ps on cache response
       inputs; its hold repair then put 555 buffers on those nets and lost
       setup at global route.
     - Run S4, hold met at SS and FF at every level.
   * - C15
     - Spare cells at every level, about 1% of its cells, with inputs tied.
     - A released block must accept a metal-only change.
     - Run S4, early sign-off and ``structure`` at every level.
   * - C16
     - The bank leaves the top 740 ps behind its responses and 480 ps on its
       cache ports, early budgets of -40 ps on its spine and cache ports and
       -60 ps on its release and cache request outputs, and in shift 5,100 ps
       on its cache ports and 6,000 ps on its scan ports.
     - Measured port by port as flat slack less the bank's own slack, the top
       took more than the old budgets behind the responses of ``u_bank1``
       and at the cache ports, and the derates on the unshared clock paths
       of the chip's reference register and the banks' registers took up to
       53 ps of hold (Partition budgets document, "Derivation").
     - Run S7, ``make budgets-table`` in func, mbist and shift at SS and FF;
       the bank's own sign-off at the new budgets.
   * - C17
     - The top's clock-tree stage estimates wires by the extraction rules,
       reads each partition's latency at the slew of its clock pin, and sizes
       the delay cells in front of the pin for SS and FF together.
     - Every partition's registers ran 10 to 24 ps late against the top's
       own in flat timing of run S5, from the stage's slower wire estimate
       and a latency taken at an ideal edge.
     - Run S7, clock table of ``make budgets-table``.
   * - C18
     - The top's stubs from partition outputs to their port buffers are held
       against repair.
     - Hold repair put up to 93 ps of delay cells on stubs whose ports had
       18 ps of hold slack or more, and the banks' budgets paid for them.
     - Run S7, ``slack`` at the top and the bank port table.

Review of the closure floorplan and grid
----------------------------------------

The top's grid and port strips were changed after run S2, and the changed
floorplan and grid were reviewed in the same way, from the scripts, a
generated floorplan of the new grid, the technology LEF, the DRC deck and the
partitions' abstracts. The cases T1 to T12 are what that review showed. The
last column names the run that shows the state of each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The core started 4.32 um inside the die and the partitions stood at
       the core's edge, so the strips planned for the port buffers held no
       row at all.
     - serious
     - The core reaches 0.54 um from the die on the north, south and west
       edges, and the partitions keep their places, which leaves five rows
       under soft blockages in each strip.
     - Fixed. Run S3, floorplan report and the floorplan check.
   * - T2
     - The plan counted 1,540 top ports for buffers. The netlist has 2,061
       signal ports, and 2,042 of them meet partition pins directly.
     - medium
     - Every port but ``clk`` gets a buffer, 2,060 in all.
     - Fixed. Run S3, sign-off ``electrical`` at the top.
   * - T3
     - One row cannot hold a bank edge: 324 cache ports at 0.096 um pitch
       over 31 um, and a BUFx4 of 0.378 um leaves 82 buffers a row.
     - medium
     - Five rows a bank edge, and six buffers a row beside the fabric, each
       buffer in line with its port and partition pin.
     - Fixed. Run S3, global route with no physical overflow.
   * - T4
     - Shrinking the spine for the strips leaves 28.5% of margin instead of
       30% at the next step of 2.16 um.
     - medium
     - The spine stays at 60.48 um in the frozen outline, and the strips
       come from the core margin. The floorplan stops when the spine cannot
       hold its nets.
     - Fixed. Run S3, floorplan report (892 nets, 58.32 um needed).
   * - T5
     - The top's M5 and M6 straps cross the strips on 56 of each bank's 324
       cache pin tracks and on 84 of the 518 link pin tracks, so those
       stubs must step off their track.
     - medium
     - None. The stubs are a few um long and the router steps them off the
       strap. Keeping the straps out of the strips would leave the strip
       rows fed only from their ends.
     - Open, listed. Run S3, no router marker and no overflow in the strips.
   * - T6
     - The top's drop meets 1.6% only when every M9 strap is fed along its
       length. Fed at its ends only, the VDD strap over the fabric drops
       about 368 mV.
     - medium
     - The integration notes state the feed that sign-off used and ask the
       chip for a contact on each M9 strap at most 30 um apart.
     - Integration notes, power section.
   * - T7
     - The partitions in the first floorplan of the new grid predated the
       single row of M4-M5 cuts, and the fabric still had 1,185 two-row
       cuts with 0.096 um of M4.
     - medium
     - Every level is rebuilt from a clean checkout.
     - Fixed. Run S3, sign-off ``drc`` at the fabric and the top.
   * - T8
     - The fabric's M6 straps were 0.576 um wide, which is not in the M6
       width table and is an even multiple of the least width.
     - medium
     - 0.544 um, which the table allows.
     - Fixed. Run S3.
   * - T9
     - The last VDD M8 strap ends 10.12 um below the core's north edge, and
       the north supply pins of the partitions hang from it on M7 alone.
     - low
     - None. The drop there is about 3 mV of the 11.2 mV that the top may
       lose, by the review's own estimate.
     - Open, listed. Run S3, sign-off ``ir``.
   * - T10
     - 512 of the 518 link ports stood one M6 track off their fabric pin.
     - low
     - The link ports are placed by script at the fabric pins.
     - Fixed. Run S3, floorplan report.
   * - T11
     - The M7 supply straps stand 32 nm from a least-width wire on the
       reserved tracks, exactly the least spacing. A wider chip bus there,
       or one with a larger spacing rule, would break it.
     - low
     - The integration notes state the strap positions and that the chip's
       buses on the reserved tracks must be of least width and spacing.
     - Integration notes, routing section.
   * - T12
     - The 247 corridor ports are packed into 17.28 um while 43 um of the
       west edge below the fabric is unused.
     - low
     - None. The corridor's ports meet their buffers in the corridor, and
       the routes there had no overflow.
     - Open, listed. Run S3.

