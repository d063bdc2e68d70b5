Clocks and resets
~~~~~~~~~~~~~~~~~

Two PLLs make every clock that the shell owns. The system PLL runs from the 25 MHz oscillator
on ``URC_GPLL1T_IN`` and gives the 125 MHz system clock with its phase-shifted copies and a
62.5 MHz fallback. The processing PLL runs from ADC L's 40 MHz frame clock on
``LLC_GPLL0T_IN`` and gives the 80 MHz processing clock and the 40 MHz ``phase_clk``. The two
capture clocks come from the ADCs' own bit clocks, and the receive clock from the PHY. Both PLLs
and the processing clock switch sit in ``clock_reset``. The domain resets and the recovery
sequence sit in the control unit, which is described in its own section.

Clock plan
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Phase
     - Used by
   * - ``clk25``
     - board oscillator (assumed 50 ppm)
     - 25 MHz
     - reference
     - system PLL only
   * - ``sys_clk``
     - system PLL ``CLKOP``
     - 125 MHz
     - 0 degrees, aligned to ``clk25`` by the feedback
     - SDRAM controller, event buffer, network, control
   * - ``sys_clk_shift``
     - system PLL ``CLKOS``
     - 125 MHz
     - 90 degrees (2 ns)
     - RGMII ``TXC``
   * - ``sdram_clock``
     - system PLL ``CLKOS2``
     - 125 MHz
     - ``SDRAM_PHASE_DEG``, default 180 degrees (4 ns), in steps of 11.25 degrees
     - SDRAM clock pin
   * - fallback
     - system PLL ``CLKOS3``
     - 62.5 MHz
     - 0 degrees
     - ``proc_clk`` while the processing PLL has failed
   * - ``phase_clk``
     - processing PLL ``CLKOS``, the feedback output
     - 40 MHz
     - rising edge on the frame clock's rising edge
     - phasing of ``sample_strobe`` only
   * - ``proc_clk``
     - processing PLL ``CLKOP`` through the clock switch
     - 80 MHz (62.5 MHz on the fallback)
     - rising edges 6.25 ns and 18.75 ns after ``phase_clk`` rises
     - sample alignment, processing shell, role
   * - ADC edge clocks
     - each ADC's bit clock (DCO) through ``ECLKSYNCB``
     - 280 MHz
     - free against every other clock
     - ``DELAYF`` and ``IDDRX2F`` of that ADC's lanes only
   * - ``adc_l_clk``, ``adc_r_clk``
     - that edge clock through ``CLKDIVF``, divide by 2 (capture section)
     - 140 MHz
     - free against every other clock, on either edge-clock edge from start-up
     - lane capture, capture half of the frame slots and of the register bridge
   * - ``rx_clk``
     - PHY ``RXC``
     - 125 MHz at 1 Gb/s
     - free
     - MAC receive front end, receive FIFO write

.. list-table:: PLL settings
   :header-rows: 1

   * - Setting
     - System PLL
     - Processing PLL
   * - Reference, ``CLKI_DIV``
     - 25 MHz, 1
     - 40 MHz, 1
   * - Phase detector
     - 25 MHz
     - 40 MHz
   * - Feedback path, ``CLKFB_DIV``
     - ``CLKOP`` (``sys_clk``), 5
     - ``CLKOS`` (``phase_clk``), 1
   * - VCO
     - 500 MHz (2 ns)
     - 640 MHz (1.5625 ns)
   * - ``CLKOP``
     - divide 4, ``CPHASE`` 3
     - divide 8, ``CPHASE`` 11
   * - ``CLKOS``
     - divide 4, ``CPHASE`` 4
     - divide 16, ``CPHASE`` 15
   * - ``CLKOS2``
     - divide 4, ``CPHASE`` 3 + *n* / 8, ``FPHASE`` *n* mod 8
     - unused
   * - ``CLKOS3``
     - divide 8, ``CPHASE`` 7
     - unused

In the RTL and the LPF the capture clocks are the nets ``capl_clk`` and ``capr_clk`` and the
receive clock is ``rx_clk``. The LPF gives nextpnr the frequency of every clock pin (``clk25``
at 25 MHz, both DCOs at 280 MHz, both FCOs at 40 MHz, ``rgmii_rxc`` at 125 MHz) and of the nets
where it derives none (``proc_clk`` at 80 MHz, ``capl_clk`` and ``capr_clk`` at 140 MHz,
``rx_clk`` and ``sys_clk`` at 125 MHz), so every clock is timed at its own frequency. Logic on
``proc_clk`` is timed at 80 MHz, which covers the 62.5 MHz fallback.

