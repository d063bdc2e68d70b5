ADC capture and sample alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each octal ADC sends eight 560 Mb/s lanes, a 280 MHz bit clock (DCO) and a 40 MHz
frame clock (FCO). The board brings exactly these 20 pairs to the FPGA and fans none of
them out. ADC L's frame clock goes to the processing PLL's dedicated input and nowhere
else, because nextpnr packs a ``DELAYF`` or ``IDDRX2F`` only on a pad net with no other
load. One ``adc_capture`` per ADC deserializes its lanes in the I/O cells and hands out
one 14-bit code per lane per frame in its own 140 MHz capture domain. Both captures find
the frame boundary on the data lanes' training pattern. ADC R also captures its frame
clock as a ninth lane (``FRAME_LANES`` = 1), which it uses for drift tracking and as an
extra frame lock check, but neither ADC's alignment or slip detection depends on it.
``sample_align`` then moves the frames of both ADCs into the processing domain so that
the sixteen channels of one sampling instant carry one ``sample_index``, with the same
delay from the sampling instant to ``sample_strobe`` after every power-up and relock.
It also counts each capture clock against ``proc_clk``, so a bit clock that loses cycles
raises ``capture_fault`` before any sample it disturbed reaches the role.

Lane capture
^^^^^^^^^^^^

The DCO pad drives an ``ECLKSYNCB`` whose output is the 280 MHz edge clock of the
bank. A ``CLKDIVF`` (``DIV "2.0"``) divides it into the capture clock, which is the
``capture_clk`` port. Every data lane, and ADC R's frame lane, passes through a ``DELAYF`` in
``USER_DEFINED`` mode with dynamic control, then an ``IDDRX2F`` that gives four bits
per capture clock cycle. We read the ``IDDRX2F`` receive timing diagram of the ECP5
high-speed I/O interface guide as Q0 holding the earliest bit and Q3 the latest, and the
gearbox relies on that order. The divider starts on either edge-clock edge, so the
word boundary is arbitrary. The gearbox finds the frame boundary itself, so neither
``ALIGNWD`` input is used.

Each lane keeps an 18-bit history of its bits. A gearbox counter runs over seven capture
cycles, which is 28 bits or two frames, so cycle *g* of the gearbox holds bits 4\ *g*
to 4\ *g*\ +3. Frame alignment gives the bit at which a frame starts (``bit_offset``,
0 to 13, and the second frame of the gearbox cycle starts 14 bits later). A frame is taken
one cycle after the cycle that holds its last bit, so ``frame_valid`` comes two times in
seven cycles, three and four cycles apart in turn. Lane 0 is the reference:
``bit_offset`` is its word position, and every other lane has its own offset of up to
four bits either way from it, found in training.

The frames are not cut from the histories directly. Each lane also shifts its bits into
a 17-bit deskewed history, taking every new 4-bit group from a point that its offset
fixes, so all lanes' frames sit at the same place there. The new bits come straight from
the gearing, so the deskewed history is not a cycle behind. A single 2-bit select, which
follows from ``bit_offset`` and which of the two frames is due, then picks one of four
positions for every lane. It is worked out two cycles ahead and copied into a register of
each lane, because one register driving every lane's frame bits was ADC R's longest route
in the full device. A lane whose word starts 2 bits after lane 0's, for example,
takes its groups 2 bits nearer to the newest bit than lane 0 does.

Training
""""""""

A rising ``align_request`` starts training. The sweep always starts from tap 0, and the
stored taps in ``CAP_LANE_DELAY`` only rank the eyes that the sweep finds.

1. All delay lines (eight on ADC L, nine on ADC R) are loaded to tap 0 and stepped
   through all 128 taps together. At each tap, after the taps have settled for
   ``SETTLE_CYCLES``, a lane is good if every 4-bit word over ``EYE_CYCLES`` equals the
   four bits taken 14 bits earlier. The frame lane and the sync pattern (``0x3F80``) both
   repeat every 14 bits, so the two agree everywhere except near bit transitions, where
   jitter makes the samples disagree.
2. The good taps form runs, and a run narrower than eight taps is ignored. For each lane
   we keep the best run. A run cut off by either end of the delay line loses to a
   complete one. Of two complete runs the one nearer to the stored tap wins (distance 0
   when the stored tap lies inside the run), and of two cut runs the wider one wins. On a
   tie the run found first, at the lower taps, is kept. The lane is set to the centre of
   its best run. The bookkeeping takes one lane at a time in five cycles (pick the lane
   within its group of four, pick the group, measure, decide, write back), so no
   comparison feeds a register enable in the same cycle and no cursor reaches every
   lane's state in one cycle. The write-back is enabled by a flop set in the decide cycle,
   not by the sequencer's state decode, which reached every lane's records.
3. Lane 0 is kept within one bit period in the middle of the delay line, taps 28 to 98
   (71 taps of the assumed 25 ps make a bit). A centre above 98 is moved down by 71 taps
   to the same point of the previous bit, and one below 28 up by 71. Its tap therefore
   adds 0.4 to 1.4 bits to the frame arrival that ``sample_align`` measures, the same
   range on both ADCs, and leaves at least 28 taps for drift tracking either way.
4. Every data lane, still carrying the sync word ``0x3F80``, and ADC R's frame lane are
   searched for the word ``11111110000000``. A lane's word position counts once it has
   been seen eight times at one position. Lane 0's position is ``bit_offset``. Every
   other lane's offset from it, ADC R's frame lane included, must be within four bits
   (see Word offsets below).
   One search serves all lanes, lane 0 first. It copies the selected lane's bits into
   a history of its own, waits seven cycles for that history to fill, and moves on to
   the next lane once the word is found. Each lane's offset is taken and checked as its
   word is found.

