Gradient search engine
----------------------

The gradient search engine (``cbc_spgd``) moves the 32 piston setpoints up the gradient of the far-field
power in the bucket by stochastic parallel gradient descent. In each iteration it dithers every channel's
setpoint by plus or minus one amplitude with pseudo-random signs, measures the metric with the signs as drawn
and again with the signs inverted, and takes the difference. Each channel's gradient estimate is that
difference corrected by the channel's sign. The estimate is written into the gradient history, the last four
estimates of the channel are averaged, and the engine adds the gain times the average to the channel's
setpoint in ``u_profile``.

The unit runs on the shift-group 1 clock, as do the gradient banks ``u_grad_bank0`` to ``u_grad_bank2``.
``u_grad_bank3`` runs on the group 2 clock, which keeps the groups' flop counts close (Memories chapter).
The unit keeps its own copy of the engine's ``sweep_position``, which counts every core cycle from the same
datapath release as the engine's, so its iterations stay aligned to the engine's sweeps.
Unbuilt channels are processed like built ones, and the engine ignores their perturbations and steps.

Registers
~~~~~~~~~

The control registers are held in ``cbc_regs`` and reach the unit as ports of the same names. The status
values are ports of ``cbc_spgd`` that ``cbc_regs`` reads back.

.. list-table:: Gradient search registers
   :header-rows: 1
   :widths: 24 8 8 60

   * - Name
     - Width
     - Reset
     - Function
   * - ``spgd_enable``
     - 1
     - 0
     - The search runs while this bit and the run bit are both set.
   * - ``spgd_amplitude``
     - 16
     - 0
     - Perturbation amplitude in turns (2^16 is one turn), sent to the engine as ``perturb_amplitude``.
   * - ``spgd_gain``
     - 16
     - 0
     - Unsigned gain applied to the average gradient.
   * - ``spgd_shift``
     - 4
     - 0
     - Right shift applied to the product of gain and gradient sum.
   * - ``spgd_phase_sweeps``
     - 8
     - 8
     - Length P of each perturbation phase in sweeps. Values below 5 act as 5.
   * - ``spgd_settle_sweeps``
     - 8
     - 4
     - Sweeps S at the start of each phase whose metric samples are not used. Values below 4 act as 4.
   * - ``spgd_samples``
     - 2
     - 0
     - Base-two logarithm m of the number of metric samples taken in each phase (1, 2, 4 or 8).
   * - ``spgd_iteration``
     - 16
     - 0
     - Status. Iterations completed since the last start, wrapping at 2^16.
   * - ``spgd_valid_count``
     - 3
     - 0
     - Status. Valid gradients per channel in the history since the last start, 0 to 4.
   * - ``spgd_shortfall``
     - 1
     - 0
     - Status. Set when a phase ended with fewer than 2^m samples since the last start.

Start and stop
~~~~~~~~~~~~~~

The search is active while ``run`` and ``spgd_enable`` are both high at the unit's inputs. The first iteration
begins in the first cycle with sweep position 0 that follows the first active cycle. A start reloads the
sign generator with its seed, and clears the iteration count, the valid count and the shortfall flag. The
history banks are not cleared, because the valid count already keeps their old words out of every average.

In the cycle after the search is seen inactive, ``perturb_active`` and ``setpoint_update`` are low and the
unit makes no further bank access except for the host. An update sweep in progress is cut off, so the
channels whose slots had not yet come keep their setpoints. The channel whose update had begun keeps its
setpoint or takes its own step, never another channel's, because the engine writes the sum only if
``setpoint_update`` is still high when it samples ``setpoint_step`` (Phase loops chapter, Memory schedule).
A core soft reset has the same effect and also clears the status values. A bank access whose port registers
loaded at the edge that sets the soft reset still reaches its macro, and no later one is made.

Iterations
~~~~~~~~~~

An iteration lasts 2P sweeps, P with the plus phase followed by P with the minus phase. Every register the
iteration uses (signs, amplitude, P, S and m) is sampled at its start, so a register write takes effect from
the next iteration. Gain and shift are sampled at sweep position 228 of the iteration's last sweep.

