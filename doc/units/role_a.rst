Image A role: waveform recorder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The waveform recorder role (``dgtz_role`` in ``rtl/role_a``) turns every trigger accepted by
the shell into one event holding each enabled channel's window of ring words, optionally zero
suppressed. Each of the 16 channels has a waveform engine with two window buffers and a trigger
FIR. All channels copy the same window, so one copy controller walks the window and drives the
same ring address to every channel, and one readout assembles the events.

Everything that belongs to one channel sits together in the channel's part of the role: its
boundary registers for ``sample`` and ``ring_data``, its settings, its engine and FIR, and its
side of every register pair to the shared units. The copy controller, the readout and the
register block are shared. Each signal between a shared unit and a channel passes one
register in the shared unit and one in the channel, with no logic between them, so a channel's
logic reads only the channel's own flops and no path runs from a channel to the middle of the
device in one cycle. The register bus passes one more level, a register for each group of four
channels, so that no register drives more than four channels. In the full image the channels
sit in the left and right strips and the shared units in the middle, so these are the device's
long wires.

The role has two window slots, and each slot owns one buffer in every engine. A trigger takes
the next slot in turn. The copy controller copies the slot's window from the shell's rings into
the engines while the window closes, and the readout sends the complete slot as an event and
then returns it to the shell with ``buffer_free``. Events therefore leave in trigger order, and
a window never waits in the ring for the event path. It waits in its engine buffer instead.

Operation
^^^^^^^^^

Window copy
"""""""""""

For a trigger at sample index *n*, the window is samples *n* - *P* to *n* - *P* + *L* - 1.
*L*, *P* and the readout mask are taken when the role registers ``trigger_valid``, and *P* is
cut to *L* - 1 if it is larger. The copy controller reads one ring word per cycle. A sample is
read once the role has registered the strobe of the sample after it. Its address then reaches
the shell five cycles after the shell's rule first allows it, because it passes the copy
controller's register and the channel's. So the pre-trigger part is copied at two samples per
sample period, and the rest follows a few samples behind the ring writes. Ring data is taken
from the channel's own register on ``ring_data``, five cycles after the decision that issues
the address.

Slots are copied one at a time in trigger order. A second trigger that arrives while the first
window is still open waits until the first window has closed. It then catches up at one sample
per cycle.

Each ring word goes through its channel as follows:

1. It is marked when suppression is on and the code (bits 13:0) lies outside
   baseline - threshold to baseline + threshold. With suppression off every word is marked.
2. It waits in a 16-word delay line until *lead* further samples have been marked, because
   a sample is kept when a mark lies up to *lead* samples after it or *trail* samples
   before it. After the last sample the controller issues 15 flush steps so the window's tail
   can be decided.
3. It is written with its keep bit into the slot's buffer. Each channel has two EBRs of
   1K x 17, one for even and one for odd offsets, addressed by slot and offset / 2, so the
   readout gets two samples per cycle.
4. When a segment ends, its sample count is written over the dropped sample just before it.
   The counts of a segment that starts at offset 0 and of one that reaches the window end are
   kept in registers instead. The segment count is accumulated at the same time, and the
   segment's block length (one header word and its samples four to a word) is added to the
   channel's block length a cycle later, so that no cycle holds two carry chains. Both are
   complete several cycles before the copy controller reports the window done.

Event readout
"""""""""""""

When a slot is complete, the readout first sums the block lengths of the enabled channels
(23 cycles). It then writes the three header words, and for each enabled channel in ascending
order the channel word followed by its segments. It reads each buffer as pairs of samples and
follows the keep bits. A kept sample after a dropped one starts a segment, and its count is the
dropped word before it (or a register, at offset 0 and for a segment that reaches the window
end). Kept samples are packed four to a word, and a dropped sample after a kept one closes the
part-filled word. The channel is finished when its last segment has closed, so a suppressed
tail is not read. The words pass through a staging register and an eight-word queue to the
output register. ``event_last`` marks the last word of the event, and ``buffer_free`` pulses
in the cycle after that word has moved. At most one word moves every two cycles while samples
are read, so a full event takes 8,433 cycles (105 us).

The channel select and the buffer address reach the channels through a register on each side,
and the channel registers its fields and sample pairs before they are gathered in groups of
four. A channel's fields are therefore valid in the readout four cycles after it is selected,
and a pair six cycles after its address is issued. The readout starts a channel five cycles
after selecting it, because its test for a channel without segments is registered once more,
and keeps at most eight pairs in flight or queued. The pair queue shifts towards its head, so
the packer always reads the same register. The head pair's offset tests (odd sample inside the
window, tail segment, offset 0) are registered for the pair as it stands, for the next one and
for the first, and the step taken in the last cycle picks one of them, as for the scan's end
tests. The packer therefore sees no comparison, only registers.

Event flags are the trigger's flags, ``FLAG_UNSYNCED`` when ``timestamp_synced`` was low with
the trigger, and the channel flags when at least one channel is enabled. Every channel of one
event carries the same flags, because the channels share one window:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - ``FLAG_CLOCK_LOSS``
     - The window's first sample lies before ``restart_index``, or a capture fault made the
       role copy at least one zero word into it.
   * - ``FLAG_RING_OVERWRITE``
     - A ring word was read after the role had already seen the sample 4,088 samples newer.
       The eight samples short of the ring depth cover the shell's ring write, which may lead
       the boundary, the one-cycle-old index the compare uses and the two registers between
       the decision and the shell's read port.

Trigger FIR
"""""""""""

