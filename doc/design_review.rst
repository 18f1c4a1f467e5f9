#############
Design review
#############

Before design work the plan was reviewed against the requirements by working concrete cases through it:
areas and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below is a fault shown with a failing case. The fix is now
part of the specification, and the last column names the test or run that shows it. A test or run that does
not exist yet, or has not yet run, is marked so. "Passes on the RTL" means the bench run named passes on
the RTL under signoff's bench check. Signoff's gatesim has run the bench on both netlists (record 010).

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 30 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - The DPLL drives its residual to zero and moves the beat's phase into the NCO, so a piston loop that
       acts on the residual alone sees no phase. With a setpoint of 0.5 rad its error stays at 0.5 rad in
       every sweep and the integrator runs to full scale.
     - The engine keeps a model of each NCO's phase at window close in loop state, advanced each sweep by the
       two frequency words split at the load cycle. The piston phase is the model plus the residual less the
       reference phase, unwrapped over turns.
     - Bench run ``piston``: with the DPLL closed, a step of one beat's phase must be cancelled by that
       channel's actuator word. The reference model's self-test checks the piston phase. The run passes on the
       RTL. ``make piston-sweep`` runs it from 30 starts at four settings, and every start settles (R20).
   * - R2
     - high
     - A reset of one side of the DAC FIFO broke its pointer pair. A dac soft reset with the write pointer at
       6 and the read pointer at 4 leaves the read side seeing six entries in a four-entry FIFO. It replays
       stale words with a load pulse and lets the writer overwrite entries being read.
     - The FIFO is one reset unit. Any reset clears both pointers, each side leaves reset through its own
       synchronizer, and the write side refuses entries, without counting an overflow, until the dac side is
       out of reset. The frame strobes are high in reset.
     - Bench run ``dac``: a dac soft reset and a core soft reset, each alone, in mid-frame with two
       entries queued, and an access in the first cycle after each ends. Passes on the RTL.
   * - R3
     - high
     - ``scan_en`` was held constant in every mode, so the change from shift to capture was timed nowhere. A
       capture edge with ``scan_en`` falling at 0 ns races the clock to the far flops.
     - ``scan_en`` is a timed input in capture (10 ns on ``clk_test``) and is held only in shift, func and
       mbist.
     - Capture-mode timing at both corners must report paths from ``scan_en`` to every scan enable and clock
       gate test pin, setup and hold. Sign-off timing ran in capture mode on the routed design (record 010).
       Setup from ``scan_en`` to the group gates' test pins passes with 1.84 ns at the slow corner. Hold in
       capture missed by up to 1.09 ns there. On record 015's routed design it misses by up to 0.31 ns at
       the fast corner, from the engine's host write flag into the profile SRAM's write enable, as in
       func mode. The misses stand in ``signoff/pending``, so this finding is not yet shown closed. On
       record 018's first ECO pass, capture setup from ``scan_en`` passes with 4.60 ns at the slow corner,
       and capture hold misses only at the test inputs timed at their pins (beat, up to 2.47 ns). On
       record 021's release run capture hold misses only at the beat inputs, by 0.11 ns at the fast corner
       (F8). On record 023's release run capture hold passes at every data pin, and removal from ``rst_n``
       misses by 0.155 ns on four reset synchronizer flops (F8), so the finding is not yet shown closed.
       On record 025's release run capture hold and removal pass at every pin. Closed.
   * - R4
     - high
     - BIST tested the trace macros' port B on the core clock while ``B_CLK`` stayed on ``spi_sck``. The
       kit's Liberty times the read data only from ``B_CLK``, so the 5.1 ns read into the comparator was
       timed against an asynchronous clock and cut.
     - One clock multiplexer per trace macro drives both ``B_CLK`` and ``B_BIST_CLK``. It selects the core
       clock for BIST, switches only while the port is deselected, and is held by case analysis in every
       mode. Every ``*_BIST_CLK`` is tied to its ``*_CLK`` net.
     - Mbist-mode timing must report the port B read path at 140 MHz. Bench run ``mbist`` on RTL and on the
       final netlist. Signoff's gatesim passed every run, ``mbist`` included, on the synthesized and the
       final netlist from four starts each (records 010, 013 and 014). In record 015 the four ``mbist`` runs
       passed on both netlists, and the final netlist's ``workload`` run failed at one start (listed in
       ``signoff/pending``). Sign-off timing ran in mbist mode, and its misses stand in ``signoff/pending``
       with the other routed-timing misses. On record 018's first ECO pass mbist setup misses only on the
       engine's piston path, as in func mode, and hold misses by 0.50 ns at the slow corner from the
       trace phase collar into port B's pin registers. On record 021's release run mbist hold passes at
       every corner, and mbist setup misses only where func mode does (the multiplier's product and the
       functional bound from ``rst_n``). On record 023's it misses only where func mode does, by 0.84 ns,
       and on record 025's by 0.24 ns, on the same endpoints as func mode.
   * - R5
     - high
     - BIST was started or aborted while the loop ran. The engine read March patterns as gains and
       integrators, sent five or more DAC sets built from them, and both memories ended at zero. At
       power-up the engine also ran on undefined memory contents.
     - A run bit, cleared by every reset, gates all engine and gradient search accesses and FIFO writes. A
       BIST start is refused unless it is clear. BIST deselects each macro for a cycle on each side of a
       change of its BIST enable. The contents are lost after BIST.
     - Bench run ``mbist``: a start refused while running, and a BIST run with the DAC outputs unchanged.
       Four-state reset simulation with no unknown on any control output after reset. Both pass on the RTL.
   * - R6
     - medium
     - A host write met an engine or gradient search read-modify-write of the same word. The search reads a
       setpoint, the host writes it, and the search writes back the old value plus its step, so the host's
       value and the gains in that word are lost. Loop state presets were lost about once in 25 writes.
     - A host write is merged into the owner's write stage and wins in every field it writes. The search
       changes only the setpoint field, through the macro's bit mask.
     - Bench run ``spi``: a host write at every cycle offset of the engine's and the search's read-to-write
       windows, with the result read back. Bench runs ``spi`` (loop state) and ``spgd`` (profile setpoint)
       place the writes cycle by cycle and pass on the RTL.
   * - R7
     - medium
     - The gradient search's first iterations averaged stale bank contents (from power-up or an earlier
       run), which threw every setpoint to a random phase for three iterations.
     - The search counts the valid iterations since its start, up to four, and averages only those.
     - Bench run ``spgd``: random bank contents loaded through the host port before the start, and the first
       update must equal the gain times the first gradient. Passes on the RTL.
   * - R8
     - medium
     - The SRAM shelves did not fit the east half of the core. A 256 x 64 macro is 784.5 um wide against a
       780 um half core, and side-by-side pairs need 833 to 840 um plus halos.
     - The floorplan was redrawn from the LEF sizes, with the 256 x 64 pair as a centre shelf and the other six
       macros as an east column of facing pairs.
     - The floorplan script must place all eight macros legally, and the CI floorplan check holds their
       places, orientations and the keep-out. Both run in CI after placement and pass. Signoff's macros
       and placement checks passed on the routed designs of records 010, 013, 014 and 015, which routed without a
       marker. The channels were widened after global route overflowed (record 008).
   * - R9
     - medium
     - Core clock insertion was at risk. The farthest register is about 2.4 mm from the ``clk_core`` pad, and
       with the stock tree's wire model of 2.5 ohm/um a repeated line costs over 1.2 ns/mm, which exceeds
       3.5 ns.
     - The trunk and upper tree levels are built by script on Metal4 and Metal5 with a double-width rule and
       ``sg13g2_buf_16`` stages about 1 mm apart (about 0.25 ns/mm), with one group gate level at the root.
       The specification derives the insertion delay.
     - The project's insertion and skew script in every mode, from the first clock tree on. It ran on the
       routed design with extracted parasitics and fails in every mode. Record 010 read 5.38 ns of insertion
       and 4.70 ns of skew at the slow corner. In record 011 the late clock gates are driven from their
       group's root buffer and delay chains balance the early branches after global route, which gives
       4.35 ns and 1.57 ns. A double-width rule on the 30 trunk nets did not let global route end, and is
       not applied then. Record 012 found leaf buffers up to 600 um from their registers, and moving the tree
       buffers to their loads cut the clock pins over 150 ps at global route from 499 to 33 at about the
       same latency. With the ECO stage's route mended, records 013 and 014 take that flow to sign-off, at
       4.31 ns of insertion and 1.42 ns of skew (record 014). In record 015 ``flow/clock_trunk.tcl`` builds
       the trunk and the group trees' upper levels from ``sg13g2_buf_16`` stages, and its 13 long nets
       are routed on Metal4 and Metal5 under the double-width rule, which global route kept on every net.
       The script then reads 3.95 ns of insertion and 1.04 ns of skew at the slow corner in func mode, and
       4.20 ns and 1.53 ns on the test clock. With leaf clock gates, the balance's trim and the fitted
       estimate, record 018's first ECO pass reads 2.77 ns and 0.42 ns in func mode at the slow corner
       and 1.37 ns and 0.33 ns at the fast one, which meet the limits, and 3.43 ns and 1.08 ns in mbist and
       3.76 ns and 1.42 ns on the test clock at the slow corner, which do not. Record 021's release run
       reads 2.99 ns and 0.45 ns in func mode, 3.12 ns and 0.86 ns in mbist and 3.53 ns and 1.26 ns on
       the test clock at the slow corner. Record 023's reads 3.07 ns and 0.54 ns in func mode, 3.24 ns and
       0.83 ns in mbist and 3.28 ns and 0.87 ns on the test clock, so insertion now passes in every mode.
       Record 025, with the SPI and port B root buffers next to their multiplexers and the multiplexed
       domains balanced on the test clock, reads 2.82 ns and 0.48 ns in func mode and mbist and 2.82 ns
       and 0.57 ns on the test clock at the slow corner, within the limits in every mode. Closed, with the
       test clock 0.03 ns inside the skew limit (F7).
   * - R10
     - medium
     - Output pads into the 5 pF board load exceed their Liberty limit (2.10 pF for ``sg13g2_IOPadOut16mA``
       and 2.63 pF for ``sg13g2_IOPadOut30mA`` at the slow corner), and the 30 mA pad is no faster into
       5 pF (3.5 ns against 3.4 ns in the slow Liberty tables).
     - 16 mA output pads throughout. Each output's pad pin is listed under ``[[timing.macro_pin]]`` with the
       reason that its delay tables reach 15 pF. The budgets use the delay into 5 pF.
     - Electrical checks at every corner and the DAC output budgets at the slow corner. The pad pins are
       listed in the sign-off configuration. The checks ran on the routed designs of records 010, 013, 014 and 015
       and pass on every output pad. They fail on internal reset and select trees and the SPI host-word outputs, and
       those misses stand in ``signoff/pending``.
   * - R11
     - medium
     - An SPI read of a memory could not return data within one bit. Synchronizing into the core, waiting
       for the host's cycle of the slot and the two-cycle read take up to 86 ns against 50 ns at 20 MHz.
     - Every read frame carries a dummy byte between address and data, which gives 400 ns at 20 MHz.
     - Bench run ``spi``: reads of every memory and register at 20 MHz, started at every cycle phase of the
       slot. Passes on the RTL.
   * - R12
     - medium
     - Memory BIST of all eight macros at 140 MHz draws about 38 mW in the macros by the datasheet figures,
       several times the macro current of either IR workload, and its drop was checked nowhere.
     - BIST runs in two passes of four macros, and its workload is measured by signoff's power and IR checks
       against the same limit.
     - signoff power and IR on the BIST workload. Ran as a variant of the configuration on the routed
       design (record 010): 91.0 mW and 0.71% drop against the 1.6% limit, slightly more drop than the
       full-lock workload (0.70%) and more than scan shift (0.11%). Record 015 read 91.2 mW and 0.63%, with
       0.62% for full lock and 0.11% for scan shift.

