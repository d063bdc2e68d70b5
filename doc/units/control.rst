Control unit
~~~~~~~~~~~~

The control unit (``control``) runs on ``sys_clk`` and is the master of every other domain. It
answers the host's register bus, forwards the capture and processing regions into their own
clocks, sets up the ADCs over SPI, resets the PHY and reads its status over MDIO, reads the board
temperature over I2C, drives the LEDs, watches the clocks it does not own, and owns the capture
and processing resets together with the sequence that trains the ADCs and recovers from a clock
loss.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Job
   * - ``reg_bridge`` (three)
     - register access into ``adc_l_clk``, ``adc_r_clk`` and ``proc_clk``
   * - ``reset_sequencer``
     - domain holds, ADC training, recovery, host resets
   * - ``clock_monitor``
     - frequency and presence of both capture clocks, ``proc_clk`` and ``rx_clk``
   * - ``adc_spi``
     - three-wire SPI master shared by both ADCs
   * - ``mdio_master``
     - PHY reset and a periodic read of the PHY's status register
   * - ``monitor_i2c``
     - periodic read of the board temperature sensor

Register router
^^^^^^^^^^^^^^^

The register server in the network unit makes one access at a time, with a one-cycle
``reg_req``, and waits for ``reg_ack``. The router decodes the top address bits.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Target
     - Address given to the target
   * - 0x0000 to 0x0FFF
     - local registers, answered four cycles after ``reg_req``
     - 
   * - 0x1000 to 0x1FFF
     - capture L through its bridge
     - offset within the block (bits 11 to 0)
   * - 0x2000 to 0x2FFF
     - capture R through its bridge
     - offset within the block (bits 11 to 0)
   * - 0x3000 to 0x3FFF and 0x8000 to 0xFFFF
     - processing shell and role through one bridge
     - full address
   * - 0x4000 to 0x7FFF
     - none
     - answered at once with ``REG_ERR_DECODE``

The router registers the request once. A local access then runs through three more register
stages, so no stage holds more than a few LUT levels:

1. decode: the held address is compared with every register address, and one bit per register
   is registered, with the write flag and data.
2. group: the read data is gathered in four groups of eight registers by the decoded bits and
   registered, and a write is done in the same cycle, so a write reads the value before it.
3. answer: ``reg_ack``, ``reg_rdata`` and ``reg_status`` are registered from the OR of the four
   groups and the three bridges. Only one access is open at a time, so at most one of them is
   non-zero.

A bridged access takes its bridge's time plus one cycle, as before. The read data and status are
valid only in the cycle of ``reg_ack``.

Every request gets exactly one answer. ``reg_status`` is ``REG_OK``, ``REG_ERR_DECODE`` for an
unknown local address or a target's ``reg_err``, ``REG_ERR_RESET`` when the target domain is held
in reset, or ``REG_ERR_TIMEOUT`` when its clock does not answer. Writes to read-only local
registers are ignored and answered with ``REG_OK``, and the read data of a write is the
register's value before the write.

Register bridge
^^^^^^^^^^^^^^^

The system half stores the address, data and write flag and flips a request toggle. The target
half synchronizes the toggle, gives the target a one-cycle ``reg_req`` with the stored fields,
keeps the answer and flips an answer toggle back. The stored fields are steady from before the
toggle flips until the answer has come back, so they cross without a synchronizer (bound in the
clock crossing list).

.. list-table:: Bridge timing
   :header-rows: 1

   * - Case
     - Answer
   * - domain held by the sequencer
     - ``REG_ERR_RESET`` two cycles after the request
   * - target half not yet out of reset after a hold
     - ``REG_ERR_RESET`` two cycles after the request
   * - normal access
     - about 3 target cycles plus 3 system cycles plus the target's own latency
   * - no answer within ``BRIDGE_TIMEOUT`` system cycles (512, 4.1 us)
     - ``REG_ERR_TIMEOUT``
   * - target half not yet back after a time-out
     - ``REG_ERR_TIMEOUT`` two cycles after the request

The two halves are reset as a pair. The sequencer's hold of a domain resets the target half
through ``reset_sync`` on the target clock and clears the system half's toggles in the same
cycle, and an access that was open is answered with ``REG_ERR_RESET``. A time-out clears both
halves the same way for four system cycles, so an abandoned request cannot reach the target when
its clock returns. After every reset the target half waits 32 target cycles (``QUIET_LOG2`` = 5)
before it reports itself ready, and it takes an answer only while a request of its own is open.
A late answer to an abandoned request is therefore dropped if it comes within those 32 cycles,
which holds for every target that answers within 32 of its own cycles.

