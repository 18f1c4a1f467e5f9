Interface
=========

Cordonbleu-CBC is a 32-channel phase controller for coherent beam combining. It takes 32 squared beat notes
on ``beat[31:0]``, locks a digital PLL to each, and closes a piston loop per channel whose actuator words
leave on eight serial DAC lanes. A gradient search reads the far-field power from a serial ADC and moves the
setpoints. A host reaches the registers, the eight memories, the traces and the memory BIST through an SPI
slave port, and receives an interrupt on ``irq``. This chapter gives what is seen at the chip's ports and
registers: the port list, the SPI frame, the register and memory maps, the DAC and ADC protocols, the resets,
and the outcome wherever two requests can meet on one address or resource.

Clocks and domains
------------------

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 14 20 14 52

   * - Domain
     - Source
     - Period
     - Logic
   * - core
     - ``clk_core``
     - 7.142 ns
     - Phasemeters, loop engine, gradient search, traces, registers, test access, BIST, DAC FIFO write side,
       ADC receiver's core side. Each flop is on one of four shift-group clocks gated from ``clk_core``.
   * - adc
     - ``clk_core`` divided by 8
     - 57.136 ns
     - ADC receiver's serial side. The divided clock is forwarded to ``adc_sck``.
   * - dac
     - ``clk_dac``
     - 20 ns
     - DAC FIFO read side and the eight lane serializers.
   * - spi
     - ``spi_sck``
     - 50 ns or longer
     - SPI front end and the trace macros' read port.

``clk_dac`` and ``spi_sck`` are asynchronous to ``clk_core``. The adc domain is a divided copy of the core
clock, so its transfers into the core domain are timed as synchronous paths. When ``test_mode`` is high the
adc, dac and spi domains run on the shift-group 3 clock, so every flop can shift, and the trace macros' read
port runs on the shift-group 2 clock with the rest of those macros.

Ports
-----

Pads are ``sg13g2_IOPadIn`` for inputs and ``sg13g2_IOPadOut16mA`` for outputs. Every output drives at all
times (there is no tri-state). Budgets count from the clock's pad. The board load is 5 pF on every output.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 16 6 10 12 56

   * - Port
     - Dir
     - Edge
     - Clock
     - Timing and function
   * - ``beat[31:0]``
     - in
     - west 0 to 11, south 12 to 23, north 24 to 31
     - none
     - Squared beat notes, asynchronous, each through a two-stage synchronizer. ``beat[7:0]`` are the
       scan-in ports of chains 0 to 7 in test mode (10 ns on the test clock).
   * - ``clk_core``
     - in
     - south
     - 
     - Core clock, 140 MHz. The 40 MHz test clock in shift and capture.
   * - ``clk_dac``
     - in
     - south
     - 
     - DAC clock, 50 MHz, asynchronous to ``clk_core``.
   * - ``rst_n``
     - in
     - north
     - none
     - Chip reset, active low, asserted asynchronously, released through a synchronizer per domain.
   * - ``test_mode``
     - in
     - west
     - none
     - High in scan shift and capture, low in function and memory BIST. Static in each mode.
   * - ``scan_en``
     - in
     - west
     - ``clk_test``
     - Scan shift enable. Held low in function and BIST, high in shift, timed (10 ns) in capture.
   * - ``spi_sck``
     - in
     - north
     - 
     - SPI clock, mode 0, up to 20 MHz. Low whenever ``spi_cs_n`` is high.
   * - ``spi_cs_n``
     - in
     - north
     - ``spi_sck``
     - Frame select, active low. 20 ns input delay.
   * - ``spi_mosi``
     - in
     - north
     - ``spi_sck``
     - Host data, sampled on the rising edge of ``spi_sck``. 20 ns input delay.
   * - ``spi_miso``
     - out
     - north
     - ``spi_sck``
     - Read data, launched on the rising edge of ``spi_sck`` one full period before the host samples it on
       the next rising edge. 20 ns output delay. Low outside the data phase of a read frame.
   * - ``irq``
     - out
     - north
     - none
     - Interrupt, active high, a level from a core-domain register. Asynchronous to the host.
   * - ``dac_data[7:0]``
     - out
     - east
     - ``clk_dac``
     - Serial data of lanes 0 to 7, launched on the rising edge of ``clk_dac``. 8 ns output delay. In test
       mode, the scan-out ports of chains 0 to 7.
   * - ``dac_sync_n``
     - out
     - east
     - ``clk_dac``
     - Frame strobe of all lanes, low for the 24 bits of a frame. High in reset.
   * - ``dac_ldac_n``
     - out
     - east
     - ``clk_dac``
     - Load strobe of all lanes, low for one cycle after a complete set. High in reset.
   * - ``adc_sck``
     - out
     - east
     - ``adc_clk``
     - ADC serial clock, the divided core clock (17.5 MHz) forwarded through the pad. Runs whenever the
       core domain is out of reset.
   * - ``adc_cnv``
     - out
     - east
     - ``adc_sck``
     - Conversion start, high for one ``adc_sck`` period per sample. 23 ns output delay.
   * - ``adc_cs_n``
     - out
     - east
     - ``adc_sck``
     - ADC read select, low for the 16 read bits. 23 ns output delay.
   * - ``adc_sdo``
     - in
     - east
     - ``adc_sck``
     - ADC serial data, MSB first, sampled on the rising edge of the divided clock. 23 ns input delay.

The supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``, one core VDD, one core VSS and one I/O supply pad on each edge. Pad instances are
named ``u_pad_`` followed by the port and bit (``u_pad_beat_5``, ``u_pad_dac_data_3``) or the supply and
edge (``u_pad_vdd_west``, ``u_pad_iovss_south``).

.. list-table:: Pad order (west to east on north and south, south to north on east and west)
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pads
   * - West
     - beat[0] to beat[6], vdd, iovdd, vss, beat[7] to beat[11], test_mode, scan_en
   * - South
     - beat[12] to beat[17], clk_dac, vdd, clk_core, vss, iovss, beat[18] to beat[23]
   * - North
     - beat[24] to beat[31], vdd, iovdd, vss, spi_sck, spi_cs_n, spi_mosi, spi_miso, rst_n, irq
   * - East
     - dac_data[0] to dac_data[7], vdd, iovss, vss, dac_sync_n, dac_ldac_n, adc_sck, adc_cnv, adc_cs_n,
       adc_sdo

SPI port
--------

Frames
~~~~~~

The SPI port is a slave in mode 0. ``spi_sck`` idles low, the host drives ``spi_mosi`` ahead of each rising
edge, and the chip samples it on the rising edge. Every field is sent MSB first. A frame starts when
``spi_cs_n`` falls and ends when it rises. Bits are counted by rising edges of ``spi_sck`` while ``spi_cs_n``
is low, starting at 1.

.. list-table:: Frame layout
   :header-rows: 1
   :widths: 18 20 20 42

   * - Field
     - Write frame bits
     - Read frame bits
     - Contents
   * - Command
     - 1 to 8
     - 1 to 8
     - ``0x02`` write, ``0x03`` read
   * - Address
     - 9 to 24
     - 9 to 24
     - 16-bit word address
   * - Dummy
     - 
     - 25 to 32
     - Ignored on MOSI. MISO is low.
   * - Data
     - 25 to 88
     - 33 to 96
     - 64 data bits. On a write the host sends them on MOSI. On a read the chip sends them on MISO.

Every frame carries 64 data bits. A location narrower than 64 bits takes the low bits of a write and ignores
the rest, and a read returns it zero-extended. A frame with any other command is ignored as a whole. It makes
no access, and MISO stays low.

The access is made at a fixed bit, never at the rise of ``spi_cs_n``:

* A write is requested at the rising edge of bit 88, when the last data bit has been sampled. A write frame
  that ends before bit 88 writes nothing.
* A read is requested at the rising edge of bit 24, when the address is complete. Data bit 63 is launched
  on ``spi_miso`` at the rising edge of bit 32 and sampled by the host at the rising edge of bit 33. Data
  bit 0 is launched at the rising edge of bit 95 and sampled at bit 96. A read frame that ends after bit 24
  but before bit 96 still makes its access, which has no side effect, and returns only the bits that were
  clocked. A read frame that ends before bit 24 makes no access.
* Bits after bit 88 of a write frame or bit 96 of a read frame are ignored, and MISO is low during them.

Reads have no side effect anywhere in the chip. In particular no status bit is cleared by a read.

A completed word and its request are held in registers that only ``rst_n`` resets, not in the frame logic
that ``spi_cs_n`` clears. They hold until the next complete word, so the host may raise ``spi_cs_n`` at any
time after the last rising edge of a frame, and the request still reaches the core exactly once.

``spi_cs_n`` must stay high for at least one ``spi_sck`` period (50 ns) between frames, and must fall at
least one period before the first rising edge of ``spi_sck``. Frames are served one at a time. The next
request can complete no sooner than 24 bit periods (1.2 us at 20 MHz) after the previous one, and the core
finishes any access within 0.29 us (see below), so the host needs no flow control.

Read timing
~~~~~~~~~~~

The host samples data bit 63 at the rising edge of bit 33, and the chip launches it at the rising edge of
bit 32, when the front end loads its shift register from the read data register of ``cbc_regs``. That
register must therefore hold the data before the edge, eight bit periods after the request at bit 24. It
keeps its value until the next read completes, so the crossing into the spi domain needs no synchronizer.
The longest path is a read of a single-port macro:

