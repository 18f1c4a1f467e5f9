Pin registers, reset stages, leaf gates and the new floorplan, routed
=====================================================================

This run takes the architecture change after record 015 through the flow for the first time: a register
at every SRAM pin with a BIST collar per macro, a reset stage per unit and per phasemeter, the piston hold,
the floorplan for 24 channels, the leaf clock gates, the balance's trim, the fitted wire figures, timing-
driven placement and the pin budgets (records 016 and 017 judged the flow changes on record 015's
netlist). It is a clean clone of commit 7a72503, whose RTL lacks the review fixes C1 to C4, run with
``make fill FLOW_THREADS=10``.

.. image:: routed-018.png
   :width: 320
   :alt: routed cbc_chip after the first ECO pass, with the gradient banks north of the engine shelf

Route
-----

The first detailed route was clean after 26 minutes, and then stopped in the route stage's antenna
repair. Its incremental global route turned off the double-width rule on two trunk nets to relieve
congestion and failed on a third.

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_group0_east_net17632
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_group0_root_net17633
   [ERROR GRT-0183] Net clock_group3_west_net17653: heap underflow during 3D maze routing.

The route stage now leaves antennas to the ECO stage, which repairs them with congestion allowed (commit
7150e62). The clone took that one setting and routed again from global route at 12 threads, with the
same result and 189 nets over the antenna ratio. The ECO stage's first pass repaired them in two rounds
with 0 router markers at the end.

Figures
-------

.. list-table:: Record 015 against this run, slow corner unless marked
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 015
     - Record 018
   * - Placement, func setup (flow check)
     - -0.422 ns
     - -0.118 ns
   * - Global route, wire and overflow
     - 4.16 Mum, 0
     - 4.22 Mum, 0
   * - Core clock after the balance, estimate (min / median / p95 / max)
     - 2.844 / 3.100 / 3.216 / 3.467 ns
     - 2.544 / 2.811 / 2.878 / 2.974 ns
   * - Global route, setup after repair
     - -2.27 ns
     - -3.96 ns (one 1x cell on 0.26 pF, see below)
   * - Detailed route, stage time
     - 41 min at 12 threads
     - 26 min at 10 and at 12 threads
   * - Extracted route before the ECO stage: setup, endpoints
     - -4.295 ns, 885
     - -3.544 ns, 61
   * - Extracted route before the ECO stage: recovery
     - -0.776 ns
     - +2.033 ns
   * - Extracted route before the ECO stage: slew, capacitance, fanout pins
     - 468, 125, 44
     - 104, 25, 0
   * - After ECO pass 1, own extraction: setup, endpoints
     - -5.815 ns, 4,560
     - -1.054 ns, 63
   * - After ECO pass 1: hold slow, recovery
     - -0.398 ns, -4.243 ns
     - -0.305 ns, +1.970 ns
   * - After ECO pass 1: slew, capacitance, fanout pins
     - 274, 57, 16
     - 9, 4, 32

The ECO stage's own figures at the fast corner (hold -2.48 ns) carry the ADC clocks' mixed-corner latency
that a two-corner session gives them (``flow/grt_repair.tcl``) and are not comparable with sign-off's.

The worst path at global route ran from the multiplier's product register into the piston integrator
through a ``sg13g2_o21ai_1`` driving 0.26 pF of rerouted wire with a 3.8 ns edge, 2.9 ns of the path. Its
net was changed by the repair's second round after the last electrical repair, so the repair now ends
with a third, electrical round (commit 6f5392e). The ECO stage buffered it, and the extracted setup after
the first pass is led by 63 endpoints within 1.06 ns. Recovery, which led record 015's misses at
-1.87 ns, now has 1.97 ns to spare: the datapath synchronizer drives 30 stages and each stage its own
unit.

Sign-off on the first ECO pass
------------------------------

