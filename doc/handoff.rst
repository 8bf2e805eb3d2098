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
Liberty    ``L_ss.lib``,          Timing model of each corner, each written in a session of its own
           ``L_tt.lib``,          from the level's flow constraints without ``set_driving_cell``,
           ``L_ff.lib``           on the extracted final layout with the built clock tree. The
                                  partitions' are their final views. The top's has the partitions
                                  by those views.
Netlist    ``L.v``, ``L_pg.v``    Final Verilog, without and with the supply pins. The top's holds
                                  the partitions as instances.
SPEF       ``L_ss.spef``,         Extraction of the final database, one corner a session with that
           ``L_tt.spef``,         corner's cells. The kit has one set of extraction rules, so the
           ``L_ff.spef``          three files carry the same parasitics up to the last digits.
SDC        ``L_func.sdc``,        The constraint files that the sign-off configuration lists for
           ``L_mbist.sdc``,       the mode, in one file each, with the files that they source
           ``L_shift.sdc``        inlined by ``scripts/flatten_sdc.tcl``.
=========  =====================  ===================================================================

The views of release 1.0 were built by ``make views`` in run S5, on the
layouts of commit 362b6ef that sign-off passed at every level: 13 files a
level, 39 in all, among them GDS files of 52.6 MB (bank), 21.9 MB (fabric)
and 141.0 MB (top). The netlists and the top's DEF of run S5 are those of run S4
byte for byte, and their SPEF too but for one value of the fabric's in its
last digit, so the tables below from run S4 hold for them.

Building
--------

The rules are in ``flow/views.mk``. The targets below are file targets, so
``make`` rebuilds a view when the final database or the script that writes it
changes.

=========  ==========================================  ==================================================
View       Written by                                  Make rule
=========  ==========================================  ==================================================
GDS        ``make finish-L`` (KLayout merge)           linked by ``views-L``
LEF        partitions: ``flow/common/finish.tcl``      partitions: ``finish-L``, linked by ``views-L``;
           top: ``flow/common/views.tcl``              top: the SS session of ``views-riu_top``
Liberty    partitions: ``flow/common/finish.tcl``      partitions: ``finish-L``, linked by ``views-L``;
           top: ``flow/common/views.tcl``              top: one session for each corner of ``views-riu_top``
Netlist    ``flow/common/views.tcl``                   the SS session of ``views-L``
SPEF       ``flow/common/views.tcl``                   one session for each corner of ``views-L``
SDC        ``scripts/flatten_sdc.tcl``                 ``views-L``, from ``signoff/L.toml``
=========  ==========================================  ==================================================

Each layout session runs with 4 threads and logs to ``build/L/logs/views_CORNER.log``.
The constraints that a session reads, without the driving cells, are kept in
``build/L/views``.

Note that the timing models leave out the path exceptions with ``-through``
or ``-to``, as the router warns. The flow constraints of every level have one
such exception, the setup false path to ``scan_out``, so the models time that
output at the functional clock and are too tight there.

Checks
------

The sign-off command judges three of the views on every level:

- **LEF.** At the top, the macros check holds each partition's LEF to the
  layout that it was made with (size, pins and obstructions) and holds its
  Liberty views and its RTL to the LEF's signal pins and directions. The
  partitions' LEF and Liberty views are the same files, linked.
- **GDS.** Each level's GDS is checked by DRC and LVS in its own sign-off
  run. At the top, each partition counts by its own run, in which DRC and LVS
  passed on the same GDS file.
- **Netlists.** The sign-off command writes its own final netlist from the
  same database, simulates it and proves it equal to the synthesized netlist
  and to the RTL. The netlist view without supplies is the same file as
  ``build/L/6_final.v`` on every level.

It does not judge the rest:

- **Partition Liberty against its layout.** The top is timed by the
  partitions' Liberty as given, so its slack leaves out the paths inside them.
  The next section compares it with flat timing.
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

``make view-vs-flat`` times the top in func mode at SS and FF twice, with the
views' parasitics: once with the partitions as their Liberty views, as the
top's own timing reads them, and once flat, with the partitions' final
netlists and SPEF under each instance. For each group of partition pins (by
the prefix of the port name, worst of all copies) it gives the worst slack
through the pins. The difference is flat minus views, so a positive figure
means that the views are pessimistic. The table is written to
``build/views/view_vs_flat.rst``, and the figures below come from that target
on the views of run S4 at commit 21cfb9e. All figures are in ps. The group
*other* holds the remaining pins (reset, test, scan and the bank's
``bank_index`` and ``cache_error``), the clock aside.