The capture unit answers in one cycle and the processing shell's own registers in five. An
access to the role window takes the role's answer time plus four cycles, and a role that has not
answered within 20 cycles is answered with an error 24 cycles after the request, so every answer
of the processing domain, late ones included, falls inside the 32-cycle quiet time. The unit test
``bridge_late`` stops the target clock during slow accesses of every latency up to the latest
answer and checks that no late answer reaches the next access.

Local registers
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``CTRL_ID``
     - RO
     - 0x4447545A
     - identifier
   * - 0x0001
     - ``CTRL_VERSION``
     - RO
     - 0x00000001
     - register map version
   * - 0x0002
     - ``CTRL_STATUS``
     - RO
     -
     - see below
   * - 0x0003
     - ``CTRL_CONTROL``
     - RW
     - 0
     - [3:0] LED values, [4] LEDs from bits 3 to 0, [8] write 1 to reset the PHY (reads 0)
   * - 0x0004
     - ``CTRL_RESET``
     - W1P
     -
     - [0] capture L, [1] capture R, [2] processing. Reads 0.
   * - 0x0005
     - ``CTRL_FAULT_COUNT``
     - RO
     - 0
     - [15:0] capture faults seen
   * - 0x0006
     - ``CTRL_LOSS_COUNT``
     - RO
     - 0
     - [15:0] confirmed clock losses
   * - 0x0007
     - ``CTRL_DRAIN_CUTS``
     - RO
     - 0
     - [15:0] drains that ended on their time-out
   * - 0x0008 to 0x000B
     - ``CTRL_FREQ_ADC_L``, ``_ADC_R``, ``_PROC``, ``_RX``
     - RO
     - 0
     - frequency in kHz over the last 1 ms window, in steps of 4 kHz
   * - 0x0010
     - ``CTRL_SPI_CONTROL``
     - RW
     - 0
     - write [0] start, [1] ADC R. Reads [1] ADC R, [31] busy.
   * - 0x0011
     - ``CTRL_SPI_DATA``
     - RW
     - 0
     - [23] read, [20:8] address, [7:0] data. A read transfer replaces [7:0] with the ADC's byte.
   * - 0x0012
     - ``CTRL_ADC_CONTROL``
     - RW
     - 0
     - [0] ADC L reset pin, [1] ADC R reset pin, [2] power-down pin of both
   * - 0x0018
     - ``CTRL_MONITOR``
     - RO
     - 0
     - [15:0] last temperature word, [16] valid, [17] sensor did not acknowledge
   * - 0x0020
     - ``CTRL_NET_MAC_HI``
     - RW
     - 0x00000244
     - [15:0] MAC address bits 47 to 32
   * - 0x0021
     - ``CTRL_NET_MAC_LO``
     - RW
     - 0x47545A00
     - MAC address bits 31 to 0
   * - 0x0022
     - ``CTRL_NET_IP``
     - RW
     - 0xC0A8010A
     - IPv4 address (192.168.1.10)
   * - 0x0023
     - ``CTRL_NET_PORTS``
     - RW
     - 0x13891388
     - [31:16] data port (5001), [15:0] register port (5000)
   * - 0x0024
     - ``CTRL_NET_TIMEOUT``
     - RW
     - 1000
     - resend time-out in microseconds
   * - 0x0025
     - ``CTRL_NET_STATUS``
     - RO
     -
     - the network unit's status word (bits in the network section)
   * - 0x0040 to 0x0044
     - ``CTRL_BUF_WRITE``, ``_SEND``, ``_ACK``, ``_EVENTS``, ``_RESENDS``
     - RO
     -
     - the event buffer's ``status_*`` words

The network defaults (locally administered MAC address 02:44:47:54:5A:00, address, ports and
time-out) are assumed values for a first contact and are meant to be changed by the host.

