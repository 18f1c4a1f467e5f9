Operand selects, phase accumulator and far-register join: the run of commit c39396d
===================================================================================

This record holds the clean-clone run of commit c39396d, built with ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8`` in one pass. Against record 025 it changes two RTL units and one flow step, each at a
cause that record 025's sign-off showed. The clock slew now passes, but setup falls to -0.97 ns on a new
path into the register file, one register output breaks the capacitance limit, and the project's clock
report fails on skew. Record 028 is the run of the fixes that follow from it.

Changes
-------

Commit e2a9d78 takes the multiplier's operand selects from flag registers of the engine's own, set a
cycle ahead from the slot offset, and registers the piston enable that zeroes the piston operand a cycle
ahead as well (loop chapter, multiplier paragraph). Record 025's digit registers missed by 0.23 ns behind
the enable's slot decode, and record 026's multiplicand by 1.05 ns behind ``at[2]``. The same commit sums
each phasemeter's 24-bit phase accumulator in two 12-bit halves with a carry select, since record 025's
accumulator took 6.1 ns against a capture clock 0.24 ns early.

The bench and coverage pass on the change. Four copies of the RTL each fail the bench: the enable without
its ``valid_b`` term, the enable without its ``locked_mask`` term, the piston select set at offset 5 only,
and the accumulator's carry select stuck at the first upper sum.

Commit c39396d moves a register that stands more than 200 um from its leaf buffer to the nearest leaf
buffer of the same tree and level within 200 um that drives fewer than eight loads, before any clone is
made (specification, clock tree). On record 025's placement 29 registers joined and the clones fell from
33 to 19, and all six registers of the clone that broke the slew limit joined leaves of the SPI tree
beside them. A global route of that trial read -0.83 ns of setup against record 025's -1.45 ns.

.. code-block:: text

   clock tree: 36 far registers joined a nearer leaf of their own tree and level
   clock tree: 15 far register groups on a clone of their leaf buffer, 0 left where the parent drives eight

Global route and ECO stage
--------------------------

The global-route repair ended at -3.06 ns on 181 endpoints. The worst paths ran through gates on long
nets with slow edges, which the repair there reads on their Steiner trees: a ``sg13g2_nand2_2`` on
0.58 pF with a 2.9 ns edge into ``locked_mask[26]``, and the engine's ``engine_host_done`` flop on 0.46 pF
into the register file's ``read_data``. The ECO stage's electrical repair mended the first.

.. code-block:: text

   eco slack: before slow setup -3.023 ns, hold 0.257 ns, recovery 0.947 ns, removal 0.684 ns
   eco slack: after slow setup -1.717 ns, hold -0.161 ns, recovery 1.126 ns, removal 0.681 ns
   eco slack: after slow setup -1.635 ns, hold -0.158 ns, recovery 1.132 ns, removal 0.682 ns
   eco slack: setup slow setup -0.550 ns, hold -0.158 ns, recovery 1.132 ns, removal 0.682 ns
   eco: 13 resized cells moved more than 20 um given back their cell and place
   eco slack: after slow setup -0.974 ns, hold 0.249 ns, recovery 1.134 ns, removal 0.682 ns

Sign-off
--------

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_regs.monitor_channel[2]$_DFFE_PN0P_/Q 337.1 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.97365 ns (at least 0), u_core.u_engine.engine_host_done$_DFF_PN0_/Q to u_core.u_regs.read_data[12]$_DFFE_PN0P_/D; 99 of 17147 endpoints miss, by 18.44 ns in all
   fail pending/slew/*: nothing fails under the pending row cbc_chip:clocks:slew/*: remove the row
   SIGNOFF FAIL cbc_chip-workload (not signed off): 24 passed; failed: clocks, electrical; open: routing, slack

The clock slew passes in every mode (worst 132 ps at the typical corner), and the clocks check fails only
because the pending row for it is no longer needed. The worst setup path runs from ``engine_host_done``,
whose flop drives 0.44 pF with a 1.4 ns edge, through the register file's read multiplexer, in which two
``sg13g2_a21oi_2`` drive 0.30 pF with 2.0 ns edges. The ECO stage's sizing took the path from -1.72 to
-0.97 ns and has no larger cell for those gates. The next paths are the multiplier's partial sum
(-0.68 ns) and its product (-0.67 ns). No phasemeter accumulator and no Booth digit register misses.

The capacitance miss is a register file output into the engine's trace compare. Each ECO pass's
electrical repair changed its net, read it within the limit on its Steiner tree, and so left it out of
the buffers that the stage puts at the driver of a net still over, while the router took the net the
same long way again.

The project's clock report fails in func, shift, capture and mbist at the slow corner with 0.684 ns of
skew against 0.6 ns (insertion 2.97 ns). The seven latest registers are the multiplier's product flops at
2.97 ns, 0.21 ns after the next, on one leaf buffer 430 um from its parent. The fast corner passes
(0.44 ns).

The other checks pass: DRC with the density deck, LVS, antennas, equivalence, crossings, power and IR
(109.0 mW and 0.70% in the full-lock workload, 21.3 mW and 0.11% in shift, 111.4 mW and 0.72% in BIST),
the bench, coverage (99.5% of lines, 98.2% of branches), mutants (28 of 30 and 18 of 20), gatesim on both
netlists, port skew (0.42 ns), the scan chain check (0.51%), scan simulation, hold area (3.36%), signal
layers (0 of 50,690) and the final four-state reset simulation.

ECO trials on this run's database
---------------------------------

Both trials repeat the third ECO pass on the second pass's database, with four threads.

A sizing that runs again after the cells given back, with those cells held, took three rounds (13, 1 and
0 cells given back) and ended at -1.015 ns once routed, against -0.974 ns. The cells given back are not
what the routed result loses, so the step was not kept.

A last pass that also buffers every net over its limit on its own extraction before the repair put four
buffers at drivers in place of two, and ended with no capacitance miss and setup at -0.967 ns. That rule
is commit faea5c2. Its first form, commit 3d1922a, took only the nets still over after the repair,
whatever the repair had changed, and buffered the same two nets as before.

.. list-table:: Record 025 against this run, slow corner unless stated
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 025
     - Record 027
   * - Far-register clones (joined registers)
     - 33 (none)
     - 15 (36)
   * - Setup after the global-route repair (ns), endpoints
     - -1.449, 165
     - -3.064, 181
   * - After the ECO stage, setup (ns)
     - -0.236
     - -0.974
   * - Setup at sign-off, func (endpoints)
     - -0.24 ns (8)
     - -0.97 ns (99)
   * - Clock slew, typical
     - 251 ps on 6 pins
     - passes (132 ps)
   * - Capacitance
     - passes
     - 337 fF on 1 pin (limit 300)
   * - Clock report, slow (insertion and skew)
     - 2.82 and 0.48 ns, test clock 0.57 ns
     - 2.97 and 0.68 ns in every mode
   * - Port skew
     - 0.39 ns
     - 0.42 ns

.. image:: routed-027.png
   :width: 320
   :alt: routed cbc_chip of commit c39396d

Not run or not checked
----------------------

``make handoff`` ran on the tree and passed. ``signoff run --release`` was started on it and stopped to
free cores for record 028's run. Nothing of this run goes into the integration notes or
``runs/signoff.csv``.
