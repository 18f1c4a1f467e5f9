Engine band, test-mode clock taps and test-input hold: the release run
=====================================================================

This record holds the release run and the trials that led to its changes. The release run is a clean
clone of commit e1a52da built with ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8`` up to the ECO stage,
whose third pass stopped (see ECO stage below), and finished on a copy of its tree with ``make signoff``
and ``make handoff`` at 6 threads. The
changes against record 018 are the engine band of 380 um (design review F1), the clock multiplexers'
test-mode inputs on the group root nets (F2), the test inputs' hold repair before detailed routing (F3),
the core held to the die's goal with the unused post-placement step removed (F4), the DPLL's unwrap across
the half turn (R20) and the review fixes C1 to C4.

.. image:: routed-019.png
   :width: 320
   :alt: routed cbc_chip of the release run, with the engine band between the two 256 x 64 SRAMs

Engine band
-----------

A clean clone of commit 9b2a2a9, which has record 018's floorplan and the review fixes, reached global
route with setup at -1.79 ns. Its worst path ran three times round the profile SRAM's west end: the
engine's logic was split between the band and the rows south of the SRAM, and a net between them took
about 1 mm of wire, since the SRAM blocks Metal1 to Metal4 and Metal5 runs east to west.

.. code-block:: text

   2  0.226  1.462  1.198  8.061 ^ _44337_/Y (sg13g2_a21oi_2)
   1  0.205  2.643  2.605 10.746 ^ _46636_/X (sg13g2_xor2_1)
   _01725_ Metal4 504.0 936.0 511.2 1130.4
   _01725_ Metal5 504.0 1123.2 892.8 1130.4

On that placement 210 of the engine's 940 flops, 65 of the CORDIC's 79 and 113 of the multiplier's 138
stood south of the profile SRAM, where the band of 305 um could not hold the 322 um that the
specification's channel table asks. A band of 380 um on the same netlist and die (trial B below) left 152,
43 and 29 there and took setup at global route to -0.65 ns. The release run's placement leaves 142, 43
and none, so the band still does not hold the whole engine and CORDIC.

Clock multiplexers and test inputs
----------------------------------

The trial from commit 9b2a2a9's placement with the multiplexers' test inputs on the group root nets (trial
A) showed the test-input hold before the repair at -2.59 ns and the ``rst_n`` removal at -2.40 ns. The
first version of ``flow/route_pre.tcl`` found no removal path at all, since the flow's own constraints
stayed loaded with their hold exceptions on ``beat`` and ``rst_n``, and its hold repair left the beat
paths alone, since the flow's functional bounds read them short of setup against the shift input delay.
With those exceptions taken off, the release run's route stage read:

.. code-block:: text

   test hold: before slow worst at the inputs -2.767 ns into ...u_phasemeter.word[23]$_DFF_PN0_/SCD
   test hold: before fast worst at the inputs -1.555 ns into u_core.u_resets.u_adc_sync.stage_0$_DFF_PN0_/RESET_B
   test hold: 7 delay cells on rst_n, removal 0.178 ns, setup from rst_n 4.551 ns
   test hold: 414 cells added
   test hold: after slow worst at the inputs 0.451 ns into ...u_beat_sync.stage_0$_DFF_PN0_/D

The seven delay cells add 4.3 ns at the slow corner. The functional bound of one core cycle from ``rst_n``
to every reset pin, which the hook no longer saw once the shift constraints were read, then failed by
1.70 ns on the extraction, through the SPI frame reset's tree of ``sg13g2_buf_1`` cells (4.1 ns of the
path):

.. code-block:: text

   4.424 ^ reset_test_delay_020753/X (sg13g2_dlygate4sd3_1)
   6.960 ^ place17837/X (sg13g2_buf_1)
   8.489 ^ u_core.u_spi.request_data[32]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
   -1.700   slack (VIOLATED)

Die and placement
-----------------

The pin registers took the core sized for 50% to 1,603 um and the die to 2,324 um. The floorplan script
now takes the largest core that the die's goal of 2,280 um allows, 1,555.20 x 1,557.36 um. The placement
check had read the database of the platform's setup repair after placement, which the tree stage does not
read, with 1,231 hold buffers placed before the tree. On the legal placement that the tree stage reads,
utilization is 55.5%.

ECO stage
---------

The release run's third ECO pass stopped in its setup repair. The resizer's rebuffering found a global
route to only one of a net's two pins:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_66727_/Y' and net '_28389_' at grid (1256400, 1090800): found route to 1 pins, expected 2

Commit c22c306 leaves buffering out of the ECO stage's setup repair, which now sizes alone. The third pass
ran again with that script, from the second pass's database, on a copy of the release run's tree at 4
threads (the first two passes repair no setup, so they are the same under either script), and the rest of
``make signoff`` ran on that copy. Sizing took the functional bound from ``rst_n`` from -1.68 ns to met,
and the setup misses from 155 endpoints to 25.

.. code-block:: text

   eco slack: before slow setup -1.682 ns, hold 0.107 ns, recovery -1.682 ns, removal 0.281 ns
   eco slack: setup slow setup -1.042 ns, hold -0.164 ns, recovery 0.110 ns, removal -0.164 ns
   eco slack: after slow setup -1.251 ns, hold 0.254 ns, recovery 0.046 ns, removal 0.327 ns
   eco slack: after fast hold 0.043 ns without the ADC clocks and scan_en, endpoints missing hold 0
   eco electrical: after slew 0 pins over, worst 0 ns at none (limit 0 ns), and 15 pad pins