An output with ``CPHASE`` equal to its divider minus one and ``FPHASE`` 0 is at zero phase, and
every further ``CPHASE`` step delays it by one VCO period and every ``FPHASE`` step by an eighth
of one. For the SDRAM clock *n* is ``SDRAM_PHASE_DEG`` x 32 / 360, rounded, so the default of
180 degrees gives ``CPHASE`` 5 and ``FPHASE`` 0. Both VCOs are inside the 400 to 800 MHz range,
and the simulation model reports any setting outside it.

Deterministic processing phase
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The processing PLL is fed back from ``phase_clk`` with ``CLKFB_DIV`` 1, so its phase detector
compares a 40 MHz feedback edge with every frame clock edge, and there is only one lock point per
reference period. ``proc_clk`` is divided from the same VCO edges by a divider that starts with
the other at configuration. Its ``CPHASE`` of 11 puts each rising edge at the PLL's ``CLKOP`` pin
four VCO periods (6.25 ns) after a rising edge at the ``CLKOS`` pin. A ``phase_clk`` toggle flop
is sampled by ``proc_clk`` half a processing cycle away from its edges, and ``sample_strobe``
lands on the same processing edge after every lock.

Had we fed back ``proc_clk`` with ``CLKFB_DIV`` 2, the feedback divider could settle on either of
the two ``proc_clk`` edges in a reference period, and ``phase_clk`` would take one of two phases
12.5 ns apart after each lock.

The two clocks leave the PLL on different routes, so we time the toggle from the PLL's output
pins. ``phase_clk`` reaches the toggle flop over fabric routing. ``proc_clk`` runs from ``CLKOP``
to the gate ``u_pll_gate``, through the LUT that merges it with the fallback gate, into its
global buffer and over the global network to the synchronizer ``u_reference_sync``. With a rising
edge at ``CLKOS`` as time zero, the toggle reaches the synchronizer at

   *launch* = *phase arrival* + *clock-to-output* + *data delay*

and the processing edge that must take it arrives at 6.25 ns + *proc arrival*. The edge before it
arrives 12.5 ns earlier. A toggle that misses the first edge is taken one processing cycle late,
and one that reaches the edge before is taken one cycle early. Either way ``sample_align`` and
every ``sample_strobe`` move by 12.5 ns, and the trigger-out latency no longer equals the other
image's. Every routed build must therefore meet both limits:

   *launch* (longest clock-to-output) <= 6.25 ns + *proc arrival* - *setup* - 2 ns

   *launch* (shortest clock-to-output) >= 6.25 ns - 12.5 ns + *proc arrival* + *hold* + 2 ns

.. list-table:: Figures of the reference toggle
   :header-rows: 1

   * - Figure
     - Taken from
     - Value
   * - phase arrival
     - routed delay from ``CLKOS`` to the toggle flop's clock
     - each build
   * - clock-to-output
     - speed-8 timing database, ``SLOGICB``, ``CLK`` to ``Q0`` and ``Q1``
     - 0.328 to 0.395 ns
   * - data delay
     - routed delay from the toggle flop to the synchronizer's first flop
     - each build
   * - proc arrival
     - routed delay from ``CLKOP`` to the gate, switch delay, routed delay from the global
       buffer to the synchronizer's clock
     - each build
   * - setup
     - speed-8 timing database, ``M`` and ``DI``
     - 0 ns
   * - hold
     - speed-8 timing database, largest of ``M0``, ``M1``, ``DI0`` and ``DI1``
     - 0.232 ns
   * - margin
     - crossing table
     - 2 ns

The switch delay is the route from the gate's output to the merge LUT, the LUT, and the route
from the LUT to the global buffer. nextpnr times the DCCA at zero, and the LUT is taken at
0.153 ns, the fastest figure of the database. nextpnr gives the global network no delay either,
so the routes from the gate and from the buffer both read 0 ns. The real insertion delay of the
global network moves the processing edge later, which keeps the late limit on the safe side and
uses up part of the early limit's margin.

