Image B role: pulse processor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pulse processor role turns the corrected sample stream of every channel into hits. Each of
the 16 channels has its own processor: a baseline restorer, a trapezoidal shaper with pole-zero
correction, a fast filter with an arming discriminator and a constant-fraction (CFD) zero
crossing, pile-up marking and an energy measurement. Completed hits go to one event-list merge,
which sends them in order of epoch and time as two 64-bit words each on the event stream.

Everything below is in fixed point and is normative. The C++ reference model (``model/``)
implements these equations, and the RTL must agree with it bit for bit. The processor sees
only the shell's boundary signals, so its polarity, thresholds and filters are its own
registers. The shell's front-end discriminator and ``sample_flags`` take no part.

Channel datapath
^^^^^^^^^^^^^^^^

In the equations, *y*\[*n*] is ``sample`` and *n* counts strobes since the channel last started.
A channel starts at the first sample with ``capture_fault`` low once its enable bit has taken
effect (see Reset and enable). The shell holds ``capture_fault`` high from every processing reset
until ``restart_index``, so a channel that is enabled through a reset, by the host or by a
clock-loss recovery, starts exactly at ``restart_index``. For example, when the first strobe after
a recovery comes 24 samples before ``restart_index``, those 24 samples reach no channel, and
*z*\[0] is the sample at ``restart_index``. A channel enabled while a capture fault is high waits
for the recovery in the same way. A delay-line tap that reaches before the start reads zero.
``>>>`` is an arithmetic shift (floor), sat\ *w* saturates to a *w*-bit signed range, and every
width is in bits including the sign.

1. Polarity: *z*\[*n*] = sat16(-*y*\[*n*]) for negative pulses, otherwise *y*\[*n*].
2. Input baseline: *b*\[*n*] = *A* >>> *kb*, and the restored sample is
   *u*\[*n*] = sat16(*z*\[*n*] - *b*\[*n*]). At *n* = 0 the accumulator is loaded with
   *z*\[0] x 2\ :sup:`kb`, so the baseline starts at the first sample. After every later sample
   with *n* >= 16 and the hold clear, *A* becomes *A* + *z*\[*n* - 16] - (*A* >>> *kb*).
   With the restorer disabled *b* is zero.
3. Trapezoid: with *k* = rise and *l* = min(*k* + flat, 1023),

   - *a*\[*n*] = *z*\[*n*] - *z*\[*n* - *k*]
   - *d*\[*n*] = *a*\[*n*] - *a*\[*n* - *l*]
   - *p*\[*n*] = *p*\[*n* - 1] + *d*\[*n*]
   - *r*\[*n*] = *p*\[*n*] x 2\ :sup:`F` + *M* x *d*\[*n*]
   - *s*\[*n*] = *s*\[*n* - 1] + *r*\[*n*]

4. Energy scale: *e*\[*n*] = sat18(*s*\[*n*] >>> *shift*).
5. Fast filter: *f*\[*n*] = *f*\[*n* - 1] + *u*\[*n*] - 2 *u*\[*n* - *kf*] + *u*\[*n* - 2 *kf*],
   which is the sum of the last *kf* restored samples minus the sum of the *kf* before them.
6. CFD signal: *c*\[*n*] = 256 *f*\[*n* - *D*] - *alpha* x *f*\[*n*], with *alpha* in 256ths.
7. Arming: the discriminator is armed after a start. Sample *n* arms when the discriminator is
   armed, the threshold *T* is not zero, *f*\[*n*] >= *T* and ``capture_fault`` is low. Arming
   disarms it, and it re-arms at the first sample with *f*\[*n*] < *T* >>> 1, which cannot arm
   itself. The input baseline holds while disarmed and for *H'* samples from the re-arming
   sample on, where *H'* = max(*H*, *Ll* + 2 *kf* + *D*) is formed once at the start from the
   hold and the long gate (see Charges).
8. Energy baseline: a sample is quiet when the discriminator is armed after step 7, the sample
   did not arm, *n* >= *k* + *l* + 16, and no sample from *n* - *k* - *l* - 15 to *n* armed. The
   first quiet sample loads *B* = *e*\[*n* - 16] x 2\ :sup:`kb2`, and each later one sets
   *B* = *B* + *e*\[*n* - 16] - (*B* >>> *kb2*). The energy baseline *eb* = *B* >>> *kb2* and
   whether *B* is loaded are both taken before the sample's own update.

The input baseline feeds the fast filter and, later, the charge gates. The shaper takes *z*, not
*u*, because the pole-zero term turns any slow movement of the input baseline into a ramp at the
trapezoid's output. A 50 us preamplifier tail never returns to baseline at the design rate, so an
input restorer would follow the tails. Once the spans of earlier pulses have passed, the
trapezoid of a constant input *v* is the constant 2\ :sup:`F` *k* *l* *v*, and the energy
baseline measures and removes exactly that.

.. list-table:: Datapath widths
   :header-rows: 1

   * - Signal
     - Width
     - Bound for registers constant since the start
   * - *z*, *u*, *b*
     - 16
     - saturated
   * - *A*
     - 32
     - 2\ :sup:`15` x 2\ :sup:`15`
   * - *a*, *d*
     - 17, 18
     - exact
   * - *p*
     - 27, wraps
     - \|*p*\| <= 2 *k* x 2\ :sup:`15` < 2\ :sup:`26`
   * - *M* x *d*, *r*
     - 35, 43
     - exact
   * - *s*
     - 52, wraps
     - *s* = 2\ :sup:`F` *T* + *M* *p*, with \|*T*\| <= *k* *l* x 2\ :sup:`15` < 2\ :sup:`35`,
       so \|*s*\| < 2\ :sup:`50` + 2\ :sup:`43`
   * - *e*, *eb*
     - 18
     - saturated
   * - *B*
     - 34, wraps
     - 2\ :sup:`17` x 2\ :sup:`15`
   * - *f*
     - 21, wraps
     - \|*f*\| <= 16 x 2 x 32,768 - 16
   * - *c*
     - 30
     - exact

*T* is the sum of *p* since the start, and a running channel's settings do not change (see
Reset and enable), so *p* and *s* stay within these bounds. The model keeps the same widths.

Pole-zero correction
""""""""""""""""""""

For a pulse *A* *alpha*\ :sup:`n` decaying by *alpha* = exp(-1 / *tau*) per sample, the choice
*M* / 2\ :sup:`F` = *alpha* / (1 - *alpha*) turns the shaper's output into a trapezoid with a
rise of *k* samples, a flat top of *l* - *k* + 1 samples and a height of (2\ :sup:`F` + *M*) *k*
*A*, which returns exactly to the baseline after *k* + *l* samples. We set *F* to the largest
value that keeps *M* <= 131,071. For a 50 us decay (*tau* = 2,000 samples), *F* = 6 and
*M* = 127,968. The unit test feeds *alpha* = 1/2 (*F* = 0, *M* = 1, *k* = 4, *l* = 6, *A* =
16,384) and checks the output 32,768, 65,536, 98,304, 131,072, 131,072, 131,072, 98,304,
65,536, 32,768 and zero after that.

Hits
^^^^

A sample *a* that arms opens a hit. Its energy sample is *a* + *E*, and its span starts at
min(*a* + *E* - *k* - *l* + 1, *a* - 2 *kf* - *D*, *g*), where *g* is the first sample of its
gates (see Charges). A pre-gate that reaches before ``restart_index`` therefore flags the hit.

Timing
""""""

The zero crossing is searched for from sample *a* up to min(*a* + 2 *kf* + *D*, *a* + *E*),
and the search stops early when the next hit opens. The first sample *n* with
*c*\[*n* - 1] <= 0 < *c*\[*n*] gives the hit's time, epoch and synchronized state as those of
sample *n* - 1, and its fraction as floor(1,024 x -*c*\[*n* - 1] / (*c*\[*n*] - *c*\[*n* - 1])),
which lies in 0 to 1,023. When no crossing is found the hit keeps the time of sample *a* and a
fraction of zero.

For example, with *kf* = 2, *D* = 2, *alpha* = 128 and *T* = 500, a step of 1,000 at sample 10
gives *f* = 1,000, 2,000, 1,000, 0 from sample 10 and *c*\[11] = -256,000, *c*\[12] = 128,000.
Sample 10 arms, and the hit reports the time of sample 11 with fraction 682.

The threshold must lie below *alpha* / 256 times the fast-filter peak of the smallest pulse of
interest, so that the crossing follows the arming sample.

Charges
"""""""

Every hit carries two charges for pulse-shape discrimination, the sums of the restored sample *u*
over a short and a long gate. Both gates open *P* samples before the hit's time sample *t* (the
sample whose time the hit reports, which is the arming sample when the search found no
crossing), because the arming sample walks with amplitude and the time sample does not. The
settings come from ``PULSE_GATE`` in the set that the channel started with:

- pre-gate *P* of 0 to 31 samples;
- short gate *Ls* of 1 to 63 samples (a field of 0 acts as 1);
- long gate *Ll* of *Ls* to 255 samples (a field below *Ls* acts as *Ls*);
- charge shift *q* of 0 to 7.

With the gate's first sample *g* = *t* - *P* and the running sum *R*\[*n*] = *u*\[0] + ... +
*u*\[*n*], which reads zero for *n* < 0 like every tap before the start, the gate sums are

- *Ss* = *R*\[*g* + *Ls* - 1] - *R*\[*g* - 1]
- *Sl* = *R*\[*g* + *Ll* - 1] - *R*\[*g* - 1]

and the charges are

- short charge = sat20(*Ss* >>> *q*)
- long charge = sat20(*Sl* >>> *q*)

Both are signed, so an undershoot or a baseline error gives a negative charge, and a sum beyond
the field gives -524,288 or 524,287. *R* is carried in 24 bits and wraps. A gate of 255 samples
of 16 bits sums to less than 255 x 2\ :sup:`15` < 2\ :sup:`23` in magnitude, so the difference
of two wrapped sums read as a signed 24-bit number is the exact gate sum. For *q* >= 4 the
shifted sum always fits the field. The reset value of ``PULSE_GATE`` (*P* = 4, *Ls* = 8,
*Ll* = 40, *q* = 2) cannot saturate, because 40 x 32,767 >>> 2 = 327,670. A half-scale pulse of
8,000 counts with a 1 us decay sums to about 280,000 over 80 samples and fits at *q* = 0.

For example, a channel that starts at sample 0 and sees *u* = 0 up to sample 99, then 1,000 for
ten samples and 0 after that, arms at sample 100 with *T* = 500. With *kf* = 2, *D* = 2 and
*alpha* = 128 its time sample is 101 (see Timing). With *P* = 4, *Ls* = 3, *Ll* = 12 and *q* = 1
the gates cover samples 97 to 99 and 97 to 108, so *Ss* = 0 and *Sl* = 9,000, and the charges
are 0 and 4,500.

The gate samples reach the sums through a delay of *P* + 1 samples, so that a gate can open
before its hit has been found. A long gate therefore closes at sample *t* + *Ll*, *P* + 1 samples
after its last sample *g* + *Ll* - 1, and the hit completes at the later of that sample and its
energy sample:

