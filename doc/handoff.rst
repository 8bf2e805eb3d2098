Hand-off views
==============

Fergus-RIU is handed off as three levels in ASAP7 at 1.0 GHz: the top
``riu_top``, which places four copies of the bank partition ``riu_bank`` and
one fabric partition ``riu_fabric``, and the two partitions. ``make views``
writes the views of every level from its final database into one folder for
each level, ``build/views/LEVEL``. ``make views-LEVEL`` builds one level.
Nothing in these folders is committed.

Views
-----

Each file name starts with the level, written ``L`` here. The corners are
SS, TT and FF, and the modes are those of the level's sign-off configuration
(func, mbist and shift).

=========  =====================  ===================================================================
View       File                   Source
=========  =====================  ===================================================================
GDS        ``L.gds``              A link to the merged ``build/L/6_final.gds``. The top's includes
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
replace them. On the same layouts of run S5 at commit 362b6ef, ``make views``
now writes 19 files a level, 57 in all.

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
SDC        ``scripts/flatten_sdc.tcl``                 ``views-L``, from ``signoff/L.toml``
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

Each session reports what it removed. On the layouts of run S5 at commit
362b6ef the func and mbist sessions removed 48 arcs of the bank's 24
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
final netlists and SPEF under each instance. For each group of partition pins
(by the prefix of the port name, worst of all copies) it gives the worst
slack through the pins. The difference is flat minus views, so a positive
figure means that the views are pessimistic. It also gives the mean clock
arrival that the port delays count from in each session. Both tables are
written to ``build/views/view_vs_flat.rst`` and are copied below as the
target wrote them on the layouts of run S5 at commit 362b6ef. All figures are
in ps. The group *other* holds the reset, ``scan_en``, ``test_mode`` and the
bank's ``bank_index`` and ``cache_error``, the clock aside. *none* means that
no path through the group is timed.

.. Written by scripts/checks/flat_timing.py (make view-vs-flat). Slack in ps, difference flat minus views.