Each channel computes *f*\[*n*] = sum of *c*\ :sub:`j` *y*\[*n* - *j*] for *j* = 0 to 7 on the
registered ``sample``, with the even taps multiplied in the first cycle of a sample and the odd
taps in the second, on four multipliers. Each product passes two registers, because a
multiplier site can lie well away from the rest of its channel. To keep the latency, the sum of
the two halves has no register of its own and goes straight from its adder into the compare.
The compare limit is the threshold shifted left by the FIR shift and clamped to 36 bits.
Because floor(*f* / 2\ :sup:`s`) >= *T* holds exactly when *f* >= *T* 2\ :sup:`s`, the compare
needs no shifter. Each channel forms its own limit after a threshold or shift write, one left
shift per cycle from the sign-extended threshold, and a shift that leaves the 36-bit range
saturates to the largest or smallest value, which further shifts keep. The limit changes once,
when the last shift is done. For example, a threshold of -7 x 2\ :sup:`26` with a shift of 8
gives -2\ :sup:`35`, so the channel fires on every sample, where a wrapped shift would have
given +2\ :sup:`34` and never fired. The FIR history is cleared by reset, and the limit is kept
like the settings.

A rising edge of the compare at sample *n* asserts ``role_trigger`` for two cycles, starting in
the cycle in which the role's ``sample_strobe`` input carries sample *n* + 5. The FIR forms the
two-cycle pulse itself, so the boundary register only copies it. The stated
``trigger_latency`` is therefore 5 samples. The shell sees the pulse in its own input register
one cycle after its boundary register presented sample *n* + 5.

Rate
^^^^

A full event (16 channels of 1,024 samples, suppression off) is 3 + 16 x (1 + 1 + 256) =
4,131 words, or 33,048 bytes. One such event every 131 us is 252 MB/s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Readout, two samples per 80 MHz cycle
     - 320 MB/s peak, 314 MB/s measured over a full event (4,131 words in 8,433 cycles)
   * - Margin over 252 MB/s
     - 24%
   * - Window close after the trigger (*L* = 1,024, *P* = 256)
     - 768 samples, 19.2 us
   * - Longest ring lag of a copied sample
     - 2,070 samples, against 4,088 allowed (see below)

