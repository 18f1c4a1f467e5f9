Memories
--------

The chip holds eight SRAM macros from the kit, all of the bm_bist type, which has a second set of pins for
BIST. Every macro sits behind a wrapper that ties the macro's fixed pins and registers its read data at the
pins. The macro instance inside each wrapper is named ``u_macro``.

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
     - 1
     - ``cbc_loop_engine``
   * - ``u_profile``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``cbc_sram_1p64``
     - 256 x 64
     - 1
     - ``cbc_loop_engine``
   * - ``u_grad_bank0`` to ``u_grad_bank3``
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

The BIST pins of all eight macros are driven by ``cbc_mbist``. The flag bit of each macro in ``bist_done``
and ``bist_fail`` is its index in the order ``u_loop_state`` (0), ``u_profile`` (1), ``u_grad_bank0`` to
``u_grad_bank3`` (2 to 5), ``u_trace_metric`` (6) and ``u_trace_phase`` (7).

Wrappers
~~~~~~~~

The single-port wrappers have the ports below, with W = 64 for ``cbc_sram_1p64`` and W = 32 for
``cbc_sram_1p32``. The two-port wrapper ``cbc_sram_2p16`` has the same set twice with the prefixes ``a_``
and ``b_`` and W = 16, and each set has its own clock (``a_clock``, ``b_clock``).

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
     - ``A_CLK`` and ``A_BIST_CLK``, and the clock of the read data register
   * - ``select``
     - 1
     - in
     - ``A_MEN``, functional access in this cycle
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
   * - ``bist_write_data``, ``bist_bit_mask``
     - W
     - in
     - ``A_BIST_DIN``, ``A_BIST_BM``

``A_DLY`` and ``B_DLY`` are tied to 1 as the kit requires. ``A_BIST_CLK`` is tied to the net of ``A_CLK``
and ``B_BIST_CLK`` to the net of ``B_CLK``, because the kit's Liberty times read data only from the
functional clock pin.

A read is an access with ``select`` and ``read`` high and ``write`` low. Its address is on the pins in the
cycle before clock edge n, the macro's data appear 5.2 ns after edge n at the slow corner, and the wrapper's
register takes them at edge n+1, so ``read_data`` is valid after edge n+1 and holds until the data of the next
read arrive. Nothing but that register follows the macro's output, because 5.2 ns of the 7.142 ns period are
already used. A write is an access with ``select`` and ``write`` high and ``read`` low, and writes the bits
that ``bit_mask`` selects at edge n. Write-through (both high) is not used. The requesters register every
macro input, so the macro's setup times of up to 1 ns see a full cycle less the clock-to-output delay and the
wire.

The read data register has no reset, because the macro's output itself is undefined until its first read and
no requester uses ``read_data`` before its own read.

Port schedules
~~~~~~~~~~~~~~

Each single-port macro has one owner, which gives every requester a fixed cycle in each 8-cycle slot, so no two
requests meet in one cycle. The schedules of ``u_loop_state`` and ``u_profile``, with the merge of host writes
into the engine's read-modify-write, are given with the loop engine. The schedule of the gradient banks is given
with the gradient search engine. While BIST is active, and in its deselect cycles, every owner keeps its
functional selects low and answers host accesses without a macro access.

Traces
~~~~~~

``cbc_trace`` writes two circular traces of 256 samples through port A of the trace macros, on the shift-group
2 clock. ``u_trace_metric`` takes every metric sample of the ADC receiver (``metric`` with ``metric_valid``),
and ``u_trace_phase`` takes the phase error of the monitored channel, which the loop engine delivers once per
sweep (``trace_phase_error`` with ``trace_valid``). The monitored channel is the register ``MONITOR_CHANNEL``.

Each trace has an 8-bit write pointer, which is the address of the next write and, once the trace has wrapped,
of its oldest sample. A sample that arrives in cycle x is on the macro pins in cycle x+1 at the pointer's
address, and the pointer then advances by one modulo 256. Core reset and the core soft reset clear both
pointers. The pointers are read back as ``trace_metric_pointer`` and ``trace_phase_pointer``.

The register bit ``trace_freeze`` stops both traces. A sample that arrives in a cycle in which the bit is seen
high is not written and the pointers hold, so a frozen trace and its pointer can be read at leisure. Samples are
also dropped while BIST is active.