- completion sample *c* = max(*a* + *E*, *t* + *Ll*).

The energy is still taken at *a* + *E* (see Energy and completion), whatever the gates. Until it
completes, a hit counts as waiting, for the pile-up marks and for the limit of 16 waiting hits
below. The time sample is known by *a* + *E* at the latest, because the search ends there, so
*c* is always known before it falls.

The input baseline must not move while a gate integrates the pulse. The hold in use is
therefore *H'* = max(*H*, *Ll* + 2 *kf* + *D*). The baseline is constant from the arming sample
*a* to *r* + *H'*, where *r* >= *a* + 1 is the re-arming sample, and a gate's last sample is at
most *a* + 2 *kf* + *D* - 1 - *P* + *Ll* - 1, so *H'* covers every gate. The pre-gate samples
before the arming sample see the restorer's ordinary updates. Those come from samples 16 older
than the sample they update, so they contain no part of a pulse whose rise began less than 16
samples before its arming sample.

Pile-up
"""""""

A pulse that starts inside another hit's span disturbs its energy, and one that starts inside its
gates disturbs its charges. So when sample *a* arms, every hit that is still waiting is marked
pile-up. A hit still waits at its completion sample, so an arming there marks it. The new hit is
marked too when the previous arming sample since the start is

- at or after *a* + *E* - *k* - *l* + 1 (the earlier pulse lies in its energy span), or
- at or after *t* - *Ll* + 1, where *t* is the new hit's time sample (its gates open over the
  tail of the earlier pulse, whose own long gate, timed from its arming sample, would still be
  open at *g*).

Up to 16 hits wait. A sample that arms while 16 are waiting marks them all but opens no hit of
its own.

