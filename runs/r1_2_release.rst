R1.2: release run
=================

Release 1.2 is cut from run S8, the clean build of commit ecbf0c8 that ``make -j2 signoff
SIGNOFF_ARGS=--record`` took from an empty build folder through every level of release 1.1, the fabric's
metal-only ECO (run record E1) and the top's GDS with it, to SIGNOFF PASS at ``riu_bank``,
``riu_fabric_eco`` and ``riu_top_eco``, with ``make checks`` and the scan shift on the final netlists
passing. On the same build, ``make views`` wrote the hand-off views, ``make view-vs-flat`` and
``make budgets-table`` timed the partition ports, ``signoff run signoff/LEVEL.toml --release`` ran at
each of the three levels into ``build/signoff_release/LEVEL``, and ``signoff run
signoff/riu_fabric_eco.toml --only drc --seed N`` ran with seeds 1 and 2. The release runs compare their
figures with the record that S8 wrote, so they ran after it, the partitions beside the top's sign-off run
and the top after it.

The rebuilt release 1.1 levels equal run S7: the final DEF of ``riu_bank``, ``riu_fabric`` and
``riu_top`` in S8 is byte for byte the one of S7.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS riu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_fabric_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS riu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make views`` wrote 19 files a level, 57 in all; the fabric's from the ECO'd layout and the top's with
the ECO'd fabric's views and GDS. ``make view-vs-flat`` compared the mode views with flat timing in every
mode (Hand-off views document). ``signoff/pending`` is empty.

Report excerpts
---------------

.. code-block:: text

   riu_fabric_eco
   figures: synth_cells=9171 die_area_um2=7632.5 cell_area_um2=2105.5 wire_length_um=1.2117e+05
     power_mw=62.668 setup_slack_ns=0.011159 hold_slack_ns=0.008695 timed_endpoints=22222
   PASS  frozen       16 of 16 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  drc          3 of 3 items passed, 936 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
           note: nets_rerouted = 28, with no bound
   PASS  faults       1 of 1 items passed, 36 s
   PASS  record       18 of 18 items passed, 0 s

   riu_bank
   figures: synth_cells=24249 die_area_um2=19520 power_mw=37.25 setup_slack_ns=0.019006
     hold_slack_ns=0.008326

.. code-block:: text

   riu_top_eco
   figures: synth_cells=4496 die_area_um2=1.5912e+05 power_mw=213.9 setup_slack_ns=0.012293
     hold_slack_ns=0.011035
   PASS  frozen       4 of 4 items passed, 31 s
   PASS  slack        54 of 54 items passed, 405 s
           note: timed by the project's Liberty views as given, not flat: riu_bank, riu_fabric
   PASS  ir           2 of 2 items passed, 887 s
   PASS  drc          3 of 3 items passed, 2663 s
           note: the deck ran on 327 of the die's 1632 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The fault of ``riu_fabric_eco`` (the ECO script without the clear term) is caught by ``equiv``: the next
state of both entries' data bit 3 differs from the synthesised patched RTL.

DRC of the ECO'd fabric
-----------------------

The deck runs on a draw of about 10 um windows. Over seeds 0 (the sign-off run of S8), 1 and 2 it checked
61 distinct windows of the fabric's 100, 36 in each draw, named by the centre of the small shapes in each
window file. The windows around all three spare groups that the ECO uses and along the column between
them (x about 20 um, y 85 um to 155 um) were in the draws. No draw found a marker beyond the rules that
stock blocks break too (36,637, 36,681 and 34,368 markers there, which the sign-off command does not
judge). The bank and the top's own layout are those of release 1.1, whose draws are in the release 1.1
record.

Not applicable
--------------

``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is compared with a rebuilt
one), ``levels`` at the partitions (no hardened block inside them), ``frozen`` and ``faults`` at the bank
(no ECO and no fault of its own). The released ``riu_fabric`` and ``riu_top`` were not signed off again;
their release 1.1 runs (S7, R1.1) stand, since their layouts are rebuilt unchanged.
