A far-register clone for each group: the run of commit 4b49297
==============================================================

This record holds the clean-clone run of commit 4b49297, built with ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=8`` in one pass beside record 025's sign-off. It differs from record 025's commit only in the
clock tree post step, which gave each group of far registers a clone of its own. Synthesis and placement
are the same as record 025's. The clock slew passed, but the test clock's port skew and the removal from
``rst_n`` failed on the SPI front end's registers, setup fell to -1.05 ns, and commit 8d77a7c reverts the
step.

Cause and change
----------------

Record 025's clock slew misses were six registers on one far-register clone, four SPI registers and two
others 600 um south of them, with the clone at their centre on 0.36 pF. Commit 4b49297 groups the far
registers of a leaf within 200 um of each group's first register and gives each group a clone at its centre,
as far as the parent's fanout of eight allows:

.. code-block:: text

   clock tree: 39 far register groups on a clone of their leaf buffer, 0 leaves left where the parent drives eight, 0 groups left for want of room

Record 025 had 33 clones on the same placement.

Global route
------------

Each new clone stands by its registers, so its input hangs on a long wire from the parent buffer. On the
path to the latest SPI registers, read at global route with test mode's selects, the leaf buffer drove
0.46 pF with a clone's input on it, the clone took 0.47 ns for two registers, and two upper buffers of the
SPI tree drove 0.44 pF each in 0.67 ns and 0.51 ns. The test-mode balance ended with the SPI front end's
registers 0.67 ns past its target:

.. code-block:: text

   clock balance: clk_core slow target 2.947 ns from 7938 registers, 53 chains of 56 buffers
   clock balance: clk_core slow registers 7938 min 2.574 median 2.822 p95 2.895 max 3.621 ns

The global-route repair left -4.48 ns on 228 endpoints. The worst paths ran through gates that drove long
nets with multi-nanosecond edges, a ``sg13g2_o21ai_1`` on 0.52 pF into the register file's window select
and a ``sg13g2_a21oi_2`` on 0.50 pF into the multiplier's operand, which the ECO stage's electrical repair
mends.

ECO stage
---------

.. code-block:: text

   eco slack: before slow setup -5.102 ns, hold 0.207 ns, recovery 0.878 ns, removal 0.755 ns
   eco slack: after slow setup -0.738 ns, hold -0.262 ns, recovery 0.857 ns, removal 0.780 ns
   eco slack: after slow setup -0.918 ns, hold -0.262 ns, recovery 0.875 ns, removal 0.776 ns
   eco slack: after slow setup -1.055 ns, hold 0.214 ns, recovery 0.880 ns, removal 0.775 ns

The third pass's sizing read -0.413 ns before its route and lost 0.64 ns in it.

Sign-off
--------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.0549 ns (at least 0), u_core.u_engine.at[2]$_DFF_PN0_/Q to u_core.u_multiplier.multiplicand_inverted[7]$_DFF_PN0_/D; 88 of 17128 endpoints miss, by 24.82 ns in all
   fail removal/shift/fast_1p32V_m40C: -0.10327 ns (at least 0), rst_n to u_core.u_spi.shift_register[41]$_DFFE_PN0P_/RESET_B; 6 of 6648 endpoints miss, by 0.4566 ns in all
   fail port_skew/shift/slow_1p08V_125C/clk_test: 0.88372 ns (at most 0.75), u_core.u_spi.shift_register[41]$_DFFE_PN0P_/CLK at 3.485, mean 2.601; 14 of 6649 port registers over
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_spi.host_write_data[22]$_DFFE_PN0P_/Q 308.3 fF (at most 300)
   SIGNOFF FAIL cbc_chip-workload (not signed off): 24 passed; failed: clocks, electrical; open: routing, slack

DRC, LVS, antennas, equivalence, crossings, power and IR, the bench, coverage, mutants and gatesim pass.
The clock slew passes in every mode, and one SPI register's output drives 308 fF against 300 fF. The test clock reaches the SPI front end's port registers up to
0.88 ns after its mean, and those registers miss removal from ``rst_n`` in shift and capture. The worst
setup path is the engine's slot flag ``at[2]`` into the multiplier's first operand, through six buffers
and 3.1 ns, the same kind of select fanout that record 025's CORDIC change took off ``at[1]``. Capture and
launch clocks differ there by 0.37 ns.

.. list-table:: Record 025 against this run, slow corner unless stated
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 025
     - Record 026
   * - Far-register clones
     - 33
     - 39
   * - Setup after the global-route repair (ns), endpoints
     - -1.449, 165
     - -4.478, 228
   * - After the ECO stage, setup (ns)
     - -0.236
     - -1.055
   * - Setup at sign-off, func (endpoints)
     - -0.24 ns (8)
     - -1.05 ns (88)
   * - Removal, shift and capture, fast
     - met
     - -0.10 ns (6, SPI front end)
   * - Clock slew, typical
     - 251 ps on 6 pins
     - passes
   * - Port skew on the test clock
     - passes
     - 0.88 ns on 14 registers (limit 0.75)
   * - Clock report, shift and capture, slow (insertion and skew)
     - 2.82 and 0.57 ns
     - 3.49 and 1.20 ns
   * - Clock report, func and mbist, slow
     - 2.82 and 0.48 ns
     - 2.88 and 0.55 ns

Decision
--------

The grouping mends the slew at the registers and moves the long wire above the clones, where the SPI tree
has no slack on the test clock. Commit 8d77a7c restores one clone per leaf buffer, so the flow is record
025's again, and the clock slew miss stays open in ``signoff/pending``. A fix needs the clone's input
buffered along its wire, or the SPI registers kept together.

Not run or not checked
----------------------

The project's checks ran after the sign-off. The clock report fails on the test clock, 1.20 ns of skew at
the slow corner and 0.79 ns at the fast one, with the SPI front end's registers the latest at 3.49 ns, and
passes in func mode and mbist. The scan chain check, scan simulation, hold area (3.49%), signal layers and
the final four-state reset simulation pass. ``make handoff`` was started after the sign-off and stopped
once the step was reverted, ``signoff run --release`` was not run on this tree, and nothing of it goes
into the integration notes.
