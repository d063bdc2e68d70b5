Digitizer firmware specification
================================

The digitizer has 16 channels of 14 bits at 40 MS/s, read from two octal serial-LVDS ADCs, and
runs on an LFE5U-85F-8BG756. One source tree builds two images. Image A is a waveform recorder
that writes triggered, zero-suppressed windows of every channel. Image B is a pulse processor
that writes one 16-byte hit per detected pulse, with energy and a fine time. Both images share a
shell that holds every pin, clock, ADC capture path, channel front end, trigger, memory, host
link and control function. What differs between the images lives in the role, a single module
(``dgtz_role``) behind a registered boundary in the processing clock domain.

The shell is synthesized once, with the role as a black box, and every shell cell is placed at
the same site in both images from one committed placement file. Lane calibration measured on one
image and the crossing timing checked on one image therefore hold for the other.

This document fixes the formats, the time base and the role boundary. Each unit's own section
follows in the chapters included at the end.

Time base
---------

The processing domain runs at 80 MHz, twice the sample rate, and is locked to ADC L's frame
clock. ``sample_strobe`` is asserted on every second processing cycle, and one strobe carries one
sample of all 16 channels. Three counts describe a sample.

.. list-table::
   :header-rows: 1

   * - Count
     - Width
     - Meaning
   * - ``sample_index``
     - 48
     - Free-running count of strobes. Cleared only by a processing-domain reset and never
       changed by sync-in. Ring addresses, trigger positions and ``restart_index`` use it.
   * - ``timestamp``
     - 48
     - Samples since the last sync-in. Used only in reported times.
   * - ``timestamp_epoch``
     - 2
     - Number of sync-in events, modulo 4. Reported with every time, so that the event-list
       merge and the host never compare times from either side of a sync wrongly.

We keep the ring and the trigger logic on ``sample_index`` because a sync-in would otherwise move
the ring address under an open window. For example, with a sync-in at timestamp 10,000 (ring
address 1,808) and a trigger 50 samples later with 100 pre-trigger samples, a window addressed by
the timestamp would read ring addresses 4,046 to 4,095, which hold samples written about 45 us
earlier. Addressed by ``sample_index`` it reads the right samples and the report still carries
timestamp 50 in the new epoch.

``restart_index`` is the ``sample_index`` of the first valid sample after the processing domain
last left reset. Since a sync-in does not change ``sample_index``, a sync-in after a relock does
not make good samples look older than the restart.

Role boundary
-------------

Every signal below is in the processing domain and is registered in the shell and again in the
role. No shell cell is therefore packed with a role cell, and the role sees every input one
fixed number of cycles after the shell produced it. The one exception is ``event_ready``, which
comes from a shell register and which image A's role uses directly as the load enable of its
output register, because a registered copy could not honour a same-cycle handshake.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``sample_strobe``
     - 1
     - to role
     - one new sample on all channels
   * - ``sample[16]``
     - 16 signed each
     - to role
     - gain- and offset-corrected sample
   * - ``sample_flags[16]``
     - 2 each
     - to role
     - bit 1 discriminator hit, bit 0 overrange
   * - ``sample_index``
     - 48
     - to role
     - index of the sample on ``sample``
   * - ``timestamp``, ``timestamp_epoch``, ``timestamp_synced``
     - 48, 2, 1
     - to role
     - time of the sample on ``sample``; ``timestamp_synced`` is low until the first sync-in
       taken with ``TRG_SYNC_ENABLE`` set after a processing reset
   * - ``restart_index``
     - 48
     - to role
     - first valid sample since the last processing reset
   * - ``capture_fault``
     - 1
     - to role
     - samples are not valid (no alignment yet, a missing frame, a frame that arrived late, a
       frame-count mismatch, a stalled capture clock or lost capture alignment). Once raised after alignment it stays
       until the processing domain is reset.
   * - ``trigger_valid``
     - 1
     - to role
     - one accepted global trigger, for one cycle
   * - ``trigger_index``, ``trigger_time``, ``trigger_epoch``
     - 48, 48, 2
     - to role
     - sample index, timestamp and epoch of the triggering sample
   * - ``trigger_number``, ``trigger_flags``
     - 32, 8
     - to role
     - event number since the last processing reset, and the trigger's flags
   * - ``ring_addr[16]``, ``ring_data[16]``
     - 12, 16
     - role reads
     - pre-trigger ring read port; ``ring_data`` is valid in the second cycle after
       ``ring_addr``
   * - ``role_trigger[16]``
     - 1 each
     - from role
     - channel trigger for one strobe, ``trigger_latency`` samples after the sample that fired
   * - ``trigger_latency``
     - 8
     - from role
     - constant, subtracted by the shell so that ``trigger_index`` names the firing sample
   * - ``buffer_count``, ``buffer_free``
     - 4, 1
     - from role
     - number of event buffers (constant), and one pulse per buffer returned
   * - ``role_busy``
     - 1
     - from role
     - the role cannot accept a trigger
   * - ``role_id``, ``role_idle``
     - 16, 1
     - from role
     - image identifier (constant), and no event open, buffered or being emitted
   * - ``event_data``, ``event_valid``, ``event_last``, ``event_ready``
     - 64, 1, 1, 1
     - from role
     - event stream with a ready/valid handshake
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 1, 1, 16, 32, 1, 32
     - both
     - register window 0x8000 to 0xFFFF, one acknowledge per request within 16 cycles. The
       shell answers a request that the role has not acknowledged within 20 cycles with an
       error.