.. list-table:: Outputs to the loop engine during an iteration
   :header-rows: 1
   :widths: 30 35 35

   * - Signal
     - Plus phase (sweeps 0 to P-1)
     - Minus phase (sweeps P to 2P-1)
   * - ``perturb_active``
     - 1
     - 1
   * - ``perturb_sign[c]``
     - sign bit c of the iteration
     - inverse of sign bit c
   * - ``perturb_amplitude``
     - ``spgd_amplitude`` sampled at the iteration's start
     - same
   * - ``setpoint_update``
     - 1 in sweep 0 if the previous iteration completed, else 0
     - 0

These three perturbation outputs change only in cycles with sweep position 0, or at a stop. A sign bit of 1
means that the channel's setpoint is lowered by the amplitude, and a 0 means it is raised.

The first sweep of an iteration also carries the setpoint updates of the iteration before. The engine
writes channel k's new setpoint at offset 7 of slot k, and for the channel's actuator word it reads the
setpoint at offset 2 and samples the perturbation at offset 4 of slot k + 2, which for channels 30 and 31
lies in the next sweep (Phase loops chapter, Memory schedule). The first DAC set that the engine computes in
the plus phase therefore carries the update and the new perturbation of every channel, and both reach the
actuators with it, before the window opens (section Metric windows).

Perturbation signs
~~~~~~~~~~~~~~~~~~

The signs come from a 32-bit Galois shift register with the primitive polynomial
x^32 + x^22 + x^2 + x + 1. One step shifts the register right by one bit and, when the bit shifted out is 1,
inverts bits 31, 21, 1 and 0 (mask ``0x80200003``). The seed is ``0x6A09E667``. The sign word of the first
iteration after a start is the seed, and bit c is the sign of channel c. At the start of every iteration the
sign word is taken from the register, which then makes 32 steps in the first 32 cycles of the sweep, so
iteration k uses the register's state after 32k steps. An iteration that falls short of samples still uses
up its sign word.

Metric windows
~~~~~~~~~~~~~~

The ADC receiver delivers the metric as 16-bit unsigned samples, each with a one-cycle ``metric_valid``. Each
phase has one window. It opens at sweep position 224 of the phase's sweep S-1 and closes at sweep position 224
of the phase's last sweep, so a sample counts when its ``metric_valid`` falls in a cycle from the first of
these up to the cycle before the second. The windows are placed 32 cycles ahead of the sweep boundaries, which
gives the unit the time to form the difference before the first gradient write of the pass. That write is
decided at position 239 and is on the macro pins at 241, cycle 1 of the pass's first slot (section Engine
interface timing).

The settling sweeps keep out every sample that the ADC converted before the phase's first DAC set loaded.
The engine computes a set in every second round (Phase loops chapter, Start and stop), so the phase's first
set comes from its sweep 0, or from sweep 1 when sweep 0 writes no set. A set loads at the fall of
``dac_ldac_n`` in cycle 129 of the round after the one that computed it (Phase loops chapter, Actuator
delay). Counted from the RTL, the fall comes 380 to 383 cycles after the start of the computing round, and
386 cycles after it when the FIFO's write pointer synchronizer resolves one ``clk_dac`` cycle late. The
output pad adds less than a cycle, so the first set has loaded by position 131 of the phase's sweep 1 or
sweep 2. A sample reaches the unit 242 cycles after the rise of ``adc_cnv`` that converted it, 30
``adc_clk`` periods to its last bit (Interface, ADC receiver) and two core cycles to ``metric_valid``. The
earliest sample that a window counts was therefore converted at position 238 of the phase's sweep S-2.

.. list-table:: Conversion of the first counted sample against the load of the phase's first set
   :header-rows: 1
   :widths: 20 40 40

   * - S
     - Sweep 0 writes a set
     - Sweep 0 writes no set
   * - 3
     - 107 cycles after
     - 149 cycles before
   * - 4
     - 363 cycles after
     - 107 cycles after