.. list-table:: ``CTRL_STATUS``
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0, 1
     - system PLL locked, processing PLL locked
   * - 2, 3
     - ADC L clock present, ADC R clock present
   * - 4, 5, 6
     - capture L, capture R, processing domain in reset
   * - 7
     - ``clock_loss`` to the event buffer
   * - 8
     - ``proc_clk`` runs from the fallback
   * - 9, 10, 11
     - ADC L aligned, ADC R aligned, samples aligned
   * - 12
     - ``capture_fault``
   * - 13
     - the last lane training failed
   * - 14
     - the sequencer is in its run state
   * - 15
     - PHY link up (status register bit 2)
   * - 19:16
     - sequencer step (0 hold, 1 wait for clocks, 2 switch back, 3 release capture, 4 pattern
       on, 5 align, 6 pattern off, 7 release processing, 8 wait for samples, 9 run, 10 to
       fallback, 11 drain, 12 host capture reset, 13 host processing reset, 14 host processing
       drain)
   * - 20, 21
     - ``proc_clk`` present, ``rx_clk`` present

Reset sequencer
^^^^^^^^^^^^^^^

At power-up the sequencer holds all three domains, with ``proc_in_reset`` high. It waits until
both capture clocks are present and the processing PLL is locked without a break for
``CLOCK_STEADY_CYCLES`` (125,000 cycles, 1 ms), and until ``proc_clk`` is back on the PLL if it
was on the fallback. It then releases both capture domains and, once their resets and bridges are
clear, writes the sync test pattern to both ADCs, raises ``align_request`` to both capture units
and waits for ``aligned`` from each. It writes the normal pattern back and releases the
processing domain. ``proc_in_reset`` and ``clock_loss`` fall when the processing reset has been
released, and the sequencer arms its capture fault latch once ``samples_aligned`` is seen with
``capture_fault`` low. Both flags leave the unit through one more register, so they change a
cycle after the sequencer's own copies, in the same cycle as the held domain's reset. They feed
the event buffer's ``event_ready`` through one LUT into a wide fan-out, and the extra register
keeps the long route from the sequencer apart from that logic.

.. list-table:: ADC writes during training, ADC L first
   :header-rows: 1

   * - Step
     - Transfer
   * - pattern on
     - register 0x0D = 0x02 (sync pattern, every word 0x3F80)
   * - pattern off
     - register 0x0D = 0x00 (normal)

``align_request`` stays high until the domain is held again, because the capture unit starts on
its rising edge. An ``align_error``, or no alignment within 10 ms, sets bit 13 of
``CTRL_STATUS`` and restarts the whole sequence from the hold. If the samples do not align
within 2 ms of the processing release, that counts as a capture fault.

A capture fault (``capture_fault`` seen high while armed) is latched and counted in
``CTRL_FAULT_COUNT``. A confirmed clock loss is a capture clock that is no longer present, the
processing PLL's lock falling, or ``proc_clk`` no longer present while it is not on the fallback.
It is counted in ``CTRL_LOSS_COUNT`` once per recovery. A clock loss usually brings a capture
fault with it, so both counters then step. Either one starts the same recovery.

1. If the processing PLL has lost lock or ``proc_clk`` has stopped, ``proc_fallback`` is raised,
   and the sequencer waits for ``proc_on_fallback`` (at most 4,096 cycles).
2. The processing domain refuses triggers on its own when ``capture_fault`` rises. The sequencer
   waits until ``proc_idle`` and ``event_fifo_empty`` have both been high for 16 cycles in a
   row, or 1 to 2 ms have passed, so complete events in the role and the event FIFO are kept.
3. All three domains are held, ``proc_in_reset`` and ``clock_loss`` rise, and the latch is
   cleared.
4. The sequencer waits for steady clocks and lock as at power-up, lowers ``proc_fallback`` and
   waits for ``proc_on_fallback`` to fall, then trains both ADCs and releases the processing
   domain as at power-up.

Whichever of the two starts the recovery, the other still counts for it when it comes later. The
fault latch stays armed until the domains are held in step 3, and a loss confirmed after a capture
fault has started the recovery counts until the clocks have been steady for
``CLOCK_STEADY_CYCLES`` in step 4. Neither counter steps twice in one recovery. The hold itself
raises ``capture_fault`` as well, but the latch is cleared with the hold and armed again only once
the samples are aligned, so that fault is never counted.

For example, when ADC R stops, its missing frames raise ``capture_fault`` within a few cycles and
start the recovery. The monitor confirms the loss about 1 us into the stop, when the sequencer
already holds the domains, and both counters step once. When both ADCs stop, the processing PLL
can lose lock a few cycles before the missing frames raise ``capture_fault``. The loss then starts
the recovery, and the fault is latched during the switch to the fallback or the drain.

