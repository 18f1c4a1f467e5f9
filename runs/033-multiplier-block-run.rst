The multiplier's registers held in a block during global placement
==================================================================

This record holds a layout run of commit 8b05928, which holds the multiplier's registers in a block at the
engine band's east end during global placement. The netlist, floorplan and skip-IO placement are record
032's (commit f4ead70, whose RTL and constraints are those of commit 8b05928). Global placement, legal
placement, the clock tree and global route ran at 4 threads with the ORFS steps called one by one, in a
clone of commit c510966 with the change applied, whose files are those that commit 8b05928 holds. The
clone was then moved to commit 8b05928, and ``make signoff FLOW_THREADS=6 SIGNOFF_THREADS=6`` went on from
the global route through detailed routing and the ECO stage's first pass. It was stopped in the second
pass, and ``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12`` in the same clone went on from that pass to
the end. Its sign-off gives SIGNOFF OPEN with 26 checks passed, setup 14 ps short on one endpoint outside the
multiplier and the routing check's ``tool:`` item open, so nothing here is signed off.

.. image:: routed-033.png
   :width: 320
   :alt: routed and filled cbc_chip of record 033's run

The placed design is in ``placed-033.png``.

Cause
-----

In record 032 the multiplier's registers lay over about 400 by 500 um. The operand registers stood at the
band's east mouth, the product register 130 um west of them in the band, and the second register east of
both, in the bus channel and around the trace pair. The channel is held to 30% density, so the carry-save
tree between the operand and the second register was spread over the channel at that density, and its
single-size gates drove 50 to 70 fF, at 0.74 to 0.80 ns each at the slow corner. Both stages missed at
global route.

Change
------

``flow/place_cluster.tcl`` runs before global placement. It fixes the multiplier's 172 registers in a block
of 190 by 220 um, centred between the shelf's two macros and ending 10 um west of their east edge, in
columns of bit order: the product facing west to the engine, the second register in the middle, and the
operands facing the mouth. ``flow/place_resize.tcl`` releases them before the repair, so legal
placement, the tree and every later repair move them like other cells.

.. code-block:: text

   multiplier block: 172 registers held from x 1136.0 to 1326.0, y 1019.1 to 1239.1
   check: cells 44624, cell area 834718 um2, macro area 499356 um2, utilization 0.560
   check: func setup: WNS 0.210 ns, TNS 0.000 ns
   timing repair: round 1, 2335 cells added, setup -1.269 ns, hold -2.405 ns, 32 setup and 27 hold endpoints missing
   timing repair: round 2, 1 cells added, setup -0.557 ns, hold -2.405 ns, 26 setup and 27 hold endpoints missing
   timing repair: round 3, 1 cells added, setup -0.557 ns, hold -2.405 ns, 26 setup and 27 hold endpoints missing

Result
------

Legal placement meets the flow's constraints, and none of the multiplier's endpoints is among the ten worst
of its report. Global route ends without overflow at -0.56 ns on 26 endpoints. The multiplier's worst endpoint
there is ``partial_sum[17]`` at +0.44 ns. The worst endpoints are now the CORDIC's ``angle[14]``
(-0.56 ns), behind an ``sg13g2_xor2_1`` that drives 0.18 pF in 1.84 ns, and the engine's gather register
(-0.21 ns on ``gather[12]``), behind ``sweep_position[4]`` driving 0.27 pF and a ``sg13g2_nor2_2`` driving
0.23 pF. Both are single drivers on long wires, which the ECO stage's buffering and sizing address, while
the multiplier's misses were twenty gate levels deep.

.. list-table:: Slow corner setup, record 032 and record 033
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Record 032
     - Record 033
   * - Legal placement
     - -0.561 ns on 4
     - +0.210 ns
   * - Global route, rounds 1 to 3
     - -0.837, -0.682, -0.682 ns
     - -1.269, -0.557, -0.557 ns
   * - Multiplier's worst endpoint at global route
     - -0.68 ns, ``product[27]``
     - +0.44 ns, ``partial_sum[17]``
   * - Endpoints missing after global route
     - 27
     - 26

Detailed routing and the ECO stage
----------------------------------

Detailed routing took 51 minutes at 6 threads and ended without a marker, with 3,346,951 um of wire and
394,700 vias. The routed database met setup on the flow's extraction before the ECO stage, where record
032's missed by 0.94 ns on 25 endpoints.