S = 4 is the least value that holds whichever round the phase starts on, with a margin of 107 cycles
(0.76 us). Settle counts below 4 therefore act as 4, and the unit needs no knowledge of the rounds in which
the engine writes. Phase counts below 5 act as 5, one sweep more than the settle floor, so that a phase
count under the floor still gives a window. The piston filter takes up a changed setpoint over several sets
at the rate of its gains (Phase loops chapter, Actuator delay and piston gains), so a larger S lets more of
the perturbation reach the beams before the window opens. The model's self-test
(``python3 -m model.cbc_spgd``) computes these margins and runs the search under these delays from the
reset values.

The first 2^m samples in the window are summed and the rest are ignored. At the close the phase's metric is
J = floor(W / 2^m), where W is the 19-bit sum. If a window holds fewer than 2^m samples, the iteration is
short. It writes no gradient and updates no setpoint, the iteration and valid counts stay as they were,
``spgd_shortfall`` is set, and the next iteration starts as usual. A window whose S is not below P is empty.

The ADC converts once per sweep, so a window of P - S sweeps holds exactly P - S samples, and 2^m must not
exceed P - S. The host ensures this when it programs P, S and m. With the reset values P = 8 and S = 4 the
window is four sweeps long (1,024 cycles or 7.3 us) and holds four samples, enough for m up to 2, and an
iteration lasts 16 sweeps (29.3 us).

Gradient and history
~~~~~~~~~~~~~~~~~~~~

At the minus window's close the unit forms the 17-bit signed difference D = J+ - J-. The gradient of channel c
in iteration n is g = D when the channel's sign bit is 0 and g = -D when it is 1. It is written as a 32-bit
two's complement word into bank n mod 4 at address 8c + ((n / 4) mod 8), where n counts the iterations
completed since the start. The history therefore keeps the last 32 gradients of each channel, and the host
finds iteration n of channel c at that place.

The valid count v is the number of gradients of the channel that this start has written, including the new
one, and is at most four. Bank j holds the gradient of iteration n - ((n - j) mod 4), which is in the history
only when (n - j) mod 4 is less than v. The unit reads one word from each bank in one cycle and adds the v
valid words as 32-bit signed numbers into a 34-bit sum. Words that are not valid are taken as zero, so stale
bank contents from before the start, from a BIST run or from power-up never enter an average.

Setpoint step
~~~~~~~~~~~~~

The step is the gain times the mean of the valid gradients, scaled by the shift. The division by v is folded
into the multiplier and the shift.

.. list-table:: Multiplier and shift by valid count
   :header-rows: 1
   :widths: 20 40 40

   * - v
     - Multiplier M
     - Shift e
   * - 1
     - ``spgd_gain``
     - ``spgd_shift``
   * - 2
     - ``spgd_gain``
     - ``spgd_shift`` + 1
   * - 3
     - G3 = floor(``spgd_gain`` x 21846 / 2^16)
     - ``spgd_shift``
   * - 4
     - ``spgd_gain``
     - ``spgd_shift`` + 2

The product of the sum and M is exact (50 bits). The step is floor(product / 2^e), limited to the range
-32768 to 32767 and sent as a 16-bit two's complement number in turns. G3 is formed once per iteration by the
same multiplier, at the time the gain is sampled, and is within one LSB of a third of the gain.

The engine adds the step to the setpoint it reads from ``u_profile`` and writes the sum back through the bit
mask of the setpoint field, so the setpoint wraps modulo one turn.

Engine interface timing
~~~~~~~~~~~~~~~~~~~~~~~

The unit works two slots ahead of the engine. The gradient pass of an iteration begins at sweep position 240
of its last sweep and lasts 256 cycles. In the slot that begins at position 8s it handles channel
(s + 2) mod 32, so channel 0 is handled in slot 30 of the last minus sweep and channel 31 in slot 29 of the
update sweep. ``setpoint_step`` for channel k is loaded at the end of cycle 8k+4 of the update sweep and holds
from cycle 8k+5 to 8k+12, which covers the engine's sample at offset 5 of the channel's slot.

