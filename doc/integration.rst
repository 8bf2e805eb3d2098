Integration notes
=================

Fergus-RIU sits beside one memory-side cache group. Its west edge faces the
router of the scale-out fabric, its north and south edges face the four cache
slices of the group, and its east edge faces the HBM controller and has no
pins. These notes list what the chip must provide and what it must not do.
The ports and their protocols are given in the Interface document. Figures
measured on the layout name their run. Most are from run S4 at commit
21cfb9e, and the few that could not be measured again keep the label of run S2
at commit 09defef.

Outline
-------

The unit is one hard block of 504.576 x 315.360 um (159,123 um\ :sup:`2`),
with its origin at the south-west corner of the die. Its core stands 0.54 um
inside the north, south and west edges of the die and 4.32 um inside the east
edge, and the partitions stand inside the core. The floorplan report of run S4
places them as follows:

============  =================  =================  ===========
Region        x (um)             y (um)             Orientation
============  =================  =================  ===========
``u_bank0``   173.664 - 332.640  187.920 - 311.040  R0
``u_bank1``   341.280 - 500.256  187.920 - 311.040  R0
``u_bank2``   173.664 - 332.640  4.320 - 127.440    MX
``u_bank3``   341.280 - 500.256  4.320 - 127.440    MX
``u_fabric``  4.752 - 35.748     64.704 - 310.944   R0
Spine         173.664 - 500.256  127.440 - 187.920
============  =================  =================  ===========

Every port except ``clk`` has a ``BUFx3_ASAP7_75t_L`` buffer at a fixed place
in a port strip between the die edge and the partition that it serves, 2,060
buffers in all. The strips are 4.32 um deep on the north and south edges, with
five rows of buffers over the banks, and 4.75 um deep on the west edge beside
the fabric partition. The top logic column between the fabric strip and the
west banks is 137.92 um wide, the channel between the two banks of a row is
8.64 um, and the corridor for the clock, reset and test pins at the south end
of the west edge is 17.28 um tall.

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

The top's final DEF of run S4 places the 2,063 pins as below, 2,061 signal
pins on the die edge and the two supply pins on M9 inside the outline (see
"Power and IR drop"). The spans are those of the pin centres. West edge pins
on M4 are 0.084 x 0.024 um, ``scan_out`` on M6 is 0.069 x 0.032 um and the
link pins on M6 are 0.070 x 0.032 um. North and south pins on M5 are
0.024 x 0.084 um. A cache or link pin takes the layer, track and size of the
partition pin that its buffer drives or is driven by.

=====  ==============================================  =====  =====  ===================  ========
Edge   Ports                                           Pins   Layer  Span (um)            Pitch
=====  ==============================================  =====  =====  ===================  ========
West   ``scan_out[119:0]``                             120    M6     y 6.288 - 21.520     0.128 um
West   ``test_mode``, ``scan_en``, ``rst_n``,          7      M4     y 9.420 - 9.996      0.096 um
       ``clk``, ``bist_start``, ``bist_fail``,
       ``bist_done``, from south to north
West   ``scan_in[119:0]``                              120    M4     y 10.092 - 21.516    0.096 um
West   ``fab_out_flit``                                256    M6     y 103.120 - 135.760  0.128 um
West   ``fab_out_credit``, ``fab_out_valid``,          3      M4     y 130.092 - 133.644
       ``fab_out_ready``, from south to north
West   ``fab_in_ready``, ``fab_in_valid``              2      M4     y 192.780 - 192.876
West   ``fab_in_credit``                               1      M6     y 192.848
West   ``fab_in_flit``                                 256    M6     y 225.232 - 257.872  0.128 um
North  ``cache0_req_*``                                185    M5     x 252.588 - 270.252  0.096 um
North  ``cache0_rsp_*``                                139    M5     x 270.348 - 283.596  0.096 um
North  ``cache1_req_*``                                185    M5     x 420.204 - 437.868  0.096 um
North  ``cache1_rsp_*``                                139    M5     x 437.964 - 451.212  0.096 um
South  ``cache2_req_*``                                185    M5     x 252.588 - 270.252  0.096 um
South  ``cache2_rsp_*``                                139    M5     x 270.348 - 283.596  0.096 um
South  ``cache3_req_*``                                185    M5     x 420.204 - 437.868  0.096 um
South  ``cache3_rsp_*``                                139    M5     x 437.964 - 451.212  0.096 um
East   none
=====  ==============================================  =====  =====  ===================  ========

