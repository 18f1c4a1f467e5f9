Synthesis without the generic mapping: the run of commit 52f2a8a
=================================================================

This record holds the run of commit 52f2a8a, built with ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8``
in one pass from a clean clone. Against record 028 only synthesis changed. The bench's converter model
changed too (commit 2a68c02), which acts only in simulation.

Cause
-----

Records 021 to 028 changed the structure of the multiplier's product adder five times, and each came
back from synthesis as a chain of about the same depth. Timing the synthesized netlist of record 028 at
the slow corner with no wires showed why. The product stage took 5.10 ns through 35 gates in series,
while the multiplier synthesized alone took 3.15 ns on its worst path, and hundreds of register inputs
across the engine and the CORDIC stood just under 5.5 ns.

.. code-block:: text

   record 028 netlist   u_core.u_engine.error_sum[28]$_DFFE_PN0P_/D    5.48 ns
                        u_core.u_cordic.y[17]$_DFF_PN0_/D               5.49 ns
                        u_core.u_multiplier.product[35]$_DFF_PN0_/D     5.10 ns
                        register inputs over 4.5 ns                     192

The ``synth`` command of Yosys runs ABC once on generic gates before the flow maps to the library, and
it runs it on the whole flat chip with no required time. Its area recovery lets every cone grow to the
depth of the deepest one, and the library mapping after it works on that structure and cannot rebuild
it. The delay target that the flow passes, 7,142 ps, never reached either mapper, since the platform's
ABC script has no place for it. Synthesis trials with targets of 4,500 and 3,500 ps, and two more with the
target written into the mapper's command (3,000 and 2,400 ps, below what the deepest cone allows, so
that the mapper falls back to that cone's delay), gave netlists identical to record 028's.

Changes
-------

Commit 19140f0 leaves the generic mapping out (``SYNTH_ARGS = -noabc``) and keeps Yosys's Brent-Kung
carry chains in place of the platform's Kogge-Stone map. The Kogge-Stone form was 34,000 um2 larger for
0.36 ns less on the worst cone. That netlist placed at 56.2% utilization, over the floorplan check's 56%,
with the legal placement at -0.25 ns of setup against record 028's -1.55 ns.

Commit 52f2a8a recovers the area that the generic mapping had saved (``flow/synth.tcl``). ABC merges
functionally equal logic before it maps, leaves upsizing to the placement repair, and registers with equal
inputs are merged after mapping. The last step restores merges such as the low sine and cosine magnitude
bits of each phasemeter. It is limited to the flop cell, since the supply pads also have equal inputs.

.. list-table:: Synthesized netlists at the slow corner, no wires
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Record 028
     - 19140f0
     - 52f2a8a
   * - Worst register input (ns)
     - 5.48
     - 4.26
     - 4.42
   * - Register inputs over 4.0 ns
     - 379
     - 37
     - 25
   * - Register inputs over 4.5 ns
     - 192
     - 0
     - 0
   * - Product stage (ns)
     - 5.10
     - 3.52
     - 3.57
   * - Combinational cell area (um2)
     - 265,036
     - 274,792
     - 269,048
   * - Flops
     - 7,943
     - 7,996
     - 7,963
   * - Utilization of the legal placement
     - 55.7%
     - 56.2%
     - 55.9%

Global route and ECO stage
--------------------------

The repair after the clock tree took setup from -2.11 ns to +0.002 ns with 34 cells resized and 9
buffers, against the hundreds of endpoints of earlier runs. Global route ended with no overflow and
setup at -0.85 ns on 76 endpoints, against record 028's -5.30 ns on 103 and record 025's -1.45 ns. The
worst path there runs from the gradient engine's ``perturb_amplitude[0]`` into the engine's
``perturbation[15]``. Its first gate drives 0.31 pF of wire between the two units with a 2.0 ns edge, and
the negation after it is a ripple of 16 gates, which the library mapping still forms because the cone is
shorter than the chip's deepest.

.. code-block:: text

   timing repair: round 3, 0 cells added, setup -0.851 ns, hold -2.435 ns, 76 setup and 4 hold endpoints missing

Detailed routing and extraction left setup at -0.67 ns. The ECO stage then made it worse. Its first
pass, electrical only, ended at -0.59 ns, its second at -1.17 ns, and its third, whose sizing read
-0.135 ns before its route, at -1.12 ns once routed and extracted.

.. code-block:: text

   eco slack: before slow setup -0.674 ns, hold 0.201 ns, recovery 1.039 ns, removal 0.270 ns
   eco slack: after slow setup -0.587 ns, hold -0.190 ns, recovery 1.177 ns, removal 0.186 ns
   eco slack: after slow setup -1.173 ns, hold -0.189 ns, recovery 1.176 ns, removal 0.185 ns
   eco slack: setup slow setup -0.135 ns, hold -0.189 ns, recovery 1.176 ns, removal 0.185 ns
   eco slack: after slow setup -1.124 ns, hold 0.186 ns, recovery 1.170 ns, removal 0.186 ns

The worst path after the stage runs from the engine's registered host reply ``engine_host_done`` to the
register file's ``read_data``. A ``sg13g2_buf_1`` that the electrical repair inserted drives 0.29 pF
there with a 1.8 ns edge, on a net that the pass's incremental route took more than 200 um beyond its
pins. The stage lists such nets in every pass (93 in the first, 11 in the third), clock nets among them.

