Memories
--------

The chip holds eight SRAM macros from the kit, all of the bm_bist type, which has a second set of pins for
BIST. Every macro sits behind a wrapper that ties the macro's fixed pins, drives every other input pin from a
register of its own and registers the read data at the pins. Beside each wrapper sits a BIST collar,
``cbc_mbist_collar``, which takes the BIST controller's commands through a register, drives the wrapper's BIST
inputs and compares the macro's read data. The macro instance inside each wrapper is named ``u_macro``, and
the collar of wrapper ``u_x`` is ``u_x_collar``.

.. list-table:: Macros
   :header-rows: 1
   :widths: 18 30 14 10 10 18

   * - Instance
     - Kit macro
     - Wrapper
     - Words x bits
     - Group clock
     - Functional port driven by
   * - ``u_loop_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``cbc_sram_1p64``
     - 256 x 64
     - 0
     - ``cbc_loop_engine``
   * - ``u_profile``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``cbc_sram_1p64``
     - 256 x 64
     - 3
     - ``cbc_loop_engine``
   * - ``u_grad_bank0`` to ``u_grad_bank2``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``cbc_sram_1p32``
     - 256 x 32
     - 1
     - ``cbc_spgd``
   * - ``u_grad_bank3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``cbc_sram_1p32``
     - 256 x 32
     - 2
     - ``cbc_spgd``
   * - ``u_trace_metric``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - ``cbc_sram_2p16``
     - 256 x 16
     - 2 (port A)
     - ``cbc_trace`` (A), ``cbc_spi_slave`` (B)
   * - ``u_trace_phase``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - ``cbc_sram_2p16``
     - 256 x 16
     - 2 (port A)
     - ``cbc_trace`` (A), ``cbc_spi_slave`` (B)

Each collar runs on its macro's group clock. The collar and its wrapper are reset by the core release through
a reset stage of their own on that clock, ``u_x_reset`` for wrapper ``u_x`` (specification, section Resets),
so that no synchronizer drives their flops directly. The pin registers and collars
hold about 1,100 flops, so the macros are spread over the shift groups to keep the groups within 5% of each
other. In the synthesized netlist of ``make synth`` the groups hold 1,916, 1,950, 1,905 and 1,958 flops,
counting the trace read ports with group 2 and the dac, spi and adc domains with group 3 as they shift. The flag bit of each macro in
``bist_done`` and ``bist_fail`` is its index in the order ``u_loop_state`` (0), ``u_profile`` (1),
``u_grad_bank0`` to ``u_grad_bank3`` (2 to 5), ``u_trace_metric`` (6) and ``u_trace_phase`` (7).

Wrappers
~~~~~~~~

The single-port wrappers have the ports below, with W = 64 for ``cbc_sram_1p64`` and W = 32 for
``cbc_sram_1p32``. The two-port wrapper ``cbc_sram_2p16`` has the same set twice with the prefixes ``a_``
and ``b_`` and W = 16, each set with its own clock (``a_clock``, ``b_clock``), and one ``reset_n``.

.. list-table:: Wrapper ports
   :header-rows: 1
   :widths: 24 10 10 56

   * - Port
     - Width
     - Direction
     - Macro pin and function
   * - ``clock``
     - 1
     - in
     - ``A_CLK`` and ``A_BIST_CLK``, and the clock of the pin and read data registers
   * - ``reset_n``
     - 1
     - in
     - Clears the registers of the selects, enables and strobes
   * - ``select``
     - 1
     - in
     - ``A_MEN``, functional access
   * - ``write``
     - 1
     - in
     - ``A_WEN``
   * - ``read``
     - 1
     - in
     - ``A_REN``
   * - ``address``
     - 8
     - in
     - ``A_ADDR``
   * - ``write_data``
     - W
     - in
     - ``A_DIN``
   * - ``bit_mask``
     - W
     - in
     - ``A_BM``, a 1 writes that bit
   * - ``read_data``
     - W
     - out
     - Register of ``A_DOUT``
   * - ``bist_enable``
     - 1
     - in
     - ``A_BIST_EN``, the BIST pins take over the port
   * - ``bist_select``, ``bist_write``, ``bist_read``
     - 1
     - in
     - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
   * - ``bist_address``
     - 8
     - in
     - ``A_BIST_ADDR``
   * - ``bist_write_data``
     - W
     - in
     - ``A_BIST_DIN``

``A_DLY`` and ``B_DLY`` are tied to 1 as the kit requires. ``A_BIST_BM`` and ``B_BIST_BM`` are tied to all
ones, because BIST writes whole words. ``A_BIST_CLK`` is tied to the net of ``A_CLK`` and ``B_BIST_CLK`` to
the net of ``B_CLK``, because the kit's Liberty times read data only from the functional clock pin.

