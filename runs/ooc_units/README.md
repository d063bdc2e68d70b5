# Units timed alone

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed out of context
(`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`, seed 1)
with every clock about a third above its frequency: 107 MHz for the 80 MHz processing clock,
167 MHz for the 125 MHz system and receive clocks, 187 MHz for the 140 MHz capture clocks.
The full device takes that margin back. The commands are `python3 flow/ooc.py <unit>` for the
units without I/O cells, and `tb/unit/capture/timing` and `tb/unit/eth/timing` for the two units
whose I/O cells are replaced by fabric registers of the same clock for the run.

| Unit | Clock | Target (MHz) | Fmax (MHz) | Logic cells | Met |
|---|---|---|---|---|---|
| `adc_capture`, ADC L without a frame lane (fabric behind the I/O cells) | capture | 187 | 204.3 (seed 2: 189.6) | 2,165 | yes |
| `adc_capture`, ADC R with its frame lane (fabric behind the I/O cells) | capture | 187 | 196.0 (seed 2: 192.9) | 2,806 | yes |
| `sample_align` | processing / capture L / capture R | 107 / 187 / 187 | 117.9 / 207.2 / 204.5 (seed 2: 115.8 / 213.2 / 192.2) | 2,070 | yes |
| `proc_shell` | processing | 107 | 126.5 | 10,359 | yes |
| `control` | system | 167 | 190.9 | 1,720 | yes |
| `event_fifo` | write / read | 107 / 167 | 243.4 / 239.6 | 126 | yes |
| `event_buffer` | system | 167 | 164.6 | 2,602 | no, meets 125 |
| `eth_subsystem` | system / receive | 167 / 167 | 178.9 / 221.1 | 3,400 | yes |

One unit misses the one-third margin while meeting its clock: the event buffer. Its path is
its pointer compare feeding the burst decision, not changed for this record.

The capture rows come from `tb/unit/capture/timing` on commit "this change", seeds 1 and 2,
with ADC L's capture built without a frame lane and ADC R's with one. The `sample_align` row
is from the parent commit and was not run again, because this change does not touch it.

The image A role (`dgtz_role`) reached 116.3 and 114.9 MHz against 107 MHz on seeds 1 and 2 in its own
timing run (commands in the role's section of the specification); its `flow/ooc.py` run was not
finished when this record was written.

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
