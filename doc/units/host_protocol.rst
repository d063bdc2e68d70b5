Host link protocol
~~~~~~~~~~~~~~~~~~

The board talks to one host over UDP on a standard 1,500-byte MTU, so every datagram carries at most 1,472 bytes of UDP payload. Two UDP ports are used, both set in ``CTRL_NET_PORTS``: the register port ([15:0]) and the data port ([31:16]). Register traffic is request and response, one request at a time per host, with a sequence number that lets the board answer a repeated request from a cache instead of executing it twice. Event data is a single byte stream that the board sends with stream offsets and that the host acknowledges cumulatively, and lost data is recovered by go-back-N resend. All multi-byte fields are little-endian.

Both protocols were model-checked in Murphi (``models/host_link.m``) before the register server and packetizer RTL were written. The rules below are what the model checks, and where the model forced a choice the reason is given.

Register protocol
^^^^^^^^^^^^^^^^^

Packet formats
""""""""""""""

.. list-table:: Register request (host to register port)
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0-1
     - ``seq``
     - sequence number, u16
   * - 2
     - ``opcode``
     - 1 read, 2 write
   * - 3
     - ``count``
     - number of entries *n*, 1 to 64
   * - 4 + 8k, 2 bytes
     - ``address``
     - register word address, u16
   * - 6 + 8k, 2 bytes
     - reserved
     - sent as zero, ignored
   * - 8 + 8k, 4 bytes
     - ``data``
     - write data, ignored for a read

