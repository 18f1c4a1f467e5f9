The multiplier's registers held in a block during global placement
==================================================================

This record holds a layout run of commit 8b05928, which holds the multiplier's registers in a block at the
engine band's east end during global placement. The netlist, floorplan and skip-IO placement are record
032's (commit f4ead70, whose RTL and constraints are those of commit 8b05928). Global placement, legal
placement, the clock tree and global route ran at 4 threads with the ORFS steps called one by one, in a
clone of commit c510966 with the change applied, whose files are those that commit 8b05928 holds. The
clone was then moved to commit 8b05928, and ``make signoff FLOW_THREADS=6 SIGNOFF_THREADS=6`` goes on from
the global route. At the commit of this record the run was in detailed routing, so nothing here is signed
off.

.. image:: placed-033.png
   :width: 320
   :alt: placed cbc_chip of record 033's run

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

What was not run
----------------

Detailed routing, the ECO stage, fill, sign-off and the project's checks of the final database had not run
when this record was written. There is no routed figure, and none for hold, DRC, LVS, antennas, power or
IR. The global-route figures were read with the flow's own estimate, as in record 032, not with sign-off's
extraction.
