Placement with the strobes' reset override outside test mode
=============================================================

The previous run left shift and capture 5.94 ns short on four output ports reached from ``rst_n`` through
logic. The RTL as of 19:57 applies the reset override of ``adc_cnv``, ``adc_cs_n``, ``dac_sync_n`` and
``dac_ldac_n`` only while ``test_mode`` is low, so in the test modes ``rst_n`` no longer reaches those
pads. This run (``make ci-flow`` from an empty build folder, 8 threads, 330 s) confirms it.

.. code-block:: text

   place repair: setup WNS after the stock repair -0.056 ns
   place repair: setup WNS after the chains' removal 0.002 ns
   check: cells 41709, cell area 733502 um2, macro area 499356 um2, utilization 0.518
   check: func setup: WNS 0.002 ns, TNS 0.000 ns
   mode func: setup WNS 0.002 TNS 0.000, hold WNS 0.001 TNS 0.000
   mode shift: setup WNS 4.823 TNS 0.000, hold WNS 0.001 TNS 0.000
   mode capture: setup WNS 4.823 TNS 0.000, hold WNS 0.001 TNS 0.000
   mode mbist: setup WNS 0.002 TNS 0.000, hold WNS 0.001 TNS 0.000

The closest func endpoints are ``u_core.u_engine.dpll_integrator_next[1]`` and ``[2]`` (0.00 ns) and the
gradient search's bank address from ``u_core.u_engine.sweep_position[3]`` to
``u_core.u_spgd.grad_bank0_address[0]`` (0.01 ns).

.. list-table:: Before and after, placement with ideal clocks
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - Cells
     - 41,689
     - 41,709
   * - func setup WNS (ns)
     - -0.016
     - +0.002
   * - shift and capture setup WNS (ns)
     - -5.938
     - +4.823
   * - Hold WNS, every mode (ns)
     - 0.000
     - 0.001

``make xcheck`` passed on this RTL. The floorplan check, its failing cases (13 lines) and ``signoff run
--early`` (lock, sdc, constrained, exceptions) passed. Not checked: the bench and crossings on this RTL, the
clock tree, routing and slack at sign-off. The margin of 2 ps will not survive the clock tree and global
routing, where setup reads about 0.6 ns worse before extraction.
