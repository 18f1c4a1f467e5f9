Release 1.1
===========

Release 1.1 is the commit that carries this record, and it supersedes release 1.0. Its figures come from
record 021's release run: ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` and then ``make handoff`` at the
same counts, in one pass, from a clean clone of commit 5f04a32. The commits between 5f04a32 and this one
change only the documents, the records, ``signoff/pending`` and ``runs/signoff.csv``, which the run wrote.
Later changes to the flow and the multiplier's final sum, judged on trials only, stand on branch
``closure-next`` (record 021, Trials after the run), and the release line keeps the run's versions of
those files.

Verdict
-------

The release run's sign-off, ``make signoff``'s workload configuration, ended as below. The clocks and Metal3
density rows of ``signoff/pending`` that it names no longer failed and are now removed, and the fanout item
is listed.

.. code-block:: text

   SIGNOFF FAIL cbc_chip-workload (not signed off): 23 passed; failed: drc, clocks, electrical; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` on the same tree, with its ``--out`` apart, read every check against the release
bars, where nothing may be open. Its drc and clocks items fail only on the release run's stale pending rows,
and its record check compares the run's figures with the ``runs/signoff.csv`` that the run wrote:

.. code-block:: text

   SIGNOFF FAIL cbc_chip-workload (not signed off): 24 passed; failed: routing, drc, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Both ran in the clean clone outside the project's checkout, where the lock check has no locked files to
compare, so it reads not applicable there. ``signoff lock`` in the checkout passes.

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
     - Not met. Setup on the multiplier's product, recovery from ``rst_n``, the test inputs' hold and the
       fanout of two clock buffers stay open (``signoff/pending``). The clocks check and DRC with the density
       deck pass.

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and cause. The project's clock report fails
on the test clock and in mbist at the slow corner. The design review lists C8 and C9 (the DPLL after a
half-turn step on a locked channel, and a three-sweep cycle at other DPLL gains) as open, with ``make
model-misses`` failing on both.
