Processing shell
~~~~~~~~~~~~~~~~

The processing shell (``proc_shell``) is the part of the shell that runs in the
processing domain (``proc_clk``, 80 MHz). It takes the sixteen channels' codes from
sample alignment, corrects them in sixteen channel front ends, writes each channel's
pre-trigger ring, and hands the corrected samples to the role. Beside the samples it
keeps the 48-bit timestamp and the sync epoch, takes trigger decisions, drives
trigger-out, serves the processing registers and passes the role's event stream on to
the event FIFO. Every signal between the shell and the role passes a register in the
shell, so no shell cell is ever packed with a role cell.

One sample arrives every second cycle with ``sample_strobe``. All per-sample logic is a
fixed pipeline, and every latency below is counted in ``proc_clk`` cycles from the cycle
in which ``sample_strobe`` is high for that sample (cycle *s*).

Sample path
^^^^^^^^^^^

The inputs from sample alignment are registered once (cycle *s* + 1). A sample is
*good* when ``capture_fault`` was low in its strobe cycle and its index is not below
``restart_index``. The front end then follows the specification's channel processing
definitions bit for bit:

* offset removal and gain in one inferred 18 x 18 multiplier (MULT18X18D), with the
  product registered before rounding and saturation,
* polarity and the delay line of the discriminator, kept in 16 x 16 LUT RAM,
* the leading-edge discriminator with its re-arm at half the threshold,
* the 4,096 x 16 ring in four EBRs, written at ``sample_index[11:0]``.

The discriminator only works on good samples. A sample that is not good never hits,
re-arms the discriminator and clears its history, so the first good sample after a
fault or a reset sees zero for every earlier sample, as the definition requires. The
overrange count only counts good samples. Ring words are written for every sample.

The corrected sample, its flags, ``sample_index``, ``timestamp``, the epoch and the
synced bit reach the role together, with ``role_sample_strobe`` high in cycle *s* + 8.
These registers are loaded only on that strobe, so they hold the sample for two cycles.

.. list-table:: Latencies at the role boundary
   :header-rows: 1

   * - Signal
     - Latency
     - Note
   * - ``role_sample_strobe`` with sample, flags, index, timestamp, epoch, synced
     - 8 cycles
     - held for two cycles
   * - ``role_capture_fault``
     - 8 cycles
     - in step with the samples
   * - ``role_restart_index``
     - 2 cycles
     -
   * - ring word of sample *n* written
     - end of cycle *s* + 7
     - readable from the boundary strobe of sample *n*
   * - ``role_ring_data``
     - second cycle after ``role_ring_addr``
     - address and output registered in the EBR
   * - ``role_trigger_valid`` for sample *n*
     - 12 + 2 *L* cycles
     - *L* is the role's ``trigger_latency`` (0 is taken as 1)

The specification asks that the ring word of sample *n* can be read from the strobe
after the boundary presents sample *n*. The word is in fact in the ring one strobe
earlier, from the cycle in which the boundary presents it. It is overwritten by sample
*n* + 4,096 at the end of the cycle after the boundary presents sample *n* + 4,095. An
address presented in that cycle meets the write and returns an undefined word, so the
last cycle in which a role may present the address of sample *n* is the boundary
strobe cycle of sample *n* + 4,095.

Trigger logic
^^^^^^^^^^^^^

The trigger logic sees each sample in cycle *s* + 7, with its hits, its trigger-in
flag, timestamp, epoch and good bit. Per channel it keeps the last fifteen hits, and
the coincidence count of a sample is the number of channels in PROC_TRG_MASK with a
hit in that sample or in the W samples before it. The discriminator condition is
``TRG_ENABLE``, a count of at least the multiplicity (0 never fires), and a new hit of a
masked channel in that sample.

The role's triggers for a sample arrive *L* samples after the role received it, so the
decision for sample *n* must wait for them. We write each sample's record
(discriminator condition, trigger-in flag, good bit, synced bit, epoch and timestamp,
54 bits) into a 512-deep record memory two cycles after the boundary presents it, and
read the record of sample *m* - *L* while the boundary presents sample *m*. The record
memory takes two EBRs. *L* can be 255 at most, so a record is never overwritten
before it is read.