Energy and completion
"""""""""""""""""""""

The hit's energy is taken at its energy sample *a* + *E* as

energy = min(65,535, max(0, (sat18(*e* - *eb*) x *G* + 32,768) >>> 16))

using the values of that sample, and the hit completes at its completion sample *c* (see
Charges), which is *a* + *E* unless the long gate closes later. Its flags are set as follows, and
the energy baseline's state is the one at *a* + *E*.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - ``FLAG_PILEUP``
     - marked as above
   * - ``FLAG_CLOCK_LOSS``
     - the span starts before ``restart_index``, the energy baseline has not been loaded since the
       start, or ``capture_fault`` closed the hit
   * - ``FLAG_TRUNCATED``
     - ``capture_fault`` closed the hit
   * - ``FLAG_UNSYNCED``
     - ``timestamp_synced`` was low at the hit's time sample

At any sample with ``capture_fault`` high, every waiting hit completes at once with energy zero,
both charges zero and ``FLAG_CLOCK_LOSS`` and ``FLAG_TRUNCATED``, and no sample arms. That
includes a hit whose energy sample has passed but whose long gate has not closed. A hit that
completed before the fault keeps its charges, because every sample of its gates came before
the fault.

The RTL hands a completed hit to the merge within 144 samples of its completion sample while
``capture_fault`` is low (the reference model exports this as ``HANDOVER_LIMIT``). That leaves
room for a serial divider, which produces one fraction bit per cycle, to serve up to 16 waiting
hits in order, and for the merge to take one hit per cycle from 16 channels in turn.

Setting the energy scale
""""""""""""""""""""""""

The trapezoid height per ADC code of step is (2\ :sup:`F` + *M*) *k*. We pick the smallest
*shift* that keeps the largest wanted height within 18 bits, and then *G* for the number of energy
units per code. For *k* = 160 and the 50 us setting above, the height is 20,485,120 per code, and
*shift* = 22 with *G* = 53,674 gives 4 units per code up to 16,383 codes. The reference model's
``set_decay`` and ``set_energy_scale`` compute these values.

The energy baseline removes the trapezoid's offset 2\ :sup:`F` *k* *l* *v* from a constant input
*v*, but only while *e* stays within 18 bits. With the settings above and the input baseline at
-7,192 (ADC code 1,000) the offset is -3,512 in *e*. Longer shaping, a short decay or a baseline
far from zero can saturate *e*, so the front end's offset should bring the baseline near zero.

Timing and resources
^^^^^^^^^^^^^^^^^^^^

The latency of a hit counts from the first sample of its pulse.

.. list-table::
   :header-rows: 1

   * - Step
     - Sample
   * - arming
     - the first sample with *f* >= *T*. For a sharp step of height *h* that is
       ceil(*T* / *h*) - 1 samples after the step, when *T* <= *kf* *h*.
   * - time sample
     - from one sample before arming to 2 *kf* + *D* - 1 samples after it
   * - completion
     - arming sample + *E*, or the long gate's end *t* + *Ll* when that is later
   * - hand-over to the merge
     - at most 144 samples after completion, while ``capture_fault`` is low
   * - sent by the merge
     - when ``sample_index`` reaches the index of the time sample + 2,240, then as
       ``event_ready`` allows. Hits held during a capture fault are described with the merge.

Each sample has two 80 MHz cycles, and a pipeline stage that served one channel would be busy
in only one of them. Two channels therefore share one datapath (``pulse_channel``), channel 2 *m*
with channel 2 *m* + 1. The first channel's sample enters stage 0 with the strobe, and the second
channel's sample, held for one cycle, enters in the next cycle. A sample then walks a fixed
pipeline of one stage per cycle, so stage *k* of a sample runs *k* cycles after it entered. In
every cycle the even stages hold one channel of the pair and the odd stages the other, and a
channel bit travels down the pipeline with the valid bits. One ``pulse_hits`` serves both
channels and takes its stage valids, and the channel in each stage, from that bit.

Registers that only carry a sample forward are shared. What a loop needs depends on how long
its value waits between the write and the read. A loop register written in stage *k* and read by
the same channel's next sample in stage *k* - 1 is read in the very next cycle, before the other
channel writes it, so it is shared too (the fast filter sum and its taps). A value read two
cycles after its write needs one copy per channel. We keep most of these as a pair that rotates
in every cycle: the stage writes the first register, the second takes it over a cycle later, and
the stage reads the second when the same channel comes back. The rotation has no enable, because
a slot without a valid sample belongs to a channel that is off, and the channel's next first
sample reloads every loop. Where a first sample needs a start value, the second register takes it
by a synchronous reset one stage ahead, so the loop itself has no multiplexer. The input baseline
keeps one set of registers per channel with an enable instead, because its hold is decided late
in stage 2 and should drive only the enables, as it did in the single channel.

.. list-table::
   :header-rows: 1

   * - Loop
     - Width
     - Stages
     - Closure
     - Per channel
   * - input baseline *A*, with *b* = *A* >>> *kb*
     - 31, 16
     - 1 and 2
     - *A* + *z*\[*n* - 16] - *b* and its shift by the high two bits of *kb* in stage 1, the
       rest of the shift in stage 2, then the hold enables the registers
     - one set each, with enables, selected by the channel bit in stage 1
   * - fast filter *f* and discriminator with hold
     - 21, 1, 12
     - 1 and 2
     - *f*\[*n* - 1] plus the two older taps and *u*\[*n*], and the older part less *T* or
       *T* >>> 1 in stage 1, then *u*\[*n*] added to that part, its sign, arming and the hold
       count in stage 2
     - *f* and the taps shared, armed state and hold count rotating
   * - shaper *p*
     - 27
     - 3
     - one add
     - rotating
   * - trapezoid *s*
     - 52
     - 7
     - *r* formed in stages 4 to 6 by the multipliers, one add
     - rotating
   * - energy baseline *B*, as *q* = *B* >>> *kb2* and the remainder *r*
     - 18, 15
     - 12 and 13
     - *t* = *r* + *e*\[*n* - 16] - *q*, its low *kb2* bits and its shift by the high two bits
       of *kb2* in stage 12, the rest of the shift, the add to *q* and the choice in stage 13
     - rotating
   * - position, age, samples since the last arming
     - 10, 12, 12
     - 0, 0, 3
     - one increment
     - rotating

The input baseline and the discriminator form one loop, which the loop list does not show on
its own: the hold of sample *n* depends on *f*\[*n*], which depends on *u*\[*n*] and so on
*A*. We therefore form the updated *A* and *b* before the hold is known, and the hold only
enables their registers at the end of stage 2, in time for stage 1 of the next sample. The
restored sample *u*\[*n*] = sat16(*z*\[*n*] - *b*) is formed in stage 1. *z* - *b* is formed with
the *b* of both channels and chosen after the subtraction, because the channel bit has many loads
and would otherwise arrive last.

The equations saturate *b*, but *A* >>> *kb* never leaves the 16-bit range, so the RTL keeps
*b* as the shift itself and uses it in the update in place of a 32-bit *S*. The load sets *A* =
*z*\[0] x 2\ :sup:`kb`, and an update with *q* = *A* >>> *kb* and *A* = *q* x 2\ :sup:`kb` + *r*
gives *q* (2\ :sup:`kb` - 1) + *r* + *z*\[*n* - 16]. So *A* stays within -2\ :sup:`15` x
2\ :sup:`kb` and 2\ :sup:`15` x 2\ :sup:`kb` - 1, which also fits 31 bits. For example, with
*kb* = 3 and *A* = 262,143 (*q* = 32,767, *r* = 7), an update with *z* = 32,767 gives 262,143
again. Only 19 bits of the shift by the high two bits of *kb* can still reach *b*, so stage 1
shifts by those and stage 2 by the low two.

Only one threshold compare is needed per sample: an armed discriminator compares *f*\[*n*] with *T*
and a disarmed one with *T* >>> 1. Stage 1 knows the armed state, so it registers the part of
*f*\[*n*] that comes from the older taps less the limit that applies (less *T* for a first
sample). Stage 2 adds *u*\[*n*] from a register of its own and takes the sign. Everything else the
hold needs (the armed state, the hold count, *n* >= 16, a zero threshold and the fault) is also
known in stage 1, so the enables of *A* and *b* come from two registered cases, one taken
whatever the sign and one taken when the sign says below. For example, with *T* = 500 an armed
channel with older taps summing to 900 registers 400, and a *u*\[*n*] of -450 gives -50, so the
sample is below *T*, does not arm, and updates the baseline if the hold count is zero. The compare
takes the sign of a sum formed without the 21-bit wrap of *f*, so it equals the equations' compare
whenever *f* does not wrap, which holds for settings constant since the start.

The first sample does not need a second barrel shifter for its load *A* = *z*\[0] x
2\ :sup:`kb`. It loads *A* = *z*\[0], takes *b* from it with a shift of zero, and then
shifts *A* left by one place per cycle, *kb* times. *b* is all that samples 1 to 15
use, and *A* itself is next read by the update of sample 16, more than 30 cycles later. Each
channel has its own *A* and its own shift count, so the shifts go on in the other channel's
cycles as well. The *kb* used for these shifts is the one in force at the first sample's
stage 2.

Delay lines take the channel as their top address bit, and all but the two plain delays are block
RAM. The rise and gap lines hold 1,024 samples per channel in two EBRs each. The CFD delay line
holds 16 samples of *f* per channel in one EBR. It is written in stage 3 and read in stage 2, and
those two stages never hold the same channel, so a read never meets the write on the same word. The
two plain delays of 16 samples (*z*\[*n* - 16] for the input baseline and *e*\[*n* - 16] for the
energy baseline) share one more EBR, 64 words of {*z*, *e*} in 34 bits. A word is written in every
cycle and read 30 words ahead of the write, which with the EBR's read register and one register in
fabric after it gives a delay of exactly 32 cycles, whatever the stages hold. The write address is
the read address of two cycles before with its top bit inverted, so the offset needs no adder. As
shift registers of 32 cycles the two delays took 1,088 flip-flops per pair and no LUTs, and a
distributed RAM would cost six LUT sites per 16 x 4 bits.

*z* has two registers in stage 1. The first feeds only the restored sample, and the second feeds the rise line, the plain delay and every other
reader of *z*. When the first one also fed the EBRs, its net spent up to 2.9 ns in routing on that
path. The second register has a reset only so that synthesis does not merge the two.

The fast filter reads *u* twice per sample, and both taps come from one EBR, the fast line, which
holds 32 samples of both channels. Sample *n* reads it in stage 1 at *n* + 1 - *kf*, for the
*kf* tap of the next sample's terms, which stage 2 uses. Each word holds a sample's *u* beside
that sample's own *kf* tap, so the same read also gives *u*\[*n* + 2 - 2 *kf*], the 2 *kf* tap of
sample *n* + 1. One register takes it to that sample's stage 1, a cycle later. A word that lies
before the start is masked by the 2 *kf* tap's own age test, and a *kf* tap stored as zero
because it was young is the 2 *kf* tap that would be young as well. The line is written in stage 2
from the register of *u*, so that no EBR input loads the restored sample in stage 1. An EBR does
not define the data of a read that meets a write on the same word in the same cycle, and with
*kf* = 1 the read meets its write. With *kf* = 1 the 2 *kf* tap is therefore taken from the
register of *u* in stage 3, which holds the same channel's sample before, and the *kf* tap from the
register of *u* in stage 2. Every other read is of a word written at least a cycle earlier. The
pair's second fast EBR, which held a copy of the line for the 2 *kf* tap alone, now holds the
delay of *u* for the gate sums (see Charge sums). Each read address is formed in the stage before
its tap, so the EBR's read register takes the place of the address register that the distributed
RAM needed. The rise line's address is formed a cycle ahead from the rotating position
(position less *k*). A first sample reads at a stale address, which does not matter, because its
tap lies before the start and reads zero. The rise and gap taps before the start are cleared by
the synchronous reset of their EBRs' read registers, which takes the masks out of the fabric.
That reset has a long setup, so both tests come from registers: the rise test is formed a cycle
ahead from the age register that the held age takes next, and only the first-sample term is added
in its cycle.

For a RAM whose read may meet a write on one word, Yosys adds a compare of the two addresses and a
bypass of the written word, which costs LUTs and lies on the read path. None of the lines needs it.
The rise, gap, fast, sum and CFD lines are written and read by different channels in every cycle
(the fast line's read meets its write only with *kf* = 1, where its data is not used), and the
plain delays are read 30 words from their write. So every line carries the ``no_rw_check`` attribute, which
tells Yosys to leave the collision undefined. The merge's hit memory and the register block's read
RAM carry it too, for the reasons given with them.

A stage uses the settings of the channel it holds. The settings of the channel in the even
stages are chosen once per pair from the register block by a registered copy of the strobe, and
the odd stages use a copy of them delayed by one cycle, which then belongs to their channel. The
derived spans follow the same rule: each register step moves a value from the even stages'
channel to the odd stages', so every span is used in a stage of the parity on which its chain of
registers ends. Only the enable bit is registered before the select, because it decides the
first and last samples, and beside it a bit that is set while that channel is enabled but has
not started. The first sample is then that bit and the entering sample's ``capture_fault``, so
the start rule adds one gate ahead of the stage valids and nothing to the datapath. The other
fields change only while the channel is stopped and its last sample has left the pipeline, so
they need no register of their own, which saves 150 flip-flops per pair. A new set therefore
reaches the stages as soon as the register block applies it, and the spans within five cycles.

The product *alpha* x *f* is formed in stage 3 on two multipliers, the low 12 bits of *f* and the
high 9, because stage 4 already holds the other channel. *p* x 2\ :sup:`F` is formed by two
multipliers on the two halves of *p*, so a pair uses six multipliers where one channel used five.
The divider of a crossing needs -*c*\[*n* - 1] and *c*\[*n*] - *c*\[*n* - 1], which the datapath
forms once for both channels from *c* and the value of *c* two cycles before. The energy baseline
is kept as the quotient *q* = *B* >>> *kb2*, which is *eb*, and the remainder *r* = *B* - *q* x
2\ :sup:`kb2`. An update *B* + *e*\[*n* - 16] - *q* equals *q* x 2\ :sup:`kb2` + *t* with *t* =
*r* + *e*\[*n* - 16] - *q*, so *q* gains *t* >>> *kb2* and *r* becomes the low *kb2* bits of *t*,
and a load is *q* = *e*\[*n* - 16] with *r* = 0. No shifter of the whole 34-bit *B* is needed.
*B* is bounded like *A*, within -2\ :sup:`17` x 2\ :sup:`kb2` and 2\ :sup:`17` x 2\ :sup:`kb2`
- 1, so *q* fits 18 bits, *t* lies within -2\ :sup:`18` and 2\ :sup:`18` + 2\ :sup:`15`, and
*e* - *eb* is taken in 19 bits. The energy scale
shift takes stages 8 to 10, and the energy of every sample, with its *eb* and whether *B* was
loaded, is ready in stage 16. Each shift stage keeps only the bits that can still reach *e* (33,
then 21, then 18 of the 52) and checks the bits it drops against the sign of *s*, so sat18 is
decided from three small checks rather than a 35-bit test after a full-width shift. The tests of a
tap against the age of the channel are made a stage before the tap is used and kept as flags, and
they compare only the low bits of the age where the other side is small, for example *age* >= 2 *kf* - 1 rather than *age* + 1 >= 2 *kf*, and the energy rounding
adds 2\ :sup:`15` to bits 34 to 15 of the product only, because the bits below are not changed by
it. Each of these three rewrites was checked against the expression it replaces with a Yosys SAT
miter over all inputs (the rounding over the products that 18-bit heights and 16-bit gains can
give), and each miter reported a difference once one of its terms was changed by a bit. The miters
are not part of the test suite, where the unit testbench covers the same logic against the model.

Every product of the role is registered inside its MULT18X18D, in the output register and, where
the datapath held the product for one more stage, in the pipeline register. The cycle of every
stage is unchanged, and each strip loses about 1,170 flip-flops beside the multiplier rows.
The strips' flip-flop density had kept both placers from legalising image B (release 2.0
record). The operand registers stay in the fabric. Taken into the multipliers as well, they saved 920 more flip-flops, but the logic
before them (the energy's height limit, the second difference out of the gap line's EBR) then ran
straight into the multiplier row, and the role alone fell to 92.5 to 97.0 MHz.

Hits and hand-over
""""""""""""""""""

A sample that arms opens an entry in its channel's ring of 16 slots in stage 5, and the crossing
search and completion run in stage 6. Each entry takes its energy at *a* + *E* and ends its long
gate at *t* + *Ll*. Both come in the order the entries opened, at one sample at most per channel,
because arming samples and time samples both increase from entry to entry and a running channel's
settings do not change. So each is a pointer over the ring, the energy pointer and the long gate's
pointer, and an entry completes when both have passed it. That too happens in entry order and
at one sample at most, except at a capture fault, which completes every pending entry at once.
Every arming marks the entries still waiting, and entries open in arming order, so an entry
is marked at its completion exactly when a newer entry exists or an arming since the newest one
opened has opened none. The channel keeps that last condition as a flag, which an opening or a
drop clears. Each completion is queued as an event with the newest slot and the flag as they
stand at its sample, and the mover marks every entry of the event that is not the newest slot,
and all of them when the flag is set. Armings up to the later of the energy sample and the long
gate's end therefore mark an entry, as the rule requires. An event also holds the number of
entries it completes less one, which is zero except at a fault, so that it fits in 10 bits of
distributed RAM. The energy of the sample at *a* + *E* reaches stage 16 ten stages after the take, and it is
written into a memory of one word per entry with the slot that the take carried along. The
mover reads it there, however late the long gate ends.

In every cycle the opening stage holds one channel of the pair and the crossing stage the other,
so one copy of each serves the pair. Their state (the ring pointers, the search of the newest
entry, the sample count and the armed flag) passes between two registers in every cycle, like
the datapath's loop registers. The opening stage writes what the same channel's crossing stage
reads in the next cycle, and the crossing stage writes what the opening stage reads in the cycle
after that, so neither stage selects by channel. Each channel keeps its own slot memories, because
the opening of one channel and the crossing of the other write in the same cycle. The time fields
of an entry and its two gate marks (the gate rule's pile-up and the clock-loss span of its first
gate sample), which the crossing rewrites, and the marks of its opening (pile-up and early
span) sit in separate memories, so the crossing writes only the first. The energy samples
of both channels share one memory with the channel as an address bit, 11 bits each, because the
next one due lies at most 2,047 samples ahead. The opening stage looks up the next energy sample a
cycle before the crossing stage needs it, because that read was the longest path of the pair.
The lookup is ignored when no energy is pending or the entries are dropped, where the memory's
word is stale. An entry opened with *E* = 0 is due at the next crossing stage, before the memory
holds its sample, so the opening stage flags it as due itself. Every earlier entry of the channel
has been taken by then, because *E* does not change while the channel runs.

The long gate's pointer is decided in the crossing stage from a prediction that the gate sums
return a cycle earlier (see Charge sums). A crossing moves the newest entry's time to the sample
before, so its gate ends at *t* + *Ll*, which is this sample when *Ll* is 1 and later otherwise. A
pointer that had passed the entry with its arming sample as time goes back to it, and the new end
lies at or after this sample, so no end is lost. Before it completes, an entry's search has ended,
because the search ends by *a* + *E* at the latest. The compares that the completion needs
(whether the energy and long gate pointers have passed the oldest pending entry, and whether the
long gate's pointer is at the newest entry) are registered in the opening stage from its own
registers, and the late open and drop only choose among them.

A serial divider per channel works out the fraction of each entry in entry order as soon as its
search has ended, at one quotient bit per cycle (11 cycles for an entry with a crossing, one
without). A mover per channel joins completed entries with their event and offers them to the
merge one at a time. The mover's slot is part of the rotating state. Each divider and mover keeps
its own copy of its channel's tail, mover slot and search flag, which follows the rotating state
on the channel's side, so neither selects between the two state registers by channel. The divider
keeps the slot after its own in a register, so that its start decision only compares. We kept a divider
per channel, because one shared by the pair, or one at half rate per channel, would take 22 cycles
per crossing and miss the hand-over limit below.

An entry takes its time fields from one bus per channel, which carries those of the opening sample
in the opening stage and those of the sample before in the crossing stage. It keeps only the low
13 bits of the sample's ``sample_index`` and of its timestamp, and its epoch, and the merge
rebuilds the full index and the time from them. A crossing never falls at the first sample
after a start, so the crossing stage always has a sample before it. The search starts at the
arming sample, and a sample arms only when *f* >= *T*, where *T* >= 1 because a threshold of zero
never arms. At the first sample the delayed tap *f*\[-*D*] reads zero (*D* is at least 1), so
*c*\[0] = -*alpha* x *f*\[0] <= 0, and no crossing *c*\[*n* - 1] <= 0 < *c*\[*n*] can have
*n* = 0. This holds at every start, because every tap before the start reads zero.

The hand-over to the merge takes four cycles. A channel with a completed entry raises
``hit_valid``. The merge grants one offering channel per cycle in turn, and the granted channel
reads the entry out in the grant cycle, so its ``hit`` register carries the hit in the next cycle
only. At every other time ``hit`` reads zero, so the merge gathers the 16 channels with an OR
rather than a multiplexer. The merge counts the hit in its queue a cycle later, rebuilds its index
and time and writes it into the queue in the cycle after that, and answers with a take, after which the
channel offers its next hit.

The charges take no part in the hand-over logic. Each channel's gate sums (``pulse_charge``) hold a
register of the two charges that, like ``hit``, is zero except in the cycle after a grant, and zero
for a hit that a fault closed. The charges of four channels are ORed beside them in their strip,
and the merge ORs the four results with the rest of the gathered hit.

A hit is refused, and counted in the channel's ``PULSE_CH_REFUSED``, in two cases:

- a sample arms while fewer than 16 entries are pending but the ring has no free slot, because
  the pending entries and the completed ones not yet granted to the merge fill all 16;
- the merge finds the channel's queue full (64 hits) when it takes the hit.

A sample that arms while 16 entries are pending opens no hit, as in the equations, and is not
counted. Every arming, refused or not, marks the waiting entries as the equations do.

A completed entry keeps its slot until the merge grants it, usually 5 to 15 samples after its
completion sample. An entry stays pending until its long gate ends, so with long gates and dense
pulses a channel can reach 16 pending entries, and an arming after a completion but before that
entry's grant then finds the ring full. A refusal at the opening of a sample *a* therefore needs
16 earlier hits of the channel that are still pending or completed at or after *a* - 144 (the
hand-over limit below), or that a capture fault closed and the merge has not yet taken. For
example, a channel that arms every 12 samples with *E* = 10 and *Ll* = 200 has 16 hits waiting
after its 16th arming and turns the 17th away. Its first hit completes 201 samples after it
armed and is granted about 8 samples later, so an arming 3 samples after that completion is
refused, and one 9 samples after it opens.

The channel counts as pending only the entries it opened. After a refusal it has one pending entry
fewer than the equations have waiting hits, up to the refused hit's completion sample as the
equations give it. An arming in that time at which the equations have 16 waiting hits opens a hit
in the RTL if a slot is free, and that hit is not in the equations' list. From then on the channel
can also turn away, without counting it, a hit that the equations open, until a sample at which
neither the channel nor the equations have a hit waiting. The role's hits are therefore the
equations' hits less the refused ones, in the same order, as long as no channel arms with 16 hits
waiting in the equations while one of its refused hits would still be waiting. In the example
above, after the refusal 3 samples after the first completion, an arming 9 samples after it, before
the second completion, opens a hit that the equations turn away. Keeping the count exact would
need an entry for the refused hit in a slot that another hit still holds, with its writes
suppressed and a skip in the mover, and we left it out for the LUTs it would add to regions that
are already over their budget.

At 250,000 counts/s a channel has fewer than two hits pending on average with the longest gates,
and 16 within 301 samples practically never occur. A channel's queue fills only when the
event stream is held back long enough for 64 of its hits to gather, or when the channel's own
rate exceeds what the hold can keep (64 hits in 2,240 samples, about 1.1 million counts/s).

The hand-over limit is 144 samples from the completion sample while ``capture_fault`` is low
(the reference model exports it as ``HANDOVER_LIMIT``), and the merge's hold is derived from it.
A completed entry waits for its fraction and for a grant. Each divider serves one crossing per 11
cycles (5.5 samples), and the merge grants one channel per cycle in turn, so when all 16 channels
offer, each gets one grant per 16 cycles (8 samples). A channel holds at most 16 entries, so an
entry has at most 15 ahead of it, and each of those leaves within 8 samples of the one before
once the first is granted. The first offer comes about 10 samples after the completion sample
(the energy in stage 16 and the mover), so the last of 16 entries completed together is handed
over within 10 + 16 x 8 = 138 samples, which we round up to 144. Several entries complete at
one sample only as a run after *E* was lowered, or as a run of entries that armed two samples
apart with equal *E*, as in a burst on all channels. The divider keeps up with this as long as it
has finished a channel's earlier entries, which holds when a channel arms no more often than once
per 5.5 samples on average over 16 hits. A channel that arms faster fills its ring with
completed entries, and its later armings are refused, so a taken entry still has at most 15
ahead of it. The long gate moves the completion sample, from which the limit counts, and not the
hand-over after it. The unit bench checks the bound for every hit the merge takes, in the cases
with refusals as well. Its burst of 16 entries on all 16 channels (``burst_256``) took 109 samples
at most, and all 16 channels arming every 4 samples for 8,000 samples (``fast_arming_all``) took
92 with the reset gates of 8 and 40 samples, against 122 before the charges (commit 8778a14). A capture fault that closes 16 hits in every channel at once needs 256
merge writes on top of the divisions. The merge does not rely on the limit while the fault is
high, although the unit case ``fault16`` stayed within it (139 samples).

Charge sums
"""""""""""

