Phase loops
-----------

Each channel is a digital PLL whose front end is a phasemeter in a cluster
near the channel's beat pad. The loop engine visits one channel every 8 core
cycles. It gathers the channel's I/Q snapshot, measures the residual phase with
a vectoring CORDIC, closes the DPLL by loading a new NCO frequency word and runs
the piston PI filter that gives the channel's actuator word. The reference model
``model/cbc_loop.py`` implements every rule of this chapter bit for bit, and
``python3 -m model.cbc_loop`` runs its self-test.

Time is counted in core cycles. ``sweep_position`` is the engine's 8-bit counter,
which runs 0 to 255 continuously from core reset. Cycle *v* of a sweep is the
cycle in which the counter holds *v*, and edge *v* is the rising edge that
starts it. Channel *k* owns the slot 8\ *k* to 8\ *k* + 7. Its engine cycle *c*
is edge 8\ *k* + 8 + *c* (modulo 256).

Number formats
~~~~~~~~~~~~~~

Phases and frequencies are fractions of a turn in two's complement, so they
wrap without overflow.

==================== ==== =============================== ====================
Quantity             Bits Unit                            Source
==================== ==== =============================== ====================
NCO phase *P*        24   2^-24 turn                      phasemeter
Frequency word *F*   24   2^-24 turn per cycle            engine, ``ref_freq``
I, Q                 14   signed sample sum               phasemeter
Residual *d*         16   2^-16 turn, signed              CORDIC
Piston phase *w*     16   2^-16 turn                      engine
Unwrapped piston *U* 24   2^-16 turn, signed (±128 turns) loop state
Reference phase *R*  32   2^-32 turn                      engine
Common frequency *C* 24   2^-32 turn per slot, signed     engine
Setpoint, offset     16   2^-16 turn, signed              ``u_profile``
Perturbation *a*     16   2^-16 turn, unsigned            SPGD
Piston error *e*     18   2^-16 turn, signed, saturated   engine
Actuator word        16   offset binary, 0x8000 = zero    engine
==================== ==== =============================== ====================

Phasemeter
~~~~~~~~~~

The beat pin passes a two-flop synchronizer. Its output in cycle *t* is
*b(t)*, the pin as sampled at edge *t* - 1, and *s(t)* = +1 when *b(t)* = 1,
else -1. The NCO advances every cycle, *P(t+1)* = *P(t)* + *F(t)*, where *F(t)*
is the frequency register in cycle *t*. The sum is formed in two 12-bit halves,
and the carry out of the lower half selects one of two upper sums, formed for
either carry, so that no carry runs over more than 12 bits in the cycle.

The reference waveform is a 32-entry table on the top five phase bits
*p* = *P*\ [23:19]. With *h(i)* = 31, 30, 27, 24, 20, 15, 9, 3 for
*i* = 0 to 7, which is round(31 cos(π(*i* + 0.5)/16)), the cosine and sine
entries are those of the angle 2π(*p* + 0.5)/32:

=============== ==================== ====================
*p*\ [4:3]      cos(*p*)             sin(*p*)
=============== ==================== ====================
0               *h(i)*               *h(7 - i)*
1               -*h(7 - i)*          *h(i)*
2               -*h(i)*              -*h(7 - i)*
3               *h(7 - i)*           -*h(i)*
=============== ==================== ====================

where *i* = *p*\ [2:0]. Each cycle contributes *s(t)* cos(*p(t)*) to I and
-*s(t)* sin(*p(t)*) to Q, so that the angle of (I, Q) is the beat's phase less
the NCO's. The register ``window_slots`` gives the window length 8\ *n* with
*n* = ``window_slots`` for 1 to 32; the values 0 and 33 to 63 select *n* = 32.
The window of channel *k* holds the contributions of cycles 8\ *k* - 8\ *n* to
8\ *k* - 1. Its sums enter the snapshot register at edge 8\ *k* + 1, and the
cluster's gather register takes the snapshot at engine cycle 0. A full-length
window sums at most 256 x 31 = 7,936 in magnitude, which fits the 14-bit
accumulators (8,191).

The clusters take ``window_slots`` once a sweep, as it stands in cycle 254,
and apply the new *n* from cycle 0 of the next sweep. In that sweep the window
of channel *k* has the new length when *k* ≥ *n*, so that it opens within the
sweep, and the previous length when *k* < *n*. A window that is open when the
value is taken therefore ends with the previous length. The exception is a
decrease, after which the window of a channel *k* ≥ *n* starts again at the
new length and drops the contributions before it. After a raise, the channels
from the previous *n* to the new *n* - 1 open their windows at the previous
length, because their start at the new length fell before the change, so each
of the first slots of the sweep starts two windows. No window is longer than
32 slots, and the bound above holds through every change. After a reset of
the datapath the first sweep has *n* = 32.