The role trigger contract is as follows. ``role_trigger[c]`` high in a cycle in which
the boundary presents sample *m* (the boundary's strobe cycle or the cycle after)
names sample *m* - *L*. Both cycles of one sample are ORed, so holding the trigger for
the whole sample counts once. A role cannot answer before the sample after the one it
received, so a stated latency of 0 is handled as 1. For example, a role with *L* = 6
whose filter fires for sample 1,000 raises ``role_trigger`` while the boundary presents
sample 1,006, and the trigger leaves with ``trigger_index`` 1,000, 24 cycles after the
strobe of sample 1,000.

The decision for sample *n* = *m* - *L* is taken in cycle *b* + 3, where *b* is the
cycle in which the boundary presents sample *m*. The conditions are:

.. list-table:: Trigger conditions and reported flags
   :header-rows: 1

   * - Condition
     - Holds when
     - Flag in ``trigger_flags``
   * - discriminator
     - ``TRG_ENABLE``, multiplicity not 0, the coincidence count reaches it and the sample
       brings a new masked hit
     - none
   * - external
     - ``TRG_EXTERNAL`` and a trigger-in edge taken by sample *n*
     - FLAG_EXTERNAL
   * - role
     - ``TRG_ROLE`` and a ``role_trigger`` bit in PROC_TRG_ROLEMASK for sample *n*
     - FLAG_ROLE_TRIGGER
   * - software
     - a write of 1 to ``TRG_SOFTWARE`` is pending
     - FLAG_SOFTWARE

A trigger is accepted when any condition holds, ``TRG_RUN`` is set, ``capture_fault``
and the trigger hold are low in the decision cycle (the input as registered in cycle *b* + 3,
the hold through its synchronizer), sample *n*
was good, the credit is above zero and ``role_busy`` is low. FLAG_UNSYNCED is added when
the timestamp of sample *n* was not synchronized. The accepted trigger leaves in cycle
*b* + 4 as one ``role_trigger_valid`` pulse with ``trigger_index`` = *n*, the timestamp
and epoch of sample *n*, the trigger number (from 0 after a processing reset) and the
flags. Only one trigger can be accepted per sample, and the flags of every condition
that held are reported.

The trigger hold (``trigger_hold``) comes from the control unit while a host reset of this
domain drains the role. It is the processing bridge's target-side reset, which rises
asynchronously, so it passes a two-flop synchronizer (``u_hold_sync``) and takes effect two
cycles after it rises. Triggers refused by it count as refused, as those refused for a capture
fault do.

The shell also tells the event buffer manager which image it runs in. ``image_b`` is registered
from the role's ``role_id`` (high for ``ROLE_ID_PULSE``) and has no reset, so it keeps its value
while this domain is in reset.

A decision with a condition that is not accepted counts in PROC_TRG_REFUSED. A decision
slot with the credit at zero or ``role_busy`` high counts in PROC_TRG_DEAD, whether a
condition holds or not. No decision is taken in the first *L* slots after a reset,
because their records were never written. A software trigger is taken by the next
decision slot and reported with that slot's sample, so its index is not tied to the
time of the write.

The condition needs a new hit in the sample itself. Without that rule a single hit would
keep the count up for W + 1 samples and every one of them would be taken as a trigger of
its own. With it, one hit gives one trigger, and hits of two channels in successive
samples still give two, which is what the free-buffer credit must be able to refuse.

Free-buffer credit
""""""""""""""""""

The credit is loaded from ``role_buffer_count`` in the third cycle after the
processing reset ends, is lowered by one for each accepted trigger and raised by one
for each ``role_buffer_free`` pulse. A pulse driven by the role in cycle *b* + 1 or
earlier counts for the decision in cycle *b* + 3. ``role_busy`` is sampled as the role
drove it in cycle *b* + 2. An accepted trigger and a returned buffer in the same cycle
leave the credit unchanged. The credit is read at PROC_TRG_CREDIT.

Timestamp and sync-in
^^^^^^^^^^^^^^^^^^^^^

The timestamp counts samples. It is 0 for the first sample after a processing reset and
goes up by one per sample. When a sync-in edge is taken by a sample while
``TRG_SYNC_ENABLE`` is set, that sample gets timestamp 0, the epoch goes up by one
(modulo 4) and the synced bit is set. The synced bit is cleared by a processing reset.
``sample_index`` is never changed by sync-in.

Trigger-in and sync-in capture
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both pins are sampled in their I/O cells by an IDDRX1F on ``proc_clk``, on the rising
edge (Q0) and on the falling edge (Q1). Both halves pass a two-flop synchronizer
(``sync_bit``). A step from low to high between two successive half-cycle samples is
an edge, and it is held until the next ``sample_strobe``, which takes it. Edges are ignored for three cycles
after reset, because the synchronizer clears to low and a pin held high would
otherwise look like an edge.

Let *k* be the cycle that contains the first sampling edge (the rising edge that starts
cycle *k* or the falling edge in its middle) at which the pin is seen high. The IDDRX1F
presents the pair in cycle *k* + 1, the synchronizer in cycle *k* + 3 and the edge
detector in cycle *k* + 4. The edge is taken by the first sample whose strobe cycle is
*k* + 4 or later. For a sample with strobe cycle *s*, this is every pin edge after the
falling edge in cycle *s* - 6 and up to the falling edge in cycle *s* - 4, a window of
exactly one sample period (25 ns).

The budget against the 12.5 ns period is as follows. The pin is captured in the I/O
cell, so its set-up and hold window is that of the IDDRX1F and identical in both
images. The falling-edge sample is retimed to the rising edge inside the IDDRX1F and
has half a period (6.25 ns) to resolve. The path from the I/O cell to the first
synchronizer flop is a timed single-cycle path, and each synchronizer flop then has a
full period, less its routing and set-up, to resolve. An edge can only move between two
samples when it falls within the aperture of the sampling edge at one of the two window
boundaries. Anywhere else in the window the sample is fixed. We have not computed a
mean time between failures for this chain.

Trigger-out
^^^^^^^^^^^

Trigger-out fires on a hit of a channel in PROC_TRG_OUTMASK and, with
``TRG_OUT_EXTERNAL``, on a trigger-in edge. It does not depend on the role, so its
latency is the same in both images. A firing sample loads a counter with
PROC_TRG_OUTWIDTH and the output stays high for that many samples (0 turns the output
off). A new firing sample restarts the count.

The level for sample *n* is on ``trigger_out_ddr`` (both halves equal) in cycle *s* + 9,
and the ODDRX1F drives it on the pin from the rising edge that starts cycle *s* + 10.
Trigger-out therefore follows the strobe by 10 cycles (125 ns, five samples). The
latency from the ADC sampling instant to the pin is the capture path's latency from
the sampling instant to the start of the strobe cycle (given in the capture unit's
section) plus these 10 cycles. From a trigger-in edge the pin follows by 13.5 to 15.5
cycles (168.75 to 193.75 ns), depending on where the edge falls in its sample window.

Event path
^^^^^^^^^^

The role's event stream passes a two-entry register stage (an output register and a
skid register) on its way to the event FIFO. ``role_event_ready`` comes from a
register and is low while the skid register is full, so a word offered in that cycle
is not taken and nothing is lost. A word moves at the boundary when
``role_event_valid`` and ``role_event_ready`` are both high, and leaves to the event
FIFO when ``event_valid`` and ``event_ready`` are both high. Words leave in order, and
``event_last`` travels with its word. ``proc_idle`` is registered and is high when the
role's ``role_idle`` (as registered one cycle earlier) is high and neither register
holds a word.

