Run C1: worst setup paths of releases 1.0 and 1.1
=================================================

Sign-off setup slack at SS in the func mode fell from release 1.0 (run S5, commit 362b6ef) to release 1.1
(run S7, commit f001cb9). The fabric went from +21.1 ps to +13.0 ps and the top from +36.8 ps to +11.7 ps.
We timed the final layouts of both releases with the same script and compared their worst paths.

How it was run
--------------

``scripts/worst_paths.tcl`` runs in the router like a flow stage. It reads the platform's LEFs and SS
libraries, the level's ``6_final.odb``, extracts the wires with the platform's ``rcx_patterns.rules`` and
then reads the release's own ``constraints/LEVEL/func.sdc`` with ``::clock_tree_built`` set and propagated
clocks. For the top, ``BLOCK_LEFS`` and ``BLOCK_LIBS_SS`` name the partitions' final views
(``build/LEVEL/final/LEVEL.lef`` and ``LEVEL_ss.lib``) of the same build, as the top's back-end stages read
them. It writes the ten worst setup paths, one per endpoint, with the clock expanded (``OUT.rpt``) and a line
per path (``OUT.txt``). With ``ENDPOINTS`` set it reports the paths to those pins instead.

The builds were a build of 362b6ef by ``make layouts`` (no sign-off run) and the build of run S7. In each
build folder, with the router at four threads and one session at a time (``PNR`` is the router command
that the make variable of that name gives):

.. code-block:: sh

   env FLOW_DIR=$WORK/flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
     ODB=build/riu_fabric/6_final.odb SDC=constraints/riu_fabric/func.sdc OUT=$OUT/riu_fabric \
     $PNR -threads 4 -exit $WORK/scripts/worst_paths.tcl
   env ... BLOCK_LEFS="build/riu_bank/final/riu_bank.lef build/riu_fabric/final/riu_fabric.lef" \
     BLOCK_LIBS_SS="build/riu_bank/final/riu_bank_ss.lib build/riu_fabric/final/riu_fabric_ss.lib" \
     ODB=build/riu_top/6_final.odb SDC=constraints/riu_top/func.sdc OUT=$OUT/riu_top ...

Each level was run a second time with ``ENDPOINTS`` set to the union of both releases' worst endpoints
(20 in the fabric, 19 at the top). A session takes about 2 s at either level.

The parasitics are the flow's extraction, not sign-off's. The port budgets of both levels count from the
register nearest the mean clock arrival (``at_mean_arrival``), chosen when the constraints are read, so the
script extracts before it reads them, as sign-off times an extracted layout. For S7 the worst paths are the
same as sign-off's: the fabric's ``fab_out_ready`` to ``u_egress.u_buffer.staged[1]`` at +10.0 ps here and
+13.0 ps in sign-off, and the top's ``fab_out_ready`` at +13.8 ps here and +11.7 ps in sign-off. Sign-off
took ``u_config.g_entry[1].entry_data[18]`` at 196.4 ps as the fabric's reference, against
``u_ingress.in_flit[15]`` at 199.7 ps here. The 1.0 build has no sign-off run. Its fabric ECO report gives
the S5 figures (setup +23.2 ps, hold +34.2 ps SS and +8.4 ps FF), but the layouts were not compared with
S5's file by file.

The func constraints of the fabric and the top, the clock uncertainty (30 ps setup) and the derates are the
same in both releases. Between the two commits only the bank's budgets changed. The fabric's synthesis,
placement and stitched layout are byte-identical in the two builds, and its layout differs only from the
clock-tree stage on.

Worst paths
-----------

The fabric, setup slack in ps:

====  ==================  ===========================================  ======  ==================  ===========================================  ======
Rank  1.0 start           1.0 end                                      Slack   1.1 start           1.1 end                                      Slack
====  ==================  ===========================================  ======  ==================  ===========================================  ======
1     fab_in_flit[32]     u_ingress.in_flit[32]                        +19.5   fab_out_ready       u_egress.u_buffer.staged[1]                  +10.0
2     fab_in_flit[44]     u_ingress.in_flit[44]                        +22.1   rsp1_data[1]        u_egress.g_lane[1].response[17]              +22.1
3     fab_out_ready       u_egress.u_buffer.stage_read[1]              +25.0   fab_out_ready       u_egress.u_buffer.empty                      +22.7
4     fab_in_flit[46]     u_ingress.in_flit[46]                        +27.9   fab_in_flit[88]     u_ingress.in_flit[88]                        +22.9
5     fab_in_flit[3]      u_ingress.in_flit[3]                         +29.4   rsp0_data[43]       u_egress.g_lane[0].response[59]              +24.8
6     rsp0_data[18]       u_egress.g_lane[0].response[34]              +30.6   fab_out_ready       u_egress.fab_out_valid                       +27.3
7     fab_out_ready       u_egress.u_out_gate.u_icg/ENA                +33.1   fab_in_flit[66]     u_ingress.in_flit[66]                        +27.7
8     fab_in_flit[140]    u_ingress.in_flit[140]                       +34.0   fab_in_flit[68]     u_ingress.in_flit[68]                        +28.0
9     fab_out_ready       u_egress.load_last                           +34.7   fab_in_flit[79]     u_ingress.in_flit[79]                        +29.2
10    fab_in_flit[123]    u_ingress.in_flit[123]                       +35.0   rsp1_data[40]       u_egress.g_lane[1].response[56]              +29.5
====  ==================  ===========================================  ======  ==================  ===========================================  ======

Register endpoints are the D pins. The top, where every path ends at a pin of ``u_fabric``:

====  ==================  ======  ==================  ======
Rank  1.0 start           Slack   1.1 start           Slack
====  ==================  ======  ==================  ======
1     fab_in_flit[32]     +34.1   fab_out_ready       +13.8
2     fab_in_flit[44]     +37.0   fab_in_flit[88]     +25.3
3     fab_out_ready       +39.2   fab_in_flit[66]     +30.3
4     fab_in_flit[46]     +42.8   fab_in_flit[68]     +30.8
5     fab_in_flit[3]      +44.0   fab_in_flit[79]     +31.7
6     fab_in_flit[140]    +48.7   fab_in_flit[120]    +34.7
7     fab_in_flit[123]    +49.5   fab_in_flit[189]    +34.7
8     fab_in_flit[198]    +51.5   fab_in_flit[162]    +36.2
9     fab_in_flit[132]    +52.0   fab_in_flit[136]    +36.4
10    fab_in_flit[214]    +52.1   fab_in_flit[156]    +36.8
====  ==================  ======  ==================  ======

In both releases every worst path starts at a fabric input port: the link inputs ``fab_in_flit`` and
``fab_out_ready`` and the bank responses. At the top they are the same ports seen through the fabric's
timing view, behind the top's port buffer (25 to 30 ps). No register-to-register path and no bank path
is among them. The data paths are LVT logic with RVT delay cells, their wire share is under 3%, and the
delay cells that hold repair put on each input carry most of the delay.

Paths that moved
----------------

The fabric. Launch is the reference register's clock arrival, capture that of the endpoint register, and
the delay cells are the ``HB`` cells on the data path, all in ps at SS:

=========================================  ===========  ========  =========  =======  =============  ======  =============
Path                                       Release      Launch    Capture    Data     Delay cells    Slack   Hold at FF
=========================================  ===========  ========  =========  =======  =============  ======  =============
fab_out_ready to staged[1]                 1.0          205.3     173.2      248.7    none           +50.7   +42.4
fab_out_ready to staged[1]                 1.1          199.7     165.1      292.8    one, 56.2      +10.0   +72.4
fab_in_flit[32] to in_flit[32]             1.0          205.3     169.1      277.2    three, 253.6   +19.5   +80.9
fab_in_flit[32] to in_flit[32]             1.1          199.7     167.0      237.1    three, 235.7   +62.5   +63.8
fab_in_flit[88] to in_flit[88]             1.0          205.3     168.2      255.1    three, 228.2   +41.5   +74.1
fab_in_flit[88] to in_flit[88]             1.1          199.7     166.6      278.5    three, 277.5   +22.9   +77.5
=========================================  ===========  ========  =========  =======  =============  ======  =============

The top. Capture is the clock arrival at ``u_fabric/clk``, and the view's setup is the setup arc of the
fabric's timing view at the pin:

=========================  ===========  ========  =========  =========  ======  =============
Port into u_fabric         Release      Launch    Capture    View's     Slack   Hold at FF
                                                             setup
=========================  ===========  ========  =========  =========  ======  =============
fab_out_ready              1.0          577.7     355.1      129.9      +39.2   +1.7
fab_out_ready              1.1          519.6     289.9      149.3      +13.8   +44.3
fab_in_flit[32]            1.0          577.7     355.1      133.9      +34.1   +52.1
fab_in_flit[32]            1.1          519.6     289.9      94.1       +65.2   +53.4
fab_in_flit[88]            1.0          577.7     355.1      112.2      +56.0   +45.3
fab_in_flit[88]            1.1          519.6     289.9      136.3      +25.3   +66.5
=========================  ===========  ========  =========  =========  ======  =============

The hold figures are FF slack with the func constraints, from sessions set up like the script with
``CORNER=FF``, the FF views of the partitions and ``find_timing_paths -path_delay min`` to each pin.

The end of the fabric's path to ``staged[1]`` in 1.0 and in 1.1, from the reports of ``worst_paths.tcl``:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    1.1   15.7   33.2 1069.6 ^ _14781_/Y (AND2x2_ASAP7_75t_L)
                   15.7    0.1 1069.8 ^ u_egress.u_buffer.staged[1]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_L)
                                 50.7   slack (MET)

        1    1.4   13.9   34.7 1052.8 v _14781_/Y (AND2x2_ASAP7_75t_L)
        1    0.8   25.2   56.2 1109.0 v hold2873/Y (HB2xp67_ASAP7_75t_R)
                   25.2    0.1 1109.1 v u_egress.u_buffer.staged[1]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L)
                                 10.0   slack (MET)

Cause
-----

