R1.0: release run
=================

Release 1.0 is cut from run S5, the clean build of commit 362b6ef that ``make -j2 signoff`` took to
SIGNOFF PASS at every level. On the same build, ``make views`` wrote the hand-off views of every level
(39 files, ``doc/handoff.rst``), and ``signoff run signoff/LEVEL.toml --release`` ran at each level into
``build/signoff_release/LEVEL``, the partitions side by side and the top beside them, with the
partitions' own S5 reports for the top's ``levels`` check. A release run holds the same checks to the
release bars and allows nothing on the pending list, which is empty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS riu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Report excerpts
---------------

.. code-block:: text

   riu_bank
   figures: bench_increments_per_kcycle=2000 bench_poll_hit_cycles=11 bench_mbist_cycles=5153
     synth_cells=24284 die_area_um2=19573 power_mw=37.348 setup_slack_ns=0.014268 hold_slack_ns=0.010195
   PASS  drc          3 of 3 items passed, 1288 s
           note: the deck ran on 42 of the die's 208 windows; --seed draws others

   riu_fabric
   figures: synth_cells=9129 die_area_um2=7632.5 power_mw=62.708 setup_slack_ns=0.021053
     hold_slack_ns=0.007898

.. code-block:: text

   riu_top
   figures: synth_cells=4496 die_area_um2=1.5912e+05 power_mw=214.47 setup_slack_ns=0.036833
     hold_slack_ns=0.001466 timed_endpoints=21431 exceptions=10
   PASS  electrical   19 of 19 items passed, 332 s
   PASS  slack        54 of 54 items passed, 332 s
           note: timed by the project's Liberty views as given, not flat: riu_bank, riu_fabric
   PASS  ir           2 of 2 items passed, 891 s
           note: static, with ideal supplies: VDD over its 46 pin shapes on M9; VSS over its 47 pin shapes on M9
   PASS  drc          3 of 3 items passed, 3076 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The DRC deck ran on a sample of windows at every level (42 of 208 in the bank, 327 of 1,632 at the top),
as the sign-off command does for dies of this size; the other windows were not checked in this run. The
top's hold slack of +1.5 ps at FF, on ``fab_out_ready`` into the fabric, is the margin left.

Not applicable at every level: ``frozen`` (no ECO is frozen), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no rebuilt view is listed), ``faults`` (no project fault is listed); ``levels`` at
the partitions, which hold no hardened block.