Each cache port stands over its own bank, from 79 to 110 um east of the
bank's west edge, with the request pins west of the response pins.

Clock
-----

``clk`` enters on M4 at the west edge, at y = 9.708 um in the corridor. The
top's tree runs from there through the top logic column and along the spine.
It balances the top's own registers against the partitions' registers, which
it reaches through delay cells in front of each partition's clock pin, so the
chip sees one clock pin with one insertion delay. We take the insertion delay
as the mean clock arrival of the registers, midway between early and late.
Flat timing of the final layouts of run S16 (release 2.2), with a
``BUFx4_ASAP7_75t_R`` driving ``clk``, gives (clock table of ``make
budgets-table``, run R2.2):

=============================================  ========  ========
Point                                          SS        FF
=============================================  ========  ========
Insertion delay, all registers                 580.6 ps  361.0 ps
The top's own registers                        579.9 ps  360.7 ps
``u_bank0`` first clock buffer                 386.4 ps  247.5 ps
``u_bank1`` first clock buffer                 385.4 ps  245.0 ps
``u_bank2`` first clock buffer                 385.3 ps  246.9 ps
``u_bank3`` first clock buffer                 385.7 ps  245.1 ps
``u_fabric`` first clock buffer                405.2 ps  258.7 ps
=============================================  ========  ========

The register counts include the spare flops, which hang on the clock tree
but are in no scan chain. At SS the partitions' registers lie from 1.9 ps
early (``u_fabric``) to 1.6 ps late (``u_bank3``) against the top's mean,
and at FF from 1.0 ps early (``u_fabric``) to 1.6 ps late (``u_bank0``), as
the Partition budgets document gives them with the partitions' latency; the
aim is 5 ps. The top's ECO stage balanced the delay cells in front of the
partitions' clock pins on the open extraction, and its trim stage resized
four of them against flat timing of the same build (run record R2.2); before
the ECO stage's clock round the banks lay 7.3 to 14.3 ps early at SS. The figures are the same in every mode. Flat timing at TT was not
run. Release 1.3's tree (run S10) had an insertion delay of 498.1 ps at SS
and 300.0 ps at FF; the top of release 2.0 was synthesized and laid out
again at 909 ps, and its tree is longer.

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
slice must not give its bank more than 63. The Interface document, section
"Reset", gives the edges of the reset sequence.

Revisions
---------

The chip tells the unit's revision from the ``ID`` register (configuration
register 0x00), which reads ``64'h0000_0000_5249_5501`` in revision 1
(releases 1.0 and 1.1) and ``64'h0000_0000_5249_5502`` in revision 2
(releases 1.2 and 1.3). Bits 7:0 give the revision. Software should read
``ID`` once after reset and use ``STATUS`` bit 3 (cache error) only in
revision 2, where it reads 1 while any cache error counter is non-zero. In
revision 1 that bit reads 0, so revision 1 needs the four ``ERR_CACHE``
counters read instead.

Release 2.0 is the 1.1 GHz speed grade of release 1.3: the same function,
registers, ``ID`` (revision 2), ports, pins and outline, closed at 909 ps. The
``ID`` does not tell the grades apart, so the chip must know from the part
which clock it may run. Release 1.3 stays the 1.0 GHz part.

Release 1.3 has the function, the registers and the ``ID`` of release 1.2.
Release 1.2 made the change as a metal-only ECO of the fabric partition, and
release 1.3 carries it in the RTL, with the fabric synthesized and laid out
again to new port budgets and the top laid out again with it. Ports,
floorplan, the fabric's outline and pin places are the same in every release,
so the chip's view of the unit does not change.

Input timing
------------

The chip must drive every input and take every output within the
specification's budgets, which are the same in ps for the 1.1 GHz grade but
for the test and reset ports, which keep half the period (500 ps at 1.0 GHz):

==================================  ===========  ============
Ports                               Input delay  Output delay
==================================  ===========  ============
Fabric link, ``fab_*``              550 ps       500 ps
Cache ports, ``cacheB_*``           400 ps       400 ps
Reset, scan, test and BIST ports    454.5 ps     454.5 ps
==================================  ===========  ============