The fabric lost its slack to a hold delay cell. In 1.1, ``hold2873`` (``HB2xp67_ASAP7_75t_R``, 56.2 ps at
SS) sits on the D pin of ``u_egress.u_buffer.staged[1]``, which is also the end of the longest path from
``fab_out_ready``. The logic before it is the same in both releases (``_11250_``, ``_11251_``, two full
adders and ``_14781_``) apart from its buffering, which is 12.1 ps faster in 1.1, and the capture clock is
8.1 ps earlier. The tree stage put the cell there. Its hold repair pads every partition input by the port
hold margin of 60 ps at FF (``PORT_HOLD_MARGIN`` of the tree stage, from S3 to S5: closure of the top, "Hold
at FF and the setup floor"), and it lets a delay cell take setup slack down to zero. The register's D pin
also ends a short path from the same port, so the cell fixed hold at the cost of the long path. In 1.0 the
path kept +42.4 ps of hold at FF without a cell.

The cell came with the fabric's new clock tree. Commit 87902ff made the tree stage estimate wires by the
extraction rules instead of ``set_wire_rc -clock -layer M5`` at every level, not only at the top. The
fabric's tree changed, and at the tree stage 1,291 endpoints missed the padded hold target instead of
1,039, and 2,221 hold cells were inserted instead of 1,913. Which inputs get three cells and which two
follows from the same repair, so the order of the ``fab_in_flit`` paths changed between releases
(``fab_in_flit[32]`` +19.5 ps to +62.5 ps, ``fab_in_flit[88]`` +41.5 ps to +22.9 ps). The fabric's reference
register moved 5.6 ps earlier, which helped every input path by as much.

The top lost 25.4 ps on ``fab_out_ready``. The fabric's view carries the same delay cell, so its setup at
the pin rose by 19.4 ps. The clock took 7.1 ps, and the top's own part of the path gained 1.4 ps. Commits
87902ff and 59156ab also put each partition's registers on the top's register mean. In 1.0 the fabric's
registers ran 10.1 ps after the top's mean (clock pin at 378.0 ps between early and late, plus the view's
latency of 174.6 ps at an ideal edge, which is a few ps short, against the top's mean of 542.5 ps). In 1.1
they run 0.3 ps before it (309.6 ps plus 175.7 ps against 485.6 ps). A later capture at the fabric had
flattered every path from the top into it. The shorter top tree (mean down by 57 ps) took back part of that
through less derate on the branches that the top's reference register and the fabric do not share. These
figures come from a session set up like the script with ``report_arrival`` at ``u_fabric/clk`` and
``mean_clock_arrival``.

The cause lies in the flow: the tree stage's hold repair, which may spend all of a path's setup slack on a
delay cell. The 7 ps of clock at the top is the intended result of the partition clock balance and stays.
Neither the RTL nor the fabric's and top's constraints changed between the releases, and the fabric's
netlist and placement are identical in both builds, so placement noise does not explain the fabric's loss.

Fix
---

In ``flow/common/cts.tcl``, section "TIMING REPAIR", the hold repair gets the stage's setup margin:

.. code-block:: tcl

   repair_timing -hold -skip_pin_swap -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 40

``setup_margin`` is the ``SETUP_MARGIN`` of the same stage, 10 ps by default, which the setup repair above
it already uses. In the trial below, hold repair then left the setup-critical D pin of ``staged[1]`` alone
and inserted two cells fewer in all. The port hold margin and the hold targets stay as they are.

We tried the change on the S7 stitch in scratch builds: the fabric's back end from ``3_stitch.odb`` with the
changed tree stage, its final views at SS and FF, and then the top's back end from its S7 stitch with those
views and S7's bank views. The unchanged fabric back end reproduced S7's ``4_cts.odb`` and ``6_final.odb``
byte for byte.

=======================================================  ================  ================
Figure (flow's extraction, func at SS unless named)      S7                Trial
=======================================================  ================  ================
Fabric, worst setup                                      +10.0 ps          +20.5 ps
Fabric, fab_out_ready to staged[1]                       +10.0 ps          +58.2 ps
Fabric, hold cells inserted at the tree stage            2,221             2,219
Fabric, ECO report, setup SS and hold FF (flow SDC)      +8.4, +9.6 ps     +20.6, +10.9 ps
Top, worst setup                                         +13.8 ps          +26.6 ps
Top, ECO report, setup SS and hold FF (flow SDC)         +11.0, +12.1 ps   +28.6, +7.4 ps
Top, worst hold at FF into u_fabric                      +19.2 ps          +9.8 ps
=======================================================  ================  ================

The trial's fabric loses ``hold2873``. Its worst path is ``fab_in_flit[88]`` at +20.5 ps, with three delay
cells. The top's worst is the same port at +26.6 ps. The top's own hold at FF fell from +12.1 ps to +7.4
ps, because the changed tree stage also rebuilt the top's hold repair. It stays above the ECO's hold
margin of 5 ps.

A port hold margin of 45 ps instead (``PORT_HOLD_MARGIN=45``, fabric only) left +24.8 ps with 1,906 hold
cells, but kept a 56.7 ps cell on ``staged[1]``. At 30 ps the fabric's global route stopped on one track of
overflow. Neither was carried to the top.

In release 1.3
--------------

Release 1.3 carries the fix into the flow. The tree stage of the fabric and the top runs hold repair with
the stage's setup margin (``HOLD_KEEPS_SETUP`` in ``flow/backend.mk``, read by ``flow/common/cts.tcl``).
The bank's tree stage runs without it, so that the bank keeps the layout of release 1.1 byte for byte, as
its layout is not part of this release. The fabric of release 1.3 has new budgets as well, so its figures
are not this trial's: on the working build of commit 528915c its flow reports +11.3 ps of setup at SS after
routing, with ``fab_out_ready`` now at 620 ps of input delay, and run S9 gives the sign-off figures.

Not checked
-----------

- The trial was not signed off, and the bank was not rebuilt with the change, so its effect on the bank's
  own layout is unknown. A full ``make layouts`` and ``make signoff`` of the change are needed.
- The 1.0 figures are the flow's extraction of a fresh build, not sign-off's parasitics of S5.
- A first version of the script read the constraints before extracting, as the finish and ECO stages do.
  The reference register then came from clock arrivals without wires, and the figures were +18.2 and +18.8
  ps for the fabric and +32.0 and +11.0 ps for the top (1.0 and 1.1). The fabric's 1.1 reference was 8.9 ps
  earlier than on extracted wires, so the ECO stage sees the fabric's input paths that much better than
  sign-off does. This was not followed further.
- The TT and FF setup corners and the mbist and shift modes were not compared.