.. list-table:: Read request to data, worst case
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Core cycles
     - ns
   * - Request toggle through the two-stage synchronizer, including a late first stage
     - 3
     - 21.4
   * - Capture of the held word in the core, then the owner's request from ``cbc_regs``
     - 2
     - 14.3
   * - Owner's reply (engine or gradient search), at most
     - 24
     - 171.4
   * - Read data into the read data register
     - 1
     - 7.1
   * - Setup allowance of that register into the spi domain
     - 1
     - 7.1
   * - Total
     - 31
     - 221.4

Eight bit periods at 20 MHz are 400 ns, which leaves 178 ns. If an owner does not reply within 32 cycles,
``cbc_regs`` completes the access itself (see the status register), so the path is bounded at 279 ns in any
case. A register read needs no owner reply and is ready 5 cycles after the request. Trace reads do not
enter the core. The front end reads the trace macro's port B in the spi domain, with the address presented
after bit 24, taken by the port's pin registers at bit 25 and the data registered by bit 27.

Register map
------------

Addresses 0x0000 to 0x00FF select registers, each one 64-bit word. Bits not listed read as zero and ignore
writes. Unused addresses in this range read as zero and ignore writes. RW registers read back what was
written, RO registers ignore writes, W1C bits are cleared by writing 1, and WO bits act on a write of 1 and
read as given. The core takes each request at the fourth rising edge of ``clk_core`` after the rising edge of
its access bit (bit 88 of a write, bit 24 of a read), or at the fifth when the first edge comes too soon for
the first stage of the request synchronizer. This is the request's edge below, and a written register holds
its new value from that edge on. Reset values apply after ``rst_n``. The core soft reset and the dac soft
reset clear only the run bit among the registers.

