Hand-off views
==============

Fergus-RIU is handed off as three levels in ASAP7 at 1.0 GHz: the top
``riu_top``, which places four copies of the bank partition ``riu_bank`` and
one fabric partition ``riu_fabric``, and the two partitions. ``make views``
writes the views of every level from its final database into one folder for
each level, ``build/views/LEVEL``. ``make views-LEVEL`` builds one level.
Nothing in these folders is committed.

Release 1.2 changes the fabric by a metal-only ECO, so its views come from
the ECO'd layout in ``build/riu_fabric_eco``, which ``FABRIC_BUILD`` names.
In the tables below, ``build/L`` is that folder for the fabric. The GDS and the
constraints of each level are those that its sign-off configuration names,
and ``SIGNOFF_DIR_L`` chooses the configuration (``riu_bank``,
``riu_fabric_eco`` and ``riu_top_eco`` in release 1.2). The top keeps its
release 1.1 database, so its netlist, abstract and parasitics are unchanged,
and its GDS is ``build/riu_top_eco/6_final.gds``, the same layout merged
again with the ECO'd fabric. The top's timing views read the ECO'd fabric's
views. With ``FABRIC_BUILD=build/riu_fabric``,
``SIGNOFF_DIR_riu_fabric=build/signoff/riu_fabric`` and
``SIGNOFF_DIR_riu_top=build/signoff/riu_top`` the targets write release
1.1's views.

Views
-----

Each file name starts with the level, written ``L`` here. The corners are
SS, TT and FF, and the modes are those of the level's sign-off configuration
(func, mbist and shift).

=========  =====================  ===================================================================
View       File                   Source
=========  =====================  ===================================================================
GDS        ``L.gds``              A link to the merged GDS that the sign-off configuration names,
                                  ``build/L/6_final.gds`` for the partitions. The top's includes
                                  the partitions' GDS. The SRAMs stay empty cells, because the
                                  kit's fake macros have no layout.
LEF        ``L.lef``              Abstract with the supply pins. The partitions' is their final
                                  abstract (``build/L/final``), the one that the top was built and
                                  signed off with. The top's is written the same way, with
                                  ``write_abstract_lef -bloat_occupied_layers``.