The ring holds a sample for 4,096 samples (102.4 us). A window is copied while it closes,
whatever the event path does, because the shell accepts a trigger only with a free slot. The
oldest sample a copy can reach is that of a second trigger queued behind a first one. The
first window closes at most 1,024 samples after its trigger and finishes 15 flush steps and
12 drain cycles later, about 1,040 samples. The second window reaches at most 1,023 samples
before its trigger, which is later than the first. Its first sample is then at most about
2,070 samples old, so no window sample is overwritten at any trigger rate. A slow event path
only leaves both slots full, and the shell then refuses triggers as dead time.

In the unit test, triggers every 131 us with the event FIFO drained in 4 us bursts at 500 MB/s
and 2 us stalls (about 330 MB/s on average, a 512-word FIFO) were all accepted, and no event
carried ``FLAG_RING_OVERWRITE``. With Poisson triggers at the same mean rate, 23 of 34 triggers
were accepted over 3.1 ms and the rest were refused as dead time, because two slots cannot
absorb a burst of Poisson triggers at 80% readout load. Every event was bit-exact on all 16
channels.

Registers
^^^^^^^^^

All registers are 32 bits wide. Unused bits and unmapped addresses read as zero, and writes to
them are ignored. Every request is acknowledged seven cycles after ``reg_req`` at the role's
port. The request passes the role's boundary registers and then a tree of bus registers: one
copy for the register block and one for each group of four channels, each feeding the bus
registers of its four channels. The group copy carries one select per channel, set when the
address lies in that channel's window, and only the 4-bit offset of the address. The register
block writes the global registers in the third cycle. Each channel decodes its select and the
offset into one select bit per register in the fourth cycle, writes the selected register in
the fifth and answers a read in the fifth, with zero from every channel that was not
addressed. The register block ORs the channel answers in four groups of four, then merges them
with the global answer.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x8000
     - ``WAVE_WINDOW``
     - [10:0]
     - 1024
     - Window length *L*. A write of 0 stores 1 and a write above 1,024 stores 1,024.
   * - 0x8001
     - ``WAVE_PRETRIGGER``
     - [9:0]
     - 256
     - Pre-trigger *P*. A write above 1,023 stores 1,023. The window uses min(*P*, *L* - 1).
   * - 0x8002
     - ``WAVE_MASK``
     - [15:0]
     - 0xFFFF
     - Channel readout mask.
   * - 0x8003
     - ``WAVE_STATUS``
     - [3:0]
     - 0
     - Read only. [0] ``role_busy``, [1] ``role_idle``, [2] capture fault seen since reset,
       [3] a trigger arrived with no free slot and was dropped.
   * - 0x8004
     - ``WAVE_EVENTS``
     - [31:0]
     - 0
     - Read only. Events sent since reset.
   * - 0x8100 + 16 *c*
     - ``WAVE_ZS_CONTROL``
     - [0], [11:8], [15:12]
     - 0
     - Suppression enable, lead (0 to 15), trail (0 to 15) of channel *c*.
   * - 0x8101 + 16 *c*
     - ``WAVE_ZS_BASELINE``
     - [13:0]
     - 0
     - Suppression baseline in ADC codes.
   * - 0x8102 + 16 *c*
     - ``WAVE_ZS_THRESHOLD``
     - [13:0]
     - 0
     - Suppression threshold in ADC codes.
   * - 0x8104 + 16 *c*
     - ``WAVE_FIR_CONTROL``
     - [0], [12:8]
     - 0
     - FIR enable and shift (0 to 31).
   * - 0x8105 + 16 *c*
     - ``WAVE_FIR_THRESHOLD``
     - [31:0]
     - 0
     - FIR threshold, signed.
   * - 0x8108 + 16 *c* + *j*
     - ``WAVE_FIR_COEFF``
     - [15:0]
     - 0
     - FIR coefficient *c*\ :sub:`j`, signed, *j* = 0 to 7.

Changes while windows are open:

* *L*, *P* and the mask are taken with each trigger, so a change applies from the next
  trigger on.
* The suppression settings of a channel are taken when the copy of a window starts, which for
  a trigger queued behind an open window is later than the trigger. Change them only while
  acquisition is stopped.
* A coefficient change applies from the next multiply. A change between the two halves of a
  sample mixes old and new taps for that one sample.