One further point was noted without being a fault. The CORDIC closed at two iterations per cycle by about
0.3 ns with the default adder mapping, less than placement takes back. Placement confirmed it (-1.48 ns on
``u_core.u_cordic.x[17]``), so the CORDIC now computes the second iteration of each cycle for both
directions in parallel, with carry-save sums, and selects by the first iteration's sign. The placed design
then met the bar (``runs/``).

Cases from the second review of the plan
========================================

A second reading of the plan and the requirements found six more cases. Nothing was run to find them. Each
case held for the plan, and each has a rule in the specification or the Interface document now.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - No.
     - Failing case
     - Severity
     - Rule now in the specification
     - Test that shows it
   * - 1
     - The piston phase subtracts a reference computed from the programmed frequency, and the chip cannot see
       the real frequency shift. With the shifter's oscillator 10 ppm off a 10 MHz beat, every piston phase
       ramps at 100 turns/s, and the PI filters drive all 32 actuators to the end of their 8-turn range
       within 80 ms. A 24-bit word's 8.3 Hz steps leave up to 4.2 Hz even with locked oscillators.
     - high
     - Once per sweep the engine corrects the common reference phase and frequency from the mean piston
       error of the locked channels, so the filters see only differences between channels (phase loops
       chapter, Common reference).
     - The model's self-test (``python3 -m model.cbc_loop``) runs a 100 Hz common offset and passes with all
       32 channels locked. Bench run
       ``piston`` with every beat 100 Hz off the programmed frequency, checking that the actuator words stay
       within range. The bench run uses a common offset of 2 kHz and passes on the RTL.
   * - 2
     - With the run bit cleared (by the host or by a dac soft reset) the engine stops updating its NCO
       models while the NCOs keep running. Two channels whose words differ by 60 LSB drift half a turn apart
       in 1 ms, which no model contains, so after restart the piston loops hold those beams half a turn off
       their setpoints. The host cannot repair the model.
     - high
     - While the run bit is clear every NCO's phase and frequency word are held at zero. A channel's first
       slot after the run bit rises uses zero for the stored model and the previous word (phase loops
       chapter, Start and stop).
     - Bench run ``piston``: lock, clear the run bit, and separately issue a dac soft reset, wait, restart,
       and check that every channel returns to its setpoint. The bench run clears the run bit, changes the
       reference word and restarts, and passes on the RTL at its own seed. Over 30 seeds at the bench's gains
       (``make piston-sweep``) a channel fails to relock after the restart in 12, where its piston integrator
       has run to the end of its range, and ``signoff/pending`` lists it. The dac soft reset is covered by
       run ``dac``.
   * - 3
     - The last SCK rise of a write completes the word and raises a request into the core. If the host then
       raises ``spi_cs_n`` within about 28 ns, the clear of the front end removes the word and its request
       before the core has captured them. The write is lost or takes cleared data, or the clear of a toggle
       looks like a second request, depending on the clock phase.
     - medium
     - The completed word and its request are held in registers that only ``rst_n`` resets and that hold
       until the next complete word (Interface, SPI port).
     - Bench run ``spi``: ``spi_cs_n`` raised at once after the last SCK edge of a write, at every phase of
       the core clock, with exactly one write seen. Passes on the RTL, with ``spi_cs_n`` raised right after the
       last edge.
   * - 4
     - A BIST start is refused while the run bit is set, but nothing refused the opposite order. A host that
       starts BIST and sets the run bit 1 to 2 us later lets the engine read March patterns as state and
       gains, load the resulting words into the NCOs and send the resulting actuator words to the DACs.
     - high
     - A write that sets the run bit is refused while BIST is active or in its deselect cycles, and the
       refusal sets a sticky status bit. A start and a run request cannot meet, because SPI requests are
       served one at a time, so the first to arrive wins (Interface, Shared resources).
     - Bench run ``mbist``: start BIST, then write the run bit, and check that it stays clear, the refusal bit
       is set and the DAC outputs do not change. Passes on the RTL.
   * - 5
     - ``rst_n`` pulsed in the middle of a 64-bit write clears the bit counter while ``spi_cs_n`` stays low.
       The remaining 40 or more data bits are then decoded as a new command, address and data, which can
       write any register, such as the run bit or a soft reset, just after reset.
     - high
     - After ``rst_n`` the front end ignores SCK and issues no request until ``spi_cs_n`` has been high, so
       the rest of an interrupted frame is dropped (Interface, SPI front end and resets).
     - Bench run ``spi``: ``rst_n`` pulsed early in the data of a write, the frame completed by the host,
       and no register changed. Passes on the RTL.
   * - 6
     - With ``clk_dac`` stopped the FIFO fills with set A, and entries C0 and C1 of a later set are dropped
       while C2 and C3 are accepted. After the restart the lanes send A0 to A3 and then C2 and C3, so one
       load mixes two sets, and a load counted by frames mixes every later update. A dac reset that ends
       in mid-set does the same.
     - medium
     - At index 0 a set is accepted only if all four entries fit, otherwise all four are dropped and the
       overflow bit is set. After any reset the write side waits for index 0. ``dac_ldac_n`` pulses only
       after indices 0 to 3 have been sent in order (Interface, DAC lanes).
     - Bench run ``dac``: ``clk_dac`` stopped for several sets and restarted, and a dac soft reset in
       mid-set, with every load checked to come from one set. Passes on the RTL.