Register block
^^^^^^^^^^^^^^

The shell answers every address of the 0x3000 region and forwards 0x8000 to 0xFFFF
to the role. A request is captured in the cycle after ``reg_req``, decoded, read out
over three more cycles and acknowledged five cycles after ``reg_req``, with ``reg_err``
set for an address that has no register. A write takes effect three cycles after
``reg_req``. Writes to read-only registers are acknowledged and have no effect, except
on the counters, which a write of any value clears.

The read-out takes three cycles because the 16 channels' registers sit beside their
front ends, spread over both sides of the die. Each channel picks its own word and
registers it, each group of four channels ORs its registered words into a register of
its own, and the answer stage ORs the four groups. The trigger and top words are
registered from a one-hot select in the same cycle as the group words. A read of
``PROC_TRG_TIME_LO`` latches the high timestamp word at the edge at which the low word
is taken, so the two always belong to one count. Because the register bus is
acknowledge-based, the third read-out cycle adds latency and nothing else: the bridge
and the host wait for the acknowledge as before.

A request to the role window is passed on with ``role_reg_req`` two cycles after
``reg_req``. The role's acknowledge and read data are registered before they are
returned, so a role that acknowledges *d* cycles after ``role_reg_req`` is answered
*d* + 4 cycles after ``reg_req``. A role that has not acknowledged within 20 cycles of
``role_reg_req`` is answered with ``reg_err`` and read data 0, 24 cycles after
``reg_req``, and its late acknowledge is ignored. The shell takes one request at a
time, as the bridge issues them.