A tap mover steps every delay line one tap per two cycles towards its target, raising
``MOVE`` in one cycle and counting the tap in the next. Each lane compares its tap with
its target into a flop of its own, and the mover reads these flags a cycle late, with a
target written in the last cycle counting as a difference. A stale flag can therefore
only add one idle move cycle at the end of a move, and ``MOVE`` rises only in a cycle that
starts a move, so a delay line and its tap count always agree.

The whole sweep takes 128 x about 95 capture cycles, about 87 us with the default
parameters on ADC R and a little less on ADC L. The word search then takes about 42 cycles per lane (seven to fill, and nine
sightings of a word that comes every 3.5 cycles), about 2.7 us for ADC R's nine lanes.
A new rising ``align_request`` restarts training at once, from tap 0 again.

Word offsets
""""""""""""

The offset that the word search measures is not the lane's skew alone. A lane's eyes repeat
every bit period, or 71.4 taps, and a lane that sits one eye further up its delay line sees
every bit one bit period later. The measured offset is therefore the lane's skew against lane 0
plus the difference of the two lanes' taps in bits. Both lanes sample near the centres of
their eyes, so the sum is a whole number of bits. Each lane takes the eye nearest its own
stored tap and lane 0 is then moved into taps 28 to 98, so the taps of two lanes are not
related. A complete eye at least eight taps wide has its centre within taps 4 to 122, which
is at most 94 taps (1.32 bits) from lane 0's range. A lane within the assumed skew of 5.4 ns
(3.02 bits) thus measures at most 4.34 bits, which as a whole number is 4. Even two taps at
opposite ends of the line (127 taps, 1.78 bits) stay below 5. The deskew takes offsets from
-4 to +4 bits, so every lane within the assumed skew is aligned whatever the bit clock phase
and the stored taps.

For example, take stored taps of 0 and eyes about 20 taps wide. Lane 0 finds its first eye
centred at tap 17 and is moved up to 88, and a lane 2.95 bits ahead of lane 0 stays in its
own first eye at tap 13. That lane measures -2.95 - (88 - 13) / 71.4 = -4 bits. A lane 2.9
bits behind lane 0 at tap 31, with a stored tap of 127, takes its second eye at tap 109 and
measures 2.9 + 78 / 71.4 = +4 bits.

Drift tracking
""""""""""""""

Once aligned, ADC R's frame lane is not needed for the gearbox, so we use it as a phase
detector while the data lanes carry samples. After ``TRACK_INTERVAL`` cycles at the
centre, the frame lane is moved a probe depth *d* below its centre and checked over 16
frames, then the same distance above. *d* is a quarter of the frame lane's eye width, at
least 4 taps. If only the lower probe fails, the eye has moved up, and the frame lane
centre and every data lane move up one tap. If only the upper probe fails they move down
one tap. A move can go up only when the lower probe failed, so the direction is known after
the first probe, and the moved taps are worked out while the second probe decides whether
the move happens. One tap at the eye centre does not disturb the samples. Between probes
the frame word is checked at the centre tap, and four consecutive misses mean the frame
lock is lost.

A correction that takes any lane, or the frame lane's centre, to the last tap at either
end of its delay line (0 or 127), or would take it past, sets ``CAP_STATUS[16]``, drops
``aligned`` and raises ``align_error``. The
processing domain sees ``aligned`` fall and raises ``capture_fault``, and the full
recovery (reset, training from the stored taps, alignment) follows. Training picks a
complete eye, so the lane comes back near the middle of the line. In the unit testbench
(``run``, seed 1) a drift of 6 ps/us from stored taps of 127 reaches the end after 239 us.

This follows drift of the bit clock against the lanes (the ADC's output delays over
temperature) by at most one tap per round. A round is the interval plus two probes. The
first probe moves the tap for 2\ *d* cycles and the second for 4\ *d*, and each then
needs about 17 cycles of settling and 56 cycles for its 16 frames, so a round takes
about 4,240 + 6\ *d* capture cycles. With the default interval of 4,096 and *d* from 4
to 17 taps that is 30.5 to 31.0 us, so tracking follows at most one 25 ps tap per
30.5 us, or 0.82 ps/us. The interface specification assumes at most 0.8 ps/us of eye
drift against DCO, which is within this rate. Faster drift is followed only as far as
the eye margin at the centre allows, and then costs frame lock.

Nothing tracks ADC L after training. Its lanes carry samples, which have no known
pattern, and its frame clock reaches only the PLL, so no lane can show where its eye has
moved. Each lane stays at the centre found in training, and the eye's drift must stay
below half the narrowest eye (``CAP_LANE_STATUS[14:8]``, in taps) until the next training.
Any capture fault trains again, and the host can retrain at any time with a capture
reset. We assume ADC L's drift is of the same order as ADC R's corrections
(``CAP_ERRORS[31:16]``), which the host can watch, but nothing in the design relies on it.

The drift term of the pairing budget below is a different quantity, the movement of the
sampling instants against ``proc_clk``. Tracking neither follows nor adds to it, because
moving a tap shifts the sampling point within a bit and leaves ``frame_valid`` and
``bit_offset`` where they are.

Status and sequence with the control unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``aligned`` is high from the end of training until the capture domain is reset, a new
``align_request`` rises, or, on ADC R, the frame lock is lost or tracking reaches a delay
line end. ``align_error`` is high when training failed (no eye on a lane, no sync word
within ``SYNC_TIMEOUT`` cycles, or a lane's word more than four bits from lane 0's) or when
ADC R lost its frame lock or reached a delay line end. It clears with the next
``align_request`` or a capture-domain reset. Both are capture-domain
levels that the control unit synchronizes.

The control unit's reset sequencer trains the ADCs as follows, both at once after a hold
and one alone after a host reset of its capture domain.

1. Hold the capture domain. After a hold of every domain the sequencer waits until
   both capture clocks have been present and the processing PLL locked for 1 ms, and
   after a host reset it holds the one domain for 64 cycles. It then releases the domain
   and waits until its reset and its register bridge are clear.