The shell counts free event buffers itself. It loads the count from ``buffer_count`` when the
processing domain leaves reset, subtracts one for every accepted trigger and adds one for every
``buffer_free`` pulse. A trigger that finds the count at zero is refused and counted as dead
time. ``role_busy`` alone would come too late: the shell registers ``trigger_valid`` at edge 0,
the role registers it at edge 1 and raises ``role_busy`` at edge 2, and the shell sees it at edge
3, so a second channel firing one sample later would still be accepted.

The shell's trigger-out is driven only by the shell's discriminators and trigger-in, through a
fixed pipeline, so its latency is the same in both images.

Event formats
-------------

The event buffer holds one byte stream. Every event is a whole number of 64-bit words, sent least
significant byte first.

Image A writes one event per accepted trigger.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:56, 55:48, 47:32, 31:0
     - 0xE5, event flags, channel mask, event length in words including the header
   * - 1
     - 63:62, 61:48, 47:0
     - epoch, zero, trigger time
   * - 2
     - 63:32, 31:16, 15:0
     - trigger number, window length *L*, pre-trigger length as used, min(*P*, *L* - 1) with *P*
       the stored ``WAVE_PRETRIGGER``
   * - channel word
     - 63:60, 59:56, 55:48, 47:32, 31:0
     - 0xC, channel, channel flags, segment count, block length in words including this word
   * - segment word
     - 63:32, 31:16, 15:0
     - zero, first sample's offset in the window, sample count
   * - sample words
     - 16 per sample
     - sample i of a segment in bits 16(i mod 4)+15 to 16(i mod 4), unused lanes zero

A channel block follows for each enabled channel in ascending order, with its segments. The
samples are the ring words as stored: the 14-bit code, the overrange bit (bit 14) and the
discriminator bit (bit 15). A full event of 16 channels and 1,024 samples without suppression is
3 + 16 x (1 + 1 + 256) = 4,131 words, or 33,048 bytes.

Image B writes one 16-byte hit per pulse.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:16, 15:14, 13:4, 3:0
     - timestamp of the sample before the CFD zero crossing, epoch, CFD fraction (10 bits),
       channel
   * - 1
     - 63:48, 47:40, 39:20, 19:0
     - energy, flags, long-gate charge, short-gate charge

The two charges are signed 20-bit numbers, the sums of the restored sample over the short and
the long gate shifted right by the channel's charge shift and saturated (pulse processor
section, Charges). They fill what the first hit format kept reserved, so the hit size and the
64 MB/s rate did not change. The merge orders hits by
epoch, then time, then fraction, then channel.

.. list-table:: Flags (event flags, channel flags and hit flags)
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - clock loss: the window or shaper span reaches before ``restart_index``, a capture
       fault occurred while it was open, or (image B) the energy baseline had not yet been
       measured since the channel last started
   * - 1
     - truncated: the event was closed early and its length is what was written
   * - 2
     - ring overwritten: a window sample had been overwritten before it was copied
   * - 3
     - timestamp not synchronized since the last processing reset
   * - 4, 5, 6
     - role trigger, external trigger, software trigger
   * - 7
     - pile-up (image B)

Budgets
-------

Resources
~~~~~~~~~

The unit figures are the specification's estimates. We neither pad nor trim logic to meet them,
and the build records give the real counts.

.. list-table::
   :header-rows: 1

   * - Total
     - LUTs
     - EBR
     - MULT18
   * - Device
     - 83,640
     - 208
     - 156
   * - Shell
     - 25,600
     - 88
     - 16
   * - Image A
     - 46,400 (55%)
     - 120 (58%)
     - 80 (51%)
   * - Image B
     - 51,100 (61%)
     - 124 (60%)
     - 96 (62%)

The shell's 25,600 LUTs are 2 x 1,200 for capture, 16 x 700 for the front ends, 2,500 for the
trigger, 3,000 for memory, 5,000 for the network and 1,500 for control. Image A adds 16 x 1,300,
and image B adds 16 x 1,500 plus 1,500 for the merge.

Memory bandwidth
~~~~~~~~~~~~~~~~

The SDRAM moves 32 bits at 125 MHz, 500 MB/s raw. The specification assumes 70% efficiency, or
350 MB/s, and image A needs 250 MB/s of write bursts plus 100 MB/s of reads plus resends, so
there is no margin at 70% and the controller must reach at least 85% under that mix. Full-page
bursts of 512 words make this possible. A page burst takes 517 cycles from one ACTIVE to the
next, 512 of them with data, and refresh costs 9 cycles in every 937 (7.5 us), so the mix is
served at about 98%. The memory section derives the figure in detail
and the testbench measures it.

Host link
~~~~~~~~~

A 1,500-byte MTU leaves 1,472 bytes of UDP payload. A data packet carries an 8-byte stream offset
and 1,464 bytes of stream. On the wire a packet also costs 8 bytes of preamble, 14 of Ethernet
header, 20 of IPv4 header, 8 of UDP header, 4 of frame check and 12 of inter-frame gap, 1,538
bytes in all, so the payload rate is 125 MB/s x 1,464 / 1,538 = 119 MB/s. Image A needs 100 MB/s
(16% margin) and image B 64 MB/s.

Event buffer
~~~~~~~~~~~~

The SDRAM holds 64 MiB, or 67,108,864 / 33,048 = 2,030 full image A events, which meets the
specification's figure of about 2,000.

Unit sections
-------------

.. include:: units/clocks_resets.rst
.. include:: units/capture.rst
.. include:: units/proc_shell.rst
.. include:: units/channel_processing.rst
.. include:: units/role_a.rst
.. include:: units/pulse_processor.rst
.. include:: units/memory.rst
.. include:: units/event_buffer_protocol.rst
.. include:: units/network.rst
.. include:: units/host_protocol.rst
.. include:: units/control.rst