The second ECO pass and the finish stage were still running when this record was written, so sign-off's
timing, clock, electrical and sdc checks ran on the first pass's database
(``5_4_eco_1.odb``, named in a copy of the configuration outside the repository) with ``signoff run
--only slack,clocks,electrical,sdc -j 4``, and the project's insertion and skew report and hold-buffer
area on the same database and sign-off's extraction. The other checks (DRC, LVS, antennas, power and IR,
gatesim, equivalence, crossings and the rest) did not run on this layout.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.0543 ns (at least 0), u_core.u_engine.piston_integrator_next[18]$_DFF_PN0_/Q to u_core.u_engine.actuator[13]$_DFF_PN0_/D; 63 of 17000 endpoints miss, by 39.08 ns in all
   fail hold/func/fast_1p32V_m40C: -0.16893 ns (at least 0), u_core.u_trace_phase.a_pin_address[4]$_DFF_P_/Q to u_core.u_trace_phase.u_macro/A_ADDR[4]; 22 of 16843 endpoints miss, by 1.183 ns in all
   fail removal/shift/slow_1p08V_125C: -2.8454 ns (at least 0), rst_n to u_core.u_spi.request_address[1]$_DFFE_PN0P_/RESET_B; 212 of 6576 endpoints miss, by 250.2 ns in all
   fail hold/shift/slow_1p08V_125C: -2.4699 ns (at least 0), beat[7] to ...u_phasemeter.u_beat_sync.stage_0$_DFF_PN0_/D; 103 of 16949 endpoints miss, by 104.9 ns in all
   fail port_skew/shift/slow_1p08V_125C/clk_test: 1.1169 ns (at most 0.75), u_core.u_spi.request_data[60]$_DFFE_PN0P_/CLK at 3.764, mean 2.648; 176 of 6577 port registers over
   PASS  sdc          40 of 40 items passed, 281 s
   clock report: func slow clk_core sinks 7364 (98 lockup latches at the rising edge) insertion 2.769 ns (limit 3.5) skew 0.423 ns (limit 0.6) PASS
   hold area: 1609 hold buffers, 26274 um2, 2.63% of 997485 um2 of cells (limit 8%)

.. list-table:: Sign-off checks and own reports, record 015 against the first ECO pass of this run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 015
     - Record 018, ECO pass 1
   * - Setup, func, slow (endpoints)
     - -3.79 ns (701)
     - -1.05 ns (63)
   * - Recovery, func, slow
     - -1.87 ns
     - met
   * - Hold, func, fast (endpoints)
     - -0.31 ns (91)
     - -0.17 ns (22)
   * - Hold and removal at the test inputs, shift, slow
     - not timed at the pins
     - -2.47 ns and -2.85 ns
   * - Slew and capacitance pins, slow
     - 88 and 6
     - 9 and 4
   * - Clock slew at the typical corner
     - 0.44 ns, 20 pins
     - 0.26 ns, 7 pins
   * - Port skew on clk_test
     - met
     - 1.12 ns (SPI registers at 3.76 ns)
   * - sdc
     - failed (budgets from the mean arrival)
     - passes
   * - Clock report, func, slow (insertion and skew)
     - 3.95 and 1.04 ns
     - 2.77 and 0.42 ns, passes
   * - Clock report, func, fast
     - 2.09 and 0.88 ns
     - 1.37 and 0.33 ns, passes
   * - Clock report, mbist, slow and fast
     - fails
     - 3.43 and 1.08 ns (fails), 1.46 and 0.42 ns (passes)
   * - Clock report, shift and capture, slow and fast
     - 4.20 and 1.53 ns, fails
     - 3.76 and 1.42 ns, 1.68 and 0.64 ns, fails
   * - Hold buffers, share of the cell area
     - 0.96%
     - 2.63%

Setup now misses on 63 endpoints in the engine's piston path (the integrator into the actuator word) by
up to 1.05 ns, where record 015 missed on 701 across the core. Hold in func mode misses at the trace
phase macro's address pins, from the new pin registers, as design review C5 expected. In shift and
capture the inputs now time against the clock at their pins, and no flow step yet repairs their hold
(``flow/route_pre.tcl`` does it, tried once on record 016's trial A, and is not yet in the settings).
The test clock's late registers are the SPI, DAC and ADC domains' flops, which test mode puts on the group
3 clock through the clock multiplexers, outside the core clock that the balance aims.

What failed or went unchecked
-----------------------------

The route stage's antenna repair crashed once (above). The full sign-off, with DRC, LVS, antennas, power
and IR, gatesim on the final netlist, equivalence and crossings, did not run on this layout, and the
second ECO pass's result was not judged. The run's RTL lacks the review fixes C1 to C4. Sign-off's
figures above come from the first ECO pass's database without fill, read through a copy of the
configuration that names it.