The delays count from the clock arrival of the top's register nearest the
mean of the top's own registers (579.9 ps at SS and 360.7 ps at FF, see
"Clock"), and the minimum of each is 0. The unit is timed with a
``BUFx4_ASAP7_75t_R`` driving every input and 4.0 fF on every output. Flat
timing of the final layouts of run S16 at 909 ps with these budgets passes in
every mode at SS and FF, with +14.7 ps of setup and +9.1 ps of hold at worst.

Two inputs have no register at the unit's pin and go straight into logic, so
a late arrival on them takes time from the unit's own path:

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
The clock runs at the grade's frequency during the run, 1.1 GHz for release 2.0
(1.0 GHz for release 1.3), as the mbist mode is timed.

``bist_done`` rises at the end of the run, 5,153 cycles after the sample
edge in the ``mbist`` run of run S2 against the specification's 20,000, and
``bist_fail`` is then valid. The unit returns
to normal operation by itself after the run, with its counter lines invalid.
The per-macro result can be read in the ``MBIST_RESULT`` register, and the
macro numbering is given in the Interface document, section "MBIST result
bits".

``test_mode`` and ``scan_en`` must be low through the whole run. The three
BIST ports stand on M4 in the corridor and are timed at the functional clock:

==============  ===  ===================  ==========================================
Port            Dir  Budget               Notes
==============  ===  ===================  ==========================================
``bist_start``  in   500 ps input delay   No pin register, straight into the MBIST
                                          controller, sampled at edge 8 only
``bist_done``   out  500 ps output delay  Registered, high from the end of the run
                                          until reset
``bist_fail``   out  500 ps output delay  Registered, valid while ``bist_done`` is
                                          high
==============  ===  ===================  ==========================================

Scan ports
----------

The unit has N = 120 scan chains. Each partition's chains have their own
``scan_in`` and ``scan_out`` bits:

=============  =================  ======  ==========  =====================
Level          Bits               Chains  Length      Inverting chains
=============  =================  ======  ==========  =====================
Bank 0         ``[23:0]``         24      260 or 261  19 (chains 5 to 23)
Bank 1         ``[47:24]``        24      260 or 261  19 (chains 5 to 23)
Bank 2         ``[71:48]``        24      260 or 261  19 (chains 5 to 23)
Bank 3         ``[95:72]``        24      260 or 261  19 (chains 5 to 23)
Fabric         ``[111:96]``       16      194 or 195  13 (chains 3 to 15)
Top            ``[119:112]``      8       235 or 236  1 (chain 6)
=============  =================  ======  ==========  =====================

Bank b uses ``scan_in[b*24 +: 24]`` and the same bits of ``scan_out``. The
fabric partition uses ``[96 +: 16]`` and the top ``[112 +: 8]``.

Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high, and
``test_mode`` also stays high in capture so that the SRAMs, which are black
boxes in scan, are never enabled. No chain is longer than 300 flops. The
kit's scan flop has an inverting output, so a chain with an odd number of
flops inverts, and the table gives which chains do. Chain numbers count
within the level. The Scan chain map gives the length and order of each chain
and is written from the final netlists and DEF files.

In shift every port of the unit has 5 ns of input and output delay, half the
period, with a minimum of 0. ``scan_in`` stands on M4 and ``scan_out`` on M6 in the
corridor, bit 0 at the south end. Flat timing in shift of run S10 passes
with +3,883.6 ps of setup and +8.3 ps of hold at worst. On the final
netlists of run S10, a shift through every chain of the Scan chain map
passes in simulation at each level, at the top with the partitions'
netlists. Between their flops the chains there pass 7,968 buffers, inverters
and delay cells (2,145 of them delay cells from hold repair), against 1,135
in the stitched netlists of run S5.

``rst_n`` does not disturb shift. Every reset in the unit is synchronous and
acts on the functional data input of the flop, which is not selected while
``scan_en`` is high.

Spare cells
-----------

Every level carries groups of spare cells, so that a released layout can take
a metal-only change. A group is a cluster of 14 cells, about 3 x 2 um, whose
inputs are all tied low by the group's own tie cell and whose outputs are
open:

========  =======================  =====
Name      Cell                     Count
========  =======================  =====
``inv``   ``INVx1_ASAP7_75t_R``    3
``nand``  ``NAND2x1_ASAP7_75t_R``  2
``nor``   ``NOR2x1_ASAP7_75t_R``   2
``mux``   ``AO22x1_ASAP7_75t_R``   2
``buf``   ``BUFx2_ASAP7_75t_R``    2
``flop``  ``SDFHx1_ASAP7_75t_R``   2
``tie``   ``TIELOx1_ASAP7_75t_R``  1
========  =======================  =====

The kit has no 2:1 mux with a layout, so a spare mux is an AO22 with one of
the group's inverters on the select. The flops are the scan flop that the
flow puts in for every register. Their clock pin is on ``clk``, so the clock
tree reaches them, and D, SI and SE are tied low. They are in no scan chain.
The gates and the tie cell are dont_touch, so that repair neither sizes nor
removes them. The flops are not, because the clock tree builder stops at a
dont_touch flop.

The groups are added after global placement, at least one percent of the
cells that synthesis gives the level, and are spread by free area over the
level's logic, clear of the macro halos and the keep-out channels:

==========  ======  =====  ==================================================
Level       Groups  Cells  Places
==========  ======  =====  ==================================================
riu_bank    18      252    ``west0`` to ``west11`` west of the macro row,
                           ``north0`` to ``north2`` above it and ``south0``
                           to ``south2`` below it
riu_fabric  7       98     ``logic0`` to ``logic6`` east of the buffer
                           column, from south to north
riu_top     4       56     ``column0`` to ``column2`` in the top logic column
                           and ``corridor0`` in the corridor below the fabric
==========  ======  =====  ==================================================

Each copy of the bank has its own groups, so the unit holds 83 groups and
1,162 spare cells. The placement stage lists every group with the box around
its cells in its report ``3_spares.rpt``.

Release 1.2 used eleven of the fabric's spare cells for its ECO. Release 1.3
builds that logic from base cells, so every spare group is again whole and
unused at every level.

A spare cell is named ``spare_<group>_<cell><n>`` (``spare_west3_nand1``),
and the tie cell of a group is ``spare_<group>_tie`` on the net
``spare_<group>_low``. An ECO script finds them by name::

    get_cells spare_*            every spare cell of the level
    get_cells spare_north1_*     one group
    get_cells spare_*_flop*      the spare flops

The spare cells count toward no cell figure. The cell target is measured on
the synthesized netlists, before the spares exist, and the scan chain
lengths, the SLVT share and the floorplan check leave them out by name. They
are counted in the utilization and area figures of placement and the later
stages, where they add at most 0.2 points at each level. The spare cells
came after run S2, so the figures of run S4 include them and those of run S2
do not.

Power and IR drop
-----------------

The unit draws power through the chip's M9 at 0.7 V. The partitions have
their power pins on M6, 0.288 um straps every 4.32 um with VDD and VSS
alternating. The top carries M7 straps of the least width on the free tracks,
a VDD and VSS pair every 12 tracks (0.768 um), and M8 and M9 straps of 1.2 um
at a 10.8 um pitch across the whole outline, partitions included. Every
crossing of a top M7 strap with a partition's supply pin has V6 cuts: 22,848
on each rail of each bank and about 15,000 on each rail of the fabric (the
floorplan stage writes the counts to ``2_grid_cuts.tsv``).

The static IR-drop limit of 2% per rail is shared between the levels, since
their drops add. The top takes 1.6%, from the feed points on M9 down to the
partitions' M6 pins, and each partition takes 0.4% from its pins down to its
cells.

Every M9 strap of the top is a supply pin, 46 of VDD and 47 of VSS, each
1.2 um wide and running from y = 0.53 to 314.83 um. VSS straps are centred at
x = 2.54 + 10.8 k um and VDD straps at x = 4.94 + 10.8 k um. The sign-off IR
check holds each rail ideal along the whole length of every one of these
straps, so the chip must feed each M9 strap along its length, with contacts
on each strap at most 30 um apart. Fed at their ends alone, the straps over
the fabric would drop several hundred mV (design review case T6).

