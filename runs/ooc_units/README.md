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
| `adc_capture`, ADC L without a frame lane (fabric behind the I/O cells) | capture | 187 | 189.7 (seed 2: 193.3) | 2,699 | yes |
| `adc_capture`, ADC R with its frame lane (fabric behind the I/O cells) | capture | 187 | 182.4 (seed 2: 173.7) | 3,565 | no, meets 140 |
| `sample_align` | processing / capture L / capture R | 107 / 187 / 187 | 117.9 / 207.2 / 204.5 (seed 2: 115.8 / 213.2 / 192.2) | 2,070 | yes |
| `proc_shell` | processing | 107 | 126.5 | 10,359 | yes |
| `control` | system | 167 | 190.9 | 1,720 | yes |
| `event_fifo` | write / read | 107 / 167 | 243.4 / 239.6 | 126 | yes |
| `event_buffer` | system | 167 | 164.6 | 2,602 | no, meets 125 |
| `eth_subsystem` | system / receive | 167 / 167 | 178.9 / 221.1 | 3,400 | yes |

Two units miss the one-third margin while meeting their clocks: ADC R's capture and the event
buffer. The event buffer's path is its pointer compare feeding the burst decision, not changed
for this record.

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

The image A role (`dgtz_role`) reached 116.3 and 114.9 MHz against 107 MHz on seeds 1 and 2 in its own
timing run (commands in the role's section of the specification); its `flow/ooc.py` run was not
finished when this record was written.
