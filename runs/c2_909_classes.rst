Run C2: release 1.3 at 909 ps, failing endpoints by class
==========================================================

Release 2.0 closes the unit at 909 ps. Before any change, the final layouts of release 1.3 (run S10, commit
51a3e22) were timed at that period, each level alone and flat, in func and mbist at SS and FF, and every
failing endpoint was sorted into a class of path.

How it was run
--------------

A clone of 51a3e22 with its build folder taken from run S10 (final layouts, final partition views, and
sign-off's parasitics) and with the constraints of the 909 ps grade as far as the period goes: every
``func`` and ``mbist`` constraint file takes ``constraints/core_clock.sdc`` (909 ps) and the test and reset
ports take half the period, while every port budget stays release 1.3's in ps. Each level alone, with the
router at four threads, one session at a time:

.. code-block:: sh

   env FLOW_DIR=$WORK/flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 CORNER=$CORNER \
     ODB=build/$LEVEL/6_final.odb SDC=constraints/$LEVEL/$MODE.sdc OUT=$OUT/${LEVEL}_${MODE}_${CORNER} \
     FAILING=$OUT/${LEVEL}_${MODE}_${CORNER}.failing PATHS=10 \
     $PNR -threads 4 -exit $WORK/scripts/worst_paths.tcl

The top reads the partitions' final views of the same build (``BLOCK_LEFS``, ``BLOCK_LIBS_SS``,
``BLOCK_LIBS_FF``). ``scripts/worst_paths.tcl`` extracts the wires with the platform's rules and writes,
where ``FAILING`` names a file, every endpoint with negative setup or hold slack by
``scripts/endpoint_list.tcl``. Flat timing is the project's own check, with the same lists:

.. code-block:: sh

   python3 scripts/checks/flat_timing.py --router "$PNR -threads 4 -exit" --platform $FLOW_HOME/platforms/asap7 \
     --stage 6_final --endpoints --out $FLAT

``scripts/endpoint_classes.py`` sorts the lists into classes, the first rule that a path's start and end
match: the level's ports by group (link inputs and outputs, responses and credits, cache ports, the other
spine ports), clock-gate enables, reads of an SRAM or register file, the bank's pending compare and its
add with forwarding, paths with a register of the top at one end (stations and merge, or the responses
and credits where the other end is in a partition), and the rest. A path "carries hold cells" where the
delay cells of hold repair on it add up to more than its negative slack, so that it would pass without
them; internal paths of that kind form the class "hold-fix cells on data paths". A session takes 2 to 10 s.

Failing endpoints
-----------------

Hold passes everywhere: no endpoint fails hold at SS or FF, alone or flat, since the period does not enter
a hold check. Setup fails only at SS. The func and mbist rows are equal, because the two modes differ only
in the case analysis of inputs that no failing path crosses. Slack in ps; the last column gives the delay
of the hold cells on the worst path and its whole data delay.

.. Written by scripts/endpoint_classes.py from lists of scripts/endpoint_list.tcl.

