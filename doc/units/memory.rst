Memory: SDRAM controller and event buffer manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event memory is 64 MiB of SDR SDRAM on a 32-bit bus at 125 MHz. We assume two x16 256 Mb
parts (4 banks of 8,192 rows of 512 columns each) sharing address and command lines, run at CAS
latency 3. Both modules of this unit run on ``sys_clk``. ``sdram_ctrl`` turns page-sized
transfer commands into SDRAM commands, and ``event_buffer`` keeps the event stream in the
SDRAM as a ring and serves it to the packetizer.

SDRAM controller
^^^^^^^^^^^^^^^^

Every command from the client opens one row, moves 1 to 512 words in a single full-page burst,
ends the burst with BURST TERMINATE and precharges the bank. All banks are therefore closed
between commands, and a refresh can be issued at any command boundary without extra
precharges. A second command can wait in a holding register while a burst runs, so bursts follow
one another without a gap on the client side.

The 24-bit word address is split as follows. The bank bits sit just above the column, so a ring
written in order moves to the next bank at every page.

.. list-table::
   :header-rows: 1

   * - Address bits
     - SDRAM field
   * - 8:0
     - column
   * - 10:9
     - bank
   * - 23:11
     - row

.. list-table:: Client port
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``
     - 1, 1
     - in, out
     - command handshake. ``cmd_ready`` is low in reset and during the power-up sequence.
   * - ``cmd_write``
     - 1
     - in
     - 1 for a write burst, 0 for a read burst
   * - ``cmd_addr``
     - 24
     - in
     - word address of the first word (32-bit words)
   * - ``cmd_words``
     - 10
     - in
     - 1 to 512 words, never crossing a 512-word page. A burst that would cross wraps to the
       start of the same row.
   * - ``wr_data``, ``wr_ready``
     - 32, 1
     - in, out
     - write data, pulled. The client must present the next word of the oldest write command at
       all times, and a word is taken in every cycle with ``wr_ready`` high. ``wr_ready`` is a
       register output and is high for exactly ``cmd_words`` cycles per write command.
   * - ``rd_data``, ``rd_valid``
     - 32, 1
     - out
     - read data, pushed in command order, one word per cycle with ``rd_valid`` high. There is
       no back-pressure, so the client must have room for a whole burst when it issues a read.

Commands are executed strictly in order, so a read issued after a write to the same address
returns the new data. On an idle controller the first read word is sampled with ``rd_valid``
at the 12th clock edge after the edge that accepts the command.

Timing parameters
"""""""""""""""""

The figures below are those of a common -7E data sheet and are all assumed until the board's
parts are fixed. They are rounded up to whole 8 ns cycles in the controller's parameters, and
the SDRAM simulation model checks the nanosecond values.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Data sheet (assumed)
     - Cycles at 125 MHz
   * - tRCD, ACTIVE to READ or WRITE
     - 15 ns
     - 2
   * - tRP, PRECHARGE to ACTIVE or REFRESH
     - 15 ns
     - 2
   * - tRAS, ACTIVE to PRECHARGE
     - 37 ns to 120 us
     - 5
   * - tRC, ACTIVE to ACTIVE in one bank
     - 60 ns
     - 8
   * - tWR, last write data to PRECHARGE
     - 14 ns
     - 2
   * - tRFC, REFRESH to any command
     - 66 ns
     - 9
   * - tMRD, LOAD MODE REGISTER to any command
     - 2 cycles
     - 2
   * - tREFI, average refresh interval (64 ms / 8,192 rows)
     - 7.8125 us
     - 937 (7.5 us)
   * - power-up delay before the first command
     - 100 us
     - 12,500

After reset the controller holds COMMAND INHIBIT for 100 us, then issues PRECHARGE ALL, two
REFRESH commands and LOAD MODE REGISTER (full page, sequential, CAS latency 3, programmed write
burst). A refresh request is raised every 937 cycles and served at the next command boundary.
The longest burst takes 517 cycles, so a request never waits for the next one and at most one
refresh is ever owed beyond the schedule.

Burst sequence
""""""""""""""

For a burst of *N* words the commands go out as follows, counted from the ACTIVE command.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Command
   * - 0
     - ACTIVE (bank, row)
   * - 2
     - READ or WRITE (column), first write word on the bus
   * - 2 + *N*
     - BURST TERMINATE
   * - 3 + *N*
     - PRECHARGE (bank), or later if tRAS is not yet met
   * - 5 + *N*
     - next ACTIVE or REFRESH, or later if tRC is not yet met

The data masks are low for the write words and, on reads, from READ up to and including the
BURST TERMINATE cycle, because DQM masks read data two cycles later. BURST TERMINATE ends a read
so that its last word is on the bus at cycle 4 + *N*, and the next write's first word cannot come
before cycle 7 + *N*, so a read to write turnaround costs nothing beyond the burst overhead.

Efficiency
""""""""""

