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

Every cycle runs the four stages below side by side. Each takes its inputs from the registers as they stand at the start of the cycle, so no stage sees what another does in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in one cycle
   * - SDRAM port
     - moves at most one word of the burst in progress: staging to SDRAM for a write, SDRAM to the packetizer for a read, or the header word for a patch. A patch commits its event in the following cycle.
   * - burst boundary
     - only when no burst is in progress, one of the five steps in the table below
   * - input store
     - writes the word accepted in the previous cycle into the staging buffer at write, moves write, and moves commit if the word is ``last``
   * - input port
     - accepts one word from the event FIFO into the store register if ``event_ready`` is asserted

.. list-table:: Burst boundary steps
   :header-rows: 1

   * - Step
     - Work
   * - prepare
     - registers the outcome of the acknowledge and the rewind from the latch as it stood in the cycle before (the burst's last cycle, or the start that started nothing), and the read limit min(commit, sdram)
   * - apply
     - ack := that acknowledge, which frees the words below it; send := ack when the acknowledge overtook send or a rewind was latched, and the rewind latch is cleared
   * - settle
     - registers the readable distance from the new send
   * - evaluate
     - registers the outcome of the arbitration table below
   * - start
     - starts the chosen burst, or closes the event in one cycle, and returns to prepare

A boundary after a burst thus takes five cycles, and an idle manager runs through the five steps again and again.

.. list-table:: Arbitration at a burst boundary (first match wins)
   :header-rows: 1

   * - Burst
     - Condition
     - Length
   * - close
     - a partial event must be closed after a clock loss or a processing reset
     - see below
   * - write
     - the words accepted above sdram reach the end of its page, or there is at least one and the event FIFO shows no word in the evaluate cycle
     - to the end of the page or to the last word accepted, whichever is first
   * - read
     - send < the read limit taken at prepare and the read buffer has room for the whole burst, because the SDRAM controller's read data cannot be stalled
     - to the end of the page or to that limit, whichever is first

A write burst may include the word accepted in the evaluate cycle's previous cycle. That word is stored at the end of the evaluate cycle, before the burst's first word is read. The read limit can only grow between prepare and start, since no burst runs, so a read planned from it never passes commit or sdram.

A write burst thus normally fills a page, and a shorter burst (ended by a burst terminate) is only issued when the event FIFO runs dry. Short bursts then cost bandwidth at a time when none is needed, and they keep a trickle of small events moving to the host. Refresh takes the port at a burst boundary ahead of all three and only adds latency.

.. list-table:: Stalls (``event_ready`` low)
   :header-rows: 1

   * - Stall
     - Condition
   * - ring full
     - words accepted - ack = 64 MiB
   * - staging full
     - words accepted - sdram = 2 pages
   * - close pending
     - a partial event is being closed
   * - processing domain in reset
     - ``proc_in_reset`` or ``clock_loss`` is asserted
   * - sys reset
     - ``sys_rst`` is asserted

Both occupancies count a word when the port accepts it, so they include the word in the store, and both full conditions are registers. ``event_ready`` therefore depends only on registers and on the reset inputs, and space freed in one cycle is offered to the input from the next. Because a staging slot is freed at most every second cycle, this costs no rate. A ring-full stall backs up the event FIFO, and the processing side then refuses triggers and counts dead time. An event must be shorter than the ring, or the ring could fill with one open event that can never commit. The largest image A event is about 32 KiB, so the bound is far away.

Acknowledge and rewind
^^^^^^^^^^^^^^^^^^^^^^

The packetizer passes on every acknowledge from the data host as it arrives, and the manager applies the sender rules of the host link protocol. An acknowledge *a* is dropped unless latched < *a* <= sent and *a* is a multiple of 8, and one that passes replaces the latched value. The manager also runs the resend time-out (``CTRL_NET_TIMEOUT``), which sets a rewind latch. Both are applied only at a burst boundary, in the apply step, in this order:

1. ack := the acknowledge registered at prepare, which frees the words below it, and send := ack if send lay below it.
2. On a rewind registered at prepare, send := ack, and the rewind latch is cleared.

An acknowledge or a time-out that arrives after the cycle before prepare waits for the next boundary.

Holding the acknowledge until the burst ends keeps a read burst from running on over words that it has just freed and, as the model showed, from reading past commit. Nothing is freed later than one page burst (about 4 us) after the acknowledge arrives.

Clock loss close
^^^^^^^^^^^^^^^^

When the processing domain is held in reset, whether after a clock loss, a capture fault or a host reset, ``proc_in_reset`` rises and the event FIFO's processing half is reset with the domain. If an event is open after the input store of a cycle in which ``proc_in_reset`` or ``clock_loss`` is asserted, the manager raises close pending and, at the next burst boundary, closes it. The word in the store counts here: a header still in the store opens an event, and a ``last`` word in the store closes one, so a reset that arrives while a word is between port and store is treated exactly like one that arrives a cycle later.

In the RTL the port stalls in the cycle in which either input rises, but close pending rises a cycle later, because the close logic takes both inputs from registers of its own (they come from the control unit, far across the system box). The stall guarantees that no word is accepted in between, so the event is open after that cycle's store exactly when it was open after the store of the cycle of the request, and the close is the one described above. A request of a single cycle would otherwise let the port take a word in the cycle after it, so the port stays shut for that cycle when the request finds an event open. After a longer request the port takes a word in the first cycle after it ends, as before.

* The header word 0 of every open event is kept in a register when it is stored. The patched header is that copy with length [31:0] set to write - start (in 64-bit words, header included, with start the offset of the header) and flags [55:48] OR'd with ``FLAG_TRUNCATED``, and with ``FLAG_CLOCK_LOSS`` when ``clock_loss`` was asserted by the time of the close. A host reset of the processing domain raises ``proc_in_reset`` alone, so its cut event carries ``FLAG_TRUNCATED`` only.
* If the header is still in the staging buffer (start >= sdram), it is overwritten there in one cycle.
* Otherwise a one-word write burst (the patch burst) writes it to SDRAM at start.
* commit := write, and close pending is cleared, in the start step for a patch in the staging buffer and in the cycle after the patch burst otherwise.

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
     - different slots, because the input stalls while the words accepted above sdram fill 2 pages. A word accepted once a full staging buffer is released goes into the slot whose word the SDRAM port finished a cycle or more earlier.
   * - input store and a close on the staging write port
     - cannot meet, because close pending and the processing reset stall the port, and the close acts at least two cycles after the last word accepted
   * - write burst and read burst on the SDRAM port
     - the write wins at the burst boundary, the read waits for the next
   * - acknowledge or rewind and a read burst on send
     - both latched and applied at the burst boundary, acknowledge first
   * - close and a write burst on the header word
     - the close waits for the burst boundary
   * - patch burst and a read of the header
     - cannot meet, because the header lies above commit until the patch is done
   * - write burst and unfreed ring words
     - cannot meet, because the input stalls while the words accepted above ack fill 64 MiB
   * - processing reset and a word between port and store
     - the word is stored, and the close that follows sees the event as the store leaves it

Reset
^^^^^

A sys reset clears every pointer to zero, empties both latches and the staging buffer, and abandons any burst. A reset of the processing domain alone leaves the manager running. Its only effects are the close above and the stall while ``proc_in_reset`` or ``clock_loss`` is asserted.

Model
^^^^^

``models/event_buffer.m`` fires one rule per sys_clk cycle that runs the four stages and the boundary step of that cycle with a choice of inputs: whether the event FIFO shows a word, the length declared by a new event's header, whether the SDRAM port moves a word, and whether the read buffer has room. Every register of the pointer pipeline in the tables above is a variable of the model, and each takes its next value from the values at the start of the cycle. Registers that a step does not use are undefined, which keeps the state count down. Acknowledges and the resend time-out arrive between cycles and are latched, as in the design. The processing reset rises between cycles, lasts at least one cycle and makes the event source give up its event. Each word carries its stream offset as a tag, and a ghost table records, at every commit, what each ring slot must contain.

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
     - events start below offset 5, so at most 8 words
   * - processing reset
     - any number
     - at most one
   * - SDRAM port
     - half a stream word per cycle at most
     - a stream word in any cycle, or none

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - a write burst never writes over an unfreed word or reads a slot not yet stored, no word is freed above the latched acknowledge, and the input store never meets a close on the staging write port
   * - only committed words sent
     - every word read lies in ack <= send < commit
   * - order and data
     - every word read carries its own offset as tag and equals what was committed at that offset, including a patched header
   * - pointer order
     - invariant on the five pointers, and ring and staging occupancy within their sizes
   * - no deadlock
     - liveness, from every state a state is reachable where no event is open or in the store, every written word is freed and the stream has reached offset 5

Cover properties make sure that every collision above is reached, and the run fails if one is not: a close with the header in the staging buffer and one with it in SDRAM, an acknowledge and a rewind waiting for a read burst, a close waiting for a burst, the ring full, the staging buffer full, a resend in progress and a word in the store as the processing reset begins.

The constant ``PATCH_HEADER`` selects the image A close (patch) or the image B close (drop), and ``models/run`` checks both. The model leaves out SDRAM refresh and timing beyond the choice to move a word or not, the send queue beyond its room or no room state, the acknowledge values that the host link rejects and the two cycles the manager takes to check one, how the manager tells the two images apart, the difference between a clock loss and a host reset (only the header's clock-loss flag), a sys reset during traffic, and more than one processing reset. With events starting below offset 7, as in the first version of the model, the liveness check ran past five minutes, so the stream was cut to offset 5. It still reaches every cover above.

.. list-table:: Runs of ``models/run`` (15 threads, times vary with machine load)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - event buffer, image A close
     - 2,869,074
     - 17,764,964
     - 121 s
   * - event buffer, image B close
     - 1,798,075
     - 11,506,535
     - 75 s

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
     - pointer order, send is left below the freed words
     - ``buffer_ack_at_burst_boundary``
   * - ring stall ignores the word in the store (``bug_ready_ignores_store``)
     - ring holds every unfreed word
     - ``full``, which stalls at exactly the ring size
   * - close ignores the word in the store (``bug_close_ignores_store``)
     - the event stays open after the source gave it up, and a later close reads an undefined start
     - ``buffer_close_word_in_store``
   * - apply takes the latch as it stands at prepare, not as the registered distances saw it (``bug_prepare_reads_latch``)
     - pointer order, ack passes a send that was not flushed
     - none yet in the unit testbench
