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
level, 57 in all.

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
target wrote them on the layouts of run S7 at commit f001cb9. All figures are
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
riu_bank    cache_req   func   SS      172.6        173.7       +1.1        165.5       158.9      -6.6
riu_bank    cache_req   func   FF      379.9        376.7       -3.2        63.4        64.8       +1.4
riu_bank    cache_req   mbist  SS      172.6        173.7       +1.1        165.5       158.9      -6.6
riu_bank    cache_req   mbist  FF      379.9        376.7       -3.2        63.4        64.8       +1.4
riu_bank    cache_req   shift  SS      4572.6       4573.7      +1.1        165.5       158.9      -6.6
riu_bank    cache_req   shift  FF      4779.9       4776.7      -3.2        63.4        64.8       +1.4
riu_bank    cache_rsp   func   SS      114.3        115.5       +1.1        147.9       141.0      -6.9
riu_bank    cache_rsp   func   FF      347.8        345.2       -2.6        60.6        61.8       +1.2
riu_bank    cache_rsp   mbist  SS      114.3        115.5       +1.1        147.9       141.0      -6.9
riu_bank    cache_rsp   mbist  FF      347.8        345.2       -2.6        60.6        61.8       +1.2
riu_bank    cache_rsp   shift  SS      4514.3       4515.4      +1.1        147.9       141.0      -6.9
riu_bank    cache_rsp   shift  FF      4747.8       4745.2      -2.6        60.6        61.8       +1.2
riu_bank    scan_in     func   SS      none         none                    none        none
riu_bank    scan_in     func   FF      none         none                    none        none
riu_bank    scan_in     mbist  SS      none         none                    none        none
riu_bank    scan_in     mbist  FF      none         none                    none        none
riu_bank    scan_in     shift  SS      3897.6       3899.0      +1.4        392.1       381.6      -10.5
riu_bank    scan_in     shift  FF      4427.2       4424.4      -2.8        195.8       195.1      -0.7
riu_bank    scan_out    func   SS      none         none                    none        none
riu_bank    scan_out    func   FF      none         none                    none        none
riu_bank    scan_out    mbist  SS      none         none                    none        none
riu_bank    scan_out    mbist  FF      none         none                    none        none
riu_bank    scan_out    shift  SS      4026.3       4026.2      -0.1        347.2       353.8      +6.6
riu_bank    scan_out    shift  FF      4509.7       4515.0      +5.3        171.9       172.5      +0.6
riu_bank    other       func   SS      205.3        204.6       -0.6        350.1       350.7      +0.6
riu_bank    other       func   FF      569.4        568.6       -0.8        177.9       178.7      +0.8
riu_bank    other       mbist  SS      205.3        204.6       -0.6        350.1       350.7      +0.6
riu_bank    other       mbist  FF      569.4        568.6       -0.8        177.9       178.7      +0.8
riu_bank    other       shift  SS      9205.3       9204.6      -0.6        350.1       350.7      +0.6
riu_bank    other       shift  FF      9569.4       9568.6      -0.8        177.9       178.7      +0.8
riu_fabric  fab_in      func   SS      25.3         27.2        +1.9        65.0        57.7       -7.3
riu_fabric  fab_in      func   FF      230.0        227.7       -2.3        19.2        19.5       +0.3
riu_fabric  fab_in      mbist  SS      25.3         27.2        +1.9        65.0        57.7       -7.3
riu_fabric  fab_in      mbist  FF      230.0        227.7       -2.3        19.2        19.5       +0.3
riu_fabric  fab_in      shift  SS      4575.3       4577.2      +1.9        65.0        57.7       -7.3
riu_fabric  fab_in      shift  FF      4780.0       4777.7      -2.3        19.2        19.5       +0.3
riu_fabric  fab_out     func   SS      13.8         15.6        +1.8        88.5        81.2       -7.3
riu_fabric  fab_out     func   FF      202.4        200.0       -2.4        39.8        33.7       -6.1
riu_fabric  fab_out     mbist  SS      13.8         15.6        +1.8        88.5        81.2       -7.3
riu_fabric  fab_out     mbist  FF      202.4        200.0       -2.4        39.8        33.7       -6.1
riu_fabric  fab_out     shift  SS      4563.8       4565.6      +1.8        88.5        81.2       -7.3
riu_fabric  fab_out     shift  FF      4752.4       4750.0      -2.4        39.8        33.7       -6.1
riu_fabric  req0        func   SS      405.1        405.8       +0.6        156.5       156.5      +0.0
riu_fabric  req0        func   FF      701.3        701.5       +0.3        67.0        66.9       -0.1
riu_fabric  req0        mbist  SS      405.1        405.8       +0.6        156.5       156.5      +0.0
riu_fabric  req0        mbist  FF      701.3        701.5       +0.3        67.0        66.9       -0.1
riu_fabric  req0        shift  SS      9405.1       9405.8      +0.6        156.5       156.5      +0.0
riu_fabric  req0        shift  FF      9701.3       9701.5      +0.3        67.0        66.9       -0.1
riu_fabric  req1        func   SS      359.5        360.1       +0.5        185.1       184.9      -0.2
riu_fabric  req1        func   FF      671.5        671.9       +0.4        80.6        80.5       -0.1
riu_fabric  req1        mbist  SS      359.5        360.1       +0.5        185.1       184.9      -0.2
riu_fabric  req1        mbist  FF      671.5        671.9       +0.4        80.6        80.5       -0.1
riu_fabric  req1        shift  SS      9359.5       9360.1      +0.5        185.1       184.9      -0.2
riu_fabric  req1        shift  FF      9671.5       9671.9      +0.4        80.6        80.5       -0.1
riu_fabric  req_credit  func   SS      281.9        281.8       -0.1        270.9       271.1      +0.2
riu_fabric  req_credit  func   FF      644.0        643.9       -0.1        118.2       118.4      +0.2
riu_fabric  req_credit  mbist  SS      281.9        281.8       -0.1        270.9       271.1      +0.2
riu_fabric  req_credit  mbist  FF      644.0        643.9       -0.1        118.2       118.4      +0.2
riu_fabric  req_credit  shift  SS      9281.9       9281.8      -0.1        270.9       271.1      +0.2
riu_fabric  req_credit  shift  FF      9644.0       9643.9      -0.1        118.2       118.4      +0.2
riu_fabric  rsp0        func   SS      186.8        186.7       -0.1        443.7       443.9      +0.2
riu_fabric  rsp0        func   FF      586.6        586.5       -0.1        226.4       226.6      +0.2
riu_fabric  rsp0        mbist  SS      186.8        186.7       -0.1        443.7       443.9      +0.2
riu_fabric  rsp0        mbist  FF      586.6        586.5       -0.1        226.4       226.6      +0.2
riu_fabric  rsp0        shift  SS      9186.8       9186.6      -0.1        443.7       443.9      +0.2
riu_fabric  rsp0        shift  FF      9586.6       9586.5      -0.1        226.4       226.6      +0.2
riu_fabric  rsp1        func   SS      176.6        176.5       -0.1        416.0       416.2      +0.2
riu_fabric  rsp1        func   FF      584.8        584.7       -0.1        211.3       211.5      +0.2
riu_fabric  rsp1        mbist  SS      176.6        176.5       -0.1        416.0       416.2      +0.2
riu_fabric  rsp1        mbist  FF      584.8        584.7       -0.1        211.3       211.5      +0.2
riu_fabric  rsp1        shift  SS      9176.6       9176.5      -0.1        416.0       416.2      +0.2
riu_fabric  rsp1        shift  FF      9584.8       9584.7      -0.1        211.3       211.5      +0.2
riu_fabric  rsp_credit  func   SS      154.5        155.1       +0.7        356.8       356.8      +0.1
riu_fabric  rsp_credit  func   FF      569.0        569.3       +0.3        165.2       165.1      -0.1
riu_fabric  rsp_credit  mbist  SS      154.5        155.1       +0.7        356.8       356.8      +0.1
riu_fabric  rsp_credit  mbist  FF      569.0        569.3       +0.3        165.2       165.1      -0.1
riu_fabric  rsp_credit  shift  SS      9154.5       9155.1      +0.7        356.8       356.8      +0.1
riu_fabric  rsp_credit  shift  FF      9569.0       9569.3      +0.3        165.2       165.1      -0.1
riu_fabric  release     func   SS      193.8        193.6       -0.1        376.8       377.0      +0.2
riu_fabric  release     func   FF      561.0        561.0       -0.1        199.2       199.3      +0.2
riu_fabric  release     mbist  SS      193.8        193.6       -0.1        376.8       377.0      +0.2
riu_fabric  release     mbist  FF      561.0        561.0       -0.1        199.2       199.3      +0.2
riu_fabric  release     shift  SS      9193.8       9193.6      -0.1        376.8       377.0      +0.2
riu_fabric  release     shift  FF      9561.0       9561.0      -0.1        199.2       199.3      +0.2
riu_fabric  bank_error  func   SS      270.7        270.6       -0.1        258.0       258.2      +0.2
riu_fabric  bank_error  func   FF      630.0        629.9       -0.1        118.4       118.5      +0.1
riu_fabric  bank_error  mbist  SS      270.7        270.6       -0.1        258.0       258.2      +0.2
riu_fabric  bank_error  mbist  FF      630.0        629.9       -0.1        118.4       118.5      +0.1
riu_fabric  bank_error  shift  SS      9270.7       9270.5      -0.1        258.0       258.2      +0.2
riu_fabric  bank_error  shift  FF      9630.0       9629.9      -0.1        118.4       118.5      +0.1
riu_fabric  mbist       func   SS      449.2        449.1       -0.1        122.4       122.5      +0.1
riu_fabric  mbist       func   FF      722.0        721.9       -0.1        45.6        45.6       -0.0
riu_fabric  mbist       mbist  SS      449.2        449.1       -0.1        122.4       122.5      +0.1
riu_fabric  mbist       mbist  FF      722.0        721.9       -0.1        45.6        45.6       -0.0
riu_fabric  mbist       shift  SS      9449.2       9449.1      -0.1        122.4       122.5      +0.1
riu_fabric  mbist       shift  FF      9722.0       9721.9      -0.1        45.6        45.6       -0.0
riu_fabric  scan_in     func   SS      none         none                    none        none
riu_fabric  scan_in     func   FF      none         none                    none        none
riu_fabric  scan_in     mbist  SS      none         none                    none        none
riu_fabric  scan_in     mbist  FF      none         none                    none        none
riu_fabric  scan_in     shift  SS      4428.7       4434.2      +5.5        132.6       118.0      -14.6
riu_fabric  scan_in     shift  FF      4700.0       4701.6      +1.6        88.5        84.9       -3.6
riu_fabric  scan_out    func   SS      none         none                    none        none
riu_fabric  scan_out    func   FF      none         none                    none        none
riu_fabric  scan_out    mbist  SS      none         none                    none        none
riu_fabric  scan_out    mbist  FF      none         none                    none        none
riu_fabric  scan_out    shift  SS      4596.3       4582.9      -13.4       176.9       172.1      -4.8
riu_fabric  scan_out    shift  FF      4785.7       4782.8      -2.8        81.2        75.2       -6.1
riu_fabric  other       func   SS      242.5        242.4       -0.1        509.1       509.2      +0.2
riu_fabric  other       func   FF      590.4        590.3       -0.1        266.1       266.3      +0.2
riu_fabric  other       mbist  SS      242.5        242.4       -0.1        509.1       509.2      +0.2
riu_fabric  other       mbist  FF      590.4        590.3       -0.1        266.1       266.3      +0.2
riu_fabric  other       shift  SS      9242.5       9242.4      -0.1        509.1       509.2      +0.2
riu_fabric  other       shift  FF      9590.4       9590.3      -0.1        266.1       266.3      +0.2
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========

