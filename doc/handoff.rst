Hand-off views
==============

Fergus-RIU is handed off as three levels in ASAP7 at 1.0 GHz: the top
``riu_top``, which places four copies of the bank partition ``riu_bank`` and
one fabric partition ``riu_fabric``, and the two partitions. ``make views``
writes the views of every level from its final database into one folder for
each level, ``build/views/LEVEL``. ``make views-LEVEL`` builds one level.
Nothing in these folders is committed.

The GDS and the constraints of each level are those that its sign-off
configuration names. ``FABRIC_BUILD`` and ``SIGNOFF_DIR_L`` in the Makefile
name the fabric's final layout and the sign-off runs that the views are
taken from, by default ``build/riu_fabric`` and ``build/signoff/L``.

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
the top's with the ECO'd fabric's views and GDS. Release 1.3 is handed off by
``make views`` in run S10, on commit 51a3e22: 19 files a level, 57 in all.
Release 2.0, the 1.1 GHz grade, is handed off by ``make views`` in run R2.0,
on the layouts of run S12 at commit ae64866: 19 files a level, 57 in all,
with each mode's constraints at 909 ps and each corner's own minimum delays.
Release 2.1 is handed off by ``make views`` in run R2.1, on the layouts of
run S14 at commit a2fe657: 19 files a level, 57 in all.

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
change there would call for a new top layout and sign-off. They are not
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
target wrote them on the layouts of run S14 at commit a2fe657 (release 2.1, 909 ps). All figures are
in ps. The group *other* holds the reset, ``scan_en``, ``test_mode`` and the
bank's ``bank_index`` and ``cache_error``, the clock aside. *none* means that
no path through the group is timed.

.. Written by scripts/checks/flat_timing.py (make view-vs-flat). Slack in ps, difference flat minus views.