.. list-table:: Processing registers (offset from 0x3000)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Value after configuration
     - Contents
   * - 0x000
     - PROC_ROLE_ID
     - RO
     -
     - [15:0] ``role_id``, [23:16] ``trigger_latency``
   * - 0x001
     - PROC_STATUS
     - RO
     -
     - [0] samples aligned, [1] capture fault, [2] timestamp synced, [3] role busy,
       [4] role idle, [5] ``proc_idle``, [6] ``TRG_RUN``, [12:8] credit
   * - 0x002
     - PROC_ALIGN
     - RO
     -
     - ``align_status`` from sample alignment
   * - 0x100 + 16 *c*
     - PROC_CH_GAIN
     - RW
     - 0x4000
     - [15:0] gain, unsigned, 0x4000 = 1.0
   * - 0x101 + 16 *c*
     - PROC_CH_OFFSET
     - RW
     - 0
     - [15:0] offset, signed ADC codes
   * - 0x102 + 16 *c*
     - PROC_CH_THRESHOLD
     - RW
     - 0x0100
     - [15:0] discriminator threshold, 0 never fires
   * - 0x103 + 16 *c*
     - PROC_CH_DISC
     - RW
     - 0
     - [3:0] delay *k* (0 is taken as 1), [4] negative polarity
   * - 0x104 + 16 *c*
     - PROC_CH_HITS
     - RO, write clears
     - 0
     - hits of channel *c*
   * - 0x105 + 16 *c*
     - PROC_CH_OVERRANGE
     - RO, write clears
     - 0
     - overrange good samples of channel *c*
   * - 0x200
     - PROC_TRG_CONTROL
     - RW
     - 0
     - [0] ``TRG_ENABLE``, [1] ``TRG_EXTERNAL``, [2] ``TRG_ROLE``, [3] ``TRG_SOFTWARE``
       (write 1 to fire once, reads 1 while pending), [4] ``TRG_SYNC_ENABLE``,
       [5] ``TRG_OUT_EXTERNAL``, [6] ``TRG_RUN`` (acquisition enabled)
   * - 0x201
     - PROC_TRG_MASK
     - RW
     - 0xFFFF
     - [15:0] discriminator channels of the coincidence
   * - 0x202
     - PROC_TRG_COINC
     - RW
     - 0x001
     - [4:0] multiplicity (0 disables), [11:8] window W in samples
   * - 0x203
     - PROC_TRG_ROLEMASK
     - RW
     - 0xFFFF
     - [15:0] role trigger channels
   * - 0x204
     - PROC_TRG_OUTMASK
     - RW
     - 0xFFFF
     - [15:0] trigger-out channels
   * - 0x205
     - PROC_TRG_OUTWIDTH
     - RW
     - 4
     - [7:0] trigger-out width in samples, 0 turns it off
   * - 0x206
     - PROC_TRG_ACCEPTED
     - RO, write clears
     - 0
     - accepted triggers
   * - 0x207
     - PROC_TRG_REFUSED
     - RO, write clears
     - 0
     - decisions with a condition that was refused
   * - 0x208
     - PROC_TRG_DEAD
     - RO, write clears
     - 0
     - decision slots with credit 0 or the role busy
   * - 0x209
     - PROC_TRG_TIME_LO
     - RO
     - 0
     - [31:0] timestamp of the latest sample, latches PROC_TRG_TIME_HI
   * - 0x20A
     - PROC_TRG_TIME_HI
     - RO
     - 0
     - latched [15:0] timestamp [47:32], [17:16] epoch, [31] synced
   * - 0x20B
     - PROC_TRG_NUMBER
     - RO
     - 0
     - number of the next accepted trigger
   * - 0x20C
     - PROC_TRG_CREDIT
     - RO
     - ``role_buffer_count``
     - [4:0] free-buffer credit

