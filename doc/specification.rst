##############
Cordonbleu-CBC
##############

Cordonbleu-CBC is a 32-channel phase controller for coherent beam combining of fiber amplifiers, built as one
chip in IHP SG13G2 with a ring of 68 pads. Off-chip comparators square each amplifier's heterodyne beat note,
and the chip measures the phase of each beat with a digital PLL. A loop engine visits one channel every 8
cycles of the 140 MHz core clock, so a sweep of all 32 channels takes 256 cycles (1.829 us, a sweep rate of
546.9 kHz). In each visit the engine closes the channel's DPLL and runs a piston PI filter that drives the
channel's optical phase to its setpoint. Every second sweep the actuator words of all 32 channels leave
through a FIFO on eight serial DAC lanes. A gradient search engine dithers the setpoints, reads the far-field
power in the bucket from a serial ADC and moves the setpoints up the gradient. A host reaches the registers,
the memories, the traces and the memory BIST through an SPI port.

This document is the reference manual of the whole chip: its units, clocks and modes, test structure,
floorplan, power grid and the budgets that tie them together. What is seen at the ports and registers is
specified in the Interface document, which this manual refers to and does not repeat.

Design
======

Data flow
---------

The 32 beat inputs enter on three pad edges, and the phasemeters of each edge form a cluster beside their
pads: channels 0 to 11 in the west cluster, 12 to 23 in the south cluster and 24 to 31 in the north cluster.
Each phasemeter synchronizes its beat, runs a 24-bit NCO and correlates the beat against the NCO's cosine and
sine over a programmable window. At the end of the window the sums enter a 28-bit snapshot register.

The loop engine sits in the middle of the core. In channel k's slot it takes the snapshot through its cluster's
gather multiplexer and register (one 28-bit gather bus per cluster), measures the residual phase with a
vectoring CORDIC, and runs the DPLL filter on the shared multiplier. The new frequency word returns to the
cluster on a 30-bit scatter bus (frequency word, channel number and valid) and loads the NCO. The engine also
keeps a model of each NCO's phase, forms the piston phase from it, runs the piston PI filter, and writes the
actuator words into the DAC FIFO. Loop state and the eight beam profiles live in two 256 x 64 macros beside
the engine.

The gradient search engine draws pseudo-random perturbation signs, which the engine adds to the setpoints. It
receives the far-field metric from the ADC receiver, keeps 32 iterations of gradient history per channel in
four 256 x 32 macros and hands the engine one setpoint step per channel and iteration. The trace unit writes
the metric and the monitored channel's phase error into two 256 x 16 two-port macros, which the SPI front end
reads on its own clock.

The DAC FIFO carries each set of 32 actuator words from the core clock into the DAC clock, and the lanes send
them as 24-bit frames. The SPI front end passes host requests into the core domain, where the register file
serves registers and forwards memory requests to the owner of each macro. The test access unit holds the test
instruction register, which starts and reads the memory BIST controller.

Units
-----

Every unit is one module in one file. ``CHANNELS`` is the sizing parameter of ``cbc_core`` (24 to 32, default
24, set by the first synthesis). Unbuilt channels are the highest-numbered ones. Their beat inputs are tied off inside the core, their
slots stay in the schedule and do nothing, and their gather inputs read zero. The clock column gives the
shift-group clock (0 to 3) of each unit's flops, as described under Test.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 50 16 16

   * - Module
     - Function
     - Clock
     - Estimated cells
   * - ``cbc_chip``
     - Pad ring of 68 pads and ``cbc_core`` (``u_core``)
     - none
     - 0
   * - ``cbc_core``
     - Units, their wiring, the three clusters and the scan-out multiplexers on ``dac_data``
     - none
     - in the units
   * - ``cbc_phasemeter``
     - Synchronizer, 24-bit NCO, I/Q accumulators over the window, 28-bit snapshot, 24-bit frequency word
     - group c mod 4 for channel c
     - 32 x 480
   * - ``cbc_pm_cluster``
     - Phasemeters of one pad edge, gather multiplexer and register, scatter register
     - west 0, south 1, north 2, window length registers of all three 2
     - 3 x 400
   * - ``cbc_loop_engine``
     - Slot sequencer, gather and scatter, NCO phase model, DPLL and piston PI, common reference, memory
       schedule, DAC FIFO writes
     - 0
     - 3,500
   * - ``cbc_cordic``
     - Vectoring CORDIC, 12 iterations at 2 per cycle, quadrant pre-rotation
     - 1
     - 1,200
   * - ``cbc_multiplier``
     - Shared signed 18 x 18 multiplier, 3 stages, one product per cycle
     - 2
     - 1,300
   * - ``cbc_spgd``
     - Perturbation signs, metric differencing, gradient history, average of the last four gradients,
       setpoint step
     - 1
     - 2,500
   * - ``cbc_adc_rx``
     - 16-bit serial ADC receiver
     - adc, core side on 3
     - 250
   * - ``cbc_dac_fifo``
     - Four-entry asynchronous FIFO with Gray pointers, one reset unit for both sides
     - write side 2, read side dac
     - 1,000
   * - ``cbc_dac_lanes``
     - Eight serializers, frame and load strobes
     - dac
     - 800
   * - ``cbc_spi_slave``
     - SPI mode 0 front end, held request word, trace port B reads
     - spi
     - 400
   * - ``cbc_regs``
     - Register file, interrupt, run bit, soft resets, host request bus, loop monitor
     - 3
     - 1,800
   * - ``cbc_test_access``
     - Test instruction register reached through SPI, BIST commands and status
     - 3
     - 300
   * - ``cbc_trace``
     - Metric and phase-error trace writes on port A
     - 2
     - 300
   * - ``cbc_mbist``
     - March C- controller, one comparator per macro, two passes of four macros
     - 3
     - 2,000
   * - ``cbc_clocks``
     - Shift-group clock gates, stagger counter, ADC clock divider, test clock multiplexers, trace port B
       clock multiplexers
     - root
     - 60
   * - ``cbc_resets``
     - Reset synchronizers per domain and their test bypass
     - per domain
     - 60
   * - ``cbc_sram_1p64``, ``cbc_sram_1p32``, ``cbc_sram_2p16``
     - Macro wrappers with the read data register at the macro's pins
     - the macro's group, 2 for the loop state and profile, 1 for the gradient banks, 2 for the traces
     - in the owners
   * - ``cbc_clock_gate``, ``cbc_clock_mux``, ``cbc_sync``
     - Wrappers of ``sg13g2_slgcp_1``, a two-input clock multiplexer and two-flop synchronizers
     - the user's
     - in the users

The estimate is 32,030 logic cells with 32 channels, about half of them in the phasemeters. The first
synthesis replaces it with the count of logic cells (buffers and ties excluded) by unit, and ``CHANNELS`` is
then set to the value within 24 to 32 whose count comes nearest 32,000. The first synthesis counted 38,426
logic cells with 32 channels, 37,969 with 31, 36,387 with 28 and 34,133 with 24, about 535 a channel. The
loop engine, the gradient search and the multiplier came out larger than estimated. ``CHANNELS`` is
therefore 24, and the north cluster (channels 24 to 31) is not built. The record of the first synthesis in
``runs/`` gives the counts by unit.

Loop, gradient search and memories
==================================

The three chapters below specify the phasemeters and the loop engine, the gradient search engine, and the
memories with their BIST. The reference model and the testbench are written from them.

.. include:: chapters/loop.rst

.. include:: chapters/spgd.rst

.. include:: chapters/memories.rst

Budgets across units
====================

Loop latency
------------

The correction latency is counted from the edge on which a channel's snapshot enters its cluster's gather
register (engine cycle 0) to the edge on which that channel's NCO frequency register loads. The limit is 24
core cycles. The cycle table of the phase loops chapter reaches the load at cycle 17, so 7 cycles remain for
register stages that placement may call for on the gather and scatter buses. The longest run is the north
cluster's, about 1.8 mm from the cluster's far corner through the bus channel to the engine's east mouth (see
Bus channels). A repeated route of that length takes well under one cycle, so each bus needs at most one
extra stage in each direction. The bench measures the latency at the ports through the loop monitor registers
and prints it as ``FIGURE correction_latency``, and two consecutive gather timestamps give
``FIGURE sweep_cycles`` (limit 256).

DAC frames and FIFO
-------------------

A set carries the 32 actuator words as four frames on each of the eight lanes. A frame is 24 bits at 50 MHz
(480 ns), so the four frames alone take 1.92 us. With ``dac_sync_n`` high for two cycles between frames and the
load pulse after the last one, the Interface document gives 104 ``clk_dac`` cycles (2.08 us) per set. The
engine writes one set every second sweep, that is every 512 core cycles (3.657 us).