* A threshold or shift change reaches the compare within 38 cycles of the request (31 shifts
  after the write in the fifth cycle). Write them before setting the enable, or the old limit
  can give one false edge.

Reset
^^^^^

A processing-domain reset alone clears both slots, the copy controller, the readout and its
queue and the FIR histories. Each channel's logic takes its reset from a register of its own,
set with ``rst`` and released one edge after it, the same edge in every channel, so that the
reset does not fan out across the device from one net. No port sees a difference. The settings
registers and the FIR compare limits keep their values, so that acquisition resumes with them
after a clock-loss recovery, and take the listed reset values only when the device is
configured. The buffer EBRs keep their contents, but no slot refers to them. Windows and events in progress are lost with the reset,
and the shell's credit is reloaded from ``buffer_count`` at the same time. While ``rst`` is
asserted, ``reg_ack``, ``event_valid``, ``buffer_free`` and ``role_trigger`` stay low and a
``trigger_valid`` is not registered, so no port takes part in a transfer. A register request in
the first cycle after reset is served normally.

Capture fault
^^^^^^^^^^^^^

The role registers ``capture_fault`` and keeps it until reset. The fault that is held from a
processing reset until the samples are first aligned does not count: only a fault after the
first valid sample does. Let *F* be the index of the last
sample whose strobe the role registered while ``capture_fault`` was still low. From the cycle
after the fault is seen, samples from *F* on are no longer read. They are copied as zero words
at one per cycle, so every open window closes within about 1,100 cycles with its full length
and ``FLAG_CLOCK_LOSS``. Samples before *F* are still copied from the ring. Sample *F* itself
is replaced by zero too, because readability stops advancing at the fault and the word of *F*
would need the strobe after it.

A trigger that reaches the role after the fault (the shell refuses new ones within a few
cycles) still takes a slot and gives an event, copied by the same rule. Every complete window
is sent as an event, and ``role_idle`` is high once both slots are free and the last word has
left.

Requests that meet
^^^^^^^^^^^^^^^^^^

* Triggers and slots. A trigger that arrives while both slots are taken is dropped and sets
  ``WAVE_STATUS`` bit 3. The shell's credit prevents this, and ``role_busy`` (both slots taken)
  is a second guard. A slot is free again in the cycle ``buffer_free`` pulses.
* Event order. Events leave in trigger order, because slots are taken, copied and read in turn.
* Register bus. The shell forwards one request at a time, so no two requests meet here.
* Ring read port. The role is the only reader of the rings.

Boundary
^^^^^^^^

Every boundary input passes a role register before use and every output comes from a flop,
except ``event_ready``. It drives the load enable of the output register and the read side of
the output queue, because a registered ``ready`` cannot honour a same-cycle handshake without
losing or repeating a word. The constant outputs are ``buffer_count`` = 2,
``trigger_latency`` = 5 and ``role_id`` = ``ROLE_ID_WAVEFORM``. The role does not use
``sample_flags``, ``timestamp`` or ``timestamp_epoch``. ``role_idle`` falls in the second cycle
after ``trigger_valid``, so the shell must treat a trigger it has just sent as pending for two
cycles. All signals are in the processing domain, so the role has no clock crossing.

Verification
^^^^^^^^^^^^

