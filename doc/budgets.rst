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
Measured figures are from the final layouts of run S2 at commit 09defef.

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
riu_bank      216.6 ps  128.5 ps  6,259      355            70           18.8 ps
riu_fabric    171.9 ps  102.0 ps  3,124      124            19           12.4 ps
============  ========  ========  =========  =============  ===========  ==========

The bank's tree has 190 ``BUFx12f``, 154 ``BUFx6f``, 6 ``BUFx4`` and 5
``BUFx8`` cells, and each SRAM hangs on a buffer of its own off the nearest
register leaf. The skew is the clock-tree stage's figure for the registers.
The sign-off command measures the partitions alone with its own extraction and
finds 241.9 ps and 138.4 ps for the bank and 182.2 ps and 106.8 ps for the
fabric. The top was balanced on the views' figures.

The top's tree balances its own registers and aims each partition pin at the
top's mean arrival less the partition's latency at SS. It does so with
``BUFx4`` delay cells in front of each pin, two at ``u_bank0`` and
``u_fabric`` and one at each of the other banks. The clock table in the last
section gives the pin arrivals and the partitions' register means
in the flat timing of run S2. The registers of ``u_bank1``, ``u_bank2``,
``u_bank3`` and ``u_fabric`` are within 11.1 ps of the top's mean at SS and
within 9.5 ps at FF. Those of ``u_bank0`` are 27.4 ps late at SS and 19.0 ps
late at FF, where the clock-tree stage had estimated 3.8 ps.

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
  fabric. The fabric stands 4.32 um from the west edge.
* The test ports take 500 ps, and shift gives every port half of its 10 ns
  period.
* Every minimum is 0. Each partition pads the hold of its input ports by a
  further 60 ps in its own hold repair, because the top times these paths
  through the partition's view without clock reconvergence credit.

Every bus between the fabric and a bank passes exactly one register of the
top, its station, and placement added none, so the poll latency stays at 11
cycles. In run S2 the stations stand as below. The distances are Manhattan,
from the centre of the station's registers to the farthest pin of the group:

===================  ===============================  ============  =======  =======  =======  =======  ========
Bus                  Station (registers)              Centre (um)   u_bank0  u_bank1  u_bank2  u_bank3  u_fabric
===================  ===============================  ============  =======  =======  =======  =======  ========
Request lanes        ``u_xbar`` lanes (272)           158, 199      85       252      145      313      164
Responses            ``u_merge`` (1,564)              261, 159      38       206      41       208      247
Request credits      ``u_credit_station`` (4)         131, 193      106      273      166      334      122
Releases             ``u_release_valid_station`` (4)  313, 168      95       157      96       177      419
                     ``u_release_id_station`` (24)    344, 159
Cache errors         ``u_error_station`` (4)          91, 197       199      367      260      428      121
MBIST bus            ``u_mbist_control_station`` (3)  49, 136       209      376      165      333      21
                     ``u_mbist_data_station`` (10)    54, 136
MBIST fail flags     ``u_fail_station`` (28)          48, 138       206      373      167      335      52
Reset                ``core_rst_n`` (1)               6, 11         375      543      315      483      149
===================  ===============================  ============  =======  =======  =======  =======  ========

Placement moved the merge and the release stations east into the spine, so
the far banks' responses and releases run about 210 um and 180 um, not the
330 um of the estimate. The request lanes to ``u_bank3`` run 313 um and take
529 ps of their 600 in run S2. About 90 ps of that is the station's clock to
output, and the rest is about 140 ps per 100 um of buffered wire, nearly
three times the rate of the estimate. The longer runs, the reset over 543 um
to ``u_bank1``, the cache errors over 428 um to ``u_bank3`` and the MBIST bus
over 376 um to ``u_bank1``, keep their budgets at the banks (groups "others"
and ``mbist_*`` below). The fabric's ends of these
buses are not in the table.

One set of bank budgets in four placements
------------------------------------------

``make budgets-table`` times the final layouts flat, as the flat timing check
does (both netlists, each bank's parasitics under its instance, the top's
constraints of the mode and propagated clocks), once per mode at SS and FF.
For every port of every bank it takes the worst setup and hold slack of the
paths through the port, at the bank's own cell on the port's net. It also
measures the top's side of the port against the bank's budget:

* The late margin is the budget less the top's side. For an input the top's
  side is the latest arrival at the bank's first cell less the late clock of
  the bank's registers. For an output it is the time that the top needs after
  the bank's last cell, counted as an output delay from the early clock.
* The early margin is the top's side against the minimum delay of 0, from the
  early arrival of an input or the hold requirement of an output.

Each figure is the worst over the ports of the group, and each margin the
worst of the four sessions. A negative margin means that the top takes more
than the budget and the bank's own slack pays for it. The margins do not
credit the top's share of clock reconvergence, which the bank's own timing
never sees, and are good to about 20 ps at SS.

.. The two tables below are the output of make budgets-table, copied whole.

.. Written by scripts/bank_port_slack.tcl (make budgets-table) from flat timing of the final layouts.