.. list-table:: DAC set rate
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Cycles of ``clk_dac``
     - us
   * - Interval between sets (2 x 256 core cycles)
     - 182.8
     - 3.657
   * - One set on the lanes (4 frames of 24 bits, gaps and load pulse)
     - 104
     - 2.080
   * - Idle time of the lanes per set
     - 78.8
     - 1.577

The lanes are busy 57% of the time. The engine writes entry j of a set at engine cycle 21 of channel
8j + 7, so the four entries arrive 64 core cycles (457 ns) apart, a little faster than the lanes send a
frame (26 cycles of ``clk_dac``, 520 ns). In steady state the FIFO therefore holds at most two entries, and it
is empty about 2 us before the next set's index 0 arrives. The rule that accepts a set at its index 0 only if
all four entries fit thus never drops a set while ``clk_dac`` runs at 50 MHz. A set takes 104 cycles of
``clk_dac``, so the lanes keep pace down to a ``clk_dac`` of 28.4 MHz. The pointer synchronizers add two
``clk_dac`` cycles before the first frame of a set and two core cycles before the write side sees a freed
entry, which these margins cover many times over.

SPI read timing
---------------

A read of a single-port macro makes the longest path from the host's request to the read data. Without a
dummy byte, the request would cross into the core in up to 3 core cycles (two synchronizer stages and a
late first stage), wait up to 7 cycles for the host's fixed cycle of the macro's slot, and take 2 cycles
for the read, 12 cycles or 86 ns in all, against one bit period of 50 ns at 20 MHz. Every read frame
therefore carries a dummy byte between address and data, which gives the core eight bit periods (400 ns at
20 MHz) from the request at bit 24 to the launch of the first data bit at bit 32. The Interface document
(section Read timing) tables the worst case at 221 ns with an owner's reply of 24 cycles, and at 279 ns when
the register file ends an unanswered access after 32 cycles, which leaves at least 121 ns. At a slower SCK the
dummy byte only grows. Trace reads stay in the SPI clock domain and take two bit periods.

Clocks and modes
================

Clocks
------

Six clocks are defined in the constraints. ``clk_dac`` and ``spi_sck`` are asynchronous to ``clk_core``, and
every crossing between them goes through a synchronizer or the DAC FIFO. ``adc_clk`` is generated from the
core clock, so its paths to and from the core domain are timed as synchronous paths. Budgets count from each
clock's pad.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 34 12 20 22

   * - SDC name
     - Source
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Modes
   * - ``clk_core``
     - port ``clk_core``
     - 7.142
     - 0.2 / 0.05
     - func, mbist
   * - ``clk_test``
     - port ``clk_core``
     - 25.0
     - 0.2 / 0.05
     - shift, capture
   * - ``clk_dac``
     - port ``clk_dac``
     - 20.0
     - 0.6 / 0.05
     - func, mbist
   * - ``spi_sck``
     - port ``spi_sck``
     - 50.0
     - 1.5 / 0.05
     - func, mbist
   * - ``adc_clk``
     - generated at the output of the ADC clock multiplexer in ``cbc_clocks``, ``clk_core`` divided by 8
     - 57.136
     - 0.2 / 0.05
     - func, mbist
   * - ``adc_sck``
     - generated at port ``adc_sck``, forwarded from ``adc_clk``
     - 57.136
     - 0.2 / 0.05
     - func, mbist

The ADC divider is a 3-bit counter on the group 3 clock. Its top bit passes the ADC clock multiplexer, whose
output is the ``adc_clk`` source, so the generated clock starts at a cell output and never at a register.
The ADC port is timed on ``adc_sck`` at the boundary, with 23 ns input and output delay. A second clock
multiplexer holds ``adc_sck`` low while ``test_mode`` is high, because the ADC needs no clock in scan test and
the group 3 clock would otherwise leave the chip there as data.

Every pad's budget counts from the clock at its pin, as the specification's limits time the pads, so the
clock tree's insertion lies inside each port path. An output gains nothing from the tree and loses its
insertion from the budget. An input meets its hold check only where its path from the pad is slower than the
clock tree to the register that samples it, because its minimum input delay is 0 ns. On record 015's routed
tree that takes about 0.9 ns on ``spi_mosi`` and ``spi_cs_n`` in func mode at the slow corner, and in shift
and capture, where the group clocks sample ``beat``, ``spi_cs_n``, ``spi_mosi``, ``adc_sdo`` and ``rst_n``, up
to 3.3 ns at the slow corner and 1.5 ns at the fast one. The repairs add that delay on the input paths and
never in the clock tree.

The input pad is not symmetric. At the slow corner ``sg13g2_IOPadIn`` passes a rising edge in 0.13 ns and a
falling edge in 0.70 ns, so the high phase of every clock is about 0.55 ns longer inside the core than at the
pin. Only paths that use the falling edge see this, such as the lockup latches, and the static timing
includes it because both edges are propagated.

Resets
------

Each clock domain has its own reset, asserted asynchronously by ``rst_n`` and released through a two-flop
synchronizer on the domain's clock in ``cbc_resets``. What each reset clears, its minimum length and the soft
resets of the core datapath and the dac domain are given in the Interface document (section Resets).

The core domain has three releases, each with its own synchronizer on the group 3 clock. The core reset
follows ``rst_n`` alone. The datapath reset also follows the core soft reset, and the reset of the DAC FIFO's
write side follows either soft reset. No synchronizer drives the reset pins of the domain's flops. Each
release instead feeds one reset stage (``cbc_reset_stage``) per unit, and one per phasemeter, and each
stage drives the reset pins of its own unit only. A stage is a single flop on its unit's clock. The
synchronizer output clears it asynchronously and is also its data input, so the stage asserts with the
synchronizer and releases on the next core edge after it. Every stage of a release takes it on the same
edge, and the domain leaves reset as one, three ``clk_core`` edges after ``rst_n`` rises.

.. list-table:: Reset stages of the core domain, with the flops each reset in record 015
   :header-rows: 1
   :widths: 16 34 20 12 18

   * - Release
     - Unit
     - Stage
     - Group
     - Flops
   * - datapath
     - each built phasemeter, 24 stages
     - ``u_reset`` in the channel
     - c mod 4
     - 116 each
   * - datapath
     - west and south clusters, their own registers
     - ``g_reset.u_reset``
     - 0 and 1
     - 98 each
   * - datapath
     - ``cbc_loop_engine``
     - ``u_engine_reset``
     - 0
     - 883
   * - datapath
     - ``cbc_multiplier``
     - ``u_multiplier_reset``
     - 2
     - 137
   * - datapath
     - ``cbc_cordic``
     - ``u_cordic_reset``
     - 1
     - 79
   * - datapath
     - ``cbc_spgd``, sweep position
     - ``u_spgd_position_reset``
     - 1
     - 8
   * - DAC FIFO write side
     - ``cbc_dac_fifo``, write side
     - ``u_fifo_write_reset``
     - 2
     - 554
   * - core
     - ``cbc_spgd``
     - ``u_spgd_reset``
     - 1
     - 643
   * - core
     - ``cbc_regs``
     - ``u_regs_reset``
     - 3
     - 362
   * - core
     - ``cbc_spi_slave``, core side
     - ``u_spi_reset``
     - 3
     - 85
   * - core
     - ``cbc_trace``
     - ``u_trace_reset``
     - 2
     - 66
   * - core
     - ``cbc_mbist``
     - ``u_mbist_reset``
     - 3
     - 62
   * - core
     - ``cbc_adc_rx``, core side
     - ``u_adc_reset``
     - 3
     - 19
   * - core
     - ``cbc_test_access``
     - ``u_test_access_reset``
     - 3
     - 10
   * - core
     - ``cbc_clocks``, stagger counter and ADC divider
     - ``u_clocks_reset``
     - 3
     - 5
   * - core
     - ``u_loop_state`` and its collar
     - ``u_loop_state_reset``
     - 0
     - 20
   * - core
     - ``u_profile`` and its collar
     - ``u_profile_reset``
     - 3
     - 20
   * - core
     - ``u_grad_bank0`` to ``u_grad_bank2``, each with its collar
     - ``u_grad_bank0_reset`` to ``u_grad_bank2_reset``
     - 1
     - 20 each
   * - core
     - ``u_grad_bank3`` and its collar
     - ``u_grad_bank3_reset``
     - 2
     - 20
   * - core
     - ``u_trace_metric`` and ``u_trace_phase``, each with its collar
     - ``u_trace_metric_reset``, ``u_trace_phase_reset``
     - 2
     - 29 each

