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
Measured figures are from the final layouts of run S4 at commit 21cfb9e,
except where run S2 at commit 09defef is named.

Bank partition
--------------

Every port of ``riu_bank`` is registered next to its pin. In func and mbist
the budgets are:

=================  ==================================================  ===  ===========  ===========
Interface          Ports                                               Dir  Max delay    Min delay
=================  ==================================================  ===  ===========  ===========
Request lanes      ``req0_*``, ``req1_*``                              in   600 ps       0
Request credit     ``req_credit``                                      out  600 ps       0
Responses          ``rsp_valid``, ``rsp_op``, ``rsp_tag``,             out  600 ps       0
                   ``rsp_data``
Response credit    ``rsp_credit``                                      in   600 ps       0
Releases in        ``release_in_valid``, ``release_in_id``             in   600 ps       0
Releases out       ``release_valid``, ``release_id``                   out  600 ps       0
MBIST bus          ``mbist_run``, ``mbist_we``, ``mbist_re``,          in   600 ps       0
                   ``mbist_addr``, ``mbist_invert``,
                   ``mbist_checker``
MBIST fail flags   ``mbist_fail``                                      out  600 ps       0
Cache error        ``cache_error``                                     out  600 ps       0
Reset              ``rst_n``, ``bank_index``                           in   600 ps       0
Cache requests     ``cache_req_valid``, ``cache_req_op``,              out  440 ps       0
                   ``cache_req_addr``, ``cache_req_id``,
                   ``cache_req_beat``, ``cache_req_data``
Cache credit       ``cache_req_credit``                                in   440 ps       0
Cache responses    ``cache_rsp_*``                                     in   440 ps       0
Test inputs        ``scan_en``, ``test_mode``, ``scan_in``             in   500 ps       0
Scan outputs       ``scan_out``                                        out  500 ps       0
=================  ==================================================  ===  ===========  ===========

In shift every port has 5,000 ps, half the 10 ns period, with a minimum of 0.
In func and mbist the scan data ports are false paths, and setup from
``scan_en`` and ``test_mode`` is not timed, since both are held at 0.

The same delays apply at SS, TT and FF. Neither the constraints nor the
sign-off entries name a corner, and the corner enters only through the clock
that the delays count from (see "Clock at the partition pins"). Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4.0 fF, in
every mode. The timing views that the top reads are written without the
driver, because the top drives the pins with its own cells.

Fabric partition
----------------

=================  ==================================================  ===  ===========  ===========
Interface          Ports                                               Dir  Max delay    Min delay
=================  ==================================================  ===  ===========  ===========
Link in            ``fab_in_valid``, ``fab_in_flit``,                  in   610 ps       0
                   ``fab_out_ready``, ``fab_out_credit``
Link out           ``fab_in_ready``, ``fab_in_credit``,                out  560 ps       0
                   ``fab_out_valid``, ``fab_out_flit``
Request lanes      ``req0_*``, ``req1_*``                              out  600 ps       0
Request credits    ``req_credit``                                      in   600 ps       0
Responses          ``rsp0_*``, ``rsp1_*``                              in   600 ps       0
Response credits   ``rsp_credit``                                      out  600 ps       0
Releases           ``release_valid``, ``release_id``                   in   600 ps       0
Cache errors       ``bank_error``                                      in   600 ps       0
MBIST bus          ``mbist_run``, ``mbist_we``, ``mbist_re``,          in   600 ps       0
                   ``mbist_addr``, ``mbist_invert``,
                   ``mbist_checker``, ``mbist_done``,
                   ``mbist_result``
MBIST fail flags   ``mbist_fail``                                      out  600 ps       0
Reset              ``rst_n``                                           in   600 ps       0
Test inputs        ``scan_en``, ``test_mode``, ``scan_in``             in   500 ps       0
Scan outputs       ``scan_out``                                        out  500 ps       0
=================  ==================================================  ===  ===========  ===========

The shift budgets, the driver and the load are those of the bank.
``fab_out_ready`` has no pin register, so its 610 ps leave the fabric 360 ps
to reach the load enable of the egress output register.

Clock at the partition pins
---------------------------

The top treats each partition as one clock sink with the latency that the
partition's routed timing views give, the mean arrival of its registers with
its clock pin at 0, midway between early and late:

============  ========  ========  =========  =============  ===========  ==========
Level         SS        FF        Registers  Clock buffers  Clock gates  Tree skew
============  ========  ========  =========  =============  ===========  ==========
riu_bank      193.3 ps  115.9 ps  6,259      311            70           15.6 ps
riu_fabric    174.6 ps  105.1 ps  3,116      133            19           12.5 ps
============  ========  ========  =========  =============  ===========  ==========