Pin registers
~~~~~~~~~~~~~

Every input of a wrapper except the clocks passes one register before it reaches the macro pin, and that
register drives that pin of that macro alone. A requester presents an access to the wrapper in cycle n. The
pin registers take it at the end of cycle n, the access is on the macro pins in cycle n+1, and the macro acts
at the edge that ends cycle n+1. For a read, the macro's data appear 5.2 ns after that edge at the slow
corner, the read data register takes them at the end of cycle n+2, and ``read_data`` is valid from cycle n+3
until the data of the next read arrive. A write changes the bits that the bit mask selects and leaves the
macro's output as it was. Write-through (``write`` and ``read`` both high) is not used.

The registers sit at the macro, so the macro's setup time of up to 1 ns is met from a register a few tens of
microns away. The path from a requester into a pin register is register to register, and has the whole
7.142 ns period less the 0.2 ns setup uncertainty for the wire across a channel. Only the read data register
follows the macro's output, because 5.2 ns of the period are already used there.

Several macros can see the same word in the same cycle: the four gradient banks take one write data word and
every collar takes the same BIST commands. Synthesis would then share one register among them and run its
output across the core, so the pin registers and the collars' command registers carry the ``keep``
attribute, which the flow's synthesis (read through slang) honours when it merges equal registers. The data
pins have one register per bit, because the bits of the BIST pattern carry the same value and the bits of one
register would otherwise be merged. Pins whose input is a constant (the bit masks of ``u_loop_state``, the
gradient banks and trace port A, the low 16 bits of the bit mask of ``u_profile``, the port A read strobe of the trace macros, and the write strobe, data and
bit mask of trace port B) end up tied by synthesis, since a register of a constant is removed.

The registers of selects, enables and strobes are cleared by ``reset_n``, the core reset from the macro's
reset stage. The address and
data registers and the read data register have no reset, because the macro acts on them only with a select.

On the two-port macros, the port B registers run on ``b_clock``, which is the SPI clock in function and the
shift-group 2 clock under BIST and in test mode. They have no reset, because the SPI clock runs only in
frames. Their inputs are low while the port is idle, so the first edge of a frame loads them before any
access. The register of port B's BIST enable is the exception. It runs on ``a_clock`` with the reset, so
that the enable is steady while the port's clock multiplexer switches.

The synthesized netlist of ``make synth`` at 24 channels gives the following registers on each macro's input
pins, none of them shared with another macro and no pin driven by logic.

.. list-table:: Pin registers per macro after synthesis
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Registers
     - Tied pin bits
     - Functional and BIST pins
   * - ``u_loop_state``
     - 151
     - 129
     - 75 and 76
   * - ``u_profile``
     - 199
     - 81
     - 123 and 76
   * - ``u_grad_bank0`` to ``u_grad_bank3``, each
     - 87
     - 65
     - 43 and 44
   * - ``u_trace_metric``, ``u_trace_phase``, each
     - 92
     - 84
     - 36 and 56

Port schedules
~~~~~~~~~~~~~~

Each single-port macro has one owner, which gives every requester a fixed cycle in each 8-cycle slot, so no two
requests meet in one cycle. The schedules of ``u_loop_state`` and ``u_profile``, with the merge of host writes
into the engine's read-modify-write, are given with the loop engine. The schedule of the gradient banks is given
with the gradient search engine. Both name the cycle in which an access is on the macro pins, and the owner
presents it to the wrapper one cycle earlier. While BIST is active, and in its deselect cycles, every owner
keeps its functional selects low and answers host accesses without a macro access.

Traces
~~~~~~

``cbc_trace`` writes two circular traces of 256 samples through port A of the trace macros, on the shift-group
2 clock. ``u_trace_metric`` takes every metric sample of the ADC receiver (``metric`` with ``metric_valid``),
and ``u_trace_phase`` takes the phase error of the monitored channel, which the loop engine delivers in each
slot of that channel that runs (``trace_phase_error`` with ``trace_valid``). The monitored channel is the
register ``MONITOR_CHANNEL``.

Each trace has an 8-bit write pointer, which is the address of the next write and, once the trace has wrapped,
of its oldest sample. A sample that arrives in cycle x is presented to the wrapper in cycle x+1 at the
pointer's address and is on the macro pins in cycle x+2, and the pointer advances by one modulo 256 at the end
of cycle x. Core reset and the core soft reset clear both pointers. The pointers are read back as
``trace_metric_pointer`` and ``trace_phase_pointer``.