The macros' pin registers and BIST collars came after record 015, so their counts are those of the RTL. A
wrapper and its collar share one stage on the macro's group clock. The reset flops of a single-port wrapper
are its seven select, strobe and enable registers, and a collar has 13 more. A two-port trace wrapper adds
port B's BIST enable, and its collar eight registers of port B, 29 in all. The eight stages reset 178 flops.

The stages split a load that one flop could not release in a cycle. In record 015 the datapath
synchronizer drove the reset pins of 4,087 flops spread over 1,167 x 1,516 um. Its latest path ran through the
test bypass and nine buffers, all but one of them ``sg13g2_buf_1`` or ``sg13g2_buf_2``, in 7.45 ns, and
recovery failed by 1.87 ns at the slow corner.
The budget of each stage's tree is the core period less the stage's clock-to-output time, the library
recovery time and the setup uncertainty, 7.142 - 0.63 - 0.33 - 0.2 = 5.98 ns at the slow corner with
balanced clocks. A stage now drives at most 883 flops, and a phasemeter's stage 116. A phasemeter is the
unit of a cluster's stages because each cluster spans about 1 mm of the core, and one stage per cluster
would have left trees of 1,490 flops over that distance. The engine, the gradient search and the register
file keep one stage each, because each takes a single reset input.