``tb/unit/role_a/run`` lints the role with Verilator and builds a Verilator testbench linked to
the C++ reference model. A behavioural shell feeds the model's front ends, writes each ring word
when the next strobe is presented and reads it with the two-cycle latency, and takes triggers
against the free-buffer credit. Every event is compared word for word with the model's
``assemble_event`` and ``encode_event`` of the same window. The bench itself sets the window
contents and channel flags that depend on copy timing (zero words after a fault, and the
overwrite case), because the model leaves those to the engine. ``role_trigger`` is compared in
every cycle with the model's FIR, five samples later. The bench's ring gives the old word to a
read one cycle ahead of the shell's rule, and ``wave_channel`` stops the simulation if a count
write-back ever has to wait behind another. The same script runs a short four-state testbench
under Icarus, which checks that no control output is unknown after reset while one register
access and one event pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``reset_access``
     - Read in the first cycle after reset, read-back of every register, clamping, reset values
   * - ``full_events``
     - Default window on 16 channels, two triggers 25 ns apart, a window across the ring wrap
   * - ``pretrigger_edges``
     - *L* of 1, 2, 3, 37 and 64 with *P* = 0 and *L* - 1, *P* beyond *L*, an empty mask
   * - ``suppression``
     - 16 windows with marks on the first and last samples and just outside the window, all
       samples suppressed, one-sample segments, merging segments, random lead and trail
   * - ``fir``
     - Sub-threshold pulses firing the FIR on channels 6, 9 and 10, turned into triggers, and
       limits beyond 36 bits on channels 11 (must fire once, counted rather than compared,
       because the model takes the enable a few samples later) and 12 (must never fire)
   * - ``back_pressure``
     - ``event_ready`` high in 30% of cycles, suppression on half the channels
   * - ``capture_fault``
     - Fault 300 samples into two open windows, a trigger refused during the fault, windows
       before ``restart_index``, unsynchronized timestamp
   * - ``overwrite``
     - A trigger 5,000 samples old
   * - ``reset_in_traffic``
     - Reset during an event, access in the first cycle after it, a new event
   * - ``rate_periodic``, ``rate_poisson``
     - Full events at 7,630 per second with the event FIFO model described under Rate

Resources
^^^^^^^^^

The figures come from ``python3 flow/ooc.py dgtz_role --seed 1`` on commit 94f507e
(``synth_ecp5 -nowidelut``, then out-of-context placement and routing), with the device's
counts of placed cells.

.. list-table::
   :header-rows: 1

   * - Resource
     - Role
     - Per channel
     - Specification's estimate per channel
   * - Logic cells (``TRELLIS_COMB``)
     - 24,736
     - 1,546
     - 1,300
   * - EBR (``DP16KD``)
     - 32
     - 2
     - 2
   * - Multipliers (``MULT18X18D``)
     - 64
     - 4
     - 4
   * - Flip-flops
     - 28,789
     - 1,799
     -

The logic is 19% above the estimate. Keeping every channel's settings and interface registers
in the channel cost about 2,700 flip-flops and 380 placed logic cells (24,181 before) against
the shared register block it replaced. The timing work described below added 1,462
flip-flops, most of them the FIR's second product register, and 185 placed logic cells
(24,551 before). ``make synth-a`` gives the role 15,866 LUT4 and 3,418 CCU2C cells and 28,789
flip-flops, against 15,909, 3,324 and 27,327 before that work.

Timing
^^^^^^

The role is timed like every other unit with ``python3 flow/ooc.py dgtz_role``, which routes
with router2 on the static placer and takes the role's sources with ``--role`` (image B's role
with ``--role rtl/role_b``). The aim is 107 MHz, a third above the 80 MHz processing clock.
The placement is not constrained, so the placer spreads the role's 24,700 logic cells over much
of the die and the 16 channels land wherever their EBRs and multipliers pull them.