==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
partition   group       mode   corner  setup views  setup flat  difference  hold views  hold flat  difference
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
riu_bank    req0        func   SS      171.0        170.1       -1.0        233.2       234.1      +0.8
riu_bank    req0        func   FF      547.1        545.9       -1.2        102.4       103.9      +1.5
riu_bank    req0        mbist  SS      171.0        170.1       -1.0        233.2       234.1      +0.8
riu_bank    req0        mbist  FF      547.1        545.9       -1.2        102.4       103.9      +1.5
riu_bank    req0        shift  SS      9171.0       9170.1      -1.0        233.2       234.6      +1.3
riu_bank    req0        shift  FF      9547.1       9545.9      -1.2        102.4       103.9      +1.5
riu_bank    req1        func   SS      193.8        192.8       -1.0        202.8       204.2      +1.3
riu_bank    req1        func   FF      573.5        572.3       -1.2        98.5        100.0      +1.5
riu_bank    req1        mbist  SS      193.8        192.8       -1.0        202.8       204.2      +1.3
riu_bank    req1        mbist  FF      573.5        572.3       -1.2        98.5        100.0      +1.5
riu_bank    req1        shift  SS      9193.8       9192.8      -1.0        202.8       204.2      +1.3
riu_bank    req1        shift  FF      9573.5       9572.3      -1.2        98.5        100.0      +1.5
riu_bank    req_credit  func   SS      226.7        228.7       +2.1        272.7       271.9      -0.8
riu_bank    req_credit  func   FF      618.2        619.9       +1.7        125.4       124.5      -1.0
riu_bank    req_credit  mbist  SS      226.7        228.7       +2.1        272.7       271.9      -0.8
riu_bank    req_credit  mbist  FF      618.2        619.9       +1.7        125.4       124.5      -1.0
riu_bank    req_credit  shift  SS      9226.7       9228.7      +2.0        272.7       271.9      -0.8
riu_bank    req_credit  shift  FF      9618.2       9619.9      +1.7        125.4       124.5      -1.0
riu_bank    rsp         func   SS      77.7         79.5        +1.8        116.3       115.2      -1.1
riu_bank    rsp         func   FF      504.1        505.8       +1.7        56.7        55.5       -1.2
riu_bank    rsp         mbist  SS      77.7         79.5        +1.8        116.3       115.2      -1.1
riu_bank    rsp         mbist  FF      504.1        505.8       +1.7        56.7        55.5       -1.2
riu_bank    rsp         shift  SS      9077.7       9079.5      +1.8        116.3       115.2      -1.1
riu_bank    rsp         shift  FF      9504.1       9505.8      +1.7        56.7        55.5       -1.2
riu_bank    release     func   SS      190.3        207.4       +17.2       122.8       121.9      -0.9
riu_bank    release     func   FF      584.1        591.7       +7.6        59.3        58.3       -1.0
riu_bank    release     mbist  SS      190.3        207.4       +17.2       122.8       121.9      -0.9
riu_bank    release     mbist  FF      584.1        591.7       +7.6        59.3        58.3       -1.0
riu_bank    release     shift  SS      9190.3       9207.4      +17.2       122.8       121.9      -0.9
riu_bank    release     shift  FF      9584.1       9591.7      +7.6        59.3        58.3       -1.0
riu_bank    mbist       func   SS      201.3        202.8       +1.6        272.4       271.5      -0.9
riu_bank    mbist       func   FF      589.2        588.0       -1.2        137.8       136.8      -1.0
riu_bank    mbist       mbist  SS      201.3        202.8       +1.6        272.4       271.5      -0.9
riu_bank    mbist       mbist  FF      589.2        588.0       -1.2        137.8       136.8      -1.0
riu_bank    mbist       shift  SS      9201.3       9202.8      +1.6        272.4       271.5      -0.9
riu_bank    mbist       shift  FF      9589.2       9588.0      -1.2        137.8       136.8      -1.0
riu_bank    cache_req   func   SS      158.7        152.5       -6.2        122.6       105.0      -17.6
riu_bank    cache_req   func   FF      362.9        371.1       +8.2        47.3        45.4       -2.0
riu_bank    cache_req   mbist  SS      158.7        152.5       -6.2        122.6       105.0      -17.6
riu_bank    cache_req   mbist  FF      362.9        371.1       +8.2        47.3        45.4       -2.0
riu_bank    cache_req   shift  SS      4558.7       4552.5      -6.2        122.6       105.0      -17.6
riu_bank    cache_req   shift  FF      4762.9       4771.1      +8.2        47.3        45.4       -2.0
riu_bank    cache_rsp   func   SS      129.2        108.7       -20.4       62.2        77.1       +14.9
riu_bank    cache_rsp   func   FF      357.6        341.0       -16.6       23.7        33.4       +9.7
riu_bank    cache_rsp   mbist  SS      129.2        108.7       -20.4       62.2        77.1       +14.9
riu_bank    cache_rsp   mbist  FF      357.6        341.0       -16.6       23.7        33.4       +9.7
riu_bank    cache_rsp   shift  SS      4529.2       4508.7      -20.4       62.2        77.1       +14.9
riu_bank    cache_rsp   shift  FF      4757.6       4741.0      -16.6       23.7        33.4       +9.7
riu_bank    scan_in     func   SS      none         none                    none        none
riu_bank    scan_in     func   FF      none         none                    none        none
riu_bank    scan_in     mbist  SS      none         none                    none        none
riu_bank    scan_in     mbist  FF      none         none                    none        none
riu_bank    scan_in     shift  SS      3925.4       3907.9      -17.4       316.7       331.2      +14.6
riu_bank    scan_in     shift  FF      4445.5       4430.9      -14.6       161.0       170.1      +9.1
riu_bank    scan_out    func   SS      none         none                    none        none
riu_bank    scan_out    func   FF      none         none                    none        none
riu_bank    scan_out    mbist  SS      none         none                    none        none
riu_bank    scan_out    mbist  FF      none         none                    none        none
riu_bank    scan_out    shift  SS      3979.2       3995.0      +15.8       384.2       380.7      -3.5
riu_bank    scan_out    shift  FF      4485.6       4499.9      +14.4       183.2       182.2      -1.1
riu_bank    other       func   SS      206.0        205.0       -1.0        419.0       418.0      -1.0
riu_bank    other       func   FF      557.8        556.6       -1.2        220.1       219.0      -1.1
riu_bank    other       mbist  SS      206.0        205.0       -1.0        419.0       418.0      -1.0
riu_bank    other       mbist  FF      557.8        556.6       -1.2        220.1       219.0      -1.1
riu_bank    other       shift  SS      9206.0       9205.0      -1.0        419.0       418.0      -1.0
riu_bank    other       shift  FF      9557.8       9556.6      -1.2        220.1       219.0      -1.1
riu_fabric  fab_in      func   SS      34.1         14.6        -19.5       93.7        107.8      +14.0
riu_fabric  fab_in      func   FF      242.2        226.8       -15.4       26.1        35.4       +9.3
riu_fabric  fab_in      mbist  SS      34.1         14.6        -19.5       93.7        107.8      +14.0
riu_fabric  fab_in      mbist  FF      242.2        226.8       -15.4       26.1        35.4       +9.3
riu_fabric  fab_in      shift  SS      4584.1       4564.6      -19.5       93.7        107.8      +14.0
riu_fabric  fab_in      shift  FF      4792.2       4776.8      -15.4       26.1        35.4       +9.3
riu_fabric  fab_out     func   SS      39.2         19.8        -19.4       33.4        47.4       +14.0
riu_fabric  fab_out     func   FF      229.8        214.3       -15.5       1.7         11.0       +9.3
riu_fabric  fab_out     mbist  SS      39.2         19.8        -19.4       33.4        47.4       +14.0
riu_fabric  fab_out     mbist  FF      229.8        214.3       -15.5       1.7         11.0       +9.3
riu_fabric  fab_out     shift  SS      4589.2       4569.8      -19.4       33.4        47.4       +14.0
riu_fabric  fab_out     shift  FF      4779.8       4764.4      -15.5       1.7         11.0       +9.3
riu_fabric  req0        func   SS      324.2        325.2       +0.9        139.9       139.6      -0.3
riu_fabric  req0        func   FF      661.7        662.1       +0.4        65.4        65.2       -0.3
riu_fabric  req0        mbist  SS      324.2        325.2       +0.9        139.9       139.6      -0.3
riu_fabric  req0        mbist  FF      661.7        662.1       +0.4        65.4        65.2       -0.3
riu_fabric  req0        shift  SS      9324.2       9325.2      +0.9        139.9       139.6      -0.3
riu_fabric  req0        shift  FF      9661.7       9662.1      +0.4        65.4        65.2       -0.3
riu_fabric  req1        func   SS      329.0        329.8       +0.8        184.4       184.2      -0.1
riu_fabric  req1        func   FF      658.8        659.3       +0.5        90.9        90.8       -0.2
riu_fabric  req1        mbist  SS      329.0        329.8       +0.8        184.4       184.2      -0.1
riu_fabric  req1        mbist  FF      658.8        659.3       +0.5        90.9        90.8       -0.2
riu_fabric  req1        shift  SS      9329.0       9329.8      +0.8        184.4       184.2      -0.1
riu_fabric  req1        shift  FF      9658.8       9659.3      +0.5        90.9        90.8       -0.2
riu_fabric  req_credit  func   SS      265.5        265.3       -0.2        320.9       321.2      +0.3
riu_fabric  req_credit  func   FF      638.8        638.6       -0.2        139.4       139.7      +0.2
riu_fabric  req_credit  mbist  SS      265.5        265.3       -0.2        320.9       321.2      +0.3
riu_fabric  req_credit  mbist  FF      638.8        638.6       -0.2        139.4       139.7      +0.2
riu_fabric  req_credit  shift  SS      9265.5       9265.3      -0.2        320.9       321.2      +0.3
riu_fabric  req_credit  shift  FF      9638.8       9638.6      -0.2        139.4       139.7      +0.2
riu_fabric  rsp0        func   SS      173.4        173.3       -0.2        374.5       374.8      +0.3
riu_fabric  rsp0        func   FF      586.2        586.1       -0.2        164.2       164.4      +0.2
riu_fabric  rsp0        mbist  SS      173.4        173.3       -0.2        374.5       374.8      +0.3
riu_fabric  rsp0        mbist  FF      586.2        586.1       -0.2        164.2       164.4      +0.2
riu_fabric  rsp0        shift  SS      9173.4       9173.3      -0.1        374.5       374.8      +0.3
riu_fabric  rsp0        shift  FF      9586.2       9586.1      -0.2        164.2       164.4      +0.2
riu_fabric  rsp1        func   SS      166.4        166.2       -0.2        427.1       427.4      +0.3
riu_fabric  rsp1        func   FF      583.7        583.5       -0.2        193.1       193.3      +0.3
riu_fabric  rsp1        mbist  SS      166.4        166.2       -0.2        427.1       427.4      +0.3
riu_fabric  rsp1        mbist  FF      583.7        583.5       -0.2        193.1       193.3      +0.3
riu_fabric  rsp1        shift  SS      9166.4       9166.2      -0.2        427.1       427.4      +0.3
riu_fabric  rsp1        shift  FF      9583.7       9583.5      -0.2        193.1       193.3      +0.3
riu_fabric  rsp_credit  func   SS      234.4        235.2       +0.8        275.6       275.4      -0.2
riu_fabric  rsp_credit  func   FF      590.4        590.9       +0.5        136.7       136.6      -0.2
riu_fabric  rsp_credit  mbist  SS      234.4        235.2       +0.8        275.6       275.4      -0.2
riu_fabric  rsp_credit  mbist  FF      590.4        590.9       +0.5        136.7       136.6      -0.2
riu_fabric  rsp_credit  shift  SS      9234.4       9235.1      +0.8        275.6       275.4      -0.2
riu_fabric  rsp_credit  shift  FF      9590.4       9590.9      +0.5        136.7       136.6      -0.2
riu_fabric  release     func   SS      154.3        154.1       -0.2        383.0       383.3      +0.3
riu_fabric  release     func   FF      564.0        563.8       -0.2        194.5       194.8      +0.2
riu_fabric  release     mbist  SS      154.3        154.1       -0.2        383.0       383.3      +0.3
riu_fabric  release     mbist  FF      564.0        563.8       -0.2        194.5       194.8      +0.2
riu_fabric  release     shift  SS      9154.3       9154.1      -0.2        383.0       383.3      +0.3
riu_fabric  release     shift  FF      9564.0       9563.8      -0.2        194.5       194.8      +0.2
riu_fabric  bank_error  func   SS      242.1        241.9       -0.2        274.0       274.3      +0.3
riu_fabric  bank_error  func   FF      615.6        615.4       -0.2        122.9       123.1      +0.2
riu_fabric  bank_error  mbist  SS      242.1        241.9       -0.2        274.0       274.3      +0.3
riu_fabric  bank_error  mbist  FF      615.6        615.4       -0.2        122.9       123.1      +0.2
riu_fabric  bank_error  shift  SS      9242.1       9241.9      -0.2        274.0       274.3      +0.3
riu_fabric  bank_error  shift  FF      9615.6       9615.4      -0.2        122.9       123.1      +0.2
riu_fabric  mbist       func   SS      495.6        495.4       -0.2        120.3       120.2      -0.1
riu_fabric  mbist       func   FF      748.5        748.3       -0.2        54.7        54.6       -0.1
riu_fabric  mbist       mbist  SS      495.6        495.4       -0.2        120.3       120.2      -0.1
riu_fabric  mbist       mbist  FF      748.5        748.3       -0.2        54.7        54.6       -0.1
riu_fabric  mbist       shift  SS      9495.6       9495.4      -0.2        120.3       120.2      -0.1
riu_fabric  mbist       shift  FF      9748.5       9748.3      -0.2        54.7        54.6       -0.1
riu_fabric  scan_in     func   SS      none         none                    none        none
riu_fabric  scan_in     func   FF      none         none                    none        none
riu_fabric  scan_in     mbist  SS      none         none                    none        none
riu_fabric  scan_in     mbist  FF      none         none                    none        none
riu_fabric  scan_in     shift  SS      4477.7       4463.3      -14.4       141.0       155.1      +14.1
riu_fabric  scan_in     shift  FF      4725.2       4712.1      -13.1       70.3        79.7       +9.4
riu_fabric  scan_out    func   SS      none         none                    none        none
riu_fabric  scan_out    func   FF      none         none                    none        none
riu_fabric  scan_out    mbist  SS      none         none                    none        none
riu_fabric  scan_out    mbist  FF      none         none                    none        none
riu_fabric  scan_out    shift  SS      4555.0       4569.7      +14.7       188.1       168.4      -19.7
riu_fabric  scan_out    shift  FF      4762.5       4765.5      +2.9        100.0       77.5       -22.4
riu_fabric  other       func   SS      226.4        226.2       -0.2        525.6       525.9      +0.3
riu_fabric  other       func   FF      585.1        585.0       -0.2        267.4       267.6      +0.3
riu_fabric  other       mbist  SS      226.4        226.2       -0.2        525.6       525.9      +0.3
riu_fabric  other       mbist  FF      585.1        585.0       -0.2        267.4       267.6      +0.3
riu_fabric  other       shift  SS      9226.4       9226.2      -0.2        525.6       525.9      +0.3
riu_fabric  other       shift  FF      9585.1       9585.0      -0.2        267.4       267.6      +0.3
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========