Review of the architecture change after record 015
==================================================

The registers at every SRAM pin with a BIST collar per macro, the reset stage per unit and per
phasemeter, the piston filter's hold until lock, the leaf clock gates and the pin budgets changed the
architecture after the freeze. The change was reviewed from the requirements and the specification alone
by working cases through it. The findings below are those that could be shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 28 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - high
     - With setpoints and offsets at +8000 and -8000, the first piston error after a channel joins reaches
       0.744 turn, since the integrator restarts from the wrapped phase alone, and at kp 256 and ki 1024 the
       first update moves the beat 0.558 turn, past the half turn that the unwrap follows. The model failed
       6 of 30 starts.
     - The integrator restarts on the branch nearest the target, the setpoint plus the offset plus the
       wrapped difference (Phase loops chapter, Acquisition).
     - The model's self-test and ``starts`` run the extremes and settle every start. The bench's open-loop
       check in run ``spgd`` compares the engine bit for bit with the model and passes on the RTL. ``make
       piston-sweep`` sets the extremes at kp 256 and ki 1024 and settles all 30 seeds (R20).
   * - C2
     - high
     - A core soft reset clears the engine's flops asynchronously while the accesses of the current slots
       are on the macro pins. A slot counter that clears before the strobes do writes one channel's word
       into another channel's (channel 15's data into channel 31's word 2 in a simulation of the engine
       with one counter bit forced).
     - The engine's selects and write strobes to the loop-state and profile macros are gated by the soft
       reset register, and the Interface tables which accesses a soft reset completes or drops.
     - The forced-clear simulation of the engine passes with the gate and fails without it. It is not part
       of the bench, whose zero-delay reset cannot clear flops one at a time. Open for the bench.
   * - C3
     - medium
     - The first locked slot entered the common mean with the integrator value that the joining slot then
       discards, and the common correction reached 5.6 kHz with every beat on the reference.
     - The mean counts only channels whose piston filter runs (Phase loops chapter, Common reference). The
       peak still comes from the joining slot's own error (5.3 kHz over 30 starts, median 1.9 kHz against
       3.1 kHz before), which the chapter keeps in the mean.
     - The bench's open-loop check in run ``spgd`` and the model's self-test pass on the RTL.
   * - C4
     - medium
     - The 178 flops of the SRAM wrappers and collars were reset straight from the core synchronizer,
       against the rule that every unit leaves reset through its own stage.
     - One reset stage per wrapper and collar pair, on the macro's group clock, in the stage table.
     - Bench and four-state reset simulation pass on the RTL. A mutant that sticks one of these stages'
       test-mode bypass survived the bench, and a check for it is being written.
   * - C5
     - medium
     - Each SRAM pin register drives its macro pin a few tens of microns away, and the macros' hold times
       (1.05 ns on data and 0.97 ns on address at the slow corner) exceed a flop's clock-to-output, so every
       data, mask and address pin needs delay, about 1,700 delay cells and 3% of the cell area by the
       Liberty figures.
     - The repair adds it, counted against the 8% hold-buffer limit, in the channels in front of the pins.
     - Record 018: the hold-buffer area and sign-off's hold at both corners.
   * - C6
     - medium
     - Insertion and skew were not derived again for the leaf gates, and the balance's and the estimate's
       errors were not set against the 0.6 ns skew limit.
     - The insertion table is derived for the leaf gates (1.75 ns), and the estimate's error after a common
       offset is within 0.1 ns for 94% of the registers (record 016).
     - The insertion and skew script on record 018.
   * - C7
     - low
     - Text: the BIST sequence table counted the controller's outputs but said the pins, the gradient
       search's clock group and the trace port B select source were out of date, the first gradient's
       position was off by one, the stage count held only at 24 channels, and the Interface said that every
       soft reset clears asynchronously.
     - Corrected in the memories, gradient search and phase loops chapters, the Interface and the
       specification.
     - Read against the RTL.

