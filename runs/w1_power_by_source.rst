W1: the workload power by source
================================

Sign-off's power figure of release 2.0 (run S12, commit ae64866, 909 ps) is 226.0 mW for the unit, and the
Integration notes budgeted the chip from it. We split that figure by source to see how much of it is the
SRAM power of the specification. ``make power-split`` (``scripts/power_split.py``) read the sign-off
folders of run S12, named by ``SIGNOFF_DIR_riu_bank``, ``SIGNOFF_DIR_riu_fabric`` and ``SIGNOFF_DIR_riu_top``,
and the limits of release 2.0. The script ran directly on the folders and limits of run S10 (release 1.3,
commit 51a3e22, 1.0 ns). Sign-off itself was not run again.

How sign-off charges a macro
----------------------------

The power run reads the kit's Liberty view of every macro (``power/macro*.lib``, the kit's files with the
output arcs made combinational). Each clock pin of those views has an internal energy with no condition,
in pJ (1 V and 1 pF units), for every rise and every fall:

.. code-block:: text

   pin(clk)   {
       clock : true;
       internal_power(){
           rise_power(fakeram_256x128_energy_template_clkslew) {
               values ("1.345, 1.345")

The register file has two such pins (``rclk`` and ``wclk``). The workload gives every macro clock pin the
clock's own rate, with or without an access, for example in the bank of S12:

.. code-block:: text

   set "::so::activity(u_data_ram0.u_macro.clk)" {2.1978e+09 0.5}

That is 1.345 pJ x 2.1978e9 = 2.956 mW a clock pin at the workload's 0.91 ns (2.690 mW at S10's 1.0 ns).
The limits' ``macro_mw`` (4.0 mW a ``fakeram_256x128``, 2.0 mW the others) is then added to each instance
on top of what the view gives. In the bank of S12 the instances of ``power/instances.tsv`` add up to
21.066 mW, and ``power_mw`` is 39.066 mW, which is exactly 18.000 mW more. At the top each partition counts
with its own run's ``power_mw``, as the report's notes say:

.. code-block:: text

   39.07 mW on the run test=workload, mode func, corner TT
   each riu_bank counts with the 39.07 mW of its own run
   each riu_fabric counts with the 67.32 mW of its own run

The script groups the cells as the power run's ``clocks.log`` does (clock network first, then registers,
then the rest) and reproduces sign-off's ``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw``, ``internal_``, ``switching_`` and ``leakage_power_mw`` and ``macro_power_mw``
within 0.01 mW at every level of both runs. Note that sign-off's ``leakage_power_mw`` includes the views'
leakage (0.129 mW a macro), so it is not the cells' leakage.

The split
---------

Power in mW at the workload (``test=workload``, func mode, TT). Cells' rows are internal and switching
power, with the cells' leakage on its own row.

=======================  =======  =======  =======  =======  =======  =======  =======  =======
Source                   Bank     Fabric   Top      Unit     Bank     Fabric   Top      Unit
                         S12      S12      S12      S12      S10      S10      S10      S10
=======================  =======  =======  =======  =======  =======  =======  =======  =======
Clock network            1.342    1.110    0.911    7.390    1.279    0.873    0.851    6.839
Registers                2.455    1.378    0.789    11.986   2.227    1.253    0.724    10.885
Combinational cells      1.526    0.455    0.727    7.285    1.357    0.412    0.697    6.535
Cell leakage             0.028    0.009    0.023    0.145    0.009    0.004    0.011    0.052
Views, clock pins        14.780   47.297            106.417  13.450   43.040            96.840
Views, other input pins  0.043    0.010             0.180    0.039    0.009             0.164
Views, output nets       0.248    0.031             1.023    0.245    0.028             1.007
Views, leakage           0.644    1.031             3.609    0.644    1.031             3.609
Limits' ``macro_mw``     18.000   16.000            88.000   18.000   16.000            88.000
Partitions, own runs                       223.585                             211.649
Sign-off's ``power_mw``  39.066   67.322   226.036  226.036  37.250   62.650   213.932  213.932
Cells                    5.351    2.953    2.450    26.806   4.872    2.541    2.282    24.311
Views                    15.715   48.369            111.229  14.378   44.108            101.620
=======================  =======  =======  =======  =======  =======  =======  =======  =======

The unit's column is the top's own cells and four banks and the fabric, each as its own run. Its parts give
the top's ``power_mw`` within 0.001 mW in both runs. Both runs simulate the same number of cycles at each
level, 8,747 in the partitions' workload (``workload_ns`` 7,959.77 in S12 and 8,747.0 in S10) and 8,851 in
the top's. S12's workload runs the clock at 0.91 ns, 0.1% slower than the 909 ps that it signs off, and we
left that difference in.

The finding, checked
--------------------

=============================================  ==============================================================
Claim                                          In S12
=============================================  ==============================================================
The views charge 1.345 pJ on every edge of     Confirmed. No ``when`` on any clock pin's energy, and every
each clock pin, enabled or not                 macro clock pin toggles at the clock's rate
About 3.0 mW a clock pin at 1.1 GHz            Confirmed, 2.956 mW at the workload's 0.91 ns
The register files have two clock pins         Confirmed, 5.912 mW of clock energy a register file
``macro_mw`` is added on top for each macro    Confirmed, 18.000 mW a bank and 16.000 mW the fabric over
                                               the views' 15.715 and 48.369 mW
88 mW of the specification's macro power       Confirmed, 88.000 mW, at the 1.0 GHz figures
About 107 mW of the views' clock energy        Confirmed, 106.417 mW on 36 clock pins. The views add
                                               4.812 mW more (leakage 3.609, output nets 1.023, other
                                               pins 0.180), 111.229 mW in all
Some 30 mW of standard cells                   Corrected, 26.806 mW (clock network 7.390, registers 11.986,
                                               combinational 7.285, leakage 0.145)
The table's 21.1 mW a bank and 51 mW for the   Confirmed. Of the bank's 21.066 mW, 15.715 mW is the views
fabric read as cell power                      and 5.351 mW the cells, and of the fabric's 51.322 mW,
                                               48.369 mW is the views and 2.953 mW the cells. The table's
                                               cell leakage (0.67 and 1.04 mW) is also the views' leakage
                                               in the main (0.644 and 1.031 mW)
A chip that budgets from the table budgets     Confirmed. The table's 234.8 mW is 1.90 times the 123.6 mW
close to twice what the specification asks     of the cells and the grade's macro power
=============================================  ==============================================================

The chip's figure is the cells' power at the workload plus the specification's macro power at the clock.
We take the specification's figure as the macro's whole power, leakage included, since the specification
states no other. At 1.1 GHz, with S12's cells and 4.4 mW and 2.2 mW a macro, a bank takes 25.2 mW, the
fabric 20.6 mW, the top's own cells 2.5 mW and the unit 123.6 mW. At 1.0 GHz, with S10's cells and 4.0 mW
and 2.0 mW, they take 22.9, 18.5, 2.3 and 112.3 mW. S12's cells scaled to 1.0 GHz give 112.4 mW for the
unit, within 0.1 mW of S10 (dynamic power times 0.91, leakage kept).

Current in the IR check
-----------------------

Sign-off's IR check takes its power per instance from the power run. We read it from the power list of
each IR run (``ir/VDD.tcl``, the same in ``ir/VSS.tcl``) of S12:

.. code-block:: text

   "u_tag_ram.u_macro" "0.00512185101211071"

============================  ===================  ==============  ==========================
Instance                      Sign-off's IR, S12   At 0.7 V        The grade's figure
============================  ===================  ==============  ==========================
``fakeram_256x128``, each     7.137 to 7.163 mW    10.2 mA         4.4 mW, 6.3 mA
``fakeram7_256x34``           5.122 mW             7.3 mA          2.2 mW, 3.1 mA
``fakeregfile_64x64``, each   8.041 to 8.054 mW    11.5 mA         2.2 mW, 3.1 mA
``u_bank0`` to ``u_bank3``    39.066 mW each       55.8 mA each    25.2 mW, 35.9 mA
``u_fabric``                  67.322 mW            96.2 mA         20.6 mW, 29.4 mA
Top, each rail                226.0 mW             322.9 mA        123.6 mW, 176.6 mA
============================  ===================  ==============  ==========================

The IR logs agree (``Total power : 3.91e-02 W`` in the bank, ``6.73e-02 W`` in the fabric and
``2.26e-01 W`` at the top). In S10 the IR check took 6.867 to 6.896 mW a 256x128 macro, 4.850 mW the
256x34 macro and 7.509 to 7.520 mW a register file. The grade's IR runs of ``make check-ir-split``
(``build/signoff_grade`` of S12) took 7.537 to 7.563 mW, 5.322 mW and 8.241 to 8.254 mW.

The IR split check
------------------

``make check-ir-split`` adds a tenth to the limits' macro power in the partitions' IR runs and takes the
top's drop 1.1 times. In S12 that gives 0.96% at the top and 1.33% for the worst rail (VDD, with the
fabric's 0.373%). The bound is needless. Every current of sign-off's own IR runs is at least the current of
the grade's budget at the same place: the cells are measured at the grade's clock, and every macro already
carries more than the grade's 4.4 mW or 2.2 mW (7.14, 5.12 and 8.04 mW). A grid fed from ideal sources has
at each node a drop that is a sum of the sink currents with non-negative weights, so sign-off's own drops bound
the grade's. They give a worst rail of 1.24% (VDD, top 0.873% and fabric 0.364%), and 1.16% on VSS
(0.777% and 0.380%).

Even if the views' energy were taken as real power beside the specification's figure, only the limits'
share would grow with the clock. The largest current ratio would then be 40.866 / 39.066 = 1.046 for a
bank and 68.922 / 67.322 = 1.024 for the fabric, not 1.1, and the top's bound would be 0.913%.

We would have the check read sign-off's own reports of the three levels with a top scale of 1, leave out
the partitions' grade runs, and say in its comment that sign-off's IR current exceeds the grade's budget at
every macro. A check that keeps the other reading should take the largest partition ratio from the reports
(1.046 in S12) rather than a fixed 1.1. We did not change the check.

Release 2.1
-----------

``make power-split`` ran in release 2.1's build, run S14 (commit a2fe657), on its own sign-off folders.
Its partitions are S12's byte for byte and its figures are S12's: the bank 39.066 mW, the fabric 67.322
mW, the top 226.035 mW with 2.449 mW of its own cells, and for the unit 26.805 mW of cells, 111.229 mW of
SRAM view energy and 88.000 mW of the limits' macro power. From ``build/checks/power_split.rst``:

.. code-block:: text

   Run test=workload, mode func, corner TT, clk at 0.91 ns. Sign-off's power_mw is 226.035 mW, and the
   parts give it within 0.010 mW.
   Cells (first four rows)         26.805   11.9
   Macro views (next four rows)    111.229  49.2
   Limits' macro power (macro_mw)  88.000   38.9

Not checked
-----------

* No IR run was made at the chip's budget power, so the drop at 123.6 mW is bounded, not measured. Such a
  run would need macro views without the kit's clock energy, which the levels' configurations do not name.
* The specification's macro figure is taken to include the macros' leakage. If it does not, the budget
  grows by 0.129 mW a macro (3.6 mW for the unit).
* The workload and its activity are sign-off's, simulated without cell delays, so glitch power is left out
  of every figure.
* S12's cells were not simulated at 1.0 GHz. The 1.0 GHz figure of release 2.0 is scaled from the 0.91 ns
  run and is an estimate.
* The split was first run on the stored folders of S12 and S10 and on its two bad inputs.