.. list-table:: Runs of ``flow/ooc.py dgtz_role``
   :header-rows: 1

   * - RTL
     - Seed
     - Fmax after routing
     - Critical path
   * - shared register block and FIR limit
     - 1
     - 93.9 MHz
     - register block: a channel's read offset through the channel read multiplexer, 9.4 ns of
       10.7 ns in routing
   * - shared register block and FIR limit
     - 2
     - 93.1 MHz
     - register block: another channel's read offset into the channel read multiplexer, 9.6 ns
       of 10.7 ns in routing
   * - shared register block and FIR limit
     - 3
     - 100.6 MHz
     - the shared FIR threshold into channel 8's comparison, 8.7 ns of 9.9 ns in routing
   * - per-channel settings and register pairs
     - 1
     - 106.9 MHz
     - channel 15's word count: ``ended_count`` through two carry chains into ``words_q``,
       7.5 ns of 9.4 ns in routing
   * - per-channel settings and register pairs
     - 2
     - 104.4 MHz
     - readout: the pair queue's head through the packer and the output word multiplexer
       into ``staged_word``, 8.3 ns of 9.6 ns in routing
   * - per-channel settings and register pairs
     - 3
     - 101.8 MHz
     - copy controller: its count of samples left into its own enable, 8.4 ns of 9.8 ns in
       routing
   * - group registers beside the channels (commit 8777ee2)
     - 1
     - 112.7 MHz
     - channel 9's write decode: the held address through six LUTs into ``write_select``,
       7.2 ns of 8.9 ns in routing
   * - group registers beside the channels (commit 8777ee2)
     - 2
     - 112.4 MHz
     - readout: ``length_q`` through the odd-sample compare and the packer into ``gather``,
       7.0 ns of 8.9 ns in routing
   * - group registers beside the channels (commit 8777ee2)
     - 3
     - 98.8 MHz
     - channel 8's FIR: a multiplier placed 44 columns from its operand and product
       registers, 6.7 ns of 10.1 ns in routing
   * - registered paths inside the units (commit 94f507e)
     - 1
     - 124.7 MHz
     - channel 0's FIR: the sum of both halves and the compare into the rising edge, 5.4 ns of
       8.0 ns in routing
   * - registered paths inside the units (commit 94f507e)
     - 2
     - 112.0 MHz
     - readout: a register of the scan's end test through ``pairs_pop`` into the pair queue's
       load enables, 7.6 ns of 8.9 ns in routing
   * - registered paths inside the units (commit 94f507e)
     - 3
     - 117.7 MHz
     - readout: the staged count through the queue's write select into a queue entry, 7.6 ns
       of 8.5 ns in routing

The worst paths of the shared design all ran from one register or one shifter to all 16
channels, so we moved everything a channel uses into the channel and put a register on each
side of every wire between a channel and a shared unit, as described above. The first runs of
that structure showed two more faults. Synthesis had merged the 16 settings bus copies, which
then lacked the keep attribute, and shared their decode across channels (a path from channel
15's bus register through channel 2's decode to channel 12's coefficient enable). In the
readout, a state bit reached the packer through a 5.3 ns route, so the packer and word
multiplexer now decode the state from flags of their own. The last round added the register
bus tree, after one write data register had needed a 10.2 ns route to reach a far channel,
registered each channel's write decode, and made the pair queue shift towards a fixed head.

That structure still missed 107 MHz by up to 5%. Once the group registers sat beside their
channels, the worst paths lay inside single units, a few LUTs deep or two carry chains, with
three quarters of their delay in routing because the unconstrained placer spreads a channel
over 25 columns or more and can put a multiplier 44 columns away. We registered each of them
without moving a latency at the role's ports:

* Each FIR product passes a second register, so a far multiplier sits between two flops. The
  sum of the two halves lost its register instead, and the even half is now held one cycle
  later, so a trigger still leaves at the same cycle.
* A segment's block length is registered and added to the channel's word count a cycle after
  the segment ends.
* The copy controller keeps the ends of its count of samples left as flags, so the decision to
  issue a step does not wait on a zero test of the count it enables.
* Each group bus register carries a select per channel, so a channel decodes only the offset.
* The readout registers the head pair's offset tests ahead, like its end tests, and counts the
  header words on their own, so no comparison and no word count sits behind the packer.

The role now meets 107 MHz on seeds 1 to 3 with at least 0.4 ns of slack. Forming the packer's
words after the staging register was tried as well and dropped, because the word selects then
loaded every entry of the output queue. Every run of this round is listed in the run record
"Units timed alone", section "Image A role".

In its floorplan the role did better on commit 24c1e42. With channels 0 to 7 constrained to
the left region of the image's floorplan, channels 8 to 15 to the right region and the copy
controller and readout to the middle region, the same command reached 120.3 and 116.9 MHz on
seeds 1 and 2. Those constraints were applied by a pre-place script outside the flow, so these
figures are not ``flow/ooc.py`` results, and they were not taken again on the present RTL.