.. list-table:: Registers
   :header-rows: 1
   :widths: 9 20 14 9 10 38

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - [31:0]
     - RO
     - 0xCBC11801
     - [31:16] 0xCBC1 part, [15:8] built channel count (24 in this build), [7:0] revision 1.
   * - 0x0001
     - ``CONTROL``
     - [0] ``run``
     - RW
     - 0
     - Runs the loop engine and the gradient search. Cleared by every reset. A write setting it is refused
       while BIST is busy or a soft reset is in progress.
   * - 
     - 
     - [6:4] ``profile``
     - RW
     - 0
     - Beam profile (0 to 7) whose setpoints, offsets and gains the engine uses.
   * - 
     - 
     - [8] ``spgd_enable``
     - RW
     - 0
     - Gradient search runs while this bit and ``run`` are set.
   * - 0x0002
     - ``STATUS``
     - [0] ``fifo_overflow``
     - W1C
     - 0
     - A DAC set was dropped because the FIFO could not take all four entries. Set two cycles after the
       engine's write of the set's index 0.
   * - 
     - 
     - [1] ``run_refused``
     - W1C
     - 0
     - A write setting ``run`` was refused because BIST was busy or a soft reset was in progress. Set at the
       request's edge.
   * - 
     - 
     - [2] ``bist_refused``
     - W1C
     - 0
     - A BIST start was refused because ``run`` was set or BIST was busy. Set one cycle after the request's
       edge.
   * - 
     - 
     - [3] ``host_refused``
     - W1C
     - 0
     - An access to 0x1000 to 0x15FF was refused because the core datapath was in reset or BIST was busy. A
       refused read returns zero, a refused write is dropped. Set at the request's edge.
   * - 
     - 
     - [4] ``host_timeout``
     - W1C
     - 0
     - A memory owner did not reply within 32 cycles. The read returned zero. Set 32 cycles after the
       request's edge.
   * - 
     - 
     - [5] ``bist_done``
     - W1C
     - 0
     - A BIST run finished or its abort completed. Set two cycles after ``bist_busy`` falls.
   * - 
     - 
     - [6] ``bist_fail``
     - W1C
     - 0
     - A BIST run finished with a failing macro. Set with ``bist_done``.
   * - 
     - 
     - [16] ``run``
     - RO
     - 0
     - Live copy of the run bit.
   * - 
     - 
     - [17] ``bist_busy``
     - RO
     - 0
     - BIST active or in its deselect cycles.
   * - 
     - 
     - [18] ``core_reset_active``
     - RO
     - 0
     - The core soft reset and its release are in progress.
   * - 
     - 
     - [19] ``dac_ready``
     - RO
     - 0
     - The DAC FIFO read side is out of reset, seen in the core domain.
   * - 0x0003
     - ``IRQ_MASK``
     - [6:0]
     - RW
     - 0
     - Enables for ``STATUS[6:0]``. ``irq`` is high while any sticky bit is set and enabled.
   * - 0x0004
     - ``SOFT_RESET``
     - [0] ``core``
     - WO
     - 0
     - Writing 1 resets the core datapath. Reads 1 while that reset and its release are in progress.
   * - 
     - 
     - [1] ``dac``
     - WO
     - 0
     - Writing 1 resets the dac domain and the DAC FIFO. Reads 1 while that reset is in progress.
   * - 0x0008
     - ``WINDOW_SLOTS``
     - [5:0]
     - RW
     - 32
     - Correlation window of every phasemeter in 8-cycle slots, 1 to 32. 0 acts as 32.
   * - 0x0009
     - ``REF_FREQ``
     - [23:0]
     - RW
     - 0
     - Programmed reference frequency as an NCO word (2^24 is ``clk_core``).
   * - 0x000A
     - ``DPLL_KP``
     - [15:0]
     - RW
     - 0
     - Proportional gain of every channel's DPLL.
   * - 0x000B
     - ``DPLL_KI``
     - [15:0]
     - RW
     - 0
     - Integral gain of every channel's DPLL.
   * - 0x000C
     - ``LOCK_THRESHOLD``
     - [15:0]
     - RW
     - 0
     - Largest residual magnitude (turns, 2^16 is one turn) that counts as locked.
   * - 0x000D
     - ``LOCKED``
     - [31:0]
     - RO
     - 0
     - Lock flag of each channel. Unbuilt channels read 0.
   * - 0x0010
     - ``SPGD_GAIN``
     - [15:0]
     - RW
     - 0
     - Unsigned gain of the average gradient.
   * - 0x0011
     - ``SPGD_AMPLITUDE``
     - [15:0]
     - RW
     - 0
     - Perturbation amplitude in turns (2^16 is one turn).
   * - 0x0012
     - ``SPGD_SHIFT``
     - [3:0]
     - RW
     - 0
     - Right shift of the product of gain and gradient sum.
   * - 0x0013
     - ``SPGD_PHASE_SWEEPS``
     - [7:0]
     - RW
     - 8
     - Sweeps in each perturbation phase. Values below 5 act as 5.
   * - 0x0014
     - ``SPGD_SETTLE_SWEEPS``
     - [7:0]
     - RW
     - 4
     - Sweeps at the start of each phase whose metric samples are not used. Values below 4 act as 4, which
       keeps out every sample converted before the phase's perturbation reached the actuators.
   * - 0x0015
     - ``SPGD_SAMPLES``
     - [1:0]
     - RW
     - 0
     - Base-two logarithm of the metric samples taken in each phase.
   * - 0x0016
     - ``SPGD_STATUS``
     - [15:0] ``iteration``, [18:16] ``valid_count``, [24] ``shortfall``
     - RO
     - 0
     - Iterations since the last start, valid gradients per channel (0 to 4), and a phase with too few
       samples since the last start. The iteration and valid counts rise at the end of the update sweep that
       carries the iteration's setpoint updates. An iteration whose pass or update sweep a stop cuts off is
       not counted.
   * - 0x0018
     - ``DAC_COMMAND``
     - [3:0]
     - RW
     - 0x3
     - Upper four bits of every DAC frame's command byte (0x3 writes and updates on common quad DACs).
   * - 0x0019
     - ``ADC_SAMPLE``
     - [15:0] ``sample``, [31:16] ``count``
     - RO
     - 0
     - Last ADC sample and the number of samples since reset, wrapping at 2^16.
   * - 0x0020
     - ``MONITOR_CHANNEL``
     - [4:0]
     - RW
     - 0
     - Channel whose loop timing is recorded and whose phase error is traced.
   * - 0x0021
     - ``CYCLE_COUNT``
     - [15:0]
     - RO
     - 0
     - Free-running core cycle counter, from core reset.
   * - 0x0022
     - ``MONITOR_GATHER``
     - [15:0] ``last``, [31:16] ``previous``
     - RO
     - 0
     - Cycle count at the last two snapshot loads of the monitored channel into its cluster's gather register.
   * - 0x0023
     - ``MONITOR_LOAD``
     - [15:0] ``load``, [31:16] ``gather``
     - RO
     - 0
     - Cycle count at the last frequency register load of the monitored channel's NCO, and the value of
       ``MONITOR_GATHER.last`` at that load.
   * - 0x0028
     - ``TRACE_CONTROL``
     - [0] ``freeze``
     - RW
     - 0
     - Stops both trace writes while set.
   * - 0x0029
     - ``TRACE_POINTER``
     - [7:0] ``metric``, [15:8] ``phase``
     - RO
     - 0
     - Write pointers of the two traces: [7:0] that of ``u_trace_metric``, [15:8] that of ``u_trace_phase``.
       Each is the address that the trace's next sample will be written to and, once the trace has
       wrapped, the address of its oldest sample.
   * - 0x0030
     - ``TEST_INSTRUCTION``
     - [0] ``bist_start``
     - WO
     - 0
     - Writing 1 starts memory BIST of all eight macros in two passes. Refused unless ``run`` is clear and BIST
       is idle.
   * - 
     - 
     - [1] ``bist_abort``
     - WO
     - 0
     - Writing 1 aborts a BIST run. Ignored when BIST is idle.
   * - 
     - 
     - [8] ``bist_busy``
     - RO
     - 0
     - BIST active or in its deselect cycles.
   * - 
     - 
     - [23:16] ``done``
     - RO
     - 0
     - Per macro, its March C- test completed in the last run. Cleared by a start.
   * - 
     - 
     - [31:24] ``fail``
     - RO
     - 0
     - Per macro, its test found a mismatch in the last run. Cleared by a start.