.. Mean clock arrival in ps that the port delays count from.

=====  ======  ==========  =========  ==========
mode   corner  mean views  mean flat  difference
=====  ======  ==========  =========  ==========
func   SS      542.5       559.2      +16.8
func   FF      321.3       333.7      +12.4
mbist  SS      542.5       559.2      +16.8
mbist  FF      321.3       333.7      +12.4
shift  SS      542.5       559.2      +16.8
shift  FF      321.3       333.7      +12.4
=====  ======  ==========  =========  ==========

The func and mbist figures are equal. Shift gives the same hold slack and its
setup slack at the 10 ns period. In func and mbist no path through
``scan_in`` or ``scan_out`` is timed on either side, so the views carry the
false paths of those modes. The other groups agree within 2.1 ps, and the
bank's ``scan_out`` hold within 3.5 ps. Every larger difference is at the
pins that face the top's ports or at the bank's releases.

**Pins that face the top's ports.** These are the bank's ``cache_req`` and
``cache_rsp`` groups, the fabric's ``fab_in`` and ``fab_out`` groups, and
``scan_in`` and ``scan_out`` in shift. The port delays count from the
register that ``at_mean_arrival`` finds nearest the registers' mean clock
arrival. On the views these are the top's own registers, and flat they are
all registers, the partitions' included. The partitions' registers arrive 11
to 24 ps after the top's (Partition budgets, "Clock at the partition pins"),
so the flat mean is 16.8 ps later at SS and 12.4 ps later at FF. This moves
every port delay by the same amount. Inputs from the ports lose setup and gain
hold by it, and outputs to the ports gain setup and lose hold. Per direction,
worst pin against worst pin:

=========  =====  ======  ==============  ==================  =============
Direction  Check  Corner  Difference      Mean clock arrival  Rest
=========  =====  ======  ==============  ==================  =============
Inputs     setup  SS      -14.4 to -20.4  -16.8               -3.6 to +2.4
Inputs     setup  FF      -13.1 to -16.6  -12.4               -4.2 to -0.7
Inputs     hold   SS      +14.0 to +15.3  +16.8               -2.8 to -1.5
Inputs     hold   FF      +9.1 to +10.7   +12.4               -3.3 to -1.7
Outputs    setup  SS      +14.7 to +15.8  +16.8               -2.1 to -1.0
Outputs    setup  FF      +2.9 to +14.4   +12.4               -9.5 to +2.0
Outputs    hold   SS      -17.6 to -19.8  -16.8               -3.0 to -0.8
Outputs    hold   FF      -9.8 to -22.5   -12.4               -10.1 to +2.6
=========  =====  ======  ==============  ==================  =============

The inputs are ``cache_req_credit``, ``cache_rsp_*``, ``fab_in_valid``,
``fab_in_flit``, ``fab_out_ready`` and ``scan_in``, the outputs the other
``cache_req_*`` pins, ``fab_in_ready``, ``fab_in_credit``, ``fab_out_valid``,
``fab_out_flit`` and ``scan_out``. The group table shows the worst pin of
either direction, so the bank's ``cache_req`` setup (-6.2 ps at SS, +8.2 ps at
FF) is an output on the views and ``cache_req_credit`` flat. The bank's
``scan_out`` hold is left out of the table, since its group differs by 3.5 ps
only.

