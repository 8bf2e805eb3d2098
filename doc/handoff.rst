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
target wrote them on the layouts of run S10 at commit 51a3e22 (release 1.3). All figures are
in ps. The group *other* holds the reset, ``scan_en``, ``test_mode`` and the
bank's ``bank_index`` and ``cache_error``, the clock aside. *none* means that
no path through the group is timed.

.. Written by scripts/checks/flat_timing.py (make view-vs-flat). Slack in ps, difference flat minus views.

==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
partition   group       mode   corner  setup views  setup flat  difference  hold views  hold flat  difference
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
riu_bank    req0        func   SS      168.7        168.2       -0.5        266.6       267.3      +0.8
riu_bank    req0        func   FF      554.5        553.9       -0.6        123.7       124.4      +0.7
riu_bank    req0        mbist  SS      168.7        168.2       -0.5        266.6       267.3      +0.8
riu_bank    req0        mbist  FF      554.5        553.9       -0.6        123.7       124.4      +0.7
riu_bank    req0        shift  SS      9168.7       9168.2      -0.5        266.6       267.3      +0.8
riu_bank    req0        shift  FF      9554.5       9553.9      -0.6        123.7       124.4      +0.7
riu_bank    req1        func   SS      157.7        157.2       -0.6        254.3       255.1      +0.8
riu_bank    req1        func   FF      555.0        554.4       -0.6        113.7       114.4      +0.7
riu_bank    req1        mbist  SS      157.7        157.2       -0.6        254.3       255.1      +0.8
riu_bank    req1        mbist  FF      555.0        554.4       -0.6        113.7       114.4      +0.7
riu_bank    req1        shift  SS      9157.7       9157.2      -0.5        254.3       255.1      +0.8
riu_bank    req1        shift  FF      9555.0       9554.4      -0.6        113.7       114.4      +0.7
riu_bank    req_credit  func   SS      311.1        312.5       +1.4        346.8       346.2      -0.6
riu_bank    req_credit  func   FF      623.7        624.9       +1.2        172.5       171.9      -0.6
riu_bank    req_credit  mbist  SS      311.1        312.5       +1.4        346.8       346.2      -0.6
riu_bank    req_credit  mbist  FF      623.7        624.9       +1.2        172.5       171.9      -0.6
riu_bank    req_credit  shift  SS      9311.1       9312.5      +1.4        346.8       346.2      -0.6
riu_bank    req_credit  shift  FF      9623.7       9624.9      +1.2        172.5       171.9      -0.6
riu_bank    rsp         func   SS      90.7         92.4        +1.7        121.8       121.1      -0.6
riu_bank    rsp         func   FF      502.9        504.3       +1.4        59.2        58.8       -0.4
riu_bank    rsp         mbist  SS      90.7         92.4        +1.7        121.8       121.1      -0.6
riu_bank    rsp         mbist  FF      502.9        504.3       +1.4        59.2        58.8       -0.4
riu_bank    rsp         shift  SS      9090.7       9092.4      +1.6        121.8       121.1      -0.6
riu_bank    rsp         shift  FF      9502.9       9504.3      +1.4        59.2        58.8       -0.4
riu_bank    release     func   SS      185.0        184.3       -0.6        130.6       130.1      -0.5
riu_bank    release     func   FF      580.9        580.1       -0.8        64.9        64.4       -0.5
riu_bank    release     mbist  SS      185.0        184.3       -0.6        130.6       130.1      -0.5
riu_bank    release     mbist  FF      580.9        580.1       -0.8        64.9        64.4       -0.5
riu_bank    release     shift  SS      9185.0       9184.4      -0.6        130.6       130.1      -0.5
riu_bank    release     shift  FF      9580.9       9580.1      -0.8        64.9        64.4       -0.5
riu_bank    mbist       func   SS      148.5        147.9       -0.6        241.2       240.5      -0.7
riu_bank    mbist       func   FF      560.5        559.7       -0.8        112.1       111.5      -0.6
riu_bank    mbist       mbist  SS      148.5        147.9       -0.6        241.2       240.5      -0.7
riu_bank    mbist       mbist  FF      560.5        559.7       -0.8        112.1       111.5      -0.6
riu_bank    mbist       shift  SS      9148.5       9147.9      -0.6        241.2       240.5      -0.7
riu_bank    mbist       shift  FF      9560.5       9559.7      -0.8        112.1       111.5      -0.6
riu_bank    cache_req   func   SS      173.3        169.8       -3.5        155.3       156.6      +1.4
riu_bank    cache_req   func   FF      380.0        377.4       -2.6        63.6        64.7       +1.1
riu_bank    cache_req   mbist  SS      173.3        169.8       -3.5        155.3       156.6      +1.4
riu_bank    cache_req   mbist  FF      380.0        377.4       -2.6        63.6        64.7       +1.1
riu_bank    cache_req   shift  SS      4573.3       4569.8      -3.5        155.3       156.6      +1.4
riu_bank    cache_req   shift  FF      4780.0       4777.4      -2.7        63.6        64.7       +1.1
riu_bank    cache_rsp   func   SS      115.1        111.5       -3.5        137.8       138.9      +1.1
riu_bank    cache_rsp   func   FF      347.9        345.7       -2.1        60.6        61.5       +0.9
riu_bank    cache_rsp   mbist  SS      115.1        111.5       -3.5        137.8       138.9      +1.1
riu_bank    cache_rsp   mbist  FF      347.9        345.7       -2.1        60.6        61.5       +0.9
riu_bank    cache_rsp   shift  SS      4515.1       4511.6      -3.5        137.8       138.9      +1.1
riu_bank    cache_rsp   shift  FF      4747.9       4745.7      -2.1        60.6        61.5       +0.9
riu_bank    scan_in     func   SS      none         none                    none        none
riu_bank    scan_in     func   FF      none         none                    none        none
riu_bank    scan_in     mbist  SS      none         none                    none        none
riu_bank    scan_in     mbist  FF      none         none                    none        none
riu_bank    scan_in     shift  SS      3856.8       3865.0      +8.2        374.7       375.5      +0.8
riu_bank    scan_in     shift  FF      4416.9       4420.9      +4.0        192.8       193.4      +0.6
riu_bank    scan_out    func   SS      none         none                    none        none
riu_bank    scan_out    func   FF      none         none                    none        none
riu_bank    scan_out    mbist  SS      none         none                    none        none
riu_bank    scan_out    mbist  FF      none         none                    none        none
riu_bank    scan_out    shift  SS      4046.5       4042.3      -4.2        359.2       350.0      -9.2
riu_bank    scan_out    shift  FF      4519.7       4528.8      +9.1        171.2       168.8      -2.5
riu_bank    other       func   SS      187.9        187.3       -0.6        384.3       383.8      -0.6
riu_bank    other       func   FF      568.6        567.8       -0.8        194.2       193.8      -0.5
riu_bank    other       mbist  SS      187.9        187.3       -0.6        384.3       383.8      -0.6
riu_bank    other       mbist  FF      568.6        567.8       -0.8        194.2       193.8      -0.5
riu_bank    other       shift  SS      9187.9       9187.3      -0.6        384.3       383.8      -0.6
riu_bank    other       shift  FF      9568.6       9567.8      -0.8        194.2       193.8      -0.5
riu_fabric  fab_in      func   SS      28.6         25.8        -2.8        114.3       114.8      +0.6
riu_fabric  fab_in      func   FF      227.7        226.0       -1.7        50.1        49.7       -0.4
riu_fabric  fab_in      mbist  SS      28.6         25.8        -2.8        114.3       114.8      +0.6
riu_fabric  fab_in      mbist  FF      227.7        226.0       -1.7        50.1        49.7       -0.4
riu_fabric  fab_in      shift  SS      4578.6       4575.8      -2.8        114.3       114.8      +0.6
riu_fabric  fab_in      shift  FF      4777.7       4776.0      -1.7        50.1        49.7       -0.4
riu_fabric  fab_out     func   SS      25.1         18.2        -7.0        102.0       102.6      +0.6
riu_fabric  fab_out     func   FF      208.0        206.3       -1.7        48.2        46.2       -2.0
riu_fabric  fab_out     mbist  SS      25.1         18.2        -7.0        102.0       102.6      +0.6
riu_fabric  fab_out     mbist  FF      208.0        206.3       -1.7        48.2        46.2       -2.0
riu_fabric  fab_out     shift  SS      4575.1       4568.2      -7.0        102.0       102.6      +0.6
riu_fabric  fab_out     shift  FF      4758.0       4756.3      -1.7        48.2        46.2       -2.0
riu_fabric  req0        func   SS      360.2        360.9       +0.6        188.8       188.9      +0.1
riu_fabric  req0        func   FF      676.4        676.7       +0.3        85.5        85.4       -0.0
riu_fabric  req0        mbist  SS      360.2        360.9       +0.6        188.8       188.9      +0.1
riu_fabric  req0        mbist  FF      676.4        676.7       +0.3        85.5        85.4       -0.0
riu_fabric  req0        shift  SS      9360.2       9360.9      +0.6        188.8       188.9      +0.1
riu_fabric  req0        shift  FF      9676.4       9676.7      +0.3        85.5        85.4       -0.0
riu_fabric  req1        func   SS      313.8        314.4       +0.6        238.8       238.9      +0.1
riu_fabric  req1        func   FF      652.8        653.0       +0.2        107.8       107.8      -0.0
riu_fabric  req1        mbist  SS      313.8        314.4       +0.6        238.8       238.9      +0.1
riu_fabric  req1        mbist  FF      652.8        653.0       +0.2        107.8       107.8      -0.0
riu_fabric  req1        shift  SS      9313.8       9314.4      +0.6        238.8       238.9      +0.1
riu_fabric  req1        shift  FF      9652.8       9653.0      +0.2        107.8       107.8      -0.0
riu_fabric  req_credit  func   SS      247.8        247.7       -0.1        280.6       280.7      +0.1
riu_fabric  req_credit  func   FF      621.1        621.0       -0.1        125.3       125.4      +0.1
riu_fabric  req_credit  mbist  SS      247.8        247.7       -0.1        280.6       280.7      +0.1
riu_fabric  req_credit  mbist  FF      621.1        621.0       -0.1        125.3       125.4      +0.1
riu_fabric  req_credit  shift  SS      9247.8       9247.7      -0.1        280.6       280.7      +0.1
riu_fabric  req_credit  shift  FF      9621.1       9621.0      -0.1        125.3       125.4      +0.1
riu_fabric  rsp0        func   SS      170.2        170.1       -0.1        455.4       455.6      +0.2
riu_fabric  rsp0        func   FF      577.0        577.0       -0.1        225.9       226.0      +0.1
riu_fabric  rsp0        mbist  SS      170.2        170.1       -0.1        455.4       455.6      +0.2
riu_fabric  rsp0        mbist  FF      577.0        577.0       -0.1        225.9       226.0      +0.1
riu_fabric  rsp0        shift  SS      9170.2       9170.1      -0.1        455.4       455.6      +0.2
riu_fabric  rsp0        shift  FF      9577.0       9577.0      -0.1        225.9       226.0      +0.1
riu_fabric  rsp1        func   SS      168.1        168.0       -0.1        421.2       421.4      +0.1
riu_fabric  rsp1        func   FF      579.7        579.6       -0.1        212.7       212.8      +0.1
riu_fabric  rsp1        mbist  SS      168.1        168.0       -0.1        421.2       421.4      +0.1
riu_fabric  rsp1        mbist  FF      579.7        579.6       -0.1        212.7       212.8      +0.1
riu_fabric  rsp1        shift  SS      9168.1       9168.0      -0.1        421.2       421.4      +0.1
riu_fabric  rsp1        shift  FF      9579.7       9579.6      -0.1        212.7       212.8      +0.1
riu_fabric  rsp_credit  func   SS      166.4        166.9       +0.6        361.5       361.6      +0.0
riu_fabric  rsp_credit  func   FF      573.6        573.9       +0.3        162.3       162.3      -0.1
riu_fabric  rsp_credit  mbist  SS      166.4        166.9       +0.6        361.5       361.6      +0.0
riu_fabric  rsp_credit  mbist  FF      573.6        573.9       +0.3        162.3       162.3      -0.1
riu_fabric  rsp_credit  shift  SS      9166.4       9166.9      +0.6        361.5       361.6      +0.0
riu_fabric  rsp_credit  shift  FF      9573.6       9573.9      +0.3        162.3       162.3      -0.1
riu_fabric  release     func   SS      150.9        150.8       -0.1        458.4       458.5      +0.1
riu_fabric  release     func   FF      552.5        552.4       -0.1        243.8       243.9      +0.1
riu_fabric  release     mbist  SS      150.9        150.8       -0.1        458.4       458.5      +0.1
riu_fabric  release     mbist  FF      552.5        552.4       -0.1        243.8       243.9      +0.1
riu_fabric  release     shift  SS      9150.9       9150.8      -0.1        458.4       458.5      +0.1
riu_fabric  release     shift  FF      9552.5       9552.4      -0.1        243.8       243.9      +0.1
riu_fabric  bank_error  func   SS      237.8        237.7       -0.1        317.2       317.4      +0.2
riu_fabric  bank_error  func   FF      607.0        606.9       -0.1        142.6       142.7      +0.1
riu_fabric  bank_error  mbist  SS      237.8        237.7       -0.1        317.2       317.4      +0.2
riu_fabric  bank_error  mbist  FF      607.0        606.9       -0.1        142.6       142.7      +0.1
riu_fabric  bank_error  shift  SS      9237.9       9237.7      -0.1        317.2       317.4      +0.2
riu_fabric  bank_error  shift  FF      9607.0       9606.9      -0.1        142.6       142.7      +0.1
riu_fabric  mbist       func   SS      480.3        480.2       -0.1        133.9       134.0      +0.1
riu_fabric  mbist       func   FF      738.0        738.0       -0.0        65.1        65.1       +0.0
riu_fabric  mbist       mbist  SS      480.3        480.2       -0.1        133.9       134.0      +0.1
riu_fabric  mbist       mbist  FF      738.0        738.0       -0.0        65.1        65.1       +0.0
riu_fabric  mbist       shift  SS      9480.3       9480.2      -0.1        133.9       134.0      +0.1
riu_fabric  mbist       shift  FF      9738.0       9738.0      -0.0        65.1        65.1       +0.0
riu_fabric  scan_in     func   SS      none         none                    none        none
riu_fabric  scan_in     func   FF      none         none                    none        none
riu_fabric  scan_in     mbist  SS      none         none                    none        none
riu_fabric  scan_in     mbist  FF      none         none                    none        none
riu_fabric  scan_in     shift  SS      4437.7       4436.8      -0.9        154.6       154.3      -0.2
riu_fabric  scan_in     shift  FF      4696.5       4695.4      -1.1        87.9        87.5       -0.3
riu_fabric  scan_out    func   SS      none         none                    none        none
riu_fabric  scan_out    func   FF      none         none                    none        none
riu_fabric  scan_out    mbist  SS      none         none                    none        none
riu_fabric  scan_out    mbist  FF      none         none                    none        none
riu_fabric  scan_out    shift  SS      4579.0       4602.8      +23.8       169.0       189.0      +20.0
riu_fabric  scan_out    shift  FF      4777.2       4777.8      +0.6        74.3        72.5       -1.8
riu_fabric  other       func   SS      247.1        247.0       -0.1        503.7       503.9      +0.1
riu_fabric  other       func   FF      593.8        593.7       -0.1        268.1       268.2      +0.1
riu_fabric  other       mbist  SS      247.1        247.0       -0.1        503.7       503.9      +0.1
riu_fabric  other       mbist  FF      593.8        593.7       -0.1        268.1       268.2      +0.1
riu_fabric  other       shift  SS      9247.1       9247.0      -0.1        503.7       503.9      +0.1
riu_fabric  other       shift  FF      9593.8       9593.7      -0.1        268.1       268.2      +0.1
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========

