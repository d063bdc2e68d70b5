Event buffer pointer pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event buffer manager runs in the sys domain at 125 MHz. It takes the event stream from the event FIFO (72 bits: 64 data bits, ``last`` and spare), gathers it in a staging buffer, writes it to a 64 MiB ring in SDRAM in page bursts (512 words of 32 bits, 2 KiB) and reads it back for the packetizer. Five pointers describe the stream. All of them are stream offsets in bytes from the start of acquisition, 64 bits wide with the low three bits zero, and the ring address of an offset is its low 26 bits.

.. list-table:: Pointers
   :header-rows: 1

   * - Pointer
     - Meaning
     - Moves when
   * - write
     - words accepted from the event FIFO
     - a word is accepted, or back to commit when an image B close drops a partial hit
   * - commit
     - end of the last complete event
     - the ``last`` word is accepted, or a partial event is closed
   * - sdram
     - words written to SDRAM
     - each word of a write burst, or back to commit when a dropped hit had reached SDRAM
   * - send
     - next word read for the packetizer
     - each word of a read burst, a rewind, an acknowledge that overtakes it
   * - ack
     - acknowledged offset, every word below it is free
     - at a burst boundary, from the latched acknowledge

The pointers always satisfy ack <= send <= sent <= commit <= write and sdram <= write, where sent is the highest offset ever read for the packetizer. The ring holds every word from ack to write, so write - ack never exceeds 64 MiB, and the staging buffer holds every word from sdram to write, so write - sdram never exceeds its two pages. Only words below both commit and sdram are read, so the packetizer only ever sees complete events that are already in SDRAM.

Stages
^^^^^^

Every cycle runs the three stages below, in this order, on the values left by the previous stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in one cycle
   * - SDRAM port
     - moves one word of the burst in progress: staging to SDRAM for a write, SDRAM to the packetizer for a read, or the header word for a patch
   * - burst boundary
     - only when no burst is in progress: apply the latched acknowledge, apply a latched rewind, then start the next burst by the arbitration table
   * - input
     - accept one word from the event FIFO into the staging buffer if ``event_ready`` is asserted

.. list-table:: Arbitration at a burst boundary (first match wins)
   :header-rows: 1

   * - Burst
     - Condition
     - Length
   * - close
     - a partial event must be closed after a clock loss or a processing reset
     - see below
   * - write
     - the staging buffer holds every word from sdram to the end of its page, or it holds at least one word and the event FIFO showed no word this cycle
     - to the end of the page or to write, whichever is first
   * - read
     - send < min(commit, sdram) and the read buffer has room for the whole burst, because the SDRAM controller's read data cannot be stalled
     - to the end of the page or to min(commit, sdram), whichever is first

A write burst thus normally fills a page, and a shorter burst (ended by a burst terminate) is only issued when the event FIFO runs dry. Short bursts then cost bandwidth at a time when none is needed, and they keep a trickle of small events moving to the host. Refresh takes the port at a burst boundary ahead of all three and only adds latency.

.. list-table:: Stalls (``event_ready`` low)
   :header-rows: 1

   * - Stall
     - Condition
   * - ring full
     - write - ack = 64 MiB, and no acknowledge is applied in this cycle
   * - staging full
     - write - sdram = 2 pages, and no word is written to SDRAM in this cycle
   * - close pending
     - a partial event is being closed
   * - processing domain in reset
     - ``proc_in_reset`` or ``clock_loss`` is asserted
   * - sys reset
     - ``sys_rst`` is asserted

``event_ready`` is combinational. The full conditions are registered, but an acknowledge applied at a burst boundary and the last half of a word written to SDRAM each release their stall in the same cycle, so space freed in one cycle is offered to the input in that cycle, as the stage order above implies. A ring-full stall backs up the event FIFO, and the processing side then refuses triggers and counts dead time. An event must be shorter than the ring, or the ring could fill with one open event that can never commit. The largest image A event is about 32 KiB, so the bound is far away.

Acknowledge and rewind
^^^^^^^^^^^^^^^^^^^^^^

The packetizer passes on every acknowledge from the data host as it arrives, and the manager applies the sender rules of the host link protocol. An acknowledge *a* is dropped unless latched < *a* <= sent and *a* is a multiple of 8, and one that passes replaces the latched value. The manager also runs the resend time-out (``CTRL_NET_TIMEOUT``), which sets a rewind latch. Both are applied only at a burst boundary, in this order:

1. ack := latched acknowledge, which frees the words below it, and send := max(send, ack).
2. On a rewind, send := ack, and the rewind latch is cleared.

Holding the acknowledge until the burst ends keeps a read burst from running on over words that it has just freed and, as the model showed, from reading past commit. Nothing is freed later than one page burst (about 4 us) after the acknowledge arrives.

Clock loss close
^^^^^^^^^^^^^^^^

When the processing domain is held in reset, whether after a clock loss, a capture fault or a host reset, ``proc_in_reset`` rises and the event FIFO's processing half is reset with the domain. If an event is open (its header accepted, its ``last`` word not) when ``proc_in_reset`` or ``clock_loss`` is asserted, the manager raises close pending and, at the next burst boundary, closes it:

* The header word 0 of every open event is kept in a register when it is accepted. The patched header is that copy with length [31:0] set to write - start (in 64-bit words, header included, with start the offset of the header) and flags [55:48] OR'd with ``FLAG_TRUNCATED``, and with ``FLAG_CLOCK_LOSS`` when ``clock_loss`` was asserted by the time of the close. A host reset of the processing domain raises ``proc_in_reset`` alone, so its cut event carries ``FLAG_TRUNCATED`` only.
* If the header is still in the staging buffer (start >= sdram), it is overwritten there in one cycle.
* Otherwise a one-word write burst (the patch burst) writes it to SDRAM at start.
* commit := write, and close pending is cleared.

