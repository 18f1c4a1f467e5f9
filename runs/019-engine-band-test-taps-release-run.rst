Engine band, test-mode clock taps and test-input hold: the release run
=====================================================================

This record holds the release run, a clean clone of commit e1a52da built with ``make signoff
FLOW_THREADS=8 SIGNOFF_THREADS=8`` and then ``make handoff``, and the trials that led to its changes. The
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