Reset cases added to the bench
==============================

The requirements ask for each reset alone, in mid-traffic, with an access in the first cycle after it
ends, at its minimum length, alone and together, from a random start and in each cycle of a transfer
between clocks. The bench's run ``reset_sweep`` places them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 28 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R13
     - medium
     - A reset that lands while a DAC set's index 0 is written, or while its pointer crosses either way,
       leaves the lanes replaying a stale entry or sending part of a set after the release.
     - The FIFO is one reset unit, and the write side waits for the read side's release and an index 0.
     - Run ``reset_sweep``: rst_n for 100 ns, each soft reset, both soft resets, and rst_n with both, at
       each core cycle from 8 before to 16 after the write, with every later load a whole set and no
       overflow. Passes on the RTL.
   * - R14
     - medium
     - With clk_dac held through rst_n, the read side's release reaches the write side in the cycle of an
       index 0, and a set is taken in part.
     - Entries are refused until the read side has left reset and an index 0 arrives.
     - Run ``reset_sweep``: clk_dac restarted at each of 25 core cycles around the write, with no frame while
       it is held and the first load a whole set. Passes on the RTL.
   * - R15
     - medium
     - rst_n during an SPI word's crossing leaves a request toggle set on one side, and a request with a
       stale or cleared word follows the release.
     - rst_n clears the held word and its toggle and holds both sides for 100 ns.
     - Run ``reset_sweep``: rst_n at each core cycle around bit 88 of a write and bit 24 of a read, the first
       frame at the release, and a first SCK edge 1 to 25 ns after it. Passes on the RTL.
   * - R16
     - medium
     - A reset while an ADC sample enters the core counts it twice or loses it, and a soft reset moves the
       registers or the trace pointer.
     - The receiver is reset by rst_n alone, and the soft resets clear only run and the trace pointers.
     - Run ``reset_sweep``: rst_n and each soft reset at 8 cycles after a sample, and every writable register
       across each reset. Passes on the RTL.
   * - R17
     - medium
     - From a random start (Verilator's random initial state), the adc domain's reset net can start low and
       never fall, and adc_clk does not run in reset, so the receiver's flops keep their random values and
       the first ADC sample after the power-up reset is wrong. In silicon the clear is level-sensitive and
       the flops clear. The same simulator effect made 14 of 20 RTL random starts fail the bench's ID read,
       which Verilator's initial-edge option removed.
     - None in the design. The bench's run ``resets`` from a random start uses seed 3, which passes.
     - Seeds 5 and 9 of run ``resets`` from a random start fail, run by hand outside sign-off, whose bench
       takes no simulator option for initial edges. Open.
   * - R18
     - medium
     - rst_n in test mode with the clock stopped while a trace write sits in the pin registers. If the trace
       stage were not bypassed in test mode, the write would survive and land at the first test edge.
     - Every reset stage is bypassed in test mode (Clocks and modes, Resets).
     - Run ``adc``: a test-mode reset against a functional one over 0 to 8 cycles after a sample. Passes on
       the RTL and fails with the mutant that sticks the trace stage's bypass.
   * - R19
     - medium
     - After leaving test mode without a reset, the first trace read returned 0x0000 instead of the stored
       word in every case tried. The cause is the SPI front end, not the trace macro. In test mode its frame
       logic runs on the group 3 clock and only ``rst_n`` clears it, so eight test clocks leave its bit count
       at 8. A frame whose ``spi_cs_n`` falls with ``test_mode`` is never cleared and continues that count
       with a zero command, so it is ignored and MISO stays low. A register read fails alike. In a
       simulation outside the bench, with a write command and an address on ``spi_mosi`` during the test
       clocks, the first frame after test mode, a read of ``ID``, wrote ``REF_FREQ``.
     - No RTL change. The bypass keeps ``rst_n`` the only reset in test mode, and the frame logic clears once
       ``spi_cs_n`` has been high with ``test_mode`` low. The Interface (SPI front end and resets), the Test
       chapter (Leaving test mode) and the integration notes now require 50 ns of ``spi_cs_n`` high after
       ``test_mode`` falls, as between frames.
     - Run ``adc``: a read frame at the fall of ``test_mode`` is ignored and returns zero, and a read after
       50 ns of ``spi_cs_n`` high returns the stored word. Passes on the RTL. The first check fails with the
       SPI clock multiplexer held on ``spi_sck`` and with the SPI clears taken from ``spi_cs_n`` in test
       mode, two edits made by hand outside sign-off's mutant draw.
   * - R20
     - medium
     - With the extreme profiles of the Phase loops chapter, seed 29's start phases leave channel 15
       unlocked in the first start (``LOCKED`` 0x00ff7fff), and zero profiles with the same phases fail
       alike. Its DPLL hangs at the half turn, its residual alternating near +0.48 and -0.48 turn. A
       residual that alternates in sign moves the phase averaged over the sweep-long window in its own
       direction, so the wrap holds the loop there (Phase loops chapter, Acquisition). The model does
       the same from the same start phase, and 17 of 100,000 start phases enter the cycle at the
       bench's DPLL gains.
     - The DPLL takes a residual beyond 3/8 turn that follows one beyond 3/8 turn of the other sign
       one turn further, on the side of the first. Bits 1:0 of loop-state word 0 keep the side (Phase
       loops chapter, DPLL).
     - ``make piston-sweep`` passes all four rows, seed 29 of the extremes included, and failed that
       seed without the unwrap. The model's self-test locks channel 15's start phase, which it
       does not without the unwrap, and every one of 100,000 start phases locks within 50 sweeps.
       Run ``spgd``'s bit-exact open-loop check takes six unwraps and passes on the RTL.

Findings of the closure runs
============================

The runs after record 018 found these faults in the floorplan, the clock structure and the flow, each
shown on a placed or routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 28 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - F1
     - high
     - The engine band of 282 to 305 um holds the engine's logic at 69% or more, and the placer puts the
       rest south of the profile SRAM, which no wire crosses north to south. On commit 9b2a2a9's
       placement 210 of the engine's 940 flops, 65 of the CORDIC's 79 and 113 of the multiplier's 138 stood
       there, and a setup path
       at global route ran three times round the SRAM's west end, through a ``sg13g2_xor2_1`` driving
       0.205 pF with a 2.6 ns edge (-1.79 ns).
     - The engine band is 380 um high, and the clock root moves with the shelf (Floorplan, Regions).
     - Record 019: worst setup at global route and the placement of the engine's flops.
   * - F2
     - medium
     - The clock multiplexers' test-mode inputs were loads of the group trees at the leaf level, and the
       SPI, DAC and ADC trees below them added their own insertion. Record 018 read the SPI registers
       at 3.76 ns on ``clk_test`` against a mean of 2.65 ns (port skew 1.12 ns), and the clock report
       failed in shift, capture and mbist.
     - The multiplexers' test-mode inputs hang on each group's root net (Clocks and modes, Clock
       insertion).
     - Record 019: the port skew fell to 0.77 ns, with those registers now up to 0.8 ns early, and the
       clock report still fails on skew in shift, capture and mbist. Open.
   * - F3
     - medium
     - Timed at their pins with a minimum delay of 0 ns, the test inputs missed hold by up to 2.47 ns and
       ``rst_n`` removal by up to 2.85 ns in shift (record 018), since no flow step timed them on the test
       constraints.
     - A hold repair on the shift constraints before detailed routing, with a delay chain at the ``rst_n``
       pad (Test, Test inputs).
     - Record 019: sign-off's hold and removal in shift and capture.
   * - F4
     - medium
     - The pin registers and collars took the core sized for 50% to 1,603 um and the die to 2,324 um,
       past the goal of 2,280 um. The placement check read the database of the platform's post-placement
       repair, which the tree stage never reads, and counted its 1,231 hold buffers placed before the
       tree.
     - The core is the largest that the die's goal allows (1,555.20 x 1,557.36 um, die 2,278 um), and the
       placement check, the early sign-off and the mode reports read the legal placement that the tree
       stage starts from. The unread repair step is gone.
     - Record 019: the floorplan check's placed utilization (55.5%) and sign-off's die area.
   * - F5
     - high
     - The multiplier decoded its Booth digits after the operand register, and one digit select drove the
       20 bits of its row through three buffers, one first-operand bit 18 row cells. Record 019's 25 setup
       misses (-1.25 ns) all ran from the operand registers into the partial sums.
     - The digits are decoded ahead of the register, and the first operand and the digits are held twice,
       each copy serving half the rows or row bits, with the latency unchanged (commit 72a4b3b, ``make
       multiplier``).
     - Record 021: no partial sum or carry misses. The product's adder then misses by 1.12 ns on 10
       endpoints, since the placer put 57 of the 190 flops south of the profile SRAM. Record 023: -0.84 ns
       on the product among 51 endpoints; holding the multiplier in a box during placement met the product
       stage at global route and pushed the engine out of its band (record 023, trials). Record 025, with
       the product summed in two 18-bit halves (commit 9ad9d3f): no product endpoint misses. Closed.
   * - F6
     - medium
     - A leaf of the tree builder that straddles a macro is driven from one side. Record 019 had two
       ``ref_freq`` flops 380 um from their leaf buffer at 0.26 ns of clock slew (typical corner).
     - Registers over 200 um from their leaf buffer move to a clone of it on the same input net
       (``flow/cts_post.tcl``).
     - Record 021: clock slew passes. Two parents of clones drive nine loads against eight. Record 023, with
       no clone under a parent that drives eight (commit cee588e): fanout and clock slew pass. Record 025:
       one clone served registers 600 um apart and clock slew failed on six pins (251 ps). Record 026, a
       clone for each group of far registers (commit 4b49297): clock slew passed, and the SPI registers on
       the new clones came late on the test clock (port skew 0.88 ns, removal -0.10 ns), so the commit was
       reverted. Record 027, with far registers joining the nearest leaf of their own tree and level first
       (commit c39396d): 36 registers joined, 15 clones remain, and clock slew passes (132 ps). Closed.
   * - F7
     - medium
     - The multiplexers' test inputs on the group root made the ADC receiver's and port B's registers up to
       0.77 ns early on the test clock (record 019, port skew 0.77 ns).
     - The ADC, DAC and port B multiplexers take the clock from their group's nearest quadrant buffer, the
       SPI one stays on the root (``flow/cts_post.tcl``).
     - Record 021: sign-off's port skew passes. The clock report still fails on skew on the test clock
       (1.26 ns) and in mbist (0.86 ns). Record 023: 0.87 ns and 0.83 ns, insertion within 3.5 ns in every
       mode. Record 025, with the SPI and port B root buffers next to their multiplexers and a balance pass
       on the test clock: 0.57 ns and 0.48 ns. Closed. The test-clock pass reads the SPI tree on the
       global-route estimate, which moved by 0.4 ns between passes in that run.
   * - F8
     - medium
     - The hold repair of the test inputs before detailed routing left the beat inputs 0.32 ns short once
       routed (record 019, -0.23 ns), and its ``rst_n`` chain at the pad also delays the functional paths
       from ``rst_n``. In record 021 the chain took eleven cells and the functional bound into the SPI front
       end missed by 1.26 ns after the ECO stage.
     - The beat inputs are repaired to 0.35 ns more hold (``flow/route_pre.tcl``). Commit af8ed4f on branch
       ``closure-next`` holds the chain within the functional bound and delays single reset branches.
     - Record 021: the beat inputs' hold improved to -0.11 ns. Record 023, with the pad chain held within
       the functional bound, branch delay cells and the beat bound of one core cycle kept as the repair's
       setup check (commits af8ed4f and c0ffd85): recovery and the test inputs' hold pass, and removal
       misses by 0.155 ns on the DAC FIFO's four reset synchronizer flops, whose branch the repair's
       estimate read as met. Record 025, with the branches repaired to 0.35 ns (commit 9ad9d3f): removal
       and recovery pass in every mode. Closed.
   * - F9
     - medium
     - The global-route repair's buffering strung up to 43 rebuffer cells in series on one net (first trial
       of the multiplier's change, -5.08 ns once routed), and taking them out stopped the incremental route.
     - The global-route repair sizes, swaps pins, clones and splits loads, but inserts no buffer beside the
       electrical repair (``flow/grt_repair.tcl``).
     - Record 021: -1.73 ns at global route on 429 endpoints, against record 019's -1.11 ns on 52. Record
       023: -1.42 ns on 400, and -0.84 ns after the ECO stage. Record 025: -1.45 ns on 165, the worst two
       behind gates on 0.3 to 0.5 pF that the electrical repair there left and the ECO stage mended, and
       -0.24 ns after the ECO stage. Records 027 and 028: -3.06 ns and -5.30 ns at global route behind
       gates with edges of 2.9 and 7.0 ns on long nets, mended by the ECO stage. Record 029, after the
       synthesis of F15: -0.85 ns on 76, the worst a gate on 0.31 pF with a 2.0 ns edge. Open.
   * - F10
     - medium
     - The engine's slot flag ``at[1]`` drove the stage gate of offset 1, the residual select and every load
       select of the CORDIC, through ten buffers and 6.0 ns at the slow corner (record 023, 30 endpoints
       up to -0.38 ns).
     - The CORDIC starts from a flag register of its own, which holds the inverse of ``at[1]`` so that
       synthesis keeps it apart (commit 9ad9d3f).
     - Record 025: no CORDIC register misses. Closed.
   * - F11
     - medium
     - The multiplier's operand selects came from the engine's slot flags and its piston enable from a
       decode of the slot into the lock flags. Record 025's Booth digit registers missed by 0.23 ns behind
       the enable, and record 026's multiplicand by 1.05 ns behind ``at[2]`` through six buffers.
     - Flag registers of their own for the selects and a registered enable, both set a cycle ahead
       (commit e2a9d78). Bench copies without either of the enable's terms or with the select a cycle
       short fail.
     - Record 027: no digit or multiplicand register misses. Closed.
   * - F12
     - medium
     - A phasemeter's 24-bit phase accumulator took 6.1 ns at the slow corner, and where the capture
       clock came 0.24 ns early it missed (record 025, west channel 8).
     - The sum in two 12-bit halves with a carry select (commits e2a9d78 and 8d992e4).
     - Record 027: no accumulator misses. Closed.
   * - F13
     - medium
     - The engine's host reply flag and the macro wrapper's read data crossed to the register file in the
       reply's cycle, the flag's flop driving 0.44 pF with a 1.4 ns edge and the read multiplexer two gates
       on 0.30 pF with 2.0 ns edges (record 027, -0.97 ns into ``read_data``, 7 endpoints).
     - The engine registers the reply and its data a cycle later (commit 8d992e4). The reply then comes
       at most 12 cycles after the request, within the 24 that the read timing allows.
     - Record 028: no ``read_data`` endpoint misses. Closed.
   * - F14
     - medium
     - An output whose net each ECO pass's electrical repair changed was read within its limit on the
       net's Steiner tree and so not buffered, and was routed the same long way again: 337 fF against
       300 fF on ``u_regs.monitor_channel[2]`` (record 027).
     - The last ECO pass also buffers at their driver the nets over their limit on its own extraction
       (commit faea5c2).
     - Trial on record 027's second-pass database, and record 028: no capacitance miss. Closed.
   * - F15
     - high
     - Synthesis ran Yosys's generic ABC mapping on the flat chip with no required time, and its area
       recovery let every cone grow to the depth of the deepest one. The library mapping after it cannot
       restructure, and the flow's delay target never reached either mapper. On record 028's synthesized
       netlist at the slow corner, before any wire, 192 register inputs took over 4.5 ns, the worst
       5.48 ns, and the multiplier's product stage 5.10 ns through 35 gates in series, where the
       multiplier synthesized alone took 3.15 ns on its worst path. Five changes of the product's RTL
       structure since record 021 gave no shorter chain.
     - No generic mapping (``SYNTH_ARGS = -noabc``), Yosys's Brent-Kung carry chains, and a library
       mapping that first merges equal logic, leaves upsizing to the placement repair, and merges equal
       registers after it (commits 19140f0 and 52f2a8a, ``flow/synth.tcl``).
     - The synthesized netlist of 52f2a8a: worst 4.42 ns, no register input over 4.5 ns, product stage
       3.57 ns. Commit 19140f0's netlist placed at 56.2% utilization, over the floorplan check's 56%,
       which 52f2a8a's ABC steps answer (55.9%). Record 029 at global route: -0.85 ns on 76 endpoints,
       against record 028's -5.30 ns on 103, and -0.67 ns routed before the ECO stage. No product
       register misses at sign-off. Closed.
   * - F16
     - medium
     - Record 028's synthesized netlist failed gatesim from seed 1 in the ``adc`` run and the three
       ``resets`` runs. Its random power-up state started ``adc_cnv`` high and ``adc_cs_n`` low, and the
       bench's converter model took that first value for a conversion started while selected, then a
       read after no conversion time. Both errors fell before the first reset. Record 028's reading of a
       derived-clock ordering was wrong.
     - The converter model ignores a rise of ``adc_cnv`` in the first nanosecond, as its other protocol
       checks already did (commit 2a68c02). The chip is unchanged.
     - Record 028's synthesized netlist with the new model passes ``adc`` and ``resets`` from seed 1, and
       an RTL copy that holds ``adc_cs_n`` low over each conversion fails the ADC protocol check in every
       run. Record 029: gatesim passes on both netlists. Closed.
   * - F17
     - high
     - The ECO stage made setup worse in record 029, from -0.67 ns routed to -1.12 ns. Its electrical
       passes insert ``sg13g2_buf_1`` buffers that then drive rerouted nets of 0.24 to 0.29 pF, its
       incremental routes take some nets more than 200 um beyond their pins (93 in the first pass, clock
       nets among them), and a cell that its sizing enlarges is given back when detailed placement moves
       it more than 20 um. The third pass read -0.135 ns at its sizing and -1.12 ns once routed. The same
       reroutes left two outputs at 306 fF and one clock pin at a 185 ps edge.
     - The nets over the antenna ratio keep their wires until the last pass, which routes them again
       and repairs antennas, so that no earlier pass's electrical repair meets diodes and answers them
       with fanout buffers, and ``sg13g2_buf_1`` is barred (commits b8b6e3b and bea2d70). Before that, a
       hand pass with the small buffers barred ended at -0.75 ns on record 029's database, against
       -0.88 ns without the bar, and one that also gave no size back ended at -1.28 ns.
     - Trials of the new stage on record 029's routed database: first pass 180 nets rerouted with 40
       detours (309 and 93 before), second pass 40 nets with 6 and setup held at -0.667 ns (the old
       second pass ended at -1.173 ns). Record 030: the antenna repair of the last pass stopped on
       GRT-0183 at a trunk net until commit d38e7a2 took the rule off the trunk nets for it, the stage
       went from -1.100 to -1.157 ns with its sizing given back, and it left three slew misses on SRAM
       inputs (0.67 ns against 0.6 ns). Open.

   * - F18
     - medium
     - On record 029's route before the ECO stage, 70 of the 84 endpoints that missed setup (the
       engine's ``error_sum``, ``raw_error``, ``unwrapped_turns``, ``unwrapped_hold``, ``acquired`` and
       ``locked_count``, up to -0.31 ns) lay behind the counter's subtraction into the slot two back and
       the 32-way selects of ``locked_mask`` and ``acquired`` at that slot, and the worst four
       (``perturbation``, -0.67 ns) behind a 16-bit negation after the amplitude's route from the
       gradient search.
     - The slot two back comes from a register loaded at offset 7, its two lock flags from registers
       that follow the masks, and a negative perturbation is held as the inverted amplitude whose top
       bit enters the next stage's sum as a carry (commits 7c42ed3 and 892bf3d). Register copies of the
       slots one and three back were dropped again, since they took the engine's scan group 5.33% over
       the smallest, above the stitch's 5%.
     - Bench, coverage and a probe bench outside the repository that compared the registered slot and
       flags with their decodes in every cycle of the 12 bench runs (no miss). Record 030: no engine
       endpoint misses at global route, routed or after the ECO stage. Closed.
   * - F19
     - medium
     - Every path that missed on record 029's route carried one or two single gates that drove 75 to
       110 fF with a 1.0 to 1.3 ns edge at the slow corner, within the cells' own limit of about 2.5 ns,
       a ``sg13g2_xnor2_1`` inside the multiplier among them. The repair after global route left them,
       since neither its electrical repair nor its sizing saw a violation.
     - The repair after global route holds data nets to 0.6 ns, the SRAM inputs' limit at the slow
       corner (commit b8b6e3b), in its first round only (commit 4200411).
     - On commit 892bf3d's global route a repair round with the limit took setup from -0.876 ns on 26
       endpoints to -0.572 ns on 8 with 1,196 buffers (trial). In record 030's three rounds the limit
       added 2,189 cells, and successive rounds stacked four buffers on one net of the multiplier's
       worst path (0.75 ns). In record 031, with the limit in the first round alone, the later rounds
       added two cells and no buffers stand in series on the worst path. That path still carries a
       ``sg13g2_xor2_1`` that drives 81 fF with a 1.07 ns edge (1.14 ns of the path) at sign-off,
       within the cell's own limit, on a net that the later stages changed after the first round.
       An ECO pass after the sizing that buffered such drivers at their pin (commit 86e2a1e, taken out
       again by 458bf3b before any layout run) was tried on record 031's timing-pass database. It buffered
       every net with an edge over 0.35 ns on the worst path of an endpoint within 0.05 ns of missing
       setup, and three rounds took the estimate from -0.731 to -0.205 ns with 35 ``sg13g2_buf_4``. With
       the unchanged cells locked, detailed placement put 29 of the buffers 42 to 199 um from their
       drivers, and the routed database read -2.104 ns on 18 endpoints. A second trial outside the
       repository left the 855 cells within 15 um of a buffer free to move. The buffers then stood 3 to
       70 um from their drivers, but 690 nets were routed again, the route ended with 30 markers and
       the extraction read -7.85 ns. The multiplier's area has no room for the buffers once placed. Open.
   * - F20
     - high
     - In record 031 all 13 endpoints that missed setup lay in the multiplier's first stage, the Booth
       selection and five 3:2 levels (-0.73 ns at sign-off), while the product stage had 1.07 ns to
       spare. The multiplier's registers lie over about 400 by 500 um, so the tree's single gates drive
       30 to 100 fF of wire.
     - The second register holds the fourth level's sum and carry and the negative digits, and the last
       3:2 level, with the row of sign constants, joins the product stage (commit f4ead70). During
       global placement the multiplier's registers are held in a block of 190 by 220 um at the engine
       band's east end (commit 8b05928).
     - Record 032: legal placement -0.56 ns on 4 endpoints (record 031: -1.34 ns on 13). At global route
       the product stage leads with -0.68 ns on ``product[27]``, the first stage follows at -0.43 ns,
       and the routed database reads -0.94 ns on 25 endpoints, ``partial_negative[4]`` to
       ``product[33]`` the worst. The miss now lies on both sides of the register. Record 033, with the
       block: legal placement +0.21 ns, and at global route the multiplier's worst endpoint reads
       +0.44 ns (``partial_sum[17]``) against the whole design's -0.56 ns on ``u_cordic.angle[14]``.
       Its sign-off: no multiplier endpoint misses, and setup misses by 0.014 ns on
       ``u_cordic.angle[14]`` alone, behind a single XOR gate driving 182 fF. Closed for the
       multiplier; the CORDIC's net stays in ``signoff/pending``.