``TRG_RUN`` (bit 6 of PROC_TRG_CONTROL) and PROC_TRG_CREDIT are added by this unit
inside the 0x3000 region. Every other offset in 0x3000 to 0x3FFF and every address
from 0x0000 to 0x7FFF outside it is answered with ``reg_err``.

Reset
^^^^^

A processing reset alone clears the pipeline valids, the discriminators' state, the
coincidence history, the timestamp, epoch and synced bit, the trigger number, the
credit (reloaded three cycles after the reset ends), the counters, the pin edge
detectors, trigger-out, the event registers and the register block's outstanding
request. The setting registers (gains, offsets, thresholds, discriminator settings,
trigger control, masks, coincidence and trigger-out width) keep their values, so
acquisition resumes with the same settings after the control unit's clock-loss
recovery. They take the values in the table at configuration. The rings and the record
memory are not cleared. Ring words from before the reset are only read by a window
that reaches before ``restart_index``, which the role flags, and no record from before
the reset is used. Each front end takes its reset from a register of its own, set with
``rst`` and released one edge after it in every channel alike, so the reset does not
fan out across the device from one net; its inputs still hold their reset values at
that edge, so no port sees a difference.

While the reset is asserted ``reg_ack``, ``role_event_ready``, ``event_valid``,
``role_trigger_valid``, ``role_sample_strobe`` and ``role_reg_req`` are low, so no port
accepts or offers a transfer. A register request in the first cycle after the reset
ends is taken and answered normally.

Requests that meet
^^^^^^^^^^^^^^^^^^

* A counter clear and a count in the same cycle: the clear wins and the count is lost.
* Two software trigger writes before a decision slot: they make one trigger.
* An accepted trigger and a returned buffer in one cycle: both apply.
* A setting written while samples flow: every pipeline stage uses the value it sees in
  its own cycle, so one sample in flight can be computed with the old offset and the
  new gain. The order of settings writes is otherwise free.
* A role read of the ring and the write of sample *n* + 4,096 at the same address: see
  the sample path above.
* A register request while one is outstanding is not supported.

Clock crossings
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Mechanism
   * - ``trigger_in_ddr``, ``sync_in_ddr``
     - pins, asynchronous
     - IDDRX1F in the I/O cell, then ``sync_bit`` with two stages per half
   * - every other input
     - processing domain
     - none, all synchronous to ``proc_clk``

``capture_fault``, ``samples_aligned`` and ``align_status`` come from sample alignment
in the processing domain. ``proc_idle`` leaves as a registered level, and the control
unit synchronizes it.

Verification
^^^^^^^^^^^^