==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
partition   group       mode   corner  setup views  setup flat  difference  hold views  hold flat  difference
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
riu_bank    req0        func   SS      177.7        176.5       -1.1        151.7       153.1      +1.4
riu_bank    req0        func   FF      518.8        517.6       -1.2        67.6        69.1       +1.5
riu_bank    req0        mbist  SS      177.7        176.5       -1.1        151.7       153.1      +1.4
riu_bank    req0        mbist  FF      518.8        517.6       -1.2        67.6        69.1       +1.5
riu_bank    req0        shift  SS      9268.7       9267.5      -1.1        151.7       153.1      +1.4
riu_bank    req0        shift  FF      9609.8       9608.8      -1.0        67.6        69.1       +1.5
riu_bank    req1        func   SS      166.1        165.0       -1.1        148.5       149.9      +1.4
riu_bank    req1        func   FF      504.6        503.3       -1.3        63.9        65.4       +1.5
riu_bank    req1        mbist  SS      166.1        165.0       -1.1        148.5       149.9      +1.4
riu_bank    req1        mbist  FF      504.6        503.3       -1.3        63.9        65.4       +1.5
riu_bank    req1        shift  SS      9257.1       9256.0      -1.1        148.5       149.9      +1.4
riu_bank    req1        shift  FF      9595.6       9594.6      -1.0        63.9        65.4       +1.5
riu_bank    req_credit  func   SS      292.5        294.3       +1.8        198.7       197.5      -1.2
riu_bank    req_credit  func   FF      589.4        591.2       +1.8        93.1        91.9       -1.1
riu_bank    req_credit  mbist  SS      292.5        294.3       +1.8        198.7       197.5      -1.2
riu_bank    req_credit  mbist  FF      589.4        591.2       +1.8        93.1        91.9       -1.1
riu_bank    req_credit  shift  SS      9383.5       9385.3      +1.8        198.7       197.5      -1.2
riu_bank    req_credit  shift  FF      9680.4       9682.2      +1.8        93.1        91.9       -1.1
riu_bank    rsp         func   SS      69.7         71.5        +1.9        105.8       104.7      -1.1
riu_bank    rsp         func   FF      455.4        456.9       +1.5        50.8        49.5       -1.3
riu_bank    rsp         mbist  SS      69.7         71.5        +1.9        105.8       104.7      -1.1
riu_bank    rsp         mbist  FF      455.4        456.9       +1.5        50.8        49.5       -1.3
riu_bank    rsp         shift  SS      9160.7       9162.5      +1.9        105.8       104.7      -1.1
riu_bank    rsp         shift  FF      9546.4       9547.9      +1.5        50.8        49.5       -1.3
riu_bank    release     func   SS      176.2        179.4       +3.1        93.5        92.5       -1.0
riu_bank    release     func   FF      534.9        537.5       +2.7        55.4        54.4       -1.0
riu_bank    release     mbist  SS      176.2        179.4       +3.1        93.5        92.5       -1.0
riu_bank    release     mbist  FF      534.9        537.5       +2.7        55.4        54.4       -1.0
riu_bank    release     shift  SS      9267.2       9270.4      +3.1        93.5        92.5       -1.0
riu_bank    release     shift  FF      9625.9       9628.5      +2.7        55.4        54.4       -1.0
riu_bank    mbist       func   SS      174.4        173.3       -1.1        172.4       171.3      -1.0
riu_bank    mbist       func   FF      531.2        530.3       -0.9        87.7        86.6       -1.1
riu_bank    mbist       mbist  SS      174.4        173.3       -1.1        172.4       171.3      -1.0
riu_bank    mbist       mbist  FF      531.2        530.3       -0.9        87.7        86.6       -1.1
riu_bank    mbist       shift  SS      9265.4       9264.3      -1.1        172.4       171.3      -1.0
riu_bank    mbist       shift  FF      9622.2       9621.3      -0.9        87.7        86.6       -1.1
riu_bank    cache_req   func   SS      141.2        144.9       +3.7        102.1       103.0      +0.9
riu_bank    cache_req   func   FF      317.9        318.2       +0.4        36.1        35.8       -0.2
riu_bank    cache_req   mbist  SS      141.2        144.9       +3.7        102.1       103.0      +0.9
riu_bank    cache_req   mbist  FF      317.9        318.2       +0.4        36.1        35.8       -0.2
riu_bank    cache_req   shift  SS      4632.2       4635.9      +3.7        102.1       103.0      +0.9
riu_bank    cache_req   shift  FF      4808.9       4809.2      +0.4        36.1        35.8       -0.2
riu_bank    cache_rsp   func   SS      121.3        121.8       +0.5        76.6        79.9       +3.3
riu_bank    cache_rsp   func   FF      305.5        305.9       +0.4        25.4        25.3       -0.1
riu_bank    cache_rsp   mbist  SS      121.3        121.8       +0.5        76.6        79.9       +3.3
riu_bank    cache_rsp   mbist  FF      305.5        305.9       +0.4        25.4        25.3       -0.1
riu_bank    cache_rsp   shift  SS      4612.3       4612.8      +0.5        76.6        79.9       +3.3
riu_bank    cache_rsp   shift  FF      4796.5       4796.9      +0.4        25.4        25.3       -0.1
riu_bank    scan_in     func   SS      none         none                    none        none
riu_bank    scan_in     func   FF      none         none                    none        none
riu_bank    scan_in     mbist  SS      none         none                    none        none
riu_bank    scan_in     mbist  FF      none         none                    none        none
riu_bank    scan_in     shift  SS      3978.6       3985.3      +6.8        279.0       281.5      +2.5
riu_bank    scan_in     shift  FF      4475.2       4479.8      +4.6        138.4       138.0      -0.4
riu_bank    scan_out    func   SS      none         none                    none        none
riu_bank    scan_out    func   FF      none         none                    none        none
riu_bank    scan_out    mbist  SS      none         none                    none        none
riu_bank    scan_out    mbist  FF      none         none                    none        none
riu_bank    scan_out    shift  SS      4027.4       4031.3      +3.8        348.0       354.4      +6.4
riu_bank    scan_out    shift  FF      4516.8       4526.7      +9.9        165.2       165.1      -0.1
riu_bank    other       func   SS      171.4        173.0       +1.6        297.9       299.3      +1.4
riu_bank    other       func   FF      512.8        513.9       +1.1        165.4       167.0      +1.6
riu_bank    other       mbist  SS      171.4        173.0       +1.6        297.9       299.3      +1.4
riu_bank    other       mbist  FF      512.8        513.9       +1.1        165.4       167.0      +1.6
riu_bank    other       shift  SS      9262.4       9264.0      +1.6        297.9       299.3      +1.4
riu_bank    other       shift  FF      9603.8       9604.9      +1.1        165.4       167.0      +1.6
riu_fabric  fab_in      func   SS      23.6         25.3        +1.8        49.3        51.1       +1.8
riu_fabric  fab_in      func   FF      155.7        157.1       +1.3        11.9        10.2       -1.7
riu_fabric  fab_in      mbist  SS      23.6         25.3        +1.8        49.3        51.1       +1.8
riu_fabric  fab_in      mbist  FF      155.7        157.1       +1.3        11.9        10.2       -1.7
riu_fabric  fab_in      shift  SS      4646.7       4648.9      +2.2        49.3        51.1       +1.8
riu_fabric  fab_in      shift  FF      4796.7       4798.1      +1.4        11.9        10.2       -1.7
riu_fabric  fab_out     func   SS      26.4         27.1        +0.8        33.5        35.4       +1.9
riu_fabric  fab_out     func   FF      155.8        157.1       +1.3        15.8        14.1       -1.6
riu_fabric  fab_out     mbist  SS      26.4         27.1        +0.8        33.5        35.4       +1.9
riu_fabric  fab_out     mbist  FF      155.8        157.1       +1.3        15.8        14.1       -1.6
riu_fabric  fab_out     shift  SS      4667.4       4668.1      +0.8        33.5        35.4       +1.9
riu_fabric  fab_out     shift  FF      4796.8       4798.1      +1.3        15.8        14.1       -1.6
riu_fabric  req0        func   SS      330.5        331.2       +0.8        142.1       142.1      -0.1
riu_fabric  req0        func   FF      606.1        606.5       +0.4        66.8        66.8       -0.1
riu_fabric  req0        mbist  SS      330.5        331.2       +0.8        142.1       142.1      -0.1
riu_fabric  req0        mbist  FF      606.1        606.5       +0.4        66.8        66.8       -0.1
riu_fabric  req0        shift  SS      9421.5       9422.2      +0.8        142.1       142.1      -0.1
riu_fabric  req0        shift  FF      9697.1       9697.5      +0.4        66.8        66.8       -0.1
riu_fabric  req1        func   SS      226.3        226.7       +0.5        177.1       177.1      -0.1
riu_fabric  req1        func   FF      559.8        560.0       +0.2        83.0        82.9       -0.2
riu_fabric  req1        mbist  SS      226.3        226.7       +0.5        177.1       177.1      -0.1
riu_fabric  req1        mbist  FF      559.8        560.0       +0.2        83.0        82.9       -0.2
riu_fabric  req1        shift  SS      9317.3       9317.7      +0.5        177.1       177.1      -0.1
riu_fabric  req1        shift  FF      9650.8       9651.0      +0.2        83.0        82.9       -0.2
riu_fabric  req_credit  func   SS      280.1        280.1       -0.1        187.9       188.1      +0.1
riu_fabric  req_credit  func   FF      590.8        590.7       -0.1        77.5        77.6       +0.1
riu_fabric  req_credit  mbist  SS      280.1        280.1       -0.1        187.9       188.1      +0.1
riu_fabric  req_credit  mbist  FF      590.8        590.7       -0.1        77.5        77.6       +0.1
riu_fabric  req_credit  shift  SS      9371.1       9371.1      -0.1        187.9       188.1      +0.1
riu_fabric  req_credit  shift  FF      9681.8       9681.7      -0.1        77.5        77.6       +0.1
riu_fabric  rsp0        func   SS      202.4        202.3       -0.1        350.4       350.5      +0.1
riu_fabric  rsp0        func   FF      549.1        549.1       -0.1        161.8       161.9      +0.1
riu_fabric  rsp0        mbist  SS      202.4        202.3       -0.1        350.4       350.5      +0.1
riu_fabric  rsp0        mbist  FF      549.1        549.1       -0.1        161.8       161.9      +0.1
riu_fabric  rsp0        shift  SS      9293.4       9293.3      -0.1        350.4       350.5      +0.1
riu_fabric  rsp0        shift  FF      9640.1       9640.1      -0.1        161.8       161.9      +0.1
riu_fabric  rsp1        func   SS      214.6        214.5       -0.1        344.7       344.9      +0.2
riu_fabric  rsp1        func   FF      550.1        550.0       -0.1        168.0       168.1      +0.1
riu_fabric  rsp1        mbist  SS      214.6        214.5       -0.1        344.7       344.9      +0.2
riu_fabric  rsp1        mbist  FF      550.1        550.0       -0.1        168.0       168.1      +0.1
riu_fabric  rsp1        shift  SS      9305.6       9305.5      -0.1        344.7       344.9      +0.2
riu_fabric  rsp1        shift  FF      9641.1       9641.0      -0.1        168.0       168.1      +0.1
riu_fabric  rsp_credit  func   SS      122.6        123.2       +0.7        308.0       308.0      -0.0
riu_fabric  rsp_credit  func   FF      494.4        494.8       +0.4        147.2       147.0      -0.2
riu_fabric  rsp_credit  mbist  SS      122.6        123.2       +0.7        308.0       308.0      -0.0
riu_fabric  rsp_credit  mbist  FF      494.4        494.8       +0.4        147.2       147.0      -0.2
riu_fabric  rsp_credit  shift  SS      9213.6       9214.2      +0.7        308.0       308.0      -0.0
riu_fabric  rsp_credit  shift  FF      9585.4       9585.8      +0.4        147.2       147.0      -0.2
riu_fabric  release     func   SS      229.4        229.3       -0.1        328.6       328.8      +0.1
riu_fabric  release     func   FF      522.5        523.0       +0.5        186.3       186.4      +0.1
riu_fabric  release     mbist  SS      229.4        229.3       -0.1        328.6       328.8      +0.1
riu_fabric  release     mbist  FF      522.5        523.0       +0.5        186.3       186.4      +0.1
riu_fabric  release     shift  SS      9320.4       9320.3      -0.1        328.6       328.8      +0.1
riu_fabric  release     shift  FF      9613.5       9614.0      +0.5        186.3       186.4      +0.1
riu_fabric  bank_error  func   SS      313.8        313.7       -0.1        276.8       276.9      +0.1
riu_fabric  bank_error  func   FF      597.4        597.3       -0.1        124.1       124.3      +0.1
riu_fabric  bank_error  mbist  SS      313.8        313.7       -0.1        276.8       276.9      +0.1
riu_fabric  bank_error  mbist  FF      597.4        597.3       -0.1        124.1       124.3      +0.1
riu_fabric  bank_error  shift  SS      9404.8       9404.7      -0.1        276.8       276.9      +0.1
riu_fabric  bank_error  shift  FF      9688.4       9688.3      -0.1        124.1       124.3      +0.1
riu_fabric  mbist       func   SS      518.3        518.2       -0.1        109.4       109.6      +0.1
riu_fabric  mbist       func   FF      700.9        701.1       +0.3        47.2        47.3       +0.1
riu_fabric  mbist       mbist  SS      518.3        518.2       -0.1        109.4       109.6      +0.1
riu_fabric  mbist       mbist  FF      700.9        701.1       +0.3        47.2        47.3       +0.1
riu_fabric  mbist       shift  SS      9609.3       9609.2      -0.1        109.4       109.6      +0.1
riu_fabric  mbist       shift  FF      9791.9       9792.1      +0.3        47.2        47.3       +0.1
riu_fabric  scan_in     func   SS      none         none                    none        none
riu_fabric  scan_in     func   FF      none         none                    none        none
riu_fabric  scan_in     mbist  SS      none         none                    none        none
riu_fabric  scan_in     mbist  FF      none         none                    none        none
riu_fabric  scan_in     shift  SS      4332.3       4336.1      +3.7        82.6        83.4       +0.7
riu_fabric  scan_in     shift  FF      4651.8       4655.3      +3.4        31.7        29.4       -2.3
riu_fabric  scan_out    func   SS      none         none                    none        none
riu_fabric  scan_out    func   FF      none         none                    none        none
riu_fabric  scan_out    mbist  SS      none         none                    none        none
riu_fabric  scan_out    mbist  FF      none         none                    none        none
riu_fabric  scan_out    shift  SS      4580.5       4582.8      +2.3        158.6       160.3      +1.8
riu_fabric  scan_out    shift  FF      4777.4       4776.1      -1.3        72.3        73.6       +1.2
riu_fabric  other       func   SS      490.5        490.4       -0.1        205.3       205.4      +0.1
riu_fabric  other       func   FF      674.4        674.3       -0.1        106.1       106.2      +0.1
riu_fabric  other       mbist  SS      490.5        490.4       -0.1        205.3       205.4      +0.1
riu_fabric  other       mbist  FF      674.4        674.3       -0.1        106.1       106.2      +0.1
riu_fabric  other       shift  SS      9581.5       9581.4      -0.1        205.3       205.4      +0.1
riu_fabric  other       shift  FF      9765.4       9765.3      -0.1        106.1       106.2      +0.1
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========

