S6 and S7: the top's clock at the partition pins and one set of bank budgets
============================================================================

Release 1.0 (run S5) left every partition's registers late against the top's own registers in flat
timing, by 13.9 ps to 24.4 ps at SS and 10.1 ps to 17.5 ps at FF, although the clock-tree stage had put
each partition within 3.2 ps. The responses of ``u_bank1`` took 29 ps more than their budget of 600 ps,
and the cache ports missed their 440 ps by up to 8 ps. The work was judged on trial builds T1 to T7 of
the top (``make layouts`` in a working tree, flat timing of the flow's own parasitics by the same session
as ``make check-flat-timing``), and then built from clean clones as runs S6 and S7.

Causes and fixes
----------------

- **Estimated clock wires.** The clock-tree stage estimated wires by the platform's wire values. In S5
  it put the top's register mean at 629.0 ps at SS, where the routed and extracted top gave 544.9 ps, so
  the tree stage saw the top's side of each partition's clock 16% slower than it was. It balanced that
  against the partition's latency from its view, which does not scale with the top's wires, and left the
  partitions late once routed. The stage now estimates by the extraction rules: at the S5 tree stage that
  gives 548.5 ps for the top's mean, and the pin of ``u_bank0`` within 0.1 ps of the extracted one.
- **Latency at an ideal edge.** Each partition's latency was its register mean with an ideal edge at its
  clock pin. The top drives the pin through a delay cell with a slew of 40 to 43 ps at SS and 24 to 29 ps
  at FF, and the bank's latency then grows by 8.6 ps at SS and 3.6 ps at FF (S5 layouts, the bank alone
  with ``set_input_transition``), which is what flat timing showed inside the bank. The finish stage now
  writes the latency against the slew at the pin, and the top reads it at the pin's slew.
- **Granularity of the delay cells.** Whole ``BUFx4`` cells moved a partition by about 25 ps, and the old
  loop stopped within 12 ps. The cells in front of each pin are now sized among buffers and delay cells of
  two thresholds to the least of the larger offset at SS and FF, and a fast buffer joins the chain where
  that leaves more than 3 ps.
- **Hold cells on the port stubs.** At global route every top output had 18 ps of hold slack or more, yet
  the top's hold repair put delay cells on 215 of the 740 stubs from the banks' cache request pins to
  their port buffers and on 113 of the 256 fabric link stubs, up to 93 ps at SS on one port. The bank
  port table read this as the top taking 61 ps more than the cache budget. The stubs of partition outputs
  are now held (``dont_touch``) from the floorplan on.
- **Bank budgets.** Measured as the flat slack of each bank port less its slack in the bank alone, the
  top took 23 ps more than 700 ps behind the responses, where the merge decodes ``rsp_valid`` into its lane
  choice and credit counters in the same cycle. The derates on the clock paths that the chip's reference
  register and a bank's registers do not share took up to 31 ps of hold at FF and up to 53 ps at SS where
  the top captures from the bank, and about 20 ps of setup on the cache ports. The bank now leaves the
  top 740 ps behind the responses (the bank keeps 230 ps, about 50 ps over its side), 480 ps on the cache
  ports, an early budget of -40 ps on the spine and cache inputs and outputs and -60 ps on the release and
  cache request outputs, and in shift 5,100 ps on the cache ports and 6,000 ps on the scan ports, which
  meet the top's own ports and share their half of the period with the top's port buffers, wires and hold
  cells. The Partition budgets document derives each number.

Trials
------

Each trial is a build of the top, and of the bank where its budgets changed, in a working tree, with flat
timing of the flow's parasitics. The offsets are each partition's register mean less the top's own, worst
over the five instances.

=====  ==================================================  ============  ============  ==========  ===========
Trial  Change                                              SS offset     FF offset     Late        Early
                                                           (ps)          (ps)          margin      margin
=====  ==================================================  ============  ============  ==========  ===========
S5     release 1.0                                         +13.9..+24.4  +10.1..+17.5  -29.0       (old table)
T1     extraction-rule estimates, sized delay cells        -1.9..+5.7    +2.1..+10.2
T2     partition pins tapped from trunk nets of the tree   up to +33.4   up to +32.8
T3     delay cells sized again on the routed top           taken back
T4     latency against slew, responses 700 ps              -4.7..+2.2    +1.4..+9.4
T5     budgets 740/480 ps, early -40 ps                    -4.2..+3.5    -2.2..+2.9    -61.3       -8.1
T6     port stubs held, a second delay cell where needed   -3.6..+4.0    -2.6..+7.4    +10.2       -12.5
T7     release and cache request outputs early -60 ps      -5.7..+4.3    +2.8..+4.6    +21.1       +17.7
=====  ==================================================  ============  ============  ==========  ===========