A full-page burst takes 512 + 5 = 517 cycles, or 99.03% of the bus. A refresh takes tRFC = 9
cycles every 937, so the bursts get 928 of every 937 cycles. Image A's mix of 250 MB/s of write
bursts and 100 MB/s of reads (5 write pages to 2 read pages) is therefore served at

  0.9903 x 928 / 937 = 98.1%, or 490 MB/s,

against the 350 MB/s the mix needs (70% of the 500 MB/s peak) and the 85% that the
architecture asks of full-page bursts. CAS latency costs no bus cycles, because the next ACTIVE
goes out while the last read words are still on their way. Short bursts are less efficient:
a burst of *N* words takes *N* + 5 cycles and at least tRC = 8, so a 64-word burst reaches 93%.

The unit test measures the efficiency by keeping the command queue full with 42 full-page
commands in the 5 to 2 mix. It moved 21,495 words in 21,929 cycles, which is 98.02% (490 MB/s),
with 23 refreshes in the run.

I/O timing
""""""""""

All outputs leave through ``ODDRX1F`` cells with both data inputs tied together, so each pin
changes only on a ``sys_clk`` rising edge. The DQ pins use ``BB`` buffers, and read data is
captured by ``IDDRX1F`` cells on ``sys_clk`` (only the rising-edge output ``Q0`` is used). The
SDRAM clock is the ``sdram_clock`` PLL output forwarded through its own ``ODDRX1F`` (D0 = 1,
D1 = 0), so the clock pin has the same output cell delay as the address and data pins.

The controller needs ``sdram_clock`` at 180 degrees (4 ns after ``sys_clk``). The SDRAM then
samples every command and write word half a cycle after it leaves the FPGA, which balances set-up
and hold, and the read data window falls around the ``sys_clk`` edge 32 ns after the READ left
the FPGA. At 0 degrees the SDRAM would sample on the edge that launches the data, and at 90 or
270 degrees either the write set-up or the read window fails the budget below.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value (assumed)
   * - SDRAM tAC (CAS latency 3) and tOH
     - 5.4 ns, 3.0 ns
   * - SDRAM tIS and tIH (command, address, mask, write data)
     - 1.5 ns, 0.8 ns
   * - FPGA output cell clock to pad (LVCMOS33, fast slew, 8 mA)
     - 2.0 to 4.0 ns
   * - Skew of that delay between any two SDRAM outputs
     - 0.3 ns
   * - Board trace delay, each way
     - 0.3 to 0.8 ns
   * - Trace mismatch between the clock and any other line
     - 0.2 ns
   * - FPGA input cell set-up and hold at the pad, against ``sys_clk``
     - 0.5 ns, 0.5 ns

.. list-table:: Budget at 125 MHz (8 ns)
   :header-rows: 1

   * - Path
     - Required
     - Available
     - Margin
   * - Command, address and write data set-up at the SDRAM
     - 1.5 ns
     - 4.0 - 0.3 - 0.2 = 3.5 ns
     - 2.0 ns
   * - Command, address and write data hold at the SDRAM
     - 0.8 ns
     - 4.0 - 0.3 - 0.2 = 3.5 ns
     - 2.7 ns
   * - Read data set-up at the FPGA
     - 0.5 ns
     - 32.0 - 31.0 = 1.0 ns
     - 0.5 ns
   * - Read data hold at the FPGA
     - 0.5 ns
     - 33.6 - 32.0 = 1.6 ns
     - 1.1 ns

The read window is taken from the edge that launches READ. The SDRAM clock reaches the part
4 ns plus 2.3 to 4.8 ns later, data of that READ is valid from 16 ns + tAC after it and held
until 24 ns + tOH after it, and it needs another 0.3 to 0.8 ns back to the FPGA. The data is
therefore valid at the FPGA pads from 4 + 4.8 + 16 + 5.4 + 0.8 = 31.0 ns at the latest to
4 + 2.3 + 24 + 3.0 + 0.3 = 33.6 ns at the earliest, and it is captured at 32 ns. The read word
pipeline in the controller (``READ_DELAY`` = 8 cycles from the READ in the first register stage
to ``rd_valid``) follows from this choice of edge. The unit test runs the whole traffic at the
nominal delays and at both corners of the table (2.3 and 4.8 ns out, 0.3 and 0.8 ns back), and
the model checks tIS and tIH at its pins. nextpnr does not time the pads, so these figures must
be confirmed from the device data sheet and the board layout.

The DQ output enables come from a fabric register, not from the I/O cell. They switch on one
cycle before the first write word reaches the pins and off at the end of the last word's cycle,
so their routed delay lies outside the write data eye. At least two idle bus cycles separate the
last read word from the first write word, so there is no contention.

Reset
"""""