The register bit ``trace_freeze`` stops both traces. A sample that arrives in a cycle in which the bit is seen
high is not written and the pointers hold, so a frozen trace and its pointer can be read at leisure. Samples are
also dropped while BIST is active.

The host reads the traces on port B in the SPI clock domain, at addresses 0x1600 to 0x16FF (metric) and 0x1700
to 0x17FF (phase), through ``cbc_spi_slave``. The front end presents the address at the SPI edge that ends bit
24 of the frame. The port B pin registers take it at the next edge, the macro reads at the edge after, and the
data are in ``b_read_data`` after the edge that ends bit 27. The front end loads them into its shift register
at the edge that ends bit 32. Writes to these addresses are ignored. The two ports run on unrelated clocks, so the
order of a trace read and a trace write is free unless the trace is frozen. A read of any other address returns
the stored sample. A read of the address that port A is writing at that moment returns undefined data for that
read alone. With the trace frozen, no write is in progress, and every read returns the stored sample.

Memory BIST
~~~~~~~~~~~

``cbc_mbist`` runs March C- on every macro at the core clock of 140 MHz. The host starts and aborts it through
the test instruction register over SPI, and ``cbc_test_access`` passes the commands on as one-cycle pulses
``bist_start`` and ``bist_abort``. Each pulse is high in the cycle that begins at the request's edge of its
``TEST_INSTRUCTION`` write (Interface, section Register map). ``bist_active`` therefore rises one cycle after
that edge for a start. An abort takes the run to the last four cycles of the table below, so ``bist_active``
falls five cycles and ``bist_busy`` six cycles after the abort's edge. A start is refused while the run bit
is set or a run is in progress. While BIST is active, and in its deselect cycles, ``bist_active`` is high,
and the register file refuses a write that sets the run bit.

March C- has six elements, each applied to every address in turn, with a solid background of all zeros or all
ones across the word. The ten operations per address give 2,560 accesses per port of a 256-word macro at one
access per cycle.

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 15 25 60

   * - Element
     - Address order
     - Operations at each address
   * - 0
     - ascending
     - write 0
   * - 1
     - ascending
     - read 0, write 1
   * - 2
     - ascending
     - read 1, write 0
   * - 3
     - descending
     - read 0, write 1
   * - 4
     - descending
     - read 1, write 0
   * - 5
     - ascending
     - read 0

A run has two passes of four macros each, which bounds the macro current to that of four macros. The first
pass tests the four gradient banks. The second tests ``u_loop_state``, ``u_profile`` and port A of the trace
macros, and then port B of the trace macros. Port B is tested on the core clock. One clock multiplexer per trace
macro, in ``cbc_clocks``, feeds ``B_CLK`` and ``B_BIST_CLK``. Its select is the ``port_b_select`` output of the
macro's collar, 1 for the shift-group 2 clock and 0 for the SPI clock.

``cbc_mbist`` sequences the run and sends one command per cycle to all collars: the enables and selects of each
port, the operation (write or read), the address, the background bit of a write, the compare enable and
expected bit of a read, and a clear at the start. Each collar
registers the commands once and drives the wrapper's BIST inputs from those registers, and the wrapper's pin
registers add a second stage. Every command, the clock multiplexer select included, therefore reaches the
macro two cycles after ``cbc_mbist`` issues it, and the order of events at the pins is the order in which they
were issued. The collar expands the background bit to the word and compares the macro's read data against the
expected bit at the macro, so no path of one cycle runs between the controller and a macro. The compare enable
and the expected bit pass registers of their own, apart from the select, strobe and pattern registers that
drive the macro, so that a stuck one of those shows as a mismatch instead of hiding its own compare.

Every macro is deselected (``select`` and ``bist_select`` low on every port) for at least one cycle on each side
of a change of its BIST enable, and a port's clock multiplexer switches only while that port's BIST enable is
high and its BIST select is low, so a short clock pulse at the switch accesses nothing. Aborts follow the same
rules. The run proceeds as follows, in cycles of the core clock at the outputs of ``cbc_mbist``. Each event
of the table reaches the macro pins two cycles later, through the collar's command register and the
wrapper's pin register.

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 14 86

   * - Cycles
     - Action
   * - 1
     - ``bist_active`` rises. The owners see it and keep their selects low from the next cycle.
   * - 1
     - All selects low. BIST enables of the four gradient banks rise at the end of this cycle.
   * - 1
     - All selects low after the change.
   * - 2,560
     - March C- on the gradient banks.
   * - 5
     - Last read data compared and the fail flags returned. Bank enables fall, and the enables of
       ``u_loop_state``, ``u_profile`` and both ports of the trace macros rise, at the end of the fifth cycle.
   * - 1
     - All selects low after the change. ``port_b_select`` goes to 1 at the end.
   * - 1
     - All selects low after the switch.
   * - 2,560
     - March C- on ``u_loop_state``, ``u_profile`` and trace ports A.
   * - 5
     - Last read data compared. Done flags 0 and 1 set.
   * - 2,560
     - March C- on trace ports B.
   * - 5
     - Last read data compared.
   * - 1
     - All selects low. ``port_b_select`` goes to 0 at the end.
   * - 1
     - All selects low. All BIST enables fall at the end.
   * - 2
     - All selects low after the change. ``bist_active`` falls at the end of the second cycle, done flags 6
       and 7 set.