The registers are those of the scan chains, without the spare flops (36 in
the bank and 14 in the fabric), which the tree also reaches. The bank's tree
has 205 ``BUFx12f``, 92 ``BUFx6f``, 9 ``BUFx8`` and 5 ``BUFx4`` cells, and
each SRAM hangs on a buffer of its own off the nearest register leaf. The
skew is the clock-tree stage's figure for the registers. In run S2 the
sign-off command measured the partitions alone with its own extraction and
found 241.9 ps and 138.4 ps for the bank and 182.2 ps and 106.8 ps for the
fabric, where the views of that run gave 216.6 ps, 128.5 ps, 171.9 ps and
102.0 ps. The top was balanced on the views' figures.

The top's tree balances its own registers and aims each partition pin at the
top's mean arrival less the partition's latency at SS. It does so with
``BUFx4`` delay cells in front of each pin, two at each bank and three at
``u_fabric``. The clock-tree stage estimated every partition's register mean
within 3.2 ps of the top's mean. The clock table in the last section gives the
pin arrivals and the partitions' register means in the flat timing of run S4.
There every partition's registers are late against the top's mean, at SS by
13.9 ps (``u_bank1``), 14.0 ps (``u_bank3``), 14.7 ps (``u_fabric``), 18.8 ps
(``u_bank2``) and 24.4 ps (``u_bank0``), and at FF by 10.1 ps to 17.5 ps. The
partitions' own latency in flat timing is within 3.3 ps of the views, so the
lateness comes from the top's side. Each clock pin arrives 11 to 23 ps later
at SS than the top's mean less the partition's latency.

Derivation
----------

The partition's side of every port is a register and a buffer, so the budgets
give the top most of the cycle:

* A spine port keeps 1,000 - 600 - 30 = 370 ps for the partition, with 30 ps
  of setup uncertainty. The specification estimated the top's side at about
  255 ps for the longest spine run of about 330 um, and the 600 ps cover it
  with room for the unrouted wires.
* The cache ports take the specification's 400 ps plus 40 ps for the top's
  port buffer (about 30 ps at SS) and its two stubs of about 2 and 4 um. The
  cache pins stand over their bank at the die edge, in line with the port and
  its buffer.
* The fabric's link ports take the specification's 550 ps and 500 ps plus
  60 ps for the top's port buffer and its wires from the west pins to the
  fabric. The fabric stands 4.752 um from the west edge.
* The test ports take 500 ps, and shift gives every port half of its 10 ns
  period.
* Every minimum is 0. Each partition pads the hold of its input ports by a
  further 60 ps in its own hold repair, because the top times these paths
  through the partition's view without clock reconvergence credit.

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
directions differ (for example 700/600). The ports are grouped as below:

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

The group "others" also holds ``bank_index``, ``scan_en`` and ``test_mode``,
which no mode times at the top, because the top ties ``bank_index`` and holds
the other two by case analysis. The target stops when a session, a constraint
file or a figure is missing, when a line can't be read, when a group has no
setup or hold figure in a mode that times it, or when the scan data ports are
timed in func or mbist. It ends with the worst late and early margin over every
group, copy, mode and corner.

Note that in shift the chip's own ports also take half the period, so a path
from a chip pin straight to a bank pin (the cache and scan ports) leaves the
top's port buffer and wires outside both budgets. Such paths show a negative
late margin in shift with several nanoseconds of flat slack.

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

.. Written by scripts/bank_port_slack.tcl (make budgets-table) from flat timing of the final layouts.

===========  ======  =======  =======  =======  =======  =======  =======  ========  ========  ========  ========  ======  ======
Ports        Dir     Budget   Bank     func SS  func SS  func FF  func FF  mbist SS  mbist SS  mbist FF  mbist FF  Late    Early
                                       setup    hold     setup    hold     setup     hold      setup     hold      margin  margin