Sign-off
--------

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _64130_/Y 306.1 fF (at most 300), u_core.u_spgd.perturb_amplitude[4]$_DFF_PN0_/Q 305.8 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -1.1237 ns (at least 0), u_core.u_engine.engine_host_done$_DFF_PN0_/Q to u_core.u_regs.read_data[7]$_DFFE_PN0P_/D; 67 of 17308 endpoints miss, by 11.54 ns in all
   fail slew/func/typ_1p20V_25C: 185.39 ps (at most 150), u_core.u_cluster_south.g_channel[2].g_built.u_phasemeter.phase[6]$_DFF_PN0_/CLK; 1 of 8062 pins over
   SIGNOFF FAIL cbc_chip-workload (not signed off): 24 passed; failed: clocks, electrical; open: routing, slack

Setup misses by 1.12 ns at the slow corner in func and mbist on 67 endpoints, against record 028's
1.96 ns on 39. Two outputs reach 306 fF against the 300 fF limit, ``perturb_amplitude[4]`` among them,
whose net the ECO stage rerouted far beyond its pins. One phasemeter register's clock pin sees a
185 ps edge at the typical corner, on a leaf whose net an ECO pass also rerouted. Gatesim now passes on
both netlists (24 of 24), with the converter model of commit 2a68c02. Hold, recovery and removal,
port skew (0.36 ns), DRC, LVS, antennas, equivalence, crossings, power (109.9 mW) and IR (0.68%), the
bench, coverage (99.5% of lines, 98.2% of branches) and mutants (28 of 30, 18 of 20, the same four
survivors) pass. The routing check fails only on its top-layer item, with the 56 bond pad pins as before.

The project's checks pass. The clock report reads 2.80 ns of insertion and 0.48 ns of skew at the slow
corner in func and mbist, 0.57 ns on the test clock, and 1.29 ns with 0.24 and 0.29 ns at the fast one.
The scan groups hold 1,955 to 2,048 flops (4.54%, limit 5%). Scan simulation, hold area (3.46%), signal
layers (0 of 51,476 signal nets above Metal5) and the final four-state reset simulation pass, and each
failing case fails. Power is 21.5 mW in scan shift and 111.9 mW in BIST.

.. list-table:: Records 025, 028 and 029, slow corner unless stated
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Record 025
     - Record 028
     - Record 029
   * - Setup of the legal placement (ns)
     -
     - -1.549
     - -1.742
   * - Setup after the repair at the tree (ns)
     -
     -
     - +0.002
   * - Setup after the global-route repair (ns), endpoints
     - -1.449, 165
     - -5.302, 103
     - -0.851, 76
   * - Routed and extracted, before the ECO stage (ns)
     -
     - -6.034
     - -0.674
   * - After the ECO stage, setup (ns)
     - -0.236
     - -1.961
     - -1.124
   * - Setup at sign-off, func (endpoints)
     - -0.24 ns (8)
     - -1.96 ns (39)
     - -1.12 ns (67)
   * - Capacitance
     - passes
     - passes
     - 306 fF on 2 pins
   * - Clock slew, typical
     - 251 ps on 6 pins
     - passes
     - 185 ps on 1 pin
   * - Clock report, slow (insertion and skew)
     - 2.82 and 0.48 ns
     - 2.68 and 0.49 ns
     - 2.80 and 0.57 ns
   * - Gatesim
     - passes
     - fails on the synthesized netlist (ADC)
     - passes
   * - Cell area (um2)
     - 1,022,930
     - 1,023,147
     - 1,028,489

The legal placement of record 029 reads worse than record 028's only because its cells come unsized
from synthesis. The repair at the tree mends that with 34 resized cells.

.. image:: routed-029.png
   :width: 320
   :alt: routed cbc_chip of commit 52f2a8a

ECO trials on this run's database
---------------------------------

Three more passes were run by hand on the third pass's result, each with setup and hold repair. A fourth
pass of the stage as it stands ended at -0.88 ns after its route, from -0.22 ns at its sizing. The same
pass with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred from the electrical repair ended at -0.75 ns.
Both left the host reply path behind a ``sg13g2_buf_1`` that drives 0.24 to 0.26 pF, which the sizing
does not keep. The stage gives a resized cell back its old cell and place when detailed placement
moves it more than 20 um. A third pass with the small buffers barred, no cell given back and the sizing
on every failing endpoint ended at -1.28 ns, worse than either. In all three the incremental route took
the same nets of the host reply's fanout tree more than 200 um beyond their pins, so the detours, not
the sizes, set the result. None of the trials is in the flow.

Not run or not checked
----------------------

``make handoff`` and ``signoff run --release`` were not run on this tree, since it fails sign-off, and
``runs/signoff.csv`` stays record 025's. The ECO stage is now what limits setup. It lost 0.45 ns from the
routed design's -0.67 ns, and its third pass lost 1.0 ns between its sizing and its route. The reroutes
that run far beyond their pins, the small buffers of the electrical repair on long nets and the sizes
given back are its three mechanisms, and none was fixed here.