The 16-cycle wait in step 2 covers the last event words, which reach the FIFO's read side a few
cycles after ``proc_idle`` is seen in the system domain. ``event_fifo_empty`` is a register in
the event FIFO, and the sequencer registers both flags once more before it counts them, so the
FIFO's level subtraction and zero test never share a cycle with the sequencer's state logic.
This ends the drain two cycles later. A word still on its way shows in the empty flag one
cycle later than before, which is small against the run of 16. A clock loss during training
(from the capture release to the aligned samples) holds every domain at once, raises
``clock_loss``, is counted, and starts the sequence again from the hold.

The sequencer's timer is loaded with one less than its cycle count and runs down to -1, so its
top bit is the done flag. The step logic only requests a load. The load lands a cycle later with
the value that belongs to the step the sequencer has moved to, one less again, and the done flag
is held low while the load is pending, so every interval keeps its length. This keeps the 18-bit
load multiplexer out of the cycle in which the step decides, which set the system clock in image
A's full-device build.

Host resets run in the same sequencer from its run state, one at a time, capture L first. The
turn for a host reset looks at the confirmed loss and the fault latch of the cycle before. The
run step still takes the recovery first in the cycle they rise, and a pending request is kept
when the recovery claims that cycle, so the order of service does not change. A
capture reset holds that domain for 64 cycles, releases it and retrains that ADC alone. Its
frames stop meanwhile, so the processing domain raises ``capture_fault``, which is counted and
then recovered as above.

A processing reset drains first, like the recovery, so the events in the role and the event FIFO
reach the buffer. In the drain step (14) the sequencer raises ``drain_proc``, which holds the
processing bridge, so every access to the processing and role regions is answered with
``REG_ERR_RESET`` at once. The bridge's target-side reset is already on ``proc_clk``, and it
leaves the unit as ``proc_trigger_hold``. The processing shell passes it through a two-flop
synchronizer (it rises asynchronously) and refuses triggers while it is high. The sequencer waits
for ``proc_idle`` and ``event_fifo_empty`` as in step 2 of the recovery, with the same 16-cycle
run and the same time-out of one to two ticks, then holds the processing domain for 64 cycles
with ``proc_in_reset`` high and ``clock_loss`` low (step 13), releases it and waits for the
samples to align again. ``drain_proc`` falls with the release. The reset is not counted, because
the latch is disarmed until the samples are aligned. A clock loss or a capture fault during the
drain turns it into the recovery at once, which drains again and holds every domain.

For example, with the role halfway through a 32 KiB event when the host writes bit 2, the role
finishes the event (about 4,100 words at up to one word per processing cycle, some 50 us)
because no new trigger is taken, the FIFO empties into the buffer, and the reset follows about
170 ns after both are seen empty. Only a role that stays busy past the time-out has its open
event cut, and the event buffer manager then closes it with ``FLAG_TRUNCATED``.

ADC set-up
^^^^^^^^^^

Each SPI transfer is 24 bits, MSB first: the read flag, two zero bits, a 13-bit address and eight
data bits. SCLK runs at 7.8 MHz (eight system cycles per half period), SDIO changes after a falling
edge and the ADC samples it on the rising edge. For a read the master lets go of SDIO after the
sixteenth bit and takes each data bit late in the high phase, after a two-flop synchronizer. The
non-selected ADC keeps CSN high and SCLK low.

The sequencer has priority on the SPI master. A host transfer is queued by writing
``CTRL_SPI_CONTROL`` with bit 0 set, runs when neither the sequencer nor another transfer uses the
master, and reads as busy until it has finished. Writes to ``CTRL_SPI_CONTROL`` and
``CTRL_SPI_DATA`` are ignored while a host transfer is busy.

PHY management and board monitor
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the system reset, or after a write of 1 to ``CTRL_CONTROL`` bit 8, ``phy_resetn`` is held low for
10 ms (assumed PHY requirement). From then on a clause 22 read of register 1 at PHY address 0
(assumed) is made every 8 ms with MDC at 1.95 MHz and a full preamble, and its link bit is shown
in ``CTRL_STATUS``. The host has no MDIO register in the current register map. The MDC divider
registers its half-period end a cycle ahead, and the frame's shift registers and counts are
loaded before every frame instead of being reset, so only the pin and status registers take
the unit's reset.

