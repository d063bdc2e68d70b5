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
| `event_buffer` | system | 167 | 151.6, 148.7, 123.6 (seeds 1 to 3) | 2,626 | no, and seed 3 misses 125 |
| `sdram_ctrl` (with the board's SDRAM pins) | system | 167 | 175.4 (seed 1) | 212 | yes |
| `eth_subsystem` (fabric behind the I/O cells) | system / receive | 167 / 187 | 178.9 / 221.1 (seed 1) | 3,400 | yes |
| `dgtz_role`, image A | processing | 107 | 106.9, 104.4, 101.8 (seeds 1 to 3) | 24,563 | no, meets 80 |

Three units miss the one-third margin: ADC R's capture (it meets 140 MHz), the event buffer (seed 3
misses even 125 MHz) and image A's role (it meets 80 MHz). Their causes are below.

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

Not met. Each change below moved the worst path elsewhere without closing the gap:

* the acknowledge comparisons registered before the choice between them, and the acknowledge
  held in one copy per comparison
* the page clamp of the read limit written as a test of the high bits, and the read limit's
  distance from send taken in the boundary's first step and clamped in the second
* the resend time-out's comparisons registered, a cycle behind the timer
* event start and header following the input while no event is open
* the send queue's head after a drop and its count after a word read formed from registers, with
  the late signals only selecting.

The remaining paths are three to five LUTs deep with 5 to 7 ns of routing: the burst boundary's
first step fanning out to both 61-bit pointer multiplexers, the input stalls and the send queue,
the input's `accept` fanning out to the 61-bit write pointer and the occupancy counters, and the
word read into the send queue's count. Closing them needs the boundary or the input to take one
more cycle, which changes the pointer pipeline that the event buffer protocol model checks, so
it was not done here. Seeds 1 and 2 meet 125 MHz, and seed 3 misses it at 123.6 MHz. The
unit without the acknowledge copies and the send queue changes gave 151.1, 145.0 and 144.2 MHz,
so those did not help on average.

## Image A role

Not met, by 0.1% on seed 1, 2.5% on seed 2 and 4.9% on seed 3. Before this change the role reached 93.9, 93.1
and 100.6 MHz on seeds 1 to 3, its worst paths in the register block and the shared FIR
threshold. Each of them ran from one register or one shifter to all 16 channels, and the
out-of-context placer spreads the role over much of the die, so a single route took 4 ns.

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
| before this change | 93.9 | 93.1 | a channel's read offset through its read multiplexer |
| channels own their settings and interface registers | 84.6 | 98.2 | seed 1: a readout state bit to the packer over a 5.3 ns route; seed 2: the 16 bus copies merged in synthesis, with one decode shared across channels |
| keep on the bus copies, state flags for the packer | 101.6 | 94.0 | seed 1: a channel's write decode into its coefficient enables, six LUTs; seed 2: one write data register to a far channel, a 10.2 ns route |
| bus tree, registered write decode, shifting pair queue | 106.9 | 104.4 | see below |

The middle two rows ran the same commands on a copy of the sources, with nextpnr's JSON report
written as well. The last row comes from the command itself, on this change's sources.

```
seed 1: ERROR: Max frequency for clock 'clk': 106.94 MHz (FAIL at 107.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 104.37 MHz (FAIL at 107.00 MHz)
seed 3: ERROR: Max frequency for clock 'clk': 101.80 MHz (FAIL at 107.00 MHz)
```

The remaining paths lie inside one unit. On seed 1 it is channel 15's word count, from
`ended_count` through two carry chains into `words_q`, with 7.5 ns of 9.4 ns in routing, because
the placer spread that channel from column 39 to column 65. On seed 2 it is the readout, from
the pair queue's head through the packer and the output word multiplexer into `staged_word`,
with 8.3 ns of 9.6 ns in routing. On seed 3 it is the copy controller's own enable of
`samples_left`, with 8.4 ns of 9.8 ns in routing. A register between the word count's two adders and a shorter
path from the pair queue to `staged_word` are the next steps, and neither was tried.

In its floorplan the role meets the aim. A run of the same command with channels 0 to 7
constrained to the left region of `constraints/floorplan.json`, channels 8 to 15 to the right
region and the copy controller and readout to the middle region reached 120.3 and 116.9 MHz on
seeds 1 and 2. It used a pre-place script outside the flow, so `flow/ooc.py` cannot repeat it
yet.

## Not run

Hold timing (nextpnr-ecp5 0.11 does not report it), more than one seed for `proc_shell`,
`event_fifo`, `sdram_ctrl` and `eth_subsystem`, and `eth_subsystem` with router2, because its
timing script belongs to the network unit's tests. The figures name no commit, because they come
from this change's working tree (commit "this change").