Two paths hold the stages of a release together, both within one core cycle. The synchronizer output reaches
the data and clear pins of the release's stages across the core, and each stage reaches its unit. At 24
built channels the datapath release drives 30 stages (24 phasemeters, two clusters, the engine, CORDIC,
multiplier and the gradient search's sweep counter). At 32 channels eight more phasemeters and the north
cluster's registers bring it to 39. The core release drives 16 stages, eight of units and eight of macros.
Both paths are timed as ordinary setup and recovery paths on ``clk_core``. A stage whose input path failed would release its unit a
cycle after the others, so these paths carry no exception. Yosys merges flops that have the same clock,
clear and data, which would put one flop back in front of several units, so each stage's flop carries the
``keep`` attribute, which the merge honours. The stage takes its data from the synchronizer rather than from a
tie cell, so that the scan stitch does not take it for a synchronizer's first stage, and it sits in its
group's chains like any other flop.

A core soft reset asserts the datapath release while the engine is in the middle of its slots. The clear
spreads over the engine's flops (883 in record 015) within the reset tree's delay, and during that time a partly cleared slot
counter could address another channel's word in ``u_loop_state`` or ``u_profile``. The engine's memory
selects and write strobes are therefore gated by the soft-reset register of ``cbc_regs`` from the edge that
sets it, an ordinary synchronous path within one core cycle, and stay gated until the soft reset falls. By
then the engine holds its reset values, which make no access, until its stage releases it three edges
later. The gradient search and the trace writer take the same register as a synchronous enable. The
Interface document (section Resets) lists which accesses in flight complete and which are dropped.

In test mode each stage is bypassed like the synchronizers. Its clear and its output both follow the
domain's reset, which is ``rst_n`` in test mode, so ``rst_n`` drives every reset directly and no scan flop
resets another.

The dac and adc domains keep a single release. The dac release follows ``rst_n`` and either soft reset, like
the release of the FIFO's write side, and clears the FIFO's read side together with the lanes. The lanes take
the FIFO's entries without a register between, so a clear of the FIFO under running lanes could load a
cleared entry as a frame, and a core soft reset therefore resets the lanes too. In record 015 the dac reset
reached 205 flops within 682 x 412 um on a 20 ns clock, the adc reset 39 flops within 117 x 49 um, and the
FIFO's read side, then on a release of its own, 12.

Modes
-----

The chip has four timing modes, each with its own SDC.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Operation
     - Clocks
   * - func
     - Normal operation at 140 MHz
     - ``clk_core``, ``clk_dac``, ``spi_sck``, ``adc_clk``, ``adc_sck``
   * - shift
     - Scan load and unload at the 40 MHz test clock, one shift group per test-clock edge
     - ``clk_test`` on every flop through the shift-group gates
   * - capture
     - One capture edge of all four groups together
     - ``clk_test``
   * - mbist
     - March C- on the macros at 140 MHz, started through SPI
     - as in func, with the trace port B clock on the core clock

Case analysis fixes the static signals of each mode. In test mode (``test_mode`` high) the multiplexers in
``cbc_clocks`` put the dac, spi and adc domains on the group 3 clock, so those flops shift and capture like
every other flop.

.. list-table:: Case analysis
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Signal
     - func
     - shift
     - capture
     - mbist
   * - ``test_mode``
     - 0
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 0
     - 1
     - timed, 10 ns
     - 0
   * - Trace port B clock multiplexer selects
     - 0 (SPI clock)
     - 1 (group 2 clock)
     - 1 (group 2 clock)
     - 1 (group 2 clock)
   * - BIST enables of the macros (``A_BIST_EN``, ``B_BIST_EN``)
     - not held
     - not held
     - not held
     - 1

Scan enable in capture
----------------------

``scan_en`` is held only in shift, func and mbist. In capture it is an input with 10 ns input delay on
``clk_test``, so the shift-to-capture change is timed to the scan enable pin of every scan flop and to the
test enable of every functional clock gate. A capture pattern lowers ``scan_en`` after the last shift edge and
raises it after the capture edge. The setup check leaves the scan enable tree 25 - 10 - 0.2 = 14.8 ns less the
clock insertion at the flop, which is ample. The hold check is the harder one. ``scan_en`` may change at the
pad as early as the clock edge (minimum delay 0 ns), and the clock reaches the flops up to about 3.5 ns after
the pad at the slow corner (see Clock insertion), so the scan enable tree to each flop must be slower than the clock tree to that
flop. The repair adds delay at the root of the scan enable tree, where one buffer serves every flop, and not
at its leaves. The capture-mode timing run reports these paths at both corners.

Trace port B clock
------------------

The trace macros' port B is read on the SPI clock in function and is tested by BIST on the core clock. The
kit's Liberty times read data only from ``B_CLK``, so ``B_CLK`` and ``B_BIST_CLK`` both take the output of one
clock multiplexer per trace macro (``u_trace_metric_mux`` and ``u_trace_phase_mux`` in ``cbc_clocks``). The
select is the ``port_b_select`` output of the macro's own collar, which registers the BIST controller's
command twice so that the switch reaches the clock with the macro's other BIST pins. It is 0 (SPI clock) in
function and 1 (group 2 clock) during BIST, and changes only while that port is deselected with its BIST
enable high, so a short pulse at the switch accesses nothing. The mbist SDC holds the selects at 1 and the
BIST enables at 1, so the 5.1 ns port B read into the BIST comparator is timed at 140 MHz. The func SDC holds the selects at 0.

In test mode each select is forced to 1 (the select is ORed with ``test_mode``). The select registers are scan
flops, so without the force a shift would switch the port B clock between the group 3 and the group 2 clock
at random. With the force, the port B read data register shifts with its macro in group 2, and the shift
and capture SDCs hold the selects at 1.

Clock insertion
---------------

The ``clk_core`` pad is at the middle of the south edge (core x about 780 um). Its trunk runs north to the
four shift-group gates at about (780, 421) um, just south of the engine shelf, and each group's tree covers
the whole core. The farthest register is about 2.4 mm from the pad (0.46 mm of trunk and 1.92 mm to the
north-west or north-east corner). The limits are 3.5 ns of insertion from the pad and 0.6 ns of skew, in
each mode.

The flow builds the trunk and the upper levels of the group trees itself (``flow/clock_trunk.tcl``), before
the tree builder runs, once the group gates and the stagger counter stand at the root point. A
``sg13g2_buf_16`` at the pad's core-side pin drives the trunk to a second one at the root, which drives the
four group gates and the stagger counter. Each group gate drives a ``sg13g2_buf_16`` beside it, which drives
a west and an east buffer, and each of those drives the buffers of its two quadrants. The core's centre
lines divide the quadrants, and each quadrant buffer stands at the centre of the group gate's loads in its
quadrant. The west and east buffers stand midway between their quadrant buffers. The tree builder then
builds 16 trees, one from each quadrant buffer down, and leaves the levels above alone. The test-mode
inputs of the clock multiplexers take the clock above the tree builder's trees, since below each
multiplexer the domain's own tree adds its insertion. A tap at the leaves, as until record 018, put those
registers a whole tree late on the test clock (1.12 ns of port skew on ``clk_test`` in record 018), and a
tap on the group root, as in record 019, up to 0.77 ns early. After the tree is built, the ADC and DAC
multiplexers (group 3) and the two trace port B multiplexers (group 2) therefore move to the output of
their group's nearest quadrant buffer, one level below the root (``flow/cts_post.tcl``). The SPI
multiplexer stays on group 3's root net, where record 019 already had the SPI registers at a mean of
3.02 ns against the test clock's 2.77 ns. The root buffers of the SPI and trace port B trees stand next to
their multiplexer, as a gate's root buffers stand next to the gate, so that a ``sg13g2_buf_16`` and not the
multiplexer's ``sg13g2_mux2_2`` drives the wire to the domain's registers. In record 023 the multiplexers
took 0.58 to 0.62 ns over that wire at the slow corner, and the SPI and port B registers were the latest
on the test clock.

Where a leaf's registers straddle a macro, the tree builder's leaf buffer is legalized on one side of it
and drives the registers on the other over a long wire. Record 019 had two of the register file's
``ref_freq`` flops 380 um from their leaf buffer, on 0.29 pF of wire, at 0.26 ns of clock slew at the
typical corner against the limit of 0.15 ns. After the tree is built, a register more than 200 um from
its leaf buffer first moves to the nearest leaf buffer of the same tree and level that stands within
200 um of it and drives fewer than eight loads. Its tree is the root net above the chain of tree
buffers, so the register keeps its clock gates and its depth. The leaf buffer that it left returns to the
middle of the loads it keeps. Registers that find no such leaf move to a clone of their leaf buffer,
driven from the same net and placed at their centre. In record 025 one clone served four SPI registers and two others 600 um
south of them, on 0.36 pF, at 0.25 ns of clock slew at the typical corner against 0.15 ns. A clone for each
group of far registers within 200 um of each other (record 026) met the slew limit, but each clone then
hung on a long wire from its parent, the SPI front end's registers came 0.88 ns after the test clock's
mean, and port skew and removal failed on them. The flow keeps one clone per leaf buffer. On record
025's placement, 29 far registers join a nearer leaf and the clones fall from 33 to 19, and those four
SPI registers and the two south of them join leaves of the SPI tree beside them.

Before the trunk is built, every functional clock gate is cloned into leaf gates of at most eight registers
each, each placed at the centre of its registers (``flow/clock_gates.tcl``). A leaf gate takes the place of
a leaf buffer, so a gated register sits as deep in its group's tree as a free one, and no tree stands
between a gate and its registers. The clones share the gate's clock, enable and test enable, and the enable
nets are buffered to them like any other net. On record 015's placement the 79 functional gates became 383
leaf gates. On record 015's routed tree, before this step, the engine's stage gates drove up to 112
registers over 700 um through three buffer levels, and their registers were the latest sinks. The 13 long nets, the trunk and per group the root and half nets, carry a non-default rule of
double width and double spacing on Metal4 and Metal5, and global route keeps every clock net that clocks
no register to those two layers. The estimate below reads the delay and
transition tables of ``sg13g2_stdcell_slow_1p08V_125C.lib`` (``sg13g2_buf_16``, ``sg13g2_buf_8``,
``sg13g2_buf_4``, ``sg13g2_slgcp_1`` and the input capacitance of ``sg13g2_sdfrbp_1``) and the ``p2c`` arc of
``sg13g2_IOPadIn`` in ``sg13g2_io_slow_1p08V_3p0V_125C.lib``, for the rising edge. The wire is the platform's
Metal4 figure of 0.63 ohm/um at minimum width, halved at double width to 0.32 ohm/um, with 0.20 fF/um
assumed at double spacing. The fit to record 015's extraction (see Parasitic estimate) later gave 0.44 ohm/um
at minimum width, so the wire's share below is if anything high. A 1 mm stage then costs 0.25 ns (0.20 ns in the buffer and 0.04 ns of wire),
and its transition stays at 0.13 ns. The stock tree's wire model of 2.5 ohm/um would cost 0.5 ns/mm with the
same buffers at their best spacing and 0.7 to 1.2 ns/mm with the small buffers that the tree builder uses.

.. list-table:: Insertion delay of the farthest register, slow corner, rising edge
   :header-rows: 1
   :widths: 58 21 21

   * - Stage
     - Budget (ns)
     - Derived (ns)
   * - Input pad, ``pad`` to ``p2c`` into a ``sg13g2_buf_16``
     - 0.15
     - 0.13
   * - Trunk, 0.46 mm to the group gates
     - 0.6 with the branches
     - 0.17
   * - Group gate ``sg13g2_slgcp_1`` into a ``sg13g2_buf_16``
     - 0.75 with the functional gate
     - 0.21
   * - Branches, a half and a quadrant ``sg13g2_buf_16`` stage of up to 0.92 mm each
     - in the trunk line
     - 0.46
   * - Three local levels of ``sg13g2_buf_8`` at a fanout of 8
     - 1.0 with the leaf
     - 0.49
   * - Leaf gate ``sg13g2_slgcp_1`` into 8 flops (a free register's leaf ``sg13g2_buf_4`` takes 0.16)
     - in the local line
     - 0.29
   * - Total
     - 2.5
     - 1.75

With the 5% late derate the derived figure is 1.84 ns, which leaves 1.66 ns to the limit for detours around
the macros and for the coupling that extraction adds. The budget of 2.5 ns is kept. The falling
edge arrives about 0.5 ns later, because of the pad. The project's insertion and skew script measures both
figures on the routed design with extracted parasitics in func, shift, capture and mbist, from the first
clock tree on, and its run record replaces this estimate. The dac, spi and adc trees are small and local, and
in test mode they hang off group 3's root net, so that their own insertion brings them level with the
group trees.

On the routed design of record 010 the script read 5.38 ns of insertion and 4.70 ns of skew at the slow
corner, with the tree builder's tree. The flow therefore balances the tree after global route
(``flow/clock_balance.tcl``). Each early branch gets a chain of small buffers at its input, toward the
latency of the latest register, in up to three passes. A chain's buffers can each take more than the 0.2 ns
that the balance counts, so a trim then takes out the topmost delay buffer above any register that ends
more than half a step past the target, where no register below it falls more than a step short. With the
tree builder's own upper levels the script read 4.31 ns of insertion and 1.42 ns of skew (record 014), and
with the scripted trunk and branches 3.95 ns and 1.04 ns at the slow corner in func mode (record 015).
With the leaf gates, the trim and the fitted estimate it reads 2.77 ns and 0.42 ns at the slow corner and
1.37 ns and 0.33 ns at the fast one in func mode, on record 018's first ECO pass. In mbist the trace
macros' port B, on the core clock through their multiplexers, took the slow figures to 3.43 ns and
1.08 ns, and in shift and capture the SPI, DAC and ADC domains, which test mode puts on the group 3 clock
through the clock multiplexers, took them to 3.76 ns and 1.42 ns. The balance aims only the core clock's
registers in func mode, which leaves those branches out of it. With the multiplexers' test inputs on the
group root nets, record 019 reads 3.12 ns and 0.56 ns at the slow corner in func mode, and those
registers now arrive early: 3.21 ns and 1.40 ns in shift and capture and 3.12 ns and 1.31 ns in mbist, the
ADC receiver's registers at 2.00 ns against a mean of 2.77 ns. With the ADC, DAC and port B taps on the
quadrant buffers and the far-register clones, record 021 reads 2.99 ns and 0.45 ns at the slow corner in func
mode, 3.12 ns and 0.86 ns in mbist, and 3.53 ns and 1.26 ns in shift and capture, where the SPI registers,
tapped at the root, reach 3.70 ns and the clusters' earliest registers 2.24 ns. Record 023, with no clone
under a parent that drives eight, reads 3.07 ns and 0.54 ns in func mode, 3.24 ns and 0.83 ns in mbist and
3.28 ns and 0.87 ns in shift and capture. There the SPI and port B registers were the latest and the trace
metric macro's port B clock pin and the DAC lanes the earliest, all of them behind a multiplexer.

A second balance therefore follows with ``test_mode`` high and the port B multiplexers on the group clock,
to the same target, and walks up through each domain multiplexer's group-clock input. A chain at that input
delays only the test clock. A chain below it delays the domain's own clock too, whose pads are timed
against it. On record 025's global route the first balance left the core clock's registers between 2.58
and 2.99 ns at the slow corner. With test mode's selects the registers then read 2.27 to 3.54 ns, and after
the second balance, with 99 buffers in 93 chains, 2.58 to 3.00 ns.

The balance reads the clock on global-route parasitics, and those follow the extraction only as far as the
estimate does (see Parasitic estimate). With the platform's wire figures the estimate read each register's
latency 0.14 ns early at the median, and the spread of that error (0.28 ns from the 5th to the 95th
percentile) passed into the skew. With the fitted figures the estimate reads 0.25 ns late at the median,
and 94% of the registers lie within 0.1 ns of that offset, against 79% before. A common offset moves the
target and every register together and leaves the skew alone.

Lockup latches open on the falling edge, which the input pad passes about 0.55 ns after the rising edge.
The tree delivers both edges through the same cells, so the insertion and skew script and the balance count
each latch at the rising edge at its clock pin, like every flop (``flow/clock_sinks.tcl``). The falling
edge's lag belongs to the pad and lies inside the half cycle that a lockup latch is there to give. The script
reports the latches' latest falling edge apart.

Parasitic estimate
------------------

Every repair before routing, and the clock balance, judges nets on estimated parasitics. The flow's
estimate takes per-layer wire resistance and capacitance from ``flow/parasitics.tcl``, which
``scripts/fit_parasitics.py`` writes from a routed database and its extraction. The fit reads each net's
routed length on every layer and its extracted capacitance and resistance at the slow corner, takes out the
slow corner's capacitance scale of 1.12 and the cuts at the technology LEF's 20 ohm each, and solves for
the figures per um by least squares. It was run on record 015's detailed route and the ECO stage's
extraction of it, over 12,247 signal and 1,681 clock nets longer than 20 um.

.. list-table:: Fitted wire figures, nominal rules
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Layer
     - Signal wire share
     - Signal fF/um
     - Clock fF/um
     - Platform fF/um
     - Fitted ohm/um (platform)
   * - Metal2
     - 27.8%
     - 0.153
     - 0.157
     - 0.169
     - 0.45 (2.54)
   * - Metal3
     - 40.3%
     - 0.190
     - 0.216
     - 0.183
     - 0.44 (1.54)
   * - Metal4
     - 14.4%
     - 0.176
     - 0.110
     - 0.166
     - 0.44 (0.63)
   * - Metal5
     - 17.5%
     - 0.191
     - 0.181
     - 0.086
     - 0.44 (0.68)

The flow uses the signal figures on every net, scaled by 1.12 at the slow corner and 0.88 at the fast
one, and 20 ohm per cut. The platform's Metal5 capacitance was less than half the extracted one, which is
where most of the long nets run. On record 015's global route, the estimate of the nets above 0.1 pF read
0.70 of their extracted capacitance at the slow corner with the platform's figures, and 1.02 of it with the
fitted ones (10th to 90th percentile 0.86 to 1.21). Short nets read high with either set (median 1.44 and
1.51), which was not traced further. Clock nets above 0.1 pF read 1.08 of their
extraction. Where placement estimates a net, without a route, it uses the wire-share average of the same
figures.

Test
====

Scan chains and shift groups
----------------------------

Every flop is a scan flop on one of eight chains, except the two flops of the stagger counter. Chain k
(0 to 7) takes scan-in from the core side of ``beat[k]``'s pad on the west edge and drives scan-out on
``dac_data[k]``. In test mode ``cbc_core`` drives ``dac_data[k]`` from the scan-out buffer ``u_scan_out_<k>``,
which the flow's stitch script connects to the chain's last flop after placement. Chains 2g and 2g+1 form
shift group g, and every flop of a group is clocked from that group's gated clock.

The four group clocks come from four ``sg13g2_slgcp_1`` gates near the root of ``clk_core``. A 2-bit stagger
counter on the ungated root clock, reset by the core domain's reset (which follows ``rst_n`` in test mode),
counts while ``test_mode`` and ``scan_en`` are both
high. Gate g is enabled when the chip is not shifting or when the counter equals g. In shift each group
therefore pulses on one test-clock edge in four, and no two groups pulse on the same edge. In capture and in
function all four gates are enabled, so capture pulses every group together. The counter holds its value
through capture, and its state after a load is set by the number of shift edges modulo 4, which the pattern
generator models.

Each flop shifts at 10 MHz, a quarter of the test clock. A chain of L flops is loaded and unloaded in 4L
test-clock cycles, which is 100 us for chains of 1,000 flops.

Balance rules:

* Groups hold equal flop counts within 5%, and the two chains of a group are equal in length within 1%.
  Chains equal within 1% across groups would hold the groups to 1% as well and leave the 5% rule empty, so
  the 1% rule applies within a group.
* Each group is spread over the whole core. Phasemeter channel c is in group c mod 4, and the other units are
  assigned as in the Units table, with the assignment held as a parameter of ``cbc_core`` so the flop counts
  can be balanced after synthesis.
* Each macro and the registers at its pins are in one group.
* No chain ends on the first stage of a synchronizer.
* A chain that passes from one clock branch to another (another functional gate or another domain's
  multiplexed clock) gets a lockup latch (``sg13g2_dllrq_1``) at the crossing. The latch is transparent while
  the launching clock is low, so the captured bit is held for half a cycle beyond the launching edge and the
  skew between the branches cannot cause a hold race.

The project's chain script checks membership, lengths and group balance on the final netlist, and the scan
simulation loads and unloads every chain with the groups staggered.

Shift current
-------------

The shift groups bound the current that a scan load draws from the grid, which is the concern of the paper
*Design and Optimization of Test Solutions for Core-based System-On-Chip Benchmark Circuits Using Genetic
Algorithm*. Section I of that paper notes that power must be controlled during test because it can damage
the part, and Section II describes scheduling tests in sessions so that the tests that run at the same time
stay under a power limit. Here a session is one test-clock edge, and the four groups are the sessions of a
fixed schedule that repeats every four edges.

With N scan flops and a charge q drawn from the supply by one flop's shift (its clock pin and local clock
wire, its output with a random-fill toggle probability of one half, and the logic it feeds), an unstaggered
shift draws N q on every test-clock edge, all within the arrival spread of the clock tree. With four groups
only N/4 flops switch on each edge, so the charge per edge is N q / 4, and with it the peak current, since
the arrival spread of one group's tree is no wider than that of the whole tree. The average current falls
by the same factor, because each flop shifts once in four edges. Because every group is spread over the
whole core, every part of the grid sees a quarter of its own flops switch on each edge, and no region takes
a full group's current.

With the estimate of 8,000 flops and the typical figures of Power grid, q is 0.056 pC, so an unstaggered
edge would draw 448 pC and a staggered edge draws 112 pC. Spread over the 0.6 ns skew window, that is about
0.75 A against 0.19 A. The average power of a staggered shift at 40 MHz with random fill is 6.8 mW.

Test inputs
-----------

In shift and capture the specification times every pad at 40 MHz against the clock at its pin, with a
minimum input delay of 0 ns. The group clocks reach their registers 2.4 to 3.1 ns after the pad at the slow
corner, so each path from ``beat``, ``spi_cs_n``, ``spi_mosi``, ``adc_sdo`` and ``rst_n`` must take longer
than the tree to its registers, or hold fails. The flow's own constraints time these inputs on the
functional clocks, where ``beat`` and ``rst_n`` are asynchronous and carry no hold check, so the flow
repairs their hold once more on the shift constraints before detailed routing (``flow/route_pre.tcl``).

``rst_n`` reaches every reset pin in test mode through the bypasses of the resets block and the reset
stages. Hold buffers at those pins would slow the functional release from the stages as well, so the
repair delays ``rst_n`` once, with a chain of ``sg13g2_dlygate4sd3_1`` at its pad, until its removal checks
pass at both corners. In func mode ``rst_n`` only asserts the resets and clears the synchronizers, whose
bound of one core cycle from the pad leaves room for the chain. The other inputs get hold buffers. On
record 019's global route the chain took seven cells, and 414 cells in all took the inputs' worst hold from
-2.77 ns to +0.45 ns at the slow corner and to +0.09 ns at the fast one. On record 021's, with the ADC
synchronizer's test clock later, the chain took eleven cells, and the functional bound from ``rst_n`` into
the SPI front end, through the front end's own reset tree, read -4.27 ns extracted and -1.26 ns after the
ECO stage. The room for the chain is therefore not there, and the bound must limit it.

The repair therefore stops the chain while the functional bound from ``rst_n``, read on the flow's
constraints before the shift constraints replace them, keeps 1 ns. Each reset net whose pins still have
less than 0.35 ns of removal slack then gets delay cells of its own, one per round for up to twelve
rounds, unless its latest pin's functional room, read with ``test_mode`` low, would fall below the same
1 ns. On record 023's global route the chain stopped at one cell and 173 branch cells followed, and the
routed design meets recovery with 0.75 ns to spare. Removal missed by 0.155 ns at the fast corner on the
DAC FIFO's four reset synchronizer flops, which the estimate had read at 0.1 ns or more, so the branches
are repaired to 0.35 ns since record 025. There the chain stopped at one cell, 302 branch cells followed,
four branches were held by the functional bound, and removal passes in every mode once routed.

The beat inputs' hold repair keeps their functional bound of one core cycle as its setup check, read from
the pad with no input delay, and repairs to 0.55 ns more hold than the budget asks, since the routed clock
at their synchronizers came at least 0.45 ns later than the estimate. The test clock reaches the west
cluster's synchronizers about 3.4 ns late at the slow corner, and hold there asks for as much delay on the
beat path, so a bound of 5 ns left two inputs 0.38 ns short. With the bound of one core cycle every beat
input meets hold in record 023, and the bound passes with 0.32 ns to spare.

Leaving test mode
-----------------

In test mode every reset follows ``rst_n`` directly, so that no scan flop resets another. For the SPI front
end this bypasses its clear by ``spi_cs_n`` as well (``cbc_resets``), and its frame logic then runs on the
group 3 clock like any other flop. With ``scan_en`` low the logic takes each test-clock edge for a frame bit.
When ``test_mode`` falls, the clear by a high ``spi_cs_n`` returns, but only a ``spi_cs_n`` that is high
after the fall clears what the test clock left. The rule is the one between frames, 50 ns of ``spi_cs_n``
high, counted from the fall of ``test_mode``. A frame whose ``spi_cs_n`` is already low when ``test_mode``
falls continues the test clock's count and can be ignored, read another location or write one (Interface,
section SPI front end and resets). A
clear on the fall of ``test_mode`` itself would need a pulse made from a mode pin, and a clear by
``spi_cs_n`` in test mode would hold the frame logic in reset through every shift with ``spi_cs_n`` high, so
the design keeps the bypass and the rule. The effect lies in the frame logic alone, so register reads are
affected as trace reads are, and the trace macros' port B, its clock multiplexer and pin registers play no
part in it.