===========  ======  =======  =======  =======  =======  =======  =======  ========  ========  ========  ========  ======  ======
Ports        Dir     Budget   Bank     func SS  func SS  func FF  func FF  mbist SS  mbist SS  mbist FF  mbist FF  Late    Early
                                       setup    hold     setup    hold     setup     hold      setup     hold      margin  margin
===========  ======  =======  =======  =======  =======  =======  =======  ========  ========  ========  ========  ======  ======
req0_*       in      600      u_bank0  +390.2   +201.8   +686.7   +97.0    +390.2    +201.8    +686.7    +97.0     +335.8  +50.5
req0_*       in      600      u_bank1  +193.9   +346.3   +582.3   +182.5   +193.9    +346.3    +582.3    +182.5    +119.9  +128.2
req0_*       in      600      u_bank2  +318.6   +267.6   +650.1   +132.7   +318.6    +267.6    +650.1    +132.7    +248.9  +85.7
req0_*       in      600      u_bank3  +187.2   +373.7   +571.0   +199.1   +187.2    +373.7    +571.0    +199.1    +108.3  +150.2
req1_*       in      600      u_bank0  +378.3   +151.8   +689.6   +65.5    +378.3    +151.8    +689.6    +65.5     +316.6  +48.3
req1_*       in      600      u_bank1  +190.1   +346.9   +580.6   +172.9   +190.1    +346.9    +580.6    +172.9    +93.0   +141.9
req1_*       in      600      u_bank2  +319.1   +225.7   +659.2   +105.1   +319.1    +225.7    +659.2    +105.1    +247.7  +80.2
req1_*       in      600      u_bank3  +146.1   +353.3   +556.3   +179.4   +146.1    +353.3    +556.3    +179.4    +71.0   +144.7
req_credit   out     600      u_bank0  +404.0   +346.9   +692.4   +166.6   +404.0    +346.9    +692.4    +166.6    +332.2  +130.8
req_credit   out     600      u_bank1  +304.1   +427.0   +644.5   +211.5   +304.1    +427.0    +644.5    +211.5    +230.5  +174.9
req_credit   out     600      u_bank2  +511.3   +271.1   +747.5   +130.5   +511.3    +271.1    +747.5    +130.5    +433.8  +95.0
req_credit   out     600      u_bank3  +412.3   +331.3   +697.2   +160.4   +412.3    +331.3    +697.2    +160.4    +328.9  +126.4
rsp_*        in/out  600      u_bank0  +114.3   +121.9   +517.4   +67.4    +114.3    +121.9    +517.4    +67.4     -14.7   +22.7
rsp_*        in/out  600      u_bank1  +85.6    +218.0   +486.2   +115.7   +85.6     +218.0    +486.2    +115.7    -49.3   +81.4
rsp_*        in/out  600      u_bank2  +195.2   +101.7   +563.4   +54.9    +195.2    +101.7    +563.4    +54.9     +56.6   +32.7
rsp_*        in/out  600      u_bank3  +81.5    +227.1   +490.7   +119.6   +81.5     +227.1    +490.7    +119.6    -52.1   +86.6
release_*    in/out  600      u_bank0  +420.2   +145.2   +690.2   +77.0    +420.2    +145.2    +690.2    +77.0     +310.3  +35.0
release_*    in/out  600      u_bank1  +230.5   +120.5   +610.2   +75.5    +230.5    +120.5    +610.2    +75.5     +137.4  +26.0
release_*    in/out  600      u_bank2  +316.3   +123.4   +639.7   +73.3    +316.3    +123.4    +639.7    +73.3     +191.7  +25.5
release_*    in/out  600      u_bank3  +212.2   +172.1   +602.4   +99.6    +212.2    +172.1    +602.4    +99.6     +121.2  +50.9
mbist_*      in/out  600      u_bank0  +334.2   +279.4   +649.6   +141.5   +334.2    +279.4    +649.6    +141.5    +210.9  +98.7
mbist_*      in/out  600      u_bank1  +171.8   +389.5   +561.9   +190.2   +171.8    +389.5    +561.9    +190.2    +75.7   +164.9
mbist_*      in/out  600      u_bank2  +328.3   +236.3   +652.8   +111.7   +328.3    +236.3    +652.8    +111.7    +216.5  +84.9
mbist_*      in/out  600      u_bank3  +237.1   +399.3   +600.8   +205.4   +237.1    +399.3    +600.8    +205.4    +112.5  +173.4
cache_req_*  in/out  400      u_bank0  +84.4    +86.0    +330.8   +28.4    +84.4     +86.0     +330.8    +28.4     -182.7  -15.1
cache_req_*  in/out  400      u_bank1  +68.7    +81.5    +299.7   +31.2    +68.7     +81.5     +299.7    +31.2     -223.5  +5.7
cache_req_*  in/out  400      u_bank2  +198.8   +93.7    +405.4   +38.5    +198.8    +93.7     +405.4    +38.5     -106.9  +0.1
cache_req_*  in/out  400      u_bank3  +91.4    +78.2    +324.2   +29.9    +91.4     +78.2     +324.2    +29.9     -155.1  +5.1
cache_rsp_*  in      400      u_bank0  +153.7   +38.8    +350.5   +11.2    +153.7    +38.8     +350.5    +11.2     -134.6  -15.1
cache_rsp_*  in      400      u_bank1  +208.6   +11.4    +389.4   +2.6     +208.6    +11.4     +389.4    +2.6      -40.9   +5.5
cache_rsp_*  in      400      u_bank2  +221.1   +36.1    +394.0   +13.6    +221.1    +36.1     +394.0    +13.6     -114.9  -0.1
cache_rsp_*  in      400      u_bank3  +209.2   +10.8    +389.9   +2.0     +209.2    +10.8     +389.9    +2.0      -40.3   +5.1
others       in/out  500/600  u_bank0  +346.0   +354.3   +647.0   +185.4   +346.0    +354.3    +647.0    +185.4    +254.7  +138.5
others       in/out  500/600  u_bank1  +206.9   +473.0   +547.4   +254.1   +206.9    +473.0    +547.4    +254.1    +128.8  +204.7
others       in/out  500/600  u_bank2  +361.2   +380.1   +639.3   +202.3   +361.2    +380.1    +639.3    +202.3    +277.2  +151.6
others       in/out  500/600  u_bank3  +205.0   +435.9   +545.5   +232.7   +205.0    +435.9    +545.5    +232.7    +127.8  +184.4
===========  ======  =======  =======  =======  =======  =======  =======  ========  ========  ========  ========  ======  ======