Macro bits in ``TEST_INSTRUCTION`` are 0 ``u_loop_state``, 1 ``u_profile``, 2 to 5 ``u_grad_bank0`` to
``u_grad_bank3``, 6 ``u_trace_metric`` and 7 ``u_trace_phase``.

``irq`` is the OR of ``STATUS[6:0] & IRQ_MASK[6:0]``, registered once in the core domain, so it follows a
change of a sticky bit or of the mask one cycle later. It stays high until every enabled sticky bit is cleared
or masked.

The loop monitor records ``CYCLE_COUNT`` when the monitored channel's snapshot enters its cluster's gather
register (engine cycle 0) and when its NCO frequency register loads. Both events are taken through one
register stage, and each records the value that ``CYCLE_COUNT`` holds in the cycle after the event, so
``MONITOR_LOAD.load - MONITOR_LOAD.gather`` (modulo 2^16) is the correction latency in core cycles, and
``MONITOR_GATHER.last - MONITOR_GATHER.previous`` is the sweep length. Each register holds its pair from one
moment, so one read of each gives a consistent figure, whatever the time between the two reads.
A write of ``MONITOR_CHANNEL`` takes effect at the next slot of the new channel. The first figures after it
may mix the two channels and are discarded.

Memory map
----------

Addresses 0x1000 to 0x17FF reach the memories. Each address is one word of one macro, and the low eight bits
are the macro's word address. Addresses 0x0100 to 0x0FFF and 0x1800 to 0xFFFF read as zero and ignore
writes.

.. list-table:: Memory map
   :header-rows: 1
   :widths: 16 18 8 16 42

   * - Addresses
     - Macro
     - Width
     - Path
     - Words
   * - 0x1000 to 0x10FF
     - ``u_loop_state``
     - 64
     - loop engine
     - Channel c's loop state at c x 8 + k, k = 0 to 7, in the loop engine's layout.
   * - 0x1100 to 0x11FF
     - ``u_profile``
     - 64
     - loop engine
     - Profile p, channel c at p x 32 + c: [63:48] piston ki, [47:32] piston kp, [31:16] offset, [15:0]
       setpoint. Phases in turns, 2^16 is one turn.
   * - 0x1200 to 0x15FF
     - ``u_grad_bank0`` to ``u_grad_bank3``
     - 32
     - gradient search
     - Bank b = (address - 0x1200) / 256. Channel c, iteration i at c x 8 + (i / 4 mod 8) in bank i mod 4,
       a signed gradient.
   * - 0x1600 to 0x16FF
     - ``u_trace_metric``
     - 16
     - spi domain
     - Metric trace, 256 samples, circular. Read only.
   * - 0x1700 to 0x17FF
     - ``u_trace_phase``
     - 16
     - spi domain
     - Phase error trace of the monitored channel, 256 samples, circular. Read only.

Host accesses to the single-port macros go through ``cbc_regs`` to the macro's owner, which serves them in
the host's fixed cycle of the slot. They work whether ``run`` is set or not. While ``run`` is set the engine
rewrites the loop state of each channel every sweep, so a host write to ``u_loop_state`` is a preset that the
next sweep may overwrite. Writes to the trace addresses are ignored and set no status bit.

Shared resources
----------------

.. list-table:: Requests that meet, and their outcome
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Host write and engine or gradient search read-modify-write of the same word of ``u_loop_state`` or
       ``u_profile``
     - The host's write is merged into the owner's write stage. The host's value wins in every field it
       writes (all 64 bits). A host write outside the owner's read-to-write window simply comes before or
       after the owner's access.
   * - Host read and engine write of the same word
     - The order is free. The read returns the word before or after the engine's write.
   * - Gradient search setpoint update and host write of the same ``u_profile`` word
     - The search changes only bits [15:0], through the engine's write with the macro's bit mask. If the host
       write falls in that read-to-write window, the host's word is written whole and the step is lost.
   * - Host trace read and trace write of the same address
     - Undefined data unless ``TRACE_CONTROL.freeze`` is set. With freeze set the traces are stable. A write
       of freeze takes effect before the next trace sample.
   * - Hardware set and host clear (W1C) of a ``STATUS`` bit in the same cycle
     - The set wins and the bit stays 1.
   * - Write setting ``run`` while a soft reset is in progress
     - ``run`` stays clear and ``run_refused`` is set. A soft reset clears ``run`` in the cycle of its write.
   * - Engine FIFO write of index 0 and fewer than four free FIFO entries
     - The whole set (indices 0 to 3) is dropped and ``fifo_overflow`` is set. Entries already in the FIFO
       are sent as usual.
   * - Write setting ``run`` while BIST is busy (active, or in the deselect cycles after it)
     - ``run`` stays clear and ``run_refused`` is set. The other fields of the write take effect.
   * - BIST start while ``run`` is set or BIST is busy
     - The start is refused and ``bist_refused`` is set.
   * - BIST start and a write setting ``run`` at the same time
     - They cannot meet, because both are SPI writes and requests are served one at a time. The first to
       arrive wins and the second is refused.
   * - Host access to a macro while BIST is busy
     - Refused: a read returns zero, a write is dropped, and ``host_refused`` is set. A trace read returns
       undefined data, a trace write is ignored, and neither sets a status bit. After BIST the macros hold all zeros after a complete run and
       undefined data after an abort.