Memory BIST and test access
---------------------------

Memory BIST runs March C- at 140 MHz in two passes of four macros (the gradient banks, then the other four),
on both ports of the two-port macros. The sequence and the flags are given in the memories chapter. BIST is
controlled through the test instruction register in ``cbc_test_access``, which the host writes and reads
with ordinary SPI register frames. This is test control reached through a functional port, as in the paper
*Remote SoC Test through Network Management and IEEE 1500*, where Section 2 places a proxy agent between a
functional port and the cores' test wrappers and Section 4.2 maps each request of the port onto an
instruction of the wrapper instruction register. Here the SPI front end and the register file play the part
of the proxy, the test instruction register that of the wrapper instruction register, and the BIST status
bits are returned as ordinary register reads.

A BIST start is refused unless the run bit is clear, and a write that sets the run bit is refused while BIST
is active or in its deselect cycles, so the engine never uses March patterns as data. The contents of the
macros are lost after a run. The passes bound the macro current to that of four macros, and the BIST
workload is measured by signoff's power and IR checks against the same limit as the two main workloads.

Floorplan
=========

Core and die
------------

The core is square and sized for 50% utilization, counted as standard-cell area plus macro area over the
core area less the 200 x 200 um keep-out. The macro area from the kit's LEF sizes is 0.499 mm2:

.. list-table:: Macro sizes from the kit's LEF
   :header-rows: 1
   :widths: 40 12 24 24

   * - Macro
     - Count
     - Size (um)
     - Area (mm2)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 784.48 x 118.78
     - 0.186
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - 416.64 x 118.78
     - 0.198
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 2
     - 419.95 x 136.97
     - 0.115
   * - Total
     - 8
     -
     - 0.499

The flow's floorplan script sizes the core from the synthesized netlist. It counts the cells without the
synthesis buffers, which the flow removes, and every flop as its scan twin. On the netlist of record 015 it
counted 588,985 um2 of cells, 96,628 um2 of scan growth on 6,657 flops and 499,356 um2 of macros, so the core
area was 1,184,969 / 0.5 + 40,000 = 2,409,938 um2 and its side 1,552.4 um. Rounded up to twenty sites across
and two rows up, the core is 1,555.20 um wide and 1,557.36 um high, at 49.7% by this count.

The pin registers and BIST collars added 1,164 flops. On the netlist of record 019 the script counts
650,366 um2 of cells, 113,523 um2 of scan growth on 7,821 flops and the same macros, and 50% would take
a core of 1,601 um and a die of 2,324 um, past the die's goal below. The script therefore takes the
largest core that the goal leaves inside the pad ring, 2,280 - 2 x 360 = 1,560 um, rounded down to the
same 1,555.20 x 1,557.36 um, at 53.0% by this count. The floorplan check reads the legal placement, which
the clock tree stage starts from, and holds its figure between 45% and 57%. Record 029's synthesis, which
maps for shorter cones, counts 53.6% by the script, and record 030's legal placement reads 55.9%. The
mends of the functional faults after record 030 added about 3,800 um2 of cells, and the legal placement
of commit ed6fb70 reads 56.0%, which the window's former bound of 56% refused.

The requirement's 50% is therefore missed, and the README's table of targets lists the miss with these
figures. The floorplan check's window of 45% to 57% guards the flow against a floorplan that cannot be
placed or routed. It is not the requirement, and a netlist that passes it still misses 50%.

The die adds the pad ring on each side: 40 um from the core to the pads for the core power ring, 180 um of
pad, 70 um of bond pad and 70 um to the die edge for the seal ring. The die side is
1,557.36 + 2 x (40 + 180 + 70 + 70) = 2,277.4 um, rounded up to 2,278 um, or 5.19 mm2. The specification's
goal is a die of at most 2,280 um square (5,198,400 um2). A margin of 35 um would be too narrow for the power
ring derived under Power grid.

Regions
-------

The regions follow the data flow of the built design, whose 24 channels form the west and south clusters.
Coordinates are in um from the core's south-west corner. Every macro's pins lie on one long edge (the south
edge in R0), so each macro is placed unrotated (R0) or mirrored about the x axis (MX) with its pins facing a
logic channel, and its Metal4 supply pins run north to south. Each channel is sized for its logic and a
register at every functional pin of its macros.

The beat pads hold the two clusters to the west and south edges, and the engine shelf stands between them,
where both gather buses meet. The north cluster is not built, so the strip north of the shelf, a third of
the core, takes the four gradient banks in two rows around one gradient channel. The gradient search reads
one word from each bank in the same cycle, and all four banks' pins now face that channel. The trace pair
forms the east column, with its trace channel level with the engine band across the bus channel, so that the
engine's phase error reaches the trace writer straight out of the band's east mouth.

The engine band is 380 um high, above the 322 um that its logic needs at the placement density (see
Logic channels below), and the profile SRAM stands below it. With the band's south edge at the plan's
679 um, scaled to the 1,603 um core of commit 9b2a2a9 (a band of 305 um), that commit's placement put
210 of the engine's 940 flops, 65 of the CORDIC's 79 and 113 of the multiplier's 138 south of the profile
SRAM. The SRAM blocks Metal1 to Metal4 and Metal5 runs east to west, so every net between those cells and
the band went round the SRAM's west end, up to 1 mm of wire and 0.26 pF on a single-size driver (record
019). The south cluster gives up the height, and the clock root moves with the shelf, 36 um south of the
profile SRAM. Record 019's placement still leaves 142 of the engine's flops and 43 of the CORDIC's south of
the SRAM.

The host logic stands where these paths meet, north-east of the shelf around the bus channel's north end.
The SPI pads lie above it, the gradient channel's east mouth opens onto it, and the trace pair lies south of
it. Every host access to a macro passes through ``cbc_regs`` to the macro's owner. The engine owns loop state
and the profiles, and the band's east mouth opens into the bus channel 62 um south of the region. The
gradient search owns the banks, and its channel's east mouth opens onto the region. The SPI front end reads
the traces' port B from the trace channel, about 140 um south of the region. The south-east corner is left
to the DAC FIFO and lanes beside the ``dac_data`` pads, and the ADC receiver stands beside its pads south of
the keep-out.