===========  ======  =======  =======  =======  =======  =======  =======  ========  ========  ========  ========  ======  ======
req0_*       in      600      u_bank0  +328.6   +230.9   +665.1   +102.4   +328.6    +230.9    +665.1    +102.4    +266.6  +56.3
req0_*       in      600      u_bank1  +191.7   +366.2   +560.7   +189.6   +191.7    +366.2    +560.7    +189.6    +110.6  +132.2
req0_*       in      600      u_bank2  +280.2   +235.3   +640.6   +113.1   +280.2    +235.3    +640.6    +113.1    +233.8  +49.0
req0_*       in      600      u_bank3  +173.3   +401.8   +553.3   +210.5   +173.3    +401.8    +553.3    +210.5    +106.2  +147.3
req1_*       in      600      u_bank0  +316.9   +222.6   +665.0   +100.7   +316.9    +222.6    +665.0    +100.7    +300.1  +41.4
req1_*       in      600      u_bank1  +196.9   +388.7   +583.5   +196.9   +196.9    +388.7    +583.5    +196.9    +148.9  +132.2
req1_*       in      600      u_bank2  +272.3   +204.1   +642.8   +101.1   +272.3    +204.1    +642.8    +101.1    +242.2  +41.0
req1_*       in      600      u_bank3  +191.1   +397.7   +574.4   +205.9   +191.1    +397.7    +574.4    +205.9    +99.3   +142.9
req_credit   out     600      u_bank0  +504.6   +257.5   +747.5   +117.4   +504.6    +257.5    +747.5    +117.4    +377.7  +104.3
req_credit   out     600      u_bank1  +256.9   +481.3   +628.3   +234.3   +256.9    +481.3    +628.3    +234.3    +147.6  +215.3
req_credit   out     600      u_bank2  +515.6   +274.3   +748.0   +130.9   +515.6    +274.3    +748.0    +130.9    +388.4  +118.1
req_credit   out     600      u_bank3  +391.0   +363.0   +694.2   +171.2   +391.0    +363.0    +694.2    +171.2    +277.7  +152.9
rsp_*        in/out  600      u_bank0  +162.1   +116.9   +556.0   +58.1    +162.1    +116.9    +556.0    +58.1     +33.5   +30.7
rsp_*        in/out  600      u_bank1  +91.1    +215.5   +509.3   +108.4   +91.1     +215.5    +509.3    +108.4    -29.0   +86.4
rsp_*        in/out  600      u_bank2  +204.3   +110.2   +574.1   +53.0    +204.3    +110.2    +574.1    +53.0     +103.2  +34.0
rsp_*        in/out  600      u_bank3  +152.4   +227.3   +540.2   +118.7   +152.4    +227.3    +540.2    +118.7    +40.5   +96.1
release_*    in/out  600      u_bank0  +449.0   +124.1   +704.6   +60.7    +449.0    +124.1    +704.6    +60.7     +322.7  +31.0
release_*    in/out  600      u_bank1  +230.5   +135.3   +600.6   +62.4    +230.5    +135.3    +600.6    +62.4     +92.1   +28.0
release_*    in/out  600      u_bank2  +350.4   +126.0   +664.0   +62.0    +350.4    +126.0    +664.0    +62.0     +246.5  +34.9
release_*    in/out  600      u_bank3  +220.9   +170.8   +586.7   +84.1    +220.9    +170.8    +586.7    +84.1     +162.1  +52.7
mbist_*      in/out  600      u_bank0  +362.0   +267.5   +664.9   +135.3   +362.0    +267.5    +664.9    +135.3    +251.7  +92.8
mbist_*      in/out  600      u_bank1  +225.5   +420.9   +590.5   +223.1   +225.5    +420.9    +590.5    +223.1    +114.0  +154.8
mbist_*      in/out  600      u_bank2  +365.5   +287.4   +667.5   +143.2   +365.5    +287.4    +667.5    +143.2    +254.8  +84.2
mbist_*      in/out  600      u_bank3  +205.5   +414.8   +599.1   +217.4   +205.5    +414.8    +599.1    +217.4    +113.5  +150.2
cache_req_*  in/out  440      u_bank0  +159.0   +107.2   +373.6   +45.5    +159.0    +107.2    +373.6    +45.5     -0.3    +4.5
cache_req_*  in/out  440      u_bank1  +148.8   +100.1   +370.1   +49.6    +148.8    +100.1    +370.1    +49.6     -8.0    +11.7
cache_req_*  in/out  440      u_bank2  +153.0   +87.5    +373.7   +41.3    +153.0    +87.5     +373.7    +41.3     +18.0   +8.2
cache_req_*  in/out  440      u_bank3  +149.0   +99.8    +370.3   +60.6    +149.0    +99.8     +370.3    +60.6     -0.6    +11.5
cache_rsp_*  in      440      u_bank0  +121.6   +73.2    +349.8   +28.9    +121.6    +73.2     +349.8    +28.9     +4.5    +4.2
cache_rsp_*  in      440      u_bank1  +111.3   +84.1    +342.6   +36.7    +111.3    +84.1     +342.6    +36.7     -6.1    +11.4
cache_rsp_*  in      440      u_bank2  +115.9   +78.8    +346.2   +32.5    +115.9    +78.8     +346.2    +32.5     -0.5    +7.8
cache_rsp_*  in      440      u_bank3  +111.6   +84.0    +342.7   +36.6    +111.6    +84.0     +342.7    +36.6     -5.9    +11.2
others       in/out  500/600  u_bank0  +266.1   +410.0   +590.1   +215.1   +266.1    +410.0    +590.1    +215.1    +188.5  +186.9
others       in/out  500/600  u_bank1  +251.5   +477.4   +567.3   +247.1   +251.5    +477.4    +567.3    +247.1    +134.3  +219.1
others       in/out  500/600  u_bank2  +215.0   +403.5   +561.7   +212.5   +215.0    +403.5    +561.7    +212.5    +141.3  +183.2
others       in/out  500/600  u_bank3  +280.5   +465.1   +586.5   +237.8   +280.5    +465.1    +586.5    +237.8    +150.4  +202.0
===========  ======  =======  =======  =======  =======  =======  =======  ========  ========  ========  ========  ======  ======

