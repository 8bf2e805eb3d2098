E1: metal-only ECO of the fabric (STATUS bit 3, ID revision 2)
===============================================================

Release 1.2 adds ``STATUS`` bit 3 (cache error) and the ID of revision 2 to the fabric's configuration
registers without touching its base layers. ``make`` rebuilds the release 1.1 fabric, and the ECO stages
of ``flow/eco.mk`` work on its routed database: ``flow/eco/status_edit.tcl`` joins spare cells to the logic
and writes the edited netlist, the equivalence checker proves it equal to the patched RTL
(``eco/rtl.patch``) before anything is routed, ``flow/eco/route_touched.tcl`` routes the touched nets with
every other net held, and ``flow/eco/route.tcl`` times the result. The work was judged in a working tree
on the rebuilt release 1.1 database (trials A1 to A5), each trial timed by the route stage at SS and FF
in the flow's constraints and the last by a whole sign-off of ``riu_fabric_eco``, and then built from a
clean clone as run S8.

The edit
--------

The script finds every object by query, from the names that synthesis keeps for registers:

=====================  ============================================================  ==========
Edit point             Query                                                         Net
=====================  ============================================================  ==========
read data 0, 1, 3      pins A2 and A3 of the AO32 ahead of D of each entry's data    ``_07947_``,
                       flop, the same net in both entries                            ``_07952_``,
                                                                                     ``_07975_``
ID select (low)        pin A3 of the AO32 behind the inverter on read data 0, with    ``_07904_``
                       the opcode and register number in its fan-in
read opcode            the inverter on the one input of that OR whose fan-in holds    ``_05309_``
                       the opcode but no register number
STATUS select (low)    pin C1 of the OA332 in read data 0, beside the link-up         ``_07943_``
                       register on C2
counter keep           the input of the first cache error counter's next-state gate  ``_08212_``
                       from the reset register and the entries, above its buffers
events (low)           QN of ``u_config.bank_error_in[0..3]``                        ``_03059_``
                                                                                     to ``_03062_``
=====================  ============================================================  ==========

Bit 0 loses the ID term on the entry muxes' second AND input (A3 to the ID select), so it needs no cell.
Bit 1 gains the ID term through an AO22 with the inverted ID select, which is off the late path. Bit 3 gains
the cache error on a ``STATUS`` read through a NAND that takes the place of the inverter that drove it; that
inverter keeps its place with its input on the nearest tie net. The register is a spare scan flop holding
the bit inverted on QN, next state keep & (bit | event), and it joins the scan chain of the nearest chain
flop, just ahead of ``u_config.g_entry[1].entry_data[24]``. Read gates took spares before the register's
gates, nearest the two entry muxes that they feed and the driver of the term that they extend.

==========================  ====================  ==============================
Spare cell (group, cell)    Kind                  Output net
==========================  ====================  ==============================
logic3 ``inv2``             INVx1                 ``eco_id_read``
logic3 ``mux0``             AO22x1                ``eco_read_data1``
logic3 ``nand0``            NAND2x1               ``eco_read_data3``
logic3 ``nor0``             NOR2x1                ``eco_status_cache_error``
logic3 ``nand1``            NAND2x1               ``eco_no_status_error``
logic4 ``nand1``            NAND2x1               ``eco_cache_events01``
logic4 ``nand0``            NAND2x1               ``eco_cache_events23``
logic3 ``nor1``             NOR2x1                ``eco_cache_no_event``
logic2 ``nand0``            NAND2x1               ``eco_cache_set_or_hold``
logic3 ``mux1``             AO22x1                ``eco_cache_error_next``
logic3 ``flop0``            SDFHx1                ``eco_cache_error_n``
==========================  ====================  ==============================

Eleven of the 98 spare cells are used, in groups logic2 (y 88 um), logic3 (y 122 um) and logic4
(y 157 um). The 28 nets routed again are the eleven new nets, the eleven edit points, the scan input
``_01625_`` of the flop that the register precedes, the scan enable ``net317``, and the tie nets of groups
logic2, logic3 and logic4. No cell was added, removed, moved or resized.

Proof and routing
-----------------

The edited netlist is proved equal to the synthesised patched RTL by the equivalence checker
(``make eco-equivalence``, EQUIVALENT from three cycles of reset, scan enable held low) before the route
stage may start, and sign-off's ``equiv`` and ``rtl`` checks passed on the edited, unrouted DEF
(``-D stage=6_1_edit``). The route stage reads the edited DEF in a scratch session, turns the other
15,026 routed nets into special nets whose wires and vias are fixed shapes, routes the 28 touched nets on
M1 to M6, and splices only their wiring into the edited DEF; the router reported no marker. The sign-off
``frozen`` check then finds base layers, placement, pins, pin order, outline, ports and clock tree unchanged
and no change on V0 or above M6, with ``nets_rerouted`` = 28.

Trials
------

