Release 1.2
===========

Release 1.2 is the commit that carries this record, and it supersedes release 1.1. Its figures come from
record 023's release run: ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` and then ``make handoff`` at the
same counts, in one pass, from a clean clone of commit c0ffd85. The commits between c0ffd85 and this one
change only the documents, the records, ``signoff/pending`` and ``runs/signoff.csv``, which the run wrote.
The trials that held the multiplier together during placement stand on branch
``trial/multiplier-cluster`` (record 023, Multiplier placement), and the release line does not carry them.

Verdict
-------

The release run's sign-off, ``make signoff``'s workload configuration, ended as below. The fanout row of
``signoff/pending`` that it names no longer failed and is now removed, so that the open items are the slack
and the top routing layer's ``tool:`` row.

.. code-block:: text

   SIGNOFF FAIL cbc_chip-workload (not signed off): 25 passed; failed: electrical; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` on the same tree, with its ``--out`` apart, read every check against the release
bars, where nothing may be open. Its electrical item fails only on the run's stale fanout row, its routing
item on the top layer's ``tool:`` row, and its slack item on the setup and removal misses. Its record check
compares the run's figures with the ``runs/signoff.csv`` that the run wrote, and passes:

.. code-block:: text

   SIGNOFF FAIL cbc_chip-workload (not signed off): 26 passed; failed: routing, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Both ran in the clean clone outside the project's checkout, where the lock check has no locked files to
compare, so it reads not applicable there. ``signoff run --only lock`` in the checkout passes.

Exit criteria
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Criterion
     - State
   * - The final-netlist scan simulation loads and unloads every chain with the four groups staggered
     - Met. ``make scan-sim`` passes on all eight chains, each with the lag of its group, and fails on its
       reset fault. ``make scan-check`` passes.
   * - Memory BIST passes on the final netlist
     - Met. Sign-off's gatesim runs ``test=mbist`` on the final netlist from three random power-up states
       and from all ones, and it passes.
   * - The same GDS passes sign-off in every mode
     - Not met. Setup in func and mbist (-0.84 ns, 51 endpoints) and removal from ``rst_n`` in shift and
       capture (-0.155 ns, 4 endpoints) stay open (``signoff/pending``). Recovery, the test inputs' hold,
       the electrical limits, the clocks check and DRC with the density deck pass.

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and cause. The project's clock report fails
on skew on the test clock and in mbist at the slow corner. The design review lists C8 and C9 (the DPLL after
a half-turn step on a locked channel, and a three-sweep cycle at other DPLL gains) as open, with ``make
model-misses`` failing on both. ``make handoff`` passed every view check and its failing cases, and the
pinout is unchanged. The integration notes' pin timing tables are still record 021's.
