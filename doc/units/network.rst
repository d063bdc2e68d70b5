Network: Gigabit Ethernet host link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host link is a gigabit Ethernet interface with just enough of ARP, IPv4 and UDP to carry the register protocol and the event data stream of the host link protocol section. It sits in ``eth_subsystem`` and runs on ``sys_clk`` (125 MHz), which at one byte per cycle is exactly the RGMII byte rate. Only the receive front end runs on the PHY's receive clock. It strips the preamble, checks the FCS and hands whole frames to the system domain through the receive frame FIFO.

In the system domain a parser checks each frame byte by byte as it streams past and acts on it only when the FIFO's end marker says the frame was good. ARP requests for ``net_ip`` are answered. Register requests go to the register server, which classifies them against the owner and the response cache and executes them on the register bus. Acknowledges go to the event buffer manager. On the transmit side a frame builder picks one of three pending frames (ARP reply, register response, data packet), assembles its header and feeds the transmit MAC one byte per cycle.

.. list-table:: Submodules
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``eth_rgmii_io``
     - both
     - ``ODDRX1F`` for TXD, TX_CTL and TXC, ``IDDRX1F`` for RXD and RX_CTL
   * - ``eth_mac_rx``
     - ``rx_clk``
     - preamble and SFD, FCS check, length check, FIFO write with end marker
   * - ``async_fifo``
     - both
     - receive frame FIFO, 4,096 x 9 bits, Gray-coded pointers
   * - ``eth_rx_parser``
     - ``sys_clk``
     - Ethernet, ARP, IPv4 and UDP checks, request staging, acknowledges
   * - ``eth_reg_server``
     - ``sys_clk``
     - owner, response cache, register bus master
   * - ``eth_packetizer``
     - ``sys_clk``
     - data host, two packet slots, acknowledge output
   * - ``eth_tx_builder``
     - ``sys_clk``
     - transmit arbitration, IPv4 header checksum, header and payload byte stream
   * - ``eth_mac_tx``
     - ``sys_clk``
     - preamble and SFD, padding, FCS, inter-frame gap

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - 1
     - in
     - ``sys_clk`` and its reset
   * - ``clk_shift``
     - 1
     - in
     - ``sys_clk_shift``, 90 degrees behind ``clk``, for TXC only
   * - ``rx_clk``
     - 1
     - out
     - RGMII RXC on its global net, for the clock monitor
   * - ``rgmii_*``
     - 1 or 4
     - pins
     - RGMII, all through I/O-cell DDR registers
   * - ``net_mac``, ``net_ip``
     - 48, 32
     - in
     - board addresses, system-domain levels from the control registers
   * - ``net_reg_port``, ``net_data_port``
     - 16, 16
     - in
     - UDP ports of the register server and of the data stream
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 16, 32
     - out
     - register bus request, a 1-cycle pulse, at most one outstanding
   * - ``reg_ack``, ``reg_rdata``, ``reg_status``
     - 1, 32, 2
     - in
     - register bus answer, a 1-cycle pulse
   * - ``send_valid``, ``send_ready``, ``send_offset``, ``send_words``
     - 1, 1, 64, 8
     - in, out, in, in
     - one data packet offered by the event buffer manager
   * - ``send_data``, ``send_data_valid``, ``send_data_last``, ``send_data_ready``
     - 64, 1, 1, 1
     - in, in, in, out
     - the packet's words
   * - ``ack_valid``, ``ack_offset``
     - 1, 64
     - out
     - an acknowledge from the data host, passed on unchanged
   * - ``status``
     - 32
     - out
     - counters and flags, see Status

``eth_subsystem`` has one parameter, ``LEASE_CYCLES`` (default 125,000,000, the 1 s owner lease). Testbenches shorten it.

Receive path
^^^^^^^^^^^^

The receive MAC registers the ``IDDRX1F`` outputs once. A byte is ``{Q1, Q0}`` of RXD (low nibble on the rising edge), ``RX_DV`` is Q0 of RX_CTL and ``RX_ER`` is Q0 xor Q1. A frame starts at the first SFD after any number of preamble bytes and ends when ``RX_DV`` falls. Every byte passes a four-byte delay line, so the FCS is checked (register value 0xDEBB20E3 after the FCS) but never written to the FIFO. The end marker follows the last data byte.

