Partition budgets
=================

Each partition is signed off on its own, with a delay on every port that
stands for the top's side of the path. These delays are the partition's
budgets. They count from the mean clock arrival of the partition's own
registers (the constraints take the register nearest that mean as the
reference), so a budget does not depend on where the top places the partition
or on how long the top's clock tree is. The top brings each partition's
registers to its own mean clock arrival, so that one set of bank budgets can
serve all four copies. The last section checks this on the final layouts.

The budgets come from the partitions' port constraints and from the port
entries of their sign-off configurations, which give the same numbers.
Measured figures are from the final layouts of run S16 at commit 502069e
(release 2.2, 909 ps), except where another run is named.

Bank partition
--------------

Every port of ``riu_bank`` is registered next to its pin. In func and mbist
the budgets of the 909 ps grade (release 2.0, section "Budgets at 909 ps")
are below, with the minimum delay at SS and at FF (TT takes FF's):

=================  ==================================================  ===  =========  =========  =========
Interface          Ports                                               Dir  Max delay  Min SS     Min FF
=================  ==================================================  ===  =========  =========  =========
Request lanes      ``req0_*``, ``req1_*``                              in   541 ps     0          0
Request credit     ``req_credit``                                      out  600 ps     0          0
Responses          ``rsp_valid``, ``rsp_op``, ``rsp_tag``,             out  690 ps     0          0
                   ``rsp_data``
Response credit    ``rsp_credit``                                      in   600 ps     0          0
Releases in        ``release_in_valid``, ``release_in_id``             in   600 ps     0          0
Releases out       ``release_valid``, ``release_id``                   out  600 ps     -50 ps     -43 ps
MBIST bus          ``mbist_run``, ``mbist_we``, ``mbist_re``,          in   600 ps     0          0
                   ``mbist_addr``, ``mbist_invert``,
                   ``mbist_checker``
MBIST fail flags   ``mbist_fail``                                      out  600 ps     0          0
Cache error        ``cache_error``                                     out  600 ps     0          0
Reset              ``rst_n``, ``bank_index``                           in   600 ps     0          0
Cache requests     ``cache_req_valid``, ``cache_req_op``,              out  455 ps     -39 ps     -20 ps
                   ``cache_req_addr``, ``cache_req_id``,
                   ``cache_req_beat``, ``cache_req_data``
Cache credit       ``cache_req_credit``                                in   472 ps     -36 ps     -25 ps
Cache responses    ``cache_rsp_*``                                     in   502 ps     -36 ps     -25 ps
Test inputs        ``scan_en``, ``test_mode``, ``scan_in``             in   454.5 ps   0          0
Scan outputs       ``scan_out``                                        out  454.5 ps   0          0
=================  ==================================================  ===  =========  =========  =========

A negative minimum delay asks the bank to hold its outputs for that long
after its register clock and to take inputs that change that early.

In shift every port has 5,000 ps, half the 10 ns period, except the ports
that meet the top's own ports: the cache ports have 5,100 ps and the scan
ports 6,000 ps. The minimum delays of func and mbist hold in shift too. In
func and mbist the scan data ports are false paths, and setup from
``scan_en`` and ``test_mode`` is not timed, since both are held at 0.

The maximum delays apply at SS, TT and FF; the minimum delays are SS's at
SS and FF's at FF and TT, and the clock that the delays count from follows
the corner too (see "Clock at the partition pins"). Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4.0 fF, in
every mode. The timing views that the top reads are written without the
driver, because the top drives the pins with its own cells.

Fabric partition
----------------

=================  ==================================================  ===  =========  =========  =========
Interface          Ports                                               Dir  Max delay  Min SS     Min FF
=================  ==================================================  ===  =========  =========  =========
Link in            ``fab_in_valid``, ``fab_in_flit``,                  in   626 ps     -43 ps     -28 ps
                   ``fab_out_ready``, ``fab_out_credit``
Link out           ``fab_in_ready``, ``fab_in_credit``,                out  565 ps     -20 ps     -17 ps
                   ``fab_out_valid``, ``fab_out_flit``
Request lanes      ``req0_*``, ``req1_*``                              out  600 ps     0          0
Request credits    ``req_credit``                                      in   600 ps     0          0
Responses          ``rsp0_*``, ``rsp1_*``                              in   600 ps     0          0
Response credits   ``rsp_credit``                                      out  600 ps     0          0
Releases           ``release_valid``, ``release_id``                   in   600 ps     0          0
Cache errors       ``bank_error``                                      in   600 ps     0          0
MBIST bus          ``mbist_run``, ``mbist_we``, ``mbist_re``,          in   600 ps     0          0
                   ``mbist_addr``, ``mbist_invert``,
                   ``mbist_checker``, ``mbist_done``,
                   ``mbist_result``
MBIST fail flags   ``mbist_fail``                                      out  600 ps     -47 ps     -42 ps
Reset              ``rst_n``                                           in   600 ps     0          0
Test inputs        ``scan_en``, ``test_mode``, ``scan_in``             in   454.5 ps   0          0
Scan outputs       ``scan_out``                                        out  454.5 ps   0          0
=================  ==================================================  ===  =========  =========  =========

These are the budgets of the 909 ps grade (section "Budgets at 909 ps");
release 1.3's are in the section "Fabric budgets from the top's side". In shift every port has 5,000
ps, except the link ports (5,100 ps) and the scan ports (6,000 ps), which meet
the chip's own ports, and the minimum delays of func and mbist hold in shift
too. The driver and the load are those of the bank. ``fab_out_ready`` has no
pin register, so its 626 ps leave the fabric 909 - 626 - 30 = 253 ps to reach
the load enable of the egress output register, through the clock gates that
the tree stage clones (section "Budgets at 909 ps").

Clock at the partition pins
---------------------------

The top treats each partition as one clock sink. Its registers arrive at the
clock pin's arrival plus the partition's latency, the mean arrival of its
registers from the pin, midway between early and late. The latency grows with
the slew at the pin, which the top's delay cell sets, so the finish stage of
each partition writes it for a range of slews beside each timing view
(``build/LEVEL/final/LEVEL_CORNER.latency``). In run S7, in ps:

==========  ==========  ==========  ==========  ==========  ==========  ==========
Slew (ps)   bank SS     bank TT     bank FF     fabric SS   fabric TT   fabric FF 
==========  ==========  ==========  ==========  ==========  ==========  ==========
0           193.8       143.2       115.2       171.7       125.5       100.2     
20          199.0       147.4       118.3       177.5       130.4       104.0     
40          202.9       150.1       120.2       181.8       133.4       106.1     
60          205.8       152.0       121.6       184.7       135.4       107.4     
80          208.3       153.7       122.7       187.5       137.3       108.8     
==========  ==========  ==========  ==========  ==========  ==========  ==========

The registers are those of the scan chains and the spare flops, which the tree
also reaches. Each SRAM hangs on a buffer of its own off the nearest register
leaf of its partition.

The top's tree balances its own registers. In front of each partition's clock
pin it then puts ``BUFx4_ASAP7_75t_R`` delay cells while the partition's
registers are early by more than half a cell, and sizes each cell, among
buffers and delay cells of the regular and low thresholds, to the least of the
larger offset at SS and FF. Where that leaves more than 3 ps, a fast buffer
joins the chain and the cells are sized again. The stage estimates wires by
the extraction rules and reads each partition's latency at the slew of its pin.

============  =============================================  =============  =============  =======  =======
Partition     Delay cells of run S7                          Tree stage SS  Tree stage FF  Flat SS  Flat FF
============  =============================================  =============  =============  =======  =======
``u_bank0``   ``BUFx3_ASAP7_75t_R``                          -0.7           +0.9           -6.8     -2.2
``u_bank1``   ``BUFx4f_ASAP7_75t_L``, ``BUFx2_ASAP7_75t_R``  -4.4           +5.9           -5.1     +4.2
``u_bank2``   ``BUFx4_ASAP7_75t_R``                          -1.3           +1.8           -1.8     +1.4
``u_bank3``   ``BUFx3_ASAP7_75t_R``                          -5.7           +4.7           -7.2     +2.7
``u_fabric``  ``BUFx6f_ASAP7_75t_R``, ``BUFx4_ASAP7_75t_R``  +0.8           +0.0           -4.0     -4.2
============  =============================================  =============  =============  =======  =======

The offsets are each partition's register mean less the top's own, in ps, as
the tree stage estimated them and as flat timing of the final layouts gives
them (clock table in the last section). At FF every partition lies within
4.2 ps of the top's mean. At SS ``u_bank2`` and ``u_fabric`` lie within
4.0 ps, and ``u_bank1``, ``u_bank0`` and ``u_bank3`` are early by 5.1 ps,
6.8 ps and 7.2 ps, against the aim of 5 ps. Two things remain between the tree stage and
the routed top. The stages after the tree (hold repair, legalization,
routing and extraction) move the offsets, by up to 6.1 ps at SS in this run
(``u_bank0``), and they were not split between those stages.
And a partition's branch carries more wire than the top's own branches, so it
runs relatively later at FF than at SS, since wire delay does not change
between corners and cell delay does. Sizing at the tree stage can trade one
corner against the other but not remove that spread, which is up to 10 ps for
``u_bank1``. Sizing the delay cells again on the routed top was tried and
taken back (run record of S6 and S7, trial T3).

In run S5 the partitions' registers were late by 13.9 ps to 24.4 ps at SS and
10.1 ps to 17.5 ps at FF. The tree stage had estimated the top's wires 16%
slower than extraction gave, and had taken each partition's latency at an
ideal edge, 8.6 ps short at SS and 3.6 ps at FF of what the delay cell's slew
gives (run record of S6 and S7).

Derivation
----------

This section gives the derivation of the 1.0 GHz budgets up to release 1.3;
the section "Budgets at 909 ps" gives release 2.0's. The partition's side of
every port is a register and a buffer, so the budgets give the top most of
the cycle:

* A spine port keeps 1,000 - 600 - 30 = 370 ps for the partition, with 30 ps
  of setup uncertainty. The specification estimated the top's side at about
  255 ps for the longest spine run of about 330 um, and the 600 ps cover it
  with room for the unrouted wires.
* The bank's responses take 740 ps. The merge decodes ``rsp_valid`` into its
  lane choice and credit counters in the same cycle, and behind the pin of
  ``u_bank1`` the top took 23 ps more than 700 ps in trial T4 before run S7,
  measured as in the bank port table below. The bank's
  own side of a response output is its register and output buffer, about
  180 ps at SS, so the 1,000 - 740 - 30 = 230 ps that it keeps leave it
  about 50 ps. The response credit input stays at 600 ps.
* The cache ports take the specification's 400 ps plus 40 ps for the top's
  port buffer (about 30 ps at SS) and its two stubs of about 2 and 4 um, and
  40 ps more for the clock. The chip's delays count from a register of the
  top whose clock path shares only the trunk of the tree with a bank's
  registers, and the 5% derates on the rest of the two paths, about 250 ps
  each at SS, take up to about 25 ps. The bank alone sees far less
  of this, because its reference register shares most of its registers'
  tree. The cache pins stand over their bank at the die edge, in line with
  the port and its buffer.
* The fabric's link ports take the specification's 550 ps and 500 ps plus
  60 ps for the top's port buffer and its wires from the west pins to the
  fabric. The fabric stands 4.752 um from the west edge.
* The test ports take 500 ps, and shift gives every port half of its 10 ns
  period. The bank's cache and scan ports meet the top's own ports, where
  the chip keeps half the period, so in shift they add the top's port
  buffers and stubs to it (5,100 ps), and on the scan ports also the top's
  wires across the die and the hold cells of its shift paths (6,000 ps).
* The early budgets follow from the same unshared clock paths. At FF the
  derates take up to 31 ps of hold on the spine and cache ports, and the
  bank's inputs and outputs there have -40 ps. Where the top's register
  captures from the bank's, at SS they took up to 53 ps, so the release and
  cache request outputs have -60 ps. The test ports keep 0.
* Up to release 1.3 each partition padded the hold of its input ports by a
  further 60 ps in its own hold repair, because the top times these paths
  through the partition's view without clock reconvergence credit. Release
  2.0 pads them to the early budgets alone (section "Budgets at 909 ps").

Every bus between the fabric and a bank passes exactly one register of the
top, its station, and placement added none, so the poll latency stays at 11
cycles. In run S4 the stations stand as below. The distances are Manhattan,
from the centre of the station's registers to the farthest pin of the group,
and a bus with two stations takes the farther of the two:

===================  ===============================  ============  =======  =======  =======  =======  ========
Bus                  Station (registers)              Centre (um)   u_bank0  u_bank1  u_bank2  u_bank3  u_fabric
===================  ===============================  ============  =======  =======  =======  =======  ========
Request lanes        ``u_xbar`` lanes (272)           160, 199      84       251      144      312      168
Responses            ``u_merge`` (1,492)              270, 159      32       200      36       203      256
Request credits      ``u_credit_station`` (4)         154, 187      81       249      139      307      152
Releases             ``u_release_valid_station`` (4)  306, 158      84       173      89       174      411
                     ``u_release_id_station`` (24)    334, 160
Cache errors         ``u_error_station`` (4)          109, 187      174      341      232      400      148
MBIST bus            ``u_mbist_control_station`` (3)  52, 134       208      376      162      330      21
                     ``u_mbist_data_station`` (10)    51, 135
MBIST fail flags     ``u_fail_station`` (28)          48, 143       201      369      171      339      56
Reset                ``core_rst_n`` (1)               4, 12         375      543      315      483      153
===================  ===============================  ============  =======  =======  =======  =======  ========

The centre is the mean of the registers' placed origins. Placement moved the
merge and the release stations east into the spine, so the far banks'
responses and releases run about 200 um and 175 um, not the 330 um of the
estimate. The request lanes to ``u_bank3`` run 312 um, and their top side
takes up to 501 ps of the 600 in run S4. In run S2, where they took 529 ps,
about 90 ps of that was the station's clock to output and the rest about
140 ps per 100 um of buffered wire, nearly three times the rate of the
estimate. The longer runs, the reset over 543 um to ``u_bank1``, the cache
errors over 400 um to ``u_bank3`` and the MBIST bus over 376 um to
``u_bank1``, keep their budgets at the banks (groups "others" and
``mbist_*`` below). The fabric's ends of these buses are not in the table.

Fabric budgets from the top's side
----------------------------------

Until release 1.2 the fabric's budgets were those of the specification with
60 ps added on the link, and its minimum delays were 0. The budgets table of
release 1.2 (run S8, section "Fabric ports in the top") showed that the top
took more than that at four groups, so release 1.3 derives every fabric budget
from the top's side as S8 measured it. The top's side of a group is its
budget less its margin there, the worst over SS and FF in the mode. It holds
the chip's port delay or the top's stations and merge, the top's port buffer
and stub, and the spread between the clock of the chip's reference register
and the fabric's registers, since the margins count both clocks as the timer
does. Each budget adds a margin of 10 ps to that and is rounded up to 5 ps,
or takes the bank's figure where that is the larger:

=================  ==============  ==========  ===========  ===========  ===================================
Group              Term            1.2 budget  S8 margin    Top's side   1.3 budget
=================  ==============  ==========  ===========  ===========  ===================================
Link in            late            610         +3.2 [1]_    606.8        620 (550 + 20 + 36 + 10)
Link out           late            560         [2]_         ..           570 (500 + 20 + 36 + 10)
Link ports         early           0           -23.2        -23.2        -40 (-33.2 with the margin)
Response credits   late            600         -8.5         608.5        620
Other spine        late            600         +64.0        536.0        600
MBIST fail flags   early           0           -33.9        -33.9        -60 (-43.9 with the margin)
Other spine        early           0           +24.6        +24.6        -40 (the bank's)
Link ports         shift late      5,000       -116.6 [1]_  5,116.6      5,100 (the bank's cache ports)
Scan ports         shift late      5,000       -188.3       5,188.3      6,000 (the bank's scan ports)
=================  ==============  ==========  ===========  ===========  ===================================

.. [1] Without the eight link inputs whose stubs carried the top's hold
   cells in S8. With them the link inputs had -56.7 ps in func and -116.6 ps
   in shift. Release 1.3 holds those stubs against hold repair, as the cache
   request and link output stubs have been held since release 1.1, and the
   fabric meets hold at the pins inside, by its early budget.
.. [2] The S8 table gives one figure for the link group, which the inputs set.
   The output budget takes the same terms as the input budget.

The terms of the link budgets are from the paths that the section "Fabric
ports in the top" reads. At SS the top's port buffer takes 18.3 ps and its
stub under 2 ps, so 20 ps covers both. The fabric's capturing register is
clocked 35.5 ps earlier against the reference in the flat session than alone,
since the 5% derates act on both clock paths after they part at the top's
``clkbuf_3_0_0_clk``. That spread stays with any placement of the fabric,
because the reference register of the chip's delays is the register nearest
the mean of all registers, wherever it stands. At FF the link group was short
by 5.4 ps only, so SS sets the late budgets.

The early budgets take the same spread at the hold edge, of which the top's
port buffer and stub give back 16.6 ps at SS. The worst link port needs
-23.2 ps and the fail flags -33.9 ps, where the top's ``u_fail_station``
captures on a clock 35.6 ps later than the fabric's flag register and takes
8.5 ps of hold time. With the margin these round to the bank's -40 ps and
-60 ps. The other spine groups met a minimum delay of 0 with +24.6 ps or more,
and take the bank's -40 ps, which covers the derates on the unshared clock
paths at FF. The partition pads the hold of its inputs by 60 ps in its own
tree stage, which covers the input minimum delays of -40 ps. The outputs
must hold 40 ps or 60 ps after the clock, which the partition's hold repair
meets and its sign-off checks.

The response credit runs 256 um to the merge's credit count, a chain of three
full adders and a NOR behind five buffers of wire, which takes 560.6 ps from
the fabric pin and 34.4 ps of setup. With the margin it takes 620 ps. The
other spine groups keep the specification's 600 ps, with at least 54 ps over
the top's side. In shift the link and scan ports meet the chip's own ports,
whose constraints keep half of the 10 ns period for the chip, so the top's
port buffers, wires and clock spread come on top of the fabric's half, as on
the bank's cache and scan ports. The scan ports cross the die to the corridor
and take the bank's 6,000 ps, which leaves the fabric 3.97 ns and the top
over 800 ps beyond its side.

The chip's port budgets in the specification's limits do not change. The
budgets go into the fabric's port constraints by mode (func and mbist share
them, shift has its own) and into the port entries of its sign-off
configuration, whose minimum and maximum each constraint file must reach.

Budgets at 909 ps
-----------------

Release 2.0 closes the unit at 909 ps, with the chip's port delays unchanged
in ps. The top's side of a port group does not shrink with the period: it is
the chip's port delay or the top's stations, merge and wires, the top's port
buffer and stubs, and the spread between the clock of the reference register
and the partition's registers. So every budget of the grade is derived from
the top's side as measured on five routed tops with the floorplan, ports and
stations of release 2.0: release 1.3's final layouts (run S10) and four
routed tops of release 2.0 (runs D4, D7, D8 and D9, where the top had been
synthesized and laid out at 909 ps against the partitions of the time). The measurement is that of the section "One set of bank
budgets in four placements": for each port, the budget less its late margin
is the top's late side, and the minimum delay plus its early margin the top's
early side, each the worst over the copies, the five runs, and func and mbist.

* The late budget is the top's late side, the worse of SS and FF, plus a
  margin of 5 ps, rounded up to 1 ps. No late budget goes below half the
  period, 454.5 ps, the share that the test and reset ports keep, and the
  spine groups whose partition side is a pin register and a buffer keep the
  specification's 600 ps, as in release 1.3: the partition needs about
  150 ps of the 279 ps that they leave it, and the top's side on these
  groups moved by up to 35 ps between the routed tops of release 2.0, as its
  stations and reset tree moved. The request lanes, the responses, the
  cache ports and the link take the top's side with the margin, since the
  partition's side needs the rest of the cycle there.
* There are two early budgets, one for SS and one for FF: the top's early
  side at that corner less the same 5 ps, rounded down to 1 ps, and 0 at
  most, so that a partition always holds its inputs against data that
  changes at the clock edge and its outputs up to it. The top's early side
  is wider at SS, where the 5% derates act on clock paths about 1.7 times as
  long: -31.5 ps at SS against -20.0 ps at FF on the link inputs. TT takes
  the FF budgets. The constraints pick the corner's budget from the
  session's corner (``SIGNOFF_CORNER`` in sign-off, ``CORNER`` in the
  project's own sessions), and a layout stage, which loads both corners,
  takes the FF budgets, since its hold repair sizes the pads at FF and the
  delay cells that meet FF give about three times as much at SS.
* In shift the late budgets stay those of release 1.3 (5,000 ps, 5,100 ps on
  the ports that meet the chip's ports and 6,000 ps on the scan ports), and
  the early budgets are those of func.

The margin is 5 ps, half release 1.3's: the top's side of the link moved by
8.3 ps between S10 and D4, and 10 ps on top of that would have taken the
fabric's ``fab_out_ready`` below zero (run record D). The derivation is
checked by ``make budgets-table`` on the release's own layouts, where every
margin must be 0 or more.

``scripts/budget_derivation.py`` computes the table from the port slack
figures that ``make budgets-table`` leaves in ``build/checks/port_slack``
(``make budget-derivation BUDGET_RUNS="S10=... D4=... D7=... D8=... D9=..."``). The table of
the release:

.. Written by scripts/budget_derivation.py from runs S10, D4, D7, D8, D9, margin 5 ps, floor 454.5 ps, step 1 ps.

==========  ================  ===  ===============================================  ===============  ========  ========  ============  ================  ================  =====================================
level       group             dir  budget                                           top's side late  early SS  early FF  derived late  derived early SS  derived early FF  worst late at
==========  ================  ===  ===============================================  ===============  ========  ========  ============  ================  ================  =====================================
riu_bank    request lanes     in   510 +0/514 +0/541 +0/600 -40                     535.9            +67.0     +43.7     541           0                 0                 D8 u_bank3/req0_data[58] func SS
riu_bank    request credit    out  455 +0/600 -40                                   428.9            +75.8     +35.9     600           0                 0                 D9 u_bank1/req_credit func SS
riu_bank    responses         out  674 +0/680 -5/690 +0/740 -40                     684.1            +20.6     +5.4      690           0                 0                 D8 u_bank1/rsp_valid func SS
riu_bank    response credit   in   455 +0/600 -40                                   346.7            +98.5     +49.5     600           0                 0                 D8 u_bank3/rsp_credit func SS
riu_bank    releases in       in   485 +0/491 +0/526 +0/600 -40                     520.3            +67.6     +37.1     600           0                 0                 D8 u_bank1/release_in_id[2] func SS
riu_bank    releases out      out  455 -50/455 -45/455 -43/455 -40/455 -29/600 -60  250.7            -44.1     -37.7     600           -50               -43               D7 u_bank3/release_id[1] func SS
riu_bank    MBIST bus         in   511 +0/520 +0/600 -40                            512.3            +155.2    +95.5     600           0                 0                 D9 u_bank1/mbist_run func SS
riu_bank    MBIST fail flags  out  470 +0/475 +0/600 -40                            464.2            +89.6     +31.9     600           0                 0                 S10 u_bank1/mbist_fail[0] func SS
riu_bank    cache error       out  500 +0/505 +0/600 -40                            494.0            +159.7    +85.6     600           0                 0                 S10 u_bank1/cache_error func SS
riu_bank    reset             in   461 +0/462 +0/470 +0/600 -40                     476.9            +208.4    +138.5    600           0                 0                 D9 u_bank1/rst_n func SS
riu_bank    cache requests    out  455 -45/455 -39/455 -20/480 -60                  447.0            -33.3     -14.7     455           -39               -20               D9 u_bank2/cache_req_data[33] func SS
riu_bank    cache credit      in   470 -35/471 -36/471 -24/472 -36/472 -24/480 -40  466.4            -30.8     -19.1     472           -36               -25               D8 u_bank1/cache_req_credit func SS
riu_bank    cache responses   in   472 -36/472 -25/475 -36/475 -35/475 -25/480 -40  496.8            -30.7     -19.3     502           -36               -25               D9 u_bank3/cache_rsp_id[2] func SS
riu_fabric  link in           in   620 -40/620 -30/624 -43/624 -37/624 -30/624 -26  622.8            -37.7     -24.6     628           -43               -30               D9 u_fabric/fab_in_flit[183] func SS
riu_fabric  link out          out  557 -17/560 -25/565 -17/570 -40                  559.5            -14.9     -11.4     565           -20               -17               D8 u_fabric/fab_out_flit[56] func SS
riu_fabric  request lanes     out  455 +0/498 +0/600 -40                            492.5            +20.6     +19.7     600           0                 0                 D4 u_fabric/req1_valid func SS
riu_fabric  request credits   in   455 +0/600 -40                                   431.9            +118.2    +51.4     600           0                 0                 D8 u_fabric/req_credit[3] func SS
riu_fabric  responses         in   465 +0/510 +0/519 +0/600 -40                     516.3            +246.6    +132.8    600           0                 0                 D9 u_fabric/rsp1_data[30] func SS
riu_fabric  response credits  out  578 +0/585 +0/589 +0/620 -40                     583.4            +131.5    +73.8     600           0                 0                 D8 u_fabric/rsp_credit[0] func SS
riu_fabric  releases          in   485 +0/496 +0/514 +0/526 +0/600 -40              520.1            +221.7    +155.5    600           0                 0                 D8 u_fabric/release_id[4] func SS
riu_fabric  cache errors      in   455 +0/600 -40                                   435.8            +152.2    +71.5     600           0                 0                 S10 u_fabric/bank_error[3] func SS
riu_fabric  MBIST bus         in   455 +0/600 -40                                   251.5            +75.0     +39.6     600           0                 0                 D8 u_fabric/mbist_addr[0] func SS
riu_fabric  MBIST fail flags  out  455 -50/455 -47/455 -42/455 -29/600 -60          177.0            -41.5     -36.0     600           -47               -42               D8 u_fabric/mbist_fail[0] func SS
riu_fabric  reset             in   455 +0/600 -40                                   464.5            +246.2    +155.0    600           0                 0                 D9 u_fabric/rst_n func SS
==========  ================  ===  ===============================================  ===============  ========  ========  ============  ================  ================  =====================================

The table is in ``constraints/riu_bank/budgets.sdc`` and
``constraints/riu_fabric/budgets.sdc``, which the port constraints of every
mode read, and in the port entries of each partition's sign-off
configuration. Against release 1.3, the responses take 690 ps in place of
740 ps: the top's merge took 684 ps of its side in D8, and the bank's side of
a response (its register's clock to output and the output buffer, about
190 ps at SS) no longer fits the 139 ps that 740 ps leave at 909 ps. The
request lanes take 541 ps in place of 600 ps, which gives the lane clock
gates of the bank, whose enables come from ``req*_valid`` and the lane masks,
the time that their early clock takes. The cache responses take 502 ps, from
D9, where the top's hold repair had put 57 ps on a stub of ``u_bank3``; the
top now holds every cache stub against repair, as it holds the link's. The
link takes 626 ps and 565 ps. The link's inputs are the one group below the
rule: they take 626 ps and -28 ps at FF, 3.2 ps over D9's late side and
3.4 ps under D8's early side at FF, in place of the derived 628 ps and
-30 ps. The fabric's paths from ``fab_out_ready`` to its egress buffer,
``u_egress.u_buffer.staged`` and the output valid, must take 2 to 4 ps more
at FF than they do and lose three to five times that at SS; with 628 ps and
-30 ps they held neither (run D10: sign-off hold -0.2 ps at FF with +5.4 ps
of setup). The top's side of the link moved between 604 ps and 623 ps late
and -20 ps and -25 ps early at FF over the four tops of release 2.0, with the
spread between the clock of the chip's reference register and the fabric's registers. The early budgets of the spine rise to 0,
since the top's side there is at least +19.7 ps; those of the cache, link,
release and fail flag ports stay negative.

The hold padding at the partitions' ports is what the early budgets ask. The
layout's hold repairs read the port constraints with ``port_hold_offset`` at
their own hold margin (10 ps in the tree stage), which the constraints add to
every minimum delay, so that the margin, which the early budgets hold
already, pads only the partition's own paths. Until release 1.3 the tree stage
padded every input by 60 ps beyond its minimum delay, on top of the hold
margin; at 909 ps the delay cells of that pad took up to 285 ps at SS and
were the largest class of failing endpoints (run C2).

One set of bank budgets in four placements
------------------------------------------

``make budgets-table`` times the final layouts flat, as the flat timing check
does (both netlists, each partition's parasitics under its instance, the top's
constraints of the mode and propagated clocks), in func, mbist and shift at SS
and FF. Beside each of these six sessions it times the bank alone, with the
same netlist and parasitics and the bank's own constraints of the mode. These
take the budgets from the bank's port constraints in func and mbist and from
the shift constraints in shift, and the script reads each port's budget back
from that session as the timer holds it. No budget is written in the script.
The same flat sessions give the fabric's table (section "Fabric ports in the
top").

For every port of every bank the script takes the worst setup and hold slack of
the paths through the port at the bank's own cell on the port's net, the first
load of an input or the driver of an output, in both sessions. The bank's side
of such a path is the same cells and parasitics in both, so the difference
between the two slacks is what the top leaves of the budget:

* The late margin is the flat setup slack less the setup slack of the bank
  alone.
* The early margin is the flat hold slack less the hold slack of the bank
  alone.

Each figure is the worst over the timed ports of the group, and each margin the
worst of SS and FF in the mode. A negative margin means that the top takes more
than the budget and the bank's own slack pays for it. The Budget column gives
the maximum delay of the group's timed ports, outputs first where the two
directions differ (for example 740/600). The ports are grouped as below:

===============  ========================================================  ==========
Group            Ports                                                     Timed in
===============  ========================================================  ==========
``req0_*``       request lane 0 (in)                                       every mode
``req1_*``       request lane 1 (in)                                       every mode
``req_credit``   request credit (out)                                      every mode
``rsp_*``        ``rsp_valid``, ``rsp_op``, ``rsp_tag``,                   every mode
                 ``rsp_data`` (out), ``rsp_credit`` (in)
``release_*``    ``release_valid``, ``release_id`` (out),                  every mode
                 ``release_in_valid``, ``release_in_id`` (in)
``mbist_*``      MBIST bus (in), ``mbist_fail`` (out)                      every mode
``cache_req_*``  cache requests (out), ``cache_req_credit`` (in)           every mode
``cache_rsp_*``  cache responses (in)                                      every mode
``scan_in/out``  ``scan_in`` (in), ``scan_out`` (out)                      shift
others           ``rst_n`` (in), ``cache_error`` (out)                     every mode
===============  ========================================================  ==========

The group "others" also holds ``bank_index``, ``scan_en`` and ``test_mode``.
The top ties ``bank_index``, and func and mbist hold the other two by case
analysis, so only shift times them, at the 10 ns period. The target stops when a session, a constraint
file or a figure is missing, when a line can't be read, when a group has no
setup or hold figure in a mode that times it, or when the scan data ports are
timed in func or mbist. It ends with the worst late and early margin over every
group, copy, mode and corner.

Note that in shift the chip's own ports also take half the period, so on a
path from a chip pin straight to a bank pin (the cache and scan ports) the
top's port buffer and wires come on top of the chip's half. With half the
period at those bank ports too, the S5 layouts showed late margins of -85 ps
on the cache ports and -788 ps on the scan ports in shift, with several
nanoseconds of flat slack. The bank's shift budgets of 5,100 ps and 6,000 ps
on those ports hold the top's side.

The clock table gives, for each session, the arrival at the first clock buffer
of each partition and the mean arrival of each partition's registers, both
midway between early and late as the partitions' latency views take them. The
top has no clock pin of its own, so its row gives only its registers' mean,
and "all" is the mean over every register of the unit, spare flops included.
The modes differ only in the case analysis of test and data inputs, which
leaves the clock arrivals alone, so the three modes give the same arrivals.

Clock terms in the margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sessions count clock reconvergence and the offset between the reference
register and the bank's registers as the timer does, so the margins need no
allowance for either. We read the worst setup path through five ports of
``u_bank1`` at func SS in both sessions of the S5 layouts with
``report_checks -format full_clock_expanded``:

======================  =====================================  ======  =====  ======  =====  ======
Port                    Other end in the flat run              Flat    Flat   Alone   Alone  Margin
                                                               slack   CRPR   slack   CRPR
======================  =====================================  ======  =====  ======  =====  ======
``cache_rsp_data[73]``  chip pin ``cache1_rsp_data[73]``       111.3   0.0    134.2   0.0    -22.9
``cache_req_id[1]``     chip pin ``cache1_req_id[1]``          192.1   22.5   190.7   7.2    +1.4
``rsp_valid``           ``u_merge.lane_credits[6]``            91.1    27.8   161.2   7.2    -70.1
``req0_valid``          ``u_xbar.u_lane0_control.q[4]``        281.2   27.8   55.5    0.0    +225.7
``rsp_credit``          ``u_merge.bank_rsp_credit[1]``         362.1   27.8   61.1    0.0    +301.0
======================  =====================================  ======  =====  ======  =====  ======

Slack and CRPR are in ps. Where a path ends at a register, or at an output
delay whose reference register captures, the flat run credits 22.5 ps of
reconvergence at SS if the two clocks part after ``clkbuf_3_0_0_clk`` and
27.8 ps if they part after ``clkbuf_4_1_0_clk``. A path that starts at an input
delay gets no credit, in the flat run and alone, because the timer gives none
between the reference register of the delay and the capturing register. The
bank alone gets 7.2 ps on its outputs.

On ``cache_rsp_data[73]`` the chip's reference register (in ``u_fabric``,
601.3 ps late) and the bank's capturing register (516.0 ps early) are 85.3 ps
apart in the flat run, against 42.9 ps between the bank's reference and the
same register alone. The margin of -22.9 ps is the 40 ps that the budget holds
beyond the chip's 400 ps, less 22.5 ps for the port buffer and its stubs and
42.4 ps for this spread, with 2.0 ps back from the slew at the bank's first
cell.

The margins of the earlier method counted the top's side from the mean late
or early clock of the bank's registers. That leaves out both the spread
between early and late clocks that the bank alone does not see and the
reconvergence credit of the flat run. On the same S5 layouts in func, the
present late margins differ from those of the earlier method by -60.2 to
+36.2 ps and the early margins by -36.9 to -0.9 ps, well beyond the 20 ps to
which the earlier margins were taken to be good:

===============  =======  =======  =========  =======  =========
Group            Bank     Margin   Before     Now      Change
===============  =======  =======  =========  =======  =========
``req0_*``       u_bank1  late     +110.6     +88.9    -21.7
``rsp_*``        u_bank1  late     -29.0      -70.2    -41.2
``rsp_*``        u_bank2  late     +103.2     +43.0    -60.2
``release_*``    u_bank1  late     +92.1      +128.3   +36.2
``cache_req_*``  u_bank1  late     -8.0       -44.6    -36.6
``cache_rsp_*``  u_bank1  late     -6.1       -23.2    -17.1
``rsp_*``        u_bank0  early    +30.7      -2.5     -33.2
``cache_req_*``  u_bank0  early    +4.5       -32.4    -36.9
===============  =======  =======  =========  =======  =========

The bank alone takes the reference register that the layout flow's reading of
the port constraints picks, which is not the one that the S5 sign-off picked.
At SS its reference is 2.9 ps later, so ``bank_index[1]`` has 11.3 ps of setup
slack alone where the sign-off reports 14.3 ps, and the late margin of such an
input is 2.9 ps higher than against the sign-off's own timing.

.. The tables below are the output of make budgets-table, copied whole.

.. Written by scripts/port_slack.tcl (make budgets-table) from flat timing of the final layouts.

===========  ======  =======  =======  =======  =======  =======  =======  =========  ==========
Ports        Dir     Budget   Bank     func SS  func SS  func FF  func FF  func late  func early
                                       setup    hold     setup    hold     margin     margin
===========  ======  =======  =======  =======  =======  =======  =======  =========  ==========
req0_*       in      541      u_bank0  +351.3   +146.7   +619.9   +71.2    +222.6     +32.5
req0_*       in      541      u_bank1  +209.7   +259.4   +539.9   +143.7   +77.8      +118.7
req0_*       in      541      u_bank2  +336.8   +199.8   +606.9   +94.5    +208.1     +64.3
req0_*       in      541      u_bank3  +186.1   +294.2   +513.8   +166.5   +53.8      +140.2
req1_*       in      541      u_bank0  +366.9   +132.6   +621.8   +57.4    +232.1     +33.9
req1_*       in      541      u_bank1  +213.7   +268.2   +531.6   +138.8   +81.9      +115.4
req1_*       in      541      u_bank2  +339.0   +181.4   +596.5   +80.9    +224.1     +57.1
req1_*       in      541      u_bank3  +184.7   +277.4   +521.0   +148.2   +42.8      +124.7
req_credit   out     600      u_bank0  +471.6   +210.2   +668.9   +103.7   +374.7     +40.4
req_credit   out     600      u_bank1  +281.9   +381.5   +568.8   +197.4   +185.1     +134.1
req_credit   out     600      u_bank2  +475.2   +216.0   +661.2   +111.6   +378.4     +48.3
req_credit   out     600      u_bank3  +391.0   +287.8   +616.3   +155.5   +294.2     +92.2
rsp_*        out/in  690/600  u_bank0  +127.8   +144.7   +497.9   +62.4    +78.7      +37.6
rsp_*        out/in  690/600  u_bank1  +53.9    +134.6   +449.6   +61.4    +4.8       +38.5
rsp_*        out/in  690/600  u_bank2  +122.5   +146.3   +487.3   +61.0    +73.4      +39.4
rsp_*        out/in  690/600  u_bank3  +92.0    +138.0   +467.5   +67.6    +42.9      +43.1
release_*    out/in  600      u_bank0  +381.0   +134.7   +607.7   +63.3    +274.9     +43.8
release_*    out/in  600      u_bank1  +220.0   +105.9   +547.5   +56.4    +123.7     +32.8
release_*    out/in  600      u_bank2  +356.8   +134.1   +595.6   +72.1    +266.7     +38.6
release_*    out/in  600      u_bank3  +217.6   +136.5   +544.2   +71.7    +127.4     +48.0
mbist_*      out/in  600      u_bank0  +285.5   +208.3   +577.7   +87.1    +216.1     +36.0
mbist_*      out/in  600      u_bank1  +211.3   +329.1   +521.9   +167.9   +107.6     +119.7
mbist_*      out/in  600      u_bank2  +338.5   +189.3   +597.3   +87.0    +240.1     +35.8
mbist_*      out/in  600      u_bank3  +236.4   +320.1   +535.7   +149.7   +133.6     +101.0
cache_req_*  out/in  455/472  u_bank0  +139.0   +84.3    +316.6   +29.2    +0.1       +5.4
cache_req_*  out/in  455/472  u_bank1  +139.5   +81.7    +314.8   +31.6    +0.1       +5.8
cache_req_*  out/in  455/472  u_bank2  +138.1   +84.0    +316.1   +29.8    +0.5       +5.9
cache_req_*  out/in  455/472  u_bank3  +139.4   +83.2    +314.7   +31.6    +0.0       +5.9
cache_rsp_*  in      502      u_bank0  +116.3   +72.9    +303.6   +19.0    +35.9      +5.1
cache_rsp_*  in      502      u_bank1  +116.9   +72.8    +301.7   +21.4    +36.3      +5.8
cache_rsp_*  in      502      u_bank2  +115.5   +74.1    +303.1   +19.7    +34.9      +5.7
cache_rsp_*  in      502      u_bank3  +117.1   +72.5    +301.9   +21.3    +36.5      +5.5
others       out/in  600      u_bank0  +280.7   +319.8   +516.2   +157.9   +191.5     +95.2
others       out/in  600      u_bank1  +287.3   +336.2   +548.2   +211.1   +202.0     +152.3
others       out/in  600      u_bank2  +293.9   +297.9   +524.9   +153.7   +204.7     +91.1
others       out/in  600      u_bank3  +319.4   +310.3   +571.5   +185.5   +234.1     +122.8
===========  ======  =======  =======  =======  =======  =======  =======  =========  ==========

===========  ======  =======  =======  ========  ========  ========  ========  ==========  ===========
Ports        Dir     Budget   Bank     mbist SS  mbist SS  mbist FF  mbist FF  mbist late  mbist early
                                       setup     hold      setup     hold      margin      margin
===========  ======  =======  =======  ========  ========  ========  ========  ==========  ===========
req0_*       in      541      u_bank0  +351.3    +146.7    +619.9    +71.2     +222.6      +32.5
req0_*       in      541      u_bank1  +209.7    +259.4    +539.9    +143.7    +77.8       +118.7
req0_*       in      541      u_bank2  +336.8    +199.8    +606.9    +94.5     +208.1      +64.3
req0_*       in      541      u_bank3  +186.1    +294.2    +513.8    +166.5    +53.8       +140.2
req1_*       in      541      u_bank0  +366.9    +132.6    +621.8    +57.4     +232.1      +33.9
req1_*       in      541      u_bank1  +213.7    +268.2    +531.6    +138.8    +81.9       +115.4
req1_*       in      541      u_bank2  +339.0    +181.4    +596.5    +80.9     +224.1      +57.1
req1_*       in      541      u_bank3  +184.7    +277.4    +521.0    +148.2    +42.8       +124.7
req_credit   out     600      u_bank0  +471.6    +210.2    +668.9    +103.7    +374.7      +40.4
req_credit   out     600      u_bank1  +281.9    +381.5    +568.8    +197.4    +185.1      +134.1
req_credit   out     600      u_bank2  +475.2    +216.0    +661.2    +111.6    +378.4      +48.3
req_credit   out     600      u_bank3  +391.0    +287.8    +616.3    +155.5    +294.2      +92.2
rsp_*        out/in  690/600  u_bank0  +127.8    +144.7    +497.9    +62.4     +78.7       +37.6
rsp_*        out/in  690/600  u_bank1  +53.9     +134.6    +449.6    +61.4     +4.8        +38.5
rsp_*        out/in  690/600  u_bank2  +122.5    +146.3    +487.3    +61.0     +73.4       +39.4
rsp_*        out/in  690/600  u_bank3  +92.0     +138.0    +467.5    +67.6     +42.9       +43.1
release_*    out/in  600      u_bank0  +381.0    +134.7    +607.7    +63.3     +274.9      +43.8
release_*    out/in  600      u_bank1  +220.0    +105.9    +547.5    +56.4     +123.7      +32.8
release_*    out/in  600      u_bank2  +356.8    +134.1    +595.6    +72.1     +266.7      +38.6
release_*    out/in  600      u_bank3  +217.6    +136.5    +544.2    +71.7     +127.4      +48.0
mbist_*      out/in  600      u_bank0  +285.5    +208.3    +577.7    +87.1     +216.1      +36.0
mbist_*      out/in  600      u_bank1  +211.3    +329.1    +521.9    +167.9    +107.6      +119.7
mbist_*      out/in  600      u_bank2  +338.5    +189.3    +597.3    +87.0     +240.1      +35.8
mbist_*      out/in  600      u_bank3  +236.4    +320.1    +535.7    +149.7    +133.6      +101.0
cache_req_*  out/in  455/472  u_bank0  +139.0    +84.3     +316.6    +29.2     +0.1        +5.4
cache_req_*  out/in  455/472  u_bank1  +139.5    +81.7     +314.8    +31.6     +0.1        +5.8
cache_req_*  out/in  455/472  u_bank2  +138.1    +84.0     +316.1    +29.8     +0.5        +5.9
cache_req_*  out/in  455/472  u_bank3  +139.4    +83.2     +314.7    +31.6     +0.0        +5.9
cache_rsp_*  in      502      u_bank0  +116.3    +72.9     +303.6    +19.0     +35.9       +5.1
cache_rsp_*  in      502      u_bank1  +116.9    +72.8     +301.7    +21.4     +36.3       +5.8
cache_rsp_*  in      502      u_bank2  +115.5    +74.1     +303.1    +19.7     +34.9       +5.7
cache_rsp_*  in      502      u_bank3  +117.1    +72.5     +301.9    +21.3     +36.5       +5.5
others       out/in  600      u_bank0  +280.7    +319.8    +516.2    +157.9    +191.5      +95.2
others       out/in  600      u_bank1  +287.3    +336.2    +548.2    +211.1    +202.0      +152.3
others       out/in  600      u_bank2  +293.9    +297.9    +524.9    +153.7    +204.7      +91.1
others       out/in  600      u_bank3  +319.4    +310.3    +571.5    +185.5    +234.1      +122.8
===========  ======  =======  =======  ========  ========  ========  ========  ==========  ===========

===========  ======  ======  =======  ========  ========  ========  ========  ==========  ===========
Ports        Dir     Budget  Bank     shift SS  shift SS  shift FF  shift FF  shift late  shift early
                                      setup     hold      setup     hold      margin      margin
===========  ======  ======  =======  ========  ========  ========  ========  ==========  ===========
req0_*       in      5000    u_bank0  +9442.3   +146.7    +9710.9   +71.2     +4681.5     +32.5
req0_*       in      5000    u_bank1  +9300.7   +259.4    +9630.9   +143.7    +4536.8     +118.7
req0_*       in      5000    u_bank2  +9427.8   +199.8    +9698.0   +94.5     +4667.1     +64.5
req0_*       in      5000    u_bank3  +9277.1   +294.2    +9604.9   +166.5    +4512.8     +140.2
req1_*       in      5000    u_bank0  +9457.9   +133.2    +9713.3   +57.4     +4691.1     +33.9
req1_*       in      5000    u_bank1  +9304.7   +268.2    +9622.7   +138.8    +4540.9     +115.4
req1_*       in      5000    u_bank2  +9430.1   +181.9    +9687.6   +80.9     +4683.1     +57.1
req1_*       in      5000    u_bank3  +9275.7   +277.4    +9612.5   +148.2    +4501.8     +124.7
req_credit   out     5000    u_bank0  +9562.6   +210.2    +9759.9   +103.7    +4774.7     +40.4
req_credit   out     5000    u_bank1  +9372.9   +381.5    +9659.8   +197.4    +4585.1     +134.1
req_credit   out     5000    u_bank2  +9566.2   +216.0    +9752.2   +111.6    +4778.4     +48.3
req_credit   out     5000    u_bank3  +9482.0   +287.8    +9707.3   +155.5    +4694.2     +92.2
rsp_*        out/in  5000    u_bank0  +9218.9   +144.7    +9589.0   +62.4     +4388.7     +37.6
rsp_*        out/in  5000    u_bank1  +9144.9   +134.6    +9540.6   +61.4     +4314.8     +38.5
rsp_*        out/in  5000    u_bank2  +9213.5   +146.3    +9578.3   +61.0     +4383.4     +39.4
rsp_*        out/in  5000    u_bank3  +9183.0   +138.0    +9558.5   +67.6     +4352.8     +43.1
release_*    out/in  5000    u_bank0  +9472.0   +134.7    +9698.7   +63.3     +4674.9     +43.8
release_*    out/in  5000    u_bank1  +9311.0   +105.9    +9638.5   +56.4     +4523.7     +32.8
release_*    out/in  5000    u_bank2  +9447.8   +134.1    +9686.6   +72.1     +4666.7     +38.6
release_*    out/in  5000    u_bank3  +9308.6   +136.5    +9635.2   +71.7     +4527.4     +48.0
mbist_*      out/in  5000    u_bank0  +9376.5   +208.3    +9668.7   +87.1     +4616.1     +36.0
mbist_*      out/in  5000    u_bank1  +9302.3   +329.1    +9612.9   +167.9    +4507.6     +119.7
mbist_*      out/in  5000    u_bank2  +9429.5   +189.3    +9688.3   +87.0     +4640.1     +35.8
mbist_*      out/in  5000    u_bank3  +9327.4   +320.1    +9626.7   +149.7    +4533.6     +101.0
cache_req_*  out/in  5100    u_bank0  +4630.0   +84.3     +4807.6   +29.2     +34.5       +5.4
cache_req_*  out/in  5100    u_bank1  +4630.5   +81.7     +4805.8   +31.6     +35.1       +5.8
cache_req_*  out/in  5100    u_bank2  +4629.1   +84.0     +4807.1   +29.8     +33.6       +5.9
cache_req_*  out/in  5100    u_bank3  +4630.4   +83.2     +4805.7   +31.6     +34.9       +5.9
cache_rsp_*  in      5100    u_bank0  +4607.3   +72.9     +4794.6   +19.0     +33.9       +5.1
cache_rsp_*  in      5100    u_bank1  +4607.9   +72.8     +4792.7   +21.4     +34.3       +5.8
cache_rsp_*  in      5100    u_bank2  +4606.4   +74.1     +4794.1   +19.7     +32.9       +5.7
cache_rsp_*  in      5100    u_bank3  +4608.1   +72.5     +4792.9   +21.3     +34.5       +5.5
scan_in/out  out/in  6000    u_bank0  +4212.0   +318.5    +4572.9   +162.9    +457.7      +135.5
scan_in/out  out/in  6000    u_bank1  +3929.6   +478.1    +4457.0   +249.7    +203.2      +220.2
scan_in/out  out/in  6000    u_bank2  +4206.3   +235.4    +4587.6   +130.2    +539.3      +90.1
scan_in/out  out/in  6000    u_bank3  +4019.1   +431.9    +4479.8   +236.2    +256.9      +184.5
others       out/in  5000    u_bank0  +2635.1   +319.8    +3854.4   +157.9    -599.0      +95.2
others       out/in  5000    u_bank1  +2206.0   +336.2    +3650.7   +211.1    -1026.1     +152.3
others       out/in  5000    u_bank2  +2440.7   +297.9    +3764.6   +153.7    -791.4      +91.1
others       out/in  5000    u_bank3  +2151.2   +310.3    +3626.4   +185.5    -1080.9     +122.8
===========  ======  ======  =======  ========  ========  ========  ========  ==========  ===========

========  =======  =========  =======  =========  ========  =========  ========  =========  ========  =========  ========  =========
Clock     func SS  func SS    func FF  func FF    mbist SS  mbist SS   mbist FF  mbist FF   shift SS  shift SS   shift FF  shift FF
          pin      registers  pin      registers  pin       registers  pin       registers  pin       registers  pin       registers
========  =======  =========  =======  =========  ========  =========  ========  =========  ========  =========  ========  =========
riu_top            579.9               360.7                579.9                360.7                579.9                360.7
u_bank0   386.4    580.9      247.5    362.3      386.4     580.9      247.5     362.3      386.4     580.9      247.5     362.3
u_bank1   385.4    581.3      245.0    360.2      385.4     581.3      245.0     360.2      385.4     581.3      245.0     360.2
u_bank2   385.3    579.9      246.9    361.7      385.3     579.9      246.9     361.7      385.3     579.9      246.9     361.7
u_bank3   385.7    581.5      245.1    360.4      385.7     581.5      245.1     360.4      385.7     581.5      245.1     360.4
u_fabric  405.2    578.0      258.7    359.7      405.2     578.0      258.7     359.7      405.2     578.0      258.7     359.7
all                580.6               361.0                580.6                361.0                580.6                361.0
========  =======  =========  =======  =========  ========  =========  ========  =========  ========  =========  ========  =========

worst late margin -1080.9 ps others u_bank3 shift SS
worst early margin +5.1 ps cache_rsp_* u_bank0 func FF

.. End of the output of make budgets-table.

The tables are from the final layouts of run S16 at commit 502069e, the
release 2.2 build at 909 ps, with the sign-off command's parasitics (run
R2.2). Slack, margins and clock arrivals are in ps. The func and mbist tables
agree because the two modes have the same constraints at both levels, and
shift has the func hold figures because the minimum delays are the same.

What the tables show:

* One set of bank budgets holds in all four placements in func and mbist at
  SS and FF. Every late margin is 0 or more, the least +0.0 ps on
  ``cache_req_*`` of ``u_bank3`` and +0.1 ps on those of ``u_bank0`` and
  ``u_bank1``, and every early margin +5.1 ps or more (``cache_rsp_*`` of
  ``u_bank0``). The cache outputs came out of the top's trim stage just over
  their budgets: its clock edits moved the register that the port delays
  count from into the fabric, with 6.6 ps less reconvergence credit on these
  paths, and its second round gave the ports' buffers SLVT (run record R2.2).
  In release 2.1 (run S14) the least margins were +5.3 and +5.6 ps.
* Shift misses: the group "others" holds ``scan_en`` and ``test_mode``, which
  shift now times, and their 5,000 ps shift budget leaves the top no room for
  its side from the chip's port, which takes half the period itself. Its late
  margin is -599.0 to -1,080.9 ps (``u_bank3``). The cache and scan ports have
  5,100 and 6,000 ps for the same reason; these two need about 6,100 ps. Flat
  timing closes there with +2,151.2 ps or more, and the miss stands in
  ``signoff/pending``.
* Flat timing closes at every port group of every copy.
* The clock table gives each partition's register mean against the top's
  own (``riu_top``): at SS from +0.0 to +1.6 ps (``u_bank3``), with the fabric
  at -1.9 ps, and at FF from -1.0 ps (``u_fabric``) to +1.6 ps
  (``u_bank0``), within the aim of 5 ps. Before the top's ECO clock round the open
  extraction put the banks 7.3 to 14.3 ps early at SS (run record R2.2).

The tables are written by ``make budgets-table`` into
``build/checks/bank_port_slack.txt``, and the text between the two comments
above is that file whole. For a new run, the file replaces it and the run and
commit in this section change with it. The script that wrote them is now
``scripts/port_slack.tcl``.

Fabric ports in the top
-----------------------

``make budgets-table`` also measures the fabric's budgets against the top's
side. The six flat sessions are those of the bank table, and beside each it
times ``riu_fabric`` alone with its final netlist, its sign-off parasitics
and its own constraints of the mode. The margins are taken as for the bank:
flat slack less the slack alone at the fabric's own cell on the port's net,
worst over the group's timed ports, and the worst of SS and FF in the mode.
The fabric has one copy, so the table gives its instance, ``u_fabric``. The
groups are the port entries of the fabric's sign-off configuration and
constraint files:

===============  ========================================================  ==========
Group            Ports                                                     Timed in
===============  ========================================================  ==========
``fab_*``        link inputs ``fab_in_valid``, ``fab_in_flit``,            every mode
                 ``fab_out_ready``, ``fab_out_credit`` (620 ps), link
                 outputs ``fab_in_ready``, ``fab_in_credit``,
                 ``fab_out_valid``, ``fab_out_flit`` (570 ps)
``req0_*``       request lane 0 (out)                                      every mode
``req1_*``       request lane 1 (out)                                      every mode
``req_credit``   request credits (in)                                      every mode
``rsp0_*``       responses of lane 0 (in)                                  every mode
``rsp1_*``       responses of lane 1 (in)                                  every mode
``rsp_credit``   response credits (out)                                    every mode
``release_*``    ``release_valid``, ``release_id`` (in)                    every mode
``bank_error``   cache errors (in)                                         every mode
``mbist_*``      MBIST bus (in), ``mbist_fail`` (out)                      every mode
``scan_in/out``  ``scan_in`` (in), ``scan_out`` (out)                      shift
others           ``rst_n`` (in)                                            every mode
===============  ========================================================  ==========

As for the bank, "others" also holds ``scan_en`` and ``test_mode``, which
only shift times. The fabric's table is written into
``build/checks/fabric_port_slack.txt``, and the text between the two comments
below is that file whole.

.. The tables below are the output of make budgets-table for the fabric, copied whole.

.. Written by scripts/port_slack.tcl (make budgets-table) from flat timing of the final layouts.

==========  ======  =======  ========  =======  =======  =======  =======  =========  ==========
Ports       Dir     Budget   Instance  func SS  func SS  func FF  func FF  func late  func early
                                       setup    hold     setup    hold     margin     margin
==========  ======  =======  ========  =======  =======  =======  =======  =========  ==========
fab_*       out/in  565/626  u_fabric  +14.7    +34.5    +149.0   +11.6    +3.0       +7.8
req0_*      out     600      u_fabric  +362.8   +153.7   +629.2   +65.8    +261.9     +24.1
req1_*      out     600      u_fabric  +277.9   +162.7   +584.8   +79.4    +186.4     +33.6
req_credit  in      600      u_fabric  +282.2   +261.8   +588.2   +121.6   +182.6     +101.2
rsp0_*      in      600      u_fabric  +205.1   +351.9   +556.1   +166.3   +98.0      +147.8
rsp1_*      in      600      u_fabric  +208.3   +351.8   +545.7   +170.6   +90.9      +154.7
rsp_credit  out     600      u_fabric  +140.5   +335.8   +516.1   +155.2   +45.2      +116.3
release_*   in      600      u_fabric  +163.7   +320.4   +521.2   +173.6   +56.8      +161.0
bank_error  in      600      u_fabric  +267.5   +284.1   +575.5   +138.1   +158.1     +120.3
mbist_*     out/in  600      u_fabric  +409.6   +142.2   +636.8   +67.7    +306.6     +37.3
others      in      600      u_fabric  +222.9   +443.8   +488.6   +275.6   +169.9     +242.6
==========  ======  =======  ========  =======  =======  =======  =======  =========  ==========

==========  ======  =======  ========  ========  ========  ========  ========  ==========  ===========
Ports       Dir     Budget   Instance  mbist SS  mbist SS  mbist FF  mbist FF  mbist late  mbist early
                                       setup     hold      setup     hold      margin      margin
==========  ======  =======  ========  ========  ========  ========  ========  ==========  ===========
fab_*       out/in  565/626  u_fabric  +14.7     +34.5     +149.0    +11.6     +3.0        +7.8
req0_*      out     600      u_fabric  +362.8    +153.7    +629.2    +65.8     +261.9      +24.1
req1_*      out     600      u_fabric  +277.9    +162.7    +584.8    +79.4     +186.4      +33.6
req_credit  in      600      u_fabric  +282.2    +261.8    +588.2    +121.6    +182.6      +101.2
rsp0_*      in      600      u_fabric  +205.1    +351.9    +556.1    +166.3    +98.0       +147.8
rsp1_*      in      600      u_fabric  +208.3    +351.8    +545.7    +170.6    +90.9       +154.7
rsp_credit  out     600      u_fabric  +140.5    +335.8    +516.1    +155.2    +45.2       +116.3
release_*   in      600      u_fabric  +163.7    +320.4    +521.2    +173.6    +56.8       +161.0
bank_error  in      600      u_fabric  +267.5    +284.1    +575.5    +138.1    +158.1      +120.3
mbist_*     out/in  600      u_fabric  +409.6    +142.2    +636.8    +67.7     +306.6      +37.3
others      in      600      u_fabric  +222.9    +443.8    +488.6    +275.6    +169.9      +242.6
==========  ======  =======  ========  ========  ========  ========  ========  ==========  ===========

===========  ======  ======  ========  ========  ========  ========  ========  ==========  ===========
Ports        Dir     Budget  Instance  shift SS  shift SS  shift FF  shift FF  shift late  shift early
                                       setup     hold      setup     hold      margin      margin
===========  ======  ======  ========  ========  ========  ========  ========  ==========  ===========
fab_*        out/in  5100    u_fabric  +4655.7   +34.5     +4790.0   +11.6     +27.0       +7.8
req0_*       out     5000    u_fabric  +9453.8   +153.7    +9720.2   +65.8     +4661.9     +24.1
req1_*       out     5000    u_fabric  +9368.9   +162.7    +9675.8   +79.4     +4586.4     +33.6
req_credit   in      5000    u_fabric  +9373.2   +261.8    +9679.2   +121.6    +4582.6     +101.2
rsp0_*       in      5000    u_fabric  +9296.1   +351.9    +9647.1   +166.3    +4498.0     +147.8
rsp1_*       in      5000    u_fabric  +9299.3   +351.8    +9636.7   +170.6    +4490.9     +154.7
rsp_credit   out     5000    u_fabric  +9231.5   +335.8    +9607.1   +155.2    +4445.2     +116.3
release_*    in      5000    u_fabric  +9254.7   +320.4    +9612.2   +173.6    +4456.8     +161.0
bank_error   in      5000    u_fabric  +9358.5   +284.1    +9666.5   +138.1    +4558.1     +120.3
mbist_*      out/in  5000    u_fabric  +9500.6   +142.2    +9727.8   +67.7     +4706.6     +37.3
scan_in/out  out/in  6000    u_fabric  +4313.5   +87.6     +4642.2   +32.3     +801.3      +10.7
others       in      5000    u_fabric  +3622.3   +200.0    +4298.7   +88.2     -259.5      +41.1
===========  ======  ======  ========  ========  ========  ========  ========  ==========  ===========

========  =======  =========  =======  =========  ========  =========  ========  =========  ========  =========  ========  =========
Clock     func SS  func SS    func FF  func FF    mbist SS  mbist SS   mbist FF  mbist FF   shift SS  shift SS   shift FF  shift FF
          pin      registers  pin      registers  pin       registers  pin       registers  pin       registers  pin       registers
========  =======  =========  =======  =========  ========  =========  ========  =========  ========  =========  ========  =========
riu_top            579.9               360.7                579.9                360.7                579.9                360.7
u_bank0   386.4    580.9      247.5    362.3      386.4     580.9      247.5     362.3      386.4     580.9      247.5     362.3
u_bank1   385.4    581.3      245.0    360.2      385.4     581.3      245.0     360.2      385.4     581.3      245.0     360.2
u_bank2   385.3    579.9      246.9    361.7      385.3     579.9      246.9     361.7      385.3     579.9      246.9     361.7
u_bank3   385.7    581.5      245.1    360.4      385.7     581.5      245.1     360.4      385.7     581.5      245.1     360.4
u_fabric  405.2    578.0      258.7    359.7      405.2     578.0      258.7     359.7      405.2     578.0      258.7     359.7
all                580.6               361.0                580.6                361.0                580.6                361.0
========  =======  =========  =======  =========  ========  =========  ========  =========  ========  =========  ========  =========

worst late margin -259.5 ps others u_fabric shift SS
worst early margin +7.8 ps fab_* u_fabric func FF

.. End of the output of make budgets-table for the fabric.

The table is from run S16 (a clean build of commit 502069e), the release 2.2
build at 909 ps, with the fabric's budgets of the section "Budgets at
909 ps", timed with the parasitics of the sign-off runs of ``riu_bank``,
``riu_fabric`` and ``riu_top``. Slack, margins and clock arrivals are in ps.

What the table shows:

* Every margin of every fabric group is 0 or more in func and mbist at SS and
  FF. The worst late margin is +3.0 ps and the worst early margin +7.8 ps,
  both on ``fab_*``, the link whose budgets take the fabric's room (section
  "Budgets at 909 ps"); in S14 they were +9.4 and +8.4 ps on the same fabric
  layout, so the new top's side of the link took 6.4 ps more.
* In shift the group "others" (``scan_en``, ``test_mode``) misses by 259.5 ps
  late, as the bank's does (above).
* Flat timing closes at every group.

The comparison below is that of release 1.3 with release 1.2, from runs S8
and S10 at 1.0 GHz.

The margins against those of release 1.2, worst of SS and FF:

===============  ======  =========  ===============  ================
Group            Margin  Mode       Release 1.2, S8  Release 1.3, S10
===============  ======  =========  ===============  ================
``fab_*``        late    func       -56.7            +10.0
``fab_*``        early   func       -23.2            +23.5
``rsp_credit``   late    func       -8.5             +47.1
``mbist_*``      early   func       -33.9            +20.8
``fab_*``        late    shift      -116.6           +40.0
``scan_in/out``  late    shift      -188.3           +802.7
``scan_in/out``  early   shift      +20.2            +20.8
``req0_*``       early   func       +24.6            +61.9
===============  ======  =========  ===============  ================

The fabric's own sign-off setup slack is +15.7 ps in S10 against +11.2 ps
in S8, with the tighter budgets binding at ``fab_out_ready`` into the egress
buffer, and the top's flat slack through the link ports rose, since the
eight link input stubs carry no hold cells now. The early margins gained the
40 ps and 60 ps of the new minimum delays, less the top's hold at those pins,
which the fabric now meets inside.

The shortfalls of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run S8 measured these margins on the release 1.2 build with the budgets of
release 1.1: flat timing closed at every group (setup +15.7 ps and hold +20.0
ps at worst, both on ``fab_*``), but four groups were short, and the budgets of
release 1.3 are derived from these figures:

===============  ======  ======  =====================  =================================
Group            Margin  Worst   Port and session       Cause
===============  ======  ======  =====================  =================================
``fab_*``        late    -56.7   ``fab_in_flit[78]``,   hold cells of the top on eight
                                 func and mbist SS      link input stubs, clock spread
``fab_*``        early   -23.2   ``fab_in_flit[106]``,  clock spread against a minimum
                                 every mode at SS       delay of 0
``rsp_credit``   late    -8.5    ``rsp_credit[1]``,     the merge's credit count, 256 um
                                 func and mbist SS      away
``mbist_*``      early   -33.9   ``mbist_fail[0]``,     the top's fail flag register, its
                                 every mode at SS       clock and hold time
``fab_*``        late    -116.6  ``fab_in_flit[78]``,   the chip's half period
                                 shift SS
``scan_in/out``  late    -188.3  ``scan_in[4]``,        the chip's half period and the
                                 shift SS               top's wires across the die
===============  ======  ======  =====================  =================================

The figures below are from paths of run S8 that we read with ``report_checks
-format full_clock_expanded`` in both sessions of the same build. Times are at SS
and counted from the reference register's clock, which is
``u_bank2/u_line.line_buffer[312]`` (518.5 ps late) in the flat session and
``u_dispatch.req1_addr[22]`` (199.3 ps late) for the fabric alone.

**Link inputs, late.** The top's hold repair put one cell on the stub between
the port buffer and the fabric pin of eight link inputs: an
``HB1xp67_ASAP7_75t_R`` on ``fab_in_flit[78]`` and a ``BUFx2`` on bits 10,
71, 77, 212, 217, 226 and 242. These eight are the group's only negative late
margins (-20.4 ps to -56.7 ps), and the other 510 link ports keep +3.2 ps to
+15.9 ps. On ``fab_in_flit[78]`` the chip's 550 ps, the port buffer (18.3 ps)
and the hold cell (55.7 ps) bring the signal to the pin 627.0 ps after the
reference, 10.6 ps later than the fabric alone assumes, and the hold cell's
81 ps edge slows the fabric's first buffer by 10.2 ps. The capturing register
``u_ingress.in_flit[78]`` is clocked 69.1 ps before the reference in the flat
session and 33.6 ps before it alone, so the clock takes a further 35.5 ps. A
path from an input delay gets no reconvergence credit in either session, and
in the flat one the 5% derates act on the two clock paths after they part at
the top's ``clkbuf_3_0_0_clk``, over 363 ps and 313 ps. The 60 ps that the
link budgets add to the specification's 550 ps and 500 ps were meant for the
port buffer and wires. The clock spread and the port buffer take about 54 ps
of them, so a typical link input keeps +5.1 ps and any hold cell makes it
negative. At FF the group is short by 5.4 ps only.

**Link ports, early.** The same spread acts on hold, where the fabric's
minimum delays are 0. ``u_ingress.in_flit[106]`` captures 73.8 ps after the
reference's early clock in the flat session and 34.0 ps after it alone, and
the top's port buffer and stub give back 16.6 ps of the 39.8 ps. 391 of the
518 link ports have a negative early margin at SS, and 510 at FF, where the
worst is -10.1 ps (``fab_out_credit``). Flat hold slack stays +20.0 ps or
more.

**Fail flags, early.** The top's ``u_fail_station`` captures
``mbist_fail[0]`` on a clock 61.6 ps later than that of the fabric's flag
register, or 35.6 ps after 26.0 ps of reconvergence credit. Alone, the
fabric's reference is 17.1 ps later, after 12.0 ps of credit. The top's
register also takes 8.5 ps of hold time, which a minimum output delay of 0
leaves out, and the flat load, lighter than the 4.0 fF of the constraints,
makes the path 6.9 ps faster. Flat hold slack stays +40.9 ps or more.

**Response credits, late.** ``rsp_credit[1]`` runs to the merge's
``lane_credits[6]``, 256 um away in run S4, through five buffers of wire and
a chain of three full adders and a NOR that count the credit: 560.6 ps from
the fabric pin to the register, and 34.4 ps of setup. With the released
fabric on the same build the margin was -0.5 ps. The ECO moves the fabric's
own reference register, the one nearest its registers' mean arrival, from
``u_ingress.in_flit[251]`` to ``u_dispatch.req1_addr[22]``, which shares more
of the fabric's tree with ``u_egress.rsp_credit[1]`` (12.0 ps of
reconvergence credit alone instead of 5.1 ps). Its slack alone rises by 4.3
ps, and the flat slack falls by 3.8 ps with the fabric's later clock (below),
so 8.0 ps of the margin moved without a change on the top's side. Flat setup
slack stays +167.0 ps.