While ``run`` is clear every NCO's phase and frequency word are held at zero.
The hold reaches the phasemeters two cycles after ``run`` changes, through the
engine's and the cluster's registers, which is the same path a frequency word
takes, so a word issued just before ``run`` fell is never loaded.

Clusters
~~~~~~~~

A cluster holds the phasemeters of one pad edge. It registers ``sweep_position``
once and derives from it each channel's window marks and the gather select.
The gather bus is {I, Q} (28 bits). The scatter bus is {valid, channel[4:0],
*F*\ [23:0]} (30 bits), and the cluster registers it once before the addressed
phasemeter's frequency register loads. For the loop monitor, the cluster that
holds channel ``monitor_channel`` raises ``monitor_gather`` in engine cycle 0,
while its gather register holds that channel's fresh snapshot, and
``monitor_load`` in cycle 17, after that channel's frequency register has
loaded. Their distance is the correction latency.

Residual
~~~~~~~~

The CORDIC takes (I, Q), writes them as 18-bit values *x* = 4I, *y* = 4Q and
turns the vector into the right half plane: when I < 0 it negates *x* and *y*
and starts the angle *z* at 0x8000, else at 0. Six steps follow, each of two
iterations with shifts *i* = 2\ *s* and *j* = 2\ *s* + 1 for step *s* = 0 to 5.
With *u* = +1 when *y* ≥ 0, else -1, the first iteration gives
*x'* = *x* + *u* (*y* >>> *i*) and *y'* = *y* - *u* (*x* >>> *i*). With *v* = +1
when *y'* ≥ 0, else -1, the second gives

    *x''* = *x'* + *v* ((*y* >>> *j*) - *u* (*x* >>> (*i* + *j*))),
    *y''* = *y'* - *v* ((*x* >>> *j*) + *u* (*y* >>> (*i* + *j*))),

where the terms in brackets stand for *y'* >>> *j* and *x'* >>> *j*, taken from
the step's inputs so that no shifter follows an adder within the cycle. All
values are 18-bit two's complement. The angle becomes *z* + *u* *A(i)* +
*v* *A(j)*, with *A(i)* = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
5 (atan 2^-*i* in units of 2^-16 turn). The residual *d* is the final *z*, a
16-bit angle that wraps at one turn. The CORDIC loads its inputs in the cycle
at slot offset 1, on a start flag of its own. The flag register holds the
inverse of the engine's offset flag, so that synthesis keeps it apart from the
engine's copy, and it drives only the CORDIC's load selects. The model's
self-test finds the angle
within 13.6 (2^-16 turn) of the exact one over 2,000 random full-scale vectors,
and the error grows as the window sums shrink.

DPLL
~~~~

With *kp* = ``dpll_kp`` and *ki* = ``dpll_ki`` (unsigned), the engine forms the
products *kp*·*d'* and *ki*·*d'*. The integrator *G* (32 bits, 2^-32 turn per
cycle) becomes *G'* = sat32(*G* + ((*ki*·*d'*) >>> 8)). The new word is

    *F'* = ((``ref_freq`` << 8) + ((*kp*·*d'*) >>> 8) + 128 + *G'*)[31:8]

taken modulo 2^32 before the bit selection. Here >>> is an arithmetic shift
that rounds towards minus infinity and satn saturates to *n* bits. With
*kp* = 0x4000 and *ki* = 0x0400 the loop has a double pole at 0.875 per sweep.

The DPLL's input *d'* is the residual unwrapped across the half turn. A
residual is far when its top three bits are 011 or 100, that is when it lies
at or above 0x6000 or below -0x6000 (beyond 3/8 turn). When a far residual
follows a far residual of the other sign in the channel's previous slot, *d'*
is *d* plus one turn on the side of the previous one (*d* + 2^16 after a
positive one, *d* - 2^16 after a negative one, an 18-bit value). Otherwise
*d'* = *d*. Bits 1:0 of loop-state word 0 keep the side for the next slot: bit
1 is set when *d* is far and bit 0 when *d'* is then negative. A start reads
them as zero. The lock count and the piston phase take *d* itself. Section
Acquisition gives the reason for the unwrap.

NCO phase model
~~~~~~~~~~~~~~~

The DPLL moves the beat's phase into the NCO, so the engine keeps each NCO's
phase *M* in the cycle 8\ *k*, one cycle after its window's last contribution.
The new word loads at engine cycle 17, that is 25 cycles after 8\ *k*, so the
NCO runs 25 cycles on the previous word *F* and 231 on the new word *F'*:

    *M'* = *M* + 25 *F* + 231 *F'* (modulo 2^24).