.. list-table:: Receive FIFO word
   :header-rows: 1

   * - Bit 8
     - Bits 7:0
   * - 0
     - frame byte
   * - 1
     - end marker: bit 0 good, bit 1 FCS error, bit 2 overflow, bit 3 length outside 64 to 1,522 bytes, bit 4 ``RX_ER`` seen

A frame that finds the FIFO full is cut at that point and its marker carries the overflow flag. That marker then waits for room, and the MAC keeps following the line meanwhile. A frame that starts while the marker still waits is not written at all. The MAC sends one pulse for it through ``pulse_sync`` to the system domain, where it counts as a dropped frame in status bits 15:8 and sets bit 29, like an overflow marker. So every frame either reaches the FIFO with its marker or is counted, and the count has no limit. Frame starts are at least 84 receive cycles apart (a 64-byte frame, preamble and gap), far more than the toggle synchronizer needs between pulses. For example, with seven 562-byte requests waiting in the FIFO behind a long request, the eighth is cut after the 183 words that still fit, and every later frame is counted until the parser frees room for the marker. A frame already running when the receive domain leaves reset is skipped whole.

The parser takes one FIFO word per cycle. Nothing in a frame has any effect until its marker arrives good. The table lists what each kind of frame must satisfy. Anything else is dropped silently.

.. list-table:: Accepted frames
   :header-rows: 1

   * - Frame
     - Conditions
   * - ARP request
     - destination ``net_mac`` or broadcast, ethertype 0x0806, hardware type 1, protocol 0x0800, lengths 6 and 4, operation 1, target protocol address ``net_ip``
   * - UDP (any port)
     - destination ``net_mac``, ethertype 0x0800, version 4 with a 20-byte header (no options), no fragment (MF clear, offset 0), protocol 17, destination ``net_ip``, header checksum good, UDP length equal to the IP total length less 20, frame at least as long as the IP total length, UDP checksum good or 0
   * - register request
     - UDP to ``net_reg_port``, opcode 1 or 2, count 1 to 64, UDP payload exactly 4 + 8 x count bytes
   * - acknowledge
     - UDP to ``net_data_port``, UDP payload exactly 8 bytes, offset a multiple of 8

The UDP checksum of a received datagram is checked unless it is 0 (none sent). It is cheap: the parser keeps a ones' complement sum of the datagram's words as they stream past (add and carry fold in alternate cycles) and sums the pseudo-header while the UDP header arrives. The total is 0xFFFF exactly when the datagram sum equals the complement of the pseudo-header sum (or both are 0xFFFF), so the check at the marker is a comparison. It added about 300 logic cells and 170 flip-flops, and it makes every marker wait two cycles after the last byte, one for the last carry fold and one for the registered comparison. Only datagrams of even length can be accepted, so the sum has no odd-byte pad. TTL and type of service are ignored.

The parser reads the receive FIFO through a buffer of two words. The FIFO's word lands in one register with no logic in front of it, because it comes straight from a block RAM output, and a word that the parser does not take moves to a spare register behind it, which goes first. ``in_ready`` is a register that says the buffer has room, so the parser's decision to take a word does not reach the FIFO's read pointer. That decision once ran from the parser's field verdicts into the FIFO's Gray read pointer in 7.99 ns in the full device. A word reaches the parser in the cycle after the FIFO gives it, as before.

The parser has two stages. When it takes a word from the FIFO it registers the word together with everything that depends only on the byte count: one flag for each byte position of the headers (0 to 46), the field ranges, the two length tests of the marker (at least 60 bytes, at least the IP total length plus 14) and the expected byte of each address field (the byte of ``net_mac``, ``net_ip`` or the fixed ARP fields due at that position). In the next cycle each check compares the registered byte with a constant or a registered expected byte and updates one registered bit for its field. Two-byte fields (ethertype, destination port, UDP length and a zero UDP checksum) are checked a byte at a time, and arithmetic that a check needs (the IP total length less 20, the UDP length less 12, the fold of the header sum) is registered a byte or more ahead. Every cycle the field bits are gathered into one registered bit per kind of frame (ARP, register request, acknowledge), all of them final by byte 49. The verdict at the marker is then an AND of at most six registered bits, and no check reads the byte count in the cycle in which it decides.

