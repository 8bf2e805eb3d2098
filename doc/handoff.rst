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
in the run recorded under ``runs/`` that built these views. All figures are
in ps. The group *other* holds the remaining pins (reset, test, scan and the
bank's ``bank_index`` and ``cache_error``), the clock aside.

==========  ==========  ======  ===========  ==========  ==========  ==========  =========  ==========
partition   group       corner  setup views  setup flat  difference  hold views  hold flat  difference
==========  ==========  ======  ===========  ==========  ==========  ==========  =========  ==========
riu_bank    req0        SS      169.3        168.1       -1.3        201.9       203.6      +1.7
riu_bank    req0        FF      565.9        564.5       -1.4        100.5       102.2      +1.6
riu_bank    req1        SS      143.1        141.9       -1.3        155.9       157.6      +1.7
riu_bank    req1        FF      562.1        560.7       -1.4        67.4        69.0       +1.6
riu_bank    req_credit  SS      287.0        289.3       +2.3        285.9       284.6      -1.3
riu_bank    req_credit  FF      637.7        639.5       +1.8        137.9       136.7      -1.2
riu_bank    rsp         SS      66.4         68.8        +2.4        104.4       103.0      -1.4
riu_bank    rsp         FF      480.0        482.0       +2.0        56.2        54.9       -1.3
riu_bank    release     SS      197.7        196.4       -1.3        115.5       114.4      -1.2
riu_bank    release     FF      599.6        598.2       -1.4        72.7        71.3       -1.3
riu_bank    mbist       SS      161.4        161.5       +0.1        241.2       240.0      -1.3
riu_bank    mbist       FF      562.3        561.2       -1.0        113.3       112.1      -1.2
riu_bank    cache_req   SS      52.3         62.6        +10.3       82.1        80.4       -1.7
riu_bank    cache_req   FF      292.3        315.0       +22.6       23.1        30.6       +7.5
riu_bank    cache_rsp   SS      168.2        161.1       -7.1        6.5         11.1       +4.5
riu_bank    cache_rsp   FF      371.1        359.2       -11.9       -3.4        1.3        +4.7
riu_bank    other       SS      203.4        202.1       -1.3        357.4       359.1      +1.7
riu_bank    other       FF      547.1        545.7       -1.4        186.3       187.9      +1.7
riu_fabric  fab_in      SS      49.3         42.7        -6.6        84.4        90.4       +6.0
riu_fabric  fab_in      FF      246.3        236.2       -10.2       16.0        21.8       +5.9
riu_fabric  fab_out     SS      26.8         29.9        +3.1        56.8        62.9       +6.1
riu_fabric  fab_out     FF      211.4        209.2       -2.2        14.6        20.4       +5.9
riu_fabric  req0        SS      353.9        354.5       +0.7        127.7       127.3      -0.4
riu_fabric  req0        FF      669.8        670.1       +0.3        59.8        59.6       -0.2
riu_fabric  req1        SS      421.7        422.4       +0.7        156.8       156.6      -0.2
riu_fabric  req1        FF      697.0        697.3       +0.3        74.7        74.5       -0.2
riu_fabric  req_credit  SS      322.9        322.7       -0.1        242.6       242.8      +0.2
riu_fabric  req_credit  FF      664.9        664.7       -0.1        97.8        97.9       +0.2
riu_fabric  rsp0        SS      180.5        180.4       -0.1        403.7       403.9      +0.2
riu_fabric  rsp0        FF      592.5        592.4       -0.1        193.2       193.4      +0.2
riu_fabric  rsp1        SS      196.3        196.2       -0.1        425.0       425.2      +0.2
riu_fabric  rsp1        FF      597.0        596.8       -0.1        195.6       195.8      +0.2
riu_fabric  rsp_credit  SS      152.5        153.6       +1.1        373.7       373.3      -0.4
riu_fabric  rsp_credit  FF      569.6        570.1       +0.5        169.2       169.0      -0.2
riu_fabric  release     SS      153.9        153.8       -0.1        417.5       417.7      +0.2
riu_fabric  release     FF      553.7        553.6       -0.1        216.3       216.4      +0.2
riu_fabric  bank_error  SS      365.3        365.1       -0.1        204.8       204.9      +0.2
riu_fabric  bank_error  FF      690.2        690.1       -0.1        87.3        87.5       +0.2
riu_fabric  mbist       SS      532.3        532.2       -0.1        118.8       118.8      -0.0
riu_fabric  mbist       FF      767.8        767.7       -0.1        48.7        48.6       -0.1
riu_fabric  other       SS      440.7        440.6       -0.1        354.5       354.7      +0.2
riu_fabric  other       FF      702.2        702.1       -0.1        172.8       173.0      +0.2
==========  ==========  ======  ===========  ==========  ==========  ==========  =========  ==========

Most groups agree within 2.5 ps. The pins that face the top's ports differ
more: the bank's cache ports by up to 22.6 ps and the fabric's link ports by
up to 10.2 ps. The largest difference in the views' favour is 11.9 ps of setup
on the bank's ``cache_rsp`` at FF, against a margin of 359.2 ps flat. On hold
the views are pessimistic on these pins by 4.5 to 7.5 ps, apart from the
bank's ``cache_req`` at SS (1.7 ps in their favour). The bank's ``cache_rsp``
misses hold at FF by 3.4 ps on the views and meets it by 1.3 ps flat.
