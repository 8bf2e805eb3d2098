Runs S9 and S10: the fabric laid out again
==========================================

Release 1.3 folds the ECO of release 1.2 into the RTL, derives the fabric's budgets from the top's side and
lays out the fabric and the top again (Partition budgets, "Fabric budgets from the top's side"). We judged
each step on a working build, where a layout of the fabric takes under a minute and one of the top about
five, and then built the release from clean checkouts: run S9 at commit 528915c and run S10 at commit
51a3e22. The bank's layout is that of release 1.1 in every build here, byte for byte in its final DEF.

Layout trials
-------------

The flow's figures after routing, with its own extraction and the flow constraints, in ps:

=====  ============================================  ==========  ==========  ==============  ==========
Trial  Change                                        Fabric      Fabric      Top             Top
                                                     setup SS    hold FF     setup SS        hold FF
=====  ============================================  ==========  ==========  ==============  ==========
L1     folded RTL, new fabric budgets, link input    +6.2        +8.0        -151.1 at       stopped
       stubs held                                                            global route
L2     fabric pins from release 1.1's abstract       +7.7        +7.1        +13.7           +7.7
L3     hold repair keeps the setup margin (C1)       +11.3       +9.0        +29.3           +11.3
=====  ============================================  ==========  ==========  ==============  ==========

**L1.** The fabric routed, but the top stopped at global route with -151.1 ps on
``u_release_id_station.q[18]`` to ``u_fabric/release_id[18]``. The top's repair had reached -19.4 ps by
sizing and was taken back by the router as costing hold slack: the top's tree had changed, the delay cells
in front of the banks now left ``u_bank0`` +7.3 ps at SS and -8.6 ps at FF, and hold from the banks'
responses into ``u_merge`` was -6.3 ps. The same top with the link input stubs free gave the same figures,
so the stubs were not the cause. The fabric's pins were: with the new netlist the pin placer had moved
them, ``bank_error[0]`` by 1.92 um among them, which moved the top's stubs, placement and tree. The
fabric's latency at its clock pin was within 0.7 ps of release 1.1's.

**L2.** The fabric's floorplan places every pin from a table of release 1.1's final abstract
(``flow/riu_fabric/pins.tsv``), and ``make check-abstract`` then finds the new abstract equal to release
1.1's in outline and in all 1,078 pins and 1,190 pin shapes. The top routed with its clock balanced within
4.3 ps at SS and 5.1 ps at FF.

**L3.** Run C1 found the hold repair of the tree stage spending a path's setup slack down to zero. With
the setup margin kept at the fabric and the top, ``fab_out_ready`` to ``u_egress.u_buffer.staged[0]``, at
620 ps of input delay now, leads the fabric at +11.3 ps, and the top gained 15.6 ps. ``make
budgets-table`` on this build, with the sign-off command's parasitics of the fabric and the top from runs
of ``--only parasitics``, gave every margin of every fabric group at 0 or more (worst late +9.5 ps on
``fab_*``, worst early +15.2 ps on ``scan_in/out`` in shift at FF) and every bank margin at +16.2 ps or
more. The full fabric sign-off of this build passed all but ``drc``.

DRC markers
-----------

The sign-off deck of the L3 fabric found one ``V0.M1.AUX.3`` marker (V0 not the width of M1) at
(27.94, 114.07) um, on the cell ``hold4508``: the router had laid an M1 stub of ``net4508`` from 114.057
to 114.093 um over the cell's pin to reach it, which widened M1 over the cell's V0. The router sees no V0,
since the cells' abstracts have none, so its own check finds nothing there. The ECO stage now has a round
that takes each marker listed for the level (``flow/LEVEL/drc_markers.tsv``), destroys the wires of the
signal nets of the cells within 0.5 um and routes them again, as a trial that is taken back if it adds a
router marker or loses slack. The first marker's round rerouted 37 nets, and the stub went, with setup
11.3 to 11.2 ps.

Run S9 built commit 528915c from an empty folder. Beside it we ran the fabric's sign-off DRC with seeds 1
to 11, each a draw of 36 of the die's 100 windows, on the working build of the same layout. Seeds 1, 6
and 9 found a second marker of the same kind at (14.88, 164.83) um, the M1 stub of ``_03899_`` from
164.781 to 164.853 um, and the other eight seeds found none. Both markers in one trial rerouted 75 nets
and gave three router markers, so the round was taken back; each marker is now a trial of its own, and
both are kept (37 and 38 nets, no router marker, setup 11.2 ps). Seeds 0, 1, 6 and 9 on that layout pass.
Run S10 built it, commit 51a3e22, from an empty folder.

Of the fabric's 336 M1 stubs in the L3 layout, these two lay over a V0 in the windows that the draws
covered. The other stubs were not checked one by one, and the windows that no draw took were not checked
by the deck.

Runs S9 and S10
---------------

Both runs are ``make -j2 signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder.
Sign-off slack in ps:

===========  ==================  ==================  ==================
Level        S8 (release 1.2)    S9 (528915c)        S10 (51a3e22)
             setup / hold        setup / hold        setup / hold
===========  ==================  ==================  ==================
riu_bank     +19.0 / +8.3        +19.0 / +8.3        +19.0 / +8.3
riu_fabric   +11.2 / +8.7 [1]_   +18.6 / +8.3        +15.7 / +8.3
riu_top      +12.3 / +11.0 [1]_  +30.8 / +11.5       +25.9 / +11.7
===========  ==================  ==================  ==================

.. [1] ``riu_fabric_eco`` and ``riu_top_eco``.

S9 passed at every level, and S10 too, with ``make checks`` and the scan shift through all 120 chains. The
second marker's round cost the fabric 2.9 ps of sign-off setup slack and the top 4.9 ps, through the
fabric's timing view, between S9 and S10. In S10 the fabric's final netlist holds all 98 spare cells in
their 7 groups, and no spare cell's output drives a load. The fabric's worst setup path is
``fab_out_ready`` into the egress buffer, and the top's flat timing is +22.1 ps of setup and +8.3 ps of
hold at worst.