Liberty    ``L_MODE_CORNER.lib``  Timing model of each mode at each corner, nine files a level.
                                  Each is written in a session of its own from the mode's
                                  constraints without ``set_driving_cell``, on the extracted final
                                  layout with the built clock tree. The ports of a full false path
                                  in the mode have no arcs (see "Path exceptions in the timing
                                  views"). The top's has the partitions by their views of the
                                  same mode and corner.
Netlist    ``L.v``, ``L_pg.v``    Final Verilog, without and with the supply pins. The top's holds
                                  the partitions as instances.
SPEF       ``L_ss.spef``,         Extraction of the final database, one corner a session with that
           ``L_tt.spef``,         corner's cells. The kit has one set of extraction rules, so the
           ``L_ff.spef``          three files carry the same parasitics up to the last digits.
SDC        ``L_func.sdc``,        The constraint files that the sign-off configuration lists for
           ``L_mbist.sdc``,       the mode, in one file each, with the files that they source
           ``L_shift.sdc``        inlined by ``scripts/flatten_sdc.tcl``.
=========  =====================  ===================================================================

Release 1.0 was handed off by ``make views`` in run S5, on the layouts of
commit 362b6ef that sign-off passed at every level: 13 files a level, 39 in
all, among them GDS files of 52.6 MB (bank), 21.9 MB (fabric) and 141.0 MB
(top). Its timing views were one a corner, written from the flow constraints,
and timed ``scan_out`` at the functional clock in every mode. The mode views
replace them. Release 1.1 is handed off by ``make views`` in run S7, on the
layouts of commit f001cb9 that sign-off passed at every level: 19 files a
level, 57 in all. Release 1.2 is handed off by ``make views`` in run S8, on commit
ecbf0c8: 19 files a level, 57 in all, the fabric's from its ECO'd layout and
the top's with the ECO'd fabric's views and GDS.

Building
--------

The rules are in ``flow/views.mk``. The targets below are file targets, so
``make`` rebuilds a view when the final database, its constraints or the
script that writes it changes.

=========  ==========================================  ==================================================
View       Written by                                  Make rule
=========  ==========================================  ==================================================
GDS        ``make finish-L`` (KLayout merge)           linked by ``views-L``
LEF        partitions: ``flow/common/finish.tcl``      partitions: ``finish-L``, linked by ``views-L``;
           top: ``flow/common/views.tcl``              top: the SS session of ``views-L``
Liberty    ``flow/common/views.tcl``                   one session for each mode and corner of
                                                       ``views-L``, the top's after the partitions'
Netlist    ``flow/common/views.tcl``                   the SS session of ``views-L``
SPEF       ``flow/common/views.tcl``                   one session for each corner of ``views-L``
SDC        ``scripts/flatten_sdc.tcl``                 ``views-L``, from the sign-off configuration
=========  ==========================================  ==================================================

Each layout session runs with the threads of ``PNR_THREADS`` (4 by default)
and logs to ``build/L/logs/views_CORNER.log`` or
``build/L/logs/views_MODE_CORNER.log``. The constraints that a session reads,
without the driving cells, are kept in ``build/L/views``. On the layouts of
run S5, ``make -j2 views PNR_THREADS=1`` ran all 36 sessions in 1 minute 54
seconds.

The partitions' final views in ``build/L/final`` stay as
``flow/common/finish.tcl`` writes them, one a corner from the flow
constraints. The top's clock tree, routing and ECO stages and its sign-off
configuration read them, and release 1.0 was signed off with them, so a
change there would call for a new top layout and sign-off. In release 1.2 the
top's layout stages keep the released fabric's, and its sign-off run and
timing views read the ECO'd fabric's. They are not
handed off. Their one exception with ``-to`` is the setup false path to
``scan_out``, which their models leave out, so they give ``scan_out`` a
setup arc at the functional clock. That only tightens the top's timing.

Path exceptions in the timing views
-----------------------------------

The router's timing model writer leaves out path exceptions with
``-through`` or ``-to``, and warns so. A mode's session therefore handles
them itself. For a full false path to ports (``set_false_path -to [get_ports
...]``) it removes every arc of those ports from the written view, and any
other exception with ``-to`` or ``-through`` stops the session, so that no
view times such a path as a real one. Exceptions with ``-from`` stay in the
model, and case analysis removes the arcs of the ports that it holds.

The constraints of every level give the test ports these arcs:

==========================  ======================================  ====================
Ports                       func and mbist                          shift
==========================  ======================================  ====================
``scan_in``                 none (false path from the port)         setup and hold
``scan_out``                none (false path to the port, removed)  clock to output
``scan_en``, ``test_mode``  none (case analysis)                    none (case analysis)
==========================  ======================================  ====================

Each session reports what it removed. On the layouts of run S7 at commit
f001cb9, as on those of run S5, the func and mbist sessions removed 48 arcs of the bank's 24
``scan_out`` bits, 32 of the fabric's 16, and 16 of the top's 120, the rest
of which are driven through the partitions' views and already have none.
The shift sessions removed nothing. A timer that reads the func or mbist
views warns that these pins have no timing group, which is intended.

Checks
------

The sign-off command judges three of the views on every level:

- **LEF.** At the top, the macros check holds each partition's LEF to the
  layout that it was made with (size, pins and obstructions) and holds its
  final Liberty views and its RTL to the LEF's signal pins and directions.
  The partitions' LEF views are the same files, linked.
- **GDS.** Each level's GDS is checked by DRC and LVS in its own sign-off
  run. At the top, each partition counts by its own run, in which DRC and LVS
  passed on the same GDS file.
- **Netlists.** The sign-off command writes its own final netlist from the
  same database, simulates it and proves it equal to the synthesized netlist
  and to the RTL. The netlist view without supplies is the same file as
  ``build/L/6_final.v`` on every level.

It does not judge the rest:

- **Partition Liberty against its layout.** The top is timed by the
  partitions' final Liberty views as given, so its slack leaves out the paths
  inside them.
- **The mode timing views.** The sign-off configuration names the final
  views, not these. The last section compares them with flat timing.
- **The top's LEF and Liberty.** No level above reads them. Their signal pins
  match (2,061 pins, with VDD and VSS in the LEF only).
- **SPEF.** The sign-off command extracts its own parasitics and does not
  read these files.
- **SDC.** The sign-off command reads the committed constraint files, which
  the SDC views only flatten. They keep ``source /opt/signoff/sdc.tcl``,
  which gives the port delays their reference (``at_mean_arrival``), so a
  receiver without that file must replace those lines.

Timing views against flat timing
--------------------------------

``make view-vs-flat`` times the top in every mode at SS and FF twice, with
the views' parasitics: once with the partitions as their timing views of that
mode, as the top's own timing reads them, and once flat, with the partitions'
final netlists (the fabric's from ``FABRIC_BUILD``) and SPEF under each
instance. For each group of partition pins
(by the prefix of the port name, worst of all copies) it gives the worst
slack through the pins. The difference is flat minus views, so a positive
figure means that the views are pessimistic. It also gives the mean clock
arrival that the port delays count from in each session. Both tables are
written to ``build/views/view_vs_flat.rst`` and are copied below as the
target wrote them on the layouts of run S8 at commit ecbf0c8 (release 1.2). All figures are
in ps. The group *other* holds the reset, ``scan_en``, ``test_mode`` and the
bank's ``bank_index`` and ``cache_error``, the clock aside. *none* means that
no path through the group is timed.

.. Written by scripts/checks/flat_timing.py (make view-vs-flat). Slack in ps, difference flat minus views.

==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
partition   group       mode   corner  setup views  setup flat  difference  hold views  hold flat  difference
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
riu_bank    req0        func   SS      144.5        143.9       -0.6        273.9       274.7      +0.9
riu_bank    req0        func   FF      556.1        555.3       -0.8        130.0       130.9      +0.9
riu_bank    req0        mbist  SS      144.5        143.9       -0.6        273.9       274.7      +0.9
riu_bank    req0        mbist  FF      556.1        555.3       -0.8        130.0       130.9      +0.9
riu_bank    req0        shift  SS      9144.5       9143.9      -0.6        273.9       274.7      +0.9
riu_bank    req0        shift  FF      9556.1       9555.3      -0.8        130.0       130.9      +0.9
riu_bank    req1        func   SS      128.2        127.5       -0.6        277.4       278.3      +0.9
riu_bank    req1        func   FF      553.8        553.0       -0.8        121.4       122.4      +1.0
riu_bank    req1        mbist  SS      128.2        127.5       -0.6        277.4       278.3      +0.9
riu_bank    req1        mbist  FF      553.8        553.0       -0.8        121.4       122.4      +1.0
riu_bank    req1        shift  SS      9128.1       9127.5      -0.6        277.4       278.3      +0.9
riu_bank    req1        shift  FF      9553.8       9553.0      -0.8        121.4       122.4      +1.0
riu_bank    req_credit  func   SS      242.0        243.5       +1.5        258.0       257.4      -0.5
riu_bank    req_credit  func   FF      599.5        600.7       +1.2        125.3       124.8      -0.5
riu_bank    req_credit  mbist  SS      242.0        243.5       +1.5        258.0       257.4      -0.5
riu_bank    req_credit  mbist  FF      599.5        600.7       +1.2        125.3       124.8      -0.5
riu_bank    req_credit  shift  SS      9242.0       9243.5      +1.5        258.0       257.4      -0.5
riu_bank    req_credit  shift  FF      9599.5       9600.7      +1.2        125.3       124.8      -0.5
riu_bank    rsp         func   SS      53.9         55.5        +1.5        121.4       120.8      -0.6
riu_bank    rsp         func   FF      483.2        484.6       +1.4        63.6        63.0       -0.5
riu_bank    rsp         mbist  SS      53.9         55.5        +1.5        121.4       120.8      -0.6
riu_bank    rsp         mbist  FF      483.2        484.6       +1.4        63.6        63.0       -0.5
riu_bank    rsp         shift  SS      9053.9       9055.5      +1.5        121.4       120.8      -0.6
riu_bank    rsp         shift  FF      9483.2       9484.6      +1.4        63.6        63.0       -0.5
riu_bank    release     func   SS      214.4        213.5       -0.8        134.6       133.9      -0.7
riu_bank    release     func   FF      596.0        595.2       -0.8        75.3        74.8       -0.4
riu_bank    release     mbist  SS      214.4        213.5       -0.8        134.6       133.9      -0.7
riu_bank    release     mbist  FF      596.0        595.2       -0.8        75.3        74.8       -0.4
riu_bank    release     shift  SS      9214.4       9213.5      -0.8        134.6       133.9      -0.7
riu_bank    release     shift  FF      9596.0       9595.2      -0.8        75.3        74.8       -0.4
riu_bank    mbist       func   SS      154.8        154.0       -0.8        233.8       233.2      -0.6
riu_bank    mbist       func   FF      574.3        573.4       -0.9        119.4       118.8      -0.7
riu_bank    mbist       mbist  SS      154.8        154.0       -0.8        233.8       233.2      -0.6
riu_bank    mbist       mbist  FF      574.3        573.4       -0.9        119.4       118.8      -0.7
riu_bank    mbist       shift  SS      9154.8       9154.0      -0.8        233.8       233.2      -0.6
riu_bank    mbist       shift  FF      9574.3       9573.4      -0.9        119.4       118.8      -0.7
riu_bank    cache_req   func   SS      172.6        174.5       +1.9        165.5       160.0      -5.5
riu_bank    cache_req   func   FF      379.9        376.9       -3.0        63.4        65.2       +1.8
riu_bank    cache_req   mbist  SS      172.6        174.5       +1.9        165.5       160.0      -5.5
riu_bank    cache_req   mbist  FF      379.9        376.9       -3.0        63.4        65.2       +1.8
riu_bank    cache_req   shift  SS      4572.6       4574.5      +1.9        165.5       160.0      -5.5
riu_bank    cache_req   shift  FF      4779.9       4776.9      -3.0        63.4        65.2       +1.8
riu_bank    cache_rsp   func   SS      114.3        116.2       +1.9        147.9       142.1      -5.8
riu_bank    cache_rsp   func   FF      347.8        345.4       -2.4        60.6        62.2       +1.6
riu_bank    cache_rsp   mbist  SS      114.3        116.2       +1.9        147.9       142.1      -5.8
riu_bank    cache_rsp   mbist  FF      347.8        345.4       -2.4        60.6        62.2       +1.6
riu_bank    cache_rsp   shift  SS      4514.3       4516.2      +1.9        147.9       142.1      -5.8
riu_bank    cache_rsp   shift  FF      4747.8       4745.4      -2.4        60.6        62.2       +1.6
riu_bank    scan_in     func   SS      none         none                    none        none
riu_bank    scan_in     func   FF      none         none                    none        none
riu_bank    scan_in     mbist  SS      none         none                    none        none
riu_bank    scan_in     mbist  FF      none         none                    none        none
riu_bank    scan_in     shift  SS      3897.6       3899.8      +2.2        392.1       382.6      -9.4
riu_bank    scan_in     shift  FF      4427.2       4424.6      -2.6        195.8       195.5      -0.3
riu_bank    scan_out    func   SS      none         none                    none        none
riu_bank    scan_out    func   FF      none         none                    none        none
riu_bank    scan_out    mbist  SS      none         none                    none        none
riu_bank    scan_out    mbist  FF      none         none                    none        none
riu_bank    scan_out    shift  SS      4026.3       4043.6      +17.3       347.2       354.6      +7.4
riu_bank    scan_out    shift  FF      4509.7       4511.7      +2.1        171.9       169.1      -2.8
riu_bank    other       func   SS      205.3        204.6       -0.6        350.1       350.7      +0.6
riu_bank    other       func   FF      569.4        568.6       -0.8        177.9       178.7      +0.8
riu_bank    other       mbist  SS      205.3        204.6       -0.6        350.1       350.7      +0.6
riu_bank    other       mbist  FF      569.4        568.6       -0.8        177.9       178.7      +0.8
riu_bank    other       shift  SS      9205.3       9204.6      -0.6        350.1       350.7      +0.6
riu_bank    other       shift  FF      9569.4       9568.6      -0.8        177.9       178.7      +0.8
riu_fabric  fab_in      func   SS      26.6         29.2        +2.7        63.7        57.4       -6.2
riu_fabric  fab_in      func   FF      230.8        228.7       -2.1        18.3        19.0       +0.7
riu_fabric  fab_in      mbist  SS      26.6         29.2        +2.7        63.7        57.4       -6.2
riu_fabric  fab_in      mbist  FF      230.8        228.7       -2.1        18.3        19.0       +0.7
riu_fabric  fab_in      shift  SS      4576.6       4579.2      +2.7        63.7        57.4       -6.2
riu_fabric  fab_in      shift  FF      4780.8       4778.7      -2.1        18.3        19.0       +0.7
riu_fabric  fab_out     func   SS      14.4         17.0        +2.6        87.8        81.6       -6.2
riu_fabric  fab_out     func   FF      202.7        200.5       -2.2        40.0        44.7       +4.7
riu_fabric  fab_out     mbist  SS      14.4         17.0        +2.6        87.8        81.6       -6.2
riu_fabric  fab_out     mbist  FF      202.7        200.5       -2.2        40.0        44.7       +4.7
riu_fabric  fab_out     shift  SS      4564.4       4567.0      +2.6        87.8        81.6       -6.2
riu_fabric  fab_out     shift  FF      4752.7       4750.5      -2.2        40.0        44.7       +4.7
riu_fabric  req0        func   SS      402.4        403.0       +0.6        158.9       158.9      +0.0
riu_fabric  req0        func   FF      699.7        700.0       +0.3        68.4        68.3       -0.1
riu_fabric  req0        mbist  SS      402.4        403.0       +0.6        158.9       158.9      +0.0
riu_fabric  req0        mbist  FF      699.7        700.0       +0.3        68.4        68.3       -0.1
riu_fabric  req0        shift  SS      9402.4       9403.0      +0.6        158.9       158.9      +0.0
riu_fabric  req0        shift  FF      9699.7       9700.0      +0.3        68.4        68.3       -0.1
riu_fabric  req1        func   SS      357.3        357.8       +0.5        187.2       187.0      -0.2
riu_fabric  req1        func   FF      670.6        671.0       +0.4        81.9        81.8       -0.1
riu_fabric  req1        mbist  SS      357.3        357.8       +0.5        187.2       187.0      -0.2
riu_fabric  req1        mbist  FF      670.6        671.0       +0.4        81.9        81.8       -0.1
riu_fabric  req1        shift  SS      9357.3       9357.8      +0.5        187.2       187.0      -0.2
riu_fabric  req1        shift  FF      9670.6       9671.0      +0.4        81.9        81.8       -0.1
riu_fabric  req_credit  func   SS      284.2        284.1       -0.1        268.4       268.6      +0.2
riu_fabric  req_credit  func   FF      645.5        645.4       -0.1        116.8       116.9      +0.2
riu_fabric  req_credit  mbist  SS      284.2        284.1       -0.1        268.4       268.6      +0.2
riu_fabric  req_credit  mbist  FF      645.5        645.4       -0.1        116.8       116.9      +0.2
riu_fabric  req_credit  shift  SS      9284.2       9284.1      -0.1        268.4       268.6      +0.2
riu_fabric  req_credit  shift  FF      9645.5       9645.4      -0.1        116.8       116.9      +0.2
riu_fabric  rsp0        func   SS      187.7        187.6       -0.1        442.6       442.8      +0.2
riu_fabric  rsp0        func   FF      586.9        586.8       -0.1        226.0       226.2      +0.2
riu_fabric  rsp0        mbist  SS      187.7        187.6       -0.1        442.6       442.8      +0.2
riu_fabric  rsp0        mbist  FF      586.9        586.8       -0.1        226.0       226.2      +0.2
riu_fabric  rsp0        shift  SS      9187.7       9187.6      -0.1        442.6       442.8      +0.2
riu_fabric  rsp0        shift  FF      9586.9       9586.8      -0.1        226.0       226.2      +0.2
riu_fabric  rsp1        func   SS      177.2        177.1       -0.1        415.2       415.4      +0.2
riu_fabric  rsp1        func   FF      585.1        585.0       -0.1        211.0       211.2      +0.2
riu_fabric  rsp1        mbist  SS      177.2        177.1       -0.1        415.2       415.4      +0.2
riu_fabric  rsp1        mbist  FF      585.1        585.0       -0.1        211.0       211.2      +0.2
riu_fabric  rsp1        shift  SS      9177.2       9177.1      -0.1        415.2       415.4      +0.2
riu_fabric  rsp1        shift  FF      9585.1       9585.0      -0.1        211.0       211.2      +0.2
riu_fabric  rsp_credit  func   SS      151.1        151.8       +0.7        359.8       359.9      +0.1
riu_fabric  rsp_credit  func   FF      567.0        567.3       +0.3        167.1       167.0      -0.1
riu_fabric  rsp_credit  mbist  SS      151.1        151.8       +0.7        359.8       359.9      +0.1
riu_fabric  rsp_credit  mbist  FF      567.0        567.3       +0.3        167.1       167.0      -0.1
riu_fabric  rsp_credit  shift  SS      9151.1       9151.8      +0.7        359.8       359.9      +0.1
riu_fabric  rsp_credit  shift  FF      9567.0       9567.3      +0.3        167.1       167.0      -0.1
riu_fabric  release     func   SS      195.0        194.9       -0.1        375.4       375.6      +0.2
riu_fabric  release     func   FF      561.9        561.8       -0.1        198.3       198.4      +0.2
riu_fabric  release     mbist  SS      195.0        194.9       -0.1        375.4       375.6      +0.2
riu_fabric  release     mbist  FF      561.9        561.8       -0.1        198.3       198.4      +0.2
riu_fabric  release     shift  SS      9195.0       9194.9      -0.1        375.4       375.6      +0.2
riu_fabric  release     shift  FF      9561.9       9561.8      -0.1        198.3       198.4      +0.2
riu_fabric  bank_error  func   SS      274.0        273.9       -0.1        254.3       254.5      +0.2
riu_fabric  bank_error  func   FF      631.9        631.8       -0.1        116.4       116.6      +0.2
riu_fabric  bank_error  mbist  SS      274.0        273.9       -0.1        254.3       254.5      +0.2
riu_fabric  bank_error  mbist  FF      631.9        631.8       -0.1        116.4       116.6      +0.2
riu_fabric  bank_error  shift  SS      9274.0       9273.9      -0.1        254.3       254.5      +0.2
riu_fabric  bank_error  shift  FF      9631.9       9631.8      -0.1        116.4       116.6      +0.2
riu_fabric  mbist       func   SS      449.8        449.7       -0.1        123.0       123.1      +0.1
riu_fabric  mbist       func   FF      722.2        722.1       -0.1        45.9        45.9       -0.0
riu_fabric  mbist       mbist  SS      449.8        449.7       -0.1        123.0       123.1      +0.1
riu_fabric  mbist       mbist  FF      722.2        722.1       -0.1        45.9        45.9       -0.0
riu_fabric  mbist       shift  SS      9449.8       9449.7      -0.1        123.0       123.1      +0.1
riu_fabric  mbist       shift  FF      9722.2       9722.1      -0.1        45.9        45.9       -0.0
riu_fabric  scan_in     func   SS      none         none                    none        none
riu_fabric  scan_in     func   FF      none         none                    none        none
riu_fabric  scan_in     mbist  SS      none         none                    none        none
riu_fabric  scan_in     mbist  FF      none         none                    none        none
riu_fabric  scan_in     shift  SS      4429.0       4435.3      +6.3        131.2       117.7      -13.6
riu_fabric  scan_in     shift  FF      4700.6       4702.4      +1.8        87.5        84.4       -3.2
riu_fabric  scan_out    func   SS      none         none                    none        none
riu_fabric  scan_out    func   FF      none         none                    none        none
riu_fabric  scan_out    mbist  SS      none         none                    none        none
riu_fabric  scan_out    mbist  FF      none         none                    none        none
riu_fabric  scan_out    shift  SS      4595.6       4583.3      -12.3       177.5       173.5      -4.0
riu_fabric  scan_out    shift  FF      4785.4       4795.7      +10.3       81.5        88.4       +6.9
riu_fabric  other       func   SS      245.6        245.5       -0.1        505.7       505.9      +0.2
riu_fabric  other       func   FF      592.3        592.2       -0.1        264.1       264.3      +0.2
riu_fabric  other       mbist  SS      245.6        245.5       -0.1        505.7       505.9      +0.2
riu_fabric  other       mbist  FF      592.3        592.2       -0.1        264.1       264.3      +0.2
riu_fabric  other       shift  SS      9245.6       9245.5      -0.1        505.7       505.9      +0.2
riu_fabric  other       shift  FF      9592.3       9592.2      -0.1        264.1       264.3      +0.2
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========

.. Mean clock arrival in ps that the port delays count from.

=====  ======  ==========  =========  ==========
mode   corner  mean views  mean flat  difference
=====  ======  ==========  =========  ==========
func   SS      485.6       481.2      -4.3
func   FF      291.6       293.1      +1.5
mbist  SS      485.6       481.2      -4.3
mbist  FF      291.6       293.1      +1.5
shift  SS      485.6       481.2      -4.3
shift  FF      291.6       293.1      +1.5
=====  ======  ==========  =========  ==========

The func and mbist figures are equal. Shift gives the same hold slack and its
setup slack at the 10 ns period. In func and mbist no path through
``scan_in`` or ``scan_out`` is timed on either side, so the views carry the
false paths of those modes. Every setup difference is within 3.0 ps but at
the scan pins in shift, and every hold difference within 5 ps but at the pins
that face the top's ports at SS and at the scan pins in shift.

**Pins that face the top's ports.** These are the bank's ``cache_req`` and
``cache_rsp`` groups and the fabric's ``fab_in`` and ``fab_out`` groups. The
port delays count from the register that ``at_mean_arrival`` finds nearest
the registers' mean clock arrival. On the views these are the top's own
registers, and flat they are all registers, the partitions' included. In run
S8 the partitions' registers arrive up to 7.2 ps before the top's at SS
(Partition budgets, "Clock at the partition pins"), so the flat mean is
4.3 ps earlier at SS and 1.5 ps later at FF. This moves every port delay by
the same amount, and it makes up 4.3 ps of the hold differences of 5.5 ps to
6.2 ps at SS. At FF the fabric's ``fab_out`` differs by 4.7 ps of hold, of
which the mean explains 1.5 ps. The rest, up to 1.9 ps at SS and 3.2 ps at
FF, is of the size of the reference registers' own offsets from the means,
and it was not traced path by path. Run S7, before the ECO, had differences
of 6.6 ps to 7.3 ps at SS there.

**Scan pins in shift.** The bank's ``scan_in`` differs by 9.4 ps of hold at
SS and its ``scan_out`` by 17.3 ps of setup and 7.4 ps of hold at SS; the
fabric's ``scan_in`` by 13.6 ps of hold and 6.3 ps of setup at SS and its
``scan_out`` by 12.3 ps of setup at SS, 10.3 ps of setup and 6.9 ps of hold at
FF. These paths run from and to the top's scan ports across the die, through
the top's port buffers and hold cells, and keep at least 3.8 ns of setup and
81 ps of hold on both sides. They were not traced path by path in run S8.

No group is negative on either side. The tightest are the fabric's
``fab_out`` with +14.4 ps of setup on the views at SS (+17.0 ps flat) and
its ``fab_in`` with +18.3 ps of hold on the views at FF. In run S5, before
the partitions' registers were brought to the top's mean, the views were
optimistic by up to 20.4 ps of setup at these pins.