With this feed, run S12 (release 2.0) measures a static drop at the top of
0.87% on VDD and 0.78% on VSS, worst at the load node of the south-east bank,
and 0.15% in the bank and 0.38% in the fabric, so the worst sum is 1.24%
against 2% (VDD). The sign-off command places each partition's current at a
node on each of its supply straps, not at its cells, so the top's figure
shows how the grid feeds the partitions' pins. Each partition's own figure
covers its macro rows.

Sign-off's IR check draws at every macro more current than the grade needs.
It charges each macro with the energy of the kit's SRAM view, 1.345 pJ on
every edge of each clock pin whether the macro is accessed or not, and adds
the specification's 1.0 GHz macro power on top. Its currents in run S12:

============================  =================  ========  =================
Instance                      Sign-off, S12      At 0.7 V  1.1 GHz grade
============================  =================  ========  =================
``fakeram_256x128``, each     7.14 to 7.16 mW    10.2 mA   4.4 mW, 6.3 mA
``fakeram7_256x34``           5.12 mW            7.3 mA    2.2 mW, 3.1 mA
``fakeregfile_64x64``, each   8.04 to 8.05 mW    11.5 mA   2.2 mW, 3.1 mA
Each bank, at the top         39.07 mW           55.8 mA   25.2 mW, 35.9 mA
``u_fabric``, at the top      67.32 mW           96.2 mA   20.6 mW, 29.4 mA
Unit, each rail               226.0 mW           322.9 mA  123.6 mW, 176.6 mA
============================  =================  ========  =================

The cells draw the same current in sign-off's run as in the grade's budget,
so the drops above bound those of the grade's power. The project's IR split check runs the partitions
again with the grade's 4.4 mW and 2.2 mW added to the views' energy, and takes
the top's drop 1.1 times. It gives 0.39% in the fabric, 0.96% at the top and
1.33% for the worst rail in run S12, a wider bound than needed (run record
W1).

The chip should budget the cells' power at the workload plus the
specification's macro power at its clock: 4.4 mW a 256x128 macro and 2.2 mW
the others at 1.1 GHz (release 2.0), 4.0 mW and 2.0 mW at 1.0 GHz (release
1.3). The cells' power is that of the ``workload`` run, func mode at TT, of
run S12 for 1.1 GHz and of run S10 for 1.0 GHz. Run S14 (release 2.1) gives
the S12 figures within 0.01 mW, since its partitions are S12's and its top
differs only in the trim's cells. Run S16 (release 2.2) gives the unit's
cells 27.8 mW against 26.8 mW (``make power-split``), so the unit's budget at
1.1 GHz is 124.6 mW:

=======================  =========  =========  =========  =========
Level                    Budget,    Sign-off,  Budget,    Sign-off,
                         1.1 GHz    S12        1.0 GHz    S10
=======================  =========  =========  =========  =========
``riu_bank``, each       25.2 mW    39.1 mW    22.9 mW    37.3 mW
``riu_fabric``           20.6 mW    67.3 mW    18.5 mW    62.6 mW
``riu_top``, own cells   2.5 mW     2.5 mW     2.3 mW     2.3 mW
Unit                     123.6 mW   226.0 mW   112.3 mW   213.9 mW
=======================  =========  =========  =========  =========

Sign-off's figure is made of the cells, the views' energy and the limits'
macro power, which is the 1.0 GHz figure in both runs:

=======================  ========  =========  =========  ========  =========  =========
Level                    Cells,    Views,     Limits,    Cells,    Views,     Limits,
                         S12       S12        S12        S10       S10        S10
=======================  ========  =========  =========  ========  =========  =========
``riu_bank``, each       5.35 mW   15.72 mW   18.0 mW    4.87 mW   14.38 mW   18.0 mW
``riu_fabric``           2.95 mW   48.37 mW   16.0 mW    2.54 mW   44.11 mW   16.0 mW
``riu_top``, own cells   2.45 mW   none       none       2.28 mW   none       none
Unit                     26.81 mW  111.23 mW  88.0 mW    24.31 mW  101.62 mW  88.0 mW
=======================  ========  =========  =========  ========  =========  =========