========  =======  =========  =======  =========  ========  =========  ========  =========
Clock     func SS  func SS    func FF  func FF    mbist SS  mbist SS   mbist FF  mbist FF
          pin      registers  pin      registers  pin       registers  pin       registers
========  =======  =========  =======  =========  ========  =========  ========  =========
riu_top            544.9               324.8                544.9                324.8
u_bank0   374.1    569.3      228.6    342.3      374.1     569.3      228.6     342.3
u_bank1   363.7    558.8      221.2    334.9      363.7     558.8      221.2     334.9
u_bank2   368.6    563.7      225.2    338.8      368.6     563.7      225.2     338.8
u_bank3   363.8    558.9      221.3    335.0      363.8     558.9      221.3     335.0
u_fabric  381.7    559.6      233.5    339.5      381.7     559.6      233.5     339.5
all                561.2               337.1                561.2                337.1
========  =======  =========  =======  =========  ========  =========  ========  =========

.. End of the output of make budgets-table.

The tables are from the final layouts of run S4 at commit 21cfb9e. Slack,
margins and clock arrivals are in ps. The func and mbist columns agree because
the two modes have the same constraints at both levels.

What the tables show:

* Flat timing closes at every port group of every copy. The worst setup is
  +91.1 ps on ``rsp_*`` of ``u_bank1`` at SS, and the worst hold +28.9 ps on
  ``cache_rsp_*`` of ``u_bank0`` at FF.
* The spine groups keep their budgets in all four placements. The request
  lanes, the request credit, the releases, the MBIST bus and flags, the cache
  error and the reset have late margins of at least +92.1 ps and early
  margins of at least +28.0 ps, both on ``release_*`` of ``u_bank1``.
* The responses miss their late budget at ``u_bank1`` by 29.0 ps and keep it
  at the other banks by +33.5 ps or more. ``rsp_valid`` feeds the merge's
  lane choice and credit counters in the same cycle, and the worst path runs
  through about 615 ps of the top's logic after the bank's pin, to
  ``u_merge.lane_credits[6]``. The bank's own side of the output is about
  180 ps, so the flat slack is still +91.1 ps or more.
* The cache ports miss their late budget of 440 ps by 0.3 to 8.0 ps in six
  of the eight groups, ``cache_req_*`` at ``u_bank0``, ``u_bank1`` and
  ``u_bank3`` and ``cache_rsp_*`` at ``u_bank1``, ``u_bank2`` and
  ``u_bank3``. Only ``cache_req_*`` of ``u_bank2`` (+18.0 ps) and
  ``cache_rsp_*`` of ``u_bank0`` (+4.5 ps) keep it. Every early margin is
  positive, +4.2 ps at least. The top's cells on these ports are now only the
  port buffers, and a buffer with its stubs takes 23.8 ps at SS into
  ``u_bank1`` (``cache1_rsp_data[73]``) and 28.1 ps out of it
  (``cache1_req_id[1]``), within the 40 ps that the budget allows. The rest
  of the top's side, up to about 20 ps, is the offset between the clock of
  the register that the chip's delays count from and the clocks of the
  bank's registers. The misses are smaller than the 20 ps to which the
  margins are good, and the bank's own side keeps the flat slack at
  +111.3 ps of setup and +28.9 ps of hold or more.

One set of bank budgets therefore holds for the spine in all four placements
of run S4. It does not hold as written for the responses of ``u_bank1``, nor
by a few ps for the cache ports of most copies, and those copies close on
slack that the bank does not use. The responses need a higher bank budget or
less logic behind ``rsp_valid`` in the merge. The cache budget would need
about 10 ps more to hold as measured, or the banks' registers would have to
be clocked closer to the register that the chip's delays count from.

The tables are written by ``make budgets-table`` into
``build/checks/bank_port_slack.txt``, and the text between the two comments
above is that file whole. For a new run, the file replaces it and the run and
commit in this section change with it.