``sys_rst`` resets the controller. While it is asserted and until the power-up sequence has
ended, ``cmd_ready``, ``wr_ready`` and ``rd_valid`` are low. A reset in the middle of a burst
abandons it: the masks rise at the pins on the next edge, the drivers are released on the same
edge, and the read pipeline is cleared, so no word of the abandoned command reaches the client.
The SDRAM contents are not preserved across a reset, because the power-up sequence holds off
refresh for 100 us. The event buffer manager is reset by the same ``sys_rst``.

No client command shares a resource with another, since commands run one at a time in order.
A refresh request that arrives with a command waiting goes first.

Event buffer manager
^^^^^^^^^^^^^^^^^^^^

``event_buffer`` implements the section Event buffer pointer pipeline of this specification. Words
from the event FIFO go into a staging buffer of two pages (512 words of 64 bits, two EBRs), are
written to the SDRAM ring in page bursts, and are read back into a send queue of another two
pages (two EBRs), from which packets are offered to the packetizer. A 64-bit stream word takes
two SDRAM words, low half first, and the ring address of a stream offset is its low 26 bits.
The pointers are byte offsets with the low three bits zero and are held as 61-bit word counts.
Live pointers never lie more than one ring apart, so they are compared through 25-bit
differences.

The ring holds 67,108,864 bytes, or 67,108,864 / 33,048 = 2,030 full image A events of 16
channels of 1,024 samples. Since nothing is freed before the host acknowledges it, this is also
how far the host may fall behind before the input stalls.

.. list-table:: Ports other than those of the controller
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``event_data``, ``event_last``, ``event_valid``, ``event_ready``
     - 64, 1, 1, 1
     - in, in, in, out
     - event FIFO read side, first-word-fall-through
   * - ``proc_in_reset``, ``clock_loss``
     - 1, 1
     - in
     - sys-domain levels from the control unit
   * - ``send_valid``, ``send_ready``, ``send_offset``, ``send_words``
     - 1, 1, 64, 8
     - out, in, out, out
     - one packet offered: stream byte offset and 1 to 183 words
   * - ``send_data``, ``send_data_valid``, ``send_data_last``, ``send_data_ready``
     - 64, 1, 1, 1
     - out, out, out, in
     - the packet's words, after its offer was taken
   * - ``ack_valid``, ``ack_offset``
     - 1, 64
     - in
     - a host acknowledge, cumulative byte offset
   * - ``resend_timeout_us``
     - 32
     - in
     - resend time-out in microseconds, 0 disables resends
   * - ``status_*``
     - 32 each
     - out
     - see the register table

Pipeline
""""""""

Each cycle runs the SDRAM port, one step of the burst boundary, the input store and the input
port side by side, as the protocol states. The SDRAM port moves half a stream word per cycle and
waits for the controller, so a burst takes longer than its length in cycles. sdram moves when
the controller pulls the second half of a word, and send moves when the second half of a read
word arrives.

The boundary takes five cycles after a burst ends, so that every value it uses comes from a
register:

.. list-table::
   :header-rows: 1

   * - Step
     - Registers written
   * - prepare
     - the acknowledge to apply, whether it overtakes send, a latched rewind, the new send, and
       the ring occupancy after the acknowledge, all from the latch as it stood a cycle earlier
   * - apply
     - ack and send from prepare, and the readable distance from the new send
   * - settle
     - the readable distance clamped to a page
   * - evaluate
     - the decision of the arbitration table, one flag per action, and the burst lengths
   * - start
     - the command to the controller