==========  ==========  ======  ===========  ==========  ==========  ==========  =========  ==========
partition   group       corner  setup views  setup flat  difference  hold views  hold flat  difference
==========  ==========  ======  ===========  ==========  ==========  ==========  =========  ==========
riu_bank    req0        SS      171.0        170.1       -1.0        233.2       234.1      +0.8
riu_bank    req0        FF      547.1        545.9       -1.2        102.4       103.9      +1.5
riu_bank    req1        SS      193.8        192.8       -1.0        202.8       204.2      +1.3
riu_bank    req1        FF      573.5        572.3       -1.2        98.5        100.0      +1.5
riu_bank    req_credit  SS      226.7        228.7       +2.1        272.7       271.9      -0.8
riu_bank    req_credit  FF      618.2        619.9       +1.7        125.4       124.5      -1.0
riu_bank    rsp         SS      77.7         79.5        +1.8        116.3       115.2      -1.1
riu_bank    rsp         FF      504.1        505.8       +1.7        56.7        55.5       -1.2
riu_bank    release     SS      190.3        207.4       +17.2       122.8       121.9      -0.9
riu_bank    release     FF      584.1        591.7       +7.6        59.3        58.3       -1.0
riu_bank    mbist       SS      201.3        202.8       +1.6        272.4       271.5      -0.9
riu_bank    mbist       FF      589.2        588.0       -1.2        137.8       136.8      -1.0
riu_bank    cache_req   SS      158.7        152.5       -6.2        122.6       105.0      -17.6
riu_bank    cache_req   FF      362.9        371.1       +8.2        47.3        45.4       -2.0
riu_bank    cache_rsp   SS      129.2        108.7       -20.4       62.2        77.1       +14.9
riu_bank    cache_rsp   FF      357.6        341.0       -16.6       23.7        33.4       +9.7
riu_bank    other       SS      206.0        205.0       -1.0        419.0       418.0      -1.0
riu_bank    other       FF      557.8        556.6       -1.2        220.1       219.0      -1.1
riu_fabric  fab_in      SS      34.1         14.6        -19.5       93.7        107.8      +14.0
riu_fabric  fab_in      FF      242.2        226.8       -15.4       26.1        35.4       +9.3
riu_fabric  fab_out     SS      39.2         19.8        -19.4       33.4        47.4       +14.0
riu_fabric  fab_out     FF      229.8        214.3       -15.5       1.7         11.0       +9.3
riu_fabric  req0        SS      324.2        325.2       +0.9        139.9       139.6      -0.3
riu_fabric  req0        FF      661.7        662.1       +0.4        65.4        65.2       -0.3
riu_fabric  req1        SS      329.0        329.8       +0.8        184.4       184.2      -0.1
riu_fabric  req1        FF      658.8        659.3       +0.5        90.9        90.8       -0.2
riu_fabric  req_credit  SS      265.5        265.3       -0.2        320.9       321.2      +0.3
riu_fabric  req_credit  FF      638.8        638.6       -0.2        139.4       139.7      +0.2
riu_fabric  rsp0        SS      173.4        173.3       -0.2        374.5       374.8      +0.3
riu_fabric  rsp0        FF      586.2        586.1       -0.2        164.2       164.4      +0.2
riu_fabric  rsp1        SS      166.4        166.2       -0.2        427.1       427.4      +0.3
riu_fabric  rsp1        FF      583.7        583.5       -0.2        193.1       193.3      +0.3
riu_fabric  rsp_credit  SS      234.4        235.2       +0.8        275.6       275.4      -0.2
riu_fabric  rsp_credit  FF      590.4        590.9       +0.5        136.7       136.6      -0.2
riu_fabric  release     SS      154.3        154.1       -0.2        383.0       383.3      +0.3
riu_fabric  release     FF      564.0        563.8       -0.2        194.5       194.8      +0.2
riu_fabric  bank_error  SS      242.1        241.9       -0.2        274.0       274.3      +0.3
riu_fabric  bank_error  FF      615.6        615.4       -0.2        122.9       123.1      +0.2
riu_fabric  mbist       SS      495.6        495.4       -0.2        120.3       120.2      -0.1
riu_fabric  mbist       FF      748.5        748.3       -0.2        54.7        54.6       -0.1
riu_fabric  other       SS      226.4        226.2       -0.2        525.6       525.9      +0.3
riu_fabric  other       FF      585.1        585.0       -0.2        267.4       267.6      +0.3
==========  ==========  ======  ===========  ==========  ==========  ==========  =========  ==========

Most groups agree within 2.1 ps. The pins that face the top's ports and the
bank's releases differ more. The views are optimistic on setup by up to
20.4 ps on the bank's ``cache_rsp`` at SS, where flat timing gives +108.7 ps,
and by 19.4 ps to 19.5 ps on the fabric's link pins at SS, where it gives
+14.6 ps at worst.
They are pessimistic on the setup of the bank's ``release`` pins at SS by
17.2 ps. On hold the views are pessimistic by 9.3 ps to 14.9 ps on the
fabric's link pins and the bank's ``cache_rsp``, and optimistic by 17.6 ps on
the bank's ``cache_req`` at SS (+105.0 ps flat). No group is negative on
either side. The tightest are the fabric's ``fab_in`` with +14.6 ps of setup
flat at SS and its ``fab_out`` with +1.7 ps of hold on the views at FF.