Every 100 ms the I2C master (100 kHz) reads two bytes from the board temperature sensor at 7-bit
address 0x48, acknowledging the first byte and not the second. The sensor is assumed to return
its temperature register without a pointer write, as such sensors do after power-up. This simple
periodic read of one assumed sensor is all the monitor does. A missing acknowledge sets bit 17 of
``CTRL_MONITOR`` and keeps the last good word.

Clock monitor
^^^^^^^^^^^^^

Each monitored clock runs a 3-bit counter in its own domain. It has no reset and starts from its
configuration value, so no reset crosses into the monitored domains. The top
bit changes every four cycles, crosses through ``sync_bit`` and is counted in the system domain.
Over each 125,000-cycle window (1 ms) the count times four is the frequency in kHz. A clock is
present when its level changed in each of the last two 64-cycle windows, so a stopped clock is
seen within 128 cycles (1 us), and a clock below about 8 MHz reads as absent. The end of each
window is also the millisecond tick for the PHY, I2C, LED and sequencer time-outs.

LEDs
^^^^

Unless ``CTRL_CONTROL`` bit 4 selects the host's values, LED 0 blinks at about 2 Hz, LED 1 shows
the run state, LED 2 ``clock_loss`` and LED 3 ``samples_aligned``.

Where requests meet
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a host write to ``CTRL_FAULT_COUNT`` or ``CTRL_LOSS_COUNT`` and an increment in the same
       cycle
     - the counters are read-only, the write is ignored and the increment is kept
   * - a host read of a counter and an increment in the same cycle
     - the read returns the value before the increment
   * - a register access to a domain that is held
     - ``REG_ERR_RESET`` two cycles later, and the target sees nothing
   * - a domain held while an access to it is open
     - ``REG_ERR_RESET`` within two cycles of the hold, and a late answer from the target is
       dropped
   * - a time-out and a late answer in the same cycle
     - the answer wins and the status is that of the answer
   * - an answer that arrives after the time-out
     - ``REG_ERR_TIMEOUT``, and the answer is dropped within the quiet time. A capture register
       access is done before the time-out answer or never. A processing access that was already
       inside the shell's register pipeline, or passed to the role, when ``proc_clk`` stopped
       is done when the clock runs again, so a write that timed out must be read back.
   * - a host SPI start while the sequencer or another transfer uses the master
     - the host transfer waits, or the start is ignored if a host transfer is already busy
   * - a host reset write during a recovery or before the run state
     - the write is dropped when the hold state is entered, because the sequence resets every
       domain anyway, and otherwise waits for the run state
   * - a host processing reset with events in the role or the event FIFO
     - triggers are refused and the events drain into the buffer before the hold, unless the
       drain times out
   * - a clock loss or capture fault during a host processing reset's drain
     - the recovery takes over, drains again and holds every domain
   * - a capture fault and a clock loss together
     - one recovery, both counters step
   * - a host reset of capture L and capture R in one write
     - capture L first, then capture R, then the recovery that their faults start

Reset behaviour
^^^^^^^^^^^^^^^

``sys_rst`` resets the whole unit. The unit has no reset of its own apart from it, and it keeps
running through every capture and processing reset, so register accesses to the local registers
are always answered.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

We time the unit out of context with ``python3 flow/ooc.py control --seed n``, which runs
``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --router router2`` with every clock a third above its target:
``clk`` at 167 MHz, the capture clocks at 187 MHz, ``proc_clk`` at 107 MHz and ``rx_clk`` at
167 MHz.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - EBR
     - ``clk``, seeds 1, 2, 3
   * - ``control``
     - 1,230
     - 121
     - 1,625
     - 0
     - 169.4, 176.7, 178.3 MHz
   * - ``event_fifo``
     - 68
     - 20
     - 117
     - 2
     - ``wr_clk`` 233.0 MHz, ``rd_clk`` 233.4 MHz (seed 1)