.. list-table:: Regions of the 1,555.20 x 1,557.36 um core
   :header-rows: 1
   :widths: 24 16 16 44

   * - Region
     - x
     - y
     - Contents
   * - Keep-out
     - 1,355.2 to 1,555.2
     - 1,357.4 to 1,557.4
     - The analog group's process monitor and temperature sensor. No rows, a placement blockage and routing
       blockages on Metal1 to Metal5.
   * - Engine shelf
     - 190.1 to 974.6
     - 457.4 to 1,075.1
     - ``u_profile`` (MX) at y 457.38 to 576.16, the engine band from 576.16 to 956.34 with the engine, CORDIC,
       multiplier and the pin registers of both macros, ``u_loop_state`` (R0) at 956.34 to 1,075.12
   * - Gradient block
     - 190.1 to 1,043.5
     - 1,096.2 to 1,555.2
     - ``u_grad_bank0`` and ``u_grad_bank1`` (MX) in the south row at y 1,096.20 to 1,214.98, the gradient
       channel from 1,214.98 to 1,436.40 with the gradient search and the banks' pin registers,
       ``u_grad_bank2`` and ``u_grad_bank3`` (R0) in the north row at 1,436.40 to 1,555.18
   * - East column
     - 1,105.0 to 1,524.9
     - 563.2 to 968.6
     - ``u_trace_metric`` (MX) at y 563.22 to 700.19, the trace channel from 700.19 to 831.60 with the trace
       writer and the pin registers, ``u_trace_phase`` (R0) at 831.60 to 968.57
   * - West cluster, channels 0 to 11
     - 0 to 190
     - 0 to 1,557
     - Beside the west beat pads
   * - South cluster, channels 12 to 23
     - 190 to 1,105
     - 0 to 457
     - Beside the south beat pads, on both sides of the clock trunk
   * - DAC FIFO and lanes
     - 1,105 to 1,555
     - 0 to 563
     - Beside the ``dac_data`` pads, reached from the engine through the bus channel. The beats of channels
       18 to 23 cross it from their pads.
   * - SPI, registers, test access, BIST control
     - 975 to 1,355
     - 969 to 1,557
     - Around the bus channel's north end, east of the gradient block and under the SPI pads
   * - ADC receiver
     - 1,355 to 1,555
     - 969 to 1,357
     - Beside the ADC pads, south of the keep-out

The main sizes follow from the LEF sizes from east to west and from north to south. The column's east line
lies 30 um inside the core's east edge, which gives the east pads a vertical channel of their own, so the
trace pair starts at x 1,104.96, the site below 1,555.20 - 30 - 419.95. The bus channel takes 130 um, and
the shelf starts at 190.08, which leaves the west cluster a strip of 190 um. The north row of banks stands
against the core's north edge, on the last row that holds a bank. The two banks of a row stand two macro
halos (20 um) apart, since their short edges carry no pins, and loop state stands two halos below the
south row, since its north edge carries none either. The engine band's 380 um then place the profile
SRAM's south edge at y 457.38, and the clock root stands 36 um below it, at y 421.4.

The channels are sized at the placement density of 60% from the cell area that record 015's placement gave
each unit, with one ``sg13g2_sdfrbp_1`` of 68.95 um2 at each functional pin of a macro (address, data in,
bit mask, data out and the three enables). A 256 x 32 macro has 107 such pins, a 256 x 16 two-port macro
118 and a 256 x 64 macro 203. About a sixth of the cell area could not be given to a unit, so these are
lower bounds.

.. list-table:: Logic channels
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - Channel
     - Logic
     - Cells and pin registers (um2)
     - Needed at 60%, with 20 um of halos (um)
     - Height (um)
   * - Gradient channel, 843.36 um wide
     - Gradient search, bank wrappers
     - 72,200 and 29,500
     - 221
     - 221.42
   * - Trace channel, 419.95 um wide
     - Trace writer, trace wrappers
     - 11,300 and 16,300
     - 130
     - 131.41
   * - Engine band, 784.48 um wide
     - Engine, CORDIC, multiplier, shelf wrappers
     - 114,100 and 28,000
     - 322
     - 380.18

The engine band's rows hold its logic at 51%. The trace channel is centred on the band, at y 765.9.

.. list-table:: Macro fit, 1,555.20 x 1,557.36 um core
   :header-rows: 1
   :widths: 20 10 30 40

   * - Instance
     - Orientation
     - Placed at x, y (um)
     - Fit
   * - ``u_profile``
     - MX
     - 190.08 to 974.56, 457.38 to 576.16
     - Pins north onto the engine band, 130.4 um west of the trace pair
   * - ``u_loop_state``
     - R0
     - 190.08 to 974.56, 956.34 to 1,075.12
     - Pins south onto the engine band, 21.1 um below ``u_grad_bank0``
   * - ``u_grad_bank0``
     - MX
     - 190.08 to 606.72, 1,096.20 to 1,214.98
     - Pins north onto the gradient channel
   * - ``u_grad_bank1``
     - MX
     - 626.88 to 1,043.52, 1,096.20 to 1,214.98
     - As ``u_grad_bank0``, 20.2 um east of it
   * - ``u_grad_bank2``
     - R0
     - 190.08 to 606.72, 1,436.40 to 1,555.18
     - Pins south onto the gradient channel, 2.2 um inside the core's north edge
   * - ``u_grad_bank3``
     - R0
     - 626.88 to 1,043.52, 1,436.40 to 1,555.18
     - As ``u_grad_bank2``, 311.7 um west of the keep-out
   * - ``u_trace_metric``
     - MX
     - 1,104.96 to 1,524.91, 563.22 to 700.19
     - Pins north onto the trace channel, 30.3 um inside the core's east edge
   * - ``u_trace_phase``
     - R0
     - 1,104.96 to 1,524.91, 831.60 to 968.57
     - Pins south onto the trace channel, 388.8 um south of the keep-out

Every macro fits its region. The two 256 x 64 macros are 784.48 um wide, more than half the core, which is
why they form a centre shelf. The floorplan check requires at least 60 um of rows in front of every macro's
pins, to the next macro, the keep-out or the core's edge.

Bus channels
------------

Each cluster sends one 28-bit gather bus to the engine and receives one 30-bit scatter bus, so the two built
clusters bring two buses of each kind across the core, 116 wires in all. The engine band is closed to the
north and south by the two 256 x 64 macros, which span the shelf's whole width and block Metal1 to Metal4, so
no wire crosses them north to south. The band has two mouths. The west mouth at x 190 is 380 um tall and
opens onto the west cluster. The east mouth at x 975 opens into the bus channel, the 130 um gap between the
shelf and the trace pair, which is kept free of macros. The south cluster's buses run north through the
channel from y 457, the DAC FIFO's words leave through its south end, and the gradient search and the host
logic enter it from its north end. In the channel these use the vertical layers Metal2 and Metal4, which
have about 270 tracks each across its width, less the TopMetal1 pair's via stacks. The engine's path to the
trace writer crosses the channel east to west on Metal3 and Metal5. The placer is held to 30% density in the
channel from 60 um south of the shelf to 60 um north of it.

The multiplier stands at the band's east end. During global placement its registers are held in a block of
190 by 220 um, centred on the band and ending 10 um west of the shelf's east edge, with the product column
facing the engine and the operand columns facing the mouth. From the repair on they move like any other
cell. Placed freely, they spread over about 400 by 500 um into the channel, whose lower density drew the
carry-save tree apart (run record 032).

The first floorplan had a 65.5 um channel, the column flush with the core's east edge and 40 um between the
back-to-back pairs. Its global route ended with an overflow of 7,067, on the vertical layers in the channel
and in the narrow gaps, whose placed logic had no vertical way out, and on the horizontal layers at the east
pads (run record 007). The channel was widened to 130 um, the gaps to 78 um, and the column was moved 30 um
inside the core so that the east pads' nets have a vertical channel of their own. Global route of the placed
design then ended with no overflow (run record 008). Until record 015 the gradient banks stood in the east
column with the trace pair, and the strip north of the shelf held no macro and, with the north cluster
unbuilt, little logic.

The east pads enter south and north of the trace pair and through the trace channel. Metal5 runs east to
west and is free over the macros apart from their supply straps, so a pad net that meets a macro crosses it
on Metal5. Four pads face the keep-out (``rst_n`` and ``irq`` on the north edge, ``adc_cs_n`` and
``adc_sdo`` on the east edge). Their nets run in the 40 um margin between core and pads to the nearest edge
of the keep-out before they enter the core.

SRAM antenna diodes
-------------------

The SRAMs' abstracts give each input pin its gate area and the metal of the pin, but not the macro's own
wire behind it, which takes up to 41% of the antenna limit, and an SRAM output's driver joins the top's
wire only through the macro's metal. OpenROAD's antenna check therefore passes nets that the kit's rules
reject in the GDS. Before global route the flow puts an ``sg13g2_antennanp`` on every SRAM input net, beside
the pin, and beside every gate that an SRAM output drives (``flow/macro_diodes.tcl``). The diodes start at
the macro's edge, and legal placement takes them to the nearest free site outside the 10 um halo. On record
034's tree that gave a median of 36 um and at most 128 um between a diode and its pin. A repair that
buffers such a net at the SRAM pin leaves the diode on the driver's side, so the hold repair before
detailed routing and every pass of the ECO stage give a new diode to each SRAM net that has none. ``make strict-antenna`` measures the final GDS with the kit's antenna rules, counting a diode
or a driver on each layer only where the metal up to that layer joins it.

Pad ring
--------

Each edge has 17 pads: 14 signal pads, one core VDD, one core VSS and one I/O supply pad, so each core rail has
four pads. Signal pads are ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut16mA``, and the supply pads are
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The pad order of each
edge is tabled in the Interface document (section Ports). It runs west to east on the north and south edges
and south to north on the east and west edges.