DAC lanes
---------

Each lane drives one quad 16-bit DAC with 24-bit frames, MSB first. Lane l carries channels l, l + 8,
l + 16 and l + 24, and one set updates all 32 channels in four frames on all eight lanes at once.

.. list-table:: DAC frame
   :header-rows: 1
   :widths: 16 16 68

   * - Frame bits
     - Field
     - Value
   * - [23:20]
     - command
     - ``DAC_COMMAND[3:0]``
   * - [19:18]
     - zero
     - 0
   * - [17:16]
     - index
     - Entry index j (0 to 3), which carries channel 8j + l on lane l
   * - [15:0]
     - data
     - Actuator word of that channel, 0x8000 plus the saturated piston output

Bit 23 of a frame is launched on ``dac_data[l]`` at the same rising edge of ``clk_dac`` at which
``dac_sync_n`` falls, and bit 0 at the 24th edge. ``dac_sync_n`` rises at the 25th edge and stays high for at
least two cycles. A DAC samples each bit on the rising edge after it is launched. ``dac_ldac_n`` is low
for the one cycle that starts at the 26th edge when the frame just sent had index 3 and the three before it
had indices 0, 1 and 2, in that order, with no reset of the lanes between them. Each of ``rst_n``, the core
soft reset and the dac soft reset resets the lanes, and a frame in progress then stops short with
``dac_sync_n`` high. A frame whose index breaks the order is still sent but loads nothing, and an index 0
always starts a new set. The next frame can start at the 27th edge, so a set takes 104 ``clk_dac`` cycles
(2.08 us). ``dac_data`` is low outside frames.

The command nibble is taken from ``DAC_COMMAND`` when the engine writes an entry into the FIFO, so a write of
that register applies from the next entry written.

The engine writes one set every second sweep (512 core cycles, 3.66 us) as four FIFO entries in index order.
The FIFO has four entries, so a set is accepted only when the FIFO is empty at its index 0, as seen by the
write side through the synchronized read pointer. Indices 1 to 3 of an accepted set always fit. Otherwise
the whole set is dropped and ``fifo_overflow`` is set. After any reset of the FIFO, entries are refused until
the next index 0, and refused entries are not overflows. The lanes take an entry at the start of each frame,
so a set leaves the FIFO within 2.1 us, well inside the 3.66 us between sets. Overflow therefore means that
``clk_dac`` is slow or stopped.

When ``clk_dac`` stops, the lanes and strobes hold their state, possibly in the middle of a frame, and the
frame continues when the clock returns. The write side keeps dropping whole sets while the FIFO is full.
The FIFO holds the last set accepted before the stop, which is sent complete when the clock returns.

ADC receiver
------------

The ADC port runs on ``adc_clk``, the core clock divided by 8 (57.136 ns), which leaves the chip as
``adc_sck``. The receiver takes one sample per 32 ``adc_sck`` periods (1.828 us, one sweep). Cycle numbers
below count rising edges of ``adc_clk`` within the sample frame.

.. list-table:: ADC sample frame
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - 0
     - ``adc_cnv`` rises. It stays high for one cycle and starts a conversion.
   * - 1 to 13
     - Conversion. 14 periods (800 ns) from the rise of ``adc_cnv`` to the read.
   * - 14
     - ``adc_cs_n`` falls. The ADC drives the MSB on ``adc_sdo``.
   * - 15 to 30
     - The receiver samples ``adc_sdo`` on these 16 rising edges, MSB first. The ADC shifts out the next bit
       after each rising edge of ``adc_sck``.
   * - 30
     - ``adc_cs_n`` rises at the edge of the last sample.
   * - 31
     - Idle.

``adc_cnv`` and ``adc_cs_n`` change on rising edges of ``adc_clk`` with 23 ns output delay, and ``adc_sdo``
is sampled one full period after the edge that shifted it out, with 23 ns input delay. The sample is passed
to the core domain as ``metric`` with a one-cycle ``metric_valid`` within four core cycles after cycle 30, and
is readable in ``ADC_SAMPLE``. The receiver starts with cycle 0 when its reset ends.

