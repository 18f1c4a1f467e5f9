Carry-select product, the CORDIC's start flag and the test-clock balance: the release run
=========================================================================================

This record holds the release run of commit d23dc8f, a clean clone built with ``make signoff
FLOW_THREADS=8 SIGNOFF_THREADS=8`` in one pass, and two ECO trials on its routed database. Against record
023 it changes two RTL units and three flow steps, each at a cause that record 023's sign-off showed. Setup
moves from -0.84 ns on 51 endpoints to -0.24 ns on 8, removal and the clock report pass in every mode, and
a new clock slew miss on six SPI registers follows from a far-register clone. Record 026 tried a fix for it
that the flow did not keep.

Product stage and the CORDIC's start
------------------------------------

Record 023's worst path ran from the partial-sum registers through 33 cells of the product's carry chain
into ``product[34]``, 7.0 ns of logic at the slow corner. Commit 9ad9d3f sums the product in two 18-bit
halves and forms the upper half for both carries out of the lower one, so that no carry runs over more than
18 bits in the cycle. The latency stays at two edges, and ``make multiplier`` passes its 20,000 products. A
copy of the bench with the carry select stuck at 0 fails on its first vector.

The next 30 misses ran from the engine's slot flag ``at[1]`` to the CORDIC's ``x``, ``y`` and step
registers. The flag also drives the stage gate of offset 1 and the residual select, and its net reached the
CORDIC's load selects through ten buffers and 6.0 ns. The CORDIC now starts from a flag register of its own
that holds the inverse of ``at[1]``, since synthesis merges equal registers.

In this run the product's registers still miss at global route, by 0.22 ns on ``product[35]``, whose path
from ``partial_carry[1]`` passes 33 cells, so synthesis did not keep the select at the end of the chain.
They pass once extracted, and no CORDIC register misses at sign-off.

Test-clock skew
---------------

The clock report of record 023 read 0.87 ns of skew on the test clock and 0.83 ns in mbist at the slow
corner. Read on that run's final database, the latest registers were the SPI front end's (3.28 ns) and
trace port B's read data (3.24 ns), and the earliest the trace metric macro's port B clock pin (2.41 ns)
and four DAC lane registers (2.47 ns), every one of them behind a domain multiplexer. The multiplexers'
``sg13g2_mux2_2`` drove the wire to the tree builder's root buffer, placed at the registers' centre, in
0.62 ns for the SPI and 0.58 ns for port B of the trace phase macro. The balance after global route aimed
only at the func mode's registers.

Commit 9ad9d3f moves the root buffers of the SPI and both port B trees next to their multiplexer, as the
gates' root buffers already stand, and balances once more after the func pass with ``test_mode`` high and
the port B selects on the group clock. That pass walks through each multiplexer's group-clock input, where
a chain delays only the test clock:

.. code-block:: text

   clock balance: clk_core slow registers 7431 min 2.579 median 2.857 p95 2.935 max 2.986 ns
   clock balance: clk_core slow registers 7938 min 2.273 median 2.854 p95 2.936 max 3.535 ns
   clock balance: clk_core slow target 2.981 ns from 7938 registers, 56 chains of 59 buffers
   clock balance: clk_core slow target 2.981 ns from 7938 registers, 22 chains of 25 buffers
   clock balance: clk_core slow target 2.981 ns from 7938 registers, 15 chains of 15 buffers
   clock balance: clk_core slow registers 7938 min 2.582 median 2.862 p95 2.936 max 3.000 ns

The first line is the func pass's result and the others the test-mode pass. The clock report of the routed
design passes in every mode at both corners:

.. code-block:: text

   clock report: func slow clk_core sinks 7431 (93 lockup latches at the rising edge) insertion 2.820 ns (limit 3.5) skew 0.478 ns (limit 0.6) PASS
   clock report: shift slow clk_test sinks 7979 (95 lockup latches at the rising edge) insertion 2.820 ns (limit 3.5) skew 0.573 ns (limit 0.6) PASS
   clock report: mbist slow clk_core sinks 7540 (94 lockup latches at the rising edge) insertion 2.820 ns (limit 3.5) skew 0.478 ns (limit 0.6) PASS
   clock report: shift fast clk_test sinks 7979 (95 lockup latches at the rising edge) insertion 1.343 ns (limit 3.5) skew 0.364 ns (limit 0.6) PASS