Sign-off
--------

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2508 ns (at least 0), u_core.u_multiplier.multiplier[1]$_DFF_PN0_/Q to u_core.u_multiplier.partial_sum[8]$_DFF_PN0_/D; 25 of 17031 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.23166 ns (at least 0), beat[11] to ...u_phasemeter.u_beat_sync.stage_0$_DFF_PN0_/D; 16 of 16992 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/clk_test: 0.77271 ns (at most 0.75), u_core.u_adc_rx.shift_register[10]$_DFFE_PN0P_/CLK at 1.998, mean 2.77
   fail slew/func/typ_1p20V_25C: 259 ps (at most 150), u_core.u_regs.ref_freq[8]$_DFFE_PN0P_/CLK; 5 of 7925 pins over
   fail rule/M3Fil.h: 2 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
   PASS  electrical, sdc, lvs, power, ir, equiv, crossings, antenna, bench, coverage

The 25 setup endpoints are all the multiplier's partial sums and carries, from its operand registers
through 18 levels of small cells on nets of 40 to 130 fF. Recovery and removal pass in every mode, hold
passes in func and mbist at both corners, and the test inputs' hold misses by 0.23 ns at the fast corner
on the ``beat`` inputs into their synchronizers, which the repair before detailed routing had left 0.09 ns
long on its estimate. The test clock's registers now arrive early rather than late: the ADC receiver's
at 2.00 ns against a mean of 2.77 ns, where record 018 read the SPI registers 1.12 ns late. Metal3 falls
short of its density in two windows over the macros, since the fill step's Metal3 pass was not changed
for the smaller core.

Figures
-------

.. list-table:: Global route and the extraction before the ECO stage, slow corner
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 9b2a2a9 (2,324 um die)
     - Trial A (taps)
     - Trial B (band)
     - Release run
   * - Core clock after the balance, max (ns)
     - 2.929
     - 3.010
     - 2.751
     - 3.114
   * - Setup after the repair (ns), endpoints
     - -1.788, 125
     - -2.397, 126
     - -0.652, 174
     - -1.105, 52
   * - Extracted before the ECO stage, setup of ``clk_core`` (ns)
     - -1.346
     - not routed
     - not routed
     - -1.133

Trials A and B ran from commit 9b2a2a9's synthesis and placement (trial B from its synthesis) at 4 threads
and were judged at global route. The release run has the DPLL's unwrap, whose five gate levels sit ahead of
the multiplier's operand register, and the smaller core, and its worst path at global route runs inside
the multiplier.

.. list-table:: Sign-off and the project's checks, record 018's first ECO pass against the release run
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Record 018, ECO pass 1
     - Record 019
   * - Setup, func, slow (endpoints)
     - -1.05 ns (63)
     - -1.25 ns (25)
   * - Recovery and removal, every mode
     - removal -2.85 ns in shift
     - met
   * - Hold, func, fast
     - -0.17 ns (22)
     - met
   * - Hold at the test inputs, shift and capture
     - -2.47 ns (slow)
     - -0.23 ns (fast, 16 endpoints)
   * - Slew and capacitance pins
     - 9 and 4
     - 0 and 0
   * - Port skew on ``clk_test``
     - 1.12 ns, SPI registers late
     - 0.77 ns, ADC receiver early
   * - Clock report, func, slow (insertion and skew)
     - 2.77 and 0.42 ns
     - 3.12 and 0.56 ns, passes
   * - Clock report, shift and capture, slow
     - 3.76 and 1.42 ns
     - 3.21 and 1.40 ns, fails
   * - Clock report, mbist, slow
     - 3.43 and 1.08 ns
     - 3.12 and 1.31 ns, fails
   * - Hold buffers, share of the cell area
     - 2.63%
     - 3.40%
   * - Die
     - 2,324 um (record 018's netlist at 50%)
     - 2,278 um, goal met
   * - Power, full lock, and worst static drop
     - not run
     - 106.5 mW, 0.70% on VDD
   * - Gatesim, both netlists, seeds 1 to 3 and ones
     - not run
     - passes
   * - DRC and LVS
     - not run
     - LVS clean, DRC clean but for M3Fil.h in two windows

Hand-off
--------

``make handoff`` wrote every view, loaded each in OpenROAD, matched the abstract's pins with both netlists
and the three Liberty models, and found the pinout equal to ``doc/pinout.rst``. Its IR step drew the six
maps and then failed on its own failing case, whose input still named record 015's worst drop and so left
record 019's report unchanged. Commit fafc335 makes that input independent of the figure, and the IR step
then passed on the same build.

What failed or went unchecked
-----------------------------

The third ECO pass stopped on RSZ-0074 in the clean clone, and the run went on from a copy of its tree at
other thread counts, so it is not one clean clone at one pinned thread count. The scan check fails on 476
chain hops between leaf clones of one clock gate, which it takes for separate clock branches; the scan
simulation of the final netlist passes on every chain. The test-mode taps overshot: the SPI, DAC, ADC and
trace port B registers now arrive up to 0.8 ns early on the test clock, so the clock report's skew in shift,
capture and mbist still fails, and a tap between the root and the leaves is the next step. The ``rst_n``
chain was sized on the shift constraints alone and broke the functional bound until the third ECO pass's
sizing mended it. Metal3 density was not analysed beyond the two windows' positions. The sign-off
verdict was SIGNOFF FAIL, on M3Fil.h and on the electrical and gatesim rows of ``signoff/pending``, under
which nothing failed any longer.