.. list-table:: Handling of one channel, in cycles from the start of its processing slot
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 1
     - Gradient written into bank n mod 4 (address and data on the macro pins)
   * - 2
     - One word read from each of the four banks
   * - 3
     - Read data registered at the macro pins
   * - 4
     - Words not valid set to zero, the four words compressed to two vectors, low 17 bits of the sum resolved
   * - 5
     - High 17 bits of the sum resolved, the 34-bit sum registered as the multiplicand, with M
   * - 6 to 13
     - Radix-4 multiplication, two bits of M per cycle, in two lanes (multiplicand bits 16 to 0 and 33 to 17)
   * - 14 and 15
     - Lanes joined into the 51-bit product
   * - 16
     - Product shifted by e and tested for overflow
   * - 20
     - Limited step loaded into ``setpoint_step`` (cycle 8k+4 of channel k's slot)

The gain and G3 follow the same steps: the gain is loaded as the multiplicand at sweep position 229 of the last
minus sweep and G3 is taken at position 238, before the pass begins at 240.

The multiplier starts a new channel every 8 cycles, so one multiplier serves all 32 channels. No carry runs
over more than 20 bits in one cycle. A 34-bit or 36-bit carry in one cycle does not close at the slow corner,
because synthesis maps long additions to ripple chains of about 0.18 ns per bit.

Gradient bank ports
~~~~~~~~~~~~~~~~~~~

Each gradient bank has one port, which the unit drives. Its cycles in every slot are fixed, so no two
requesters meet on a bank. Cycles are counted as sweep position modulo 8 and name the cycle in which the
address is on the macro pins.

.. list-table:: Gradient bank port cycles
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Access
   * - 1
     - Gradient pass only. Write of one word into bank n mod 4.
   * - 2
     - Gradient pass only. Read of one word from each of the four banks.
   * - 5
     - Host access (one bank), whether the search runs or not.
   * - 0, 3, 4, 6, 7
     - None

The unit decides on each access two cycles before it is on the macro pins: the gradient write at cycle 7 of
the slot before, the reads at cycle 0 and the host access at cycle 3. Its own bank registers hold the access
for the next cycle, and the wrappers' pin registers for the cycle after. The bank registers sit with the
unit's logic and the pin registers at the macros, so the wire between them has a whole cycle.

The host reaches bank j at addresses 0x1200 + 0x100 j to 0x12FF + 0x100 j, with the gradient in bits 31 to 0
of the 64-bit data word. A read returns the upper 32 bits as zero. A request is served in the next host cycle.
``spgd_host_done`` and the read data follow two cycles after the host's pin cycle, at most 12 cycles after
``host_request``.

The unit never reads, modifies and writes a bank word, so there is nothing to merge. A host write and a
gradient write of the same word take effect in the order of their cycles, and the later value stays. A
gradient written at cycle 1 is read back in the average at cycle 2 of the same slot, so no host write can fall
between them. While BIST is active, and in its deselect cycles, a host write is dropped and a host read returns
zero, with ``spgd_host_done`` at the usual time. While the core soft reset is asserted, a request is answered
in the next cycle with zero data and has no effect.

Size and timing
~~~~~~~~~~~~~~~

The unit is planned at 2,500 logic cells. A trial synthesis of the unit alone (Yosys with ABC on the
slow-corner Liberty, then buffering and sizing in OpenROAD without placement, at 7.142 ns) gave 3,804 cells,
643 of them flip-flops, with a worst setup slack of +0.15 ns. These figures come before placement and are
estimates. The excess over the plan lies in the 34-bit sum and product paths, which the 32-bit history words
require. Registers that load once per iteration or less (sign words,
sampled registers, metric results, gain) and the multiplier datapath, which is idle outside the gradient pass,
are clocked through ``cbc_clock_gate`` instances with the test enable on ``scan_en``.