The close waits for a burst boundary because a write burst in progress may be reading the header's staging slot. Every committed event is kept and read out as usual. After the processing domain leaves reset, events are accepted again.

Image B writes 16-byte hits without a length field, so a patched header would corrupt a hit. For image B the manager instead drops the partial hit at the burst boundary: write returns to commit and, if the hit's first word already went to SDRAM, so does sdram. No patch burst is needed.

The manager decides by the image's kind, never by the event's contents. A hit's first word starts with bits 47:40 of its time, which can read as image A's marker 0xE5, so a test of the marker would patch such a hit. The shell netlist is the same in both images, so the kind comes from the role: the processing shell registers ``image_b`` from the role's constant ``role_id`` (``ROLE_ID_PULSE`` for image B), and the manager takes it through a two-flop synchronizer. The register has no reset, so it holds while the processing domain is in reset, which is exactly when the manager needs it.

Collisions
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - input word and write burst on the staging buffer
     - different slots, because the input stalls while write - sdram = 2 pages. In the cycle that releases a full staging buffer the input word goes into the slot whose word the SDRAM port finishes in that cycle, and that word was read out a cycle earlier.
   * - write burst and read burst on the SDRAM port
     - the write wins at the burst boundary, the read waits for the next
   * - acknowledge or rewind and a read burst on send
     - both latched and applied at the burst boundary, acknowledge first
   * - close and a write burst on the header word
     - the close waits for the burst boundary
   * - patch burst and a read of the header
     - cannot meet, because the header lies above commit until the patch is done
   * - write burst and unfreed ring words
     - cannot meet, because the input stalls while write - ack = 64 MiB

Reset
^^^^^

A sys reset clears every pointer to zero, empties both latches and the staging buffer, and abandons any burst. A reset of the processing domain alone leaves the manager running. Its only effects are the close above and the stall while ``proc_in_reset`` or ``clock_loss`` is asserted.

Model
^^^^^

``models/event_buffer.m`` fires one rule per sys_clk cycle that runs the three stages with a choice of inputs: whether the event FIFO shows a word, the length declared by a new event's header, and whether the read buffer has room. Acknowledges, the resend time-out and the clock loss arrive between cycles and are latched, as in the design. Each word carries its stream offset as a tag, and a ghost table records, at every commit, what each ring slot must contain.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - page
     - 512 words of 32 bits
     - 2 words
   * - ring
     - 32,768 pages
     - 3 pages
   * - staging buffer
     - 2 pages
     - 2 pages
   * - event
     - up to about 4,100 words
     - 1 to 3 words
   * - stream
     - 64-bit offsets
     - events start below offset 7, so at most 10 words
   * - clock loss
     - any number
     - at most one

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - a write burst never writes over an unfreed word, and no word is freed above the latched acknowledge
   * - only committed words sent
     - every word read lies in ack <= send < commit
   * - order and data
     - every word read carries its own offset as tag and equals what was committed at that offset, including a patched header
   * - pointer order
     - invariant on the five pointers, and ring and staging occupancy within their sizes
   * - no deadlock
     - liveness, from every state a state is reachable where no event is open, every written word is freed and the stream has reached offset 7

Cover properties make sure that every collision above is reached, and the run fails if one is not: a close with the header in the staging buffer and one with it in SDRAM, an acknowledge and a rewind waiting for a read burst, a close waiting for a burst, the ring full, the staging buffer full and a resend in progress.

The constant ``PATCH_HEADER`` selects the image A close (patch) or the image B close (drop), and ``models/run`` checks both. The model leaves out SDRAM refresh and timing, the read buffer beyond its room or no room state, the acknowledge values that the host link rejects, how the manager tells the two images apart, a sys reset during traffic, and more than one clock loss. It also takes ``event_ready`` from the pointers as they stand at the start of the cycle, which is more cautious than the RTL, so the same-cycle release of a full ring or a full staging buffer is not model-checked.

.. list-table:: Runs of ``models/run`` (15 threads, times vary with machine load)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - event buffer, image A close
     - 1,450,288
     - 11,922,837
     - 59 s
   * - event buffer, image B close
     - 714,419
     - 5,813,938
     - 26 s

Planted bugs
""""""""""""

.. list-table::
   :header-rows: 1

   * - Bug
     - Caught by
     - Case
   * - read limit uses sdram only, not commit (``bug_send_uncommitted``)
     - uncommitted word read
     - ``buffer_send_committed_only``
   * - no patch burst when the header is already in SDRAM (``bug_no_sdram_patch``)
     - word differs from the committed event
     - ``buffer_clock_loss_header_in_sdram``, ``buffer_clock_loss_header_in_staging``
   * - frees up to sent instead of the acknowledge (``bug_free_beyond_ack``)
     - no unacknowledged word freed
     - ``buffer_ack_at_burst_boundary``
   * - image B close keeps sdram above the rolled-back write (``bug_drop_keeps_sdram``)
     - pointer order, sdram is left above write
     - ``buffer_clock_loss_partial_hit``
   * - acknowledge applied at once, during a read burst (``bug_ack_mid_burst``)
     - uncommitted word read
     - ``buffer_ack_at_burst_boundary``