========  =======  =========  =======  =========  ========  =========  ========  =========
Clock     func SS  func SS    func FF  func FF    mbist SS  mbist SS   mbist FF  mbist FF
          pin      registers  pin      registers  pin       registers  pin       registers
========  =======  =========  =======  =========  ========  =========  ========  =========
riu_top            532.5               315.2                532.5                315.2
u_bank0   341.6    559.9      208.4    334.2      341.6     559.9      208.4     334.2
u_bank1   312.7    530.8      194.4    320.2      312.7     530.8      194.4     320.2
u_bank2   325.5    543.6      199.0    324.7      325.5     543.6      199.0     324.7
u_bank3   313.2    531.3      194.9    320.6      313.2     531.3      194.9     320.6
u_fabric  353.9    528.6      218.4    321.3      353.9     528.6      218.4     321.3
all                539.5               323.9                539.5                323.9
========  =======  =========  =======  =========  ========  =========  ========  =========

.. End of the output of make budgets-table.

The tables are from the final layouts of run S2 at commit 09defef. Slack,
margins and clock arrivals are in ps. The group "others" holds ``rst_n``,
``bank_index``, ``cache_error`` and the scan and test ports, of which only
``rst_n`` and ``cache_error`` are timed in func and mbist. The clock table
gives the arrival at each partition's clock pin and the mean arrival of each
partition's registers, and "all" is the mean over every register of the
unit. The func and mbist columns agree because the two modes have the same
constraints at both levels.

What the tables show:

* Flat timing closes at every port group of every copy. The worst setup is
  +68.7 ps on ``cache_req_*`` of ``u_bank1`` at SS, and the worst hold +2.0 ps
  on ``cache_rsp_*`` of ``u_bank3`` at FF.
* The spine groups keep their budgets in all four placements. The request
  lanes, the request credit, the releases, the MBIST bus and flags, the cache
  error and the reset have late margins of at least +71.0 ps (``req1_*`` of ``u_bank3``) and
  early margins of at least +25.5 ps (``release_*`` of ``u_bank2``).
* The responses miss their late budget by 14.7 ps, 49.3 ps and 52.1 ps at
  ``u_bank0``, ``u_bank1`` and ``u_bank3``. ``rsp_valid`` feeds the merge's
  lane choice and credit counters in the same cycle, about 650 ps of the top's
  logic after the bank's pin. The bank's own side of the output is about
  160 ps, so the flat slack is still +81.5 ps or more.
* The cache ports miss their late budget by 40 to 224 ps at every bank, and
  their early budget by up to 15.1 ps at ``u_bank0`` and ``u_bank2``. The
  budget is the chip's own 400 ps and leaves nothing for the top, but the top
  of run S2 has hold and slew buffers between the die edge and the bank pins,
  up to about 240 ps on ``cache_req_data``. The early misses are on
  ``cache_req_credit`` and ``cache_rsp_*``, inputs of banks whose registers
  are clocked after the top's mean, from which the chip's inputs count
  (27.4 ps at ``u_bank0`` and 11.1 ps at ``u_bank2`` at SS). The bank's side
  of a cache output is about 220 ps against the 570 ps that it keeps, and its
  input hold pad covers the early misses, so the flat slack holds.

One set of bank budgets therefore holds for the spine in all four
placements. For the responses and the cache ports of run S2 it does not hold
as written, and every copy closes on slack that the bank does not use. To
make the cache budget hold, the top must keep its cells off the cache nets
or the bank's cache budget must leave room for them. The responses need a
higher bank budget or less logic behind ``rsp_valid`` in the merge.

The tables are written by ``make budgets-table`` into
``build/checks/bank_port_slack.txt``, and the text between the two comments
above is that file whole. For a new run, the file replaces it and the run and
commit in this section change with it.
