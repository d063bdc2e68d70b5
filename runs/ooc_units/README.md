# Units timed alone

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed out of context
with every clock about a third above its frequency: 107 MHz for the 80 MHz processing clock,
167 MHz for the 125 MHz system and receive clocks, 187 MHz for the 140 MHz capture clocks.
The full device takes that margin back.

`python3 flow/ooc.py <unit> [--seed n]` times the units without I/O cells, and
`python3 flow/ooc.py dgtz_role --role rtl/role_b` times another role the same way (the common
package and `rtl/common` are added). It runs `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --router router2`, the placer and router of the full-device
flow, and fails on a missed clock, a missing report line or a run longer than `--timeout`
(30 minutes by default). Before commit b0ce7e5 it left the router at nextpnr's default, router1, on
which the image A role had not finished. `tb/unit/capture/timing` and `tb/unit/eth/timing` time
the two units whose I/O cells are replaced by fabric registers of the same clock for the run,
and they still use router1.

| Unit | Clock | Target (MHz) | Fmax (MHz) | Logic cells | Met |
|---|---|---|---|---|---|
| `adc_capture`, ADC L without a frame lane (fabric behind the I/O cells) | capture | 187 | 203.5, 210.3, 210.9 (seeds 1 to 3) | 2,269 | yes |
| `adc_capture`, ADC R with its frame lane (fabric behind the I/O cells) | capture | 187 | 200.8, 195.1, 198.4 (seeds 1 to 3) | 2,979 | yes |
| `sample_align` | processing / capture L / capture R | 107 / 187 / 187 | 126.6 / 235.0 / 217.8, 120.5 / 217.1 / 240.6, 128.5 / 219.3 / 198.9 (seeds 1 to 3) | 2,068 | yes |
| `proc_shell` | processing | 107 | 124.4 (seed 2: 114.5) | 10,237 | yes |
| `control` | system | 167 | 189.0, 177.7, 186.2 (seeds 1 to 3) | 1,634 | yes |
| `event_fifo` | write / read | 107 / 167 | 233.0 / 233.4 (seed 1) | 126 | yes |
| `event_buffer` | system | 167 | 169.6, 158.9, 169.5 (seeds 1 to 3) | 2,862 | no, seed 2 misses (seeds 1 and 3 meet 167) |
| `sdram_ctrl` (with the board's SDRAM pins) | system | 167 | 175.4 (seed 1) | 212 | yes |
| `eth_subsystem` (fabric behind the I/O cells) | system / receive | 167 / 187 | 176.8 / 216.4 (seed 2: 181.3 / 208.5, seed 3: 176.2 / 202.1) | 3,400 | yes |
| `dgtz_role`, image A | processing | 107 | 124.7, 112.0, 117.7 (seeds 1 to 3) | 24,736 | yes |
| `dgtz_role`, image B | processing | 107 | 107.7, 101.1, 101.5 (seeds 1 to 3) | 35,890 | no, seed 1 meets 107 |

Two units miss the one-third margin: the event buffer on seed 2 (seeds 1 and 3 meet it, and
seed 2 meets 125 MHz) and image B's role on seeds 2 and 3. Their causes are below. The capture
and alignment rows come from commit 67e98e1 ("The last shell paths before the freeze"), the
control and event buffer rows from the work on the full device's shell paths.

## Capture and alignment

The capture rows of the table above now come from `tb/unit/capture/timing` and the
`sample_align` row from `flow/ooc.py`, both on commit 67e98e1 (see "The last shell paths before
the freeze" below). The
passes described in this section gave the earlier figures: the capture on commit 305138b, seeds
1 and 2, with ADC L's capture built without a frame lane and ADC R's with one, and `sample_align`
on commit 642332f.

### Capture and sample alignment, first pass

The parent commit split the capture into ADC L's without a frame lane and ADC R's with one.
Before that, one capture of nine lanes took 3,412 logic cells and reached 161.5 MHz, and
`sample_align` reached 85.4 MHz on the processing clock (both seed 1, the same script), its
worst path the modulo 14 of the vernier arrival. The modulo became a 64-entry table. In the
capture, the training's bookkeeping decides in a cycle of its own and writes the lane through a
registered one-hot select, the register block decodes the held address a cycle before it reads,
and the drift tracker's next taps, the sweep's next tap, the settled flag and some timer
compares that feed the sequencer's enables were registered a cycle ahead.

```
adc_capture_l:  Info: Max frequency for clock 'dco': 189.68 MHz (PASS at 187.02 MHz)
adc_capture_r:  Warning: Max frequency for clock 'dco': 182.42 MHz (FAIL at 187.02 MHz)
sample_align:   Info: Max frequency for clock       'clk': 117.92 MHz (PASS at 107.01 MHz)
```

ADC R's capture still missed 187 MHz after that pass, and its figure moved between 166 and
186 MHz with the placement over those edits.

### ADC R's capture, second pass

On the parent commit ADC R's capture reached 182.4 and 173.7 MHz on seeds 1 and 2, and ADC L's
189.7 and 193.3. Both worst paths of ADC R started at the sequencer's state, five LUT levels
with about three quarters of the delay in routing:

```
seed 1: state -> last_tap, all_eyes decode -> CE of the target flops   1.12 ns logic, 4.37 ns routing
seed 2: state -> word search enables -> state                          1.29 ns logic, 4.46 ns routing
```

The state was a 4-bit code, so every enable first decoded it and then combined it with
conditions formed in the same cycle: the AND of the nine word-found flags, 18-bit timer
compares for the eye window, the sync time-out and the tracking interval, and the per-lane
word bookkeeping. ADC R's ninth lane widens each of these, and its tracking states add more
writers to the target and timer registers, which ADC L does not have.

We made the sequencer one-hot, with the encoded state copied a cycle later for the status
register. The timer compares that end the eye window, the sync time-out, the start of
tracking and the tracking interval are registered a cycle ahead and include their own state,
and the sweep's end-of-tap decisions are registered at the decide step. The word search now
serves one lane at a time (below), so the nine-wide AND and the per-lane word enables are
gone from the sequencer and a registered done flag takes their place. With these alone ADC R
reached 196.1 and 193.2 MHz and ADC L 200.8 and 201.0 MHz. Replicating the enables per lane
group was not needed.

The one-hot case statement is `unique`. Written as a plain `case (1'b1)`, Yosys kept the
priority between the state bits, and ADC R fell back to 177.7 and 173.1 MHz with 3,363 logic
cells (measured before the deskew below). Icarus warns that it ignores `unique`, which changes
nothing for a one-hot state.

The size came down with the same work. The word search ran on every lane at once, with four
14-bit matches, a position encoder, a count and a skew check per lane. One search now takes
the lanes in turn from a 4-bit multiplexer into its own 17-bit history, which costs about
42 cycles per lane of a training that already takes about 75 us. Each lane's offset is taken
as its word is found. The eye check compares each word with the bits 14 earlier instead of 28.
Each lane's frame was cut from its history by a 10-way select whose position depended on the
lane's own offset. Each lane now shifts its bits into a 17-bit deskewed history through a
7-way select that its offset fixes, and one 2-bit select common to all lanes then picks one
of four positions. The per-lane history is 18 bits instead of 32. The deskew moved ADC R's
worst path to the common select into the frame lane's word compare on seed 2 (190.3 MHz) and
left the register read on seed 1 (191.4 MHz), so the register block now selects the lane's
values in its decode stage, one cycle before the read.

Last, the drift tracker worked out the next tap both up and down for every lane, with a flag
for each end of the line. A correction goes up only when the lower probe failed, which is
known after the first probe, so it now works out one next tap per lane in that direction and
one end flag, which it gathers over all lanes a cycle later. One revision of this step failed
the top-level x-check, because Icarus rejects a part-select of a packed array element chosen
by a loop variable. The lane's target is now copied into a variable first.

| `adc_capture` | Seed | Parent (MHz) | Sequencer and search (MHz) | This change (MHz) |
|---|---|---|---|---|
| ADC L | 1 | 189.7 | 200.8 | 204.3 |
| ADC L | 2 | 193.3 | 201.0 | 189.6 |
| ADC R | 1 | 182.4 | 196.1 | 196.0 |
| ADC R | 2 | 173.7 | 193.2 | 192.9 |

```
adc_capture_r:  Info: Max frequency for clock 'dco': 196.04 MHz (PASS at 187.02 MHz)
adc_capture_l:  Info: Max frequency for clock 'dco': 204.25 MHz (PASS at 187.02 MHz)
adc_capture_r:  Info: Max frequency for clock 'dco': 192.90 MHz (PASS at 187.02 MHz)
adc_capture_l:  Info: Max frequency for clock 'dco': 189.57 MHz (PASS at 187.02 MHz)
```

The worst paths are now the word search's lane select (ADC R, seed 1), the one-hot next state
(ADC R, seed 2) and the sweep bookkeeping's lane pick (ADC L, seed 2), each five or six
LUTs with 70 to 75% of the delay in routing. ADC L's seed 2 figure fell from 201.0 to
189.6 MHz with the placement over the size changes. Its path, the sweep bookkeeping, was not
changed.

The logic cell counts of these runs understate what the change saves, because the stand-in
gearing is a chain of fabric flops whose outputs are copies of one another, so Yosys can
merge part of each lane's history with it. The image netlist has the real `IDDRX2F`, so we
count there: LUT4 cells by instance name in the shell netlist from `make synth-a`.

| Instance | Parent | Sequencer and search | With the deskew and register read | This change |
|---|---|---|---|---|
| `u_capture_l` | 2,328 | 2,129 | 1,609 | 1,615 |
| `u_capture_r` | 2,884 | 2,670 | 2,109 | 2,048 |

The last step touches only the drift tracker, which ADC L does not have, so its six more cells
there are the synthesis varying between runs.

| `adc_capture`, timing run | Parent | This change |
|---|---|---|
| ADC L, logic cells / FF | 2,699 / 1,233 | 2,165 / 1,198 |
| ADC R, logic cells / FF | 3,565 / 1,532 | 2,806 / 1,444 |

The shell netlist as a whole went from 16,950 to 15,409 LUT4 cells. Both captures are still
above the specification's estimate of 1,200 LUTs. Most of the rest is the per-lane tap mover
and the per-lane deskew and frame select. A shift written as `window >> index` in place of the
10-way select was also tried on ADC R before the deskew. It saved 41 logic cells and reached
183.7 MHz on seed 1, so it was dropped.

## Other units

The rows of `proc_shell` and `eth_subsystem` come from commit e365580 (see the register block and
receive parser below), that of `sdram_ctrl` from commit b0ce7e5, that of
`event_fifo` from commit 8138374, those of `control` and `event_buffer` from commits 739ae7a
and 09db3dd (see "Shell paths in the full device") and that of `dgtz_role` from commit 94f507e,
as the sections on them describe. The capture and alignment rows are described above. `sdram_ctrl` was run by hand: `yosys` with the same
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
--router router2 --seed 1` with the SDRAM lines of `constraints/dgtz.lpf`, a `FREQUENCY PORT
"clk" 167 MHz` line and `--lpf-allow-unconstrained` for its client port. `eth_subsystem` ran
with `FREQ=167` and again with `FREQ=187`. Both runs placed alike and gave the same figures, so
the receive clock meets 187 MHz and the system clock 167 MHz but not 187.

## Before and after

The same flow (router2, seed 1) on the units as they stood before commit b0ce7e5:

| Unit | Before (MHz) | After, seed 1 (MHz) | Worst path before |
|---|---|---|---|
| `control` | 117.8 | 167.4 | register decode and read multiplexer into `reg_rdata`, 7 LUTs, 6.8 ns of 8.5 ns in routing |
| `event_buffer` | 142.1 | 151.6 | 61-bit acknowledge comparison, then the choice of its reference, into `ack_above` |
| `proc_shell` | 116.5 | 114.5 | a register block read group (after: the role's latency into the trigger decision) |
| `dgtz_role` | 100.6 | 93.9 | readout: `enabled` through the packer and the output word multiplexer |

Router2 on the static placer gives lower figures than router1 did for the earlier record
(control 190.9, event buffer 164.6, the role 116.3 MHz), and the spread between seeds is about
10%, so one seed says little.

## Control

The read path of the local registers went from address to `reg_rdata` in one cycle. It is now
a decode stage (one bit per register from the held address), a group stage (four groups of
eight registers, read data registered per group, writes done in the same cycle) and an answer
stage (OR of the groups and the three bridges). The answer comes four cycles after `reg_req`
instead of two, and the register bus protocol is unchanged. Each fix exposed the next path: the
SPI master's start arbitration (now registered before the master), the sequencer's step
conditions (registered a cycle ahead), and the bridges' held fields and read data (no longer
enabled by the address decode or the answer logic). The last run keeps 0.4 MHz of margin on
seed 1.

### The drain path and other wide compares

On commit c5b5ca3 the same command gave 175.6, 158.5 and 168.1 MHz
on seeds 1 to 3, so seed 2 had fallen under 167 MHz since commit b0ce7e5. The diagnostic
reroute of image A in `runs/floorplan` reached 122.3 MHz on `sys_clk`, its worst path named
after `spi_start` and `sequencer_running` (2.09 ns of logic, 6.09 ns of routing). Yosys names
cells after nets near them after flattening, so the names mislead: the path starts in a carry
chain that comes from the read level of the event FIFO's `async_fifo`
(`rd_level = rd_wr_bin - rd_bin`) and runs through five LUT levels of the sequencer's drain
logic. The RTL confirms it: `event_fifo` formed `rd_empty` as that level's zero test without a register, and
the sequencer's drain run (`proc_idle && event_fifo_empty`, cleared outside the drain steps)
used it in the same cycle. Out of context that path does not exist, because
`event_fifo_empty` is an input port of `control`.

We registered `rd_empty` in `event_fifo` and the drain condition in the sequencer, and made the
end of the drain run a register updated with the count. The flag rises a cycle after the last
word leaves and falls together with `rd_valid` when a word arrives, which `event_fifo_tb`
checks. The drain ends two cycles later, and the 16-cycle run that it waits for is unchanged.
We then took out every compare of the same shape that we found in the unit, a wide test in a
cycle that also feeds state or enable logic: the sequencer's 17-bit timer zero test (the timer
now runs down to -1 and its top bit is the done flag), the clock monitor's 17-bit window end
in front of the enables of 128 count and toggle flip-flops, the bridges' time-out compare, the I2C quarter end
and the SPI half-period end (each registered a cycle ahead), and the SPI bit position tests
(updated with `bit_index`). The next runs showed the SPI master's enables (its state was a
3-bit code, which Yosys chose not to recode) and the read groups' priority chain, so the SPI
state is one-hot now and each group is an AND-OR, because at most one register is selected.

| Run (`python3 flow/ooc.py control --seed n`) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst path afterwards |
|---|---|---|---|---|
| parent, commit c5b5ca3 | 175.6 | 158.5 | 168.1 | seed 2: window end into the count enables |
| empty flag, drain, timer, window end, bridge time-out | 166.4 | 160.6 | 180.2 (capture L 171.7) | I2C bit enables, a bridge's read data, capture L's field enable |
| I2C quarter end | 162.8 | 159.2 | 169.1 | SPI master enables |
| SPI half-period end | 171.7 | 161.1 | 169.3 | SPI master enables |
| SPI bit position tests | 150.1 | 180.5 | 156.7 | read group into its register, five LUTs |
| read groups as AND-OR | 182.4 | 171.2 | 148.7 | SPI master enables |
| SPI state one-hot (commit 8138374) | 178.8 | 175.3 | 174.7 | see below |

```
seed 1:  Info: Max frequency for clock      'clk': 178.83 MHz (PASS at 167.00 MHz)
seed 2:  Info: Max frequency for clock      'clk': 175.32 MHz (PASS at 167.00 MHz)
seed 3:  Info: Max frequency for clock      'clk': 174.73 MHz (PASS at 167.00 MHz)
```

The other clocks of the unit stay above 210 MHz. The worst paths left are a bridge's answer into
the read data on seed 1 (four LUTs, 4.66 ns of 5.60 ns in routing) and the sequencer's state into
its timer's load on seeds 2 and 3 (five LUTs, 4.4 ns of routing). The unit has 1,350 LUT4, 121
CCU2C and 1,629 flip-flops against 1,413, 119 and 1,615 on the parent. `event_fifo` reached
233.0 MHz on `wr_clk` and 233.4 MHz on `rd_clk` on seed 1, against 201.8 and 211.0 MHz, with one
flip-flop more.

The control testbench passes on each step. The SPI master's rewrite was also run against the
testbench with four planted faults. A read window one bit late, a drive released one bit late
and a half period one cycle short passed the testbench at first, because its only SPI read
returned 0x5A, whose top bit is zero, and nothing checked the lines. The ADC models now flag
SDIO driven from both ends and an SCLK phase under 64 ns, and a second read returns 0xA5. All
three faults then fail it. A window one bit early is equivalent, because the extra first bit
leaves the 8-bit register.

Not run: the full device, so the 122.3 MHz figure has not been retaken. Instead we traced the
shell netlist of `make synth-a` forward from the FIFO's `rd_bin` through every LUT and carry
cell. The cone ends at five flip-flops of the FIFO and one more, an asynchronously set
flip-flop (the empty flag, which Yosys names after the synchronizer next to it) behind the
level's carry chain and two LUTs. That flip-flop reaches the sequencer's drain condition
register through one LUT.

## Event buffer

Not met on seeds 1 and 3. The earlier pass left the event buffer at 151.6, 148.7 and 123.6 MHz,
its paths running from the burst boundary's first step and from the input's `accept` into the
61-bit pointers. Both now take a cycle more, which changes the pointer pipeline, and the event
buffer protocol model was changed cycle by cycle to match before the figures below were taken:

* the boundary has a prepare step of its own, which registers the acknowledge to apply, the new
  send, the flush and the ring occupancy after the acknowledge, so the apply step only loads
  registers
* the input port registers the word and a store writes it a cycle later. The occupancies are
  counted at the port and their full flags are registers, so `event_ready` no longer releases a
  stall in the cycle that frees space
* a word read goes into the send queue a cycle after send moves, the start step's actions are
  registered pulses, and a drop takes its distances from registers
* the 61-bit acknowledge comparisons are registered in two halves, the packet offset adds only
  into its low 9 bits, the staging read address and the sent comparison are formed a cycle
  ahead, and the resend timer restarts a cycle late.

Each step moved the worst path, and the figures spread by 10% over seeds, so the table shows
the runs in order. Every run is `python3 flow/ooc.py event_buffer --seed n` on seeds 1 to 3, on
the working tree of commit 0d897b0.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst path afterwards |
|---|---|---|---|---|
| before | 151.6 | 148.7 | 123.6 | boundary's first step into both pointer multiplexers |
| prepare step, input store, queued read | 139.7 | 143.4 | 158.5 | 61-bit acknowledge comparison, packet offset sum |
| split comparisons, offset low sum, ring sums from registers | 121.2 | 135.1 | 132.8 | ack distance plus ring limit, two carry chains |
| ring limit and window from registers | 164.3 | 165.0 | 155.0 | acknowledge progress into the timer, staging read address |
| timer, read address and sent comparison a cycle ahead | 158.2 | 168.1 | 149.5 | patch end into commit, queue count |
| patch commits a cycle later | 151.3 | 160.1 | 160.0 | start step into commit, write room |
| start pulses registered, drop sums from registers (commit 0d897b0) | 157.1 | 175.3 | 161.4 | drop into the queue's read address, offer into the packet offset's enable |

```
seed 1:  ERROR: Max frequency for clock 'clk': 157.13 MHz (FAIL at 167.00 MHz)
seed 2:  Info: Max frequency for clock 'clk': 175.32 MHz (PASS at 167.00 MHz)
seed 3:  ERROR: Max frequency for clock 'clk': 161.42 MHz (FAIL at 167.00 MHz)
```

That unit had 2,480 LUTs, 1,741 flip-flops and 4 EBRs, against 2,436, 1,285 and 4 before.
The paths left on seeds 1 and 3 were in the send queue: `drop` into the queue's next head, which
is the EBR read address (three LUTs and 1.8 ns of routing into the EBR), and `present` into the
enable of the 61-bit packet offset (five LUTs). Neither touches the pointer pipeline.

### Send queue and input port

Commit c5b5ca3 gave the same 157.1, 175.3 and 161.4 MHz. We worked
on the send queue and the input port only, and none of the steps below moves a pointer, a burst
or a boundary step, so the event buffer protocol model was not changed. `make model` still
passes on commit 8138374: `event_buffer` 2,869,074 states in 117 s, `event_buffer_hits` 1,798,075
states in 83 s, the host link halves in 9 and 22 s, and all 13 planted bugs caught.

* The head's increment is a register. The first version formed it from the next head, which put
  the carry behind the drop. It now has its own sums (`head_after_drop_plus`), so the drop and
  the pop only select.
* `packet_length != 0` and `packet_length == 183` are registers, loaded with the length.
* The offer sets only the packet's own registers (`send_valid`, `packet_idle`, `packet_left`).
  `send_offset` and `send_words` follow the queue while `send_valid` is low, and the queue
  offset advances by `packet_left` a cycle after the offer, a cycle that counts as a queue move.
  A flush in that cycle wins, as it would have a cycle later. The window, drop and length
  registers are used only after the queue has stood still, so no decision takes the offset
  from between the offer and its advance.
* The close, ring full and staging full conditions are one register, `port_open`, computed
  from their next values, so `accept` is formed from it and the reset inputs alone. The close
  is now one assignment from `close_next`.

| Run (`python3 flow/ooc.py event_buffer --seed n`) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst path afterwards |
|---|---|---|---|---|
| parent, commit c5b5ca3 | 157.1 | 175.3 | 161.4 | as above |
| head increment from the next head, length tests registered | 156.8 | 166.3 | 153.3 | offer into the packet and queue offset enables (seeds 1, 3), `ack_ptr` into a 25-bit comparison over a 3.3 ns route (seed 2) |
| offset advance a cycle after the offer | 155.9 | 179.9 | 169.6 | `accept` into the occupancy enables |
| `port_open` | 171.6 | 159.5 | 161.0 | store into `port_open` (seed 2), drop into the head increment's carry (seed 3) |
| head increment from its own sums (commit 8138374) | 182.0 | 159.7 | 177.2 | seed 2: five LUTs from `send_at_sent`'s neighbourhood, 5.0 ns of 6.3 ns in routing |

```
seed 1:  Info: Max frequency for clock 'clk': 181.95 MHz (PASS at 167.00 MHz)
seed 2:  ERROR: Max frequency for clock 'clk': 159.69 MHz (FAIL at 167.00 MHz)
seed 3:  Info: Max frequency for clock 'clk': 177.18 MHz (PASS at 167.00 MHz)
```

Between the second and third rows we also tried a copy of `ack_ptr` for the queue's distances,
with `(* keep *)` on its always block, as `ack_value_latch` and `ack_value_sent` have. Yosys
merged it into `ack_ptr` (the netlist gives both names the same flip-flops), and the run gave
162.2, 160.7 and 176.2 MHz, so we dropped it. The same attribute does not keep `ack_value_sent`
apart either: the netlist shares its flip-flops with `ack_value`, and only `ack_value_latch` is
a separate copy. We did not change that.

The unit has 2,503 LUTs (1,365 LUT4 and 569 CCU2C) and 1,761 flip-flops, 23 LUTs and 20
flip-flops more than the parent. Seed 2 still misses by 4%. Its path has no name that
survives synthesis, and the spread over seeds is as wide as before, so the next step is to read
it from a netlist with kept names, which was not done.

`tb/unit/event_buffer/run` passes on every step with the same word counts, resends and planted
bug reports as on the parent. None of its runs took a queue drop before, so the changed drop
path was untested. A new case in `cases` loses the acknowledges until the resend time-out, lets
the queue fill again from ack and then acknowledges the 500 words that the host already holds,
which drops 317 queued words. It checks that a drop was taken and that the next event arrives
intact. It passes on the parent, and fails with 49 errors when either drop sum starts from the
wrong head.

## Image A role

Met on seeds 1 to 3 since commit 94f507e, at 124.7, 112.0 and 117.7 MHz. Before commit 24c1e42
the role reached 93.9, 93.1 and 100.6 MHz on seeds 1 to 3, its worst paths in the register
block and the shared FIR threshold. Each of them ran from one register or one shifter to all
16 channels, and the out-of-context placer spreads the role over much of the die, so a single
route took 4 ns.

We moved everything a channel uses into the channel. Each channel now holds its settings and
decodes the register bus itself, behind bus registers of its own fed by a tree of one register
per group of four channels. It forms its own FIR compare limit with a one-bit-per-cycle
shifter. It also keeps its boundary registers for `sample` and `ring_data`. The copy
controller and the readout register each signal to a channel once on their side, and the
channel registers it again, so no long wire carries logic. Reads come back through a register
in each channel and a register per group of four. A register access now takes seven cycles
instead of five, and a full event 8,433 cycles instead of 8,369.

| Run (`python3 flow/ooc.py dgtz_role`) | Seed 1 (MHz) | Seed 2 (MHz) | Worst path |
|---|---|---|---|
| before commit 24c1e42 | 93.9 | 93.1 | a channel's read offset through its read multiplexer |
| channels own their settings and interface registers | 84.6 | 98.2 | seed 1: a readout state bit to the packer over a 5.3 ns route; seed 2: the 16 bus copies merged in synthesis, with one decode shared across channels |
| keep on the bus copies, state flags for the packer | 101.6 | 94.0 | seed 1: a channel's write decode into its coefficient enables, six LUTs; seed 2: one write data register to a far channel, a 10.2 ns route |
| bus tree, registered write decode, shifting pair queue | 106.9 | 104.4 | channel 15's word count (seed 1), the readout's packer into `staged_word` (seed 2) |

The middle two rows ran the same commands on a copy of the sources, with nextpnr's JSON report
written as well. The last row comes from the command itself, on the sources of commit 24c1e42,
where seed 3 reached 101.8 MHz with the copy controller's enable of `samples_left` as its worst
path.

### Paths inside the units

Commit 8777ee2 moved the group registers of the readout's pairs and fields and of the register
block's channel words beside the channels. On that commit the same command gave 112.7, 112.4
and 98.8 MHz:

```
seed 1: Info: Max frequency for clock 'clk': 112.73 MHz (PASS at 107.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 112.36 MHz (PASS at 107.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 98.76 MHz (FAIL at 107.00 MHz)
```

Seed 3 failed on channel 8's FIR. The placer put one of its multipliers at column 87 and the
operand and product registers at column 43, so the multiplier's 3.1 ns sat between routes of
2.5 and 4.1 ns (10.1 ns, 6.7 ns of it routing). Seed 1's worst path was channel 9's write
decode, from the held address through six LUTs into `write_select`, and seed 2's was the
readout's odd-sample test, from `length_q` through a carry chain and the packer into `gather`.
The three paths that the earlier record named were the worst on no seed of that commit, and
commit 94f507e fixes them as well.

This change fixes six causes. None of them moves a latency at the role's ports.

* FIR: each product passes a second register, so a far multiplier sits between two flops. To
  keep the latency, the sum of the two halves is no longer registered and the compare takes it
  straight from its adder.
* Word count: a segment's block length is registered a cycle after the segment ends and then
  added to `words_q`, so no cycle holds two carry chains.
* Copy controller: the ends of `samples_left` are kept as flags that move with it, so the
  issue decision no longer waits on an 11-bit zero test of the count it enables.
* Register decode: the group copy of the register bus tells each of its four channels whether
  the request lies in that channel's window, so a channel decodes only the 4-bit offset.
* Readout packer: the head pair's offset tests (odd sample present, tail segment, offset 0) are
  registered for the pair as it stands, the next one and the first, and the step taken picks
  one, as the end tests already did. The comparisons leave the paths into `gather` and
  `staged_word`.
* Readout header: the header words are counted on their own instead of by a count of every word
  pushed, which had put `pairs_pop` in front of a carry chain.

Each step moved the worst path, and the figures spread by 10 to 20% over seeds, so the table
shows every run in order. All of them ran `python3 flow/ooc.py dgtz_role --seed n` on the
working tree as it stood, except the multiplier row, which took a copy of the sources with
`--role`. The last column is the synthesis in the same runs.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Logic cells | LUT4 / CCU2C / FF in synthesis |
|---|---|---|---|---|---|
| commit 24c1e42 | 106.9 | 104.4 | 101.8 | 24,563 | |
| commit 8777ee2, before commit 94f507e | 112.7 | 112.4 | 98.8 | 24,551 | 15,909 / 3,324 / 27,327 |
| five fixes, the FIR's four products added in one cycle | 116.1 | 119.2 | 124.9 | 25,657 | 17,965 / 2,875 / 28,293 |
| the same, packer words formed after the staging register (dropped) | 104.3 | 116.7 | 120.4 | 25,496 | 17,804 / 2,875 / 28,393 |
| five fixes, multipliers fed from the operand selects (dropped) | 97.7 | 109.8 | 93.1 | 24,766 | 15,858 / 3,419 / 27,301 |
| five fixes, the FIR's last sum unregistered | 103.8 | 117.8 | 115.3 | 24,694 | 15,818 / 3,419 / 28,789 |
| all six fixes (commit 94f507e) | 124.7 | 112.0 | 117.7 | 24,736 | 15,866 / 3,418 / 28,789 |

```
seed 1: Info: Max frequency for clock 'clk': 124.67 MHz (PASS at 107.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 112.02 MHz (PASS at 107.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 117.70 MHz (PASS at 107.00 MHz)
```

The first FIR fix added the four products in one cycle, which met 107 MHz on every seed, but
Yosys built that sum as a carry-save adder with 128 more LUT4 cells per channel (the role's
LUT4 count rose by 2,056). Feeding the multipliers from the operand selects instead put the select's 64 loads and
the multiplier in one cycle (10.7 ns on seed 3). Keeping the adder tree and dropping the
register of the last sum cost no LUT, and its 35-bit add and 36-bit compare in one cycle took
8.5 ns on seed 2. With it, seed 1 moved to the readout, where `take_step` went through the
packer and the push count into the carry chain of the word count that picks the header word
(9.6 ns). That count now counts header words only.

Forming the packer's words after the staging register, so that the path from the pair queue
ended at the staging register, made the word multiplexer's selects load all eight queue
entries, and on seed 1 one of them needed a 5.9 ns route (9.6 ns in all). We kept the words
formed ahead of `staged_word`.

Every seed now keeps at least 0.4 ns of slack. The worst paths are channel 0's FIR sum and
compare on seed 1 (8.0 ns, 5.4 ns of it routing) and two in the readout with about 85% of their
delay in routing: a register of the scan's end test through `pairs_pop` into the pair queue's
load enables on seed 2 (8.9 ns), and the staged count through the queue's write select into a queue entry
on seed 3 (8.5 ns). The placed logic grew by 185 cells and the flip-flops by 1,462, most of
them the second product register.

`flow/check_timing.py` reads no hold violation in the three routed logs of commit 94f507e.

In its floorplan the role did better still on commit 24c1e42. A run of the same command with
channels 0 to 7 constrained to the left region of `constraints/floorplan.json`, channels 8 to
15 to the right region and the copy controller and readout to the middle region reached 120.3
and 116.9 MHz on seeds 1 and 2. It used a pre-place script outside the flow, so `flow/ooc.py`
cannot repeat it yet, and it was not run on commit 94f507e.

## Register block and receive parser

A full-device build of image A with the shell placement locked missed two clocks on shell
paths that an earlier build had met only through luckier routing. Both paths were mostly
routing, so they got registers rather than placement constraints.

| Clock | Reached (MHz) | Path | Logic (ns) | Routing (ns) |
|---|---|---|---|---|
| `proc_clk`, 80 MHz | 68.5 | `u_proc.u_regs.g_read[9].read_register`, six LUTs, `u_proc.u_regs.g_read_group[2].value` | 1.48 | 13.13 |
| `sys_clk`, 125 MHz | 117.5 | `u_eth.u_parser.position`, eight LUTs named after `in_udp`, `arp_target_ok` and `unicast_ok`, `u_eth.u_parser.unicast_ok` | 1.84 | 6.68 |

In `proc_regs` each channel chose its word combinationally and the group register ORed four
channels, so synthesis merged the four selects and the OR into one tree over channels that
sit apart on the die. Each channel now registers its own word in its own `g_read` block,
the group OR is one LUT of registered words, and the answer moves one cycle later (five
cycles after `reg_req`, from four), with the trigger and top words registered in the same
cycle as the group words. The same shape was in the trigger read multiplexer, decoded from
the held address in the cycle it was used, in the region decode in front of the channel
write strobes, and in the role time-out compare in front of the answer. The trigger and top
words now come from one-hot selects registered with the decode, the region decode is
registered with the address, and the time-out is a flag that rises with the count. The role
window's timing is unchanged. The register block section of the processing shell document
gives the new answer latency.

In `eth_rx_parser` every check decoded its byte position from `position`, picked its expected
byte by position and compared in the same cycle, and the verdict ANDed a dozen field bits with
two position compares and the UDP checksum compare. The parser now registers, with the taken
word, one flag per header position, the field ranges, both length tests of the marker and the
expected byte of each address field, all from the byte count. Each check compares the
registered byte with a constant or a registered byte, two-byte fields are checked a byte at a
time, the sums that checks need are formed a byte or more ahead, and the field bits are
gathered every cycle into one registered bit per kind of frame. The checksum compare is
registered, so a marker now waits two cycles after the last byte instead of one. The
receive path section of the network document describes the stages.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Logic cells | Worst path afterwards |
|---|---|---|---|---|
| `python3 flow/ooc.py proc_shell`, commit 4573508 | 112.5 | 117.8 | 10,483 | seed 1: held address through the region decode into a write strobe, 8.9 ns; seed 2: held address through the trigger read multiplexer, 8.5 ns |
| the same, commit e365580 | 124.4 | 114.5 | 10,237 | seed 1: a front end's product into the rounding (8.0 ns); seed 2: a front end's discriminator setting into its history compare (8.7 ns, 6.2 ns of it routing) |
| `tb/unit/eth/timing`, system clock, commit 4573508 | 178.9 | 178.3 | 3,400 | block RAM outputs (4.1 to 4.3 ns clock-to-output) on both seeds |
| the same, commit e365580 | 176.8 | 181.3 | 3,400 | seed 1: six LUTs into the transmit MAC's enable (5.7 ns, 4.2 ns of it routing); seed 2: a block RAM output |
| `tb/unit/eth/timing`, receive clock, commit 4573508 | 221.1 | 222.1 | | |
| the same, commit e365580 | 216.4 | 208.5 | | |
| parser alone, commit 4573508 | 153.0 | 149.8 | | `position` into `udp_sum` (seed 1) and into the pseudo-header enables (seed 2) |
| parser alone, commit e365580 | 210.2 | 184.8 | | the count against the UDP end (seed 1), the header sum's adder (seed 2) |

```
proc_shell seed 1:  Info: Max frequency for clock 'clk': 124.44 MHz (PASS at 107.00 MHz)
proc_shell seed 2:  Info: Max frequency for clock 'clk': 114.51 MHz (PASS at 107.00 MHz)
eth seed 1:         Info: Max frequency for clock 'rx_clk': 216.36 MHz (PASS at 187.00 MHz)
eth seed 1:         Info: Max frequency for clock    'clk': 176.77 MHz (PASS at 167.00 MHz)
eth seed 2:         Info: Max frequency for clock 'rx_clk': 208.46 MHz (PASS at 187.00 MHz)
eth seed 2:         Info: Max frequency for clock    'clk': 181.29 MHz (PASS at 167.00 MHz)
```

The eth rows ran with `FREQ=167` and again with `FREQ=187`, which placed alike and gave the
same figures on each seed, so the receive clock lines above come from the second run. Seed 3
ran with `FREQ=167` only and gave 176.2 and 202.1 MHz, its worst system path a block RAM
output. The network document gave 168.8 and 229.9 MHz for it before, and seed 3 was not run
on commit 4573508. The parser-alone rows ran `yosys` with `synth_ecp5 -nowidelut -top
eth_rx_parser` and then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router
router2 --freq 167`. Out of context the network unit was not limited by its parser before,
so its figures move with the seed. The parser alone and the logic depth show the change: in
`synth_ecp5 -nowidelut` netlists of the two modules, counted from flip-flop to flip-flop, the
deepest parser path went from six LUTs to four, no check in the parser reads the byte count
in its deciding cycle, and the group registers of `proc_regs` went from five LUT levels to
one. `flow/check_timing.py` reads no hold violation in the proc_shell and eth runs of this
change. In synthesis `proc_regs` gained 535 flip-flops and lost 358 LUT4 cells, and
`eth_subsystem` gained 93 flip-flops and 14 LUT4 cells.

Both changes keep every answer. `tb/unit/proc_shell/run` now checks that every access to the
shell's registers is answered five cycles after `reg_req`, and fails on commit 4573508 with
four. The parser was also run against the parser of commit 4573508 on 24,000 random frames
(ARP, requests and acknowledges, a tenth with one bit flipped and a tenth cut short, with
random FIFO gaps and server busy times), with a testbench kept outside the tree: both gave the
same pulses, fields and staging writes. A copy of the new parser whose marker waited only
one cycle gave 159 differences in 3,000 frames. No full-device build was run on commit e365580.

## Image B role

Not met on seeds 2 and 3. The pair of channels alone met 107 MHz on seeds 1 to 3 on commit
40b7981, but the whole role spreads its eight pairs over much of the die, so paths that are short in the pair alone
pick up one or two long routes. On commit c27900a the role reached 85.1, 93.4 and 98.7 MHz, below
the 101.7 MHz that the pulse processor document gives for seed 1 of commit 40b7981. All three seeds
failed on the same path, with 2.33 ns of logic and 7.8 to 9.4 ns of routing:

```
seed 1:  pair_strobe[3] (71,29) -> (61,21) 3.71 ns, enabled_now, first_now, position_0, carry, far_next -> far_line ADB8
seed 1:  Info: 2.33 ns logic, 9.41 ns routing
```

The pair's strobe copy also drove the settings select, about 150 multiplexers, so the placer put
it far from stage 0. From it the path ran through the start decision (`first_now`), the position's
restart, its increment and the subtraction of 2 *kf* into the far line's read address. The rise
line's address had the same shape.

We made six changes, each aimed at the worst paths of the run before it:

1. The rise and far line addresses are formed a cycle ahead from the rotating position, so only a
   select follows `first_now`. The settings select has its own strobe copy, and the age tests of
   the rise, far, near and gap taps are registered flags, one stage before their tap.
2. Each channel's divider and mover keep their own copies of the channel's tail, mover slot and
   search flag, instead of selecting them from the rotating state by `push_channel`, and the
   energy sample's distance to the last completion is formed in the crossing stage.
3. The hold decision is registered in stage 1 as cases that the compare signs only gate on the
   way to the enables of the input baseline registers.
4. The two threshold sums were split over stages 1 and 2. This run is not kept (see below).
5. An armed discriminator only needs the compare with *T* and a disarmed one only that with
   *T* >>> 1, so stage 1 registers the older taps' part less the limit that applies, and stage 2
   adds *u* from its own register and takes one sign. The update's operand selects got their own
   copy of the channel bit, and the crossing stage tests for pending entries by equality.
6. The register block's counter valid lookup takes its own copy of the low address bits.

Every run is `python3 flow/ooc.py dgtz_role --role <copy of rtl/role_b> --seed n`, on seeds 1 to 3
side by side. The logic and routing figures are those of the slowest path.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Logic cells | Worst paths (logic / routing, ns) |
|---|---|---|---|---|---|
| before, commit c27900a | 85.1 | 93.4 | 98.7 | 35,951 | strobe copy into the far line's address on every seed (2.33 / 9.41, 8.38, 7.80) |
| 1, commit de9ba85 | 106.1 | 93.4 | 97.5 | 36,216 | seed 1: opening decision into the run memory's write address (1.85 / 7.57); seeds 2 and 3: `push_channel` through the divider's tail select into its start (1.92 / 8.79, 2.02 / 8.24) |
| 2, commit cd7ceb2 | 102.9 | 96.9 | 99.0 | 36,261 | seed 1: stage 1 channel bit into the update of *A* (2.62 / 7.11); seed 2: a compare sign through arming and hold into the enables of *A* (1.29 / 9.03); seed 3: *z* through *u* into the half threshold sum (3.15 / 6.95) |
| 3, working tree on commit cd7ceb2 | 100.4 | 98.2 | 103.5 | 36,332 | seeds 1 and 3: *z* through *u* into the threshold sums (2.93 / 7.03, 3.27 / 6.40); seed 2: the crossing stage's pending count into the completion (2.74 / 7.44) |
| 4, working tree (dropped) | 74.9 | 90.8 | 93.5 | 36,277 | seed 1: one settings select for all pairs, a 12.7 ns route (0.57 / 12.78); seeds 2 and 3: the register of *u* through both sums into the enables of *A* (2.36 / 8.66, 2.36 / 8.34) |
| 5, commit 4212e35 | 109.3 | 100.9 | 100.3 | 35,856 | seed 2: the update's channel bit into the update of *A* (2.20 / 7.71); seed 3: the address register into the counter valid lookup (1.48 / 8.49) |
| 6, commit d6dbab9 | 107.7 | 101.1 | 101.5 | 35,890 | seeds 1 and 2: the crossing stage's completion into the event memory and the event tail's enable (1.84 / 7.45, 1.48 / 8.41); seed 3: opening decision into the run memory's write address (2.03 / 7.82) |

```
seed 1:  Info: Max frequency for clock 'clk': 107.70 MHz (PASS at 107.00 MHz)
seed 2:  ERROR: Max frequency for clock 'clk': 101.14 MHz (FAIL at 107.00 MHz)
seed 3:  ERROR: Max frequency for clock 'clk': 101.46 MHz (FAIL at 107.00 MHz)
```

Two runs taught us about synthesis rather than timing. In run 3 the update's copy of the channel
bit carried `(* keep *)` on its always block, and Yosys merged the unkept `lane_q` bit into it, so
the copy did not exist. In run 4 the settings strobe copy had lost its reset to keep it apart from
the datapath's copy, and Yosys then merged the eight pairs' copies into one flop, which became the
worst path of seed 1. Run 5 restored the kept copy with its reset and gave the channel bit copy a
reset, and the netlist of run 6 holds both (eight select copies, one channel bit copy per pair).
Run 4 also showed that the register of *u* with all its loads in front of two sums made stage 2
the limit, which run 5 avoided with one sum and a register of *u* for it alone.

None of the changes moves a latency at the role's ports, and every copy follows the value it
replaces in every cycle in which a sample enters, so the hand-over limit and the merge order are
unchanged. The role unit bench passed (9 of 9) on the sources of every run, and the top-level CI
set of image B (7 of 7) on those of runs 2 to 6. `make synth-b` prints the shell netlist digest 11ad61168d7a6fc7 on commit c27900a and
on commit d6dbab9. The logs of the runs of commit d6dbab9 report no hold violation.

| `make pack-b` | LUT sites | Flip-flops | EBR | MULT18X18D |
|---|---|---|---|---|
| commit c27900a | 61,306 | 46,704 | 150 | 66 |
| commit d6dbab9 | 61,245 | 47,552 | 150 | 66 |

The single compare saves more LUTs than the address and flag registers cost, and the role gained
848 flip-flops, about 100 per pair. Seeds 2 and 3 still miss by about 5.5%, on paths inside
`pulse_hits` that are the pair's opening and completion decisions, each with over 75% of the
delay in routing. We have not tried to pipeline those decisions, because the completion of one
sample must be known by the next opening of the same channel two cycles later, and the run queue
and event memory are written in the same cycle. The pair alone was not timed again on these
commits.

### Merge ordered on `sample_index`

The merge now holds and orders hits on `sample_index`, stores the index and the time with each
hit (132-bit words, eight EBRs) and rebuilds the time from the timestamp's low bits, which each
entry of `pulse_hits` now keeps as well. The role and the merge alone were timed with the
commands above. Neither the merge nor anything it drives is the worst path on any seed.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Logic cells | Worst paths (logic / routing, ns) |
|---|---|---|---|---|---|
| role, commit d6dbab9 (unchanged role RTL up to 6034d80) | 107.7 | 101.1 | 101.5 | 35,890 | as above |
| role, earlier state of the change (commit a793b2d) | 108.2 | 101.7 | 95.2 | 36,118 | seeds 1 and 2: opening decision of `pulse_hits` into the run memory's write address (2.03 / 7.21, 1.98 / 7.86); seed 3: the same decision through the crossing memory's compare (1.85 / 8.65) |
| role, commit 77dad73 | 105.1 | 97.5 | 100.4 | 36,398 | seed 1: input baseline through the arming compare, channels 4 and 5 (2.26 / 7.26); seed 2: opening decision into the run memory's write address, channels 8 and 9 (1.80 / 8.46); seed 3: strobe copy into the update of *A*, channels 2 and 3 (2.89 / 7.08) |
| merge alone, commit 6034d80 | 126.2 | 116.8 | 114.7 | | round robin and fetch pick |
| merge alone, commit 77dad73 | 130.2 | 127.4 | 128.3 | | round robin and fetch pick (1.84 / 5.85 to 6.01) |

```
seed 1:  ERROR: Max frequency for clock 'clk': 105.11 MHz (FAIL at 107.00 MHz)
seed 2:  ERROR: Max frequency for clock 'clk': 97.50 MHz (FAIL at 107.00 MHz)
seed 3:  ERROR: Max frequency for clock 'clk': 100.38 MHz (FAIL at 107.00 MHz)
```

The role still misses 107 MHz, now on all three seeds, on the channel paths that the pair's
placement decides. The two runs of the change differ only in the merge's time rebuild and in 13
bits per `pulse_hits` entry, and their seeds moved by -4.2 to +5.2 MHz, so we read the loss
against commit d6dbab9 as placement spread rather than a new path. It was not shown by a run
that changes nothing but the seed. The logs report no hold violation. `make pack-b` on commit
77dad73 gives 61,843 LUT sites, 48,522 flip-flops, 153 EBRs and 66 MULT18X18D.

## Image B settings and the register write path

Image B read its settings live, so a write to a running channel reached the pipeline stages at
different samples and the hits of about eight samples differed from the model. The register
block now keeps a written set and a set in effect per channel, and the set in effect follows the
written one only while the channel is stopped and idle (doc/units/pulse_processor.rst, Reset and
enable). The same change split the write path. Before, each channel loaded its own copy of the
registered write data, so `reg_wdata_q` drove 448 flip-flops in both strips, which was the
11.79 ns net of image B's seed 2 in `runs/image_b_pnr`. Now it drives two half copies and the
read RAM's write path (84 loads, three per bit), and each half copy drives four pair copies. Each
copy loads only on a write to its own channels, and the synthesized netlist holds all of them.

Every run is `python3 flow/ooc.py dgtz_role --role <copy of rtl/role_b at the commit> --seed n`,
seeds 1 to 3 side by side.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Logic cells | Worst paths (logic / routing, ns) |
|---|---|---|---|---|---|
| before, commit d6dbab9 | 107.7 | 101.1 | 101.5 | 35,890 | see "Image B role" above |
| A, commit 1a4be5e | 100.5 | 105.2 | 107.3 | 36,231 | seed 1: the stage 1 channel bit into the update of *A* (2.66 / 7.35); seeds 2 and 3: opening decisions of `pulse_hits` |
| B, commit c3b71e4 | 109.8 | 102.2 | 103.7 | 36,199 | all seeds: opening and completion decisions of `pulse_hits` (2.59 / 6.52, 1.48 / 8.32, 1.98 / 7.66) |
| C, commit 0c330d0 | 107.8 | 98.4 | 108.5 | 36,152 | seed 1: a divider into the fraction memory's write enable (2.57 / 6.70); seed 2: the opening decision into the run memory (1.95 / 8.22); seed 3: the second stage 1 channel bit into the update of *A* (1.98 / 7.24) |

```
seed 1:  Info: Max frequency for clock 'clk': 107.82 MHz (PASS at 107.00 MHz)
seed 2:  ERROR: Max frequency for clock 'clk': 98.44 MHz (FAIL at 107.00 MHz)
seed 3:  Info: Max frequency for clock 'clk': 108.47 MHz (PASS at 107.00 MHz)
```

Run B gave the update of *A* a second copy of the channel bit, one for each operand, kept apart
by unequal reset values. Run C replaced the separate drain and settle counters of each channel by
one count, because the counters of run B had pushed the right role strip over the floorplan's
written limit:

    REGION CHECK FAILED: role_right lut 17259 > 17236 (90% of 19152)

On commit 0c330d0 the strip needs 17,213 LUT sites with the reserve (89.9%) and the check passes
with the waiver. `region-e2` still fails as listed. The seed 2 miss of run C and the remaining
misses of runs A and B are paths inside `pulse_hits`, as before this work. No log reports a hold
violation.

| `make pack-b` | LUT sites | Flip-flops | EBR | MULT18X18D |
|---|---|---|---|---|
| commit d6dbab9 | 61,245 | 47,552 | 150 | 66 |
| commit 0c330d0 | 61,597 | 49,959 | 150 | 66 |

The second set costs about 2,100 flip-flops. `make pnr-b SEED=2` on commit 0c330d0, the seed whose
worst path had been the write data net, passed the region and membership checks, met every clock
with no hold violation and reached 85.3 MHz on the processing clock (82.0 before), 136.0 on the
system clock, 163.9 and 153.1 on the capture clocks and 170.9 on the receive clock, in 19.0
minutes for the second stage. Its processing worst path is now the shell's `u_align` launch
quarter into the arrival (0.40 ns clock-to-out, 2.54 and 2.47 ns of routing around the
multiplier), as on the other seeds of `runs/image_b_pnr`. The other seeds and `make compare`
were not run on this commit. `make synth-b` prints the shell netlist digest
0c11e073d13f3601, that of the committed placement. The role unit bench (9 of 9), the settings
check `tb/unit/role_b/settings` and the top-level CI set of image B (7 of 7) passed on the RTL of
runs B and C, and the model's unit tests on all three.

## Shell paths in the full device

Out of context the shell met its clocks with a third of margin, but image A's committed
reference (`ref5`, seed 4, RTL of commit dc9075c, `runs/image_a_locked`) and image B's unlocked
build (`b_free`, seed 3, RTL of commit 50ba6ba, `runs/image_b_pnr`) missed both capture clocks
and, in image A, the system clock, each on a shell path that was mostly routing. Locked builds
keep the shell's cells but not its routes, so these paths got registers.

| Build | Clock | MHz | Path | Logic (ns) | Routing (ns) |
|---|---|---|---|---|---|
| `ref5`, seed 4 | capture L | 130.2 | ADC L's frame slot count into the slot RAM's write address, 40 columns away | 1.40 | 6.28 |
| `b_free`, seed 3 | capture L | 128.1 | the same path (`next_count`) | 1.40 | 6.41 |
| `b_free`, seed 3 | capture R | 117.7 | `u_capture_r.select_now` into the frame bits | 0.94 | 7.56 |
| `ref5`, seed 4 | system | 92.5 | the control unit's sequencer, one 4.5 ns hop between neighbouring tiles | 1.29 | 9.52 |
| `b_free`, seed 3 | system | 133.6 (met) | `g_sys_reset[1]`, the event buffer's reset copy | 1.12 | 6.37 |

### Fixes

The slot RAM of `frame_slots` sits with its processing-side readers. The slot, the word and the
write enable now pass through a register stage, so the RAM is written one capture cycle (7.14 ns)
after `frame_valid`, and the Gray count of written frames moves with the write (commit 8bb8e6b).
The read point stays where it was, counted in strobes from the sampling instant. The capture
document derives the effect: the pairing decision's budget has no term that the stage moves and
keeps 6.04 ns of the 25 ns sample period, the margin over the shortest read delay known to pass
(3 strobes) falls from 50 to 42.9 ns, and the bound that every sample disturbed by a slip is
flagged (at least 134.2 ns from the frame's last bit to its read against at most 107 ns of
detection) does not change. The trigger-out latency stays one value: 693.76 to 693.77 ns in
image A's `r2` (two seeds of four locks) and 693.75 to 693.77 ns in image B's, the same on
commits 3c26eb8 and 739ae7a, inside the 693.68 to 693.81 ns of the earlier long runs.

ADC R's frame select was one pair of flops that drove all 126 frame bits. It is now worked out
two cycles ahead and copied into one register per lane, kept apart in synthesis (commit 1a787d7).

The `ref5` log is no longer at hand, and for the system clock we first read its sequencer path
as the processing reset and clock loss flags reaching the event buffer's port through
`event_ready`, and registered both flags on their way out of the control unit (commit 1589a03).
The event buffer's `!rst` term in `event_ready` takes its own reset copy, `g_sys_reset[5]`
(commit dcaa1df), because a register cannot hold the port low in reset and still accept in the
first cycle after it. The first full-device build of these changes (below, `trial_s1`) showed
the sequencer's own path instead:

    clk-to-q 0.40  u_control.u_sequencer state flop (reset_sequencer.sv, main block)
    routing  1.29  (41,30) -> (55,30), then 1.84 to (84,29), 2.70 back to (67,29), 1.37 to (50,30)
    six LUTs of step decisions into a bit of the 18-bit timer
    Info: 1.48 ns logic, 8.70 ns routing

The sequencer now only requests a timer load, and the load lands a cycle later with the value of
the step it led to, less one, while `timer_done` stays low (commit 3c26eb8). Every interval keeps
its length, and the control testbench and both top-level sets pass unchanged.

The event buffer's seed-2 path (README known issue 5) was traced through the `src` attributes of
the out-of-context netlist, since its names do not survive synthesis. Source and sink are both
in the resend time-out's block, and the four LUTs between them (three with `INIT` 0x8000, one
0x4000) are a chain that ANDs the 32 bits of `idle_us`, followed by a NOR into the timer's
enables: the saturation test `idle_us != '1`. The test and the tick end are now registered a
cycle ahead, which the count allows because it moves at most once per 125 cycles (commit dcaa1df).
Each later run showed another path of the unit, and each got a copy or a register where that was
safe without touching the pointer pipeline, so the event buffer protocol model was not changed:

| `python3 flow/ooc.py event_buffer`, working tree of | Seed 1 | Seed 2 | Seed 3 | Worst path afterwards |
|---|---|---|---|---|
| commit 8138374 (README) | 182.0 | 159.7 | 177.2 | seed 2: the saturation test above (159.7 again on commit c27900a) |
| saturation test and tick end registered, `send_ptr` copy for the read limit's distance | 165.1 | 162.8 | 168.4 | the queue's drop into its read address, the offset's low carry into the upper enables |
| queue offset's low sum registered at the offer, `event_ready` reset copy | 179.3 | 152.6 | 165.7 | `port_open` through the shared `event_ready` LUT into the occupancy logic |
| `accept` with its own `port_open` copy | 159.2 | 167.2 | 183.4 | seed 1: `event_start` into the patched length |
| `event_start` copy for the patched length (commit 09db3dd) | 169.6 | 158.9 | 169.5 | seed 2: a register of the pointer block through five LUTs of the close, ring full and staging full terms into the `port_open` copy |

```
seed 1:  Info: Max frequency for clock 'clk': 169.63 MHz (PASS at 167.00 MHz)
seed 2:  ERROR: Max frequency for clock 'clk': 158.91 MHz (FAIL at 167.00 MHz)
seed 3:  Info: Max frequency for clock 'clk': 169.54 MHz (PASS at 167.00 MHz)
```

The traced path is gone, but seed 2 still misses by 5% and the spread over seeds is as wide as
before. The unit has 2,862 logic cells against 2,721.

### Units out of context

| Unit (script) | Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Before (MHz) |
|---|---|---|---|---|---|
| `adc_capture`, ADC L (`tb/unit/capture/timing`) | 1a787d7 | 199.5 | 209.0 | 203.5 | 204.3, 189.6 (seeds 1, 2, commit 305138b) |
| `adc_capture`, ADC R (the same) | 1a787d7 | 205.0 | 195.9 | 196.2 | 196.0, 192.9 |
| `sample_align`, capture L / capture R / processing (`flow/ooc.py`) | b45e52a | 215.5 / 208.8 / 115.9 | 233.4 / 234.3 / 115.7 | 225.4 / 217.4 / 111.2 | seed 3 on commit c27900a: 174.2 / 178.5 / 114.9 |
| `control`, system (`flow/ooc.py`) | 739ae7a | 189.0 | 177.7 | 186.2 | 178.8, 175.3, 174.7 (commit 8138374) |
| `event_buffer` (`flow/ooc.py`) | 09db3dd | 169.6 | 158.9 | 169.5 | 182.0, 159.7, 177.2 |

`sample_align` on seed 3 of commit c27900a missed both capture clocks on the held count through
the next count into a slot RAM's write port, the full device's path in small. With the write
stage alone its processing clock fell to 100.3 MHz on seed 3, on the static arrival chain into
`right_error`, which got one more register inside the eight cycles the evaluate state waits
(commit b45e52a). The capture's worst paths are now the training's bookkeeping, four to six LUTs,
and the control unit's other clocks stay above 187 MHz (ADC L's capture clock 189.8 MHz on seed
2). Control gave 185.8, 173.2 and 176.4 MHz on commit 1589a03 and 178.7, 175.4 and 179.7 MHz on
commit 3c26eb8.

### Full device

Image A was built with `make synth-a` and `python3 flow/pnr.py --image a --seed n --json
build/synth/image_a.json --lpf constraints/dgtz.lpf --floorplan constraints/floorplan.json`
(static placer, router2, no allow-fail option), first on commit dcaa1df (shell netlist
`5fb7db45`, runs `trial`, seeds 2 and 3, then 1 and 4 when both began to diverge) and then on
commit 3c26eb8 with the timer change (shell netlist `019552ae`, runs `seq`, seeds 1 to 3). The
runs of these two commits that routed placed every cell in its region with 0 tiles shared by
shell and role, had no hold violation and passed all 56 rows of the crossing table.

| Clock | Target (MHz) | `ref5`, seed 4, commit dc9075c | `trial`, seed 1, commit dcaa1df | `seq`, seed 2, commit 3c26eb8 |
|---|---|---|---|---|
| `proc_clk` | 80 | 81.8 | 89.8 | 84.2 |
| `sys_clk` | 125 | 92.5 | 98.2 | 117.3 |
| `capl_clk` | 140 | 130.2 | 133.6 | 159.9 |
| `capr_clk` | 140 | 152.2 | 152.1 | 151.5 |
| `rgmii_rxc` | 125 | 177.4 | 170.7 | 166.3 |

```
build/pnr/trial_s1: hold: none      Router2 time 473.92s, 0 overused wires at iteration 282
build/pnr/seq_s2: hold: none        Router2 time 248.39s, 0 overused wires at iteration 94
MEMBERSHIP: 99954 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
```

On `trial_s1` the slot write path was gone from ADC L's clock, whose worst path became a
route detour inside the capture box, the training's lane pick into `pick_stored` (0.94 ns of
logic, 6.55 ns of routing, one hop of 4.53 ns from (10,78) to (11,74)). The system clock missed
on the sequencer's timer path quoted above. On `seq_s2` both capture clocks and the processing
and receive clocks are met. Their worst paths are the eye bookkeeping from `pick_stored` into
`run_distance` (ADC L, 1.80 and 4.46 ns), the word search into `word_position` (ADC R, 1.48 and
5.13 ns) and `launch_quarter` through the vernier's multiplier (processing, 4.97 and 6.91 ns).
The system clock still misses:

    clk-to-q 0.40  u_control.u_sequencer.loss (79,30)
    routing  1.82  to (56,29), seven LUTs of the step logic between columns 54 and 56,
    routing  2.98  back to (81,30), a register of the sequencer's main block
    Info: 1.65 ns logic, 6.87 ns routing

The confirmed loss feeds the host turn, the recovery choice in the run and host drain steps and
the training abort, and the step logic that gathers them sat 25 columns from both ends. Commit
739ae7a takes the host turn from the loss and the fault latch of the cycle before, and the build
of that commit (`calm`, shell netlist `ea41f983`, seed 2, 16.2 minutes) met capture L,
capture R, processing and receive (146.3, 162.2, 85.1 and 197.6 MHz) but reached only 87.5 MHz on
the system clock, on a path with one LUT:

    clk-to-q 0.40  u_control.request_addr[3] (66,23)
    routing  1.47  to (61,26), then 4.31 within (61,26) and 4.59 to (61,28)
    one LUT of the address decode into u_control.selected
    Info: 0.94 ns logic, 10.49 ns routing

These are the same detours as the 4.5 ns hop of `ref5`, two of them between neighbouring tiles,
and no register splits them. The same run also failed two paths of the crossing table, from the
system reset copy of the control unit to ADC R's clock monitor divider reset (7.51 ns against a
bound of 7.14 ns), which the other routed builds met. The loss path of `seq_s2` did not appear, so
whether commit 739ae7a shortened it is not known from this one seed.

Router2 did not converge on most seeds. Every stopped run had fallen to its lowest count and then
risen for tens of iterations. `calm_s1` was stopped after its 200th iteration as it climbed from
14 to 570 overused wires. The others had not reached iteration 200, at about two minutes per
iteration, and were stopped so that the work could finish. All of them count as not converged.

| Run | Commit | Seed | Router2 | Lowest overused wires (iteration) | Last reading |
|---|---|---|---|---|---|
| `trial_s1` | dcaa1df | 1 | routed, 20.7 minutes in all | 0 (282) | |
| `trial_s2` | dcaa1df | 2 | stopped | 219 (48) | 17,654 at 126 |
| `trial_s3` | dcaa1df | 3 | stopped | 3,182 (21) | 29,967 at 53 |
| `trial_s4` | dcaa1df | 4 | stopped | 1,340 (22) | 13,224 at 66 |
| `seq_s1` | 3c26eb8 | 1 | stopped | 15,574 (10) | 20,641 at 17 |
| `seq_s2` | 3c26eb8 | 2 | routed, 17.7 minutes in all | 0 (94) | |
| `seq_s3` | 3c26eb8 | 3 | stopped | 428 (30) | 6,601 at 83 |
| `calm_s2` | 739ae7a | 2 | routed, 16.2 minutes in all | 0 (101) | |
| `calm_s1` | 739ae7a | 1 | stopped after iteration 200 | 14 (145) | 570 at 236 |

Not run: image B in the full device after these changes, a locked build on a retaken placement,
and a second routed seed of commit 739ae7a. The trigger-out latency, the E1 cases and both CI sets were run
on commits 3c26eb8 and 739ae7a only in simulation. The locked builds of both images on the
placement taken from this shell (commit 57833c9) are recorded in `runs/image_a_locked` and
`runs/image_b_pnr`.

## The last shell paths before the freeze

The locked builds of both images on the committed placement (`runs/image_a_locked`,
`runs/image_b_pnr`) met every clock on their passing seeds, but five shell paths stood at or near
the 5% line of their clock (capture 6.79 of 7.14 ns, processing 11.88 of 12.5 ns). Commits
67e98e1 and 50ec51d register all of them but one before the shell netlist is frozen.

| Clock | Path in the routed images | Delay (ns) | Logic (ns) | Cause |
|---|---|---|---|---|
| processing | `u_align.launch_quarter` into `launch_position[0]` | 11.6 to 12.0 | about 5.05 | the sum took 14 times the quarter and three more adders in one cycle |
| capture L | the eye bookkeeping's cursor into `pick_distance`, `pick_stored`, `pick_width` | 7.01, 6.94, 6.69 | 1.30 | one cursor selected every lane's state across the capture box in one cycle |
| capture R | a tap or target flop into `move_phase` | 7.02 | 1.66 | all nine lanes' tap compares gathered into the mover in one cycle |
| capture R | `sweep_advance` into `in_state` | 6.39 | | the same flop also loaded every lane's target |
| capture R | `u_control.u_capr_bridge.target_addr` into `decode_lane_word` | 6.88 | 1.12 | the bridge's address selected every lane's register values in the decode stage |
| capture L | `capl_rst` into `u_align.g_side[0].u_slots` count flops | 6.72 | 0.68 | the capture reset's wide net reached the slot logic |

The fixes, all in the capture and alignment units:

- `sample_align` picks the launch quarter and the remainder modulo 14 side by side, and the
  offset (23, less the parity and the arrival reference) a cycle before the sum. The chain now
  ends five cycles after the measurement, inside the eight that the evaluate state waits, so
  the loaded counts, the read point and the trigger-out latency do not move.
- The eye bookkeeping picks a lane within its group of four in one cycle and the group in the
  next, five cycles per lane instead of four. The sweep gets about 9 cycles longer per tap.
- Each lane registers its own tap compare, and the mover reads the flags a cycle late, counting
  a target written in the last cycle as a difference. A stale flag only adds an idle move cycle
  after each move, and `MOVE` rises only in a cycle that starts a move, so no delay line can
  step without its tap count.
- A kept copy of `sweep_advance` loads the targets, and the sequencer's copy drives its state.
- The register block's decode stage registers its case flags and a copy of the lane index, and
  the read stage picks the lane values by that copy. `reg_ack` still comes two cycles after `reg_req`, and a lane register
  now shows its value at the read instead of a cycle before it.
- `frame_slots` takes the capture reset through a flop of its own, set at once and released one
  capture cycle later.

We kept `interval_reached` (a timer flop) into `lock_settled` (6.04 to 6.40 ns, below the line)
as it was. A register in the timer compare leaves the flag stale for two cycles after the timer
restarts on entry to tracking, where the extraction points of the frame check are still settling,
so it would let a false frame lock miss through.

| Unit, clock (target) | Before, seeds 1 / 2 / 3 (commit) | After, seeds 1 / 2 / 3 (commit) |
|---|---|---|
| `adc_capture` ADC L, capture (187) | 199.5 / 209.0 / 203.5 (1a787d7) | 192.4 / 189.5 / 197.3 (50ec51d) |
| `adc_capture` ADC R, capture (187) | 205.0 / 195.9 / 196.2 (1a787d7) | 208.5 / 203.7 / 207.2 (50ec51d) |
| `sample_align`, processing (107) | 115.9 / 115.7 / 111.2 (b45e52a) | 126.6 / 120.5 / 128.5 (67e98e1) |
| `sample_align`, capture L (187) | 215.5 / 233.4 / 225.4 (b45e52a) | 235.0 / 217.1 / 219.3 (67e98e1) |
| `sample_align`, capture R (187) | 208.8 / 234.3 / 217.4 (b45e52a) | 217.8 / 240.6 / 198.9 (67e98e1) |

```
adc_capture_l:  Info: Max frequency for clock 'dco': 189.54 MHz (PASS at 187.02 MHz)
adc_capture_r:  Info: Max frequency for clock 'dco': 203.67 MHz (PASS at 187.02 MHz)
PASS ooc sample_align seed 1: clk 126.6 of 107, capl_clk 235.0 of 187, capr_clk 217.8 of 187 MHz, 2068 logic cells
```

The captures are from `tb/unit/capture/timing` (router1) and `sample_align` from
`python3 flow/ooc.py sample_align` (router2). None of the old paths is among the worst any more.
The processing clock's worst path is the static arrival chain into `left_error` (3.0 ns of logic,
4.7 to 5.2 ns of routing). The captures' are the run measure from `pick_stored` and `pick_start`
and the word search (ADC L, 1.3 to 1.9 ns of logic), and the run measure, the eye window's end
and the one-hot state (ADC R). ADC L's margin over 187 MHz fell from 6.7 to 1.3% on its worst
seed, on the same measure step that the pick feeds, which is not changed. `sample_align` lost
its two MULT18X18D: image A's packed netlist has 80 multipliers, against 82 before, so the
"vernier's multiplier" of the full-device path was the product of the quarter.

Commit 67e98e1 first picked the lane register values in the read by one flag per lane. It cost
151 LUT4 more than a select by the index (Yosys, ADC R alone: 2,255 against 2,104 with the old
decode and 2,131 with the index), and the first full-device run of that commit stopped at the
region check:

    RuntimeError: REGION CHECK FAILED: capture_right_core lut 3013 > 2956 (80% of 3696)

Commit 50ec51d selects by the index, and the region check passes in both images:

    region capture_right_core shell lut  need   2946 (build   2946, image B      0, reserve    0) sites   3696 fill  79.7% limit 80%

That leaves ten LUTs in ADC R's capture box. Its capture takes 1,525 flip-flops and 2,868 logic
cells out of context, against 1,446 and 2,807 before, mostly the group registers of the pick.
`sample_align` has 20 flip-flops more and 21 logic cells fewer.

The capture unit test (seed 1) gave the same 573.5 ns from the sampling instant to the strobe and
239 us to the delay line end as before, and the top-level `r2` case measured 693.76 to 693.78 ns
(image A) and 693.75 to 693.77 ns (image B) from the step to trigger-out over four locks.

Image A was then placed and routed unlocked on commit 50ec51d (`python3 flow/pnr.py --image a
--seed n --json build/synth/image_a.json --lpf constraints/dgtz.lpf --floorplan
constraints/floorplan.json`, static placer, router2, shell netlist `a071af14`). Seed 3 was
stopped at the start to keep the machine's load down. Both other seeds routed with every cell in
its region, no hold violation and all 56 crossing rows within their bounds:

| Clock (target, MHz) | Locked builds, commit 57833c9 | Seed 1 | Seed 2 |
|---|---|---|---|
| processing (80) | 83.6 to 85.0 | 108.9 | 105.2 |
| capture L (140) | 142.7 to 160.4 | 146.7 | 156.6 |
| capture R (140) | 156.2 to 162.9 | 170.5 | 151.5 |
| system (125) | 109.8 to 136.1 | **123.5** | 138.6 |

    MEMBERSHIP: 100195 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    Info: Router2 time 888.29s (seed 1), 908.76s (seed 2)

None of the six paths appears. The processing clock's worst paths are now a front end's gain
product (seed 1) and a role copy (seed 2). Capture L on seed 1 still sits inside the 5% line
(6.82 ns) on the word search, `search_lane` into the `word_position` enables (1.65 ns of logic),
a path that was not in the list and that we have not changed. The lane register read, from
`decode_index` into `reg_rdata`, is the worst path of capture R on seed 1 (5.86 ns) and of
capture L on seed 2 (6.39 ns). The system clock misses on seed 1 on the MDC divider's carry chain,
a control path outside these units. Image B was not built on this commit, and the shell placement
has not been taken again.

## Not run

Hold timing, except in the commit 8138374 runs of `control`, `event_fifo` and `event_buffer`, whose
logs report no hold violation (nextpnr-ecp5 0.11 prints hold violations only when it finds some,
and the other runs were not read for them), more than one seed for `event_fifo` and
`sdram_ctrl`, and `eth_subsystem` with router2, because its timing script
belongs to the network unit's tests. The full-device runs after commit 8138374 are those of
"Shell paths in the full device".

## System-clock shell paths before the freeze

The locked builds on the committed placement (`runs/image_a_locked`) and the reference build
left five system-clock paths and one crossing bound within 5% of their limits:

| Path | Delay (ns) | Logic (ns) |
|---|---|---|
| transmit builder state into the set and reset of the 400-bit header register | 7.90 to 9.11 | 1.04 |
| `u_eth.u_parser.request_fields_ok` into `u_eth.u_rx_fifo.rd_gray` | 7.99 | 1.30 |
| `g_sys_reset[4].copy` into the MDC divider, and the divider's carry chain into its enable | 7.69, 7.35 | 1.46 (second) |
| `u_control.u_sequencer.clock_loss` into `u_event_buffer.close_next` | 7.54 | 1.66 |
| `g_sys_reset[4]` into ADC R's clock monitor divider reset (crossing bound 7.14 ns) | 7.35 | |

The causes and fixes:

* The builder's header register was loaded in one step, so one decode of the state drove the
  set and reset (or the load select) of every header flop, and `out_ready` with the shift
  condition drove every enable. The header is now seven groups of eight bytes, each with its
  own registered sending flag and ARP select. A group follows the fields while it is not
  sending and shifts on `out_ready` while it is. The first version gave every flag the same
  start and stop steps, and Yosys merged all seven into one flop although each held itself
  (the hold became an enable). Each flag now starts and stops on a different pair of steps, and
  the synthesized network unit holds seven sending flops and six ARP selects (group 0's bytes
  are the same in both frames). The header's largest enable net now has 64 flops and its
  largest set or reset net 26, against 400 before.
* The parser's input register took a word when the parser took the last one, so its verdict
  logic reached the FIFO's read pointer. The parser now reads through a two-word buffer whose
  `in_ready` is a register. A first version kept the two words in an array, which Yosys mapped
  to a LUT RAM behind the FIFO's block RAM output (160.3 MHz on seed 1), and a version with two
  flop slots still gave the block RAM output two loads per bit (158.7, 165.3 and 168.5 MHz).
  The FIFO's word now lands in one register with nothing in front of it, and a word not taken
  moves to a spare behind it.
* The MDC divider's half-period end is a flag registered a cycle ahead, and the frame's shift
  registers and counts are loaded before each frame instead of being reset, so 73 flops left
  the control unit's reset net.
* The clock monitor's dividers have no reset. Only the changes of their top bit are counted,
  and each starts from its configuration value. The system reset no longer reaches ADC R's
  capture box, the crossing row "clock monitor and receive resets" became "receive reset", and
  the bound no longer depends on where the capture half is placed. The divider's synchronizer
  was already a `reset_sync` (asynchronous assertion, release on the monitored clock), so a
  synchronizer alone would not have changed the bound.
* The event buffer's close took `proc_in_reset` and `clock_loss` from the control unit in the
  cycle it decided. The close now works from a register of their OR, and a second register
  holds the end of a close (patch done, drop or patch in the staging buffer), so `close_next`
  is one LUT of registers. The port still stalls on the inputs themselves. Because no word can
  be accepted in the cycle of a request, the event is open after the next cycle's store exactly
  when it was open after the request cycle's store, so the close is the same. For a request of
  one cycle the port is also shut for the cycle after it when an event is open, as before. The
  event buffer protocol document describes the cycle. Its model was not changed, because the
  order of stall, close and boundary is unchanged.

The seed-2 miss of the event buffer (README known issue 5) went with the close change. The
first version kept the two input registers apart and the close end unregistered, and moved
the miss to seeds 2 and 3 (a carry chain of `below(commit_ptr, sdram_ptr)` into `read_limit`,
and `event_open` through four LUTs of the close into `port_open`).

| Unit (script) | Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Before (MHz) |
|---|---|---|---|---|---|
| `event_buffer` (`flow/ooc.py`), first version | fecd9dc | 183.5 | 161.3 | 164.4 | 169.6, 158.9, 169.5 (commit 09db3dd) |
| `event_buffer` (`flow/ooc.py`) | ab7b467 | 177.2 | 178.9 | 170.3 | |
| `control`, system clock (`flow/ooc.py`) | fecd9dc | 169.4 | 176.7 | 178.3 | 189.0, 177.7, 186.2 (commit 739ae7a) |
| `eth_subsystem`, system / receive (`tb/unit/eth/timing`, router1) | bcce6d8 | 176.4 / 214.3 | 180.8 / 222.6 | 172.2 / 233.3 | 176.8 / 216.4, 181.3 / 208.5, 176.2 / 202.1 (commit e365580) |

```
event_buffer seed 1:  PASS ooc event_buffer seed 1: clk 177.2 of 167 MHz, 2843 logic cells
event_buffer seed 2:  PASS ooc event_buffer seed 2: clk 178.9 of 167 MHz, 2843 logic cells
event_buffer seed 3:  PASS ooc event_buffer seed 3: clk 170.3 of 167 MHz, 2843 logic cells
control seed 1:       PASS ooc control seed 1: clk 169.4 of 167, proc_clk 272.7 of 107, capl_clk 246.4 of 187, capr_clk 271.8 of 187, rx_clk 711.2 of 167 MHz, 1566 logic cells
eth seed 3:           Info: Max frequency for clock    'clk': 172.18 MHz (PASS at 167.00 MHz)
```

Every run meets its target. The event buffer's worst paths are now the acknowledge latch into
its order compare (seeds 1 and 2, 1.82 ns logic) and the `read_limit` carry chain (seed 3). The
control unit fell from 189.0 to 169.4 MHz on seed 1 on a path that this change does not touch,
ADC R's bridge answer into the read data (0.94 ns logic, 4.97 ns routing), the path that the
record above names for seed 1 of commit 8138374. It has 1,566 logic cells against 1,634. The
network unit's worst paths are block RAM outputs (4.1 to 4.3 ns clock-to-output) into the
staging word and the parser's landing register. The network unit's own timing script still
uses router1, as noted at the top of this record.

The event buffer, control and network unit benches pass on these commits. The event buffer's
planted bug `close_ignores_store` follows the rewritten close: it now lets the close decide in
the cycle of the request from `event_open` alone, and it is caught. No case reached the port's
guard for a one-cycle request at first: a plant that removed it (`open_after_short_request`)
passed the bench. A new case in `cases` opens an event, asserts `proc_in_reset` for one cycle
and offers the next word in the cycle after. It checks that the word is not taken and that the
event arrives closed at three words. It passes on the RTL of commit f3f2f2e and on this change,
and it catches the plant, which stays in the bench's list. Not run at first: a full-device
build of these changes (one reference build follows below). The committed shell placement (`constraints/shell_placement.json`, commit
57833c9) names cells of the old netlist (the header, the parser's input register, the monitor's
divider synchronizers), so it must be taken again from a reference build of this shell before
the locked builds can be repeated, and the full-device figures of the paths above are not known.

One unlocked image A reference build of commit a00717f ran afterwards (`make reference`, seed 3,
no placement applied, 17.6 minutes of routing): processing 92.3, system 138.0, capture L 172.2,
capture R 174.3 and receive 159.2 MHz, hold none, every cell in its region. All 56 rows of the
crossing table pass (`flow/check_crossings.py`), and the receive reset row now holds only its
two paths (3.97 ns against 8.00 ns). This is one seed of an
unlocked build, so it says nothing yet about the locked builds on a retaken placement.

## Image B's role with the ordered merge and the settings rule together

The merge ordered on `sample_index` and the settings taken at a channel's start were timed on
their own branches (sections above). Their union, the role of commit a057be4, ran as
`python3 flow/ooc.py dgtz_role --role <copy of rtl/role_b> --seed n` on seeds 1 to 3 side by
side, while the release builds ran on the same machine:

    FAIL ooc dgtz_role_role_b seed 1: clk 102.4 of 107 MHz, 36655 logic cells, nextpnr exit 1
    FAIL ooc dgtz_role_role_b seed 2: clk 105.4 of 107 MHz, 36655 logic cells, nextpnr exit 1
    FAIL ooc dgtz_role_role_b seed 3: clk 101.4 of 107 MHz, 36655 logic cells, nextpnr exit 1

| Seed | MHz (target 107) | Worst path |
|---|---|---|
| 1 | 102.4 | the pair at channel 8: a copy of the late strobe through a carry chain |
| 2 | 105.4 | the pair at channel 10: the first-sample flag into the energy load |
| 3 | 101.4 | the pair at channel 0: `pulse_hits` opening register into the entry ring's tail |

All three are inside a pair, as on commit d6dbab9 (107.7, 101.1 and 101.5 MHz), and mostly
routing. The role misses its margin on every seed. In the full device image B's locked builds
met the processing clock at 92.4 and 88.4 MHz on seeds 1 and 4 (`runs/release_1_0`).


## Image B role with the charge integration

The short- and long-gate charges add to every pair a running sum of *u* delayed by *P* + 1, the
gate sums beside the datapath (`pulse_charge`), the long gate's pointer and a completion at the
later of the energy sample and the long gate's end in `pulse_hits`, and 40 bits to the merge's
words. The delay of *u* takes no LUTs: the fast filter's near and far lines became one EBR whose
words hold a sample's *u* beside its *kf* tap, and the freed EBR holds the delay.

### Region budget

Under the floorplan's 90% waiver the role regions had 2,229 (left), 2,434 (right) and 306
(middle) LUT sites free before the change, counting each strip's reserve of 2,000 as free. Each
figure below is the region check of `flow/floorplan.py` on the joined netlist of `make synth-b`,
run with `DGTZ_REGION_CHECK_ONLY=1`, and the build's own count without the reserve. `make pack-b`
gives the device totals.

| Build | Left LUT (limit 16,783) | Right LUT (limit 17,236) | Middle LUT (limit 7,603) | Left, right, middle FF | Left, right, middle EBR | Left, right MULT18 | `make pack-b` LUT, FF, EBR, MULT18 |
|---|---|---|---|---|---|---|---|
| before, commit 133669f | 14,554 | 14,802 | 7,297 | 12,638, 12,239, 5,132 | 32, 32, 9 | 24, 24 | 62,160, 50,970, 153, 64 |
| prototype, commit faa7a16 | 17,478 | 17,721 | 7,990 | 15,099, 14,652, 5,599 | 32, 32, 11 | 32, 32 | 68,696, 56,311, 155, 80 |
| trims, commit e3607e5 | 17,363 | 17,663 | 7,681 | 15,071, 14,651, 5,532 | 32, 32, 11 | 40, 40 | 68,214, 56,215, 155, 96 |
| short pointer beside the sums, commit 281d769 | 17,426 | 17,565 | 7,596 | 15,088, 14,603, 5,491 | 32, 32, 11 | 40, 40 | 68,094, 56,143, 155, 96 |
| final, commit 24527b7 | 17,389 (93.2%) | 17,746 (92.7%) | 7,637 (90.4%) | 15,151, 14,671, 5,618 | 32, 32, 11 | 40, 40 | 68,279, 56,401, 155, 96 |

The prototype was 695, 485 and 387 LUT sites over the limits. Counted by the region the floorplan
gives each cell, one channel's `pulse_charge` took about 212 sites, of which 126 were 21
distributed RAMs (start sum 24 bits, two copies of the time, long and short charges 20 bits each),
the pair's datapath about 185 more and the merge about 210 in the middle, where the 16-input OR of
the charges had been folded into its register. The trims kept the four-channel ORs in their
strips with a kept net (middle -301), took the low six bits of the shift onto a second multiplier
(about 21 LUTs a channel), narrowed the energy samples and the sample count of `pulse_hits` to
11 bits and formed the delay's address and age test from the inverse of *P*. Moving the short
gate's pointer into `pulse_charge` let one time memory serve both pointers, two distributed RAMs
less a channel, and took its logic out of the `pulse_hits` blocks that sit in the middle. The
timing fixes below gave back some of it.

The change does not fit: the final build is 606, 510 and 34 LUT sites over the limits, and
`region-e2` and the pnr flow's region check both fail. The region check also still adds each
strip's reserve of 2,000 LUTs and 8 MULT18 for this change, which the floorplan keeps. Flip-flops
(81.2%, 76.6% and 66.5%), EBRs and multipliers fit. We did not find a further saving large
enough: the 19 distributed RAMs of a channel's entries (114 sites) and its subtractor and
saturation (about 50) are needed once per channel, and the middle has no room for moving the
saturation to the merge, which would save about 20 sites a channel in the strips.

### Timing

`python3 flow/ooc.py dgtz_role --role <copy of rtl/role_b> --seed n`, seeds 1 to 3 side by side.
Logic and routing are those of the slowest path of each seed, in ns.

| Run | Seed 1 | Seed 2 | Seed 3 | Logic cells | Worst paths |
|---|---|---|---|---|---|
| before, commit a057be4 | 102.4 | 105.4 | 101.4 | 36,655 | inside the pairs, see the section above |
| commit e3607e5 | 104.6 | 102.4 | 100.5 | 42,709 | seed 1: the merge's round robin from a grant (1.66 / 7.90); seed 2: the open decision through the tail's decrement into `done_at_newest` (2.54 / 7.23); seed 3: the input baseline loop of the pair at channel 12 (2.04 / 7.94) |
| commit e13ff43 | 89.4 | 102.7 | 85.6 | 42,739 | seed 1: the divider's decision into the fraction memory's write enable, 2.3 ns across the role (2.07 / 9.12); seeds 2 and 3: the short pointer's time read, compare and increment (2.40 / 7.34, 2.34 / 9.33) |
| commit c20f062 | 88.8 | 100.8 | 88.0 | 42,804 | seeds 1 and 2: the *p* x 2^*F* multiplier placed 40 to 57 columns from its pair (3.47 / 7.80, 3.47 / 6.46); seed 3: the short pointer from the pair's copy of the channel bit, a 4.1 ns net (2.02 / 9.35) |
| final, commit 24527b7 | 95.3 | 105.1 | 94.7 | 42,774 | seeds 1 and 2: the wide idle and drain reductions of the merge over every channel's offer (1.84 / 8.67, 1.12 / 8.40); seed 3: the *p* x 2^*F* multiplier again (3.47 / 7.11) |

```
FAIL ooc dgtz_role_t4 seed 1: clk 95.3 of 107 MHz, 42774 logic cells, nextpnr exit 1
FAIL ooc dgtz_role_t4 seed 2: clk 105.1 of 107 MHz, 42774 logic cells, nextpnr exit 1
FAIL ooc dgtz_role_t4 seed 3: clk 94.7 of 107 MHz, 42774 logic cells, nextpnr exit 1
```

Four paths of the new logic were fixed. The open decision now only chooses among pointer
compares formed from the opening stage's registers. Both gate pointers choose between a pointer
and its successor formed from registers, so the late end decision runs into no carry chain. Each
channel of the gate sums has its own register of whether it is in the opening stage. The fraction
is written a cycle after the divider's decision, which is safe because the mover reads it no
sooner than two cycles after the divider moves on.

None of the final worst paths is new logic. The merge's idle and drain flags reduce the offers
and idle flags of all 16 channels, and the role alone spreads over the whole die out of context,
with 96 multipliers in rows that the pairs share. We left those paths alone: a register in front
of the idle reduction would move `role_idle` by a cycle at the boundary, and the multiplier path
depends on where the placer puts 96 multipliers without the floorplan's regions. The role missed
107 MHz on every seed before the change as well. No log reports a hold violation.

### What was run

The role unit bench (`tb/unit/role_b/run`, 18 of 18) on every commit above, on the model of
commit 3f22e24, with the reset gate settings. During development a copy of the bench that also
writes `PULSE_GATE` with chosen and random settings (gates of 1, 255 and 63 samples, pre-gates of
0 to 31, shifts of 0 to 7, fields of 0 and long gates below short ones) passed every case but
`pileup`, `fast_arming` and `fast_arming_all`, and those three fail only after a hit that the
ring refused: the channel then opens a hit that the equations turn away at 16 pending hits
(pulse processor document, Hits and hand-over). That copy was not committed, and the new test
cases are not part of this record. `PULSE_RESET_LOST` read 42 after the reset of
`reset_in_traffic`, the number of hits taken into the queues less those received. Not run: the
full-device build of image B and the top-level testbench.

### Bringing the role within the waiver

The final build of the charge integration was 606, 510 and 34 LUT sites over the 90% limits. Most
of the saving came from one fact about the packer: `nextpnr-ecp5` gives every carry chain two
more CCU2C cells than Yosys mapped, so each chain costs four LUT sites before its first bit. A
pair had 102 chains (724 CCU2C from Yosys, 928 after packing), and many of them were compares of
five to thirteen bits whose only output is the carry. Those compares, and the short counters,
are now written as plain logic (`less_than` and `plus_one` in `pulse_pkg`), which the LUT mapper
packs into fewer sites. The energy baseline's 34-bit barrel shifter became a product on the two
MULT18 per pair that the strips still had, and the merge's head keys moved from 30 distributed
RAMs into four of the middle's free EBRs.

Each step was packed with the region check on the joined netlist (shell digest `ad4387de` every
time). A pair packed alone went from 4,919 to 4,707 LUT sites, the merge from 2,081 to 1,865 and
the register block from 1,348 to 1,220.

| Build | Left LUT (limit 16,783) | Right LUT (limit 17,236) | Middle LUT (limit 7,603) | Middle EBR | Strip MULT18 |
|---|---|---|---|---|---|
| before, commit 24527b7 | 17,389 | 17,746 | 7,637 | 11 | 40 |
| energy baseline shift on multipliers, commit 910fde2 | 17,041 | 17,348 | 7,660 | 11 | 48 |
| rise line address without the first-sample choice, commit fbbdfb8 | 16,897 | 17,449 | 7,563 | 11 | 48 |
| short compares as plain logic, commit f85fe87 | 16,679 | 16,867 | 7,714 | 11 | 48 |
| head keys in block RAM, commit dc7f5fa | 16,608 | 16,976 | 7,457 | 15 | 48 |
| short counters as plain logic, commit 9e0657e | 16,542 (88.7%) | 16,937 (88.4%) | 7,307 (86.5%) | 15 | 48 |

```
region role_left      role  lut  need  16542 (build  16542, image B  14554, reserve    0) sites  18648 fill  88.7% limit 90%
region role_right     role  lut  need  16937 (build  16937, image B  14802, reserve    0) sites  19152 fill  88.4% limit 90%
region role_middle    role  lut  need   7307 (build   7307, image B   7297, reserve    0) sites   8448 fill  86.5% limit 90%
```

The totals fall steadily (42,772, 42,049, 41,909, 41,260, 41,041 and 40,786 sites), but single
regions move by up to 150 sites from a change that does not touch them. The hits blocks of the
pairs at channels 4 and 10 are split between a strip and the middle, and the region vote gives
their renamed cells to one side or the other from build to build. The margins of the last build
(241, 299 and 296 sites) are about twice that movement. The strips' multipliers are now all in
use.

Tried and dropped: the merge's borrow compare of the index rebuild as plain logic saved 2 sites
and was not kept. ORing the hit fields of channels 12 to 15 in the right strip, like the charges,
was tried twice. With channels 0 to 3 and 12 to 15 ORed in their strips the merge alone was 122
sites smaller, but in both versions, the second with channels 12 to 15 only and the unused flags
masked behind the kept OR, the region check stopped on a merge flip-flop with a constant input,
so the step was not kept.

The role alone (`python3 flow/ooc.py dgtz_role --role <copy of rtl/role_b> --seed n`, seeds 1
to 3 side by side) got worse, and this is not fixed. The new multipliers sit in the loop of *B*,
from the registers of stage 12 to those of stage 13, and out of context the placer puts them up
to 56 columns from their pair, so routing takes 7 to 12 ns of the path.

| Run | Seed 1 | Seed 2 | Seed 3 | Logic cells | Worst paths |
|---|---|---|---|---|---|
| before, commit 24527b7 | 95.3 | 105.1 | 94.7 | 42,774 | merge reductions, a far *p* x 2^*F* multiplier |
| commit 9e0657e | 84.5 | 87.2 | 71.0 | 40,788 | every seed: *kb2* through the power decode into the energy baseline's multiplier and out to `energy_baseline_13` (4.00 / 7.84, 4.00 / 7.47, 4.00 / 10.07) |
| the same with the load decision and both powers registered, not committed | 62.8 | 67.7 | 102.5 | 40,824 | seeds 1 and 2: the same multiplier placed far (3.64 / 12.29, 3.82 / 10.96); seed 3: the charge shift's multiplier (3.64 / 6.11) |

A run of the state with the hits of channels 12 to 15 ORed in the right strip gave 89.9, 87.8 and
81.2 MHz on the same kinds of path. Registering the multiplier's operand choice only moved the
slack between seeds, because the distance to the multiplier dominates. Undoing the first step
(commit 910fde2) gives the timing back but costs about 100 LUT sites per pair, which puts both
strips over their limits again, so the two aims conflict and the choice is left open. Neither
version was placed with the floorplan, where each strip's 48 multipliers are confined to the
strip's own columns.

The unit bench (`tb/unit/role_b/run`), its cases `sync`, `fault16` and `first_crossing`, and
`tb/unit/role_b/settings` ran on every step, each on a copy of the role. Every case but
`waiting_16` passes, and `waiting_16` fails at the same hit as on commit 24527b7 (the
`pulse_hits` fault that is being fixed apart). The logs of the whole bench are identical to
those of commit 24527b7 line for line apart from lint, including every hand-over figure.
`flow/lint.sh verilator b` and `flow/lint.sh icarus b` are clean on every commit. The new
multiplier shift and `less_than` were checked against the expressions they replace with a Yosys
SAT miter over all inputs, and the shift's miter failed once a planted one-bit change was added.
Not run: the full-device build of image B, `make pack-b`, and the top-level testbench.

Left for the `pulse_hits` owner: that file still has 36 carry chains per pair, 34 of them
pointers, counts and compares of up to twelve bits, where the plain-logic forms could save
roughly 60 to 100 LUT sites per pair, about 200 of them in the middle, where three pairs' hits
blocks sit. This was estimated from the chain count and not built.

We then took the timing back and paid for it in `pulse_hits`. Commit 910fde2 was undone, so the
energy baseline is shifted by the barrel shifter again and its loop has no multiplier. That put
the strips 118 and 25 sites over their limits. The pointer compares, ring distances and counts of
`pulse_hits` became plain logic (`less_than`, and `increment` and `decrement` in `pulse_pkg`),
which takes a pair's hits block from 36 carry chains to 7 (155 CCU2C to 54 in Yosys). The three
that are left besides the divider's subtraction and the two sums of `now` are the room and free
slot tests of the open decision. As plain logic they made that decision two LUT levels deeper,
and it became the worst path of seed 3 (88.0 MHz, from the opening stage's registers through
`open` into the entry memory's write enable), so they went back to subtractions for about 15 LUT
sites a pair.

Every version of `pulse_hits` was checked against the one of commit 06ef1af with a Yosys
equivalence run over the whole module (`equiv_make`, `equiv_simple` and `equiv_induct`, memories
mapped to flip-flops), and all 6,738 equivalence cells were proven. The same run left 3 cells
unproven on a copy with the operands of one ring test swapped.

| Build | Left LUT (limit 16,783) | Right LUT (limit 17,236) | Middle LUT, build (limit 7,603) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| commit 9e0657e | 16,542 | 16,937 | 7,307 | 84.5 | 87.2 | 71.0 |
| barrel shifter back, commit 06ef1af | 16,901 | 17,261 | 7,337 | not run | not run | not run |
| plain logic in `pulse_hits`, commit 0e9ddb2 | 16,549 | 16,840 | 6,821 | 98.3 | 90.9 | 88.0 |
| open decision on subtractions, commit dbce9bc | 16,591 (89.0%) | 16,897 (88.2%) | 6,930 | 98.5 | 100.2 | 104.2 |

```
region role_left      role  lut  need  16591 (build  16591, image B  14554, reserve    0) sites  18648 fill  89.0% limit 90%
region role_right     role  lut  need  16897 (build  16897, image B  14802, reserve    0) sites  19152 fill  88.2% limit 90%
region role_middle    role  lut  need   7297 (build   6930, image B   7297, reserve    0) sites   8448 fill  86.4% limit 90%
FAIL ooc dgtz_role_role_step3 seed 1: clk 98.5 of 107 MHz, 40420 logic cells, nextpnr exit 1
FAIL ooc dgtz_role_role_step3 seed 2: clk 100.2 of 107 MHz, 40420 logic cells, nextpnr exit 1
FAIL ooc dgtz_role_role_step3 seed 3: clk 104.2 of 107 MHz, 40420 logic cells, nextpnr exit 1
```

The worst paths of the last build are the idle reduction into `role_idle` (seed 1, 1.29 / 8.86)
and the open decision into the entry memory's write enable (seeds 2 and 3, 1.38 / 8.60 and
1.76 / 7.83), all mostly routing.

The region check itself does not pass on either `pulse_hits` commit. It stops before the site
count with `FLOORPLAN: 1 role flip-flops take a constant data input, first
u_role.u_regs.counting_TRELLIS_FF_Q`, because the packer now leaves its VCC driver on the data
input of the register block's `counting` flop, which loads a constant 1 in every build (as does a
flop of the merge's `time_low_d`). On commit 06ef1af the driver went to a shell flop
(`u_proc.synced_in`), so which flop keeps it depends on the netlist and not on these flops. The
LUT figures above come from a copy of `flow/floorplan.py` that reports this stop and carries on,
which was not committed. The fix belongs in `pulse_regs` and `pulse_merge` and was not made here.

The unit bench (`tb/unit/role_b/run`, 27 of 27 including `waiting_16`), its cases `sync`,
`fault16`, `first_crossing` and `waiting_16`, `tb/unit/role_b/settings` on seeds 1 to 3, and
`flow/lint.sh verilator b` and `flow/lint.sh icarus b` passed on every commit above. The shell
digest was `ad4387de` in every build. Not run: the placed full-device build of image B, `make
pack-b` and the top-level testbench.

## Image B pair datapaths in fewer LUT sites

The static placer legalises image B only with about 1,000 to 1,700 fewer logic cells on the
device, so the pair datapaths (`pulse_channel` without `pulse_hits` and `pulse_charge`) were
narrowed where a range is bounded, and their tap masks moved into the EBRs' read resets. Every
change keeps the ports bit and cycle exact. Sites are counted from `build/synth/role_b.json`
(LUT4 + 2 x CCU2C + 6 x DPR16X4), the device figure from `make pack-b`.

| Build | Role LUT sites | Role FF | Image B TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| commit 2d879c3 | 37,626 | 31,495 | 64,855 | 102.9 | 101.8 | 102.9 |
| EBR read reset, tests in their own cycle, commit c2bacc1 | 36,253 | not counted | not packed | 97.8 | 105.5 | 96.1 |
| commit 237a671 | 36,001 | 30,615 | 63,254 | 103.7 | 92.3 | 99.0 |

```
FAIL ooc dgtz_role_role_b_head seed 2: clk 101.8 of 107 MHz, 39624 logic cells, nextpnr exit 1
FAIL ooc dgtz_role_role_b_cut seed 2: clk 92.3 of 107 MHz, 38031 logic cells, nextpnr exit 1
Info:    routing  6.15  6.55 Net g_channel[10].u_channel.u_hits.g_channel[1].divide[1] (68,63) -> (69,61)
Info: 1.12 ns logic, 9.72 ns routing
PACK: fits: TRELLIS_COMB 63254/83640, TRELLIS_FF 51576/83640, DP16KD 159/208, MULT18X18D 96/156
```

The EBR read reset first took its test straight from the settings select, and on seeds 2 and 3
the worst path ran from `settings_odd` through the clipped *k* and the age compare into the rise
line's `RSTB` (setup 0.45 ns). Both reset tests now come from registers. On the last build no
datapath path is the worst on any seed: seed 2 ends inside `pulse_hits` (divider state into the
remainder's enable, 6.15 ns on a net of three tiles), seed 1 on its opening decision into the
entry memory, seed 3 on the merge's write register. Seed 2 is 9.5 MHz below its figure before,
so the rule that the slowest seed may lose at most 1 MHz is not met by this build. Seeds 4 and 5
were run as well to see the spread: commit 2d879c3 reached 80.6 and 100.4 MHz, its seed 4 on the
settings select into the old shifter of *B* (`energy_baseline_13`, 11.11 ns of routing), and
commit 237a671 reached 94.1 and 94.6 MHz, both on `pulse_charge` into `pulse_hits`.

The unit bench (29 of 29, and `sync`, `fault16` and `first_crossing` alone),
`tb/unit/role_b/settings`, the checks `top-b-short`, `top-b-r5`, `top-b-settings`, `top-b-gates`
and `pack-b`, and the netlist smoke case of image B (`tb/netlist/run b`) passed on commit
237a671, and the unit bench on every commit before it. Not run: the region check, the placed
full-device build of image B and any equivalence proof of the narrowed loops, whose bounds hold
only over a run and are argued in the implementation notes.

## Image B channels starting at restart_index

After a processing reset every enabled channel used to start at the first strobe after the
release, 21 to 24 samples before `restart_index`, and took the samples that carry
`capture_fault` into its loops. A channel now waits for its first sample with `capture_fault`
low. Each pair registers, beside the enable of the channel that enters next, whether that channel
is enabled but has not started, so the start is that register and the entering sample's fault,
one gate ahead of the stage valids. The role was copied to a scratch folder and timed with
`python3 flow/ooc.py dgtz_role --role <copy> --seed N` on seeds 1 to 3. The region figures come
from `flow/tests/region_e2.sh` on each commit (LUT sites of the build, at 80% of the sites).

| Build | Seed 1 | Seed 2 | Seed 3 | Logic cells | role_left | role_right | role_middle |
|---|---|---|---|---|---|---|---|
| commit b1d80ca, role as in commit 237a671 | 103.7 | 92.3 | 99.0 | 38,031 | 14,699 (78.8%) | 14,874 (77.7%) | 6,345 (75.1%) |
| commit 5d1e93a | 99.9 | 102.6 | 105.1 | 37,986 | 14,563 (78.1%) | 14,928 (77.9%) | 6,382 (75.5%) |

```
FAIL ooc dgtz_role_fr_role_b seed 1: clk 99.9 of 107 MHz, 37986 logic cells, nextpnr exit 1
FAIL ooc dgtz_role_fr_role_b seed 2: clk 102.6 of 107 MHz, 37986 logic cells, nextpnr exit 1
FAIL ooc dgtz_role_fr_role_b seed 3: clk 105.1 of 107 MHz, 37986 logic cells, nextpnr exit 1
PACK: fits: TRELLIS_COMB 63404/83640, TRELLIS_FF 51584/83640, DP16KD 159/208, MULT18X18D 96/156
PASS region-e2: image B fits the role regions at 80%
```

The pair alone (`synth_ecp5 -nowidelut -top pulse_channel`) went from 2,363 LUT4 and 2,730
flip-flops to 2,353 and 2,731, with the CCU2C, DPR16X4, EBR and multiplier counts unchanged, so
the start rule costs no LUT that the mapping does not win back. The three regions together
hold 45 LUT sites fewer, with 54 more in `role_right` and 37 more in `role_middle`. No worst
path runs through the new logic: seeds 1 and 3 end on the opening decision of `pulse_hits` into
its entry memory's write enable (8.25 and 7.58 ns of routing), and seed 2 on `pulse_charge`'s
opening flag into the short gate's state. The role still misses 107 MHz on every seed. Not run:
the placed full-device build of image B and its crossing bounds.
