Placement after the loop engine's timing changes
================================================

This run (``make ci-flow`` from an empty build folder, 8 threads) took the RTL as of 19:11, with the
restructured CORDIC, loop engine and gradient search, ``adc_sck`` driven through the clock multiplexer that
holds it low in test mode, and the stagger counter reset by the core reset. The grid and the repair hook are
those of the previous record. The floorplan generator gave the same core as at 24 channels.

.. code-block:: text

   floorplan: core 1555.20 x 1557.36 um, die 2278 um, utilization 0.496, pad pitch 96 um
   place repair: setup WNS after the stock repair -0.363 ns
   place repair: setup WNS after the chains' removal -0.016 ns
   check: cells 41689, cell area 731849 um2, macro area 499356 um2, utilization 0.517
   check: func setup: WNS -0.016 ns, TNS -0.045 ns
   floorplan check passed
   SIGNOFF PARTIAL cbc_chip (not signed off): 4 passed; not applicable: placement

Setup and hold by mode were read on the placed database by ``make report-modes`` (34 s for the four
modes), one session a mode, with the mode's SDC, both corners, placement parasitics and ideal clocks. Hold was repaired by the flow at both corners with 204
buffers, and its smallest slack is at the macros' data inputs at the fast corner.

.. list-table:: Slack by mode after placement, ideal clocks
   :header-rows: 1

   * - Mode
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - -0.016
     - -0.044
     - 0.000
   * - mbist
     - -0.016
     - -0.044
     - 0.000
   * - shift
     - -5.938
     - -19.005
     - 0.000
   * - capture
     - -5.938
     - -19.005
     - 0.000

The three worst func paths are within 20 ps of the target and come from the RTL. The address decode of the
gradient search from ``sweep_position`` is still 24 gates deep, and its last gate drives the long net to
the east column.

.. code-block:: text

   u_core.u_engine.sweep_position[1] -> u_core.u_spgd.grad_bank0_address[5]      -0.02
   u_core.u_loop_state.read_data[33] -> u_core.u_engine.piston_integrator_next[3] -0.01
   u_core.u_engine.engine_host_done  -> u_core.u_regs.read_data[4]                0.00

In shift and capture, ``adc_sck`` no longer has a path (it was 23 ns short). The four failing endpoints in
both modes are output ports reached from ``rst_n`` through logic, since the reset synchronizers are
bypassed in test mode and the strobes are now held at their reset values by construction. The 25 ns test
clock less 10 ns of input and 10 ns of output delay leaves 4.8 ns from pad to pad, and the output pad into
5 pF alone takes 4.1 ns.

.. code-block:: text

   dac_ldac_n (output)                    14.80   20.74   -5.94 (VIOLATED)
   dac_sync_n (output)                    14.80   20.31   -5.51 (VIOLATED)
   adc_cs_n (output)                      14.80   18.98   -4.18 (VIOLATED)
   adc_cnv (output)                       14.80   18.17   -3.37 (VIOLATED)

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - At 24 channels
     - This run
   * - Cells
     - 41,725
     - 41,689
   * - Utilization
     - 0.519
     - 0.517
   * - func setup WNS / TNS (ns)
     - -0.636 / -15.469
     - -0.016 / -0.045
   * - shift setup WNS (ns)
     - -23 (``adc_sck``)
     - -5.938 (``rst_n`` to four outputs)

.. list-table:: Time of each stage of ``make ci-flow``, 8 threads
   :header-rows: 1

   * - Stage
     - Run at 19:11 (s)
     - Repeat at 19:35 (s)
   * - Synthesis
     - 38
     - 31
   * - Floorplan generator, floorplan, macros, rows, grid
     - 13
     - 11
   * - Global placement (with the pin placement passes)
     - 65
     - 146
   * - Repair of slew, capacitance and fanout
     - 16
     - 21
   * - Legal placement
     - 24
     - 30
   * - Timing repair and the repair hook
     - 76
     - 82
   * - Placement checks
     - 12
     - 11
   * - Their failing cases
     - 12
     - 11
   * - Picture
     - 1
     - 1
   * - ``signoff run --early``
     - 36
     - 36
   * - Slack by mode (``report-modes``)
     - not in the target
     - 33
   * - Total
     - 293
     - 413

The repeat from an empty build folder, with ``report-modes`` added to ``make ci-flow``, gave the same placed
database (same checksum) and the same figures. Its global placement took more than twice as long on a
machine busy with other jobs, so the flow part of CI is taken as about 7 minutes.

After the clock change, ``make xcheck`` passed (1,357 samples of 15 ports, none unknown), the bench's shift
run passed its 10 checks (its converter model notes that ``adc_sck`` no longer toggles in test mode), and
signoff's crossings check passed 18 of 18 items on this run's netlist without the static entry that had
covered the stagger counter's reset.

The test-mode paths from ``rst_n`` were then closed in the RTL (see the next record).
Not checked: clock tree, routing and extraction (setup reads about 0.6 ns worse at global route and improves
again once extracted), slack at sign-off, and the scan chains, which are not yet stitched.