Resets
------

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 34 24 26

   * - Reset
     - Clears
     - Minimum length
     - Release
   * - ``rst_n``
     - Every flop of the chip, including registers, the SPI front end and the held SPI word
     - 100 ns low
     - Core 3 ``clk_core`` edges, dac 2 ``clk_dac`` edges, adc 2 ``adc_clk`` edges after the core's
   * - Core soft reset (``SOFT_RESET[0]``)
     - Phasemeters, clusters, engine, CORDIC, multiplier, gradient search, trace writer, the DAC FIFO (both
       sides), the DAC lanes and ``run``
     - 16 core cycles, made by hardware
     - Core 3 ``clk_core`` edges, dac 2 ``clk_dac`` edges after the 16 cycles
   * - dac soft reset (``SOFT_RESET[1]``)
     - DAC lanes, the DAC FIFO (both sides) and ``run``
     - 16 core cycles, made by hardware
     - 2 ``clk_dac`` edges after the 16 cycles
   * - ``spi_cs_n`` high
     - The SPI frame logic (bit counter, shift register, command and address), only while ``test_mode`` is
       low
     - 50 ns high, also after ``test_mode`` falls
     - At the fall of ``spi_cs_n``

``rst_n`` is asserted asynchronously, so every flop is cleared within the pad and reset tree delay, with no
clock edge needed. ``rst_n`` leaves the memories' contents. An access on the macro pins at the edge at which
``rst_n`` falls may or may not be made. The minimum length is set by the transfers between clocks. 100 ns
gives ``clk_dac``, the
slowest clock that runs during reset (``adc_clk`` stops while the core domain is in reset), five edges, so a
reset that arrives in the middle of a crossing (an SPI request toggle, a FIFO pointer in its synchronizer)
holds both sides in reset together before either side restarts. After release the
core domain runs within 3 ``clk_core`` edges, two in its synchronizers and one in the reset stage of each
unit, the ADC divider starts, and the adc domain leaves reset 2 ``adc_clk`` edges later. The dac domain leaves reset 2 ``clk_dac`` edges after ``rst_n`` rises. If
``clk_dac`` is stopped, the dac domain stays in reset and the FIFO refuses every write.

A soft reset is started by writing 1 to its bit. ``cbc_regs`` then holds the reset for 16 core cycles
(114 ns) whatever the host does, and releases it through the domain's synchronizer and reset stages. The
phasemeters, clusters, engine, CORDIC, multiplier, the gradient search's sweep counter, the DAC FIFO and the
DAC lanes are cleared asynchronously through the datapath, FIFO and dac releases. The lanes take the FIFO's
entries without a register between, so both soft resets clear the FIFO and the lanes together, and the FIFO's
read side and the lanes leave reset on the one dac release. The gradient search and the trace writer run on
the core reset instead. They take the core soft reset as a synchronous input, clear
their iteration state, pointers and pending host requests at the first edge after it rises and stay idle
while it is high. No soft-reset clear therefore depends on pipeline depth. The length is set by the clocks
that the reset crosses. 16 core cycles span at least five ``clk_dac`` edges, so the dac domain's release
synchronizer and the FIFO's read-side ready flag are seen in reset by both sides before either side starts
again. Memory accesses are refused from the write of the bit until 7 core cycles after the 16, which is
4 cycles after the datapath's release.
Registers, the SPI front end, the ADC receiver, test access and BIST are not affected by either soft reset.

A core soft reset stops the memory accesses in flight at the edge that sets it, edge *E* in the table
below, which is the request's edge of the ``SOFT_RESET`` write (section Register map). The asynchronous
clear of the engine spreads over its flops after *E*, and a partly cleared slot
counter would address another channel's word, so the engine's selects and write strobes of ``u_loop_state``
and ``u_profile`` are gated by the soft-reset register itself from *E* on. The gradient search and the trace
writer take the same register as their enable. An access counts as in flight from the cycle in which its
owner presents it to the wrapper until the macro performs it a cycle later.

.. list-table:: Memory accesses at a core soft reset
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Outcome
   * - Presented by its owner before *E*
     - Completed. The wrapper's pin registers take it at *E*, and the macro performs it at the next edge.
       The pin registers are on the core reset, which a soft reset leaves alone.
   * - Gradient bank access whose port registers in ``cbc_spgd`` load at *E*
     - Completed. It was decided in the cycle before *E* and reaches the pins at the next edge.
   * - Any access of the engine or the gradient search from *E* to the release
     - Dropped. The rest of every slot in progress is lost, so a channel can keep some loop-state words of
       its previous slot and some of the slot that was cut off, and a setpoint update can be missing. The
       next start uses zero for *M*, *F*, *U* and the lock count (Phase loops chapter, section Start and
       stop), and the integrators keep whichever value was written last.
   * - Host access
     - None is in flight. The core finishes an access within 0.29 us, and the ``SOFT_RESET`` write, like any
       request, completes at least 24 bit periods (1.2 us) after the previous one (section Frames). Memory
       accesses are refused from the write on.
   * - Trace write
     - A sample taken before *E* is written. From *E* no sample is taken and the pointers return to 0.