In the image A reference build whose shell placement is committed (``r15`` seed 3), for example,
``phase_clk`` reaches the toggle flop 2.84 ns after ``CLKOS``. ``proc_clk`` reaches the
synchronizer 3.36 ns after ``CLKOP``: 0.15 ns to the gate, then a switch delay of 3.21 ns, most
of it the 3.05 ns route from the LUT to the buffer. The data delay is 0.52 ns. The launch of
2.84 + 0.40 + 0.52 = 3.75 ns stays 3.85 ns below the late limit of 6.25 + 3.36 - 0 - 2 =
7.61 ns, and with the shortest clock-to-output it comes at 3.69 ns, 4.35 ns after the early
limit of 6.25 - 12.5 + 3.36 + 0.23 + 2 = -0.66 ns.

Processing clock switch
^^^^^^^^^^^^^^^^^^^^^^^

nextpnr-ecp5 0.11 places a DCSC but cannot route its output. A small design with both PLLs, a
DCSC between ``CLKOP`` of the processing PLL and ``CLKOS3`` of the system PLL and one flop on its
output stops in the router with the assertion ``it->second.pip != PipId()`` (router1), and router2
reports ``Failed to route arc 0.0 of net 'clk_sw', from X0/Y0/G_DCSOUT_DCS1``. The same design
with two DCCAs merged in a LUT routes. We therefore gate each source with its own DCCA and merge
the two gated clocks in one LUT, which nextpnr then promotes to a global net.

.. list-table:: Switch sequence, run on ``sys_clk``
   :header-rows: 1

   * - Step
     - Action
     - Leaves when
   * - PLL start
     - ``select_pll`` high, PLL gate released from its reset
     - PLL gate enable seen on ``sys_clk``
   * - PLL run
     - ``proc_clk`` is the PLL clock
     - ``proc_fallback`` high
   * - PLL stop
     - ``select_pll`` low
     - 16 cycles passed and the enable is seen low, or after 63 cycles, when the PLL gate is
       cleared asynchronously
   * - fallback start
     - ``select_fallback`` high
     - fallback gate enable seen, then ``proc_on_fallback`` high
   * - fallback run
     - ``proc_clk`` is the fallback
     - ``proc_fallback`` low
   * - fallback stop
     - ``select_fallback`` low
     - fallback enable seen low, then ``proc_on_fallback`` low and back to PLL start

Each gate enable is a flop on the clock it gates, fed from the sequencer through a two-flop
synchronizer, and the DCCA takes it while its clock is low (assumed for the DCCA, modelled so).
One gate is always off before the other turns on, so ``proc_clk`` has a gap but never a short
pulse, and the testbench checks every high and low time.

The hazard is the switch away from a PLL whose reference has stopped. The enable of the PLL gate
needs edges of the PLL clock to fall, and a glitch-free switch waits for it. An ECP5 PLL without
its reference keeps its VCO running at a drifting frequency and drops ``LOCK``, so the gate
normally turns off within a few of those edges. We avoid the remaining case in three ways. The
control unit requests the fallback as soon as it sees the lock fall or ``proc_clk`` stop, while
the VCO still coasts. If the enable has not been seen low after 63 system cycles (504 ns), the
PLL clock is taken to have stopped and the enable flop is cleared asynchronously, which cannot
shorten a pulse of a clock that no longer runs. The system domain never waits on the processing
clock, so the recovery sequence goes on even when the switch cannot finish. A PLL output that
stopped high would still hold the merged clock high, and the processing domain then stays
without a clock until the PLL runs again. Its events are then lost, and the drain time-out
keeps the sequence going.

Reset plan
^^^^^^^^^^

