#################
Integration notes
#################

Cordonbleu-CBC is delivered as a complete die with its pad ring, for bonding into a package on the board of a
fiber-amplifier array. These notes give what the package and board designers and the host software need:
supplies, clocks, reset, loads, the start-up sequence and the test modes. The ports, registers and frames
are specified in the Interface document, and the design in the Specification.

Supplies and pads
=================

The die is 2,280 um square with 68 pads, 17 on each edge, at a pitch of 96 um with a 70 x 70 um bond pad
outside each. The pad order of every edge is tabled in the Interface document (section Ports).

.. list-table:: Supplies
   :header-rows: 1
   :widths: 14 14 22 50

   * - Net
     - Nominal
     - Pads
     - Notes
   * - VDD
     - 1.2 V
     - four, one per edge
     - Core supply, timed from 1.08 V to 1.32 V. The core draws about 51 mA in full lock by the
       specification's estimate, and the grid is sized for twice that.
   * - VSS
     - 0 V
     - four, one per edge
     - Core ground
   * - IOVDD
     - 3.3 V
     - west and north
     - Pad supply, timed from 3.0 V to 3.6 V
   * - IOVSS
     - 0 V
     - south and east
     - Pad ground

Every core rail has four pads, one near the middle of each edge, and the static drop on the die is held
within 1.6% of 1.2 V at the workload's power. The board should give each VDD and VSS pad its own bond wire and
a short return, since the die's drop budget assumes every pad at the supply's potential. The measured drop
of each workload, from signoff's IR check on the routed design, is reported with the hand-off.

The 200 x 200 um keep-out at the core's north-east corner holds the analog group's process monitor and
temperature sensor. This design places no cell and routes no Metal1 to Metal5 there, and only the TopMetal
straps of the power grid pass over it.

Clocks
======

.. list-table:: Clock sources
   :header-rows: 1
   :widths: 14 16 70

   * - Pad
     - Frequency
     - Source and use
   * - ``clk_core``
     - 140 MHz
     - Board oscillator. It clocks the phasemeters, the loop engine and everything else in the core domain,
       so its frequency sets the sweep rate (546.9 kHz) and the NCO scale. In scan shift and capture the
       tester drives a 40 MHz test clock on this pad.
   * - ``clk_dac``
     - 50 MHz
     - Board oscillator shared with the DACs, asynchronous to ``clk_core``. The DAC lanes are
       system-synchronous on it, with 8 ns output delay. The lanes keep pace with the loop down to 28.4 MHz.
   * - ``spi_sck``
     - up to 20 MHz
     - Host SPI clock, mode 0, low while ``spi_cs_n`` is high
   * - ``adc_sck``
     - 17.5 MHz
     - Output, ``clk_core`` divided by 8, to the ADC's serial clock

Both input clocks must run during reset, because every domain leaves reset through a synchronizer on its own
clock. If ``clk_dac`` is absent, the dac domain stays in reset and every DAC set is refused.

Reset sequence
==============

``rst_n`` is active low and asserted asynchronously. At power-up it must stay low for at least 100 ns after
both supplies and both input clocks are stable, and ``spi_cs_n`` must be high for at least 50 ns before the
first frame. After ``rst_n`` rises the core domain runs within two ``clk_core`` edges, the ADC clock starts,
and the dac domain follows two ``clk_dac`` edges later. Every reset clears the run bit, so the chip drives
no actuator word until the host sets it. ``dac_sync_n`` and ``dac_ldac_n`` are high and ``dac_data`` is low
during reset. The soft resets of the core datapath and of the dac domain, their lengths, and what each clears
are given in the Interface document (section Resets).

Outputs and board load
======================

Every output pad is ``sg13g2_IOPadOut16mA`` and drives at all times. The timing assumes 5 pF of board load on
every output, which is above the pad's Liberty limit of 2.1 pF but within its delay tables, and the pad takes
about 3.4 ns into it at the slow corner. Of the DAC path's 11.4 ns (20 ns less the 8 ns output delay and the
0.6 ns uncertainty) the pad therefore takes 3.4 ns and the clock tree and the launching register about 2 ns,
which leaves about 6 ns. A board load above 5 pF must be checked against these budgets. Inputs are budgeted
with a 0.5 ns transition at the pad rather than a driving cell, and slower edges need the budgets checked
again.