Between prepare and start the input may accept words and commit may grow, so a decision can only
be more cautious than one taken on the current values and never reaches past commit or sdram. An
idle manager cycles through the five steps, so a latched acknowledge or rewind is applied within
six cycles. A patch burst commits its event in the cycle after its last word.

The input takes two cycles. The port accepts a word whenever ``event_ready`` is asserted and
holds it in a store register, and the store writes it into the staging buffer in the next cycle
and moves write and commit. The ring occupancy and the staging count are kept at the port, so
they include the word in the store. The close and both full conditions are gathered into one
register, so ``event_ready`` is a function of that register and of the reset inputs only. Space
freed by an acknowledge or by a word written to SDRAM is offered to the input from the next
cycle, which costs nothing in rate because a staging slot is freed at most every second cycle.

A processing reset that arrives while a word is in the store is judged on the event as the store
leaves it: a header in the store opens an event that is then closed, and a ``last`` word in the
store completes its event, which is not closed again. The close itself starts a cycle after the
request, from a register of ``proc_in_reset`` or ``clock_loss``, while the port stalls at once,
as the event buffer protocol document explains.

``event_ready`` is low while the sys domain is in reset, during a close, on a full ring or a
full staging buffer, and also while ``proc_in_reset`` or ``clock_loss`` is asserted, because the
logic behind the event FIFO is then in reset and its port must accept nothing.

Trickle of events
"""""""""""""""""

A write burst normally fills a page. A shorter one is issued when the event FIFO shows no word
in the evaluate cycle, so a small event waits in the staging buffer only until the FIFO runs dry.
For the FIFO to show a word at every evaluate cycle, words must arrive at least once in five
cycles, and a page of 256 words then fills within 1,280 cycles. A committed word is therefore in
SDRAM within 10.2 us plus one burst (4.2 us) of leaving the FIFO, and in the send queue one read
burst later. A packet is offered as soon as 183 words are queued or nothing more is readable, so
a single small event reaches the packetizer within about 19 us. At 250 MB/s a page fills in
8.2 us in any case.

Send queue and packets
""""""""""""""""""""""

A read burst starts only when the send queue has a free page. A read word is written into the
queue and counted a cycle after send moves past it. A packet is offered when the queue holds
183 words, or when it holds fewer and nothing more is readable or on its way. Its length is
registered, and the queue must stand still for two cycles before an offer, so the length never
exceeds what is queued and the window test, which takes two registers, is up to date. A packet
is offered only while it ends inside the send window (1 MiB above ack). The manager waits for
the window to open rather than send a shorter packet. The offer sets only the packet's own
registers. The queue's offset advances by the packet's length a cycle later, and that cycle
counts as a move of the queue. ``send_offset`` and ``send_words`` follow the queue while
``send_valid`` is low, so they hold a meaningful value only with ``send_valid``.

When an acknowledge overtakes send, or a rewind moves send back to ack, the queue is emptied
except for the words of a packet already offered, which still go out. When ack passes queued
words without overtaking send, those words are dropped before the next offer, so no packet
starts below ack except one offered before the acknowledge was applied.

Acknowledges and resend
"""""""""""""""""""""""

The manager checks every acknowledge itself, because the packetizer passes them on unfiltered.
The low three bits of ``ack_offset`` are ignored. An acknowledge is latched only if it is above
the latch and at most sent, so stale, repeated and overtaken acknowledges and any acknowledge
beyond what was read are dropped. The comparison takes two cycles over the full 61 bits, and
each 61-bit comparison is registered as two halves that are joined after the registers.

The resend timer counts microseconds (125 cycles each) while the latch is below sent. It starts
again a cycle after every latched acknowledge and every time-out. The rewind latch, which is set
by the time-out and cleared only at apply, keeps that cycle from firing a second time-out. When it reaches
``resend_timeout_us`` the rewind latch is set and ``status_resends`` counts one. A value of 0
disables resends.

Clock loss close
""""""""""""""""

An event is open from its first word until its ``last`` word. When ``proc_in_reset`` or
``clock_loss`` is asserted with an event open, close pending is raised and the next boundary
closes the event. What happens then depends on the image.