==========  =====  ======  =====  =======================================  =========  ==========  ==========  ============================================================================================  ===================
scope       mode   corner  check  class                                    endpoints  worst (ps)  hold cells  worst path                                                                                    its hold delay (ps)
==========  =====  ======  =====  =======================================  =========  ==========  ==========  ============================================================================================  ===================
riu_bank    func   SS      setup  response and credit ports                82         -64.7       1           ``u_pipe.rsp_data[59]$_DFFE_PP_`` to ``rsp_data[59]``                                         42.5 of 101.5
riu_bank    func   SS      setup  request, release, MBIST and reset ports  310        -76.4       306         ``mbist_we`` to ``u_mbist.bist_we$_SDFF_PP0_/D``                                              271.0 of 309.1
riu_bank    func   SS      setup  add with forwarding                      7          -19.1       0           ``u_queue.head[2]$_SDFF_PP0_`` to ``u_pipe.w_word[62]$_DFF_P_/D``                             0.0 of 778.2
riu_bank    mbist  SS      setup  response and credit ports                82         -64.7       1           ``u_pipe.rsp_data[59]$_DFFE_PP_`` to ``rsp_data[59]``                                         42.5 of 101.5
riu_bank    mbist  SS      setup  request, release, MBIST and reset ports  310        -76.4       306         ``mbist_we`` to ``u_mbist.bist_we$_SDFF_PP0_/D``                                              271.0 of 309.1
riu_bank    mbist  SS      setup  add with forwarding                      7          -19.1       0           ``u_queue.head[2]$_SDFF_PP0_`` to ``u_pipe.w_word[62]$_DFF_P_/D``                             0.0 of 778.2
riu_fabric  func   SS      setup  link input ports                         268        -81.9       261         ``fab_out_ready`` to ``u_egress.u_buffer.staged[0]$_SDFF_PP0_/D``                             59.2 of 274.7
riu_fabric  func   SS      setup  response and credit ports                166        -68.3       166         ``rsp1_op[0]`` to ``u_egress.g_lane[1].response[0]$_DFF_P_/D``                                264.6 of 287.7
riu_fabric  func   SS      setup  request, release, MBIST and reset ports  81         -70.6       81          ``release_id[13]`` to ``u_dispatch.release_in_id[13]$_DFF_P_/D``                              273.8 of 296.4
riu_fabric  func   SS      setup  other register paths                     27         -11.9       0           ``u_config.count[129]$_SDFF_PP0_`` to ``u_config.count[158]$_SDFF_PP0_/D``                    0.0 of 745.9
riu_fabric  mbist  SS      setup  link input ports                         268        -81.9       261         ``fab_out_ready`` to ``u_egress.u_buffer.staged[0]$_SDFF_PP0_/D``                             59.2 of 274.7
riu_fabric  mbist  SS      setup  response and credit ports                166        -68.3       166         ``rsp1_op[0]`` to ``u_egress.g_lane[1].response[0]$_DFF_P_/D``                                264.6 of 287.7
riu_fabric  mbist  SS      setup  request, release, MBIST and reset ports  81         -70.6       81          ``release_id[13]`` to ``u_dispatch.release_in_id[13]$_DFF_P_/D``                              273.8 of 296.4
riu_fabric  mbist  SS      setup  other register paths                     27         -11.9       0           ``u_config.count[129]$_SDFF_PP0_`` to ``u_config.count[158]$_SDFF_PP0_/D``                    0.0 of 745.9
riu_top     func   SS      setup  link input ports                         259        -65.8       0           ``fab_out_ready`` to ``u_fabric/fab_out_ready``                                               0.0 of 25.8
riu_top     func   SS      setup  response and credit ports                1          -0.3        0           ``u_bank1`` to ``u_merge.lane_credits[7]$_SDFF_PP0_/D``                                       0.0 of 630.4
riu_top     mbist  SS      setup  link input ports                         259        -65.8       0           ``fab_out_ready`` to ``u_fabric/fab_out_ready``                                               0.0 of 25.8
riu_top     mbist  SS      setup  response and credit ports                1          -0.3        0           ``u_bank1`` to ``u_merge.lane_credits[7]$_SDFF_PP0_/D``                                       0.0 of 630.4
flat        func   SS      setup  link input ports                         268        -68.9       262         ``fab_out_ready`` to ``u_fabric/u_egress.u_buffer.staged[0]$_SDFF_PP0_/D``                    29.0 of 297.6
flat        func   SS      setup  add with forwarding                      20         -11.8       0           ``u_bank0/u_queue.head[2]$_SDFF_PP0_`` to ``u_bank0/u_pipe.w_word[62]$_DFF_P_/D``             0.0 of 770.3
flat        func   SS      setup  other register paths                     1          -6.1        0           ``u_fabric/u_config.count[129]$_SDFF_PP0_`` to ``u_fabric/u_config.count[158]$_SDFF_PP0_/D``  0.0 of 740.6
flat        mbist  SS      setup  link input ports                         268        -68.9       262         ``fab_out_ready`` to ``u_fabric/u_egress.u_buffer.staged[0]$_SDFF_PP0_/D``                    29.0 of 297.6
flat        mbist  SS      setup  add with forwarding                      20         -11.8       0           ``u_bank0/u_queue.head[2]$_SDFF_PP0_`` to ``u_bank0/u_pipe.w_word[62]$_DFF_P_/D``             0.0 of 770.3
flat        mbist  SS      setup  other register paths                     1          -6.1        0           ``u_fabric/u_config.count[129]$_SDFF_PP0_`` to ``u_fabric/u_config.count[158]$_SDFF_PP0_/D``  0.0 of 740.6
==========  =====  ======  =====  =======================================  =========  ==========  ==========  ============================================================================================  ===================