At 1.0 GHz sign-off's figure therefore exceeds the budget by the views'
energy alone. At 1.1 GHz it exceeds it by the views' energy less the tenth
that the grade adds to the macros, 1.8 mW a bank, 1.6 mW for the fabric and
8.8 mW for the unit. Of the views' 111.23 mW in the unit, 106.42 mW is the
clock pins' energy (36 pins at 2.96 mW) and the rest their leakage and other
pins. The cells' figure holds the clock network, the registers, the
combinational cells and their leakage, which is 0.15 mW for the unit in run
S12. Sign-off's leakage figure also holds the views' leakage of 0.13 mW a
macro.

We take the specification's macro power as each macro's whole power, leakage
included. The activity comes from a simulation without cell delays, so
glitch power is left out, and every figure is an estimate. Release 2.0 run at
1.0 GHz would take about 112.4 mW, from the cells of run S12 with their
dynamic power scaled by 0.91 and their leakage kept, within 0.1 mW of run
S10.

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

The top's DEF of run S4 keeps two M7 track patterns of 2,628 tracks each,
from x = 0.080 um and x = 0.144 um at a 0.192 um step, so the reserved tracks
are the 2,628 at x = 0.016 + 0.192 n um for n = 0 to 2,627. In its final DEF
we counted 1,151 M7 signal segments, 2,256 signal vias from M6 to M7, 1,300
M7 supply straps, 91,365 supply vias from M6 to M7 and 37,700 from M7 to M8.
None of their M7 shapes comes within 0.016 um of a reserved track's centre
line, so a wire of the least width on a reserved track touches none of them.

Apart from those tracks the chip must keep out of the whole outline on every
layer, M1 to M9. Inside the unit the top keeps seven soft placement blockages,
which concern only its own cells:

==============================================  ===========================  ===========================
Blockage                                        x (um)                       y (um)
==============================================  ===========================  ===========================
Channel between ``u_bank2`` and ``u_bank3``     332.640 - 341.280            4.320 - 127.440
Channel between ``u_bank0`` and ``u_bank1``     332.640 - 341.280            187.920 - 311.040
Pin band along the south banks' spine edge      173.664 - 500.256            127.440 - 131.760
Pin band along the north banks' spine edge      173.664 - 500.256            183.600 - 187.920
Port strip south of the south banks             173.664 - 500.256            0.540 - 4.320
Port strip north of the north banks             173.664 - 500.256            311.040 - 314.820
Port strip west of the fabric partition         0.540 - 4.752                64.704 - 310.944
==============================================  ===========================  ===========================

Not checked
-----------

The following were not checked, or were checked and failed:

* The top was not signed off in run S2. Its sign-off failed on static IR
  drop and on DRC in sampled windows (M4 width over the fabric strip, V7
  enclosure on the M7 supply straps over ``u_bank1``). The other misses of
  run S2 are gone from the layout of run S4. Every top port but ``clk`` now
  has its own buffer, the bank's response has no status bits left to go
  untimed, and in run S10 hold at FF is +11.7 ps at worst at the top with
  the partitions timed by their views and +8.3 ps in flat timing.
* No IR-drop run used the chip's bumps or package. The feed model is the
  top's own M9 pins held ideal, the SRAM current is not placed at the macro
  rows, and no electromigration limit was checked.
* No antenna check ran at any level, because the kit has no antenna rules.
* Flat timing covered SS and FF only. The insertion delay at TT is the
  sign-off command's figure for the top's own registers.
* The unit's pins are timed against the specification's budgets at the
  unit's mean clock arrival. The partners' own paths, the chip's clock
  source and its skew to the unit were not modelled.
* The partitions' budgets are measured against the top's side in flat
  timing, in the Partition budgets document. In run S16 (release 2.2) every
  port group of the fabric and of all four bank copies keeps its budgets in
  func and mbist at SS and FF, the bank's with +0.0 ps or more late and
  +5.1 ps or more early, the fabric's with +3.0 ps or more late and +7.8 ps or
  more early. In shift ``scan_en`` and ``test_mode`` miss their 5,000 ps
  budgets by up to 1,080.9 ps at the banks and 259.5 ps at the fabric.
* The reserved M7 tracks were counted in the routed DEF for these notes.
  Sign-off has no check of them.
* Scan is checked by a shift through every chain of the final netlists in
  simulation, without delays. No capture was simulated, no test patterns were
  generated and no fault coverage was measured.
* Nothing in the unit checks the partners' reset and first-credit rules.
  They rest on the chip.