.. Mean clock arrival in ps that the port delays count from.

=====  ======  ==========  =========  ==========
mode   corner  mean views  mean flat  difference
=====  ======  ==========  =========  ==========
func   SS      558.9       559.0      +0.1
func   FF      334.2       332.8      -1.4
mbist  SS      558.9       559.0      +0.1
mbist  FF      334.2       332.8      -1.4
shift  SS      558.9       559.0      +0.1
shift  FF      334.2       332.8      -1.4
=====  ======  ==========  =========  ==========

The func and mbist figures are equal. Shift gives the same hold slack and its
setup slack at the 10 ns period. In func and mbist no path through
``scan_in`` or ``scan_out`` is timed on either side, so the views carry the
false paths of those modes. Every setup and hold difference in func and mbist
lies within 3.7 ps, inside the 5 ps that the hand-off allows: the largest are
the bank's ``cache_req`` group, whose views are 3.7 ps pessimistic in setup
at SS, and the bank's ``release`` group, 3.1 ps pessimistic in setup at SS.
In run S12 (release 2.0) every difference lay within 3.1 ps. In shift the
bank's ``scan_out`` reads 9.9 ps pessimistic in setup at FF (S12: -0.8 ps),
which the 10 ns period leaves without effect; it was not traced.

In run S13, an earlier build of the release sources whose trim left the
fabric's registers 2.2 ps early at SS, flat timing counted the top's cache
ports from a fabric register instead, and the bank's ``cache_req`` group read
6.2 ps optimistic in setup and 8.7 ps in hold at SS (run record X1).