.. Mean clock arrival in ps that the port delays count from.

=====  ======  ==========  =========  ==========
mode   corner  mean views  mean flat  difference
=====  ======  ==========  =========  ==========
func   SS      499.5       501.3      +1.8
func   FF      299.7       300.9      +1.1
mbist  SS      499.5       501.3      +1.8
mbist  FF      299.7       300.9      +1.1
shift  SS      499.5       501.3      +1.8
shift  FF      299.7       300.9      +1.1
=====  ======  ==========  =========  ==========

The func and mbist figures are equal. Shift gives the same hold slack and its
setup slack at the 10 ns period. In func and mbist no path through
``scan_in`` or ``scan_out`` is timed on either side, so the views carry the
false paths of those modes. Every hold difference in func and mbist is
within 2.0 ps, and every setup difference within 3.5 ps but at the fabric's
``fab_out`` pins and at the scan pins in shift.

**Pins that face the top's ports.** These are the bank's ``cache_req`` and
``cache_rsp`` groups and the fabric's ``fab_in`` and ``fab_out`` groups. The
port delays count from the register that ``at_mean_arrival`` finds nearest
the registers' mean clock arrival. On the views these are the top's own
registers, and flat they are all registers, the partitions' included. In run
S10 every partition's registers lie within 5.0 ps of the top's at SS and FF
(Partition budgets, "Fabric ports in the top", clock table), and the flat
mean is 1.8 ps later at SS and 1.1 ps later at FF, so the hold differences
of release 1.2 (up to 6.2 ps) are gone. The views are optimistic in setup by
3.5 ps at the bank's cache ports and by 7.0 ps at the fabric's ``fab_out``
at SS (+25.1 ps on the views, +18.2 ps flat). Of the 7.0 ps the later flat
mean explains none, since it would favour flat timing; the rest was not
traced path by path.

**Scan pins in shift.** The bank's ``scan_in`` differs by 8.2 ps of setup at
SS and its ``scan_out`` by 9.1 ps of setup at FF and 9.2 ps of hold at SS;
the fabric's ``scan_out`` by 23.8 ps of setup and 20.0 ps of hold at SS, on
the pessimistic side. These paths run from and to the top's scan ports
across the die, through the top's port buffers and hold cells, and keep at
least 3.8 ns of setup and 168 ps of hold on both sides. They were not traced
path by path in run S10.

No group is negative on either side. The tightest are the fabric's
``fab_out`` with +25.1 ps of setup on the views at SS (+18.2 ps flat) and
+48.2 ps of hold on the views at FF. In run S5, before the partitions'
registers were brought to the top's mean, the views were optimistic by up
to 20.4 ps of setup at these pins.