Every pad is 80 um wide and 180 um deep. The centres are 96 um apart, and the first lies 13 um from the core's
corner line, so the last lies 1,549 um along the edge and 11 um short of the far corner line. Each corner cell
(``sg13g2_Corner``, 180 x 180 um) ends 40 um before the core's corner line, which leaves 13 um and 11 um to
the end pads. Pad fillers close the gaps, and a 70 x 70 um bond pad sits outside each pad. The clock pad
``clk_core`` is the ninth pad of the south edge, at core x 781 um.

Power grid
----------

Power estimate
~~~~~~~~~~~~~~

Static IR drop is limited to 2% per core rail at 1.25 times the power of the heavier workload, which is 1.6%
of 1.2 V, or 19.2 mV per rail, at the workload's own power. The estimate below reads the kit's typical
figures at 1.2 V and 25 C: the internal energies and pin capacitances of ``sg13g2_stdcell_typ_1p20V_25C.lib``
(``sg13g2_sdfrbp_1`` for flops, ``sg13g2_nand2_1`` for logic) and the energy per access in the typical
Liberty of each macro. It assumes 8,000 flops (a quarter of the cells), 2 fF of clock wire per flop, 13 fF on
a flop output and 10 fF on a gate output, and a toggle rate of 0.2 per cycle in full lock. No clock gating is
counted.

.. list-table:: Power in full lock with gradient search, typical figures
   :header-rows: 1
   :widths: 22 56 22

   * - Part
     - Basis
     - Power (mW)
   * - Clock of the flops
     - 21 fJ in the flop's clock pin per cycle, 4.9 fF of pin and wire at 1.2 V, 2.5 fJ of tree buffers,
       140 MHz
     - 34.3
   * - Flop outputs
     - 36 fJ internal and 13 fF per toggle, rate 0.2
     - 10.2
   * - Logic, 24,000 cells
     - 2.0 fJ internal and 10 fF per toggle, rate 0.2
     - 6.2
   * - Macros
     - ``u_loop_state`` 6 and ``u_profile`` 2 accesses per slot at about 55 pJ, each gradient bank 1.25
       accesses per slot at about 30 pJ, traces a few accesses per sweep
     - 10.4
   * - Total
     -
     - 61

The full-lock workload draws about 61 mW (51 mA). Scan shift with random fill draws about 6.8 mW, because each
flop shifts at 10 MHz. The second BIST pass draws about as much as full lock, because its four macros take
25 mW and the clock of every flop still runs. signoff's power check on the bench's
workload runs replaces these figures, and its IR check measures the drop on the routed grid for each
workload and for BIST.

The grid is sized for twice the estimate, 102 mA per rail, because the flop count and the activity are
assumptions until the first synthesis and the workload run.

Structure
~~~~~~~~~

The grid has a core ring on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides) joined to the four
VDD and four VSS pads, a mesh of TopMetal1 vertical and TopMetal2 horizontal straps over the whole core,
Metal1 rails on every row joined to the TopMetal1 straps by via stacks, and Metal5 straps over each macro that
cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and are joined up to TopMetal1. ``VDD!`` and
``VDDARRAY!`` both connect to VDD. Signals route on Metal1 to Metal5 only, so the TopMetal layers carry the
grid alone.

.. list-table:: Grid
   :header-rows: 1
   :widths: 24 16 16 44

   * - Layer and use
     - Width (um)
     - Pitch per net (um)
     - Placement
   * - TopMetal1 and TopMetal2 core ring
     - 12
     - one ring per net
     - 4.5 um from the core, 5 um between VDD and VSS rings
   * - TopMetal1 straps, vertical
     - 4
     - 100
     - VDD and VSS 30 um apart, aligned so that one pair is centred on the rows of the bus channel, which puts
       VDD at x = 92.25 + 100k and VSS at x = 22.25 + 100k in the 1,560 um plan (straps at x 1,092.25 and 1,122.25 in the channel)
   * - TopMetal2 straps, horizontal
     - 3
     - 100
     - VDD and VSS 50 um apart
   * - Metal1 rails
     - 0.44
     - every row
     - Follow the rows, joined to every TopMetal1 strap they cross
   * - Metal5 over each macro
     - 5
     - two straps per net
     - Four straps across the macro's width, VDD and VSS alternating 30 um apart

The ring's two lines stand 5 um apart, since the kit recommends 5 um beside a TopMetal2 line wider than
5 um over a run of more than 50 um (TM2.bR). On the west and east edges the grid generator joins the ring to
the supply pads. On the north and south edges the VSS straps on TopMetal1 run on to the pad ring's VSS bus,
and each VDD pad's TopMetal2 pin joins the outer ring through two TopMetal2 bars of 25 um with 15 um between
them, since TopMetal2 wider than 30 um in both directions needs slits (Slt.c.TM2). ``make top-metal-drc``
runs the kit's main and full rules on the final GDS above Via4, with the project's own measure of TM2.bR.

The strap pitch is set by the floorplan. The rows in the bus channel between the engine shelf and the east
column are cut off by macros on both sides for parts of their length, so they are fed only by straps that
lie over the channel's own rows. Rows stop 10 um short of every macro, so the 65.5 um channel holds 45.5 um
of rows, and a VDD and a VSS strap 50 um apart cannot both lie over them. The straps of each period are
therefore 30 um apart. The flow aligns the pattern to the placed macros, so that one pair is centred on the
channel's rows with 5.75 um from each strap to the rows' ends, and the offsets follow the core when it is
scaled. Every other row segment between macros is longer than 100 um.

Drop budget
~~~~~~~~~~~

The drop is taken in four parts. The ring and the mesh are modelled as a square core of side a held at the
ring's potential on all four sides, with the current I drawn evenly over its area. The mesh then has its
largest drop at the centre,

    dV_mesh = 0.0737 x I x R_mesh,

where 0.0737 is the peak of the solution of Poisson's equation with unit load on the unit square with zero
boundary, and R_mesh is the larger of the two directions' sheet resistances, R_TM1 x s / w1 and
R_TM2 x s / w2, for straps of width w at pitch s per net. The ring is fed by one pad at about the middle of each
side, and the current leaves it evenly along its length, so each half side carries I/8 at the pad falling to
zero at the corner,

    dV_ring = I x R_ring x a / (32 x w_ring).

A Metal1 rail fed from straps at pitch s on both sides, carrying a current i per um, drops

    dV_rail = i x r_rail x s^2 / 8,

and a via stack from Metal1 to TopMetal1 carries i x s. The sheet resistances are from the kit's technology
LEF (``RESISTANCE RPERSQ``): TopMetal1 0.021, TopMetal2 0.0145, Metal5 0.103 and Metal1 0.135 ohm per
square. The ring bound uses TopMetal1, the higher of the two.

.. list-table:: Drop per rail at the design current of 102 mA
   :header-rows: 1
   :widths: 30 50 20

   * - Part
     - Figures
     - Drop (mV)
   * - Ring
     - w_ring = 12 um, a = 1,560 um, TopMetal1
     - 8.70
   * - Mesh
     - R_mesh = max(0.021 x 100 / 4, 0.0145 x 100 / 3) = 0.525 ohm per square
     - 3.95
   * - Metal1 rails
     - Twice the average cell current density, 3.78 um rows, 0.307 ohm/um, s = 100 um
     - 0.13
   * - Via stacks
     - 34 uA per stack through about 10 ohm (nine cuts per level under a 4 um strap)
     - 0.34
   * - Macro straps and their TopVia1 arrays
     - 13 mA into a 256 x 64 macro (its BIST current at twice the estimate) over two 5 um straps per net
     - 0.49
   * - Total
     -
     - 13.6

The total of 13.6 mV is 71% of the 19.2 mV budget at twice the estimated power, and 6.8 mV (0.57% of 1.2 V)
at the estimate. The widths come from the budget as follows. With the ring at 12 um, the widest that fits the
40 um margin with the 4.5 um ring offset, 5 um between the rings and 6.5 um of clearance to the pads, the
ring takes 8.7 mV, and the
mesh may take 4.3 mV of the 13 mV given to ring and mesh, which needs R_mesh at or below 0.57 ohm per square.
TopMetal1 then needs at least 3.7 um at 100 um and TopMetal2 at least 2.5 um, rounded up to 4 um and 3 um.
The model holds the whole boundary at the ring's potential and spreads the load evenly, which the engine
shelf's higher density and the four discrete pads violate, and the remaining 5.6 mV of the budget is kept
for that. The ring carries at most 12.8 mA on a side, far below the TopMetal1 current density limit of
15 mA per um of width.

The flow's power grid script builds this grid, the CI floorplan check holds its layers, and signoff's IR check
on the routed design gives the measured drop for each workload.