2. Over SPI, write register ``0x0D`` = ``0x02`` (sync pattern), ADC L first.
3. Raise ``align_request`` and wait for ``aligned``. An ``align_error``, or no
   ``aligned`` within 10 ms (9 to 10 ms, counted in millisecond ticks), sets the
   control unit's training-failed flag and restarts the whole sequence from the hold of
   every domain.
4. Write ``0x0D`` = ``0x00`` (normal data), then release the processing domain if it
   was held.

``align_request`` stays high after training and falls only when the sequencer holds
the domain again, so the capture never sees a second rising edge without a reset in
between. The data lanes carry the sync pattern for the whole of training, which is what
the capture needs: the eye sweep works on it because it repeats every 14 bits, and the
word search looks for the sync word itself. The pattern has to be in place before
``align_request`` rises and must stay until ``aligned``, as the sequencer keeps it. A
frame lock loss or a delay line end after training raises ``align_error`` and drops
``aligned``, which the processing domain sees as a capture fault, and the recovery that
follows trains again from the hold. ``sample_align`` needs no further step, because it measures and loads the
frame counts by itself once both captures are aligned.

Capture registers
^^^^^^^^^^^^^^^^^

Offsets from ``REG_CAPL_BASE`` or ``REG_CAPR_BASE``. An unmapped address, or a write
to a read-only register, is acknowledged with ``reg_err``. Every request gets exactly
one ``reg_ack``, three cycles after ``reg_req``. The first cycle registers the decode of
the address, which the register bridge holds until the answer, as one flag per case and
a copy of the lane index. The second cycle picks the addressed lane's values in each group
of four lanes by that copy, next to those lanes, and the third picks the group and reads.
A lane register therefore shows its value one cycle before the acknowledge.

=================== ====== ===========================================================
Offset              Access Contents
=================== ====== ===========================================================
``0x00`` + lane     RW     [6:0] stored tap of lane 0 to 7, lane 8 is ADC R's frame
                           lane. Kept through a capture-domain reset, 0 at
                           configuration.
``0x10`` + lane     RO     [6:0] current tap, [14:8] width of the chosen eye in taps,
                           [19:16] word position, [24] delay line at its end (CFLAG),
                           [25] eye found, [26] word found.
``0x20`` CONTROL    RW     [0] drift tracking enable, 1 after reset on both ADCs.
                           Only ADC R, which has a frame lane, tracks.
``0x21`` STATUS     RO     [0] aligned, [1] align_error, [7:4] sequencer state,
                           [12:8] ``bit_offset``, [16] tracking reached a delay line
                           end, [17] no eye, [18] sync word time-out, [19] word
                           offset over four bits, [20] frame lock lost, [30] frame
                           lane present, [31] side (1 = R).
``0x22`` ERRORS     RO     [15:0] frame word misses at the centre tap, [31:16] drift
                           corrections. Cleared by a capture-domain reset.
=================== ====== ===========================================================

Training copies nothing into ``CAP_LANE_DELAY``. The host copies the found taps from
``CAP_LANE_STATUS`` into its stored calibration when it wants to. A write to
``CAP_LANE_DELAY`` during a sweep applies to the runs that close after it, so the
calibration should be written before ``align_request`` rises. A write to
``CAP_CONTROL`` during a probe takes effect at the next probe.

Sample alignment
^^^^^^^^^^^^^^^^

Time base
"""""""""

The processing PLL keeps ``proc_clk`` (80 MHz) and ``phase_clk`` (40 MHz) at a fixed
phase to ADC L's frame clock. A flop toggled by ``phase_clk`` is synchronized into the
processing domain, and the cycle in which it changes sets the strobe phase, so
``sample_strobe`` has the same phase to ADC L's sampling instants after every lock.
This needs the ``phase_clk`` edge half a processing cycle away from the ``proc_clk``
edges, as the clock and reset unit sets it (CLKOS leads CLKOP by four VCO periods).
A cycle counter over eight processing cycles (100 ns, 56 bit periods) dates
everything below, and strobes fall on its even cycles.

Vernier measurement
"""""""""""""""""""

The capture clock (140 MHz) and ``proc_clk`` (80 MHz) are in the ratio 7:4. Four
processing edges fall at four phases of the capture period, one bit period (1.79 ns)
apart. Sampled each processing cycle, ``clock_toggle`` changes in exactly one of every
four intervals, the one whose first sample came less than a bit period after a capture
edge. Two samples later the processing edge sits 2 to 3 bit periods after a capture
edge, clear of both neighbours, and there we read a 14-state Johnson counter that the
capture half of ``sample_align`` runs on its capture clock. State 0 of that counter is
the ``frame_valid`` cycle of every fourth frame (the one after a 3-cycle gap), so its
state dates that frame's ``frame_valid`` edge modulo 56 bit periods. Subtracting the
last-bit position that ``bit_offset`` gives (its parity, for that frame) dates the end
of the frame at the pins. Eight measurements that agree to one bit are required.

Pairing
"""""""

Both ADCs share the ADC pipeline of 16 frames (assumed), so frames of one sampling
instant arrive within the board skew of each other. ADC L's arrival, in bit periods
after a strobe modulo 14, is fixed by the PLL. It must lie within
``ARRIVAL_TOLERANCE`` (4) of ``LEFT_ARRIVAL`` (7 by default, which suits the
testbench's PLL phase, and to be set from ``PROC_ALIGN[11:8]`` at bring-up), and each L frame is given the strobe nearest its
arrival minus ``LEFT_ARRIVAL``. An R frame is paired with the L frame whose measured
arrival is nearest, so the decision boundary sits 7 bit periods (12.5 ns) either side
of ADC L's measured arrival. An R offset above ``SKEW_LIMIT`` (5 bit periods) is an
alignment fault.

The processing domain loads each capture half's 8-bit frame count with a level
handshake: ``load_count`` is set, one cycle later the request toggles, and the capture
half loads the count at the next state-0 frame in which the synchronized request
differs from its acknowledge, then copies the request into the acknowledge. The request
is launched on the strobe from which that state-0 frame is 16 to 29 bit periods away,
so it can neither be missed nor caught a frame early. The loaded count is the index of
the strobe that will read the frame, ``READ_DELAY`` strobes after its paired strobe.
Each frame is written into slot ``count[3:0]`` of a 16-slot LUT RAM with its count and
its arrival stamp (below), and the count goes on by one per frame. The slot, the word and
the write enable pass through one register stage, so the RAM is written a capture cycle
(7.14 ns) after ``frame_valid``, and the Gray count of written frames moves in that same
cycle. The RAM sits with its processing-side readers, and without the stage the count
logic's route to its write address set ADC L's capture clock in the full device.

Read point
""""""""""