The ``control`` row is commit fecd9dc and the ``event_fifo`` row commit 8138374. On commit
739ae7a the unit had 1,298 LUT4 and 1,633 flip-flops and reached 189.0, 177.7 and 186.2 MHz. The
MDC divider and clock monitor changes of commit fecd9dc do not touch seed 1's worst path, ADC R's
bridge answer into the read data (0.94 ns of logic and 4.97 ns of routing). The other
clocks of ``control`` stay above 187 MHz on every seed (ADC L's capture clock reaches 189.8 MHz
on seed 2). The same flow on the unit as
it stood before the read pipeline reached 117.8 MHz on seed 1, with the register decode and the
read multiplexer as the longest path, which matches the 13.0 ns path of the routed image A.
Four changes brought it over 167 MHz, each found as the next longest path:

* the local read pipeline above, from decode to answer
* the SPI start registered with its side and command, so the master's shift register no longer
  waits for the arbitration of sequencer and host (the sequencer counts the registered start as
  busy)
* the sequencer's step conditions (capture released, processing released, aligned, align error)
  registered a cycle ahead, since each waits on signals that were already false when its step
  began
* the bridges' held fields following the bus while the bridge is free, and their read data
  loaded every cycle, so neither waits for the address decode or the answer logic.

The diagnostic reroute of image A's floorplan (recorded in ``runs/floorplan``) reached
122.3 MHz on ``sys_clk``, on a path that the out-of-context runs cannot show: the event FIFO's
read level (a subtraction of the two read-side pointers), its zero test, which was
``event_fifo_empty``, and the sequencer's drain run behind it, five LUT levels between two
units. The FIFO now registers its empty flag and the sequencer registers the drain condition,
so only a route from one flip-flop to another is left between the two units. We then took every
wide compare out of a cycle that also feeds state or enable logic:

* the sequencer's timer is loaded with one less than its count and runs down to -1, so its top
  bit is the done flag instead of a 17-bit zero test
* the drain's end is a register updated with the run count
* the clock monitor's window end, which enables every count and toggle register, is registered
  a cycle ahead, as are the bridges' time-out compare, the I2C master's quarter end and the SPI
  master's half-period end
* the SPI master's bit position tests are updated together with ``bit_index``, and its state is
  one-hot
* each read group is an AND-OR of its eight registers, since at most one of them is selected,
  instead of a priority chain.

None of these moves a port's timing except the drain, which ends two cycles later. The longest
paths are now four to five LUTs deep with 4.4 to 4.7 ns of routing: a bridge's answer into the
read data on seed 1 and the sequencer's state into its timer's load on seeds 2 and 3. Counting
each CCU2C as two LUTs the unit uses 1,592 LUTs against the specification's 1,500, 6% over. The
local register read multiplexer remains its largest part.

Verification
^^^^^^^^^^^^

``tb/unit/control/run`` lints the unit with Verilator and runs five Icarus testbenches and one
Verilator testbench. ``reg_bridge_tb`` covers held domains, the first access after release, a
stopped target clock with a time-out, a sweep of answer latencies across the time-out and a hold
during an open access. ``control_tb`` runs the power-up, every region of the router, the
frequency registers, two host SPI writes and reads, a capture fault with a delayed drain and an
open access across the hold, a capture clock loss, a processing PLL loss with the fallback, a
capture fault followed by a clock stop once the domains are held, a clock stop followed by a
capture fault during a busy drain, and host resets of the processing domain and of capture R.
The two mixed recoveries must step each counter exactly once, and the capture clock loss must
leave the fault count alone, although the hold raises ``capture_fault``. The processing reset is run twice. The first
time the role and the FIFO report busy for a while: the testbench checks that triggers are held
and step 14 is shown, that an access during the drain gets ``REG_ERR_RESET`` within three
cycles, that the domain is held neither before ``proc_idle`` nor before ``event_fifo_empty``, nor
before both have lasted 16 cycles, that ``clock_loss`` stays low, and that the first access after
the release is answered once the bridge is ready. The second time the role never goes idle, and
the hold must come after one to two ticks. With the sequencer going straight to the hold, as it
did before the drain was added, the first run fails on its step and hold checks. The ADC models
flag SDIO driven from both ends at a sampling edge and an SCLK phase shorter than eight system
cycles, and the second SPI read (0xA5) has both end bits of its data set. A read window one bit
late, a drive released one bit late and a half period one cycle short each fail the testbench. A
window one bit early is equivalent, because the extra first bit leaves the 8-bit register.
``serial_tb`` checks the MDIO frame and the I2C read against small PHY and sensor models.
``clock_reset_tb`` checks every clock's frequency and phase, the loss of the frame clock and both
switches under Icarus and Verilator.