Every reset is active high, asserted asynchronously and released synchronously on its own clock
by a ``reset_sync``, whose two flops start set and release two edges after their input falls.
``sys_rst`` comes from the system PLL's lock. The capture and processing resets are driven from
holds in the control unit's sequencer (``reset_sequencer``), so a domain is released only by that
sequencer. Each hold is registered once on ``sys_clk`` (``hold_reset``) before its synchronizer.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Reset
     - Input
     - Synchronizer, clock
     - Resets
   * - ``sys_rst``
     - system PLL ``LOCK`` low
     - ``u_clock_reset.u_sys_reset``, ``sys_clk``
     - the clock switch, and through six registered copies (``g_sys_reset``, released one edge
       later) the event FIFO's read side, the event buffer manager, its port, the SDRAM
       controller, the network unit and the control unit
   * - ``capl_rst``, ``capr_rst``
     - ``hold_capl``, ``hold_capr``
     - ``u_control.u_capl_reset``, ``u_control.u_capr_reset``, ``capl_clk``, ``capr_clk``
     - that ADC's capture and the capture half of its frame slots
   * - ``proc_rst``
     - ``hold_proc``
     - ``u_control.u_proc_reset``, ``proc_clk``
     - sample alignment, the processing shell with its channel reset copies, the role, and the
       event FIFO's write side
   * - ``phase_rst``
     - ``proc_rst``
     - ``u_align.u_phase_reset``, ``phase_clk``
     - the reference toggle
   * - bridge target halves
     - the hold of the domain, or the bridge's own time-out clearing
     - ``u_target_reset`` and ``u_target_held`` of each ``reg_bridge``, the target clock
     - the target half of that domain's register bridge. The processing bridge's ``target_held``
       copy also tells the trigger logic to refuse triggers.
   * - event FIFO halves
     - ``proc_rst`` or the read side's system reset copy
     - ``u_wr_reset`` and ``u_rd_reset`` of ``async_fifo``, ``proc_clk`` and ``sys_clk``
     - both halves of the event FIFO together
   * - ``rx_rst``
     - the network unit's system reset copy
     - ``u_eth.u_rx_reset``, ``rx_clk``
     - the MAC receive front end, and with the read side both halves of the receive FIFO
   * - clock switch gates
     - ``sys_rst``, and for the PLL gate also the sequencer's ``pll_gate_reset``
     - none, cleared asynchronously
     - the gate enables and their select synchronizers. The enables are set only from a
       synchronized select, so their release needs no synchronizer of its own.

The ADCs and the PHY have reset pins of their own (``adc_*_reset``, ``phy_resetn``). They are
outputs of control registers and are described in the interface specification. No domain reset
drives them.

Release order
^^^^^^^^^^^^^

At power-up, and again after every recovery, the sequencer releases the domains in this order.
The figures are the defaults of ``dgtz_top`` and ``reset_sequencer``.

1. The system PLL locks, and ``sys_rst`` falls two ``sys_clk`` edges later. The unit copies, the
   receive reset follows within a few edges of their own clocks. The
   sequencer starts with every other domain held.
2. After 64 system cycles the sequencer waits until both capture clocks are present and the
   processing PLL is locked, without a break, for ``CLOCK_STEADY_CYCLES`` (125,000 cycles,
   1 ms). Any break starts the count again.
3. ``proc_clk`` is switched back to the PLL if it runs on the fallback. A switch that does not
   finish within 4,096 cycles sends the sequencer back to its hold.
4. Both capture holds fall. The sequencer waits until each capture reset is seen low and the
   system half of each capture bridge has finished clearing.
5. The test pattern is written to each ADC (ADC L first), both captures are asked to align, and
   the normal pattern is written back. An alignment error, or no alignment within 10 ms, sends
   the sequencer back to its hold.
6. The processing hold falls. The sequencer waits until the processing reset is seen low and the
   processing bridge has finished clearing, then lowers ``proc_in_reset`` and ``clock_loss``.
   The event FIFO, the bridge's target half, ``phase_rst`` and the role's reset copies release
   within a few edges of their clocks.
7. Within 2 ms the samples must be aligned without a capture fault. The sequencer then enters its
   run state and arms the capture fault latch. Without alignment it enters the run state with a
   fault pending, which starts a recovery at once.

A clock loss during steps 4 to 7 holds every domain and starts again from step 1's hold. Because
the capture domains are released before the processing domain, and the processing domain only
after training, no processing logic ever sees a frame from an untrained capture.

A reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - A reset of this domain alone
   * - ``sys_rst``
     - system PLL not locked
     - resets everything. The sequencer's reset state holds every other domain, and the receive
       domain follows through its own synchronizer.
   * - ``capl_rst``, ``capr_rst``
     - sequencer hold (power-up, recovery, host reset bit 0 or 1)
     - clears that ADC's lane alignment, its frame slots and its register bridge. The sequencer
       holds it for 64 system cycles, then releases and trains that ADC alone (steps 4 and 5) and
       returns to its run state. Its frames stopped meanwhile, so the processing domain has
       raised ``capture_fault``, and the full recovery follows from the run state. The stored
       lane calibration has no reset and is kept.
   * - ``proc_rst``
     - sequencer hold (power-up, recovery, host reset bit 2)
     - clears the processing shell, the role, sample alignment and both halves of the event FIFO.
       Events still in the role and words still in the event FIFO are lost, which after a drain
       happens only when the drain timed out. ``proc_in_reset`` is high meanwhile. Sample
       alignment runs again with the capture domains untouched.
   * - ``rx_rst``
     - the network unit's system reset copy
     - not reset alone.