.. code-block:: text

   eco slack: before slow setup 0.014 ns, hold 0.187 ns, recovery 1.635 ns, removal 0.660 ns
   eco slack: before endpoints missing setup 0, hold 17
   eco slack: setup slow setup 0.045 ns, hold 0.163 ns, recovery 1.635 ns, removal 0.660 ns
   eco antenna: repair 1 14 nets over the ratio
   eco antenna: repair 2 3 nets over the ratio
   eco antenna: repair 3 1 nets over the ratio net20790
   eco antenna: repair 4 1 nets over the ratio net20790
   eco slack: after slow setup -0.014 ns, hold 0.185 ns, recovery 1.529 ns, removal 0.660 ns

The first pass buffered 29 nets over their limits at their drivers and routed 106 nets again, two of them
more than 200 um beyond their pins. The second buffered one more. The third pass's sizing reached
+0.045 ns, and its antenna repair took the 121 nets over the ratio after its route to one in four rounds.
After the antenna rounds one endpoint missed by 14 ps. The fast corner's hold misses on the flow's view (17 endpoints)
lie on the ADC clocks and ``scan_en``, which sign-off judges in the modes that time them. The net left
over the ratio, ``net20790``, reaches ``fanout20782/A`` over a Metal2 run at a cumulative ratio of 276
against 200, and no round's diode moved it below that. The drive pass buffered the two SRAM inputs left at
0.61 ns against 0.60 ns and again tried the antenna repair on that net.

Sign-off
--------

.. code-block:: text

   OPEN  slack        82 of 84 items passed
   fail setup/func/slow_1p08V_125C: -0.013961 ns (at least 0), u_core.u_cordic.pair[0]$_DFFE_PN1P_/Q to u_core.u_cordic.angle[14]$_DFFE_PN0P_/D; 1 of 17371 endpoints miss
   OPEN  routing      5 of 6 items passed
   fail top_layer: 56 nets above Metal5: adc_cnv on TopMetal2 at 2173.000 1720.000 um, ...
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   SIGNOFF OPEN cbc_chip-workload (not signed off): 26 passed; open: routing, slack

The one setup miss, in func and in mbist, runs from the CORDIC's ``pair[0]`` to ``angle[14]``. An
``sg13g2_xor2_1`` there drives 182 fF of wire in 1.84 ns with a 2.32 ns edge before a wire buffer, as it
drove 0.18 pF at global route. Every other endpoint meets, the multiplier's among them. Hold, recovery and
removal are met in every mode and corner, the worst hold slack being +0.022 ns in shift and capture at the
fast corner. The core rails drop 0.70% (VDD) and 0.57% (VSS) in the full-lock workload, and the chip draws
109.4 mW. The scan-shift and BIST variants pass power and IR, at 0.11% and 0.72% on VDD. Coverage is 99.5%
of lines and 98.5% of branches, and the mutants check catches 26 of 30 in the whole design and 18 of 20 in
the control logic. The project's own checks of the final database pass: the clock report (skew 0.565 ns and
insertion 2.742 ns at the slow corner, the test clock included), the scan check with groups 4.00% apart, the
scan simulation, hold area at 3.65% of the cell area, the signal layers and the four-state check. The
routing check's top layer item fails on the bond pads' pins, as on record 031's run, and stays a ``tool:``
row.

.. list-table:: Slow corner setup, record 031 to record 033
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Record 031
     - Record 032
     - Record 033
   * - Legal placement
     - -1.34 ns on 13
     - -0.56 ns on 4
     - +0.21 ns
   * - Global route
     - -0.82 ns
     - -0.68 ns
     - -0.56 ns
   * - Routed, before the ECO stage
     - -1.13 ns on 13
     - -0.94 ns on 25
     - +0.014 ns
   * - Sign-off
     - -0.73 ns on 13
     - not reached
     - -0.014 ns on 1

What failed or was not run
--------------------------

Setup misses by 14 ps on one endpoint. A buffer at the XOR gate's output pin, placed and routed by a
scripted ECO stage on the routed database, would take most of the 1.84 ns. It was not written in this
session. The stages ran at three thread counts (4 to global route, 6 for detailed routing and the first
ECO pass, 12 from the second pass on), so a rebuild at one count from a clean clone of commit 8b05928 is a
new run whose figures may differ. The global-route figures were read with the flow's own estimate, as in
record 032, not with sign-off's extraction.