**Shift.** The link and scan ports meet the chip's own ports, and the chip's
shift constraints keep half of the 10 ns period at those too, so the top's
port buffers and wires come on top of the fabric's 5,000 ps. Every link port
is short in shift (-44.1 ps to -116.6 ps at SS) and so is every scan port
(-113.4 ps to -188.3 ps). ``scan_in[4]``, fed from the chip's
``scan_in[100]``, reaches the fabric's first hold cell 5,205.8 ps after the
reference through the port buffer and three buffers of wire, against
5,052.2 ps alone, and the clock takes 35.5 ps as on the link inputs. The
bank has 5,100 ps on its cache ports and 6,000 ps on its scan ports in shift
for the same reason. Flat setup slack in shift stays +4,439 ps or more.

In release 1.2 the fabric's link, fail flag and scan budgets carried none of
the clock and shift allowances that the bank's were given in release 1.1
(40 ps on the cache ports, minimum delays of -40 ps and -60 ps, and 5,100 ps
and 6,000 ps in shift), since a metal-only ECO left them as they were.

In S8 the ECO's new wires couple onto 25 of the fabric's 119 clock nets, 8.7 fF in
all and up to 1.1 fF on the root net ``clknet_0_clk``, so the fabric's
registers arrive 1.4 ps later at SS and 0.8 ps later at FF than in run S7
(clock table, 484.4 ps and 290.9 ps). The released fabric on the same build
(``FABRIC_BUILD=build/riu_fabric`` with the sign-off runs ``riu_fabric`` and
``riu_top``) gives:

===============  ======  =========  ==============  ==========
Group            Margin  Session    Released        ECO'd
===============  ======  =========  ==============  ==========
``fab_*``        late    func SS    -58.1           -56.7
``fab_*``        early   func SS    -22.2           -23.2
``rsp_credit``   late    func SS    -0.5            -8.5
``mbist_*``      early   func SS    -36.3           -33.9
``fab_*``        late    shift SS   -118.1          -116.6
``scan_in/out``  late    shift SS   -189.7          -188.3
===============  ======  =========  ==============  ==========
