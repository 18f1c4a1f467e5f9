First placement at 32 channels
==============================

The first run of the placement flow (``make ci-flow``: synthesis, floorplan generator, floorplan, global
and legal placement, timing repair, placement checks) took the RTL with ``CHANNELS = 32``. The floorplan
generator sized the core from the synthesized cell area with every flop counted as its scan twin.

.. code-block:: text

   floorplan: logic 651228 um2 (7575 flops, scan growth 109953 um2), macros 499356 um2
   floorplan: core 1603.20 x 1602.72 um, die 2324 um, utilization 0.498, pad pitch 99 um
   check: cells 45144, cell area 819675 um2, macro area 499356 um2, utilization 0.521
   check: func setup: WNS -1.477 ns, TNS -167.702 ns

The stock repair after placement brought setup from -6.467 ns to -0.934 ns (worst endpoint
``u_core.u_cordic.x[17]``) and repaired hold with 213 buffers. The flow's repair hook then removed every
``sg13g2_buf_1`` rebuffer chain (481 buffers), which left -1.639 ns, and sizing alone recovered only to
-1.483 ns. The hook therefore cost about 0.55 ns in this run, which was not noticed at the time.

.. list-table:: Setup after placement, slow corner, func constraints of the flow
   :header-rows: 1

   * - Step
     - WNS (ns)
     - Violating endpoints
   * - Before repair
     - -6.467
     - 1,465
   * - Stock repair
     - -0.934
     - 876
   * - Repair hook (chains removed, sizing)
     - -1.483
     - 318
   * - Placement check
     - -1.477
     -

The core of 1,603 um did not fit the plan's 1,560 um, and the loop engine and gradient search set the worst
paths. The channel count was then lowered to 24 (see the record of the first synthesis). Not checked in
this run: routing, clock tree, sign-off timing by mode, and the scan chains, which were not yet stitched.
