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
SPEF       ``L_ss.spef``,         The open extraction of the final layout, which equals sign-off's.
           ``L_tt.spef``,         The kit has one set of extraction rules, so the three files are
           ``L_ff.spef``          the same parasitics.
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
run S14 at commit a2fe657: 19 files a level, 57 in all. Release 2.2 is
handed off by ``make views`` in run R2.2, on the layouts of run S16 (commit
502069e) with the view scripts of commit c33f702, which read each level's
open extraction: 19 files a level, 57 in all, with the shift views timing
``scan_en`` and ``test_mode``.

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
``scan_en``, ``test_mode``  none (case analysis)                    setup and hold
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
target wrote them on the layouts of run S16 (release 2.2, 909 ps), with the views of commit c33f702. All figures are
in ps. The group *other* holds the reset, ``scan_en``, ``test_mode`` and the
bank's ``bank_index`` and ``cache_error``, the clock aside. *none* means that
no path through the group is timed.

.. Written by scripts/checks/flat_timing.py (make view-vs-flat). Slack in ps, difference flat minus views.

==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
partition   group       mode   corner  setup views  setup flat  difference  hold views  hold flat  difference
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========
riu_bank    req0        func   SS      187.1        186.1       -0.9        145.0       146.7      +1.7
riu_bank    req0        func   FF      515.0        513.8       -1.2        69.8        71.2       +1.4
riu_bank    req0        mbist  SS      187.1        186.1       -0.9        145.0       146.7      +1.7
riu_bank    req0        mbist  FF      515.0        513.8       -1.2        69.8        71.2       +1.4
riu_bank    req0        shift  SS      9278.1       9277.1      -1.0        145.0       146.7      +1.7
riu_bank    req0        shift  FF      9606.0       9604.9      -1.1        69.8        71.2       +1.4
riu_bank    req1        func   SS      185.7        184.7       -1.0        131.5       132.6      +1.1
riu_bank    req1        func   FF      522.5        521.0       -1.5        56.0        57.4       +1.4
riu_bank    req1        mbist  SS      185.7        184.7       -1.0        131.5       132.6      +1.1
riu_bank    req1        mbist  FF      522.5        521.0       -1.5        56.0        57.4       +1.4
riu_bank    req1        shift  SS      9276.7       9275.7      -1.0        131.5       133.2      +1.7
riu_bank    req1        shift  FF      9613.5       9612.5      -1.1        56.0        57.4       +1.4
riu_bank    req_credit  func   SS      280.2        281.9       +1.7        211.5       210.2      -1.3
riu_bank    req_credit  func   FF      567.1        568.8       +1.7        104.7       103.7      -1.0
riu_bank    req_credit  mbist  SS      280.2        281.9       +1.7        211.5       210.2      -1.3
riu_bank    req_credit  mbist  FF      567.1        568.8       +1.7        104.7       103.7      -1.0
riu_bank    req_credit  shift  SS      9371.2       9372.9      +1.7        211.5       210.2      -1.3
riu_bank    req_credit  shift  FF      9658.1       9659.8      +1.7        104.7       103.7      -1.0
riu_bank    rsp         func   SS      52.0         53.9        +1.9        135.4       134.6      -0.8
riu_bank    rsp         func   FF      448.0        449.6       +1.6        61.9        61.0       -0.9
riu_bank    rsp         mbist  SS      52.0         53.9        +1.9        135.4       134.6      -0.8
riu_bank    rsp         mbist  FF      448.0        449.6       +1.6        61.9        61.0       -0.9
riu_bank    rsp         shift  SS      9143.0       9144.9      +1.9        135.4       134.6      -0.8
riu_bank    rsp         shift  FF      9539.0       9540.6      +1.6        61.9        61.0       -0.9
riu_bank    release     func   SS      218.6        217.6       -0.9        104.6       105.9      +1.3
riu_bank    release     func   FF      545.3        544.2       -1.1        55.0        56.4       +1.4
riu_bank    release     mbist  SS      218.6        217.6       -0.9        104.6       105.9      +1.3
riu_bank    release     mbist  FF      545.3        544.2       -1.1        55.0        56.4       +1.4
riu_bank    release     shift  SS      9309.6       9308.6      -0.9        104.6       105.9      +1.3
riu_bank    release     shift  FF      9636.3       9635.2      -1.1        55.0        56.4       +1.4
riu_bank    mbist       func   SS      208.8        211.3       +2.5        190.6       189.3      -1.3
riu_bank    mbist       func   FF      521.8        521.9       +0.1        87.9        87.0       -1.0
riu_bank    mbist       mbist  SS      208.8        211.3       +2.5        190.6       189.3      -1.3
riu_bank    mbist       mbist  FF      521.8        521.9       +0.1        87.9        87.0       -1.0
riu_bank    mbist       shift  SS      9299.8       9302.3      +2.5        190.6       189.3      -1.3
riu_bank    mbist       shift  FF      9612.8       9612.9      +0.1        87.9        87.0       -1.0
riu_bank    cache_req   func   SS      144.6        138.1       -6.5        87.8        81.7       -6.0
riu_bank    cache_req   func   FF      317.5        314.7       -2.8        28.9        29.2       +0.3
riu_bank    cache_req   mbist  SS      144.6        138.1       -6.5        87.8        81.7       -6.0
riu_bank    cache_req   mbist  FF      317.5        314.7       -2.8        28.9        29.2       +0.3
riu_bank    cache_req   shift  SS      4635.6       4629.1      -6.5        87.8        81.7       -6.0
riu_bank    cache_req   shift  FF      4808.5       4805.7      -2.8        28.9        29.2       +0.3
riu_bank    cache_rsp   func   SS      121.9        115.5       -6.5        75.0        72.5       -2.5
riu_bank    cache_rsp   func   FF      304.5        301.7       -2.8        18.7        19.0       +0.3
riu_bank    cache_rsp   mbist  SS      121.9        115.5       -6.5        75.0        72.5       -2.5
riu_bank    cache_rsp   mbist  FF      304.5        301.7       -2.8        18.7        19.0       +0.3
riu_bank    cache_rsp   shift  SS      4612.9       4606.4      -6.4        75.0        72.5       -2.5
riu_bank    cache_rsp   shift  FF      4795.5       4792.7      -2.8        18.7        19.0       +0.3
riu_bank    scan_in     func   SS      none         none                    none        none
riu_bank    scan_in     func   FF      none         none                    none        none
riu_bank    scan_in     mbist  SS      none         none                    none        none
riu_bank    scan_in     mbist  FF      none         none                    none        none
riu_bank    scan_in     shift  SS      3931.3       3929.6      -1.7        247.2       235.4      -11.8
riu_bank    scan_in     shift  FF      4455.7       4457.0      +1.3        134.6       130.2      -4.4
riu_bank    scan_out    func   SS      none         none                    none        none
riu_bank    scan_out    func   FF      none         none                    none        none
riu_bank    scan_out    mbist  SS      none         none                    none        none
riu_bank    scan_out    mbist  FF      none         none                    none        none
riu_bank    scan_out    shift  SS      4079.2       4077.2      -2.0        349.4       342.8      -6.6
riu_bank    scan_out    shift  FF      4530.8       4531.5      +0.7        167.2       164.3      -2.9
riu_bank    other       func   SS      282.0        280.7       -1.3        299.1       297.9      -1.2
riu_bank    other       func   FF      517.4        516.2       -1.1        154.6       153.7      -0.9
riu_bank    other       mbist  SS      282.0        280.7       -1.3        299.1       297.9      -1.2
riu_bank    other       mbist  FF      517.4        516.2       -1.1        154.6       153.7      -0.9
riu_bank    other       shift  SS      2157.3       2151.2      -6.1        299.1       297.9      -1.2
riu_bank    other       shift  FF      3629.3       3626.4      -2.8        154.6       153.7      -0.9
riu_fabric  fab_in      func   SS      19.6         14.7        -4.9        56.1        52.1       -4.0
riu_fabric  fab_in      func   FF      150.6        149.0       -1.5        12.9        11.6       -1.3
riu_fabric  fab_in      mbist  SS      19.6         14.7        -4.9        56.1        52.1       -4.0
riu_fabric  fab_in      mbist  FF      150.6        149.0       -1.5        12.9        11.6       -1.3
riu_fabric  fab_in      shift  SS      4660.6       4655.7      -4.9        56.1        52.1       -4.0
riu_fabric  fab_in      shift  FF      4791.6       4790.0      -1.5        12.9        11.6       -1.3
riu_fabric  fab_out     func   SS      22.7         17.4        -5.3        38.3        34.5       -3.9
riu_fabric  fab_out     func   FF      151.2        149.7       -1.6        14.7        13.6       -1.1
riu_fabric  fab_out     mbist  SS      22.7         17.4        -5.3        38.3        34.5       -3.9
riu_fabric  fab_out     mbist  FF      151.2        149.7       -1.6        14.7        13.6       -1.1
riu_fabric  fab_out     shift  SS      4663.7       4658.4      -5.3        38.3        34.5       -3.9
riu_fabric  fab_out     shift  FF      4792.2       4790.6      -1.6        14.7        13.6       -1.1
riu_fabric  req0        func   SS      362.2        362.8       +0.7        153.5       153.7      +0.2
riu_fabric  req0        func   FF      629.0        629.2       +0.2        65.9        65.8       -0.1
riu_fabric  req0        mbist  SS      362.2        362.8       +0.7        153.5       153.7      +0.2
riu_fabric  req0        mbist  FF      629.0        629.2       +0.2        65.9        65.8       -0.1
riu_fabric  req0        shift  SS      9453.2       9453.8      +0.7        153.5       153.7      +0.2
riu_fabric  req0        shift  FF      9720.0       9720.2      +0.2        65.9        65.8       -0.1
riu_fabric  req1        func   SS      277.6        277.9       +0.3        162.7       162.7      -0.0
riu_fabric  req1        func   FF      584.5        584.8       +0.3        79.4        79.4       -0.0
riu_fabric  req1        mbist  SS      277.6        277.9       +0.3        162.7       162.7      -0.0
riu_fabric  req1        mbist  FF      584.5        584.8       +0.3        79.4        79.4       -0.0
riu_fabric  req1        shift  SS      9368.6       9368.9      +0.3        162.7       162.7      -0.0
riu_fabric  req1        shift  FF      9675.5       9675.8      +0.3        79.4        79.4       -0.0
riu_fabric  req_credit  func   SS      282.3        282.2       -0.1        261.6       261.8      +0.1
riu_fabric  req_credit  func   FF      588.2        588.2       -0.1        121.6       121.6      +0.1
riu_fabric  req_credit  mbist  SS      282.3        282.2       -0.1        261.6       261.8      +0.1
riu_fabric  req_credit  mbist  FF      588.2        588.2       -0.1        121.6       121.6      +0.1
riu_fabric  req_credit  shift  SS      9373.3       9373.2      -0.1        261.6       261.8      +0.1
riu_fabric  req_credit  shift  FF      9679.2       9679.2      -0.0        121.6       121.6      +0.1
riu_fabric  rsp0        func   SS      205.2        205.1       -0.1        351.8       351.9      +0.1
riu_fabric  rsp0        func   FF      556.2        556.1       -0.0        166.2       166.3      +0.1
riu_fabric  rsp0        mbist  SS      205.2        205.1       -0.1        351.8       351.9      +0.1
riu_fabric  rsp0        mbist  FF      556.2        556.1       -0.0        166.2       166.3      +0.1
riu_fabric  rsp0        shift  SS      9296.2       9296.1      -0.1        351.8       351.9      +0.1
riu_fabric  rsp0        shift  FF      9647.2       9647.1      -0.0        166.2       166.3      +0.1
riu_fabric  rsp1        func   SS      208.4        208.3       -0.1        351.7       351.8      +0.1
riu_fabric  rsp1        func   FF      545.8        545.7       -0.1        170.5       170.6      +0.1
riu_fabric  rsp1        mbist  SS      208.4        208.3       -0.1        351.7       351.8      +0.1
riu_fabric  rsp1        mbist  FF      545.8        545.7       -0.1        170.5       170.6      +0.1
riu_fabric  rsp1        shift  SS      9299.4       9299.3      -0.1        351.7       351.8      +0.1
riu_fabric  rsp1        shift  FF      9636.8       9636.7      -0.1        170.5       170.6      +0.1
riu_fabric  rsp_credit  func   SS      140.2        140.5       +0.3        335.6       335.8      +0.2
riu_fabric  rsp_credit  func   FF      515.8        516.1       +0.3        155.2       155.2      -0.0
riu_fabric  rsp_credit  mbist  SS      140.2        140.5       +0.3        335.6       335.8      +0.2
riu_fabric  rsp_credit  mbist  FF      515.8        516.1       +0.3        155.2       155.2      -0.0
riu_fabric  rsp_credit  shift  SS      9231.2       9231.5      +0.3        335.6       335.8      +0.2
riu_fabric  rsp_credit  shift  FF      9606.8       9607.1      +0.3        155.2       155.2      -0.0
riu_fabric  release     func   SS      163.8        163.7       -0.1        320.2       320.4      +0.1
riu_fabric  release     func   FF      521.3        521.2       -0.1        173.5       173.6      +0.1
riu_fabric  release     mbist  SS      163.8        163.7       -0.1        320.2       320.4      +0.1
riu_fabric  release     mbist  FF      521.3        521.2       -0.1        173.5       173.6      +0.1
riu_fabric  release     shift  SS      9254.8       9254.7      -0.1        320.2       320.4      +0.1
riu_fabric  release     shift  FF      9612.3       9612.2      -0.1        173.5       173.6      +0.1
riu_fabric  bank_error  func   SS      267.6        267.5       -0.1        284.0       284.1      +0.1
riu_fabric  bank_error  func   FF      575.5        575.5       -0.1        138.0       138.1      +0.1
riu_fabric  bank_error  mbist  SS      267.6        267.5       -0.1        284.0       284.1      +0.1
riu_fabric  bank_error  mbist  FF      575.5        575.5       -0.1        138.0       138.1      +0.1
riu_fabric  bank_error  shift  SS      9358.6       9358.5      -0.1        284.0       284.1      +0.1
riu_fabric  bank_error  shift  FF      9666.5       9666.5      -0.1        138.0       138.1      +0.1
riu_fabric  mbist       func   SS      409.7        409.6       -0.1        142.1       142.2      +0.1
riu_fabric  mbist       func   FF      636.8        636.8       -0.1        67.7        67.7       +0.0
riu_fabric  mbist       mbist  SS      409.7        409.6       -0.1        142.1       142.2      +0.1
riu_fabric  mbist       mbist  FF      636.8        636.8       -0.1        67.7        67.7       +0.0
riu_fabric  mbist       shift  SS      9500.7       9500.6      -0.1        142.1       142.2      +0.1
riu_fabric  mbist       shift  FF      9727.8       9727.8      -0.1        67.7        67.7       +0.0
riu_fabric  scan_in     func   SS      none         none                    none        none
riu_fabric  scan_in     func   FF      none         none                    none        none
riu_fabric  scan_in     mbist  SS      none         none                    none        none
riu_fabric  scan_in     mbist  FF      none         none                    none        none
riu_fabric  scan_in     shift  SS      4314.5       4313.5      -1.0        93.3        87.6       -5.8
riu_fabric  scan_in     shift  FF      4639.9       4642.2      +2.3        34.5        32.3       -2.2
riu_fabric  scan_out    func   SS      none         none                    none        none
riu_fabric  scan_out    func   FF      none         none                    none        none
riu_fabric  scan_out    mbist  SS      none         none                    none        none
riu_fabric  scan_out    mbist  FF      none         none                    none        none
riu_fabric  scan_out    shift  SS      4603.4       4621.1      +17.7       169.0       185.3      +16.3
riu_fabric  scan_out    shift  FF      4786.5       4796.9      +10.3       76.2        85.7       +9.4
riu_fabric  other       func   SS      223.0        222.9       -0.1        443.6       443.8      +0.1
riu_fabric  other       func   FF      488.7        488.6       -0.1        275.5       275.6      +0.1
riu_fabric  other       mbist  SS      223.0        222.9       -0.1        443.6       443.8      +0.1
riu_fabric  other       mbist  FF      488.7        488.6       -0.1        275.5       275.6      +0.1
riu_fabric  other       shift  SS      3621.7       3622.3      +0.7        209.3       200.0      -9.3
riu_fabric  other       shift  FF      4295.8       4298.7      +2.9        91.5        88.2       -3.3
==========  ==========  =====  ======  ===========  ==========  ==========  ==========  =========  ==========