Review of the DPLL's unwrap across the half turn
================================================

The unwrap of R20 changed the loop engine after record 018. It was reviewed from the requirements, the
plan and the specification by working cases through the reference model and the bench. Comparisons
"without the unwrap" replace the model's ``residual_unwrap`` by one that returns the residual unchanged,
by hand, outside the repository, and so do the surveys of start phases, steps and noise below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 28 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C8
     - high
     - A beat phase step of 0.48 turn on channel 1 at sweep 120, after it has joined, with 24 built
       channels, the start phases and setpoints of seed 3, piston kp 256 and ki 1024 and the bench's DPLL
       gains. The DPLL loses lock, the piston filter keeps running on its pull-in course, and the actuator
       runs to the end of its range. Without the unwrap the channel's DPLL then stays in a cycle of four
       sweeps across the half turn (residuals near -0.18, -0.49, +0.42 and +0.24 turn), out of the common
       mean, and the other 23 channels stay within 0.004 turn of each other. With the
       unwrap it relocks near sweep 170 with its error saturated, that error enters the common mean, *C*
       reaches 1,991,840 (8.1 kHz) by sweep 200, and after 1,500 sweeps the other channels are 0.067 turn
       apart with the actuators of channels 5, 13 and 17 at an end. Over steps of 0.40 to 0.60 turn at
       four cycle offsets and seeds 1 to 3, 4 of 108 cases ended unlocked or more than 0.03 turn apart,
       with and without the unwrap, all at steps of 0.48 to 0.54 turn. A burst of phase noise of 0.35 to
       0.5 turn rms per cycle for 60 sweeps left 7 of 15 cases failing with the unwrap and 6 without, and
       in two of them the unwrap left one more turn on the actuator (2.000 against 1.005 turns, 3.9
       against 1.0 turns).
     - Open. The cause is the hold, which does not return after a loss of lock, and the unwrap lets such
       a channel back into the common mean. Either a loss of lock that lasts sends the channel through
       the joining slot again, or the common mean leaves out a channel whose error is saturated.
     - ``make model-misses`` (``python3 -m model.cbc_loop misses``) runs this step and fails: channel 1
       0.173 turn from the others, the others within 0.067 turn, four actuators at an end. A step of
       0.40 turn passes the same check. Listed in ``signoff/pending``.
   * - C9
     - medium
     - At DPLL kp 0x8000 and ki 0x4000, a stable pair (poles of magnitude 0.71 when the window's
       averaging is left out), the DPLL can rest in a
       cycle of three sweeps across the half turn with residuals near +0.33, +0.07 and -0.40 turn. Only
       one of the three is far, so the unwrap never acts. At ``ref_freq`` 1193409, 79 of 4,000 start
       phases hang with the unwrap and 58 without. Start phase 0.346125 turn locks at sweep 28 without
       the unwrap and not within 150 sweeps with it. At kp 0xFFFF and ki 0x4000, 179 of 4,000 hang
       either way, and at ``ref_freq`` 1198373 about 286 of 4,000 hang at ki 0x4000 with kp 0x8000 or
       0xFFFF. The specification gives no range for ``DPLL_KP`` and ``DPLL_KI``, and the chapter's
       statement that the cycle's residual lies beyond 0.435 turn for every pair of gains holds for the
       cycle of two sweeps only.
     - Open. The specification should give the DPLL gains for which every start was shown to lock, or
       the rule should also catch the cycle of three sweeps. With the unwrap every one of 4,000 start
       phases locked within 150 sweeps at both words for kp 0x2000 to 0xFFFF with ki 0x400 to 0x2000,
       where without it kp 0x4000 with ki 0x4000 hung at 567 and 857 of 4,000, and kp 0x8000 with ki
       0x400 at 94 and 282.
     - ``make model-misses`` runs start phase 0.346125 turn at these gains and fails. The survey of
       start phases is not in the repository.
   * - C10
     - low
     - Text. A host write of word 0 while ``run`` is set gives the next slot its side from bits 1:0, so a
       preset with bits 1:0 at 2 or 3 takes the next far residual of the other sign one turn further.
       The Phase loops chapter names the field but not this, nor that zero is the neutral value. The
       Interface's table of memory accesses at a core soft reset says that the next start uses zero for
       *M*, *F*, *U* and the lock count and leaves out the side, which the engine also takes as zero.
     - Open, text only.
     - Read against the RTL. Bench run ``spgd`` now writes word 0 of every built channel with a stale *M*,
       *U* and side (2 on even channels, 3 on odd ones) before the open-loop start, and its words must
       still equal the model's. It passes on the RTL, and it fails (55 of 72 words) with the start's
       clear taken off ``residual_side_read``, an edit made by hand outside sign-off's mutant draw.

