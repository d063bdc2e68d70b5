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
(30 minutes by default). Until this change it left the router at nextpnr's default, router1, on
which the image A role had not finished. `tb/unit/capture/timing` and `tb/unit/eth/timing` time
the two units whose I/O cells are replaced by fabric registers of the same clock for the run,
and they still use router1.

| Unit | Clock | Target (MHz) | Fmax (MHz) | Logic cells | Met |
|---|---|---|---|---|---|
| `adc_capture`, ADC L without a frame lane (fabric behind the I/O cells) | capture | 187 | 189.7 (seed 2: 193.3) | 2,699 | yes |
| `adc_capture`, ADC R with its frame lane (fabric behind the I/O cells) | capture | 187 | 182.4 (seed 2: 173.7) | 3,565 | no, meets 140 |
| `sample_align` | processing / capture L / capture R | 107 / 187 / 187 | 117.9 / 207.2 / 204.5 (seed 2: 115.8 / 213.2 / 192.2) | 2,070 | yes |
| `proc_shell` | processing | 107 | 114.5 (seed 1) | 10,472 | yes |
| `control` | system | 167 | 167.4, 178.0, 175.8 (seeds 1 to 3) | 1,740 | yes |
| `event_fifo` | write / read | 107 / 167 | 201.8 / 211.0 (seed 1) | 126 | yes |
| `event_buffer` | system | 167 | 157.1, 175.3, 161.4 (seeds 1 to 3) | 2,694 | no, meets 125 (seed 2 meets 167) |
| `sdram_ctrl` (with the board's SDRAM pins) | system | 167 | 175.4 (seed 1) | 212 | yes |
| `eth_subsystem` (fabric behind the I/O cells) | system / receive | 167 / 187 | 178.9 / 221.1 (seed 1) | 3,400 | yes |
| `dgtz_role`, image A | processing | 107 | 93.9, 93.1, 100.6 (seeds 1 to 3) | 24,181 | no, meets 80 |

Three units miss the one-third margin: ADC R's capture (it meets 140 MHz), the event buffer (seed 2
meets it, seeds 1 and 3 meet 125 MHz) and image A's role (it meets 80 MHz). Their causes are below.

## Capture and alignment

The capture rows come from `tb/unit/capture/timing`, which now builds ADC L's capture without a
frame lane and ADC R's with one, on commit "this change". Before it, one capture of nine lanes
took 3,412 logic cells and reached 161.5 MHz, and `sample_align` reached 85.4 MHz on the
processing clock (both seed 1, the same script on the parent commit), its worst path the modulo
14 of the vernier arrival. The modulo is now a 64-entry table. In the capture, the training's
bookkeeping decides in a cycle of its own and writes the lane through a registered one-hot
select, the register block decodes the held address a cycle before it reads, and the drift
tracker's next taps, the sweep's next tap, the settled flag and the timer compares that feed
the sequencer's enables are registered a cycle ahead. ADC L has none of the tracking logic.

```
adc_capture_l:  Info: Max frequency for clock 'dco': 189.68 MHz (PASS at 187.02 MHz)
adc_capture_r:  Warning: Max frequency for clock 'dco': 182.42 MHz (FAIL at 187.02 MHz)
sample_align:   Info: Max frequency for clock       'clk': 117.92 MHz (PASS at 107.01 MHz)
```

ADC R's capture still misses 187 MHz. Its worst paths on seeds 1 and 2 run from the sequencer's
state through its next-state and enable logic, five LUTs with about three quarters of the delay in
routing, and the figure moves between 166 and 186 MHz with the placement over the edits above.

The rows of `proc_shell`, `control`, `event_fifo`, `event_buffer`, `sdram_ctrl`,
`eth_subsystem` and `dgtz_role` come from this change. The capture and alignment rows are the
earlier record's, with router1. `sdram_ctrl` was run by hand: `yosys` with the same
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
--router router2 --seed 1` with the SDRAM lines of `constraints/dgtz.lpf`, a `FREQUENCY PORT
"clk" 167 MHz` line and `--lpf-allow-unconstrained` for its client port. `eth_subsystem` ran
with `FREQ=167` and again with `FREQ=187`. Both runs placed alike and gave the same figures, so
the receive clock meets 187 MHz and the system clock 167 MHz but not 187.

## Before and after

The same flow (router2, seed 1) on the units as they stood before this change:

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
the working tree of commit "this change".

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Worst path afterwards |
|---|---|---|---|---|
| before | 151.6 | 148.7 | 123.6 | boundary's first step into both pointer multiplexers |
| prepare step, input store, queued read | 139.7 | 143.4 | 158.5 | 61-bit acknowledge comparison, packet offset sum |
| split comparisons, offset low sum, ring sums from registers | 121.2 | 135.1 | 132.8 | ack distance plus ring limit, two carry chains |
| ring limit and window from registers | 164.3 | 165.0 | 155.0 | acknowledge progress into the timer, staging read address |
| timer, read address and sent comparison a cycle ahead | 158.2 | 168.1 | 149.5 | patch end into commit, queue count |
| patch commits a cycle later | 151.3 | 160.1 | 160.0 | start step into commit, write room |
| start pulses registered, drop sums from registers (final) | 157.1 | 175.3 | 161.4 | drop into the queue's read address, offer into the packet offset's enable |

```
seed 1:  ERROR: Max frequency for clock 'clk': 157.13 MHz (FAIL at 167.00 MHz)
seed 2:  Info: Max frequency for clock 'clk': 175.32 MHz (PASS at 167.00 MHz)
seed 3:  ERROR: Max frequency for clock 'clk': 161.42 MHz (FAIL at 167.00 MHz)
```

The final unit has 2,480 LUTs, 1,741 flip-flops and 4 EBRs, against 2,436, 1,285 and 4 before.
The paths left on seeds 1 and 3 are in the send queue: `drop` into the queue's next head, which
is the EBR read address (three LUTs and 1.8 ns of routing into the EBR), and `present` into the
enable of the 61-bit packet offset (five LUTs). Neither touches the pointer pipeline. Registering
the offer's length test and the drop decision is the next step, and it was not run here.

## Image A role

Not met. `flow/ooc.py dgtz_role` now finishes, in 9 minutes for seed 1 before the changes and
in 14 to 23 minutes for the later runs, which shared a loaded machine (load average 20 to 60).
The two readout paths at the top of the first run were removed (the output word is chosen by the state alone, and the scan's end tests are registered
for the count and for one more). The worst paths then moved to the role's register block and
to the shared FIR threshold, four or five LUTs deep with 8.7 to 9.6 ns of routing in 10 ns.
The out-of-context placer spreads the role's 24,000 logic cells over much of the die, with
single routes of 4 ns, so we see the fixes only as the next path taking over, at figures that
move by 7% between seeds. The earlier figures of 116.3 and 114.9 MHz came from router1 with
`--freq 107`. We have not tried the role in its floorplan strips out of context.

## Not run

Hold timing (nextpnr-ecp5 0.11 does not report it), more than one seed for `proc_shell`,
`event_fifo`, `sdram_ctrl` and `eth_subsystem`, and `eth_subsystem` with router2, because its
timing script belongs to the network unit's tests. The figures name no commit, because they come
from this change's working tree (commit "this change").