``tb/unit/proc_shell/run`` lints the RTL with Verilator (``-Wall``, with only the
package's unused parameters waived), then builds the testbench in Verilator together
with the project's IDDRX1F and ODDRX1F models and the front end of the C++ reference
model, which the testbench calls through DPI. The testbench drives ``sample_codes`` and
strobes directly and checks every boundary sample, flag, timestamp and epoch, and the
latency of 8 cycles. For a sample that is not good it clears the model's front end, as
the shell does. A role stub reads every channel's ring once per cycle at a random age
from 0 to 4,093 samples and compares the word, drives role triggers, ``role_busy`` and
buffer returns, answers the role window and streams event words. A cycle model of the
decision slots checks every trigger (index, time, epoch, number, flags) and the
refused, dead and accepted counts. The trigger-out pin is compared with the reference
in both halves of every cycle.

.. list-table:: Test phases
   :header-rows: 1

   * - Phase
     - Contents
   * - random
     - random settings, pulses and extreme codes on 16 channels, multiplicity 2 in a
       window of 3, 48 trigger-in edges swept over a sample period in 1/16 steps,
       three sync-in edges (epoch 3 at the end), role and software triggers, latency 3,
       counter clears
   * - one buffer
     - one free buffer, channels 2 and 9 firing 25 ns apart: the first is accepted, the
       second refused, every later slot dead
   * - coincidence
     - hits two samples apart coincide in a window of 2, three apart do not
   * - re-arm
     - step, slow ramp and second step on both polarities: exactly three hits each
   * - capture fault
     - samples below ``restart_index``, a capture fault over ten samples that clears
       again, then one that stays: triggers refused, the fault reaches the role with
       its sample, the discriminators start afresh after the first fault
   * - busy
     - role latency 255 and a role toggling ``role_busy``
   * - role trigger
     - role triggers held for both cycles of a sample, latency 1
   * - registers
     - settings kept through a reset, role window with answers after 1 to 16 cycles,
       an answer 20 cycles after ``role_reg_req`` taken, one after 21 cycles answered
       with ``reg_err`` and ignored, decode errors
   * - events
     - 600 event words under random and stalled ``event_ready``, ``proc_idle``

Every phase starts with a processing reset and a register read in the first cycle after
it, and a monitor checks exactly one acknowledge per request and none in reset. Every
access to the shell's own registers must be acknowledged five cycles after ``reg_req``.
The first fault of the capture-fault phase is outside the contract of sample alignment,
whose fault stays until a reset. It is there to fix what the discriminators do when
samples turn good again.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

The figures come from an out-of-context run of the shell alone (``synth_ecp5
-nowidelut``, then ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 107``, seeds 1 and 2), without a role. The per-unit
rows come from synthesizing each module alone, counting a CCU2C as two LUTs.

.. list-table:: Resources against the specification's estimates
   :header-rows: 1

   * - Unit
     - LUTs
     - Estimate
     - EBR
     - Estimate
     - MULT18
     - Estimate
   * - front end, each of 16
     - 268 and 4 LUT RAMs
     - 700
     - 4
     - 4
     - 1
     - 1
   * - trigger logic (``proc_trigger``)
     - 649
     - 2,500 with timestamp and sync
     - 2
     - 2
     - 0
     - 0
   * - register block (``proc_regs``)
     - 4,022
     - none given
     - 0
     -
     - 0
     -
   * - whole shell, placed
     - 10,369 (TRELLIS_COMB)
     - 13,700
     - 66
     - 66
     - 16
     - 16

The register block is the largest part. Most of it is the 32 hit and overrange
counters with their clearing writes and the 16-way read multiplexers, which are built
from LUT4s alone because wide LUTs are off.

The shell alone reaches 129.2 MHz on seed 1 and 119.4 MHz on seed 2 against the
107 MHz aim (80 MHz plus a third). On both seeds the critical path runs from a front
end's product register through the rounding adder to the saturation of the corrected
sample (7.7 and 8.4 ns, a little more than half of it routing).

``python3 flow/ooc.py proc_shell``, which routes with router2 where the runs above used
router1, gave 116.5 MHz on seed 1 before the trigger hold and ``image_b`` were added and
114.5 MHz after, with 10,472 logic cells. Its critical path then ran from the registered role
latency into the trigger decision (8.7 ns, 5.9 ns of it routing).

A full-device build of image A with the shell placement locked reached 68.5 MHz on
``proc_clk``. Its worst path ran from ``g_read[9].read_register`` through six LUTs into
the group register ``g_read_group[2].value`` (1.48 ns of logic, 13.13 ns of routing).
Synthesis had merged the read selects of a group's four channels with the group's OR
into one tree, and those channels sit apart on the die. Out of context the register
block also held the worst paths of commit 4573508: the held address through the region
decode into a channel's write strobe (seed 1, 112.5 MHz) and through the trigger read
multiplexer (seed 2, 117.8 MHz).

Each channel now registers its own word, the trigger and top words come from one-hot
selects registered with the decode, the region decode is registered with the address,
and the role time-out compare is registered a cycle ahead. The same command then gave
124.4 and 114.5 MHz on seeds 1 and 2 with 10,237 logic cells (10,483 before). Both worst
paths lie in the front ends (the product register into the rounding on seed 1, a
discriminator setting into the discriminator on seed 2), and the register block is on
neither. Synthesized alone, the block takes 2,978 LUT4 and 522 CCU2C cells (4,022 LUTs
in the table's count) and 3,024 flip-flops, against 3,336, 522 and 2,489 before. Most
of the extra flip-flops are the 16 channel words.
