Placement at 24 channels
========================

The placement flow was run again with ``CHANNELS = 24`` and every pad instance kept, so the ring holds all
68 pads although the north cluster is not built. The floorplan generator shrank the core to 1,555 um,
close to the plan's 1,560 um.

.. code-block:: text

   floorplan: logic 588840 um2 (6641 flops, scan growth 96395 um2), macros 499356 um2
   floorplan: core 1555.20 x 1557.36 um, die 2278 um, utilization 0.497, pad pitch 96 um
   check: cells 41725, cell area 735868 um2, macro area 499356 um2, utilization 0.519
   check: func setup: WNS -0.636 ns, TNS -15.469 ns

The worst path runs from ``u_core.u_engine.sweep_position[2]`` through the address decode of the
gradient search to ``u_core.u_spgd.grad_bank0_address[0]``. Two nets of the decode carry 0.16 pF behind
two-input gates with transitions of 0.8 and 1.1 ns, and the last gate before the address register drives
a long net to the east column at 1.3 ns transition.

The repair log shows that the stock repair had already met setup (+0.008 ns after 74 buffers and 279
resized gates, hold repaired with 236 buffers). The flow's repair hook then removed the 70 ``sg13g2_buf_1``
rebuffer cells among them, which left -1.598 ns, and its sizing-only repair reached -0.619 ns. The
negative slack of this run is therefore the hook's, not the RTL's.

.. list-table:: Setup after placement, slow corner, func constraints of the flow
   :header-rows: 1

   * - Step
     - WNS (ns)
     - Violating endpoints
   * - Before repair
     - -10.169
     - 1,149
   * - Stock repair
     - +0.008
     - 0
   * - Repair hook (chains removed, sizing)
     - -0.619
     - 38
   * - Placement check
     - -0.636
     -

``signoff run --early`` on the placed database passed lock, sdc, constrained and exceptions (SIGNOFF
PARTIAL). Not checked: routing, clock tree, slack by mode at sign-off, and the scan chains, which are not
stitched yet.
