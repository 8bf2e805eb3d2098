Integration notes
=================

Fergus-RIU sits beside one memory-side cache group. Its west edge faces the
router of the scale-out fabric, its north and south edges face the four cache
slices of the group, and its east edge faces the HBM controller and has no
pins. These notes list what the chip must provide and what it must not do.
The ports and their protocols are given in the Interface document.

Pins and edges
--------------

========  ===================================================================
Edge      Pins
========  ===================================================================
West      ``fab_in_*`` and ``fab_out_*`` along the fabric partition. ``clk``,
          ``rst_n``, ``scan_*``, ``test_mode`` and ``bist_*`` in the corridor
          at the south end of the west edge
North     ``cache0_*`` then ``cache1_*``, from west to east
South     ``cache2_*`` then ``cache3_*``, from west to east
East      None
========  ===================================================================

The outline is 504.58 x 315.36 um, as measured in the placement run of the
trial netlist (run P2). The corridor is 17.28 um tall.

The clock enters at the south-west corridor. The top balances its own flops
against the partitions' insertion delay, so the chip sees one clock pin with
one insertion delay.

Reset of the cache group
------------------------

``rst_n`` must reset the whole cache group together: the unit, the router
port that faces it and the four cache slices. Every partner drops its
transfers in flight and its credits with it. The unit cannot recover from a
partner that keeps an acknowledge or a credit across the reset. It drops and
counts what it can recognise, but an acknowledge that arrives after its write
id has been used again would release the wrong page write.

Two timing rules hold for the group reset:

* ``rst_n`` is low for at least 8 cycles.
* A partner returns its first credit no earlier than the 8th rising edge of
  ``clk`` after ``rst_n`` is sampled high. Inside the unit the reset passes
  two registers, and a credit that comes earlier can be lost.

The router must not give the unit more than 64 credits at a time, and each
slice must not give its bank more than 63.

Input timing
------------

The chip must drive every input within the specification's budgets, 550 ps
of input delay on the link and 500 ps on the test pins. Two inputs have no
register at the unit's pin and go straight into logic, so a late arrival on
them takes time from the unit's own path:

* ``fab_out_ready`` loads the egress output register in the same cycle,
  because the next flit must replace the one that the router takes.
* ``bist_start`` goes straight into the MBIST controller.

``scan_en`` and ``test_mode`` are not timed at the functional clock. They
must be held low in functional and MBIST mode, and they are timed at the
10 ns shift clock.

Cache slices
------------

Counter lines belong to the unit. While a line is held by a bank, the bank's
copy is the only current one, and the slice's copy is stale until the line is
written back. A page write that hits a held line updates only that copy.
Cores must therefore neither read nor write counter lines through the cache.
They read flags only by a flag poll over the fabric, and software must keep
counters in lines that are used for nothing else.

Each slice must handle the requests of its port in order for the same line.
A fill that follows a write-back or a page write of the same line must return
the data that they wrote. The bank relies on this when it evicts a dirty line
and fetches it again soon after, and when a poll follows a page write that
missed.

A slice must acknowledge every page write exactly once. It may take any time,
but the increments that wait on the write hold up their bank until it does,
and with enough of them the whole unit. The response channel has no
back-pressure, and the bank always has room for what it asked for.

MBIST
-----

An MBIST run is requested by holding ``bist_start`` high through a reset. The
unit samples it once, at the 8th rising edge after ``rst_n`` is sampled high,
and ignores it from then on until the next reset. A run therefore never meets
traffic, and ``bist_start`` may stay high or change freely after that edge.
The clock must run at 1.0 GHz during the run.

``bist_done`` rises at the end of the run, 5,153 cycles after the sample
edge in the ``mbist`` run against the specification's 20,000, and
``bist_fail`` is then valid. The unit returns
to normal operation by itself after the run, with its counter lines invalid.
The per-macro result can be read in the ``MBIST_RESULT`` register, and the
macro numbering is given in the Interface document, section "MBIST result
bits".

Scan ports
----------

The unit has N = 120 scan chains. Each partition's chains have their own
``scan_in`` and ``scan_out`` bits:

=============  =================  ======
Level          Bits               Chains
=============  =================  ======
Bank 0         ``[23:0]``         24
Bank 1         ``[47:24]``        24
Bank 2         ``[71:48]``        24
Bank 3         ``[95:72]``        24
Fabric         ``[111:96]``       16
Top            ``[119:112]``      8
=============  =================  ======

Bank b uses ``scan_in[b*24 +: 24]`` and the same bits of ``scan_out``. The
fabric partition uses ``[96 +: 16]`` and the top ``[112 +: 8]``.

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high, and
``test_mode`` also stays high in capture so that the SRAMs, which are black
boxes in scan, are never enabled. No chain is longer than 300 flops. The
stitched chains hold 260 or 261 flops in a bank, 195 or 196 in the fabric
partition and 244 or 245 in the top. The kit's scan flop has an inverting
output, so a chain with an odd number of flops inverts. The Scan chain map
gives the length and order of each chain and is written from the stitched
netlists.

``rst_n`` does not disturb shift. Every reset in the unit is synchronous and
acts on the functional data input of the flop, which is not selected while
``scan_en`` is high.

Power and IR drop
-----------------

The unit draws power through the chip's M9. The partitions have their power
pins on M6, and the top carries straps on M8 and M9 across the whole outline.

The static IR-drop limit of 2% per rail is shared between the levels, since
their drops add. The top takes 1.6%, from the feed points on M9 down to the
partitions' M6 pins, and each partition takes 0.4% from its pins down to its
cells. The top's drop is analysed with pad-sized feed points on M9 at a 50 um
pitch for each rail, standing for the chip's bumps. The chip must connect
each rail to the unit's M9 at least that densely, or the top's share will not
hold.

The top's IR analysis must carry the partitions' load as well as its own:

* SRAM power at the macro positions, active every cycle: 4 mW per
  ``fakeram_256x128`` and 2 mW per ``fakeram7_256x34`` and
  ``fakeregfile_64x64``. That is 18 mW in each bank's macro row (about
  2.8 W/mm\ :sup:`2`) and 16 mW in the fabric partition's macro column.
* The logic power of each partition, spread over its cell area. It is taken
  from each partition's power report with the activity of the ``workload``
  run. Until that run exists, synthesis's power report at its default
  activity stands in for it, as an estimate.

The top's IR-drop run with this load has not been made yet.

Routing over the unit
---------------------

The partitions route on M1 to M6. The top routes signals on M1 to M7 and uses
M8 and M9 for power only. Its M7 also carries supply straps, which sit only on
the tracks that the top may use.

Every third M7 track across the outline is kept free for the chip's own
buses. The M7 tracks lie at a pitch of 0.064 um from the kit's offset of
0.016 um at the die's west edge, and the free ones are tracks 0, 3, 6 and so
on, which repeat every 0.192 um. The top places neither wires nor vias on
them, including the power vias from M8 down to the partition pins. The chip
must place the unit so that this grid matches its own buses, which means an
x offset that is a multiple of 0.192 um from the chip's reserved grid.
