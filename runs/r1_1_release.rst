R1.1: release run
=================

Release 1.1 is cut from run S7, the clean build of commit f001cb9 that ``make -j2 signoff
SIGNOFF_ARGS=--record`` took to SIGNOFF PASS at every level, with ``make checks`` and the scan shift on
the final netlists passing. On the same build, ``make views`` wrote the hand-off views of every level,
``signoff run signoff/LEVEL.toml --release`` ran at each level into ``build/signoff_release/LEVEL``, and
``signoff run signoff/LEVEL.toml --only drc --seed N`` ran with seeds 1 and 2 into
``build/signoff_drc/LEVEL_seedN``. The release runs compare their figures with the record that S7 wrote,
so they ran after it, the partitions beside the top's sign-off run and the top after it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS riu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` wrote 19 files a level, 57 in all, and ``make view-vs-flat`` compared the mode views with
flat timing in every mode (Hand-off views document). ``signoff/pending`` is empty.

Report excerpts
---------------

.. code-block:: text

   riu_bank
   figures: bench_increments_per_kcycle=2000 bench_poll_hit_cycles=11 bench_mbist_cycles=5153
     synth_cells=24249 die_area_um2=19520 power_mw=37.25 setup_slack_ns=0.019006 hold_slack_ns=0.008326
   PASS  drc          3 of 3 items passed, 1474 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others

   riu_fabric
   figures: synth_cells=9129 die_area_um2=7632.5 power_mw=62.665 setup_slack_ns=0.013024
     hold_slack_ns=0.008973
   PASS  drc          3 of 3 items passed, 743 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others

.. code-block:: text

   riu_top
   figures: synth_cells=4496 die_area_um2=1.5912e+05 power_mw=213.9 setup_slack_ns=0.011701
     hold_slack_ns=0.011035
   PASS  slack        54 of 54 items passed, 210 s
           note: timed by the project's Liberty views as given, not flat: riu_bank, riu_fabric
   PASS  ir           2 of 2 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1994 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

DRC on more windows
-------------------

The deck runs on a draw of the die's windows of about 10 um, at least 36 or a fifth of them. Seeds 1 and
2 draw others. The windows were counted from the window files of each run's ``drc`` folder, each named by
the centre of its small shapes on the run's window grid.

==============  =======  ======  ======  ======  ===============  ==========================
Level           Windows  Seed 0  Seed 1  Seed 2  Distinct in all  Markers beyond stock rules
==============  =======  ======  ======  ======  ===============  ==========================
``riu_bank``    208      42      42      42      84               none
``riu_fabric``  100      36      36      36      61               none
``riu_top``     1,632    327     327     327     637              none
==============  =======  ======  ======  ======  ===============  ==========================

Seed 0 is the draw of the sign-off run of S7. The draws overlap, because the draw favours the windows
that hold more wires. At the top, two windows of seed 1 fell on one name, so its draw counts 326 there and
the top's total may be one short. Each draw also reported the markers of the rules that stock blocks break
too (bank 30,234, 31,608 and 30,412; fabric 36,623, 36,675 and 34,362; top 304,756, 304,144 and 306,115),
which the sign-off command does not judge.

No run found a marker beyond the rules that stock blocks break too, so nothing was fixed. The windows
that no draw reached were not checked by the deck.

Not applicable
--------------

At every level: ``frozen`` (no ECO is frozen), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no rebuilt view is listed), ``faults`` (no project fault is listed); ``levels`` at the partitions, which
hold no hardened block.