+-------+-------------------------------------------------------------+------------+------------+------------+
| Trial | Change                                                      | SS setup   | ECO paths  | FF hold    |
|       |                                                             | worst (ps) | SS setup   | worst (ps) |
+=======+=============================================================+============+============+============+
| start | release 1.1 fabric, same session and constraints            | +6.9       |            | +8.4       |
+-------+-------------------------------------------------------------+------------+------------+------------+
| A1    | spares nearest all pins of the joined nets; bit 0 by AO22,  | -77.6      | -77.6      | +9.6       |
|       | bit 1 by inverter and NAND, bit 3 by AO22; plain reroute    |            |            |            |
+-------+-------------------------------------------------------------+------------+------------+------------+
| A2    | bit 0 on the mux's A3, bit 1 by one AO22, bit 3 by a NAND   | +8.8       | +52.3      | +9.6       |
|       | in place of its inverter; spares nearest the entry muxes;   |            |            |            |
|       | plain reroute                                               |            |            |            |
+-------+-------------------------------------------------------------+------------+------------+------------+
| A3    | A2 routed with every other net held                         | -26.6      | -26.6      | +8.4       |
+-------+-------------------------------------------------------------+------------+------------+------------+
| A4    | read gates take spares before the register's gates          | +6.1       | +76.8      | +8.3       |
+-------+-------------------------------------------------------------+------------+------------+------------+
| A5    | unused inverter's input tied                                | +5.7       | +65.0      | +8.1       |
+-------+-------------------------------------------------------------+------------+------------+------------+

The figures are the route stage's own (``reports/6_2_route.rpt``, func mode of the flow's constraints,
extracted wires). The start row is the release 1.1 DEF read by the final session of A3 to A5; A1 and A2
were timed in the routing session on the database, where the release 1.1 figures were +8.4 ps and
+9.6 ps. What failed:

- **A1.** The spare for each gate was chosen nearest the mean place of every pin on the nets that it
  joined. The ID select reaches eleven cells along the column, so the NAND of bit 1 landed in group
  logic2, 35 um below the entry muxes, and the bit-1 path took 90.8 ps in the inverter and 130.0 ps in the
  NAND after an AOI21 that arrived at 873 ps: -77.6 ps at SS.
- **A2 and a plain reroute.** Timing met, but the router reworks the pin access of every net near the
  nets that it routes. Sign-off's ``frozen`` check found 784 changes on M1 (most of them new pin patches
  on nets that the edit did not touch) and up to 467 on each layer up to M6. A first configuration also
  listed M1 to M6 under ``layers``, which the sign-off command reads as layers to hold, not to allow.
- **A3.** With the other nets held, the touched nets detour, and the NAND on the ``STATUS`` term had
  gone to logic2 because the register's gates had taken logic3's NANDs first: -26.6 ps on read bit 3.
- The equivalence checker gave no answer without a reset (exit 2 after 5.5 minutes, "no relation between
  the registers was found"); with ``rst_n`` low for three cycles it proves the edit in about two minutes.
- The sign-off fault (the ECO script without the clear term) first failed to build, because the route
  waits for the proof of the edit and the proof refused the faulty edit; its build now skips the proof,
  and the fault is caught by ``equiv`` (the next state of both entries' data bit 3 differs).

Sign-off before and after
-------------------------

The fabric of run S7 (release 1.1, commit f001cb9) against the ECO'd fabric of run S8 (a clean clone of
commit ecbf0c8, ``make -j2 signoff SIGNOFF_ARGS=--record``), worst slack of the sign-off ``slack`` check
in ps:

======  ======  ==========  ==========  ========  ========
Mode    Corner  Setup S7    Setup S8    Hold S7   Hold S8
======  ======  ==========  ==========  ========  ========
func    SS      +13.0       +11.2       +36.2     +36.1
func    TT      +121.5      +120.4      +21.0     +20.8
func    FF      +178.3      +177.2      +9.0      +8.7
mbist   SS      +13.0       +11.2       +36.2     +36.1
mbist   TT      +121.5      +120.4      +21.0     +20.8
mbist   FF      +178.3      +177.2      +9.0      +8.7
shift   SS      +4,610.9    +4,608.8    +36.2     +36.1
shift   TT      +4,728.4    +4,727.5    +21.0     +20.8
shift   FF      +4,788.3    +4,787.2    +9.0      +8.7
======  ======  ==========  ==========  ========  ========

The worst setup path is the same untouched one in both runs, ``fab_out_ready`` to
``u_egress.u_buffer.staged[1]``, with the same cell delays. Its input delay counts from the partition's
reference register, and the clock arrives there 2.1 ps later in S8: the new wires load the clock root
more (27.2 fF to 28.4 fF at SS at ``clkbuf_0_clk``). The worst hold path is also untouched
(``u_ingress.u_buffer.g_stage[1].flit[81]`` to ``g_stage[2].flit[69]``). The ECO's own paths keep
+65.0 ps of setup at SS and +9.5 ps of hold at FF in the route stage's timing (func mode of the flow's
constraints). Cell area and die are unchanged (2,105.5 um2, 7,632.5 um2), the wire length grew from
120,656 um to 121,170 um, and the timed endpoints from 22,216 to 22,222.

What was not done
-----------------

- The register is a plain flop with its own gates. A cheaper edit (reading any cache error counter
  through a wide OR) was not tried, since it would have needed more spares than a group holds.
- The spare buffers were not needed as hold delays: every ECO path kept its hold slack without one.
- Only the fabric's sign-off judged the edit in all modes and corners; the route stage's own figures are
  from func at SS and FF.