.. Mean clock arrival in ps that the port delays count from.

=====  ======  ==========  =========  ==========
mode   corner  mean views  mean flat  difference
=====  ======  ==========  =========  ==========
func   SS      579.9       580.6      +0.7
func   FF      360.6       361.0      +0.3
mbist  SS      579.9       580.6      +0.7
mbist  FF      360.6       361.0      +0.3
shift  SS      579.9       580.6      +0.7
shift  FF      360.6       361.0      +0.3
=====  ======  ==========  =========  ==========

The func and mbist figures are equal. Shift gives the same hold slack and its
setup slack at the 10 ns period. In func and mbist no path through
``scan_in`` or ``scan_out`` is timed on either side, so the views carry the
false paths of those modes. In func and mbist every difference lies within
6.5 ps, against the 5 ps that the hand-off allows: the bank's ``cache_req``
and ``cache_rsp`` groups read 6.5 ps optimistic in setup at SS and
``cache_req`` 6.0 ps in hold at SS; every other group lies within 4.9 ps. The
means that the port delays count from agree within 0.7 ps, but flat timing
counts the top's ports from a spare flop of the fabric, whose clock path
shares less with the banks' than the top's register that the views count
from, with 6.5 ps less reconvergence credit on those paths. In shift the
fabric's ``scan_out`` reads 17.7 ps pessimistic in setup and 16.3 ps in hold
at SS, and the bank's ``scan_in`` 11.8 ps optimistic in hold at SS, which the
10 ns period and the hold margins of 235 ps or more leave without effect; they
were not traced. ``scan_en`` and ``test_mode`` (group *other* in shift) lie
within 9.3 ps. With the router's own extraction in the views, as up to release
2.1, the same layouts gave differences up to 14.2 ps, since that extraction
put the top's own registers 8.1 ps earlier than flat timing on the open
extraction did; the views now carry the open extraction's parasitics.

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
budgets, clock table of the release). Release 2.2's partitions put the flat
mean within 0.7 ps of the top's own at SS and FF (the table above), and the
views lie within 6.5 ps. Which register the flat session picks turns on
tenths of a ps: in S16 and S13 it is a register of the fabric, with 26.4 and
25.7 ps of clock reconvergence credit on the banks' ``cache_req`` paths, and
in S14 a spare flop of ``u_bank0`` and in S12 a register of the top's merge,
both with 32.1 ps.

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

**Scan pins in shift.** In S16 the fabric's ``scan_out`` differs by 17.7 ps
of setup and 16.3 ps of hold at SS, the views pessimistic, and the bank's
``scan_in`` by 11.8 ps of hold at SS, the views optimistic. These paths run
from and to the top's scan ports across the die, through the top's port
buffers and hold cells, and keep at least 3.9 ns of setup and 32 ps of hold on
both sides. They were not traced path by path. In run S14 the bank's
``scan_out`` differed by 9.9 ps and in S12 its ``scan_in`` by 5.1 ps.

No group is negative on either side. The tightest in func and mbist are the
fabric's ``fab_in`` with +19.6 ps of setup on the views at SS (+14.7 ps flat)
and +12.9 ps of hold on the views at FF (+11.6 ps flat). In run S5, before
the partitions' registers were brought to the top's mean, the views were
optimistic by up to 20.4 ps of setup at these pins.