For image A, the header word 0 kept at the event's start gets ``FLAG_TRUNCATED`` in its flags
and its length set to the words written, header included. A clock loss asserts ``clock_loss``
as well as ``proc_in_reset``, and its cut event also carries ``FLAG_CLOCK_LOSS``. A host reset of
the processing domain asserts ``proc_in_reset`` alone, so its cut event carries
``FLAG_TRUNCATED`` only. The patched header is written into the staging buffer if it is still
there, or to SDRAM by a burst of two SDRAM words otherwise, and commit then moves to write.

Image B's 16-byte hits have no length field, so a partial hit is dropped instead of patched:
write returns to commit and, if the hit's first word already went to SDRAM, so does sdram. The
manager never looks at the event's contents to tell the images apart, because a hit's first
word carries bits 47:40 of its time where image A has its marker. The shell netlist is the same
in both images, so the kind comes from the role. The processing shell registers ``image_b`` from
the role's constant ``role_id`` (``ROLE_ID_PULSE`` for image B), and the manager takes it through
a two-flop synchronizer. That register has no reset, so it holds while the processing domain is
in reset, which is when the manager needs it.

Reset
"""""

``sys_rst`` clears every pointer, latch, counter and both buffers, and abandons any burst. No
port accepts a transfer while it is asserted: ``event_ready``, ``send_valid``,
``send_data_valid`` and ``mem_cmd_valid`` are low, and acknowledges are ignored. A word offered
in the first cycle after the reset ends is accepted in that cycle. A reset of the processing
domain alone leaves the manager running. Its only effect is the close of an open event, and
``event_ready`` stays low until ``proc_in_reset`` and ``clock_loss`` fall. A word offered in the
first cycle after that is accepted.

Shared resources
""""""""""""""""

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - close, write and read bursts at one boundary
     - close first, then write, then read, by the protocol's table
   * - a refresh and a manager command
     - the refresh goes first, in the controller
   * - an input store and a header patch on the staging write port
     - never in one cycle, because the processing reset and close pending stall the port, and
       the patch comes at least two cycles after the last word accepted
   * - an acknowledge and a rewind at one boundary
     - the acknowledge is applied first, then send moves to the new ack
   * - an acknowledge arriving during a burst
     - latched, applied at the next boundary
   * - an acknowledge and a time-out in one cycle
     - the time-out still sets the rewind, applied after the acknowledge
   * - a queue flush and a packet already offered
     - the packet is sent in full and the rest of the queue is emptied