The datapath keeps the running sum *Y*\[*n*] = *R*\[*n* - *P* - 1] of the restored sample
delayed by *P* + 1 samples, so that *Ss* = *Y*\[*t* + *Ls*] - *Y*\[*t*] and *Sl* = *Y*\[*t* +
*Ll*] - *Y*\[*t*]. The delay of *u* is the sum line, 32 samples per channel in the EBR that the
fast filter no longer needs. It is written with the fast line in stage 2 and read in stage 1 at
the position plus the inverse of *P*, which is the position less *P* + 1. The read comes before
the write of stage 2 on the same word, so *P* = 31 reads the sample 32 back, and the other channel
writes in the cycle of the read. A tap before *P* + 1 samples since the start reads zero by an age
test in stage 2. *Y* wraps in 24 bits and is a rotating loop register added up in stage 4, so
stage 5 holds *Y*\[*n*], and stage 6 holds *Y*\[*n*] and *Y*\[*n* - 1].

Beside each pair, ``pulse_charge`` keeps for every entry of each channel the start sum *Y*\[*t*]
(24 bits) and the low bits of *t* as the channel's sample count (9 bits), and the two charges (20
bits each), all in distributed RAM. The crossing stage writes the start and time of the newest
entry when it opens (*Y*\[*a*], *a*) and again when a crossing moves its time (*Y*\[*n* - 1],
*n* - 1). A pointer stays at an entry from the sample its end comes into reach until it fires,
at most 46 + 255 samples for the long gate and 46 + 63 for the short one, so 9 and 7 bits of
time tell the end sample apart.

The long gate's pointer is in ``pulse_hits``, because completion waits for it. In its channel's
opening stage the pointer's entry has its time read and compared with the sample count less *Ll*,
and the result returns in the crossing stage as the prediction. The short gate's pointer lives in
``pulse_charge``, because nothing else needs it, and it reads the same time memory in the
crossing stage, where the long gate's read is not made. Both apply the crossing rule of Hits and
hand-over: the pointer goes back to the newest entry, and fires at once when its gate is one
sample long. ``pulse_charge`` forms the crossing again from the registers of ``pulse_hits``, so
that no late signal crosses between the two, which sit in different regions for some pairs.

A gate that fires has its start read in the next stage of its kind, after the crossing's write,
so no bypass is needed. The long gate's start is read in the channel's next opening stage and the
short gate's in its next crossing stage, so one 24-bit subtractor per channel serves both. Its
other operand is *Y* at the gate's end, which each channel keeps in a register from its crossing
stage until the next. The difference is shifted by *q* as a product with 2\ :sup:`7 - q` on two
multipliers (bits 23 to 6 and bits 5 to 0), saturated to 20 bits by a test of the product's top
six bits, and written to the charge's memory four stages after the gate's end. The event that
hands the entry over waits ten stages after the completion, so both charges are in place when the
mover reads them. A hit closed by a fault reads both charges as zero, and a hit completed before
the fault keeps them, because its gates ended before it completed.

The datapath also forms the hold in use *H'* = max(*H*, *Ll* + 2 *kf* + *D*) in four register
steps, adding the registered *Ll* to the registered 2 *kf* + *D* so that the settings select stays
off the path. It forms the gate rule's pile-up mark from the number of samples since the arming
before the last one, which a second saturating counter keeps beside the samples since
the last arming. At an arming sample that count is the distance *a* - *p* to the previous arming,
and at a crossing sample *n* it is *n* - *p*. A time sample at *a* is marked when *a* - *p* <=
*Ll* - 1, and one at *n* - 1 when *n* - *p* <= *Ll*. The clock-loss span's gate term compares the
distance from ``restart_index`` the same way: *a* - *P* is early when the arming sample's distance
is below *P*, and *n* - 1 - *P* when the crossing sample's distance is at most *P*. An entry's
memory of time fields keeps both marks, so the crossing rewrites them with its time.

Register block
""""""""""""""

The settings of each channel live in flops beside their decoder, and reads never touch them. Every
write to a settings register also goes, in its read format, into one block RAM of 256 x 32 bits
that holds the 16 offsets of every channel block, so a read is a single RAM access. The same RAM
holds the three counters of each channel. Increments gather in one 8-bit counter per counter
register. Hits and pile-ups are counted from the merge, which grants at most one hit per cycle and
knows its channel, so their 32 small counters sit in two distributed RAMs, incremented by a read,
an add and a write in one cycle. The merge counts a hit in its grant cycle and its pile-up mark in
the next, which are the cycles in which the channel counted them before, so a counter read lags no
more than the interface specification states. A distributed RAM cannot be reset, so the two are
cleared in the 16 cycles after a reset, which end long before the first hit can leave a channel.
Refusals can come from several channels in one cycle, so each channel still sends its own and keeps
a counter of flops. A sweep visits the 48 counters in turn, one in every cycle without a register
request. It reads the counter's RAM word, adds what the 8-bit counter has gained since the last
visit (the difference of the two low bytes, modulo 256) and writes the word back four cycles after
the read. A request uses the read port in its own cycle and the write port four cycles later, so
the sweep skips its read whenever a request arrives and the ports never collide, and a request that
reads a word in the cycle the sweep writes it takes the written value, so the RAM's own data for
that collision is never used. A visit comes at least once every 96 cycles even with a request in
every other cycle, and no counter gains more than one per cycle on average, so the 8-bit counters
never gain 256 between visits. One valid bit per counter, cleared by the processing reset, makes a
counter read 0 until the sweep has written it again. The delay this gives a counter read is stated
in the interface specification, section Role window, image B.