Register request entries are written into the server's 64-entry staging memory as the frame streams past, and the request itself reaches the server at the marker. The parser does not start a new frame while the server is busy with a request (from the request to the end of its response on the wire), so later frames, acknowledges included, wait in the receive FIFO in arrival order. The FIFO holds seven of the largest requests (559 words each, frame without FCS plus the end marker). This is the queueing the host link protocol section relies on.

Transmit path
^^^^^^^^^^^^^

The builder chooses among the three sources in rotating order, in which the source that sent the last frame goes to the back. When all three are pending the order is ARP reply, register response, data packet, and a source never waits for more than two frames of the others, so none starves. A data frame is the longest at 12.3 us, so an ARP reply or register response waits at most about 25 us for the MAC.

For the chosen frame the builder latches the source's fields, sums the IPv4 header in a four-cycle pipeline and loads a 50-byte header register: the 42 bytes of Ethernet, IPv4 and UDP headers (or a whole ARP reply) followed by up to 8 bytes of payload prefix (the 4-byte register response header, or the 8-byte stream offset). The payload follows as 64-bit words from the response cache or the packet memory, least significant byte first, with one word prefetched.

The header register is split into seven groups of eight bytes (the last has two), and each group has its own registered sending flag and ARP select. While its flag is low a group follows the frame fields, and while it is high the group shifts one byte on every ``out_ready``. This keeps every control net at 64 flops or fewer, where one decode of the builder's state once reached the set and reset of all 400 flops and cost 7 to 8 ns of routing in the full device. Yosys merges flops whose inputs are equal, so each group's flag rises in LOAD or PRIME and falls at the end of the frame or in IDLE, SELECT or SUM, a different pair of steps for each group. Any of these works, because the fields are final from LOAD on, the MAC is not ready before SEND, and the next load begins after SUM.

The transmit MAC sends the preamble and SFD, pulls the frame one byte per cycle, pads to 60 bytes, appends the FCS and waits exactly 12 byte times before the next preamble.

Transmitted IPv4 headers carry TTL 64, DF set, an identification that counts UDP frames, and the UDP checksum 0, which IPv4 permits.

Register server
^^^^^^^^^^^^^^^

The server implements the register protocol of the host link protocol section. Its state is the owner (source IP address and UDP port) with its lease, the cache (source, sequence number, opcode, count and the full response) and the current request. A request is compared against the owner and the cache in one cycle and classified in the next.

.. list-table:: Request handling, first match wins
   :header-rows: 1

   * - Condition
     - Action
   * - an owner is set and the source is not the owner
     - response with status 4 in every entry, data 0, addresses from the staging memory
   * - source and sequence number equal the cache's
     - the cached response is sent again, nothing is executed
   * - same source as the cache, sequence distance 32,768 or more
     - response with status 5 in every entry, data 0
   * - otherwise
     - the source becomes the owner, the entries are executed in order, one bus access at a time, and the response is stored in the cache, then sent

Every request from the owner restarts the 1 s lease, and when the lease runs out the owner is cleared and the cache is kept. The cache is invalid from the start of an execution until its last access has been answered. A refusal (status 4 or 5) is built from the staging memory, so it never disturbs the cache. The server takes no new request until its response has left the MAC, so the staging memory and the cache need only one buffer each.

