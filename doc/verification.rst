Verification
============

The unit is verified at the top level by one self-checking testbench, written from the Interface
specification, with a transaction-level reference model as its scoreboard. The router and the four cache
slices are models of the bench. The partitions are tested where they stand, so the sign-off
configurations of the bank and the fabric run the same bench with their instance named.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - figure
   * - ``test=workload``
     - random increments over all banks and a consecutive-counter stream, both at two requests a cycle on
       held lines; gives the activity for power
     - ``increments_per_kcycle`` 2000
   * - ``test=latency``
     - a poll that hits at every bank, in both slots and at both read-slot parities, on an idle unit
     - ``poll_hit_cycles`` 11
   * - ``test=mbist``
     - a run from reset with the result read back, no credit during the run, polls after it miss
     - ``mbist_cycles`` 5153
   * - ``test=stuck``
     - 28 runs, each with one stuck bit in one macro's model, which must set exactly that result bit
     - 28 of 28
   * - ``test=ordering``
     - review cases R1 and R5, increments to one counter, one word and one line, model case R1
     -
   * - ``test=pending``
     - review case R3 swept over the release, every write id, model cases R3 and early free
     -
   * - ``test=eviction``
     - review case R2, dirty victims, model case R2
     -
   * - ``test=reset``
     - resets of the minimum length in mid-traffic, partners that keep credits or hold an acknowledge across
       the reset, the first access after reset, a reset during MBIST
     -
   * - ``test=config``
     - every register, error counters and their clear, unknown opcodes and registers, traffic mixed in
     -
   * - ``test=backpressure``
     - ``fab_out_ready`` low for up to 60 cycles, link credits withheld
     -
   * - ``test=random``
     - seeds 1 and 2, every opcode at random, checked against the reference model
     -

The twelve runs take about 6 s together in the simulator that sign-off uses, and about 14 s in the
four-state simulator. Figures are from sign-off's bench check at commit c434c33 and later.

Coverage and mutants
--------------------

Sign-off's coverage check passes at the top (lines and branches at 90% or more). Its mutant check passes
with 28 of 30 drawn mutants caught and 20 of 20 in control logic (run at the top with ``--only
bench,mutants``). Two mutants survive, and we found no test at the ports that can see them with
stuck-bit memory models:

- ``bist_invert`` inverted in the fabric's background term. The same term feeds the write data and the
  expected data of all eight fabric macros, so writes and compares stay consistent. The backgrounds turn
  into stripes, and March C- still writes and reads every cell at both values, so every stuck bit is still
  found. A fault between neighbouring bits would show it, and the models have none.
- The test write enable of ``u_bank1.u_data_ram3`` stuck at 1. The array then also writes during each test
  read, with the value that the read expects, so a good word is rewritten with its own contents. A
  read-disturb or write-through fault would show it, and the models have none.

Outputs of both mutated designs were recorded in every cycle of the mbist, stuck and reset runs and were
identical to those of the design, and 56 further stuck bits in the affected macros were found with and
without each mutant.

Own checks
----------

The project's own scripts cover what sign-off does not measure: a four-state simulation in which no
control output is unknown after reset, SRAM path slack at SS, flat timing across the levels, the IR-drop
split and the SLVT share (``make checks``). Each was seen to fail on a bad input kept under
``tests/cases/checks``. The protocol and pipeline models run outside CI (``make model``).

Weaknesses
----------

- The bench cannot see release timing inside a bank. The R3 sweep is placed from the page writes seen on
  the cache port, and an increment that did not wait is caught only through the order of its response.
- The specification gives only a lower bound from an acknowledge to the response of an increment that
  waited on it, so the early-free case checks that no younger write holds an increment, not a time.
- Error counters are read only while the unit is quiet, and saturation is checked only in the reference
  model's self-test.
- Latency is measured only on an idle unit.
- The slice models lend 4 credits, so the cache port's limit of 63 credits is not exercised.
- What the test drives on the data inputs during a test read is not specified. The second survivor
  depends on it.
- The bank's internal checks (every wait-set bit names a valid entry, every release names a valid entry)
  are assertions in the RTL. The bench sees them only through their effects.