Host resets are served one at a time from the run state, capture L first, then capture R, then
the processing domain. A loss or a pending capture fault takes priority over a host reset, and
the recovery's hold clears the host resets still pending. A capture reset always ends in a
recovery, so of two capture resets requested together only capture L's is served alone.

The clock monitor's dividers are the only logic in a monitored domain that no reset reaches.
Each starts from its configuration value and runs free, because the monitor counts only the
changes of its top bit. This keeps the system reset out of ADC R's capture box, which is
placed far from the system box, where the reset into the divider's synchronizer once took
7.35 ns against the crossing table's bound of 7.14 ns.

A host reset of the processing domain takes the recovery's drain before its hold. New triggers
are refused, and the sequencer waits until the role is idle and the event FIFO is empty for 16
system cycles in a row, or until the drain time-out of one to two milliseconds, the same as in
the recovery. Only then is the processing domain held, with its crossing halves, for 64 system
cycles. Throughout the drain and the hold the processing bridge is held too, so every register
access to the processing domain is answered with an error at once. The event buffer manager
closes an event that is still open when ``proc_in_reset`` rises with ``FLAG_TRUNCATED`` and its
truncated length, and drops image B's partial hit. Every committed event is kept, so no partial
event reaches the host without the flag. ``clock_loss`` stays low and ``FLAG_CLOCK_LOSS`` is not
set. Host resets of the capture domains do not drain. Their frames stop, and the capture fault
that follows starts the recovery with its own drain.

The refusal of triggers needs no crossing of its own. The drain holds the processing bridge, and
the bridge's target-side reset, asserted asynchronously and released on ``proc_clk``, is passed
to the trigger logic through a two-flop synchronizer in the processing shell. The same signal
also rises for a few cycles after a register time-out, which only happens when ``proc_clk`` has
stopped.

Every crossing into a capture or processing domain is reset as a pair. The register bridge's two
halves are reset by the same hold, and the event FIFO combines both resets inside and releases
each half on its own clock. A domain is released only when the system half of its bridge has
finished any clearing. No port accepts a transfer while the logic behind it is in reset, because
the bridge answers at once with an error and the FIFO keeps ``wr_ready`` and ``rd_valid`` low.
The frame slots between a capture and the processing domain are the one crossing that is not
reset as a pair, because the capture domains keep running through a processing reset. A capture
reset stops the frames, and the processing side treats the missing frames as a capture fault.
After a processing reset the capture half sees the count-load request fall and may take one
load of the processing half's reset count. Sample alignment waits until the acknowledge equals
its request before it measures, so its own load always follows.

Clock crossings
^^^^^^^^^^^^^^^