The engine computes it as *M* + 256 *F'* + 25 (*F* - *F'*).

Piston loop
~~~~~~~~~~~

The piston phase is the model plus the residual less the reference phase of the
channel's slot, *w* = *M*\ [23:8] + *d* - *R*\ [31:16] (modulo 2^16). It is
unwrapped against the stored *U*: *U'* = *U* + sext(*w* - *U*\ [15:0]), with the
difference taken as a signed 16-bit value. With the profile's setpoint and
offset, the raw error is *r* = setpoint + offset - *U'* (25 bits). With
``perturb_active`` the SPGD adds +\ *a* to the setpoint of each built channel
whose ``perturb_sign`` bit is 0 and -\ *a* where it is 1, so
*e* = sat18(*r* ± *a*). The filter uses the profile's gains *kp*, *ki*
(unsigned) and its integrator *H* (32 bits):

    *H'* = sat32(*H* + *ki*·*e*),
    *o* = sat16(((*kp*·*e*) >>> 12) + (*H'* >>> 16)),

and the actuator word is *o* + 0x8000 (modulo 2^16). A larger word must move the
beat's phase forward. With an actuator of 8 turns over its range (2^-13 turn per
step), *kp* = 512 corrects the whole error in one sweep, and *ki* = 8192 does the
same through the integrator. ``trace_phase_error`` is sat16(*e*).

Common reference
~~~~~~~~~~~~~~~~

The reference *R* advances by (``ref_freq`` << 11) + *C* in every slot that
runs, unbuilt channels' slots included, which is 256 times the reference
frequency per sweep, and the channel of the slot uses the value before the
advance. A frequency shifter that is off from its programmed value would make
every piston phase ramp together and drive every actuator to its end. The
engine therefore corrects *R* and *C* once per sweep from the mean error of the
locked channels whose piston filters run, so the piston filters see only
differences between channels.

A channel's lock count rises by one, up to 16, in every sweep in which
\|\ *d*\ \| ≤ ``lock_threshold`` and returns to 0 otherwise. The channel is
locked when the count is 16, and ``locked_mask`` shows this. A one-bit beat
sampled at 140 MHz leaves a residual noise of several hundred (2^-16 turn). The
model's self-test sees up to 731 in its last sweep at a 10.37 MHz beat and sets
the threshold to 0x1000.

For the channels of a round (channels 0 to 31 in order) whose lock count after
the slot's update is 16 and whose piston filter runs, the engine adds *r* into
a sum *S* and counts them in *N*. A channel counts from its joining slot on
(section Acquisition), with the *r* of its restarted *U*. Its first locked slot
does not count, because the *U* of that slot is the one that the joining slot
discards. After channel 31, if *N* > 0, the mean is
*m* = *S* >>> ceil(log2 *N*), and

    *R* ← *R* - *m*·2^14 (modulo 2^32),  *C* ← sat24(*C* - *m*·2^5).

The correction is made at engine cycle 17 of channel 31 (section Cycle table),
so channel 31's own slot advances *R* with *C* as it stands before the
correction.

This is a type-2 loop with gains 1/4 and 1/64 per sweep and a double pole at
0.875. A constant frequency offset therefore leaves no steady common error, and
a 100 Hz offset at the 546.9 kHz sweep rate takes *C* to about 24,500. The
power-of-two mean scales both gains by *N*/2^ceil(log2 *N*), which is between
0.53 and 1, and the poles stay inside the unit circle. *C* resolves 0.004 Hz
and reaches ±34 kHz.

Start and stop
~~~~~~~~~~~~~~

While ``run`` is clear the engine makes no engine access to either memory,
loads no frequency word, writes nothing to the DAC FIFO and holds *R*, *C*,
*S*, *N*, ``locked_mask`` and its round state at zero. The engine takes
``run`` through a register of its own, so it sees a change of ``run`` one cycle
after ``run`` changes. The gradient search takes ``run`` without a register and
sees a change one cycle before the engine (Gradient search engine chapter,
section Start and stop). A slot runs only if the engine sees ``run`` set at the
slot's engine cycle 0 and stays set. The first slot of each channel after
``run`` rises is a start: the engine uses zero for *M*, *F*, *U* and the lock
count, which are then exact, because the NCO holds zero until the slot's own
word loads. The integrators keep their stored values, which the host may
preset. The first window after a start holds contributions from before the
start, and if ``run`` was clear for less than one window these include cycles
in which the NCO still ran, so that first residual depends on the history
before the stop. Unbuilt channels keep their slots but make no access, load
nothing, are never locked and give the actuator word 0x8000.

A fall of ``run`` abandons the slots in progress. In the first cycle in which
the engine sees ``run`` low it makes no read and no setpoint write, but its slot
flags clear only at the end of that cycle. The loop-state write that an
abandoned slot presents in that cycle (engine cycles 18 to 20) is therefore
still made, and so is its trace sample when that cycle is its engine cycle 14,
both with the slot's new values. Each loop-state word of an abandoned slot
holds its old value or its new one.

The engine writes the DAC FIFO every second round. Entry *j* (channels 8\ *j*
to 8\ *j* + 7) is written at engine cycle 21 of channel 8\ *j* + 7. Only rounds
that ran from channel 0 with ``run`` set count, and the first such round after
a start writes, so each set holds one round's words in index order 0 to 3. The
FIFO write is registered after the engine's copy of ``run``, so it sees a change
of ``run`` two cycles after ``run`` changes, as the phasemeters' hold does.

Actuator delay and piston gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A piston correction reaches the beat only through the DAC path. Entry 0 of a
set is written at cycle 85 of the round that computed it (engine cycle 21 of
channel 7) and stored at edge 86, 614 ns after the round began. Its write
pointer crosses into the dac domain through a two-stage synchronizer, and the
lanes start the first frame about three ``clk_dac`` cycles later, near
680 ns. The further entries follow every 64 core cycles (457 ns), sooner than
a frame ends (26 ``clk_dac`` cycles, 520 ns), so the four frames run back to
back and ``dac_ldac_n`` falls 25 cycles into the fourth:

    680 ns + 3 x 520 ns + 25 x 20 ns = 2,740 ns, or 385 core cycles.

A set therefore loads at cycle 129 of the round after the one that computed
it and holds for two rounds. Channel *k*'s window of the next round contains
the load only when 8\ *k* > 129, for (8\ *k* - 129)/256 of its length. The
window of the round after that holds the new set for (127 + 8\ *k*)/256 of its
length when 8\ *k* < 129, and whole otherwise. The loop thus corrects once per
two rounds, and a correction is measured one to three rounds after the round
that computed it. The model's ``LoopSimulation`` moves its actuators at this
cycle (``DAC_LOAD_CYCLES``).

With 2^-13 turn per actuator step and errors in 2^-16 turn, the proportional
term corrects *p* = *kp*/512 of an error in one update, and the integrator adds
*q* = *ki*/8192 of the error to the actuator in every round. Take a channel
with 8\ *k* near 129, which measures each set whole in the second round after
it and the previous set in the first. Counted in periods *m* of two rounds, the
error of the writing round is *e*\ :sub:`m+1` = -(*p* *e*\ :sub:`m` + *I*\ :sub:`m`),
and the integrator takes both rounds of a period,
*I*\ :sub:`m` = *I*\ :sub:`m-1` + *q* (*e*\ :sub:`m-1` + *e*\ :sub:`m`),
because the first round still measures the previous set. This gives

    *z*\ :sup:`2` + (*p* + *q* - 1) *z* + (*q* - *p*) = 0,

whose roots lie inside the unit circle for *p* < 1 and *q* < 1 + *p*. The
proportional gain must therefore stay below *kp* = 512, which would correct the
whole error in one update. Two effects narrow the range further. The piston
phase is read from the NCO model at window close, so it differs from the
beat's mean phase over the window by half the DPLL's excess phase ramp, and it
overshoots a step of the beat in the rounds in which the DPLL pulls the NCO
after it. The common reference also acts on the same errors. The closed loop
of the model gives the range (``python3 -m model.cbc_loop gains``: 24 built channels, start
phases random over a turn, setpoints within ±8000, DPLL *kp* 0x8000, *ki*
0x1000, the beat at ``ref_freq`` 1193633, worst error between two channels over
sweeps 160 to 199, in turns):

====== ====== ====== ====== ====== ======
*kp*   *ki*   *ki*   *ki*   *ki*   *ki*
       256    512    1024   2048   4096
====== ====== ====== ====== ====== ======
64     0.0152 0.0014 0.0023 0.0026 0.2995
128    0.0211 0.0020 0.0024 0.0030 0.4915
256    0.0292 0.0036 0.0050 0.4980 0.4991
320    0.0354 0.0072 0.0081 0.4978 0.4984
384    0.0437 0.0071 0.0176 0.0667 0.3901
448    0.0554 0.0220 0.4943 0.4897 0.3902
====== ====== ====== ====== ====== ======

The model holds each piston filter until its channel's first lock and
restarts *U* on the target's branch, as the next section describes. From this
one set of start phases the loops settle within 0.03 turn for *ki* = 512 with
*kp* up to 448, for *ki* = 1024 with *kp* up to 384 and for *ki* = 2048 with
*kp* up to 128. Besides *ki* = 4096, the pairs that fail have
*kp*/512 + *ki*/4096 of 1 or more, so that the first update after a channel
joins can move its beat by half a turn. Of the pairs at exactly 1, *kp* = 384
with *ki* = 1024 and *kp* = 448 with *ki* = 512 still settle. A *ki* of 256 or
less is stable but slow, and a start error of up to a turn has not yet
settled after 200 sweeps. The next section
gives the settling from other start phases and in the chip's own runs.

Acquisition
~~~~~~~~~~~

A channel's piston filter joins the loop only once the channel's DPLL has
locked. The engine keeps one ``acquired`` flag per channel, which is clear
while ``run`` is clear. Until the flag is set, the filter takes zero as its
input instead of *e*, so *H* keeps its stored value and the actuator word is
sat16(*H* >>> 16) + 0x8000. The engine still forms *e*, stores it in word 2
and traces it. The slot after the channel's first locked slot of a start is
its joining slot. In that slot the engine ignores the stored *U* and restarts
it on the branch of *w* nearest the channel's target *T* = setpoint + offset,

    *U'* = *T* + sext(*w* - *T*),

with the difference taken as a signed 16-bit value. The filter then runs on
the error of that *U'*, *r* = -sext(*w* - *T*), which lies within half a turn.
The flag is set at the end of the joining slot, and from then on the filter
runs in every slot until ``run`` falls, whether the channel stays locked or not.

============== ============== ============ ============================
Slot           *U* unwrapped  Filter input ``acquired`` after the slot
               from
============== ============== ============ ============================
Start          zero           zero         clear
Before joining stored *U*     zero         clear
Joining        *T*            *e*          set
After joining  stored *U*     *e*          set
============== ============== ============ ============================

The engine forms *U'* without reading the profile earlier than in other slots.
It unwraps against zero as in a start, which gives sext(*w*), and forms
*T* - sext(*w*) in the adder of *r*. The low 16 bits of that sum are those of
*r*. The bits above them are replaced by the sign of the low half, taken as
negative only when the half is above 0x8000, and the whole turns that this
removes from the sum are added to bits 23 to 16 of the *U* written back.

The hold removes the following course, which the model and the bench showed
with the filter running from the start. The first residual after a start
compares the beat with an NCO held at zero, so it comes out near 0 or near
half a turn whatever the beat's phase, and the piston phase starts up to half
a turn wrong. While the DPLL pulls in, its residual changes by up to half a
turn between windows, which the unwrap cannot tell from a change the other
way. The filter moved the actuator by 0.4 to 0.7 turn per update in this
phase, and *U* counted turns that the beat never made. The error then
saturated at two turns, the integrator ran to the end of its range, and an
actuator of ±4 turns could not remove the error. A saturated channel that
locked later put its error into the common mean and moved every other
channel with it. In the bench the same course left a channel that never
locked, with its DPLL and its piston loop in a cycle of two sweeps.

When the filter joins, the DPLL's residual has stayed within
``lock_threshold`` for 16 sweeps, and the first error is at most half a turn
whatever the setpoint and offset. At *kp* = 256 and *ki* = 1024 the first
update moves the actuator by *p* = 0.5 of it, 0.25 turn, and the integrator by
*q* = 0.125 of it in each of the update's two rounds, 0.125 turn, so the beat
moves by at most 0.375 turn between two windows. This leaves 0.125 turn below
the half turn that the unwrap follows. The margin holds for *p* + 2\ *q* < 1,
that is for *kp*/512 + *ki*/4096 < 1, which every pair of the table below
meets.

A restart from sext(*w*) alone, without the target's branch, leaves *U*
within half a turn of zero instead of the target. With setpoints and offsets
of ±8000 the target lies 0.244 turn from zero, so the first error reaches
0.744 turn and the first update at *kp* = 256 and *ki* = 1024 moves the beat by
0.558 turn, past the half turn. With that restart, and with the common mean
taken from every locked channel, the model failed seeds 3, 10, 11, 17, 18 and
24 of 1 to 30 with odd channels at setpoint and offset +8000 and even channels
at -8000, the worst at 0.41 turn.

The flag does not drop with a later loss of lock. A hold that came
back with every loss of lock would stop the filter and restart *U* each time a
correction moved the beat by more than ``lock_threshold``.

A stop clears every flag, so each restart acquires anew, while *H* keeps the
value that the host preset or that the loop left. A host write of word 0 that
the engine reads in the joining slot loses its *U*, because the engine ignores
the stored *U* there. In every other slot a host write of *U* is a preset for
the next slot, as the memory schedule describes.

Over 30 sets of start phases (``python3 -m model.cbc_loop starts``, as for
the gain table above but with the beat at ``ref_freq`` 1193409 and seeds 1 to
30) the loops settle as follows, where a set fails when its worst error
against the targets exceeds 0.03 turn. Each pair runs once with random
setpoints and zero offsets and once with setpoints and offsets at the
extremes, +8000 on odd channels and -8000 on even ones:

====== ====== ============ =========== ============ =========== =============
*kp*   *ki*   Random,      Random,     Extremes,    Extremes,   Failing seeds
              median, turn worst, turn median, turn worst, turn
====== ====== ============ =========== ============ =========== =============
256    1024   0.0052       0.0064      0.0051       0.0063      none
256    512    0.0046       0.0056      0.0046       0.0059      none
192    1024   0.0039       0.0046      0.0041       0.0052      none
128    1024   0.0030       0.0035      0.0030       0.0037      none
128    512    0.0025       0.0029      0.0025       0.0031      none
64     1024   0.0024       0.0029      0.0023       0.0028      none
====== ====== ============ =========== ============ =========== =============

With the filter running from the start, the random starts failed at seeds 5
and 21 for *kp* = 256 with *ki* = 1024 and at seed 29 for *kp* = 192 with
*ki* = 1024. The model's self-test runs the extremes at *kp* = 256 and
*ki* = 1024 from the six seeds that failed with the restart from sext(*w*)
alone.

The bench's piston test (``test=piston``) covers a first start and a restart
on the chip. It locks the channels from a first start, steps one setpoint,
adds a common offset and then restarts the loops on a new ``ref_freq`` with
the integrators kept. Its gains are kp 256 and ki 1024 unless ``+piston_kp``
and ``+piston_ki`` give others. Its setpoints are random within ±8000 and its
offsets zero, unless ``+piston_profiles=extremes`` sets every odd channel's
setpoint and offset to +8000 and every even channel's to -8000. ``make
piston-sweep`` runs the test over seeds 1 to 30 at three settings with random
setpoints and at kp 256 and ki 1024 with the extremes. With the hold, the
restart on the target's branch and the DPLL's unwrap across the half turn it
gave the following, and without the unwrap it gave the last column.

====== ====== ========= ============= =========== ===========================
*kp*   *ki*   Profiles  Failing seeds Restart,    Without the unwrap
                                      worst turn
====== ====== ========= ============= =========== ===========================
256    1024   random    none          0.0041      none, 0.0047
128    512    random    none          0.0038      none, 0.0031
256    512    random    none          0.0080      none, 0.0055
256    1024   extremes  none          0.0056      seed 29, 0.0049
====== ====== ========= ============= =========== ===========================

At seed 29 with the extremes and without the unwrap, channel 15 did not lock
in the first start (``LOCKED`` 0x00ff7fff) and settled after the restart. Its
DPLL had hung at the half turn of its residual. The profiles play no part in
this, because the piston filter is held until lock and the actuator word stays
at sat16(*H* >>> 16) + 0x8000.

The hang follows from the DPLL's answer to a residual that alternates in sign
from sweep to sweep. A window spans the whole sweep, and the word that a slot
loads acts for only 231 cycles before the next close, so the window's average
sees part of the word's ramp before the next word, of the other sign, takes it
back. Counting the 25 and the 231 cycles that the two words take of a window,
the beat's phase less the NCO's, averaged over a window, then moves from one
window to the next by 44.1 (*kp* + *ki*/2)/2^24 of such a residual, in the
residual's own direction, where a steady residual moves it the other way. Near
the half turn the wrap turns a small offset *x* of that average into a
residual of ±(1/2 - \|\ *x*\ \|) turn with the sign opposite to *x*, and the
step, 22.1 (*kp* + *ki*/2)/2^24 turn, carries *x* to the other side. The pair
holds itself when the step equals 2\|\ *x*\ \|. At the bench's *kp* = 0x8000 and
*ki* = 0x1000, \|\ *x*\ \| is 0.023 turn, so the residual stays near ±0.48 turn
(31,000 to 31,500 in 2^-16 turn on the chip), the frequency word swings by
about 0x4000 either side of ``ref_freq``, and the lock count stays at zero. In
the model the cycle outlasts a step of the beat of -0.024 to +0.036 turn. At
the bench's gains 17 of 100,000 start phases spread evenly over a turn enter
it, in two intervals of about 0.0001 turn near 0.3134 and 0.3175 turn at cycle
0 of the start's first sweep. Channel 15's phase at seed 29, 0.3134 turn, lies
in the first. From it the model without the unwrap (``dpll_start``) gave the
chip's residuals bit for bit (31805, -32679, 29811, -32619 and on) for the 280
sweeps until the bench moved the beat. The step turns against the residual for
a window shorter than about 206 cycles. In the model the cycle broke at 26
slots and held at 28, but a shorter window resolves the piston phase less
finely.

The unwrap removes the cycle. It takes the second residual of a far pair of
opposite signs one turn further, on the side of the first, so the DPLL keeps
moving the NCO the same way and the next residual falls below 3/8 turn. Such a
pair means that the phase moved less than a quarter turn across the half turn
or more than three quarters of a turn through zero, and the unwrap takes the
first reading. For every pair of gains the cycle's residual lies beyond 0.435
turn, so the far limit of 3/8 turn catches it. From channel 15's phase the
residuals become 31805, -32679 (taken as 32857), 14719 and -1981, and the
channel locks at sweep 22, which the model's self-test checks. With the unwrap
every one of the 100,000 start phases locks within 50 sweeps, and the gain and
start tables above changed only in their failing cells and by up to 0.0003
turn.

Without the hold the sweep failed 13 seeds at kp 256 and ki 1024, all but
one at the restart, and one seed at kp 128 and ki 512.

Phase resolution
~~~~~~~~~~~~~~~~

A one-bit beat gives the piston phase only as finely as its 256 samples in a
window spread over a turn. When the beat frequency is *a*/*b* of ``clk_core``
with a small *b*, the samples fall on *b* phases, and a shift of the beat
within 1/*b* turn changes no sample. At 10 MHz (``ref_freq`` 1198373, *b* = 14)
the phase is resolved to 0.071 turn, so each channel can rest anywhere within
0.036 turn of its setpoint and the integrators wander across the steps. A beat
close to such a ratio behaves the same until its drift carries the samples
over a step. The model's ``phase_resolution`` gives the widest gap between the
sampled phases, which is 0.0714 turn at ``ref_freq`` 1198373, 0.0365 turn at
10.37 MHz and 0.0040 turn at ``ref_freq`` 1193633 (9.9604 MHz). In the
model's self-test (``python3 -m model.cbc_loop``) the loops with *kp* = 256 and
*ki* = 256 end up to 0.057 turn apart at 10 MHz, and those with *ki* = 1024
within 0.004 turn at 9.9604 MHz.
Beats in service carry phase noise that spreads the samples. A test with
noiseless beats must use a frequency whose widest gap lies well below its
tolerance.

Cycle table
~~~~~~~~~~~

====== ============================================================
Cycle  Step
====== ============================================================
0      Snapshot loaded into the cluster's gather register
1      Engine gather register
2      Quadrant pre-rotation
3 to 8 CORDIC, two iterations per cycle
9      Residual *d* registered
10, 11 *kp*·*d* and *ki*·*d* enter the multiplier
12, 13 DPLL products; base sum of ``ref_freq``, proportional term and rounding
14     DPLL integrator *G'*, lock count
15     Frequency word *F'* in the engine's scatter register
16     Scatter register in the cluster
17     NCO frequency register loads
====== ============================================================

The correction latency is 17 cycles against the limit of 24, which leaves 7 for
register stages that placement may need. The piston path runs alongside: *w* at
10, the difference at 11, *U'* at 12, *r* at 13, *e* at 14, the piston products
enter the multiplier at 15 and 16, *H'* at 19 and the actuator word at 20. The
four products of a slot therefore enter the multiplier on four different cycles
of the slot, and channels never compete for it.

The multiplier registers its operands on the edge on which they enter and gives
the product two edges later. Its first register holds the first operand and the
nine radix-4 Booth digits of the second, decoded ahead of the register. The
second holds the carry-save sum and carry of the nine Booth rows, after four 3:2
levels, and the nine negative-digit bits, and the third holds the product. One
digit select drives twenty row bits and one bit of the first operand eighteen, so
each first-stage register is held twice, and each copy serves half of the rows or
of the row bits. The third stage first compresses sum, carry and the row of sign
constants, whose low bits are the negative digits, into two rows. It then adds
them in three 12-bit sections. The upper two sections are formed for both carries
into them, and the carry out of the section below selects one, so no carry runs
over more than 12 bits in the cycle. The sum register resets to minus the sign
constants, so the product is zero on the first edge after reset.

The engine selects the operands from flag registers of their own, which are set
one cycle ahead from the slot offset and hold inverted values, so that synthesis
keeps them apart from the offset flags. The piston operand is zero until the
channel's filter runs, and its enable is likewise registered a cycle ahead. At
offset 5 the register takes the lock flags as they stand, and at offset 6 it
takes them as they will stand after that cycle's update, in which ``acquired``
takes the old ``locked_mask`` bit when the slot's data are valid.

The channel two back from the current slot comes from a register that loads at
offset 7, on the edge on which the counter moves into the next slot, and resets
to 31 - 1 = 30 with the counter at zero. The ``locked_mask`` and ``acquired``
bits of that channel are likewise held in two registers. These take the next
channel's bits at offset 7 and follow the masks' own update at offset 6, so
that each equals its mask bit in every cycle, and the filter's enables read
them without a 32-way select behind the slot decode. A negative perturbation is
held at offset 4 as the inverted amplitude, and the perturbed error's sum at
offset 5 takes its top bit in as a carry below its lowest bit.
The mean correction of *R* and *C* takes effect at cycle 17 of channel 31, one
cycle before channel 0 of the next round reads *R*.

Memory schedule
~~~~~~~~~~~~~~~

Each single-port memory gives every requester a fixed cycle in the slot. The
table lists the slot offset (``sweep_position`` mod 8) of the cycle in which an
access is on the macro pins, and the channel it is for, with *m* the current
slot. The engine presents each access to the wrapper's pin registers one cycle
earlier, and read data are valid in the wrapper's register two cycles after the
pin cycle, where they stay until the next read's data arrive.

====== ===================================== ===============================
Offset ``u_loop_state``                      ``u_profile``
====== ===================================== ===============================
0      engine reads word 2 of *m* - 3        idle
1      idle                                  engine reads setpoint of *m*
2      engine reads word 1 of *m* - 2        engine reads word of *m* - 2
3      engine writes word 0 of *m* - 3       idle
4      engine writes word 1 of *m* - 3       idle
5      engine writes word 2 of *m* - 3       host
6      host                                  idle
7      engine reads word 0 of *m* - 1        setpoint write of *m* (SPGD)
====== ===================================== ===============================

Each read's data are taken in the cycle that the datapath needs them: word 0
at offset 1, word 2 at offset 2, the setpoint at offset 3, the profile word at
offset 4 and word 1 at offset 5. Word 1 is read at offset 2 and held through
offset 5, because the engine's write of word 0 takes offset 3.

The profile word is that of ``profile_select``. In a sweep with
``setpoint_update`` set, the engine reads the setpoint of the slot's channel at
offset 1, adds ``setpoint_step`` as sampled at offset 5 and writes the sum back
at offset 7 with the bit mask 0x000000000000FFFF. The sum goes back to the word
that was read. The engine takes ``profile_select`` once for the update, in the
cycle in which it presents the read. The write's address and the comparison
with a host write (below) use that value, so a change of ``CONTROL.profile``
between the read and the write does not move the update to another profile.
``perturb_*`` are sampled at offset 4 of slot *k* + 2 for channel *k*.

The write is made only if ``setpoint_update`` is still set at offset 5. The
gradient search loads the step of channel *k* at the end of sweep position
8\ *k* + 4 only while the flag is set, and the flag rises only at the start of
a sweep, so a step sampled with the flag set is the channel's own. When the
search stops in an update sweep, a channel whose setpoint has been read keeps
it if the search is seen inactive at sweep position 8\ *k* + 4 or earlier, and
takes its own step if the search is seen inactive later. No channel takes
another channel's step.

A host request waits for its memory's offset, and ``engine_host_done`` rises
with the read data three cycles after the host's pin cycle, at most 12 cycles
after the request. The engine registers the reply and its data in the cycle
after the data reach the macro wrapper's register, so that both leave for the
register file from flops of their own. A host write to a word in the middle of an engine
read-modify-write wins: the engine's write of that word is dropped, so the
memory keeps the host's value. On ``u_loop_state`` this applies to words 0 and
1 of channel *m* - 2, which the engine has read and not yet written when the
host writes at offset 6. On ``u_profile`` it applies to the setpoint write of
channel *m*, read at offset 1 and written at offset 7 around the host's offset
5. A host write that lands before the engine's read is the value the engine
reads and updates in that slot, and one that lands after the engine's write
stays until the channel's next slot. While ``run`` is set the engine rewrites
words 0 to 2 of every built channel once per sweep, so a host write there acts
as a preset for the next slot.

Loop state
~~~~~~~~~~

``u_loop_state`` holds three words per channel at address 8\ *k* + *w*. Words
3 to 7 are not used by the engine.

==== =============== =========================== =========== =========
Word Bits 63:40      Bits 39:16                  Bits 15:2   Bits 1:0
==== =============== =========================== =========== =========
0    *M*             *U*                         zero        side
==== =============== =========================== =========== =========

==== ============================ =============== ===================
Word Bits 63:32                   Bits 31:8       Bits 7:0
==== ============================ =============== ===================
1    DPLL integrator *G*          frequency *F*   lock count
==== ============================ =============== ===================

==== ============================ =============== ===================
Word Bits 63:32                   Bits 31:16      Bits 15:0
==== ============================ =============== ===================
2    piston integrator *H*        actuator word   sat16(*e*)
==== ============================ =============== ===================

Three reads, three writes and one host cycle fill seven of the eight cycles of
a slot.