**Pins that face the top's ports.** These are the bank's ``cache_req`` and
``cache_rsp`` groups and the fabric's ``fab_in`` and ``fab_out`` groups. The
port delays count from the register that ``at_mean_arrival`` finds nearest
the registers' mean clock arrival. On the views these are the top's own
registers, and flat they are all registers, the partitions' included, so the
two sessions take their input and output delays from different registers
wherever the partitions' registers are off the top's mean (Partition
budgets, clock table of the release). Release 2.1's partitions put the flat
mean within 1.4 ps of the top's own at SS and FF (the table above), and the
views lie within 3.7 ps. Which register the flat session picks turns on
tenths of a ps: in S14 it is a spare flop of ``u_bank0`` and in S12 it was a
register of the top's merge, both with 32.1 ps of clock reconvergence credit
on the banks' ``cache_req`` paths, and in S13 a register of the fabric with
25.7 ps.

**The 7.0 ps of release 1.3 at ``fab_out``.** The worst setup path through
``u_fabric/fab_out_ready`` at func SS was reported in full in both sessions
of the S10 layouts (``TRACE`` of ``scripts/checks/flat_timing.tcl``). Views:
+25.2 ps, flat: +18.2 ps. The 7.0 ps are three terms. The input delay counts
from the register nearest the mean clock arrival: on the views that is a
register of the top's merge at 535.2 ps, flat a register of the fabric at
538.2 ps, since the flat mean takes the partitions' registers too; 3.0 ps.
The top's port buffer and stub take 27.8 ps for a rising input on the views
and 29.3 ps for the falling one that the flat path's worst case takes;
1.5 ps. Inside the fabric, the view's setup arc at the pin is 130.2 ps, while
the flat path, through the fabric's input buffer, its logic, a delay cell and
a hold buffer to ``u_egress.u_buffer.staged[0]``, asks the equivalent of
132.7 ps from the same clock pin; 2.5 ps, from the arc's one input slew and
one edge. The first term follows the placement of the reference register and
shrinks as the partitions' registers come to the top's mean; the other two
are the limits of one timing arc a pin.

In release 1.3's hand-off the first term was said to explain none of the
7.0 ps; it explains 3.0 ps, since a later reference register makes the input
arrive later and flat setup worse.

**Scan pins in shift.** The bank's ``scan_out`` differs by 9.9 ps of setup
at FF and 6.4 ps of hold at SS, and its ``scan_in`` by 6.8 ps of setup at
SS, the views pessimistic in each; the fabric's scan groups lie within
3.7 ps. These paths run from and to the top's scan ports across the die,
through the top's port buffers and hold cells, and keep at least 3.9 ns of
setup and 29 ps of hold on both sides. They were not traced path by path in
run S14. In run S12 the bank's ``scan_in`` differed by 5.1 ps and its
``scan_out`` by 3.5 ps.

No group is negative on either side. The tightest in func and mbist are the
fabric's ``fab_in`` with +23.6 ps of setup on the views at SS (+25.3 ps flat)
and +11.9 ps of hold on the views at FF (+10.2 ps flat). In run S5, before
the partitions' registers were brought to the top's mean, the views were
optimistic by up to 20.4 ps of setup at these pins.