What each class needs and what sets it
--------------------------------------

The worst path of each class was reported in full with ``ENDPOINTS`` set (func, SS). Launch and capture
are clock arrivals at the registers, or at the budget's reference register for a port.

Hold-fix cells at the partitions' inputs (bank 306 of 310 spine endpoints, fabric 261 of 268 link inputs, all 166 response inputs and all 81 other spine inputs; at the top 259 link endpoints through the fabric's view; flat 262 of 268 link inputs)
   ``mbist_we`` to ``u_mbist.bist_we`` in the bank: 309.1 ps of data, of which 271.0 ps are four
   ``HB*xp67`` delay cells, -76.4 ps; ``fab_in_flit[107]`` to ``u_ingress.in_flit[107]`` in the fabric,
   273.2 ps of delay cells in 274.0 ps, -74.5 ps. Every input is registered next to its pin, so the path is
   the input buffer, the delay cells and the flop. The tree stage padded every input port for hold by 60 ps
   beyond its minimum delay of -40 ps, with the stage's hold margin of 10 ps on top, at FF; the delay cells
   that meet 110 ps there take three to four times as long at SS. At 1.0 ns the budgets left 370 ps inside
   the partition and hid it. Needs: padding only to what the early budget and its margin ask, derived per
   group from the top's side.

Response outputs of the bank (82 endpoints, -64.7 ps)
   ``u_pipe.rsp_data[59]`` to ``rsp_data[59]``: 71.9 ps clock to output, an inverter, the output buffer and
   a 42.6 ps hold buffer, 101.5 ps of data launched 74.5 ps after the reference. The 740 ps budget leaves the
   bank 909 - 740 - 30 = 139 ps. The top's side of the responses took 668.1 ps in release 1.3 (make
   budgets-table of S10), so a budget derived from it leaves the bank 60 ps more. Needs: the derived budget
   and no hold buffer on an output whose early budget does not ask for one.

Link input ports of the fabric without a pin register (``fab_out_ready``; 7 of the 268 carry no hold cells)
   ``fab_out_ready`` to the clock gate of the egress output register, ``u_egress.u_out_gate.u_icg/ENA``:
   123.0 ps of data through five LVT cells, -71.7 ps. The gate's clock arrives at 70.8 ps, 117.7 ps before
   the registers' mean, because the tree clocks a gate early by the depth of the 256-register branch behind
   it, and the RVT gate's enable takes 67 ps of setup at SS. The 620 ps budget is the chip's 550 ps with the
   top's port buffer, stub and clock spread, and does not move. Needs: a gate clocked near its registers and
   a faster gate.

Top link inputs (259 endpoints at the top alone)
   ``fab_out_ready`` to ``u_fabric/fab_out_ready``: 25.8 ps of the top's wire and buffer; the fabric's view
   asks the setup of the fabric's own input path, hold cells included. The same cause as the first class.

Add with forwarding in the bank (7 endpoints alone, 20 flat, -19.1 ps alone and -11.8 ps flat)
   ``u_queue.head[2]`` to ``u_pipe.w_word[62]``: 778.2 ps of data through 23 LVT cells, 1.8% of it wire.
   The queue head selects the entry whose word the add reads and forwards. Needs about 20 ps of faster cells:
   release 1.3 kept SLVT out of every repair, and the path has no RVT cell left to swap.

Other register paths in the fabric (27 endpoints, -11.9 ps alone, -6.1 ps flat)
   ``u_config.count[129]`` to ``u_config.count[158]``: the configuration block's counter, a 24-cell carry
   chain in LVT, 745.9 ps. Needs SLVT on the chain or sizing, as the add.

Responses and credits at the top (1 endpoint, -0.3 ps at the top alone; none flat)
   ``u_bank1/rsp_valid`` to ``u_merge.lane_credits[7]``: 630.4 ps through 18 cells, the merge's lane choice
   and credit count. The flat session passes it, since the bank's view is pessimistic on the clock; the top
   needs no change beyond its own repair at 909 ps.

No endpoint fails in the classes cache ports, SRAM read with tag compare, register-file read, pending
compare, top stations and merge, and clock-gate enables (the one failing gate enable is the link input's
above). SRAM slack in func at SS was +123.3 ps at 1.0 ns (check-sram-slack of S10), so about +32 ps at
909 ps, over the 25 ps that the grade asks.