.. list-table:: Port budgets, counted from each clock's pad
   :header-rows: 1
   :widths: 24 22 54

   * - Interface
     - Clock
     - Budget
   * - DAC lanes and strobes
     - ``clk_dac``
     - 8 ns output delay
   * - ADC
     - ``adc_sck``
     - 23 ns input and output delay
   * - SPI
     - ``spi_sck``
     - 20 ns input and output delay
   * - Scan ports in shift and capture
     - ``clk_test``
     - 10 ns input and output delay
   * - ``beat[31:0]``, ``rst_n``, ``irq``
     - none
     - Asynchronous

Host start-up
=============

The host brings the chip into operation over SPI in the following order. The register and memory addresses
are in the Interface document.

#. Release ``rst_n`` with both clocks running, and read ``ID`` to check the part and the built channel count.
#. Write the loop settings: ``WINDOW_SLOTS``, ``REF_FREQ``, ``DPLL_KP``, ``DPLL_KI``, ``LOCK_THRESHOLD`` and
   ``DAC_COMMAND``.
#. Load the beam profiles into ``u_profile`` (setpoint, offset and piston gains of each channel in each
   profile). The memories hold no defined data after power-up or after BIST.
#. Preset the loop state where the integrators should not start from their stored values.
#. Write the gradient search settings (``SPGD_GAIN``, ``SPGD_AMPLITUDE`` and the phase, settle and sample
   counts) and ``IRQ_MASK``.
#. Set ``run`` in ``CONTROL`` with the chosen ``profile``, and set ``spgd_enable`` when the gradient search
   should move the setpoints.

While ``run`` is clear the engine and the gradient search make no memory access of their own and the NCOs
are held at zero, so the order of steps 2 to 5 is free. The first DAC set is written within two sweeps of
setting the run bit, and the channels report lock in ``LOCKED`` once their DPLLs have settled. A FIFO overflow (for example
with ``clk_dac`` stopped) sets a sticky status bit and can raise ``irq``.

Test modes
==========

Scan
----

Scan test needs the tester on ``clk_core``, ``test_mode``, ``scan_en``, ``rst_n``, ``beat[7:0]`` (scan-in
of chains 0 to 7) and ``dac_data[7:0]`` (scan-out). The procedure:

#. Drive ``test_mode`` high and keep it high. The reset synchronizers are bypassed, so ``rst_n`` drives every
   reset directly, and the dac, spi and adc domains run on the test clock.
#. Pulse ``rst_n`` low once to clear the stagger counter, then hold it high.
#. Drive ``scan_en`` high and apply the 40 MHz test clock. The four shift groups pulse on successive edges in
   turn, so each chain advances one bit every four test-clock cycles. A chain of L flops takes 4L cycles to
   load and unload.
#. Lower ``scan_en`` no later than 10 ns after the last shift edge, apply one capture edge, which pulses all
   groups together, and raise ``scan_en`` again for the unload, no earlier than the capture edge.

Scan inputs and outputs are timed at 10 ns on the test clock. The pattern set comes with the hand-off, with
the chain lengths and the group of each chain.

Memory BIST
-----------

Memory BIST runs in functional mode with ``test_mode`` low and ``clk_core`` at 140 MHz. With ``run`` clear the
host writes ``bist_start`` in ``TEST_INSTRUCTION``, waits for ``bist_busy`` to fall (about 55 us) or for
``bist_done`` through ``irq``, and reads the per-macro ``done`` and ``fail`` bits. A start while ``run`` is set
is refused, and so is a write setting ``run`` while BIST is busy. The contents of every macro are lost, so the
host reloads the profiles and presets before it sets ``run`` again.

Hand-off views
==============

The Makefile's hand-off target will build the views below from the signed-off database. They are planned and
not yet built, and each will name the run that made it.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - The filled die with seal ring, streamed from the final database
   * - LEF
     - Abstract of the die: outline, bond pad positions and names, and obstructions
   * - Liberty
     - Timing model of ``cbc_chip`` at the slow and fast corners, with the port budgets above
   * - Netlist
     - Final Verilog netlist of ``cbc_chip`` with pads, scan chains and clock trees
   * - SPEF
     - Extracted parasitics of the final database at each corner
   * - SDC
     - One constraint file per mode: func, shift, capture and mbist

The hand-off also carries the pinout and the IR maps of both workloads, as the exit criteria ask.