At every strobe both FIFOs are read at slot ``sample_index[3:0]``. A read is good when
both stored counts equal ``sample_index[7:0]`` and both synchronized Gray write
pointers show the frame written and not yet overwritten. ``READ_DELAY`` is 5 strobes.
In the power-up sweep (12 power-ups, skew up to 5 ns) a read delay of 2 strobes failed
and 3 passed. That sweep ran before the write stage. The stage writes every slot and moves
its pointer 7.14 ns later, so the shortest read delay that works now lies below 3 strobes
plus 7.14 ns (82.1 ns), and 5 strobes (125 ns) leave at least 42.9 ns, against 50 ns
before, for drift after lock and for routing of the asynchronous read. The slot read is
about 13 frames clear of the slot being written, and the stage brings the next write into
it 7.14 ns nearer, less than a third of a frame. All decisions are in whole strobes from a
strobe phase fixed by ``phase_clk``, so a retry lands on the same read point and never
half a sample away.

``capture_fault`` is high from reset until the first good read, whose index is
``restart_index``. It rises again, and stays until the processing domain is reset, at
the first read that finds no frame, a count mismatch or a late frame, when either
capture loses ``aligned``, on a Johnson marker slip, on a strobe phase slip, when either
capture clock stalls, and when either capture clock's cycle count breaks its step. A
fault found by a read is raised with the strobe of that read, so the sample it rejects
already carries ``capture_fault``. The table under Fault sources lists them all.

Arrival check
"""""""""""""

A capture clock that stops and restarts on its old phase, as the ADC's clock does when
the crate's clock distribution drops it for a moment, leaves the counts agreeing with
each other. When the stop lasts a whole number of gearbox cycles (7 capture cycles, 50
ns), ADC R's frame lane also looks intact. The frame in progress is then written after the
restart with bits from before the stop joined to bits from after it, and every later
frame carries a count two lower than its sampling instant. All of them are written 50 ns
late, yet still in time for their reads. To reject them we date every frame. The
processing domain runs a 5-bit count of its cycles, sends it Gray-coded to both capture
halves, and each frame is stored with the value its capture half saw when it wrote the
frame. At a read the age of the frame (the processing count minus its stamp) is taken.
The age of the first good read after alignment becomes the reference, and a later read
whose age is more than one cycle away from it is a late-frame fault. In normal operation
the age takes at most two neighbouring values, because the 3/4 frame spacing spreads the
writes over 3.6 ns of the 12.5 ns cycle. A 50 ns delay makes a frame 4 cycles younger.
Any delay of 3 cycles (37.5 ns) or more is caught, and a delay of 1 or 2 cycles only
when the reference sits at the far end of the window.

The stall detector stays as a second check. A stall is six processing cycles without a
change of the sampled ``clock_toggle`` (normally at most four). In the unit testbench
it caught 100 ns stops during the stop itself. For a 50 ns stop the sampled toggle can
keep changing often enough that the detector fires a strobe after the read of the frame
in progress, or not at all.

Here is one unit testbench run without the arrival check. A 50 ns stop that starts
17.2 ns into an ADC L frame holds back the frame with count 74, which is written 50 ns
after its due time with the top bits of one sample and the low bits of the sample two
later. It is read 51 ns after that write. The stall detector reaches six quiet cycles in
the cycle of that read, so the fault came with sample 75 and sample 74 went out as good.
With the check, the frame with count 73 on ADC R, also written after the restart, is
already 4 cycles young and raises the fault with sample 73.

The check adds no latency, because the stamp is read with the frame and compared in
the same cycle as the count. A stop of one capture cycle delays the frames by less than
its tolerance, so it is not caught here. The cycle count below catches it.

Capture clock count
"""""""""""""""""""

A bit clock that loses a few cycles while the frame clock and the lanes keep running
leaves every frame check above intact. ``CLKDIVF`` keeps dividing, so frames still come
every 25 ns, the counts still agree, and the vernier's phase repeats every capture
period. Two lost cycles (7.14 ns) rotate the words of that ADC by four bits with no other
sign. We therefore count capture clock cycles against ``proc_clk``.

Each capture half (``frame_slots``) runs a free 5-bit Gray count of its capture cycles.
``slip_check`` samples it on both edges of ``proc_clk``, through two rising-edge flops
for the rising samples and two falling-edge flops and one rising-edge flop for the
falling ones. Four processing cycles (50 ns) hold exactly seven capture cycles, so every
sample should be seven counts ahead of the sample of the same edge four cycles earlier.
``slip_check`` adds these eight steps (the last four cycles, both edges) and raises
``slip`` when the sum is not 56 give or take one. ``sample_align`` turns ``slip`` into
``capture_fault`` in the next cycle, in every state but waiting for the captures, and
``PROC_ALIGN[29:28]`` shows which ADC it was.