Capture reads as shift, and func and mbist at the fast corner 1.343 ns and 0.310 ns. The test clock keeps
0.03 ns of the skew limit, which leaves the test-mode balance little room for the estimate's error on the
SPI tree's long nets (see Not run or not checked).

Reset branches
--------------

Record 023 missed removal by 0.155 ns on the DAC FIFO's reset synchronizers, which the repair before
detailed routing had read at 0.1 ns or more on the global-route estimate. Commit 9ad9d3f repairs each
reset branch to 0.35 ns:

.. code-block:: text

   test hold: 1 delay cells on rst_n, removal -1.768 ns, functional bound 1.859 ns before and 0.782 ns after
   test hold: 302 delay cells on reset branches, 4 branches held by the functional bound, removal -0.265 ns

Removal and recovery pass in every mode at sign-off. The four held branches are the ADC and core
synchronizers', which the estimate reads well short of removal and sign-off passes, as in record 023.

ECO stage
---------

.. code-block:: text

   eco slack: before slow setup -1.606 ns, hold 0.225 ns, recovery 0.864 ns, removal 0.872 ns
   eco slack: after slow setup -0.368 ns, hold -0.196 ns, recovery 0.882 ns, removal 0.866 ns
   eco slack: after slow setup -0.733 ns, hold -0.199 ns, recovery 0.879 ns, removal 0.737 ns
   eco slack: after slow setup -0.236 ns, hold 0.223 ns, recovery 0.880 ns, removal 0.737 ns

The second pass, which repairs only the electrical limits on the first one's extraction, lost 0.37 ns of
setup on rerouted nets, and the third pass's sizing won it back.

Sign-off
--------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.23619 ns (at least 0), u_core.u_cluster_west.g_channel[8].g_built.u_phasemeter.word[1]$_DFF_PN0_/Q to u_core.u_cluster_west.g_channel[8].g_built.u_phasemeter.phase[23]$_DFF_PN0_/D; 8 of 17131 endpoints miss, by 0.8909 ns in all
   fail slew/func/typ_1p20V_25C: 251.45 ps (at most 150), u_core.u_spi.request_data[22]$_DFFE_PN0P_/CLK; 6 of 7969 pins over
   SIGNOFF FAIL cbc_chip-workload (not signed off): 25 passed; failed: clocks; open: routing, slack

The eight setup misses are a phasemeter's phase accumulator in the west cluster, whose capture clock
arrives 0.24 ns before its launch clock, and the multiplier's Booth digit and operand registers from the
engine's slot count and slot flags (up to -0.23 ns). The same endpoints miss in mbist.

The clock slew misses are the six registers on one far-register clone. The clone served four SPI registers
at y = 1,621 to 1,644 um and two others at y = 1,016 to 1,028 um from its place at their centre, on 0.36 pF,
and gave 0.25 ns of clock slew at the typical corner against 0.15 ns. Commit 4b49297 gave far registers
more than 200 um from each other a clone each, 39 groups in place of 33 on this run's placement. Record 026
is its run, after which it was reverted.

The other checks of the run pass: DRC with the density deck, LVS, antennas, equivalence, crossings, the
electrical limits, power and IR in all three workloads, the bench, coverage (99.5% of lines, 98.2% of
branches), mutants (28 of 30 and 18 of 20) and gatesim on both netlists. The project's scan chain check
(groups 1,963 to 1,971 flops, 0.41%), scan simulation, hold area (3.46%), signal layers (0 of 51,472
signal nets above Metal5) and final four-state reset simulation (1,357 samples, none unknown) pass, and
each of their failing cases fails.

ECO trials
----------

Two more ECO passes ran on the third pass's database in copies of the build, with 4 threads each, and
neither went into the flow:

.. code-block:: text

   eco slack: after slow setup -0.236 ns, hold 0.223 ns, recovery 0.879 ns, removal 0.737 ns
   eco slack: after slow setup -0.242 ns, hold 0.223 ns, recovery 0.877 ns, removal 0.737 ns

The first repeats the third pass, sizing the worst fifth of the failing endpoints, and sized nothing more.
The second also swaps pins over all failing endpoints (``-sequence "sizeup,swap" -repair_tns 100``). It
read -0.200 ns before its route and -0.242 ns after it. Sizing and pin swaps are spent on these paths.

Figures
-------

.. list-table:: Global route and extraction, slow corner
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 023
     - Record 025
   * - Core clock's balance target (ns)
     - 3.172
     - 2.981
   * - Setup after the global-route repair (ns), endpoints
     - -1.420, 400
     - -1.449, 165
   * - Extracted before the ECO stage, setup (ns)
     - -2.301
     - -1.606
   * - After the ECO stage, setup and recovery (ns)
     - -0.835 and +0.754
     - -0.236 and +0.880

The worst path at global route is now a lockup latch's ``sg13g2_dllrq_1`` driving 0.47 pF to the next
chain's first scan input, which the ECO stage's electrical repair mends, as it mends a ``sg13g2_o21ai_1``
on 0.31 pF in the register file's read path (-1.19 ns there).

.. list-table:: Sign-off and the project's checks
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 023
     - Record 025
   * - Setup, func and mbist, slow (endpoints)
     - -0.84 ns (51), product, CORDIC, read data
     - -0.24 ns (8), a phase accumulator, multiplier operands
   * - Recovery and removal
     - recovery met, removal -0.155 ns (4, shift and capture, fast)
     - met
   * - Clock slew, typical
     - passes
     - 251 ps on 6 pins (limit 150)
   * - Clock report, func, slow (insertion and skew)
     - 3.07 and 0.54 ns
     - 2.82 and 0.48 ns
   * - Clock report, shift and capture, slow
     - 3.28 and 0.87 ns
     - 2.82 and 0.57 ns
   * - Clock report, mbist, slow
     - 3.24 and 0.83 ns
     - 2.82 and 0.48 ns
   * - Port skew
     - 0.46 ns
     - 0.39 ns
   * - Power and IR drop: full lock, scan shift, BIST
     - 108.7 mW 0.72%, 21.3 mW 0.11%, 110.7 mW 0.73%
     - 109.8 mW 0.71%, 21.4 mW 0.11%, 112.0 mW 0.73%
   * - Hold buffers
     - 3.21%
     - 3.46%
   * - Cell area (um2)
     - 1,018,406
     - 1,022,930

.. image:: routed-025.png
   :width: 320
   :alt: routed cbc_chip of record 025's release run

Not run or not checked
----------------------

``make handoff`` ran after the sign-off in the same clone and passed. Its IR maps are committed as
``runs/ir-025-*.png``, and its views and pin timing were not read into the integration notes, which keep
record 023's. ``signoff run --release`` on the same tree ended in SIGNOFF FAIL with 26 checks passing,
failing on the routing's top layer (the ``tool:`` row), the slack and the clock slew, and its record check
passes. No release is made from this run.

The test-mode balance reads the SPI tree's registers on the global-route estimate, and that estimate
moved by 0.4 ns between passes here as the incremental route took the tree's long nets again (3.54 ns
before the first pass, 3.12 ns after it). In record 026, on the same placement, the same pass ended with
the SPI front end's registers at 3.62 ns against a target of 2.95 ns. The balance has no trim for the test
clock, and the skew on the test clock is not yet held by anything but that estimate. At sign-off the
earliest registers on the test clock were the ADC receiver's (2.25 ns), which the test-mode pass does not
see, since the flow's constraints put them on the generated ADC clock.

The remaining setup paths were read and not changed. The phase accumulator's capture clock arrives 0.24 ns
before its launch clock in the same channel, and the multiplier's operand registers take the engine's
slot count through the piston enable's select.