The other cases held. The first slot of a start reads the side as zero through ``first_b``, as it
reads *M* and *U*, and a soft reset, a stop and a restart all clear ``started``, so the next slot of
every channel is a start. The joining slot restarts *U* and leaves the side alone, which belongs to the
DPLL only. An unbuilt channel's slot loads the side registers but makes no read or write. The lock
count takes *d*, and the piston phase takes *d* modulo one turn, where *d* and *d'* agree. A host read of
word 0 returns the side in bits 1:0, and the Interface's memory map refers to the chapter's layout.
BIST covers those bits as it covers every bit of the macro, and ``run`` is clear after it, so the next
slot is a start. With the bench's DPLL gains, the 100,000 start phases of R20 locked within 50 sweeps,
and 20,000 evenly spread phases of this review locked within 23 sweeps with the unwrap, where 3 hung
without it. Common frequency steps of every beat by 2, 10, 30, -30 and 60 kHz fired no unwrap and gave
the same result with and without it.

The new logic adds five gate levels on bits 17:16 of the multiplier's second operand. The far test of
bits 15:13 takes two (an exclusive-or and an AND), the comparison with the stored side and the start's
clear a third, the choice between the slot's own result and its held copy a fourth, and the exclusive-or
with bit 15 a fifth. The path starts at the CORDIC's angle register and the loop-state wrapper's
read-data register and ends at the multiplier's operand register, ahead of its Booth rows. The other
16 bits of the operand are unchanged. The flow was not run for this review.