The tolerance of one follows from the edge positions. Measured in bit periods after the
last capture edge, the eight edges of four processing cycles sit at 0, 3.5, 3, 2.5, 2,
1.5, 1 and 0.5 plus one common offset, so they are half a bit apart. A sample that lands
on a capture edge reads the old or the new count. At most one of the eight can do so at a
time, because the synchronizer's window is far shorter than half a bit, so the sum moves
by at most one. ADC L's capture clock is locked to ``proc_clk`` and a board can put one of
its edges on a sampling edge for good, which a check on one edge alone would turn into
random false faults. The sum needs no choice of edge. ADC R drifts by far less than half
a bit in 50 ns, so the same rule holds for it.

A loss of *n* bit-clock cycles delays the capture clock by *n* half periods (two bits
each). For *n* = 1 the four edges that sat less than two bits after a capture edge lose
one count each and the other four keep theirs, so the sum drops by 4, give or take one
for a sample on an edge. The step at any single edge may stay at seven, which is why a
phase reading or one chosen edge can miss it. Every larger loss drops the sum by 4\ *n*.

============================= =============================== ===========================
Disturbance                   Change of the eight-step sum    Caught by
============================= =============================== ===========================
1 bit-clock cycle lost        -4, give or take 1              cycle count
2 bit-clock cycles lost       -8 (phase repeats)              cycle count
4 bit-clock cycles lost       -16                             cycle count
6 bit-clock cycles lost       -24                             cycle count
7 ns dropout of the ADC       -4 or -8 (1 or 2 cycles lost)   cycle count
50 ns or longer stop          -28 or more                     cycle count, arrival check,
                                                              stall, missing frame
============================= =============================== ===========================

All eight edges are sampled within 50 ns after the first lost bit-clock edge, and a
falling-edge sample reaches ``capture_fault`` 4.5 processing cycles (56.25 ns) after it
is taken: two falling-edge flops, one rising-edge flop, the step sum, ``slip`` and
``capture_fault``. The worst detection latency is therefore 50 + 56.25, about 107 ns
from the first lost edge, with about 1 ns more for the Gray count's own clock-to-output
and routing. In the unit testbench (``run``, seed 1) the slip case measured 58 to 92 ns
over 40 losses (1, 2, 4 and 6 cycles and 7 ns dropouts, on each ADC alone, at four points of
a frame).

Every disturbed sample flagged
""""""""""""""""""""""""""""""

The role flags every window and hit that is open while ``capture_fault`` is high, and
``restart_index`` marks the first good sample after the recovery. A sample disturbed by
a slip must therefore never leave ``sample_align`` with ``capture_fault`` low. The first
disturbed frame is the one whose bits straddle the first lost edge, so its last bit
reaches the pins no earlier than that edge. Its read strobe follows that last bit by the
read delay *X*. In the unit testbench ADC L's frames are read 148.5 ns after their last
bit (573.5 ns from the sampling instant less 425 ns of pipeline and frame) with ADC L's
arrival one bit behind ``LEFT_ARRIVAL``. The read point is fixed in strobes from
``LEFT_ARRIVAL``, so *X* shrinks by one bit period for every bit that a frame arrives
later. ADC L may arrive up to 4 bits behind ``LEFT_ARRIVAL`` and ADC R up to
``SKEW_LIMIT`` (5) bits behind ADC L, so

   *X* >= 148.5 + 1.79 - 4 x 1.79 - 5 x 1.79 = 134.2 ns

against a detection latency of at most 107 ns. The bound holds with 27 ns to spare, so
``READ_DELAY`` stays at 5 and ``restart_index`` keeps its meaning. The slot write stage
leaves *X* and the detection latency as they are, because the read point is counted in
strobes and the cycle count does not pass through the slots. The slip case checks
it directly: the ADC models send test pattern 3 (a ramp), and every strobe taken with
``capture_fault`` low must continue the ramp on all 16 channels. A read delay of 3 strobes
(50 ns less) would leave about 84 ns, below the bound.

Fault sources
"""""""""""""

======================================== ====================== ==============================
Source                                   Where                  Shown in
======================================== ====================== ==============================
training failed, frame lock lost (R),    capture, drops         ``CAP_STATUS``,
delay line end (R)                       ``aligned``            ``PROC_ALIGN[7]``
capture clock cycle count off its step   ``slip_check``         ``PROC_ALIGN[29:28]``
read finds no frame                      read check             ``PROC_ALIGN[5]``
frame count mismatch                     read check             ``PROC_ALIGN[6]``
frame arrived late                       arrival check          ``PROC_ALIGN[23]``
capture clock stalled                    stall detector         ``PROC_ALIGN[22]``
arrival out of tolerance, skew over      alignment              ``PROC_ALIGN[7]``
the limit, marker slip, strobe phase
slip
======================================== ====================== ==============================

