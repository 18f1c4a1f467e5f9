First synthesis and the channel count
=====================================

The first synthesis of the full RTL was run with the flow's own script (ORFS, ``ABC_AREA = 1``,
``REMOVE_ABC_BUFFERS = 1``, slow corner Liberty) at each candidate channel count, with a copy of the RTL in
which only the default of ``CHANNELS`` in ``cbc_core`` differed. Logic cells are counted from the flow's
``synth_stat.txt`` without buffers, ties and pads.

.. list-table:: Flat synthesis by channel count
   :header-rows: 1

   * - ``CHANNELS``
     - Logic cells
     - Buffers, ties and pads
   * - 32
     - 38,426
     - 12,158
   * - 31
     - 37,969
     - 12,203
   * - 28
     - 36,387
     - 11,470
   * - 24
     - 34,133
     - 10,718

A channel costs about 535 logic cells. Even at 24 channels the count lies above 32,000, so 24 is the value
nearest the plan's figure and ``CHANNELS`` was set to it. The north cluster (channels 24 to 31) is not built,
its beat pads stay in the ring and its slots stay in the sweep.

The same RTL at 32 channels was synthesized once more with ``SYNTH_HIERARCHICAL = 1`` to count by unit.
Hierarchical synthesis keeps module boundaries, so its total (43,008) is higher than the flat count.

.. list-table:: Logic cells by unit, hierarchical synthesis at 32 channels
   :header-rows: 1

   * - Unit
     - Instances
     - Logic cells
     - Plan's estimate
   * - ``cbc_phasemeter``
     - 32
     - 18,656
     - 15,360
   * - ``cbc_loop_engine``
     - 1
     - 6,911
     - 3,500
   * - ``cbc_spgd``
     - 1
     - 4,559
     - 2,500
   * - ``cbc_dac_fifo``
     - 1
     - 2,498
     - 1,000
   * - ``cbc_regs``
     - 1
     - 2,003
     - 1,800
   * - ``cbc_multiplier``
     - 1
     - 1,843
     - 1,300
   * - ``cbc_cordic``
     - 1
     - 1,552
     - 1,200
   * - ``cbc_pm_cluster`` (without phasemeters)
     - 3
     - 1,530
     - 1,200
   * - ``cbc_spi_slave``
     - 1
     - 1,130
     - 400
   * - ``cbc_mbist``
     - 1
     - 819
     - 2,000
   * - ``cbc_dac_lanes``
     - 1
     - 517
     - 800
   * - ``cbc_adc_rx``
     - 1
     - 212
     - 250
   * - ``cbc_trace``
     - 1
     - 146
     - 300
   * - SRAM wrappers (read registers)
     - 8
     - 320
     -
   * - Clock gates, synchronizers, clock multiplexers
     - 148
     - 198
     -
   * - ``cbc_test_access``, ``cbc_core``, ``cbc_clocks``, ``cbc_resets``
     - 4
     - 114
     - 420

The engine's excess is mostly its 874 flops, among them the 128-bit collection of the DAC lane words. The
FIFO holds four 130-bit entries in flops. The SPI front end keeps the completed 64-bit word and its address
in registers that ``spi_cs_n`` does not clear. None of these was cut to reach a size.

Not checked in this run: timing (synthesis only) and the scan flops' growth, which the placement run
measures.