``PULSE_GATE`` is the one settings register above offset 7. The write copies carry a bit beside
the low three offset bits that names it, and it takes part in both register sets and the read RAM
like the others. ``PULSE_RESET_LOST`` comes from a count in the merge of the hits taken into its
queues and not yet sent in full, one up for each queue write and one down when word 1 leaves. The
count is cleared by the processing reset. A snapshot register follows it in every cycle once the
register block's RAM clear after a reset has ended (16 cycles, long before a hit can reach the
merge), and holds it from then until the clear after the next reset ends, so it keeps the count
at the reset. Until the total has taken the snapshot in, at the end of that clear, a read returns
their sum, so a read from the first cycle after the reset on includes the reset's loss. The clear
count has the processing reset, and the snapshot and the total have none: their flops are loaded
with zero by the device's configuration, which is how the register takes its reset value of 0.
The end of the clear serves as the enable, rather than a flop that loads a constant one, because
the packer's constant driver would follow such a flop into the role.

Measured resources
""""""""""""""""""

The first table lists the synthesized cells of each unit alone (``synth_ecp5 -nowidelut``, Yosys
0.69, commit 40b7981) against the specification's estimates. A CCU2C holds two bits of a
carry chain in two LUTs. A TRELLIS_DPR16X4 is 16 x 4 bits of distributed RAM, which nextpnr packs
into six LUT sites, four for the data and two for the write port. The whole role's row comes from
``make synth-b``.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - EBR
     - MULT18X18D
     - Estimate (LUTs, EBR, MULT18)
   * - pair of channels (``pulse_channel``)
     - 2,023
     - 645
     - 82
     - 2,642
     - 8
     - 6
     - 3,000, 4, 10
   * - of which hits, dividers and movers of both channels (``pulse_hits``)
     - 563
     - 141
     - 82
     - 559
     - 0
     - 0
     -
   * - merge (``pulse_merge``)
     - 983
     - 252
     - 36
     - 1,219
     - 5
     - 0
     - 1,500, 4, 0
   * - registers and counters of all channels (``pulse_regs``)
     - 683
     - 91
     - 8
     - 3,291
     - 1
     - 0
     -
   * - whole role (``dgtz_role``)
     - 17,730
     - 5,531
     - 700
     - 26,516
     - 70
     - 48
     - 25,500, 36, 80

What counts against the device and the regions is the number of LUT sites (TRELLIS_COMB) that
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pack-only`` gives for a
unit's netlist, which also counts the LUTs that the packer adds. The second table compares these
with commit e5af16f, measured with the same commands. The whole role's figures are those of its
netlist from ``make synth-b`` packed the same way, and ``pulse_hits`` is packed alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT sites before
     - LUT sites after
     - FF before, after
     - EBR before, after
   * - pair of channels
     - 4,521
     - 4,147
     - 3,732, 2,642
     - 7, 8
   * - hits of a pair (two ``pulse_hits`` before, one after)
     - 1,770
     - 1,467
     - 660, 559
     - 0, 0
   * - merge
     - 2,501
     - 1,813
     - 1,190, 1,219
     - 5, 5
   * - register block
     - 999
     - 999
     - 3,291, 3,291
     - 1, 1
   * - whole role
     - 39,877
     - 35,910
     - 35,491, 26,516
     - 62, 70

The role is 3,967 LUT sites (9.9%) and 8,975 flip-flops smaller. Each change was measured on its
own and run against the unit testbench, which passed every time. In the order they were made:

.. list-table::
   :header-rows: 1

   * - Change
     - LUT sites
     - FF
   * - both plain delays of a pair in one EBR
     - pair +24
     - pair -1,018
   * - one ``pulse_hits`` per pair, its opening and crossing state rotating
     - pair -193
     - pair -31
   * - write slots of the merge's queues in distributed RAM
     - merge -223
     - merge -90
   * - one adder for each queue count of the merge
     - merge -293
     - 0
   * - a second register of *z*, the mover's slot rotating, the divider's next slot registered
     - pair -15
     - pair +26
   * - 13 bits of time in the entries and on the way to the merge, the merge rebuilding the rest
     - pair -78, merge -54
     - pair -68, merge +159
   * - front run looked up a stage early
     - pair -20
     - pair +10
   * - fast lines written in stage 2
     - pair +27
     - pair +17
   * - first load of *A* through the update's shift
     - pair -39
     - 0
   * - *k* + *l* formed once for both spans, the crossing stage as the carry of the energy sample
     - pair -23
     - 0
   * - marks of an entry in a memory of their own, written at the opening only
     - pair -34
     - pair -26
   * - age of a first sample by synchronous reset, time fields of a crossing at a first sample
       cleared in the merge, word 1 sent from its register only
     - pair -33, merge -92
     - merge -40
   * - saturation of *b* tested beside the shift of stage 2
     - pair +10
     - 0
   * - hold of the merge tested by the borrow of its subtraction, idle from the queues' flags
     - merge -26
     - 0

The shared ``pulse_hits`` saves only 303 sites, about a third of one channel's 885, because its slot
memories, dividers and movers stay per channel. The memories are 492 of its 1,467 sites, and an
entry shrank from 64 bits to 29 (16 of time fields and 13 of marks) only because the time now
travels in 13 bits. Four of the steps were made for timing (the second register of *z* with the
mover's slot and the divider's next slot, the early front run, the fast lines written in stage 2
and the saturation test of stage 2) and are described with the timing below. The delay EBR costs
LUT sites, because its address counter takes a few and the LUT mapping of the unchanged logic
moves, but it takes 1,018 flip-flops off every pair.

Two directions were worked through on paper and not built. A divider shared by the pair or run at
half rate per channel would take 22 cycles per crossing and break the hand-over limit, as described
with the hits. A merge that compares fewer bits of time would lose the order over a long stall of
the event stream, and one that scans its 16 heads through one comparator would send at most one
hit per 20 cycles, the 4 million hits/s that 16 channels need, and fewer when a second scan is
needed. Earlier dropped versions moved the event and energy queues of a pair into its spare EBR
(54 LUT sites saved for one EBR), and the pair now has no spare EBR left.