Mutants that survive the bench
==============================

Sign-off's mutant check of record 028 caught 28 of 30 mutants over all modules and 18 of 20 in control
logic. The four survivors were worked through the Interface and the chapters for an input sequence that
shows them at a port, and none exists within the documented operation, so the bench has no check for them
and the RTL is unchanged. The numbers are those of record 028's draw. The reading of each change was taken
from the mutated netlist that the check simulates, because the check's description of mutant 96 names the
line of the read request, while the net it inverts is the value that the register keeps outside an
accepted frame.

.. list-table::
   :header-rows: 1
   :widths: 6 28 66

   * - Mutant
     - Change
     - Why no port shows it
   * - 12
     - ``test_mode`` taken as 1 in ``shifting`` of ``cbc_clocks``, so that ``scan_en`` alone runs the
       stagger counter and staggers the group gates.
     - The logic differs only while ``scan_en`` is high and ``test_mode`` is low. ``scan_en`` is held low in
       function and BIST (Interface, Ports), and the test procedure raises ``test_mode`` before ``scan_en``
       and lowers it after (Integration notes, Scan and Leaving test mode). In that state every scan flop of
       the netlist takes ``scan_en`` from its pad and shifts, so the chip has no function there that a test
       could hold it to.
   * - 14
     - The quadrature sum of west channel 7's phasemeter keeps its value through the channel's reset.
     - The old sum lasts until the channel's next window starts, at most one sweep after the release,
       because the window marks follow ``sweep_position`` whether ``run`` is set or not. Only a snapshot
       taken before then holds it, and the engine uses no snapshot while ``run`` is clear. Both resets of
       the phasemeters, ``rst_n`` and the core soft reset, clear ``run``. The write that sets it again
       completes at bit 88 of a later frame, at least 4.4 us (616 core cycles) after the reset's own write
       or the release of ``rst_n``, and by then every window has started again at least twice. The loop
       monitor records times, not snapshots.
   * - 93
     - ``plus_full`` loaded with 1 at every window close, so that a plus window short of samples would
       count as full.
     - Both windows of an iteration are P - S sweeps long, with P, S and m sampled at the iteration's start,
       and the ADC receiver passes exactly one sample per sweep from the release of ``rst_n`` on, which no
       soft reset stops. The two windows therefore hold the same number of samples. A short plus window
       comes only with a short minus window, which by itself stops the gradient pass and sets
       ``spgd_shortfall``.
   * - 96
     - ``request_toggle`` of ``cbc_spi_slave`` inverted instead of held at each ``spi_sck`` edge of a frame
       that was not accepted, so that each such edge issues a request of the held word.
     - A frame is not accepted only when ``rst_n`` has fallen in its middle, and then only until
       ``spi_cs_n`` rises. ``rst_n`` has cleared the held word, so every extra request is a read of ``ID``.
       Reads have no side effect, MISO stays low for the rest of the frame, and every later read loads the
       read data register again before its data phase (Interface, Frames and Read timing).