.. list-table:: Register response (register port to the request's source)
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0-1
     - ``seq``
     - copied from the request
   * - 2
     - ``opcode``
     - request opcode | 0x80
   * - 3
     - ``count``
     - copied from the request
   * - 4 + 8k, 2 bytes
     - ``address``
     - copied from entry *k*
   * - 6 + 8k, 2 bytes
     - ``status``
     - see the status table
   * - 8 + 8k, 4 bytes
     - ``data``
     - read data, or the written data for a write

The largest request and response are 516 bytes, well inside one datagram. A datagram on the register port whose opcode is not 1 or 2, whose count is 0 or above 64, or whose length is not 4 + 8n is dropped without a response and leaves the cache and the owner unchanged.

.. list-table:: Entry status
   :header-rows: 1

   * - Code
     - Meaning
     - Effect of the entry
   * - 0
     - ok
     - done
   * - 1
     - decode error: no register at that address, a write to a read-only capture register,
       or a role that did not answer within 64 processing cycles
     - not done, except after a role time-out (see below)
   * - 2
     - target domain held in reset
     - not done when the domain was held at the request, otherwise possibly done (see below)
   * - 3
     - time-out, target clock did not answer
     - possibly done (see below)
   * - 4
     - not owner, another host holds the register port
     - not done
   * - 5
     - stale sequence number
     - not done

Codes 0 to 3 are the register bus codes (``REG_OK`` to ``REG_ERR_TIMEOUT``). Codes 4 and 5 are set by the register server for the whole request, in every entry, with data 0.

Codes 1 to 3 leave the access undone in every case but three, which all follow an access that had already reached its target:

* Code 1 after a role time-out. The role received the access and may carry it out at any time, before or after the answer.
* Code 2 for an access that was open when the sequencer held the domain. The target may have carried it out before the answer, and never after it, because the hold resets the domain in the same cycle as the answer.
* Code 3 after a time-out of the register bridge. The target may have carried it out before the answer. A capture register access is never carried out after it. A processing access that was already inside the processing shell's register pipeline, or had been passed to the role, when ``proc_clk`` stopped is carried out when the clock runs again, which the recovery does on the fallback clock before it holds the domain.

A code 2 or 3 given at once, because the domain was already held or the bridge had not recovered from an earlier time-out, means the access never reached the target. The host cannot tell these cases apart from the status alone, so a write answered with code 2 or 3, or with code 1 in the role window, must be read back once the domain runs again.

Server state
""""""""""""

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
     - After sys reset
   * - owner
     - source IP address and UDP port of the host holding the register port
     - none
   * - owner lease
     - time since the owner's last request, 1 s (assumed, fixed)
     - stopped
   * - cache
     - source, ``seq`` and the full response of the last executed request
     - empty
   * - executing
     - a request is being executed on the register bus
     - no

Request handling
""""""""""""""""

Requests are taken from the receive frame FIFO one at a time, in arrival order. While a request executes, later datagrams wait in that FIFO, and a datagram that finds it full is dropped by the MAC. The host sees such a drop as a loss and repeats its request, so the server needs no busy answer. A request is classified as follows, first match wins:

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - an owner is set and the source is not the owner
     - answer status 4, do not execute
   * - the source is the cached source and ``seq`` equals the cached ``seq``
     - send the cached response again, do not execute
   * - the source is the cached source and (``seq`` - cached ``seq``) mod 65,536 is 32,768 or more
     - answer status 5, do not execute
   * - otherwise
     - take ownership for the source, execute the entries in order, store the response in the cache, send it

Execution runs every entry in order even when an earlier entry fails, and the response carries each entry's own status. The response is stored in the cache before it is sent, so a response lost on the network is always still in the cache. The owner lease restarts on every request from the owner and, when it runs out, the owner is cleared while the cache is kept.

Host rules
""""""""""

The host keeps at most one request outstanding on the register port. It gives each new request the previous ``seq`` plus one (mod 65,536) and repeats a request, unchanged, when no matching response has come back within its own retry time. It accepts a response only if ``seq`` matches its outstanding request and drops every other response as a late copy. On status 4 it repeats the request later. On status 5 it adds 32,768 to its ``seq`` and sends the request again as a new one, which happens only when the host restarts with a number the board still holds as recent. A host must give up on a request within 0.5 s (assumed) so that no copy of it outlives the 1 s owner lease.

Decisions
"""""""""

First request after reset
  The cache is empty, so any ``seq`` is new. A host that starts after the board therefore needs no handshake.

Sequence number wrap
  Only the distance to the cached ``seq`` counts, so 65,535 followed by 0 is an ordinary step. A pure equality test would be enough for a channel that only loses, but one that duplicates and reorders can deliver an old copy of request *k* - 1 after request *k* has run. The model, run with equality alone, executed such a copy a second time. The half-space test rejects it, provided no copy lives longer than 32,767 requests, which on a LAN is certain.

A second host
  The cache holds one response. Run without the owner rule, the model executed a repeat a second time: host A's repeat arrived after host B's request had replaced the cache. Ownership removes this. The lease only runs out when nothing of the owner's is in flight, which is what the 0.5 s retry limit and the 1 s lease provide. The cache is keyed by source as well as ``seq``, so a new owner that happens to use the previous owner's number is executed, and a late repeat from the old owner is refused with status 4.

A request while the previous one executes
  It waits in the receive frame FIFO and is classified after the execution ends. A repeat of the executing request is then answered from the cache.

Loss of a request or of its response
  Both look the same to the host, which repeats the request. A lost request is executed when its repeat arrives, a lost response is sent again from the cache.

A sys reset empties the cache, so a repeat that crosses a sys reset is executed a second time. The protocol offers no protection against this, and the model leaves the case out.

Event data stream
^^^^^^^^^^^^^^^^^

The event buffer holds one byte stream whose offsets count bytes from the start of acquisition in 64 bits. The packetizer sends the committed part of it to the host in data packets and the host acknowledges how much it has received.

.. list-table:: Data packet (data port to host)
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0-7
     - ``offset``
     - stream offset of the first payload byte, u64
   * - 8 onwards
     - payload
     - 8 to 1,464 bytes of the stream, a multiple of 8

.. list-table:: Acknowledge (host to data port)
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0-7
     - ``offset``
     - every stream byte below this offset has been received, u64

The stream is a sequence of 64-bit words, each sent least significant byte first. Image A writes events and image B writes hits of two words each, in the formats of the specification's section Event formats. An image B hit reads as follows.

.. list-table:: Image B hit
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:16
     - timestamp of the sample before the CFD zero crossing, u48
   * - 0
     - 15:14, 13:4, 3:0
     - sync epoch, CFD fraction in 1,024ths of a sample, channel
   * - 1
     - 63:48, 47:40
     - energy (u16), flags
   * - 1
     - 39:20, 19:0
     - long-gate charge and short-gate charge, each a signed 20-bit number

A datagram of any other length on the data port, or an acknowledge whose offset is not a multiple of 8, is dropped. The first acknowledge after sys reset (normally offset 0) names the host: its source address and UDP port become the destination of every data packet, and acknowledges from other sources are dropped until the next sys reset. The board sends no data before that first acknowledge.

Sender state
""""""""""""

.. list-table::
   :header-rows: 1

   * - Pointer
     - Meaning
     - Register
   * - commit
     - end of the last complete event, the limit of what may be sent
     - ``CTRL_BUF_WRITE``
   * - send
     - offset of the next byte to send
     - ``CTRL_BUF_SEND``
   * - sent
     - highest offset ever sent
     -
   * - ack
     - acknowledged offset, every byte below it is freed
     - ``CTRL_BUF_ACK``

The pointers always satisfy ack <= send <= sent <= commit. The event buffer manager keeps them and applies the rules below, and the packetizer only frames packets and passes acknowledges on. The event buffer protocol defines how the pointers move inside the manager.

Sender rules
""""""""""""

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Action
   * - send a packet
     - send < commit and send - ack < 1 MiB (the send window)
     - payload from send, up to 1,464 bytes, not past commit or ack + 1 MiB; send and sent advance
   * - acknowledge *a*
     - *a* <= ack (stale, repeated or overtaken)
     - drop
   * - acknowledge *a*
     - *a* > sent (beyond anything sent)
     - drop
   * - acknowledge *a*
     - ack < *a* <= sent
     - ack := *a*, freeing the space, send := max(send, *a*), restart the time-out
   * - time-out
     - ack < sent and no acknowledge progress for ``CTRL_NET_TIMEOUT`` microseconds
     - send := ack (go-back-N), count in ``CTRL_BUF_RESENDS``, restart the time-out

The window bounds what one resend repeats. At 118 MB/s of payload, 1 MiB allows the host 8.9 ms between acknowledges before the window stalls the sender.

Receiver rules
""""""""""""""

The host keeps one offset, *received*. A packet is accepted if ``offset`` <= *received* < ``offset`` + length, and then *received* becomes ``offset`` + length and only the bytes above the old *received* are used. Every other packet is a duplicate or lies beyond a gap, and is dropped. After each data packet, accepted or not, the host sends an acknowledge of *received*. The host need not buffer out-of-order packets, since go-back-N resends them.

Decisions
"""""""""

Stale, repeated and reordered acknowledges
  Acknowledges are cumulative, so anything at or below ack carries no news and is dropped.

An acknowledge beyond what was sent
  A correct host never sends one (the model checks that no state produces one). The board drops it rather than freeing bytes the host cannot have.

An acknowledge during a resend
  It frees as usual and moves send up to it, so bytes the host already holds are not sent again. Inside the manager this takes effect at the next SDRAM burst boundary.

Buffer full
  The event buffer writer stalls, ``event_ready`` goes low, the event FIFO fills and the processing side refuses triggers and counts dead time. Nothing is dropped.

Reset
^^^^^

The register server, the packetizer and the event buffer manager are all in the sys domain, and a sys reset clears owner, cache, data destination and every stream pointer, so the stream restarts at offset 0. While the sys domain is in reset the MAC accepts no frame. A reset of any other domain leaves both protocols running: register entries aimed at that domain return status 2, and the event stream only loses what the clock loss close of the event buffer removes.

Model
^^^^^

``models/host_link.m`` holds hosts, register server, packetizer and an abstract event buffer, joined by four channels (request, response, data, acknowledge). The register channels hold three messages each and the stream channels two, in any order, and any message can be lost, duplicated or overtaken. A full channel loses the message, as a UDP transmit queue would. The two halves share no state, so ``models/run`` checks each with the other switched off.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - sequence number
     - 16 bits
     - 8 values, half-space test at 4
   * - hosts
     - any
     - 2, three requests from host 0 (numbers 6, 7, 0) and two from host 1 (numbers 6, 7)
   * - register effect
     - any
     - one counter that every execution increments
   * - stream
     - 64-bit offsets
     - 5 words of 1 bit each
   * - event buffer
     - 64 MiB
     - 3 words
   * - packet
     - 183 words
     - 2 words
   * - window
     - 1 MiB
     - 2 words

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check
   * - no request executed twice
     - assertion at execution
   * - responses match requests
     - the accepted response names the host's outstanding request and carries the data of its execution
   * - unexpected message
     - a status 5 for the outstanding request, or an acknowledge beyond sent, is an error
   * - no freed byte resent
     - assertion at every send, send >= ack
   * - no unacknowledged byte freed
     - invariant ack <= received
   * - order and data
     - every accepted word equals the word committed at that offset
   * - no deadlock
     - liveness, from every state a state is reachable where every request is answered and every word is received and freed

Cover properties make sure that the model reaches the cases the decisions above are about, and the run fails if one is never reached: a second host refused, a stale copy refused, a repeat of the executed request in flight, a request waiting while another executes, the sequence number wrapped, an acknowledge ahead of a resend, a packet after a gap, a duplicate packet, the send window full and the event buffer full.

Deadlock detection of the tool is off because the final state has nothing left to do, and the liveness property covers deadlock. Its witness paths include the ones on which the channel stops losing, so it shows that the host receives everything once losses stop.

The model leaves out sys reset during traffic, the owner lease time-out as a time (it may run out whenever the owner is idle with nothing in flight), malformed datagrams, the entry statuses 1 to 3, and the window and packet sizes of the design.

.. list-table:: Runs of ``models/run`` (15 threads, times vary with machine load)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - register half
     - 169,432
     - 1,886,778
     - 12 s
   * - stream half
     - 482,637
     - 4,079,660
     - 32 s

Planted bugs
""""""""""""

``models/run`` also checks copies of the model with one line changed, and fails unless each is caught. Each counterexample is a testbench case in ``tests/cases/protocol``.

.. list-table::
   :header-rows: 1

   * - Bug
     - Caught by
     - Case
   * - a repeated request is executed (``bug_repeat_executed``)
     - request executed twice, found with the second host
     - ``register_repeat_after_second_host``
   * - no owner rule (``bug_no_owner``)
     - request executed twice
     - ``register_second_host_interleave``
   * - equality test only, no stale test (``bug_no_stale_test``)
     - request executed twice, by a delayed copy
     - ``register_stale_copy``
   * - ack moves to send instead of the acknowledged offset (``bug_free_to_send``)
     - no unacknowledged byte freed
     - ``stream_free_only_acknowledged``
   * - time-out resends from send instead of ack (``bug_resend_from_send``)
     - liveness, a lost packet is never sent again
     - ``stream_resend_from_acknowledge``