Packed with the shell (``make pack-b``), image B of commit 77dad73 needs 61,843 LUT sites (74% of
the device's 83,640), 48,522 flip-flops, 153 EBRs and 66 MULT18X18D, against 61,335, 47,917, 150
and 66 on commit 6034d80 with the same shell. The three EBRs and most of the 605 flip-flops are
the merge's. On commit 40b7981 image B needed 61,588 LUT sites, 46,053 flip-flops, 150 EBRs and
66 MULT18X18D, and on commit e5af16f 65,522 LUT sites, 55,028 flip-flops, 142 EBRs and 66
MULT18X18D. The 153 EBRs are 29 above the specification's estimate for image B. Each strip of
eight channels uses all 16 of its spare EBR sites, and the middle role region now needs nine.

Image B still does not fit its regions. A strip of eight channels holds 18,648 LUT sites, which at
80% and less the reserve of 2,000 leaves about 12,900 for four pairs and their share of the
register block, about 3,200 per pair. Four pairs take 16,588 now. The strip's flip-flops are no
longer the limit: four pairs take 10,568 against 14,918 at 80%, before the settings flops of their
eight channels (about 1,070). The middle of the role holds 7,680 sites, or 6,100 at 80%,
and the merge with the register block take 2,812 of them. The carry chains and barrel shifters of
a pair, and the slot memories of its hits, are needed once per pair.

Out-of-context timing
"""""""""""""""""""""

Each unit is placed and routed alone at 107 MHz, a third above the processing clock
(``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router
router2 --seed 1`` with a 9.346 ns clock on ``clk``, commit 4a05c7f). The channel's worst
path was the loop of the input baseline through the discriminator, as expected, and the table
shows how each change moved it.

.. list-table::
   :header-rows: 1

   * - Unit and change
     - Fmax (MHz)
     - Worst path after the change
   * - channel, first version
     - 100.5
     - *u* to *f* add, threshold compare, arming, hold, enable of the baseline registers
   * - channel, compares from sums prepared with the partial sum
     - 88.4
     - fast-line address, read and the new *T* terms in one stage
   * - channel, fast-line addresses registered, *T* taken from the far tap in stage 1
     - 97.5
     - crossing test (two 30-bit compares) selecting the slot-RAM write address
   * - channel, crossing test as sign and zero logic
     - 95.8
     - the same path through the zero test
   * - channel, sign of *c* registered with *c*, newest slot registered
     - 106.3
     - opening decision selecting the slot-RAM write address
   * - channel, write data selected by stage, derived spans over three registers
     - 109.9
     - start of a division: slot pointer, crossing-RAM read and the load of the divisor
   * - channel, energy scale in narrowing stages, counters moved to the register block
     - 103.8
     - fast-line read and the 13-bit age test of the *kf* tap, into the next sample's *T* terms
   * - channel, tap tests on the low bits of the age, rounding on 20 bits
     - 117.9
     - shift and saturation of the candidate *A* into *b*
   * - channel, first *A* shifted serially, crossing write without its gate
     - 112.8
     - arming and hold into the enables of the input baseline registers
   * - merge, first version
     - 73.9
     - queue counts, fetch pick and slot select into the EBR address
   * - merge, fetch pick registered
     - 79.9
     - round-robin loop over 16 requests
   * - merge, round robin from two first-one encoders
     - 92.4
     - fetch pick and slot select
   * - merge, fetch in pick, slot and read cycles
     - 88.6
     - grant index through the queue-full test into the counts
   * - merge, registered full and non-empty flags
     - 87.9
     - EBR read port without output register, routed across the merge
   * - merge, hit memory read registered once more
     - 91.7
     - grant into the queue count through an add, a subtract and two compares
   * - merge, every count outcome formed from the registered count
     - 107.8
     - pick among 16 queues waiting for a fetch, into the fetching flags
   * - merge, scan of two head RAMs in place of the tree
     - 112.0
     - the same pick into the fetching flags
   * - merge, fetch pick and round robin as trees of four-channel groups
     - 117.7
     - round-robin pick from the last grant into the next grant
   * - merge, full flag of the granted queue looked up a cycle early
     - 125.4
     - the same round-robin loop
   * - register block, read RAM and counter sweep
     - 143.1
     - counter valid select into the sweep's sum

Before the channels were paired, all three units met 107 MHz alone on seed 1, the channel with
0.48 ns of slack on its worst path, the merge with 1.37 ns and the register block with 2.36 ns.
On seeds 2 and 3 the merge reached 108.9 and 132.5 MHz, but the single channel reached only
102.5 MHz on seed 2 (on the arming and hold path into the input baseline) and 113.8 MHz on
seed 3. The merge and the register block have not changed since. We have not extracted the slack
of each loop on its own.

The pair of channels was timed the same way, on seeds 1 to 3. We synthesized it alone with
``read_slang --top pulse_channel`` of the common and role packages, ``pulse_channel.sv`` and
``pulse_hits.sv``, then ``synth_ecp5 -nowidelut -top pulse_channel``, and placed and routed it with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router
router2 --seed N --sdc clocks.sdc``, where ``clocks.sdc`` holds ``create_clock -period 9.346
[get_ports clk]`` (commit d477a50). The table shows the seed 1 figure after each of the
main steps and names the worst path after it.

.. list-table::
   :header-rows: 1

   * - Pair of channels, change
     - Fmax (MHz)
     - Worst path after the change
   * - first version, every loop register a rotating pair, hit stage valids decoded in their stage
     - 96.2
     - stage 5 valid and channel bit into the opening decision of ``pulse_hits``
   * - hit stage valids decoded a stage early
     - 101.0
     - *u* into the threshold compare, arming and hold, into the data select of the rotating
       input baseline registers
   * - input baseline per channel with enables, start values by synchronous reset
     - 91.3
     - arming and hold into the data select of *A* (seeds 2 and 3, 95.9 and 93.5 MHz: shift and
       saturation of the candidate *A* into *b*)
   * - shift of *A* split over stages 1 and 2, the hold in the enables only
     - 109.6
     - on seed 2 (95.5 MHz) arming and hold into the enable of *A*
   * - threshold compares in stage 1, the hold terms a stage early
     - 110.5
     - on seeds 2 and 3 (103.5 and 102.3 MHz) the opening decision of ``pulse_hits`` into the
       run queue's write address
   * - opening terms of ``pulse_hits`` from registers, so that the drop only selects
     - 115.6
     - channel bit into the *b* select, *u* and the threshold compare
   * - compare signs straight into their flops, one shifter for the energy baseline
     - 105.7
     - the same path
   * - *z* - *b* formed for both channels and selected after the subtraction
     - 122.5
     - *z* through *u* into the threshold compare

The final version reaches 122.5, 115.1 and 120.3 MHz on seeds 1, 2 and 3, so every path through
the pair's loops has at least 0.65 ns of slack on each of them. On seed 2 the worst path is the
opening decision of ``pulse_hits`` into the run queue's write address, and on seeds 1 and 3 it is
the threshold compare of stage 1. Packed and placed alone, the pair takes 4,828 LUT sites and
3,792 flip-flops. A version that read *z*\[*n* - 16] through the second port of the rise line's
EBRs never finished placement: after 17,000 iterations of the static placer two of its EBRs still
shared a site, and we stopped it after 30 minutes. That change was dropped.

The version of commit e5af16f (commit e5af16f) was timed with the same commands. The pair
reaches 110.6, 109.9 and 110.6 MHz on seeds 1, 2 and 3. On seed 1 its worst path runs from the
crossing test of stage 6 into the divider's slot pointer in ``pulse_hits``, and on seeds 2 and 3
from *z* and *b* through *u* into the threshold compares. The merge and the register block,
each synthesized alone from the two packages and its own file, reach 129.4, 114.3 and 132.2 MHz
and 175.8, 156.8 and 154.0 MHz on the same seeds.

The whole role alone (``python3 flow/ooc.py dgtz_role --role rtl/role_b``, seed 1) now routes. A
run on an earlier full version (69,383 LUT sites, 82% of the device) still had 6,257 overused
wires, and rising, after 28 router iterations when we stopped it after about 50 minutes. The run on
an earlier state of commit 76e60de needed 64,407 logic cells (77%), routed in 53 iterations and
about 30 minutes, and reached 82.2 MHz against 107. Its worst path was the hand-over write of the
merge, from the full flag of the granted queue through the write decision into the counts of the 16
queues, 10.2 ns of its 12.2 ns in routing across the spread-out role. That is why the full flag is
now looked up a cycle early. The run of the last version before the pairing needed 64,392 logic
cells, routed in 91 iterations and about 33 minutes, and reached 79.4 MHz. Its worst path starts at
the role's one register of the distance from ``restart_index``, which feeds all 16 channels, and
spends 7.5 ns on that one net before the early-span test of channel 13. That register is now copied
per pair, with a second copy a cycle later for the pair's second channel.

The run with the channels in pairs (commit d477a50, seed 1) needed 43,659 logic cells, routed
in 34 iterations and about 10 minutes, and reached 91.8 MHz. Its worst path is stage 1 of the pair
of channels 2 and 3: the register of *z*, which also feeds the rise line, the updates of *A* and
both subtractions of *b*, spends 3.6 ns on one net before *u* and the threshold compare. The same
path takes 8.2 ns in all on seed 1 of the pair alone. The whole role therefore still misses 107
MHz, and the figures of the units alone do not carry over to it. A copy of *z* of its own for the
subtractions of *b* did not help the pair alone (106.8 MHz on seed 1, on the opening decision of
``pulse_hits``), so we have not kept it and have not timed the whole role with it.

The run of commit e5af16f (seed 1) needed 39,877 logic cells, routed in 23 iterations, and reached
93.9 MHz. Its worst path is again stage 1 of a pair, of channels 10 and 11, where the register of
*z* spends 2.9 ns on one net before *u* and the threshold compares. A run of the same version
without the ``no_rw_check`` attributes reached 92.5 MHz. Its worst path ran from a pair's copy of
the strobe through the start of the position into the rise line's read address and the compare
that Yosys had added against its write address. The whole role therefore still misses 107 MHz.

This change was timed with the same commands, the pair on seeds 1 to 3 after each step. The table
gives the worst path of the slowest seed.

.. list-table::
   :header-rows: 1

   * - Pair of channels, change
     - Fmax on seeds 1, 2, 3 (MHz)
     - Worst path of the slowest seed
   * - plain delays in one EBR, one ``pulse_hits`` per pair
     - 103.9, 97.9, 103.6
     - *z* through *u* into the threshold compares, 2.9 ns on the net of *z*, which also fed the
       delay EBR
   * - a register of *z* of its own for the delay EBR
     - 91.4, 112.0, 107.0
     - the same path
   * - a second register of *z* for every reader but *u*, the mover's slot rotating
     - 111.9, 100.1, 111.4
     - channel select of the tail into the divider's start and the load enables of its
       registers
   * - the divider's next slot in a register
     - 104.2, 97.3, 98.7
     - front-run read of the run memory through the completion into the event pointers
   * - 13 bits of time
     - 106.6, 96.8, 116.5
     - the same path
   * - front run looked up in the opening stage
     - 96.7, 120.6, 116.0
     - *b* through *u* into the threshold compares, 2.3 ns on the net of *u* towards the fast
       lines' EBRs
   * - fast lines written in stage 2
     - 116.1, 119.2, 114.7
     - a compare sign through arming and hold into the enables of *A*
   * - first load of *A* through the update's shift
     - 115.0, 119.7, 113.0
     - *z* through *u* into the threshold compares
   * - *k* + *l* once, marks of an entry in a memory of their own
     - 109.1, 115.2, 106.7
     - shift and saturation of the candidate *A* into *b* in stage 2
   * - age by synchronous reset, first-crossing fields and word 1 in the merge
     - 110.3, 106.4, 102.0
     - the same path (seed 3), and *z* through *u* into the threshold compares (seed 2)
   * - saturation of *b* tested beside the shift
     - 112.6, 124.4, 111.8
     - threshold test through arming and hold into the enables of *A*

The two steps before the last touch neither loop of the input baseline, but with their placement
its stage 2 path ran up to 0.5 ns over, and the saturation test took a level of logic out of that
path. So the pair of commit 40b7981 keeps at least 0.4 ns of slack at 107
MHz on all three seeds, and its worst paths are the input baseline's loop. The merge reaches
126.2, 116.8 and 114.7 MHz on seeds 1 to 3, on the rebuild of a gathered hit's time into the
write register. Before the rebuild, with the write slots in distributed RAM and one adder per
count, it reached 133.4, 136.9 and 139.5 MHz. The register block has not changed.

The whole role of commit 40b7981 (``python3 flow/ooc.py dgtz_role --role rtl/role_b --seed 1``)
needed 35,910 logic cells, routed in 43 iterations and about 12 minutes, and reached 101.7 MHz
against 107, where commit e5af16f reached 93.9. Its worst path is in the pair of channels 8 and
9: the age test of the 2 *kf* tap chooses between the far line's read and the register of *u* of
stage 3, and the chosen tap enters the threshold terms, with more than 7 ns of its 9.8 ns in
routing. Runs of two earlier steps reached 97.3 MHz with 36,658 cells, on the stage 1 loop, and
99.1 MHz with 36,002 cells, on the merge's rebuild of a hit's time. The whole role therefore still
misses 107 MHz.

Commit c27900a gave 85.1, 93.4 and 98.7 MHz on seeds 1 to 3 with the same command, every seed on
the start decision into the far line's address. With the addresses formed a cycle ahead, the tap
tests registered, the divider's own copies of its pointers, the single threshold compare and the
copies of the strobe, channel bit and register address described above, commit d6dbab9 reaches
107.7, 101.1 and 101.5 MHz with 35,890 logic cells. Seeds 2 and 3 still miss, on the completion
and opening decisions of ``pulse_hits`` with over 75% of their delay in routing. The steps and
their paths are recorded in ``runs/ooc_units``, section Image B role.

The merge keeps 64 hits per channel, and 32 hits per channel would refuse hits at the specified
rate, because at 250,000 counts/s a channel holds 14 hits on average. Its words hold the index as
well as the time since the merge orders on ``sample_index``, and with the charges a word is 172
bits, so it uses ten 1K x 18 blocks against the specification's estimate of four.

The change to the order on ``sample_index`` was timed with the same commands. Synthesized alone
(``synth_ecp5 -nowidelut``), the merge went from 983 LUT4, 252 CCU2C, 36 DPR16X4, 1,219
flip-flops and five EBRs on commit 6034d80 to 1,008 LUT4, 321 CCU2C, 36 DPR16X4, 1,509 flip-flops
and eight EBRs on commit 77dad73, and ``pulse_hits`` from 82 to 90 DPR16X4 and 594 to 620
flip-flops for the 13 bits of timestamp in each entry. Placed and routed alone, the merge reaches
130.2, 127.4 and 128.3 MHz on seeds 1 to 3, where commit 6034d80 reached 126.2, 116.8 and 114.7
MHz, on the round robin and the fetch pick in both. The whole role of commit 77dad73 reaches
105.1, 97.5 and 100.4 MHz with 36,398 logic cells, against 107.7, 101.1 and 101.5 MHz with 35,890
on the unchanged role of commit d6dbab9. No merge path is the worst on any seed. Seed 1 ends on
the input baseline through the threshold compare of the pair of channels 4 and 5, seed 2 on the
opening decision of ``pulse_hits`` into the run memory's write address (channels 8 and 9, 8.46 ns
of 10.26 ns in routing), and seed 3 on the strobe copy into the update of *A* (channels 2 and 3).
A run of an earlier state of the change, with 36,118 cells, gave 108.2, 101.7 and 95.2 MHz on
the same kinds of paths, so the channel paths move by several MHz with the placement alone. None
of the logs reports a hold violation.

With the charges, the whole role of commit 24527b7 reaches 95.3, 105.1 and 94.7 MHz with 42,774
logic cells, against 102.4, 105.4 and 101.4 MHz with 36,655 on commit a057be4. The new logic's own
worst paths (the open decision into the long gate's pointer compares, the short pointer's read,
compare and increment, and the divider's write of a fraction) were taken off by registering or
choosing, as recorded in ``runs/ooc_units``. The remaining worst paths are the merge's idle and
drain reductions over all channels and the *p* x 2\ :sup:`F` multiplier of a pair placed far from
it, both in existing logic that the larger role spreads over the die, so the role still misses
107 MHz.

The charge integration was budgeted and packed with the region check before its RTL was final,
and its steps are recorded in ``runs/ooc_units``, section Image B role with the charge
integration. Each channel's gate sums take about 200 LUT sites, of which 114 are the 19
distributed RAMs of its start sums, times and charges, and two MULT18X18D for the shift. The
datapath gains about 85 sites per channel for the running sum, the hold in use, the clipped gate
settings and the gate marks, and the merge's words grow from 132 to 172 bits, two more EBRs. No
strip EBR is added, because the fast filter's two lines became one and the freed EBR holds the
delay of *u*. A half-scale (8,192 codes) pulse with a 1 us decay integrates to 280,767 over an
80-sample gate in the reference model (``dgtz_model charge``), which needs 19 bits and fits the
20-bit field at shift 0. A full 14-bit step held for 80 samples (1,310,640) needs shift 1, and a
full-scale 16-bit sample at the front end's largest gain (2,621,360) needs shift 2.

The first charge RTL did not fit the role regions under the floorplan's 90% waiver (17,389,
17,746 and 7,637 LUT sites against 16,783, 17,236 and 7,603 on commit 24527b7). Small compares
and counts written as plain logic instead of carry chains, the merge's head keys in block RAM and
a rise line address without a first-sample choice brought the role to 16,573, 16,894 and 6,901
LUT sites (88.9%, 88.2% and 81.7%), with the reserve that the floorplan kept for this change
retired. Flip-flops, EBRs and multipliers fit every region. The steps are in ``runs/ooc_units``.

The static placer still did not legalise image B, so we then took LUT sites out of the pair
datapaths without changing anything seen at their ports. The ranges of *b* and *B* are bounded
as described above, the taps before the start are cleared by the EBRs, and the hold in use and
the energy baseline need fewer adders and shifters. The role's netlist (``make synth-b``, a CCU2C
counted as two LUT sites and a DPR16X4 as six) went from 37,626 to 36,001 LUT sites and from
31,495 to 30,615 flip-flops, with the EBRs and multipliers unchanged. Packed with the shell,
image B needs 63,254 LUT sites against 64,855. The cells named in the pair datapaths are counted
apart from ``pulse_hits`` and ``pulse_charge``, but the names of cells at their boundary move
between the two from one synthesis to the next, so the role's total is the figure to compare.

.. list-table::
   :header-rows: 1

   * - Change
     - Role LUT sites
     - Named in the pair datapaths
   * - before, commit 2d879c3
     - 37,626
     - 21,355
   * - *b* as the shift of *A* itself, without sat16 and a 32-bit *S*
     - 37,044
     - 20,797
   * - *B* in 33 bits and *eb* in 18
     - 36,838
     - 20,540
   * - *A* shifted by the high bits of *kb* first, *A* in 31 bits
     - 36,647
     - 20,437
   * - hold in use from the registered 2 *kf* + *D* and *Ll*
     - 36,544
     - 20,265
   * - rise and gap taps before the start cleared by the EBR read reset
     - 36,253
     - 19,802
   * - *B* as quotient and remainder
     - 36,046
     - 19,527
   * - the step of *B* shifted over both stages
     - 36,014
     - 19,567
   * - reset tests of the rise and gap taps from registers
     - 36,001
     - 19,653

The whole role alone (``python3 flow/ooc.py dgtz_role``) reached 102.9, 101.8 and 102.9 MHz on
seeds 1 to 3 before these changes and 103.7, 92.3 and 99.0 MHz after them, so seed 2 now misses
by 9.5 MHz more. Its worst path runs inside ``pulse_hits``, from the divider's state to the
enable of its remainder, with 9.72 ns of its 10.84 ns in routing and 6.15 ns on a single net
that spans three tiles. The worst paths of seeds 1 and 3 are the opening decision of
``pulse_hits`` into its entry memory and the merge's write register, also mostly routing. No
changed datapath path is the worst on any seed. On seeds 4 and 5 the role reached 80.6 and
100.4 MHz before and 94.1 and 94.6 MHz after, so the figures move by several MHz with the
placement alone. With the EBR reset but the tests still formed in
their own cycle, seeds 2 and 3 ended on the settings select through the clipped *k* and its
compare into the rise line's reset (setup 0.45 ns), which is why those tests now come from
registers.

Event-list merge
^^^^^^^^^^^^^^^^

The merge collects the hits of all 16 channels and sends them in the order of a sort key: the
``sample_index`` of the hit's time sample (the hit's *index*), then its fraction, then its
channel. A sync-in sets the timestamp to zero and steps the epoch, but it never changes
``sample_index``, so the key order is the order of epoch, then time, across any number of
sync-ins. A tie of index and fraction goes to the lower channel. Within one channel the indices
of successive hits always differ, because each search ends before the next entry opens.

``sample_index`` has 48 bits and wraps after 2\ :sup:`48` samples (81 days). Indices are
therefore compared modulo 2\ :sup:`48`: index *x* is before index *y* when (*x* - *y*) mod
2\ :sup:`48` has its top bit set. This is right while every held hit lies within 2\ :sup:`47`
samples (40 days) of the current ``sample_index``, which only a stream held back for that long
could break. The timestamp wraps at 2\ :sup:`48` as well, and that is the one place where the
time falls within an epoch. The epoch on the stream moves forward modulo 4, so when four or more
sync-ins pass between two successive hits, the host sees the epoch move by that count modulo 4.

Release
"""""""

The smallest held hit leaves once the merge's ``sample_index`` has passed its index by the hold
of 2,240 samples (56 us), and then as soon as ``event_ready`` allows. Nothing else sends a hit
early, with the one exception of the capture fault below. A hit thus leaves only when no channel
can still hand over a hit with a smaller key, because the longest path from a time sample to
the merge is shorter than the hold:

.. list-table::
   :header-rows: 1

   * - Step
     - Samples at most
     - Reason
   * - time sample to arming sample
     - 1
     - the crossing lies at most one sample before the arming sample
   * - arming sample to completion
     - 2,047
     - *E* has 11 bits, and an entry completes at max(*a* + *E*, *t* + *Ll*, completion of
       the entry before), where *t* + *Ll* <= *a* + 2 *kf* + *D* - 1 + 255 <= *a* + 301 and
       the entry before armed earlier with the same settings
   * - completion to hand-over
     - 144
     - the hand-over limit, derived under Hits and hand-over from the 16-slot entry ring and
       the merge's one grant per channel in 16 cycles
   * - hand-over to the scan that sees the hit
     - 8
     - four cycles into the queue and up to 11 more until a scan that read the channel before
       the write has ended
   * - total
     - 2,200
     -

The hold exceeds this by 40 samples. For example, a hit with index 1,000,000 leaves at
``sample_index`` 1,002,240 at the earliest. A hit of another channel with index 999,999 and
*E* = 2,047 completes at 1,002,047, is handed over by 1,002,191 and is seen by 1,002,199, so it
leaves first. A change of *E*'s width or of the hand-over limit changes the hold with it.

At 250,000 counts/s on all 16 channels about 225 hits are held. Each channel hands over its hits
in index order, because its entries complete in the order they opened, so the merge keeps one
queue per channel and compares only the 16 queue heads.

Index and time rebuild
""""""""""""""""""""""

A hit reaches the merge with its epoch and with the low 13 bits of both its index and its
timestamp. In the cycle after the gather the merge rebuilds the full index as the latest index
with those low bits that is not after the current ``sample_index``. This is right while a hit
arrives within 8,192 samples of its time sample, which the 2,200 samples above, and the capture
fault's hand-over below, keep well inside.

The time needs the start of the hit's epoch, and a burst of sync-ins can start several epochs
between a hit's time sample and its hand-over. The merge therefore keeps two indices:

- the *long start*, the start of the latest epoch that has run for 8,192 samples, taken when the
  timestamp reaches 8,192;
- the *next start*, the index of the first sync-in after the long start, cleared when the long
  start is taken.

When a long start exists and no next start lies at or before the hit's index, the hit belongs to
the epoch of the long start, and its time is its index less the long start. Otherwise its epoch
began at or after the next start and has not run for 8,192 samples at the hit, so the time is
below 8,192 and equals the low 13 bits. No epoch after the hit's own can reach 8,192 samples
before the hand-over, so the long start is never taken from a later epoch. The time is therefore
exact whatever the spacing of sync-ins, down to one per sample.

For example, epoch 0 runs from reset, and its long start 0 is taken at timestamp 8,192.
Sync-ins are then taken by the samples with index 1,000,000 to 1,000,003, so the next start is
1,000,000. A hit with index 999,990 is handed over at about 1,002,190 and gets time 999,990,
because no next start lies at or before it. A hit with index 1,000,500 of the epoch that began
at 1,000,003 gets the low bits, 497.

Both the index and the time are written into the queue with the hit, so a hit may wait any
length of time after its hand-over, across any number of sync-ins.

Capture fault
"""""""""""""

``sample_index`` keeps counting while capture is lost. The strobes run from the alignment of the
processing domain until its next reset, on the fallback clock as well, and a capture fault only
stops samples from being good. A capture fault closes every waiting hit at its first sample *F*,
and no sample arms while it is high. Every hit that the merge will still get has therefore been
closed by *F*, or completed before *F* within the hand-over limit, and its index lies above
*F* - 2,200, which is above *F* less the hold. The hand-over of the hits closed by the fault is
not bound by the hand-over limit, because 16 hits closed on every channel at once need 256
merge writes, at least 128 samples, on top of their divisions.

While ``capture_fault`` is high the merge therefore measures the hold against the
``sample_index`` at which it saw the fault rise, so only hits that were due at *F* leave by the
hold. Once the fault has been high for 16 samples, no channel holds an entry or offers a hit,
and no granted hit is still on its way into a queue, every hit is in the merge. From 32 cycles
later, when every scan has read the queues as they stay, every held hit leaves in key order
without waiting for its hold. The 16 samples count afresh from every rise of the fault, and they
cover the fault's way through a channel's pipeline up to its completion stage, where an arming
sample from before *F* may still be about to open an entry.

``capture_fault`` is also high from every reset until the first good sample (``restart_index``).
No hit exists then, and when it falls the hold counts against the current ``sample_index``
again. A fault after that stays high until the recovery resets the processing domain. By then
the merge has sent every held hit if the stream runs, so ``role_idle`` rises and the recovery's
drain ends without loss. A queue that already held more than 48 hits when the fault rose can
fill with the hits that it closes, and those are refused as described under Hits and hand-over.

Held-back stream
""""""""""""""""

While ``event_ready`` stays low, held hits wait past their hold, and a channel's queue fills
after 64 hits. Later hits of that channel are refused at the hand-over and counted in
``PULSE_CH_REFUSED``, and ``role_busy`` is high meanwhile. When the stream resumes the hits that
were taken leave in key order, because the release compares keys only and never the time a hit
has waited. A refused hit leaves a gap in the list and moves no other hit. The hand-over itself
never waits for the stream, so the index and time rebuild are not affected.

Processing reset and disabled channels
""""""""""""""""""""""""""""""""""""""

A processing reset clears the queues, the heads and the words on their way to the stream. Held
hits are discarded and not counted, because the counters are cleared by the same reset. A hit
cut between its two words is dropped by the event buffer manager, which closes image B's partial
hit when ``proc_in_reset`` rises. The recovery and a host reset both drain the role first, and
the drain ends when ``role_idle`` rises or at its time-out. After a capture fault the merge
empties as above. Without a fault ``role_idle`` needs 2,240 samples without a hand-over on any
channel, which under a steady beam (4 million hits/s on 16 channels) practically never comes, so
a host reset then discards about 225 held hits and the entries waiting in the channels. To reset
image B without that loss, the host first clears the enable bit of every channel. A disabled
channel drops its pending entries, as the equations' reset state does, and still hands over its
completed ones, so the merge empties within the hold plus the time to send, and the drain ends
on ``role_idle``. After the reset ``sample_index``, the timestamp and the epoch start again from
zero, and so do the keys. Hits already in the merge when a channel is disabled leave as usual.

Queues and scan
"""""""""""""""

Several hits can reach the merge in one sample. Their order on the stream follows from the sort
key alone, and the order in which they arrive does not matter. Each hit is sent as word 0 and
then word 1, with ``event_last`` on word 1. Both words are read from the hit memory after the
pop, and word 0 is offered once word 1 is in its own register, so word 1 always comes from there.

The queues are 64 hits deep in a shared memory of ten EBRs, 1,024 words of 172 bits: the index,
the time, the epoch, the fraction, the energy, the flags and the two charges. The head keys (index and fraction)
sit in block RAM (four EBRs), one memory for channels 0 to 7 and one for 8 to 15. A key is written from the hit
memory's read port a cycle before its head's valid bit rises, and the RAMs are read at the scan's
next position, so a head read with its valid bit set never meets its own write. A scan reads one
head from each RAM per cycle and keeps the smaller of it and the best so far, so after eight cycles a
last comparator gives the smallest head of all. Each compare is one subtraction of the two keys
(index, fraction and channel) whose top bit gives the order modulo 2\ :sup:`48`. After a head
leaves, the next scan starts one channel past it, so that channel is read last, by when its next
head has been fetched, and no hit leaves until that scan has ended. So the merge sends at most one
hit per 12 cycles (6.7 million hits/s against the 4 million of 16 channels at 250,000 counts/s),
and one per 20 when the popped channel's next head is late and a second scan is needed.

A queue that holds hits but whose head has not been fetched yet makes the scan's result unknown,
and no hit leaves on an unknown result. That keeps the order when a queue that was empty gets a
hit with a smaller key than the other heads.

Storing the time with the hit costs three EBRs over a memory of the index alone. A time formed
when the hit leaves would need the epoch starts of that moment, and a stalled stream can hold a
hit across any number of sync-ins, so we store both.

A read of the hit memory that is used never meets a write on the same word. The write goes to a
queue's write slot and the reads to head slots, and the two differ while the queue holds a hit and
is not full. A fetch reads a queue three cycles after the count of the hit that made it non-empty
at the earliest, a cycle after that hit's write, and the write into a full queue that a pop has
just made room in goes to the popped slot, which no read in flight still needs.

The write and head slots of the queues are six bits each, and both sit in distributed RAMs. The
head slots are read by the fetch and by the pop. A pop writes its head slot plus one without
reading it again, because the slot of the chosen head is already registered and no pop follows
another within the settling cycles. The write slot of a granted queue is read in the offer cycle,
because that queue has not been written since its last grant, and written back plus one with the
hit. Both RAMs are cleared in the 16 cycles after a reset, as in the register block. Each queue
count moves up or down through one adder, whose direction comes from the write, which is known
early, while the late pop only enables the count.

An earlier rule compared epochs by their age, sent hits of an older epoch at once after a
sync-in, and sent every held hit at once while ``capture_fault`` was high. Those hits left in the
order in which they reached the merge, which the RTL's hand-over timing decides, and a smoke run
with one sync-in in a pulse train on 16 channels at 250,000 counts/s showed 6 of 1,031 hits out of
the model's order. The rule above sends no hit by its arrival.

Boundary signals
^^^^^^^^^^^^^^^^

The role takes no global triggers for its data, so the trigger signals only keep the shell's
credit full.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``role_trigger``, ``ring_addr``
     - tied low
   * - ``buffer_count``, ``buffer_free``
     - 15, and one pulse two cycles after every ``trigger_valid``, so the shell's credit never
       runs out and triggers are accepted and counted by the shell as usual
   * - ``trigger_latency``
     - 1
   * - ``role_busy``
     - high while any channel's merge queue is full, so the shell's dead-sample count
       (``PROC_TRG_DEAD``) also counts the samples in which that channel's hits would be refused
   * - ``role_idle``
     - high when no channel holds an entry or an offered hit and the merge holds no hit and
       no word
   * - ``role_id``
     - ``ROLE_ID_PULSE`` (0x00B1)

Reset and enable
^^^^^^^^^^^^^^^^

A processing-domain reset clears every channel and the merge. Held hits that have not been sent
are lost, but ``capture_fault`` precedes every reset caused by a clock loss, and the merge sends
every held hit once the channels have handed over the hits that the fault closed. ``event_valid`` is low and register requests are not acknowledged while the domain is in
reset. A channel with its enable bit low is held in the same state as after a reset, and starts
again as given under Channel datapath once the bit is set. Registers keep their values through
a processing reset and take the reset values in the tables only at configuration, so
acquisition resumes after a clock-loss recovery. The counters are cleared by the reset.

A channel takes all its settings together when its enable bit takes effect and keeps them until
it stops. Everything written to it meanwhile, while it waits for its first sample or while it
runs, reads back at once but takes effect only after the next stop and enable. Only the enable
bit acts on an enabled channel, and clearing it stops the channel at once. To raise the threshold
of a running channel, for example, the host writes ``PULSE_THRESHOLD``, then ``PULSE_CONTROL``
with the enable bit clear and again with it set. The samples at which a stop and an enable take
effect are given in the interface specification (Role window, image B). The model does the same:
a ``PulseProcessor`` copies its written settings at its first enabled sample, starts at its first
enabled sample without a capture fault, and works only with that copy until the next sample with
the enable bit low.

The register block keeps two sets per channel. Writes go to the written set, and the datapath
reads the set in effect, which the block copies from the written set in every cycle in which the
channel is stopped and idle for 16 cycles. A running channel, or a write to it, restarts that
count. Sixteen cycles after a stop the channel's last sample has left stage 16, so the last
samples of a run finish with the settings they started with. The enable takes effect four
cycles after the copy has begun, at an idle count of 20, so the set in effect is constant from
at least four cycles before a channel's first sample until its last sample has left the
pipeline. Every stage therefore uses the value that the sample entered stage 0 with. That includes the spans that the
datapath forms from the settings ahead of stage 0 (the rise line's start address, for one, is
registered from a value of the channel's previous sample slot, three cycles before its first
sample enters). One 5-bit count per channel serves both waits, because the role regions have
little LUT room left.

Writes reach the channels through a copy of the write data, address and strobe for each half of
the channels, in the middle of the role, and one for each pair, beside the pair's datapath. A
copy only loads on a write to its own channels, so the copies have distinct enables and
synthesis keeps every one of them, where equal copies would be merged into a single flop. The
write data leaves its boundary register on three loads (two half copies and the read RAM's
write path) and each half copy on four.

Registers
^^^^^^^^^

The global registers sit at the start of the role window. Each channel has a block of 16
registers at 0x8100 + 16 x channel. The role answers every address from 0x8000 to 0xFFFF four
processing cycles after the shell passes the request on. Unmapped addresses read 0 and ignore
writes, and writes to the counters have no effect. Fields are stored as written and read back as
stored, and the clipping of the equations (*k* = 0 acting as 1, for example) is applied where
the field is used.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x8000
     - ``PULSE_HITS``
     - RO
     - [31:0] hits sent by the merge
     - 0
   * - 0x8001
     - ``PULSE_RESET_LOST``
     - RO
     - [31:0] hits discarded by processing resets: at every processing reset, the hits that the
       merge had taken into its queues and not yet sent in full are added. It keeps its value
       through a processing reset and wraps at 2\ :sup:`32`.
     - 0

.. list-table:: Channel registers, offset in the channel block
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0
     - ``PULSE_CONTROL``
     - RW
     - [0] enable, [1] negative pulses, [2] input baseline restorer on
     - 0x4
   * - 0x1
     - ``PULSE_BASELINE``
     - RW
     - [3:0] *kb*, [27:16] hold *H* in samples
     - 0x0200_0008
   * - 0x2
     - ``PULSE_SHAPER``
     - RW
     - [9:0] rise *k* (0 acts as 1), [25:16] flat top, *k* + flat top cut to 1,023
     - 0x0028_00A0
   * - 0x3
     - ``PULSE_POLEZERO``
     - RW
     - [16:0] *M*, [27:24] *F*
     - 0x0601_F3E0
   * - 0x4
     - ``PULSE_FAST``
     - RW
     - [4:0] *kf* (clipped to 1 to 16), [11:8] *D* (0 acts as 1), [23:16] *alpha*
     - 0x0080_0408
   * - 0x5
     - ``PULSE_THRESHOLD``
     - RW
     - [19:0] *T*, unsigned
     - 0x400
   * - 0x6
     - ``PULSE_ENERGY``
     - RW
     - [10:0] energy delay *E*, [21:16] *shift*, [27:24] *kb2*
     - 0x0816_00B4
   * - 0x7
     - ``PULSE_GAIN``
     - RW
     - [15:0] *G*
     - 0xD1AA
   * - 0x8
     - ``PULSE_CH_HITS``
     - RO
     - [31:0] hits completed
     - 0
   * - 0x9
     - ``PULSE_CH_PILEUPS``
     - RO
     - [31:0] hits completed with ``FLAG_PILEUP``
     - 0
   * - 0xA
     - ``PULSE_CH_REFUSED``
     - RO
     - [31:0] hits refused (dead time), see Hits and hand-over
     - 0
   * - 0xB
     - ``PULSE_GATE``
     - RW
     - [4:0] pre-gate *P*, [13:8] short gate *Ls* (0 acts as 1), [23:16] long gate *Ll*
       (values below *Ls* act as *Ls*), [26:24] charge shift *q*
     - 0x0228_0804

The reset values describe a 50 us preamplifier decay, a 4 us rise, a 1 us flat top, and 4 energy
units per code, and gates of 8 and 40 samples opening 4 samples before the time sample, with
every channel disabled. ``PULSE_RESET_LOST`` does not count the entries still in the channels
when a reset begins (at most 16 per channel, about one per channel at 250,000 counts/s with the
reset settings), and it takes its reset value only at configuration.