- T2 moved each pin to the nearest trunk net that left a delay in the ratio of slow to fast delay that
  cells give. For the east banks and the fabric the nearest such nets were 180 to 380 um away, and the
  long wires and chains of up to nine cells left ``u_bank1`` 33.4 ps late at SS on the routed top, by
  the partitions' views (flat timing was not run on T2). It was not kept.
- T3 sized the delay cells again on the routed and extracted top, in the ECO stage. The cells that it
  changed moved in legalization, their nets were routed again, and the result was worse: the largest
  offset went from 10.5 ps to 23.8 ps and setup from +11.1 ps to -9.2 ps, by the partitions' views. The
  round was taken back, and
  the ECO stage now only reports each partition's offset.
- Between T4, T5, T6 and T7 the top's tree itself changed with the bank's layout, and the east banks'
  offset at FF against SS moved with it. A partition's branch that carries more wire than the top's own
  branches runs relatively later at FF, since wire delay does not change between corners; delay cells,
  whose delay does, cannot take that out.

Runs S6 and S7
--------------

Run S6 was a clean clone of commit 7da0805, built with ``make -j2 signoff SIGNOFF_ARGS=--record``. The
bank and the fabric passed sign-off. The top failed ``electrical``, and its run was stopped there:

.. code-block:: text

   fail slew/func/SS: 147 pins over; worst port_buf_scan_out_40/A 0.9684 ns (at most 0.32),
     port_buf_scan_out_46/A 0.8962 ns (at most 0.32)

The port stubs had been held against repair for every partition output, and the scan-out stubs run
across the die from the partitions to the corridor, where repair had buffered them before. Commit f001cb9
holds only the cache request and link stubs, which run a few um from the partition pin to the port buffer
in its strip. Run S7, a clean clone of f001cb9 built the same way, passed sign-off at every level with
``make checks`` and the scan shift passing (75 min 48 s with the DRC of seeds 1 and 2 beside it). Its
layouts equal those of the last trial build byte for byte.

.. code-block:: text

   SIGNOFF PASS riu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riu_fabric: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat-timing: worst setup 15.4 ps, worst hold 8.3 ps over 3 modes at SS, FF, 5 partition
     instances, extracted parasitics on every loaded driver and on both sides of 4224 partition pins
   worst late margin +21.7 ps cache_rsp_* u_bank3 func SS
   worst early margin +16.2 ps release_* u_bank2 func SS

Before and after, from flat timing with the sign-off command's parasitics (S5 from ``make budgets-table``
of run S4, whose layouts S5 repeats):

=======================================================  ==================  ==================
Figure                                                   S5                  S7
=======================================================  ==================  ==================
Partition register mean less the top's, SS               +13.9 to +24.4 ps   -7.2 to -1.8 ps
Partition register mean less the top's, FF               +10.1 to +17.5 ps   -4.2 to +4.2 ps
Worst late margin of a bank port group                   -70.2 ps            +21.7 ps
Worst early margin of a bank port group                  -32.5 ps            +16.2 ps
Views against flat, worst setup difference (func)        20.4 ps             3.2 ps
Flat timing, worst setup and hold                        +13.3, +7.9 ps      +15.4, +8.3 ps
Top's hold at FF by the views (sign-off)                 +1.5 ps             +11.0 ps
Bank, fabric and top setup at SS (sign-off)              +14.3, +21.1,       +19.0, +13.0,
                                                         +36.8 ps            +11.7 ps
=======================================================  ==================  ==================

The S5 margins are those of the present method, computed on the S5 layouts (Partition budgets document,
"Clock terms in the margins"). The fabric's setup slack fell from +21.1 ps to +13.0 ps and the top's from
+36.8 ps to +11.7 ps. The fabric's own tree and repair changed with the new wire estimate, and the top's
paths into the partitions with their clocks; the worst paths were not compared with those of S5.

What was not done: the offsets of ``u_bank1``, ``u_bank0`` and ``u_bank3`` at SS stay outside 5 ps; the views'
differences from flat timing above 5 ps at the scan pins in shift and the rest at the pins that face the
top's ports were not traced path by path; flat timing at TT was not run.