``nextpnr`` times each clock alone, so every crossing below uses a synchronizer from
``rtl/common`` or one of the two mechanisms named for it, and its routed delays must meet the
bound given. For a Gray-coded pointer the bound is on the skew between the bits (the largest
minus the smallest routed delay from the launching flop to the first synchronizer flop). It must
stay below the shorter of the two clock periods, less a margin of 2 ns for clock skew between
the two ends, PLL jitter and the flops' setup and hold windows. We take the same 2 ns everywhere.
The event FIFO's read pointer shows why the shorter period counts. It can move every 8 ns, so
two successive moves must reach the processing domain in order, although that domain samples
only every 12.5 ns. For a synchronized level, toggle or reset the bound is on the path delay
itself, which must stay below one period of the receiving clock, so that the latencies stated
in each unit hold. The reference toggle is sampled half a processing cycle after its edge, so it
is timed from the PLL's output pins against that edge and the one before it instead. Data held
steady during a handshake must arrive within one period of the clock that samples it, because
that clock samples it at least two edges after the toggle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
   * - ``proc_clk``
     - ``sys_clk``
     - event FIFO write pointer
     - ``async_fifo`` Gray pointer, 10 bits
     - skew below 6.0 ns
   * - ``sys_clk``
     - ``proc_clk``
     - event FIFO read pointer and read-side alive flag
     - ``async_fifo`` Gray pointer, 10 bits, and ``sync_bit``
     - skew below 6.0 ns, flag delay below 12.5 ns
   * - ``adc_l_clk``, ``adc_r_clk``
     - ``proc_clk``
     - sample FIFO frame counts
     - Gray count, ``sync_bit`` (capture section)
     - skew below 5.1 ns
   * - ``adc_l_clk``, ``adc_r_clk``
     - ``proc_clk``
     - clock toggle and Johnson phase, load acknowledge, status levels
     - ``sync_bit`` (capture section)
     - delay below 12.5 ns, Johnson code skew below 5.1 ns
   * - ``proc_clk``
     - ``adc_l_clk``, ``adc_r_clk``
     - frame-count load request and its held count
     - toggle with acknowledge, ``sync_bit`` (capture section)
     - toggle delay below 7.1 ns, held count delay below 7.1 ns
   * - ``phase_clk``
     - ``proc_clk``
     - reference toggle
     - ``sync_bit``, sampled 6.25 ns from its edges
     - launch from ``CLKOS`` within the early and late limits of the processing edge 6.25 ns
       after it (Deterministic processing phase)
   * - ``sys_clk``
     - ``adc_l_clk``, ``adc_r_clk``, ``proc_clk``
     - register request toggle and held address, data and write flag
     - ``reg_bridge`` handshake
     - delay below 7.1 ns (capture) or 12.5 ns (processing) for the toggle and the held fields
   * - ``adc_l_clk``, ``adc_r_clk``, ``proc_clk``
     - ``sys_clk``
     - register answer toggle, held answer data, target-alive flag
     - ``reg_bridge`` handshake
     - delay below 8 ns
   * - ``sys_clk``
     - ``adc_l_clk``, ``adc_r_clk``
     - ``align_request``
     - ``sync_bit`` in the capture unit
     - delay below 7.1 ns
   * - ``adc_l_clk``, ``adc_r_clk``, ``proc_clk``
     - ``sys_clk``
     - ``aligned``, ``align_error``, ``samples_aligned``, ``capture_fault``, ``proc_idle``,
       domain reset state
     - ``sync_bit`` in the control unit
     - delay below 8 ns
   * - ``proc_clk``
     - ``sys_clk``
     - image kind (``image_b``)
     - ``sync_bit`` in the event buffer manager
     - none of its own, because the kind follows the role's constant identifier and never
       changes after configuration
   * - ``adc_l_clk``, ``adc_r_clk``, ``proc_clk``, ``rx_clk``
     - ``sys_clk``
     - clock monitor divider level
     - ``sync_bit``
     - delay below 8 ns
   * - PLL lock outputs
     - ``sys_clk``
     - ``proc_locked``, ``sys_locked``
     - ``sync_bit``
     - delay below 8 ns
   * - ``sys_clk``
     - ``adc_l_clk``, ``adc_r_clk``, ``proc_clk``, ``phase_clk``, ``rx_clk``
     - domain holds and ``sys_rst``
     - ``reset_sync``
     - delay below one receiving period
   * - ``sys_clk``
     - PLL clock, fallback clock
     - gate selects
     - ``sync_bit``
     - delay below 12.5 ns and 16 ns
   * - PLL clock, fallback clock
     - ``sys_clk``
     - gate enables
     - ``sync_bit``
     - delay below 8 ns
   * - ``rx_clk``
     - ``sys_clk``
     - receive frame FIFO pointers
     - ``async_fifo`` Gray pointer (network section)
     - skew below 6.0 ns
   * - ``rx_clk``
     - ``sys_clk``
     - frames dropped before the receive FIFO
     - ``pulse_sync`` toggle, reset as a pair (network section)
     - delay below 8 ns
   * - trigger-in, sync-in pins
     - ``proc_clk``
     - I/O-cell flops, then ``sync_bit`` (processing shell section)
     - two-flop synchronizer
     - budgets in the interface specification
   * - ``sys_clk``
     - ``sdram_clock``, SDRAM read capture
     - SDRAM pins
     - fixed phase of one PLL, I/O-cell registers (memory section)
     - timing budget in the memory section
   * - ``sys_clk``
     - ``sys_clk_shift``
     - RGMII transmit pins
     - fixed 90-degree phase of one PLL, I/O-cell registers (network section)
     - timing budget in the network section

The extraction of these routed delays from both images and their comparison with the bounds is
done by the release flow. It was not part of this unit's out-of-context runs.