``PROC_ALIGN`` (``align_status``)
"""""""""""""""""""""""""""""""""

======= ================================================================================
Bits    Contents
======= ================================================================================
[3:0]   state: 0 wait for captures, 1 measure, 2 evaluate, 3 to 6 load counts,
        7 first read, 8 run, 9 fault
[4]     samples aligned
[5]     fault: read found no frame
[6]     fault: frame count mismatch
[7]     fault: arrival out of tolerance, skew over the limit, capture alignment lost,
        marker slip or strobe phase slip
[11:8]  ADC L arrival, bit periods after a strobe, modulo 14
[15:12] ADC R arrival, likewise
[21:16] ADC R minus ADC L arrival, signed bit periods
[22]    fault: capture clock stall
[23]    fault: a frame arrived late
[27:24] ``READ_DELAY``
[29:28] fault: capture clock cycle count of ADC L (28) or ADC R (29)
======= ================================================================================

Error budget of the pairing decision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The decision fails if ADC R's measured arrival relative to ADC L's moves more than
12.5 ns (half a sample) from the truth. One bit period is 1.79 ns.

==================================================== ===================
Term                                                 Contribution
==================================================== ===================
Board skew between the sampling instants (assumed)    +-5.00 ns
Vernier step, each ADC 0 to +1 bit, difference        +-1.79 ns
Synchronizer resolution, each ADC 0.2 ns (assumed)    +-0.40 ns
Bit quantization: lane 0 tap 0.4 to 1.4 bits, each   +-1.79 ns
Drift and PLL static phase error (assumed)            +-0.50 ns
Total, one side                                       9.48 ns
==================================================== ===================

The uncertain window is 2 x 9.48 = 18.96 ns of the 25 ns sample period, which leaves
6.04 ns, above the 5 ns required. The slot write stage does not enter this budget. It
delays the slot write and the Gray count by one capture cycle on both ADCs alike, while
the vernier reads the Johnson marker, whose state 0 is still the ``frame_valid`` cycle,
and the loaded count is taken at the same frame. No term above moves, and the read
margin under Read point carries the 7.14 ns. The vernier term covers the case where a
sample lands on a capture edge. The changed interval then moves by one sample, the read sample moves
to the other end of its 2 to 3 bit window, and the estimate still errs by at most one
bit. ADC L's own decision against ``LEFT_ARRIVAL`` carries the same per-ADC terms, 3.8
ns at most, inside the 7.1 ns tolerance.

Latency
"""""""

With ``READ_DELAY`` = 5 and the testbench's PLL phase, the processing clock edge that
takes a sample's ``sample_strobe`` comes 573.5 ns, or 46 processing cycles (45.9
rounded up), after ADC L's sampling instant of that sample. Of this, 17 frames (425 ns)
are the ADC's pipeline and its frame. The number is the same after every power-up,
relock and retrain in the tests below. On the board it follows the PLL phase, which
``LEFT_ARRIVAL`` is set against.

Resets
^^^^^^

A capture-domain reset stops the sequencer, clears ``aligned``, ``align_error``, the
error counters and the capture half of ``sample_align`` (frame count, marker, load
acknowledge), and holds ``frame_valid`` and ``reg_ack`` low. The capture half of
``sample_align`` takes the reset through a flop of its own, which is set at once and
released one capture cycle after the reset, to keep the reset's wide net off its
timing. It keeps
``CAP_LANE_DELAY``, and the delay lines keep their taps until the next training loads
them. The processing side sees ``aligned`` fall and latches ``capture_fault``.

A processing-domain reset stops the strobes, clears ``sample_index``, the alignment and
the reference age of the arrival check, and sets ``capture_fault``. The arrival stamp
stays at zero while the domain is in reset, and the reference is taken again at the
first good read after the next alignment. The capture halves keep running. Because the
capture half copies the synchronized request into its acknowledge instead of toggling
it, a request left over from either side's reset is absorbed by one extra load before
the processing side starts measuring, which it does only once its request equals the
acknowledge.

Clock crossings
^^^^^^^^^^^^^^^

================================= ======================== ==============================
From, to                          Signals                  Mechanism
================================= ======================== ==============================
sys to capture                    ``align_request``        ``sync_bit``, rising edge
capture to processing             ``clock_toggle``,        ``sync_bit``, the Johnson code
                                  Johnson marker           changes one bit per cycle
capture to processing             write count              Gray code, ``sync_bit``
capture to processing             acknowledge, aligned,    ``sync_bit``, the parity is
                                  marked, parity, slip     static before it is used
processing to capture             load request             ``sync_bit``, level handshake
processing to capture             ``load_count``           held from a processing cycle
                                                           before the request until the
                                                           acknowledge, copied into
                                                           capture flops every cycle
capture to processing             capture cycle count      Gray code, ``sync_bit`` on the
                                                           rising edge and two falling-
                                                           edge flops
processing to capture             arrival stamp            Gray code, ``sync_bit``
capture to processing             slot data, count, stamp  read 2 strobes later than
                                                           the Gray pointer first
                                                           allows, checked by the count
``phase_clk`` to processing       phase toggle             ``sync_bit``
processing to ``phase_clk``       reset                    ``reset_sync``
================================= ======================== ==============================

Simulation models
^^^^^^^^^^^^^^^^^

The models in ``rtl/sim/ecp5`` follow the documented behaviour of the primitives.

* ``DELAYF``: LOADN low returns the tap to ``DEL_VALUE``. Each rising MOVE steps one
  tap up (DIRECTION low) or down (DIRECTION high), stopping at 0 and 127, and CFLAG is
  high at the end the line is being moved towards. The tap is 25 ps (assumed) and every
  input edge is kept with the delay in force when it arrived.
* ``IDDRX2F``: samples on both ECLK edges and presents the four bits taken since the
  last SCLK rising edge at the next one, Q0 earliest.
* ``ECLKSYNCB``: STOP is sampled on the falling edge, so the clock stops low.
* ``CLKDIVF``: divide by 2.0 only. RST holds the output low, and each ALIGNWD rising
  edge skips one input edge. The start edge is random unless ``START_PHASE`` is set, and a
  testbench can call ``skip_edge()``.

Verification
^^^^^^^^^^^^

``tb/unit/capture/run`` lints both modules (``adc_capture`` with and without a frame
lane), checks the primitive models in Icarus, and runs ``capture_tb`` in Verilator, one
process per case: two ADC models (random crate phase, skew up to 5 ns, drift, per-lane
skew of 0.6 ns, DCO polarity and offset, 30 ps jitter), ADC L's capture without a frame
lane, ADC R's with one, ``sample_align`` and a behavioural 80/40 MHz clock pair locked
to ADC L's frame clock. Gates between each ADC model and its capture can remove whole
bit-clock cycles while the model's frame clock and lanes run on.

======================== ===============================================================
Case                     Checks
======================== ===============================================================
training                 training from stored tap 0; every lane with an eye and a word;
                         lane 0 between taps 28 and 98; no lane 8 on ADC L; decode error
                         on an unmapped register; acknowledge three cycles after
                         the request; stored tap kept through a capture-domain reset
registers                both ADCs against the register map: stored taps 0 at
                         configuration; distinct taps on every lane, then their
                         complements, read back exactly in other orders and in the
                         access right after each write; CONTROL takes 0 and 1;
                         ``reg_err`` on 14 unmapped offsets, on lane 8 of ADC L and on
                         writes to every read-only register, with nothing changed;
                         after training, every lane's eye found, at least 8 taps wide
                         and centred on its tap (lane 0 within taps 28 to 98), its word
                         found within four bits of lane 0's, which equals
                         ``bit_offset``; each capture
                         reset alone with a read in flight, then an access in the first
                         cycle with the reset low, stored taps kept, ERRORS cleared and
                         ADC R's CONTROL back at 1. A monitor on each capture clock
                         requires ``reg_ack`` exactly three cycles after every
                         ``reg_req`` and never in reset, with at least 50 back-to-back
                         requests per ADC
powerup (R1)             full power-ups with new phases, divider start edges, skew and
                         drift, stored taps 0 and 127 in turn; one pulse on all 16
                         channels at one crate edge lands on one ``sample_index``
relock (R2)              four relocks per power-up run and a retrain every eighth; the
                         delay from the sampling instant to the strobe takes one value
loss                     ADC L clock stopped: ``capture_fault`` no later than 50 ns after
                         the read of the first missing frame; 50 ns dropout on both ADCs
                         raises it and it stays for 20 us until a reset
drift                    -600 ps of bit clock drift on ADC R over 100 us (6 ps/us), with
                         ``TRACK_INTERVAL`` = 256 so that tracking follows about 7 ps/us:
                         no frame lock miss, samples stay aligned, the pulse delay is
                         unchanged; ADC L reports no tracking activity
dropout                  ADC test pattern 3 (a ramp, with channel *c* 1024 x (*c* mod 8)
                         above channel 0) and 50 ns stops of both ADC clocks at 16
                         points 1.56 ns apart across one ADC L frame, each followed by
                         a relock or, if a capture lost its frame lock, a retrain. Every
                         strobe taken with ``capture_fault`` low must continue the ramp
                         on all 16 channels, and every stop must raise the fault
slip (E1)                the same ramp check for 1, 2, 4 and 6 lost bit-clock cycles and
                         a 7 ns dropout, on each ADC alone, at ``+slip_steps`` (4) points
                         across a frame, each followed by a retrain: every one raises
                         ``capture_fault`` and no disturbed sample is taken as good
drift_end                ADC R drifting at 6 ps/us from stored taps of 127 until a lane
                         reaches the end of its delay line: ``capture_fault`` rises,
                         ``CAP_STATUS`` shows the end with ``align_error`` and no frame
                         lock loss, and a power-up recovers
phase                    ADC L's bit clock offset stepped over one bit period
                         (``+phase_steps``, 8 in CI, 32 in ``--long``), trained and
                         aligned, then held 50 us: no ``capture_fault``
skew                     both ADCs with eyes of about 20 taps (640 or 690 ps of jitter)
                         and lane 3 alone near three bits from lane 0: 2.95 to 3.0
                         bits ahead with stored taps 0 and lane 0's first eye at
                         taps 16 to 20, then 2.9 bits behind with every stored tap at
                         lane 0's trained tap and 127 on lane 3. Lane 0 must move up
                         a bit in the first board and lane 3 take its second eye in
                         the second, lane 3 must measure -4 and +4 bits, and one
                         pulse on all 16 channels lands on one ``sample_index``
======================== ===============================================================

The dropout case takes ``+dropout_steps=N`` and ``+dropout_ps=T`` for other sweeps.
``run --long N`` runs N power-ups and 4N relocks, 32 bit clock offsets, and adds the
primitive checks in Verilator and the training case in Icarus. Each check was seen to fail
on a mutated copy of the RTL or its models: swapped ``IDDRX2F`` bit order, R frames paired
one strobe off, the rounding of the strobe choice removed, the stall detector removed,
drift tracking disabled, the decode error removed, and in ``primitives_tb`` a reversed
word and a delay line that runs past tap 127. The registers case passes in Verilator on
seeds 1, 2 and 3 and once in Icarus, and it failed on each of five mutated copies of
``adc_capture``: the acknowledge a cycle early, lane 8's read taken from group 0, a decode
that ignores address bits 7 to 5, CONTROL left out of the reset, and a request dropped in
the first cycle after a reset. The dropout case was run against ``sample_align`` and
``frame_slots`` without the arrival check, where it fails on every
seed tried. With seeds 1, 2, 3 and 5 it let disturbed samples through at 3, 7, 2 and 6 of
the 16 start points. At 10 of those the stall detector never fired, so no fault came and
the time base went on two samples off. At the others the fault came one strobe late. With
the check, the same four seeds pass.

The phase case with 32 steps passed on seeds 1 and 2. On a revision that still kept ADC R's
frame lane in the first bit period, one 32-step run (seed 1) raised ``capture_fault`` with
``PROC_ALIGN[7]`` at an ADC L offset of 446 ps, a loss of capture alignment and not the cycle
count. Its cause was not found, and it did not come back on the final RTL.

When ``slip_check`` was added, the slip case was run with its step sum held at zero
(``+slip_steps=2``, seed 1), where the first loss already raised no fault and let
disturbed samples through. The drift_end case was run with the delay line end no longer
dropping alignment, where tracking stopped at the end and the frame lock was lost instead
(seed 3).

The skew case fails when the deskew accepts only three bits either way, as training then
fails on both ADCs for both boards (seed 1).

The shared word search was run with every lane's offset held at zero (seed 1). The powerup
case then missed the pulse on channel 1, and the dropout case let disturbed samples through
at every start point. The training case still passed, because it checks only that every
lane found an eye and a word.

Implementation results
^^^^^^^^^^^^^^^^^^^^^^

Out-of-context runs (Yosys ``synth_ecp5 -nowidelut``, nextpnr ``--placer static``) on seeds
1 to 3. The ``adc_capture`` rows come from ``tb/unit/capture/timing`` on commit 3e6535c, which
replaces the I/O and clock primitives by fabric stand-ins, times the logic behind them on the
DCO port and routes with router1. ``tb/unit/capture/timing_seeds`` runs it for both captures on
seeds 1 to 3 side by side and fails when any run misses 187 MHz or gives no figure (CI check
``capture-timing``, also in ``make release``). The ``sample_align`` row comes from ``python3 flow/ooc.py
sample_align`` (router2) on commit 67e98e1, and the unit has not changed since.

=========================== ============= ======== ======= ================ =====================
Module                      LUT4 (comb)   FF       LUT RAM Clock, target    Seeds 1, 2 and 3
=========================== ============= ======== ======= ================ =====================
``adc_capture``, ADC L      2,153         1,305    0       capture, 187 MHz 216.9, 213.6, 212.1 MHz
``adc_capture``, ADC R      2,860         1,624    0       capture, 187 MHz 210.0, 196.0, 205.5 MHz
``sample_align``            2,068         1,427    64      capture L,       235.0, 217.1, 219.3 MHz
                                                           187 MHz
                                                           capture R,       217.8, 240.6, 198.9 MHz
                                                           187 MHz
                                                           proc, 107 MHz    126.6, 120.5, 128.5 MHz
=========================== ============= ======== ======= ================ =====================

Commit 67e98e1 registers the last shell paths of the routed images in these units: the launch
position of the frame count load, the eye bookkeeping's pick, the tap mover's settle compare,
the register block's lane select and the slot logic's reset. The ``runs/ooc_units`` record has
the paths and the figures of the commit before. The processing clock's worst path is now the
static arrival chain into ``left_error`` (3.0 ns of logic). With the write-back enabled from a
flop (see Training), ADC R's worst paths on seeds 1 to 3 are a word search enable (four LUTs,
3.8 ns of routing), the drift tracker's next centre tap and the run distance of the eye
bookkeeping, and seeds 4 and 5 reach 209.3 and 205.2 MHz.

Commit 67e98e1 first selected the lane values in the read by one flag per lane. That cost
151 LUT4 more than a select by the lane index, and ADC R's capture box then needed 3,013 LUTs
against its limit of 2,956 (80% of 3,696), so the full-device flow stopped at the region check.
Commit 50ec51d selects by the index. On commit 27d7af8 the box needs 2,938 LUTs (79.5%).

On commit c27900a, before the slot write stage, ``sample_align`` reached only 174.2 and 178.5
MHz on the two capture clocks on seed 3, its worst path the held count through the next count
into a slot RAM's write port, the same path that set ADC L's clock in the full device. The
write stage alone then left the processing clock at 100.3 MHz on seed 3, on the arrival chain
into ``right_error``, which is static once measured and now has one register more. The unit has
278 flip-flops more than on commit c27900a, nearly all of them in the two write stages. The capture's worst paths are
now the training's bookkeeping (the eye runs on ADC L, the tap mover's settled flag and the
word search on ADC R), four to six LUTs, and not the frame select.

Commit 305138b reached 204.3 and 189.6 MHz (ADC L) and 196.0 and 192.9 MHz (ADC R) on seeds 1
and 2. On its parent commit they reached
189.7 and 193.3 MHz (ADC L) and 182.4 and 173.7 MHz (ADC R), with 2,699 and 3,565 LUT4. ADC R's
worst paths then ran from the binary-coded sequencer state through its decodes into the
next-state and register enable logic, with the nine-wide AND of the word-found flags and
18-bit timer compares in the same cycle. The sequencer is now one-hot, those compares are
registered a cycle ahead, the word search is shared (see Training), and the register block
selected a lane's values in its decode stage until commit 67e98e1 moved that select into the
read (see Capture registers).

The stand-in gearing of these runs is a chain of fabric flops, which Yosys can merge with
part of each lane's history, so their LUT4 counts are not those of the image. In the image netlist
(``make synth-a``, LUT4 counted by instance name) ``u_capture_l`` went from 2,328 to 1,615 and
``u_capture_r`` from 2,884 to 2,048. The shared word search and the deskewed history with
its common 4-way frame select (see Lane capture) account for most of the saving, and on ADC R
the drift tracker now works out one next tap per lane instead of two. The specification
estimates 1,200 LUTs per capture. What is left above it is mostly the per-lane tap mover,
deskew and frame select. ADC L saves the ninth lane and all of the tracking.

The full-device fit in ``tb/unit/capture/fit`` (both captures, ``sample_align`` and the
processing PLL on the 20 ADC pairs, no floorplan, seed 1, commit 305138b) packs, places
and routes. ADC L's frame clock pin drives only the PLL, and both edge clocks are promoted to
their bank's ``ECLK0``. Without a floorplan the placer puts ADC R's sample slots 75 columns
from its capture, and that clock reaches 99.7 MHz there (its frame valid to the slots' count,
10.03 ns, of which 9.1 ns is routing), so the run ends in FAIL. ADC L's capture clock reaches
166.5 MHz, its worst path the tap mover's compare into ``move_phase``, and the processing
clock 107.4 MHz. On the parent commit these were 99.5, 175.3 and 116.0 MHz. The image build keeps each side's
slots in its capture's region.

Known limits
^^^^^^^^^^^^

* Nothing tracks ADC L's lanes after training (see Drift tracking). Eye drift beyond half
  the narrowest eye before the next training garbles its samples without a fault.
* Drift tracking has no bit slip. A lane that reaches either end of its delay line ends
  the alignment, and the recovery trains again.
* ``LEFT_ARRIVAL`` depends on the board and the PLL phase and has to be set from
  ``PROC_ALIGN[11:8]`` at bring-up.
* A capture edge that sits within the synchronizer's window of a sampling edge is assumed
  to disturb one of the eight samples at a time. The phase case sweeps ADC L's bit clock
  in steps of 223 ps (CI) or 56 ps (``--long``) against the model's 30 ps jitter, which is
  not a metastability model.