Apart from the fabric's outputs at FF, the rest is at most 4.2 ps. That is
the size of the difference between the views' partition latency and flat
timing (within 3.3 ps in run S4, Partition budgets) and of the reference
registers' own offsets from the means, and it was not traced path by path.
At the fabric's outputs at FF the rest is -9.5 ps of setup and -10.1 ps of
hold. On the worst hold path, to ``fab_out_flit[225]``, the views take the top's register
``u_fail_station.q[6]`` as the reference, and flat timing takes
``u_bank2/u_pending.g_entry[37].stored[1]``. That register's clock is 15.5 ps
later, and it shares less of the clock tree with the fabric's launching
register, so 6.8 ps less clock reconvergence pessimism is removed (13.3 ps
against 20.1 ps). The required time moves by 22.2 ps in all. Once the
partitions' registers arrive at the top's mean, the two means meet and these
differences shrink to the rest in the table.

**The bank's releases.** Setup through ``release_in_id`` is 17.2 ps worse on
the views at SS and 7.6 ps at FF, in every mode, so the views are
pessimistic there. The port delays take no part, because the paths run from
the top's release station to the banks' registers. On the worst path, into
``u_bank1/release_in_id[13]``, 16.3 ps of the 17.2 ps are in the top's
buffers ahead of the pin. ``load_slew4711`` and ``load_slew8839`` are 9.3 ps
and 8.0 ps slower on the views with the same load (19.9 fF and 20.8 fF), and
``load_slew8803`` between them is 1.0 ps faster. Both slower buffers drive
long top wires that end at bank pins. On the views the timer sees each bank input
as the pin capacitance of the view at the end of the wire, and flat it sees
the bank's own wire and hold buffers behind the pin, which lowers the load
that the driver sees. The view's own arc from the pin to the register agrees
with flat timing within 0.9 ps.

No group is negative on either side. The tightest are the fabric's
``fab_in`` with +14.6 ps of setup flat at SS and its ``fab_out`` with
+1.7 ps of hold on the views at FF.
