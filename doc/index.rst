Fergus-RIU documents
====================

The documents of the unit are:

* Fergus-RIU specification: the design, its floorplan and clocking, and the
  derivation of its sizes and budgets.
* Interface: what is seen at the top ports and in the configuration
  registers, with the ordering rules, enough to verify the unit from.
* Integration notes: what the chip must provide around the unit.
* Partition budgets: the budgets of the bank and fabric partitions by
  interface, their derivation, the bank's port slack in all four placements
  and the fabric's port slack in the top.
* Design review: the faults found in the plan, their fixes, the changes made
  since the plan and the runs that cover them.
* Verification: the testbench runs, coverage and mutants, the project's own
  checks and the known weaknesses.
* Protocol and pipeline models: what the two models hold and check, what
  they leave out, their results and the directed tests taken from them.
* MBIST connection map: the controller's sequence, the macros, their result
  bits and their compare registers, written from the final netlists.
* Scan chain map: the ports, length and ends of every scan chain at every
  level, written from the final netlists and DEF files.
* Hand-off views: the views of every level, how they are built and checked,
  and the partitions' timing views against flat timing.
* `Releases <releases.rst>`__: every release from 1.0 to 2.1, its build
  commit and runs, what it changed against the one before and how to build it,
  and the RTL freeze.