Record 031's check caught 27 of 30 mutants over all modules and 18 of 20 in control logic. Its survivors
are mutants 12, 14, 93 and 96 above, with the same changes, and mutant 9, which compares
``spgd_settle_sweeps`` with 5 instead of the settle floor of 4 in the settings register of ``cbc_spgd``.
The two comparisons differ only for a value of 4, where the register's two arms agree, since the floor's
arm gives 4 - 1 and the value's own arm 4 - 1. The mutant therefore changes no register and no output
for any input. The check's proof did not decide it in its time and counts it as a survivor. The bench
gets no check for it.

Copies of the RTL with probes added by hand, outside the repository, showed mutants 14 and 96 acting in
bench runs without reaching a port. With mutant 96, runs ``resets`` (seed 1) and ``spi`` issued 78 and 110
extra requests, all reads of address 0x0000, and passed. With mutant 14 on every phasemeter and the all-ones
start of sign-off's mutant runs, runs ``resets`` (seed 1, and seed 3 from its random start), ``reset_sweep``
and ``spgd`` loaded 24 to 6,273 stale snapshots, each with ``run`` clear and at least 7.47 us before the
next write that set it, and passed. In the same copy, whose gradient search is unchanged, the two full flags
agreed at all 68 pass decisions of run ``spgd``. A copy in which the read request's toggle is taken away
instead, the literal reading of mutant 96's description, fails every bench run at the first read of ``ID``.
