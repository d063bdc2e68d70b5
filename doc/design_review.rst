Design review record
====================

The plan was reviewed before design work by reviewers who had no part in it and who worked
concrete cases through it. Every fault below was shown with a failing case. The table gives the
fix and the test or run that covers it. Rows D1 to D5 come from a second reading of the plan
against the requirements, and rows E1 to E3 from a review of the plan as changed after the first
full-size build (frame clock on the PLL only, disjoint regions, drain before a clock-loss reset,
free-running ``sample_index``). Rows M1 to M6 come from a review of image B's merge rule after it
was changed to hold and order hits on ``sample_index``. Rows C1 to C5 come from a review of the
charge integration by a reviewer who read only the requirements, the changed plan, the pulse
processor section and the floorplan's fill tables.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - Each capture domain judged its guard band alone. With ADC R's frames 4.5 ns behind ADC L's
       and the two capture clocks 4 ns apart, L took frame k and R frame k-1 while both frame
       counts still read the same, so channels 8 to 15 sat one sample off channels 0 to 7 on some
       power-ups.
     - Frames are paired in one time base. ``sample_strobe`` is phased from ADC L's frame clock,
       the capture clock phases are measured by vernier, the processing domain sets both frame
       counts, and the error budget leaves at least 5 ns.
     - ``unit-capture`` power-up sweep; top-level case ``r1``
   * - R2
     - critical
     - A guard-band retry moved the read by 12.5 ns while the chosen frame moved by 0 or 25 ns,
       and the strobe phase was free after reset, so trigger-out latency took two values across
       power-ups.
     - The strobe is phased from the frame clock, the read point is counted in strobes from the
       sampling instant, and no retry moves it by half a sample.
     - ``unit-capture`` relock loop; top-level case ``r2`` of each image; ``r2-long`` of each
       image (693.69 to 693.81 ns in both, 104 and 112 locks)
   * - R3
     - major
     - A processing reset cleared the event FIFO's write pointer while the system side kept its
       read pointer, so 724 stale words were read. Handshake toggles reset on one side only
       repeated the last register access after release.
     - Every crossing is reset as a pair, a domain is released only when both halves are clear,
       and a timed-out register access is cleared the same way.
     - ``unit-common`` and ``unit-event-fifo`` reset cases; top-level case ``r3`` of each image;
       image A ``host-reset``
   * - R4
     - major
     - Windows and hits closed between the ADC clock stopping and the system monitor noticing
       went out unflagged, and after relock a window mixed 600 stale ring samples with new ones.
     - ``capture_fault`` is raised in the processing domain at the first missing frame,
       ``restart_index`` is kept by the shell, and windows and shaper spans reaching before it
       are flagged.
     - ``unit-role-a`` fault cases; ``unit-role-b`` ``capture_fault`` case; top-level case
       ``clock-loss`` (image A), ``r4`` (image B, spans reaching before ``restart_index``) and
       ``restart`` (image B, channels starting at ``restart_index`` after a recovery and a host
       reset)
   * - R5
     - major
     - The timestamp restarted at sync-in while hits were still in the shapers, so a hit from
       before the sync and one after it were merged in the wrong order.
     - A 2-bit sync epoch travels with every time and the merge orders by epoch, then time.
     - reference model merge tests; ``unit-role-b`` ``sync`` case; image B top-level case
       ``r5``
   * - R6
     - critical
     - All multipliers sit in tile rows 10, 34 and 58. A quadrant floorplan put the channels
       below row 47, where 52 multiplier sites exist against 80 or 96 needed.
     - The floorplan is drawn around the multiplier and EBR rows, with left and right strips
       that span all three multiplier rows, and the flow checks each region's sites against
       demand plus the reserve for the later change.
     - ``flow-region-check`` (fails on a short region); region report of every place-and-route
       run. Image B's locked builds on seeds 1 to 4 routed and met 80 MHz at 82.0 to 86.0 MHz
       with a shell path or the role's register write data as the worst path, so every shaper
       loop has at least 0.30 ns of slack (``runs/image_b_pnr``). The slack of each loop was not
       extracted
   * - R7
     - major
     - Full image A events at 250 MB/s left in channel order, and the ring keeps a sample for only
       102.4 us, so channels 8 to 15 were overwritten before they were read.
     - Each waveform engine copies its window into its own double-buffered EBRs while the window
       closes.
     - ``unit-role-a`` rate case; top-level cases ``r7`` and ``rate-a`` (100 full events at
       7,566/s, none refused, every event exact)
   * - R8
     - major
     - After image B the lower half had too few LUTs and no free multiplier for charge
       integration, and a 1 us pulse of 8,000 counts integrates to 280,000, which needs 19 bits.
     - A reserve of 250 LUTs and one MULT18 per channel is kept in each region, and the charge
       fields are 20 bits with a programmable shift.
     - region check reserve; reference model charge-field case
       ``charge_half_scale_pulse_fits`` (280,767 in the 20-bit field at shift 0)
   * - R9
     - major
     - Image A's FIR fired on a sub-threshold pulse, but nothing carried it to the trigger logic.
     - ``role_trigger`` reaches the trigger logic, which subtracts the FIR's stated latency.
     - ``unit-proc-shell`` role trigger case; top-level case ``fir``
   * - R10
     - minor
     - Trigger-in, sync-in and trigger-out were registered in fabric far from their bank, so a
       crate-synchronous trigger-in could be captured 12.5 ns apart in the two images.
     - The first and last flops of these pins sit in their I/O cells.
     - top-level case ``r10``; pad delays compared in the release placement comparison
   * - D1
     - major
     - Sync-in reset the count used to address the ring. A trigger 50 samples after a sync at
       timestamp 10,000 read ring addresses 4,046 to 4,095, about 45 us stale, with no flag, and a
       ``restart_index`` in timestamp terms made good data after a post-relock sync look older
       than the restart.
     - A free-running ``sample_index`` that sync-in never changes crosses the boundary and is
       used for ring addresses, trigger positions and ``restart_index``. The timestamp and epoch
       are used only for reported times and merge order.
     - ``unit-role-a`` sync case; top-level case ``sync``
   * - D2
     - major
     - On a clock loss the monitor reset the processing domain at once, so an image A event
       complete in the engines' second buffers, and complete image B hits, vanished with no
       record, though they were captured before the fault.
     - The processing clock is switched to a 62.5 MHz fallback from the oscillator, triggers
       are refused, and control waits for ``proc_idle`` and an empty event FIFO before it resets
       the domain.
     - ``unit-control`` recovery case; top-level case ``clock-loss`` (image A) and ``r4``
       (image B)
   * - D3
     - major
     - A 50 ns dropout on both ADCs left the two frame counts equal but two frames short, so
       every later read slot was empty and the fault never cleared, because only a confirmed
       loss or a count mismatch started retraining.
     - Every capture fault is latched and sent to the system domain as a request for the full
       reset, retrain and realign sequence, whether or not the monitor confirms a loss.
     - ``unit-capture`` dropout case; ``unit-control`` recovery case; top-level case
       ``dropout``
   * - D4
     - major
     - With one event buffer free, a second channel firing 25 ns after the first was accepted
       because ``role_busy`` reached the shell three edges after the first trigger.
     - The shell counts free event buffers from ``buffer_count`` and ``buffer_free``, and a
       trigger at zero is refused and counted as dead time.
     - ``unit-proc-shell`` credit case
   * - D5
     - major
     - The Gray-pointer skew limit of one destination period allowed 10 ns of skew on the event
       FIFO read pointer, which moves at 8 ns system cycles, so the processing side could read a
       pointer value the reader had not reached.
     - The skew of each Gray pointer must stay below the shorter of the two clock periods, less
       a margin for clock skew and jitter.
     - crossing bound check of the release runs
   * - D6
     - critical
     - The first place-and-route of the capture with the real pins stopped in packing: nextpnr
       packs a DELAYF or IDDRX2F only on a pad net with no other load, so ADC L's frame clock
       pin could not feed both the processing PLL and its lane's I/O cell. The board has exactly
       20 ADC pairs and fans nothing out, so a second copy of the frame clock is not available.
     - ADC L's frame clock pin drives only the processing PLL. Both captures take their word
       boundary from the lanes' training pattern, and ADC R's frame lane serves only its drift
       tracker and an extra lock check. The pin check requires exactly 20 ADC input pairs.
     - ``constraints`` in CI (fails on a 21st pair); ``pack-a``; ``unit-capture``; top-level
       CI set
   * - E1
     - major
     - ADC L's bit clock loses two cycles. The divided clock keeps its phase, the vernier's phase
       reading repeats every capture period and both ADCs still deliver one frame per 25 ns, so
       channels 0 to 7 carry words rotated by 4 bits with no ``capture_fault``. A drift tracker
       at the end of its delay line is equally silent.
     - Each capture half keeps a Gray-coded count of its cycles, sampled on both processing
       clock edges. Over four processing cycles the steps must sum to 56 within one, and any
       other sum raises ``capture_fault``. A drift tracker that reaches either end of its delay
       line raises it too. The capture section gives the detection latency against the read
       delay.
     - ``unit-capture`` slip sweep and delay-line end case; top-level cases ``slip-l1`` to
       ``slip-l6``, ``slip-r1`` to ``slip-r6``, ``dropout-7ns`` and ``drift-r``
   * - E2
     - major
     - A channel region of 1,500 + 250 LUT sites passed the count check, but image A's role ran
       7% over its estimate, so image B needs about 1,604 LUTs and the later change 1,871, or 107%
       of the sites. Flip-flops were not counted, and no region fills to 100%.
     - Shell and role regions are disjoint at tile granularity. Each role region is sized from
       image B's LUT and flip-flop counts times the worst measured overrun, plus the reserve, at
       or below 80% of its sites, and image B is placed once in regions shrunk by the reserve's
       share before the shell placement is frozen.
     - ``flow-region-check`` in CI (fails on a short region and on a region above 80%), and
       ``region-e2``, which checks image B's measured role and the reserve at 80% and passes:
       image B needs 78.1%, 77.9% and 75.5% of the left, right and middle role regions' LUT
       sites (commit d0bb624, README known issues). Image B
       placed in role regions shrunk by the reserve's share (seed 3, heap placer, every cell in
       its region, not routed; ``runs/image_b_pnr``), and placed again on the committed shell
       placements of release 1.0 and 1.1, every cell in its region, with router2 far from
       converging when stopped (``runs/release_1_0``, ``runs/release_1_1``)
   * - E3
     - minor
     - The system PLL drives ``sys_clk``, ``TXC`` at 90 degrees, the SDRAM clock and its read
       capture, so no fifth output was left for the 62.5 MHz fallback.
     - None needed: the fallback comes from ``CLKOS3`` and there is no separate read-capture
       phase.
     - ``pack-a`` in CI
   * - M1
     - major
     - Sync-ins taken by four successive samples, or 700 samples apart, made the 2-bit epoch value
       come round before a hit of the first epoch was handed over. The merge rebuilt the time
       from the overwritten start of that epoch value, so a hit with true time 999,990 left with
       a time near 2\ :sup:`48` and no flag.
     - Each hit also carries the low 13 bits of its timestamp. The merge keeps the start of the
       latest epoch that ran for 8,192 samples and the first sync-in after it, and takes the
       time from that start, or from the low bits when a sync-in came between. The time is exact
       for any sync-in spacing.
     - ``unit-role-b`` case ``sync_burst``. Sync-ins on four successive samples, four 700
       samples apart and three within one hold are each taken with a long start held, hits in
       flight on channels of unequal shaping and channel 15 at *E* = 2,047. Every hit is
       compared in order with its time and epoch, and mutation row 15 (next start at every
       sync-in) fails it
   * - M2
     - minor
     - Sixteen channels each armed 16 times, two samples apart, with *E* = 2,047. The merge grants
       each offering channel once per 16 cycles, so the last hit was handed over 107 samples after
       its completion, beyond the stated limit of 96, and 2,162 samples after its time sample
       against a hold of 2,176.
     - The hand-over limit is derived with the merge's grant sharing as 144 samples
       (``HANDOVER_LIMIT``), and the hold is raised to 2,240 samples, 40 above the longest path.
     - ``unit-role-b`` case ``burst_256``. It runs the burst above with every hit in order and
       none refused, and the bench checks the hand-over of all 256 against ``HANDOVER_LIMIT``
       (worst 109 samples on commit 797d5a9). Mutation row 16 (limit of 96) fails it.
       ``fault16`` is measured the same way, and since commit 8778a14 the cases with refusals
       too, ``fast_arming_all`` the highest of them at 122 samples
   * - M3
     - major
     - After 2\ :sup:`48` samples (81 days) without a processing reset, a hit with index
       2\ :sup:`48` - 100 handed over after the wrap was never due, hits from after the wrap left
       before it, and its queue filled and refused every later hit of that channel.
     - Keys are compared and the hold is tested modulo 2\ :sup:`48`, by the top bit of one
       subtraction, which holds while every held hit lies within 2\ :sup:`47` samples of
       ``sample_index``. The distance from ``restart_index`` is taken the same way, and the model
       compares modulo 2\ :sup:`48` too.
     - reference model case ``merge_order_across_epochs`` (a hit before the wrap leaves first),
       and ``unit-role-b`` case ``index_wrap``, in which ``sample_index`` and ``restart_index``
       start 6,000 samples before the wrap, pulses on all 16 channels straddle it and the stream
       is held back over the hold after it. Every hit arrives in order, none is refused and
       ``role_idle`` rises after the drain. Mutation row 17 (release test as before the fix)
       fails it
   * - M4
     - major
     - A host reset under a steady beam of 4 million hits/s never saw ``role_idle``, because that
       needs a gap of a whole hold on every channel, so the drain timed out and about 225 held
       hits were discarded without a count.
     - The pulse processor section states the loss and the way to reset without it: the host
       clears every channel's enable bit first, the merge then empties and the drain ends on
       ``role_idle``. The control unit counts drains that end on their time-out in
       ``CTRL_DRAIN_CUTS``, so the host can tell that held hits may have been lost.
     - ``CTRL_DRAIN_CUTS`` (0x0007), which counts drains that end on their time-out, read after
       every drain in the ``unit-control`` cases; image B top-level case ``reset-merge``, whose
       three host resets include one cut under steady pulses and one with every enable cleared
       first; ``unit-role-b`` case ``reset_in_traffic``
   * - M5
     - minor
     - The capture fault paragraph bounded the hits still to come by *F* - 2,048, but a hit that
       completed 50 samples before the fault and was not yet handed over has index
       *F* - 2,098.
     - The bound covers hits completed before the fault within the hand-over limit, *F* - 2,200,
       which is still above *F* less the hold. The rule itself was right.
     - ordered comparison in ``unit-role-b``, case of a capture fault closing 16 hits on every
       channel
   * - M6
     - minor
     - The merge's queue word grew from 84 to 132 bits, eight EBRs instead of five, but the
       resource figures and the middle role region's image B demand still said five and six.
     - The pulse processor section and the region entry (nine EBRs in the middle) are updated.
     - ``make synth-b`` (73 role EBRs), ``make pack-b`` (153 EBRs) and the region check of an
       image B build on commit 77dad73 (nine of 20 EBR sites in the middle, the right strip at
       89.8% of its LUT sites against the 90% written waiver)
   * - C1
     - major
     - At six LUT sites per 16 x 4 bits of distributed RAM, the delay of *u*, sixteen 32-bit start
       sums and sixteen pairs of 20-bit charges cost about 156 sites per channel before logic,
       about 290 with the adds and limiters, not 150. The merge's wider hit path and the pairs'
       slot stores in the role middle would fill it to 96.4%.
     - Sums and differences in 24 bits, since a 255-sample gate sum stays below
       2\ :sup:`23`. The cost was counted per role region, and a prototype was packed with the
       region check before the RTL was final. The slot stores sit beside their pair datapaths,
       the delay of *u* in a block RAM that each pair freed by joining its two fast-filter lines,
       and the charge shift in two MULT18 per channel.
     - region check on the prototype and on the final RTL, with the figures per region in
       ``runs/ooc_units`` (charge integration). Not met: the final RTL needs more than 90% of
       every role region's LUT sites (README known issue 2)
   * - C2
     - major
     - With completion moved to the later of *a* + *E* and the long gate's end and the energy
       taken at completion, *k* = 40, *l* = 60, *E* = 50, *Ll* = 160 read every energy near zero,
       and *k* = 160, *l* = 200, *E* = 180, *Ll* = 255 read 66% of it.
     - The energy is still taken at *a* + *E*. The hit completes at the later of *a* + *E* and the
       long gate's close and counts as waiting until then (pulse processor section, Charges).
     - ``unit-role-b`` case ``long_gate_energy`` and the top-level ``gates`` case (channels 0
       and 1), both settings, energies and charges compared bit for bit and the energy within one
       unit of the step height
   * - C3
     - major
     - The charges integrate *u* = *z* - *b*, but *b* was released *H* samples after re-arming.
       With *H* = 32 and *Ll* = 200 the restorer followed the tail from about *a* + 47, and the
       long charge of a 4,000-count pulse came out at a third of its value.
     - The hold in use is *H'* = max(*H*, *Ll* + 2 *kf* + *D*), formed at the start, so *b* is
       constant from the arming sample to the last gate sample. Pre-gate samples before the
       arming sample see the restorer's ordinary updates, which come from samples 16 older.
     - ``unit-role-b`` case ``held_baseline`` (*b* constant from the arming sample through the
       last gate sample, long charge against the model and the pulse integral), top-level
       ``gates`` (channel 2), model test ``baseline_frozen_over_long_gate``
   * - C4
     - major
     - Gates opened at the arming sample. A pulse ten times smaller arms two samples later on a
       four-sample rise, so for one shape the short-to-long ratio was 0.164 at 10,000 counts and
       0.208 at 1,000.
     - Gates open *P* samples before the hit's time sample. The gate samples reach the sums
       through a delay of *P* + 1 samples, and a crossing found after the arming sample re-times
       the newest hit's gates, so every *P* from 0 to 31 is served.
     - ``dgtz_model psd`` (``runs/model``): one shape at 2,000 and 200 codes, ratios equal within
       the change that one sample of the short gate makes; ``unit-role-b`` case
       ``amplitude_ratio``, top-level ``gates`` (channels 3 and 4) and model test
       ``charge_ratio_independent_of_amplitude``
   * - C5
     - minor
     - The clock-loss span left out the pre-gate. With *E* = 6, *k* = 4, *l* = 8, *kf* = 2,
       *D* = 1 and *P* = 20, a pulse arming ten samples after ``restart_index`` summed invalid
       samples without a flag.
     - The span starts at the earliest of its former start and the gate's first sample.
     - ``unit-role-b`` case ``gate_clock_loss``, top-level ``gate-faults`` and model test
       ``gate_clock_loss_from_pre_gate``, with these settings and an arming ten samples after
       ``restart_index``: ``FLAG_CLOCK_LOSS`` expected and seen