Each access is a ``reg_req`` pulse with address and data, and the server waits for ``reg_ack`` however long it takes (the control unit's router answers every request, at the latest with ``REG_ERR_TIMEOUT``). The response entry carries the address, the bus status and the read data, or the written data for a write.

Data packets
^^^^^^^^^^^^

The packetizer implements the data stream's framing. The first acknowledge after a sys reset names the data host: its source MAC, IP address and UDP port become the destination of every data packet, and only that host's acknowledges are passed on ``ack_valid`` until the next sys reset. The board offers no data before that, because ``send_ready`` stays low. Note that the data host is therefore the first host to acknowledge after reset, as the host link protocol section fixes it, and not the host that last sent a register request.

The packet memory (512 x 64 bits) has two slots of 256 words. A packet offered on ``send_*`` is copied into the free slot at up to one word per cycle and only then handed to the builder, so a stall of the event buffer manager can never starve the MAC in the middle of a frame. One slot fills while the other is sent. A data packet carries the 8-byte offset ``send_offset`` and ``send_words`` words (1 to 183) of the stream. Every acknowledge from the data host is passed on as it arrives. The resend time-out and the rules for stale, repeated and early acknowledges belong to the event buffer manager.

Throughput
^^^^^^^^^^

A full data frame takes 1,538 byte times on the wire:

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
   * - preamble and SFD
     - 8
   * - Ethernet header
     - 14
   * - IPv4 header
     - 20
   * - UDP header
     - 8
   * - stream offset
     - 8
   * - stream data
     - 1,464
   * - FCS
     - 4
   * - inter-frame gap
     - 12
   * - total
     - 1,538

At 8 ns per byte a frame takes 12.304 us, so the stream rate is 1,464 / 12.304 us = 118.99 MB/s, 95.2% of the 125 MB/s line rate. Image A needs 100 MB/s (16% margin) and image B 64 MB/s. The rate holds only if the event buffer manager offers the next packet within one frame time, which needs 183 words in 12.3 us, well below its one word per cycle. Acknowledges use the receive direction and cost nothing here. A register response or ARP reply between data frames costs its own frame time.

Clocks, resets and crossings
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - Signal
     - Mechanism
   * - ``rx_clk``
     - ``clk``
     - receive frames
     - ``async_fifo``, Gray-coded pointers through ``sync_bit``
   * - ``clk``
     - ``rx_clk``
     - ``rst``
     - ``reset_sync`` into the receive domain, and the FIFO's paired reset
   * - ``clk_shift``
     - TXC pin
     - constant 1 and 0
     - ``ODDRX1F`` with constant inputs, no data crosses

A sys reset clears every register of the unit: owner, cache, data host, packet slots, pending ARP reply and counters. The receive domain is reset with it (asserted at once, released two ``rx_clk`` edges after ``rst``), and the receive FIFO is reset as a pair, so a partly received frame is lost whole. While ``rst`` is asserted ``send_ready``, ``send_data_ready``, ``ack_valid`` and ``reg_req`` are low, and ``TX_EN`` goes low at once. A frame cut this way ends without its FCS and the partner drops it. After ``rst`` the transmit MAC waits a full 12-byte gap before its first preamble. A frame from the PHY that is running when the receive domain leaves reset is skipped. The first register request after a sys reset is always executed, because the cache is empty. No other reset reaches the unit, and ``rx_rst`` comes from the sys reset alone. A stopped ``rx_clk`` therefore resets nothing. Reception stops, and a frame cut by the stop stays partly written in the receive FIFO, where the parser waits at it. When the clock runs again the receive MAC ends that frame at the first cycle without ``RX_DV`` and marks it bad (its FCS fails), the parser drops it and reception goes on. Transmission is not affected, and ``CTRL_STATUS`` bit 21 shows whether ``rx_clk`` is present.

Where two requests meet
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - transmit MAC
     - rotating choice among ARP reply, register response and data packet, each waits at most two frames
   * - register server
     - requests are taken one at a time in arrival order, later frames wait in the receive FIFO
   * - receive FIFO full
     - the arriving frame is cut, marked with the overflow flag and counted as bad, and a frame that starts while that marker waits for room is dropped whole and counted the same way
   * - ARP reply
     - one reply is held, a further request arriving while it waits is dropped (the host repeats ARP)
   * - packet slots
     - while both slots are full ``send_ready`` is low and the manager's offer waits
   * - acknowledges
     - from the data host only, passed on in arrival order
   * - register bus
     - one access outstanding at a time

RGMII timing budget
^^^^^^^^^^^^^^^^^^^

Both directions use the RGMII version 2.0 timing with the delay added at the transmitting end ("RGMII-ID"). We add it ourselves on transmit with the 90-degree ``sys_clk_shift``, and the PHY adds it on receive with its internal RX delay enabled (assumed, set by the PHY's strap or MDIO configuration). Figures marked assumed must be checked against the PHY and the board when they are chosen.

.. list-table:: Transmit, data to TXC at the PHY pins
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - nominal, TXC edge a quarter period (2.0 ns) after the data edge
     - 2.00
     - 2.00
   * - phase error between ``sys_clk`` and ``sys_clk_shift`` (assumed)
     - -0.15
     - -0.15
   * - duty-cycle error of the falling-edge launch (assumed)
     - -0.20
     - -0.20
   * - clock-to-output skew among the I/O-cell registers (assumed)
     - -0.30
     - -0.30
   * - board trace mismatch, 15 mm (assumed)
     - -0.10
     - -0.10
   * - available at the PHY
     - 1.25
     - 1.25
   * - PHY requirement, RGMII receiver figures (assumed)
     - 1.00
     - 1.00
   * - margin
     - 0.25
     - 0.25

.. list-table:: Receive, RXD and RX_CTL to RXC at the FPGA pins
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - PHY output with internal delay, RGMII transmitter figures (assumed)
     - 1.20
     - 1.20
   * - board trace mismatch, 15 mm (assumed)
     - -0.10
     - -0.10
   * - available at the FPGA
     - 1.10
     - 1.10
   * - ``IDDRX1F`` requirement for a centred DDR input clocked from a primary clock pin (assumed, to be taken from the device data sheet for speed grade 8)
     - 0.50
     - 0.50
   * - margin
     - 0.60
     - 0.60

The receive budget holds only with RXC on a primary clock input (PCLK) pin of the same bank as RXD and RX_CTL, so that the clock insertion delay is the one the data sheet figure includes. If the PHY cannot add its RX delay, the data needs a ``DELAYF`` of about 2 ns in each input cell, which this design does not have.

Status
^^^^^^

``status`` is a set of system-domain levels and wrapping counters, all cleared by sys reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 7:0
     - good frames received, every kind
   * - 15:8
     - frames dropped by the receive MAC (FCS, length, ``RX_ER`` or overflow)
   * - 23:16
     - register requests executed
   * - 27:24
     - register requests answered from the cache
   * - 28
     - data host known
   * - 29
     - receive FIFO overflow seen
   * - 30
     - register server busy
   * - 31
     - register port owner set

Resources and timing
^^^^^^^^^^^^^^^^^^^^

Out-of-context synthesis (``synth_ecp5 -nowidelut``) and placement (``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static``) with the flow script ``tb/unit/eth/timing``. The I/O-cell registers cannot be placed without pins, so that run replaces them by fabric registers and times only the fabric paths to and from them. The first runs reached 150 MHz. Three kinds of path were too long: block RAM outputs (4.1 ns clock-to-output) feeding logic, the receive parser's stall logic feeding its field decode, and the register server's comparisons feeding wide enables. Every block RAM output now goes straight into a register, the parser decodes fields from a registered copy of the taken word with field ranges decoded a cycle ahead, the server registers its comparisons before it classifies, and the builder latches a frame's fields in the cycle after its choice.

Out of context the parser was never the worst path, but in the full device with the shell placement locked its checks became one. Image A's system clock reached 117.5 MHz there, on a path from the parser's byte position through eight LUTs (named after ``in_udp``, ``arp_target_ok`` and ``unicast_ok``) into ``unicast_ok``, 1.84 ns of logic and 6.68 ns of routing. Each check then decoded its position from the position register, picked its expected byte by position and compared in one cycle. The parser now has the two stages described under the receive path, and no check reads the byte count in the cycle in which it decides. Synthesized alone (``synth_ecp5 -nowidelut``, then ``nextpnr-ecp5`` as above with ``--router router2 --freq 167``), the parser went from 153.0 and 149.8 MHz on seeds 1 and 2 to 210.2 and 184.8 MHz. Its worst paths are now adders (the count against the UDP end, the header sum), where they were the position compares into ``udp_sum`` and into the pseudo-header enables.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Specification
   * - logic cells (``TRELLIS_COMB``)
     - 3,456 (2,330 LUT4 and 382 CCU2C after synthesis)
     - 5,000 LUTs
   * - LUT RAM (``TRELLIS_RAMW``)
     - 18
     -
   * - flip-flops
     - 3,116
     -
   * - block RAMs (``DP16KD``)
     - 8 (receive FIFO 2, packet memory 2, staging 2, response cache 2)
     - 12
   * - ``clk``, target 167 MHz, seeds 1, 2, 3
     - 176.4, 180.8, 172.2 MHz
     - 125 MHz
   * - ``rx_clk``, target 167 MHz, seeds 1, 2, 3
     - 214.3, 222.6, 233.3 MHz
     - 125 MHz

The figures are from commit bcce6d8. The receive clock was not run again with ``FREQ=187``, but every seed is above 187 MHz at the 167 MHz target. The worst system paths are block RAM outputs into the register server's staging word and into the parser's landing register.

Verification
^^^^^^^^^^^^

``tb/unit/eth/run`` lints the RTL with Verilator ``-Wall`` (package parameters unused by this unit are waived) and runs ``tb_eth`` in Verilator. The testbench connects ``eth_subsystem`` to the RGMII host model ``tb/models/rgmii_host.sv``, a register stub with a software trigger counter, and an event source stub that follows the sender rules of the host link protocol section with a 20 us resend time-out. The PHY clock runs 100 ppm fast against ``sys_clk``. The host model checks every frame from the board for preamble, FCS, minimum length and inter-frame gap, and every data packet against the stream pattern.

.. list-table::
   :header-rows: 1

   * - Step
     - Checked
   * - ARP
     - reply fields for ``net_ip``, no reply for another address
   * - register write and read
     - 4 writes and 64 reads, entry fields, IPv4 header checksum of the response, bus access counts
   * - repeated sequence number
     - answered from the cache with the old data, no bus access, replay counter
   * - repeat during execution
     - the repeat waits in the receive FIFO and is answered from the cache
   * - lost response
     - executed once, the repeat answered from the cache
   * - lost request
     - nothing executed, the repeat executed once
   * - bad FCS, ``RX_ER`` in a frame
     - no execution, no response, bad-frame counter
   * - UDP checksum
     - a wrong checksum drops the request, checksum 0 is accepted, every other frame from the host carries a correct one
   * - malformed requests
     - opcode 3, count 0 and count 65 dropped without a response
   * - decode error
     - status 1 in the entry
   * - sequence wrap
     - 0xFFFF then 0x0000 both executed
   * - receive FIFO overflow
     - 16 requests of 64 reads from 16 hosts sent back to back while the first executes for about 150 us: every frame answered or counted in bits 15:8, bit 29 set, at least one frame dropped whole behind a waiting marker
   * - protocol cases ``register_repeat_after_second_host``, ``register_second_host_interleave``, ``register_stale_copy``
     - as written in the case files, with the trigger registers of the stub
   * - stream with stalls
     - offsets, data and acknowledges for 10 packets of 20 words, the first acknowledge names the host, acknowledges from another host or not a multiple of 8 dropped
   * - back-to-back packets
     - 6 packets of 183 words: frame spacing 12,304 ns, 118.99 MB/s, gap exactly 12 bytes
   * - protocol cases ``stream_free_only_acknowledged``, ``stream_resend_from_acknowledge``
     - as written in the case files, the stub standing in for the manager's pointers
   * - sys reset in mid-frame
     - the cut frame is seen once as bad by the host, no port active in reset, no data accepted in the first cycles after it before a host is known, ARP, the first request after reset executed with the last sequence number, the stream from offset 0

The same testbench was also run once under Icarus Verilog 13 and passed there too. That run is not part of the run script. The run script fails if any link case file (``register_*`` and ``stream_*``) in ``tests/cases/protocol`` has not been replayed. The event buffer cases in the same folder concern the manager and are not run here.

Not covered by the testbench: the owner lease running out while a request executes, VLAN-tagged frames (dropped by the ethertype check), and the RGMII pin timing, which no simulation here models.