.. Mean clock arrival in ps that the port delays count from.

=====  ======  ==========  =========  ==========
mode   corner  mean views  mean flat  difference
=====  ======  ==========  =========  ==========
func   SS      485.6       481.1      -4.5
func   FF      291.6       293.1      +1.4
mbist  SS      485.6       481.1      -4.5
mbist  FF      291.6       293.1      +1.4
shift  SS      485.6       481.1      -4.5
shift  FF      291.6       293.1      +1.4
=====  ======  ==========  =========  ==========

The func and mbist figures are equal. Shift gives the same hold slack and its
setup slack at the 10 ns period. In func and mbist no path through
``scan_in`` or ``scan_out`` is timed on either side, so the views carry the
false paths of those modes. Every setup difference is within 3.2 ps but at
the scan pins in shift, and every hold difference within 5 ps but at the pins
that face the top's ports and at the scan pins in shift.

**Pins that face the top's ports.** These are the bank's ``cache_req`` and
``cache_rsp`` groups and the fabric's ``fab_in`` and ``fab_out`` groups. The
port delays count from the register that ``at_mean_arrival`` finds nearest
the registers' mean clock arrival. On the views these are the top's own
registers, and flat they are all registers, the partitions' included. In run
S7 the partitions' registers arrive up to 7.2 ps before the top's at SS
(Partition budgets, "Clock at the partition pins"), so the flat mean is
4.5 ps earlier at SS and 1.4 ps later at FF. This moves every port delay by
the same amount, and it makes up 4.5 ps of the hold differences of 6.6 ps to
7.3 ps at SS. At FF the fabric's ``fab_out`` differs by 6.1 ps of hold, of
which the mean explains 1.4 ps. The rest, up to 2.8 ps at SS and 4.7 ps at
FF, is of the size of the reference registers' own offsets from the means,
and it was not traced path by path.

**Scan pins in shift.** The bank's ``scan_in`` differs by 10.5 ps of hold at
SS and its ``scan_out`` by 6.6 ps of hold at SS and 5.3 ps of setup at FF;
the fabric's ``scan_in`` by 14.6 ps of hold and 5.5 ps of setup at SS and its
``scan_out`` by 13.4 ps of setup at SS and 6.1 ps of hold at FF. These paths
run from and to the top's scan ports across the die, through the top's port
buffers and hold cells, and keep at least 3.9 ns of setup and 75 ps of hold
on both sides. They were not traced path by path in run S7.

No group is negative on either side. The tightest are the fabric's
``fab_out`` with +13.8 ps of setup on the views at SS (+15.6 ps flat) and
its ``fab_in`` with +19.2 ps of hold on the views at FF. In run S5, before
the partitions' registers were brought to the top's mean, the views were
optimistic by up to 20.4 ps of setup at these pins.