No port accepts a transfer while the logic behind it is in reset:

* SPI. The front end is reset by ``rst_n`` alone. While the core datapath is in reset (``core_reset_active``)
  or BIST is busy, memory accesses are refused (``host_refused``), and register accesses are served.
* DAC. While the dac domain is in reset, ``dac_sync_n`` and ``dac_ldac_n`` are high and ``dac_data`` is low.
  The FIFO's write side refuses entries until the read side has left reset and an index 0 arrives.
* ADC. While the adc domain is in reset, ``adc_cnv`` is low, ``adc_cs_n`` is high and no sample is passed.
* Beat inputs. While the core datapath is in reset or ``run`` is clear, every phasemeter holds its NCO phase
  and frequency word at zero.

The values of ``adc_cnv``, ``adc_cs_n``, ``dac_sync_n`` and ``dac_ldac_n`` in reset are forced at the port
by the domain's reset, in addition to the reset of the flop behind each. ``adc_clk`` stops while the core
domain is in reset and ``clk_dac`` may be stopped, so these flops can see no clock edge until the release.
The gate holds the port from the assertion of the reset, also in a simulation whose reset net is low from
time zero and never falls. The outputs that are low in reset (``dac_data``, ``spi_miso``, ``irq``) have no
such gate. Their flops are cleared asynchronously like every other, and a simulation that starts from zeros
shows the same value.

SPI front end and resets
~~~~~~~~~~~~~~~~~~~~~~~~

The frame logic is cleared while ``spi_cs_n`` is high and by ``rst_n``. The held word and its request toggle
are cleared only by ``rst_n``. When ``rst_n`` is pulsed in the middle of a frame, the rest of that frame is
ignored: the front end counts no bits and issues no request until ``spi_cs_n`` has been high. A flag that
``spi_cs_n`` high clears and the first rising edge of ``spi_sck`` in a frame sets records that a frame is in
progress. ``rst_n`` does not clear this flag, so after ``rst_n`` the front end accepts a frame only if its
first bit follows a high ``spi_cs_n``. The flag has no other reset, so after power-up ``spi_cs_n`` must rise
and stay high for at least 50 ns before the first frame, and a simulation must show that rise after its start
as well as a fall of ``rst_n``.

The front end accepts a frame as soon as ``rst_n`` is high. Its first request completes at least 24 bit
periods later, when the core domain has long left reset.

When ``spi_sck`` stops in the middle of a frame, the front end keeps its state and continues with the next
edge. A frame that ends before its access bit makes no access.

In test mode the front end runs on the shift-group 3 clock, and ``rst_n`` alone clears the frame logic and
the frame flag, so that they shift and capture whatever ``spi_cs_n`` does. With ``scan_en`` low each
test-clock edge counts as a bit and shifts ``spi_mosi`` in, from the rise of ``test_mode`` or of ``rst_n``
in test mode, and the count stops at bit 96. The clear by a high ``spi_cs_n`` acts again only when
``test_mode`` is low. After ``test_mode`` falls, a high ``spi_cs_n`` clears the frame logic, and a frame that
follows at least 50 ns of it starts afresh. A frame whose ``spi_cs_n`` is already low when ``test_mode``
falls continues from the state that the test clock left. Its command and address are bits that the test
clock shifted in, so it can be ignored, read another location or write one. When ``test_mode`` rises with
``spi_cs_n`` high and eight or more test-clock edges follow with ``scan_en`` and ``spi_mosi`` low, the
command is zero and such a frame is ignored as a whole: it makes no access and MISO stays low, so a read
returns zero.

Test access
-----------

Memory BIST runs March C- at 140 MHz in two passes of four macros: the gradient banks first, then the loop
state, profile and trace macros, on both ports of the two-port macros. It is started and watched through
``TEST_INSTRUCTION``. ``bist_busy`` rises at the request's edge of a start, and ``bist_active``, which keeps
the owners off the macros and stops the trace writes, rises one cycle later. After the request's edge of an
abort, ``bist_active`` falls five cycles and ``bist_busy`` six cycles later. BIST keeps every macro deselected
for one cycle on each side of a change of its BIST enable, aborts included, and ``bist_busy`` covers these
cycles. While BIST is busy the trace port B runs on the core clock, so SPI reads of the trace addresses
return undefined data.

In scan shift and capture (``test_mode`` high) the reset synchronizers are bypassed and ``rst_n`` drives
every reset directly. Chain k shifts in from ``beat[k]`` and out on ``dac_data[k]``. The clear of the SPI
frame logic by ``spi_cs_n`` is bypassed as well, so the first frame after ``test_mode`` falls must follow
50 ns of ``spi_cs_n`` high (section SPI front end and resets).