A complete run therefore takes 7,704 cycles (55.0 us). The owners present their accesses one cycle ahead of
the macro pins, so ``bist_active`` stays high for two cycles after the enables fall, which keeps the macro
deselected for at least one cycle after the change.

A read on the pins in cycle x is compared at its collar in cycle x+2 against the expected background, the
collar's sticky fail flag is set at the end of that cycle, and ``cbc_mbist`` takes the eight flags into
``bist_fail`` one cycle later. The five cycles after each March are the two cycles of the command registers,
the read and the compare of the last read, and the return of its flag. ``bist_fail[i]`` is set at the first
mismatch of macro i on either port and ``bist_done[i]`` when every port of macro i has finished its March. A
start clears the done flags at once and the fail flags within four cycles, when its clear has passed the
collars. After an abort the done flags of the macros that finished stay set and the others stay clear, and a
read still in the collars when the abort arrives is compared before ``bist_active`` falls. The macros hold all
zeros after a complete run and undefined data after an abort, so the host reloads the profiles and the loop
state before it sets the run bit.

.. list-table:: BIST ports of ``cbc_mbist``
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Width
     - Direction
     - Function
   * - ``bist_start``, ``bist_abort``
     - 1
     - in
     - One-cycle commands from ``cbc_test_access``
   * - ``run``
     - 1
     - in
     - Run bit, a start is refused while it is set
   * - ``bist_active``
     - 1
     - out
     - High from the start to the end of the last deselect cycle
   * - ``bist_done``, ``bist_fail``
     - 8
     - out
     - Flags per macro
   * - ``bist_clear``
     - 1
     - out
     - One cycle after an accepted start, clears the collars' fail flags
   * - ``bist_enable``, ``bist_select``
     - 8
     - out
     - Port A (or the single port) of macro i
   * - ``bist_enable_b``, ``bist_select_b``, ``port_b_select``
     - 2
     - out
     - Port B of ``u_trace_metric`` (bit 0) and ``u_trace_phase`` (bit 1), and their clock multiplexer selects
   * - ``bist_write``, ``bist_read``, ``bist_address``
     - 1, 1, 8
     - out
     - Operation, shared by every BIST port
   * - ``bist_data``
     - 1
     - out
     - Background bit of a write
   * - ``bist_compare``, ``bist_expected``
     - 1
     - out
     - Compare enable and expected background bit of a read
   * - ``collar_fail``
     - 8
     - in
     - Sticky fail flags of the collars

.. list-table:: Ports of ``cbc_mbist_collar``
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Width
     - Direction
     - Function
   * - ``clock``, ``reset_n``
     - 1
     - in
     - The macro's group clock and the core reset from the macro's reset stage
   * - ``command_clear``, ``command_enable``, ``command_select``, ``command_write``, ``command_read``,
       ``command_address``, ``command_data``, ``command_compare``, ``command_expected``
     - 1 (address 8)
     - in
     - Commands of ``cbc_mbist`` for this macro, registered on entry
   * - ``command_enable_b``, ``command_select_b``, ``command_clock_select``
     - 1
     - in
     - Port B commands, used when the parameter ``TWO_PORT`` is set
   * - ``bist_enable``, ``bist_select``, ``bist_write``, ``bist_read``, ``bist_address``
     - 1 (address 8)
     - out
     - To the wrapper's BIST inputs, from the command registers (port B shares the operation and address)
   * - ``bist_write_data``
     - W
     - out
     - The background bit on every bit of the word
   * - ``bist_enable_b``, ``bist_select_b``
     - 1
     - out
     - To the wrapper's port B BIST inputs
   * - ``port_b_select``
     - 1
     - out
     - Clock multiplexer select of port B, registered twice so that it switches with the macro pins
   * - ``read_data``, ``read_data_b``
     - W
     - in
     - The wrapper's read data registers of port A and port B
   * - ``fail``
     - 1
     - out
     - Sticky fail flag, set at a mismatch of either port and cleared by ``command_clear``