Registers
"""""""""

The control unit maps the status outputs into its register block.

.. list-table::
   :header-rows: 1

   * - Register
     - Output
     - Contents
   * - ``CTRL_BUF_WRITE`` (0x0040)
     - ``status_write``
     - commit, low 32 bits of the byte offset
   * - ``CTRL_BUF_SEND`` (0x0041)
     - ``status_send``
     - send, the next byte to be read for the packetizer
   * - ``CTRL_BUF_ACK`` (0x0042)
     - ``status_ack``
     - ack, every byte below it is free
   * - ``CTRL_BUF_EVENTS`` (0x0043)
     - ``status_events``
     - events committed since sys reset, closed ones included, dropped hits not
   * - ``CTRL_BUF_RESENDS`` (0x0044)
     - ``status_resends``
     - resend time-outs since sys reset

Verification
^^^^^^^^^^^^

Both testbenches run in Icarus against the SDRAM model ``tb/models/sdram_model.sv``, two x16
parts whose checks stop the run on any violation of the timing table, of tIS and tIH at the
pins, of the initialization sequence or of the refresh schedule (more than eight refreshes owed
loses the contents, and the next ACTIVE is a violation). The board delays are modelled as
transport delays, and the controller's ``ODDRX1F``, ``IDDRX1F`` and ``BB`` cells are simulated
with the project's models. The power-up wait is cut to 4 us in both testbenches.

.. list-table:: ``tb/unit/sdram/run``
   :header-rows: 1

   * - Run
     - Contents
     - Result
   * - nominal (3.0 ns out, 0.5 ns flight)
     - 16 pages written in full, 40 random reads and writes of random length and column,
       42 full-page commands in the image A mix, a reset in a write burst with a read waiting,
       a command held from the first cycle after that reset, read latency
     - pass, 98.02% efficiency, 23 refreshes under load, latency 12 cycles
   * - fast and slow corners
     - the same with shorter traffic, at 2.3 and 4.8 ns out, 0.3 and 0.8 ns back
     - pass
   * - planted error
     - READ and WRITE one cycle after ACTIVE (tRCD of one cycle)
     - caught by the model, as required

.. list-table:: ``tb/unit/event_buffer/run``
   :header-rows: 1

   * - Run
     - Contents
     - Result
   * - cases
     - a word in the first cycle after sys reset, the protocol counterexamples
       ``buffer_send_committed_only``, ``buffer_clock_loss_header_in_staging``,
       ``buffer_clock_loss_header_in_sdram``, ``stream_free_only_acknowledged``,
       ``stream_resend_from_acknowledge`` and ``buffer_ack_at_burst_boundary``, partial image B
       hits with and without image A's marker in the time field, an image A host reset with
       a word in the first cycle after it, ``buffer_close_word_in_store``, a one-cycle
       processing reset while a header is between port and store, a one-cycle processing
       reset with an event open and the next word offered at once (not taken), and a queue
       drop, in which a
       late acknowledge after a rewind passes 317 queued words
     - pass
   * - random
     - 40 events of 1 to 900 words with truncated events and processing resets, packet loss,
       lost, duplicated, stale and out-of-range acknowledges, ready stalls on both packetizer
       handshakes, then a sys reset in mid-traffic and 400 image B hits
     - pass, 4,419 words in 40 events, 1 resend, then 376 hits
   * - full
     - a 16 KiB ring and a host that never acknowledges
     - pass, input stalled at exactly 2,048 words, then drained
   * - rate
     - 1,024-word events at 0.64 words per cycle, 250 MB/s on average, through a modelled event
       FIFO, and a packetizer taking one word in eight cycles
     - pass, 298.7 of 300.1 MB/s offered taken, 119.0 MB/s delivered, event FIFO backlog at most
       41 words
   * - planted bugs
     - read limit without commit, no patch burst, acknowledge latched at sent, rewind to send,
       image kind taken from the marker, clock-loss flag on every close, a close that ignores
       the word in the store, ``event_ready`` ignoring the processing reset
     - each caught by the cases run

The host model checks every word against a reference stream built from the accepted words, with
truncated headers patched by the testbench's own rule, that no packet reaches past commit or the
send window, and that ack never passes what the host holds. The full ring and the protocol cases
run with a ring of 16 or 32 KiB (``RING_BITS``), since filling 64 MiB takes 16 million cycles.
Not run: a 64 MiB ring, an SDRAM reset during a close, and the manager with the real event FIFO
and packetizer, which the top-level testbench covers.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

Each module was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed with
nextpnr-ecp5 (static placer, router2) for the LFE5U-85F-8BG756 at a 167 MHz target, a third above
``sys_clk``. The event buffer ran out of context with ``flow/ooc.py``. The controller cannot,
because its I/O-cell registers must drive top level pins, so it ran with the SDRAM pins of the
board's constraint file and its client port left on unconstrained pins. Both runs are recorded in
the run record of the units timed alone. The event buffer figures are from commit ab7b467 and the
controller's from commit b0ce7e5.

.. list-table::
   :header-rows: 1

   * - Module
     - LUTs
     - Flip-flops
     - EBR
     - Fmax (MHz)
   * - ``sdram_ctrl``
     - 212
     - 216, and 57 I/O-cell register pairs
     - 0
     - 175.4 on seed 1
   * - ``event_buffer``
     - 2,621
     - 1,837
     - 4
     - 177.2, 178.9 and 170.3 on seeds 1 to 3
   * - total against the specification's budget
     - 2,833 of 3,000
     - 
     - 4 of 8
     - 

Both meet 125 MHz and the 167 MHz aim. The close takes ``proc_in_reset`` and ``clock_loss``
from a register of its own and the end of a close from one register, so the port's open flag is
no longer five LUTs from a pointer register, which had missed the aim by 5% on seed 2. The resend
timer's 32-bit saturation test and its tick end are registered a cycle ahead, the queue offset's
low sum is registered at the offer, and the read limit's distance, the patched length and the
port's accept each take their own copy of the register they read. The boundary's first
step and the input's accept no longer reach the pointers, since both are registers now. In the
send queue the head's increment is a register with its own sums, the offer's length tests are
registers, and the offer enables only the packet's own registers, so neither the drop nor the
offer drives a carry or a 61-bit enable any more. At the port the close and both full
conditions are one register, so ``accept`` is formed from that register and the reset inputs
alone.