The host reads the traces on port B in the SPI clock domain, at addresses 0x1600 to 0x16FF (metric) and 0x1700
to 0x17FF (phase), through ``cbc_spi_slave``. Writes to these addresses are ignored. The two ports run on
unrelated clocks, so the order of a trace read and a trace write is free unless the trace is frozen. A read of
any other address returns the stored sample. A read of the address that port A is writing at that moment
returns undefined data for that read alone. With the trace frozen, no write is in progress, and every read
returns the stored sample.

Memory BIST
~~~~~~~~~~~

``cbc_mbist`` runs March C- on every macro at the core clock of 140 MHz. The host starts and aborts it through
the test instruction register over SPI, and ``cbc_test_access`` passes the commands on as one-cycle pulses
``bist_start`` and ``bist_abort``. A start is refused while the run bit is set or a run is in progress. While
BIST is active, and in its deselect cycles, ``bist_active`` is high, and the register file refuses a write that
sets the run bit.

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
macro, in ``cbc_clocks``, feeds ``B_CLK`` and ``B_BIST_CLK``, and its select is ``port_b_select`` (bit 0 for
``u_trace_metric``, bit 1 for ``u_trace_phase``, 1 for the shift-group 2 clock, 0 for the SPI clock).

Every macro is deselected (``select`` and ``bist_select`` low on every port) for at least one cycle on each side
of a change of its BIST enable, and a port's clock multiplexer switches only while that port's BIST enable is
high and its BIST select is low, so a short clock pulse at the switch accesses nothing. Aborts follow the same
rules. The run proceeds as follows, in cycles of the core clock.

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
   * - 2
     - Last read data compared. Bank enables fall, and the enables of ``u_loop_state``, ``u_profile`` and both
       ports of the trace macros rise, at the end of the second cycle.
   * - 1
     - All selects low after the change. ``port_b_select`` goes to 11 at the end.
   * - 1
     - All selects low after the switch.
   * - 2,560
     - March C- on ``u_loop_state``, ``u_profile`` and trace ports A.
   * - 2
     - Last read data compared. Done flags 0 and 1 set.
   * - 2,560
     - March C- on trace ports B.
   * - 2
     - Last read data compared.
   * - 1
     - All selects low. ``port_b_select`` goes to 00 at the end.
   * - 1
     - All selects low. All BIST enables fall at the end.
   * - 1
     - All selects low after the change. ``bist_active`` falls, done flags 6 and 7 set.

A complete run therefore takes 7,694 cycles (54.9 us). A read issued in cycle x is compared in cycle x+2
against the expected background. ``bist_fail[i]`` is set at the first mismatch of macro i on either port and
``bist_done[i]`` when every port of macro i has finished its March. A start clears both. After an abort the
done flags of the macros that finished stay set and the others stay clear. The run leaves the macros'
contents lost (the last element leaves all zeros in a complete run), so the host reloads the profiles and
the loop state before it sets the run bit.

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
   * - ``port_b_select``
     - 2
     - out
     - Trace port B clock multiplexer selects
   * - ``bist_enable``, ``bist_select``
     - 8
     - out
     - Port A (or the single port) of macro i
   * - ``bist_enable_b``, ``bist_select_b``
     - 2
     - out
     - Port B of ``u_trace_metric`` (bit 0) and ``u_trace_phase`` (bit 1)
   * - ``bist_write``, ``bist_read``, ``bist_address``
     - 1, 1, 8
     - out
     - Shared by every BIST port
   * - ``bist_write_data``, ``bist_bit_mask``
     - 64
     - out
     - Shared, the narrower macros take the low bits
   * - ``loop_state_read_data``, ``profile_read_data``
     - 64
     - in
     - Wrapper read data of macros 0 and 1
   * - ``grad_bank0_read_data`` to ``grad_bank3_read_data``
     - 32
     - in
     - Wrapper read data of macros 2 to 5
   * - ``trace_metric_a_read_data``, ``trace_metric_b_read_data``, ``trace_phase_a_read_data``,
       ``trace_phase_b_read_data``
     - 16
     - in
     - Wrapper read data of both ports of macros 6 and 7
