# Release 2.1: shell fixes, a new shell placement and the sign-off run

Three shell defects and one of image B's role were found by top-level runs on commit b1d80ca,
and two sign-off checks were weaker than the requirements. The shell fixes change the shell
netlist from `ad4387de` to `8e5a7658`, so the shell placement was taken again from that
netlist and both images were placed, routed and signed off on it once.

## The fixes

The receive MAC waited in its marker state for FIFO room after cutting a frame and did not
watch the line meanwhile. A frame that started then got no marker, and the idle wait skipped
it as a frame already running, so it was neither written nor counted. The marker now waits in
a flag of its own while the state machine follows the line, and a frame whose SFD arrives
while the marker still has no room is dropped whole and counted through a pulse synchronizer
into `CTRL_NET_STATUS` [15:8], with the overflow flag (commit 2b7f065, two new crossing rows).
The image B case `rx-overflow` (sixteen 562-byte requests back to back) answered 14 and
counted 1 on commit b1d80ca, and answers 14 and counts 2 now.

The reset sequencer counted a loss only in the cycle in which the run step left for the
fallback, and that step also disarmed the fault latch. A loss confirmed after a capture fault
had started the recovery, or a fault raised after a loss had started it, was never counted.
The fault latch now stays armed through the drain, and a loss confirmed before the clocks have
been steady again still counts for the recovery under way (commit 973f219). `loss-counts` steps
both counters once per stop on both images now. On commit b1d80ca image B stepped only the
fault count on every stop, and image A only the loss count on 9 of 12 stops.

Lane training took each lane's complete eye nearest its stored tap and then moved lane 0 by up
to a bit period. The measured word offset is the lane's skew plus the tap gap to lane 0 in
bits, which can add up to 1.32 bits, so lanes near the assumed 3-bit skew measured 4 and
training failed on every attempt. The deskew now takes offsets of -4 to +4 (commit 27d7af8,
derivation in the capture section, Word offsets). `training` passes on both images now, and
failed three of its six steps on every seed on commit b1d80ca.

Image B's channels started at the first strobe after a processing reset, about 24 samples
before `restart_index`, and their input baseline, trapezoid sum and energy baseline kept the
pattern words for 2^*kb* and 2^*kb2* samples. A channel now starts at its first sample
without `capture_fault`, which the shell holds high until `restart_index` (commit 5d1e93a).
`restart` received 173 to 180 hits against the model's 128 on commit b1d80ca, and 263 hits bit
for bit now.

The reference toggle's crossing row is now bounded by the half cycle plus the routed switch
delay of each build, less set-up and the table's margin (7.15 to 7.72 ns in the references,
against 12.5 ns before). The timing check compares every routed log with the clock table and
fails on a missing, extra or retargeted clock. `flow-toggle-bound` and `flow-clock-table` show
both checks failing on bad inputs that the checks of commit b1d80ca accepted.

## Reference builds

Four image A references of the fixed shell (`r14`, RTL of commit 904cee5, the command of
`make reference` with its own output folder) ran side by side. All four routed with every
clock met, no hold violation, every cell inside its region and all 58 crossing rows passing.

| Build | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Closest margin | Minutes | Router iterations | Wirelength |
|---|---|---|---|---|---|---|---|---|---|
| `r14` seed 1 | 100.1 | 128.8 | 162.8 | 152.4 | 149.9 | 3.0% | 51.1 | 1,281 | 468,017 |
| `r14` seed 2 | 108.8 | 149.1 | 153.1 | 162.1 | 180.3 | 9.3% | 33.8 | 519 | 471,246 |
| `r14` seed 3 | 108.8 | 145.2 | 166.7 | 155.4 | 168.1 | 11.0% | 40.8 | 825 | 491,123 |
| `r14` seed 4 | 109.2 | 141.9 | 164.3 | 159.6 | 142.8 | 13.5% | 36.5 | 635 | 448,294 |

Seed 4 has the widest margin on its closest clock, so it is the reference (`REFERENCE_SEED` 4)
and `constraints/shell_placement.json` is its site dump (commit f38599e, 46,998 shell cells).
Its reference toggle row read a switch delay of 3.47 ns, a bound of 7.72 ns and a routed delay
of 0.55 ns.

## Units timed alone

Each changed unit was timed out of context on its fixed RTL (`flow/ooc.py` or the unit's own
timing script, targets a third above each clock).

| Unit | Commit | Target (MHz) | Seeds | Figures (MHz) |
|---|---|---|---|---|
| control | 0c393c8 | 167 on the system clock | 1, 2 | 180.5, 188.3 |
| network unit (`tb/unit/eth/timing`) | 0c393c8 | 167 | 1, 2 | 172.3, 172.8 (receive clock 216.5, 217.9) |
| ADC L capture (`tb/unit/capture/timing`) | 27d7af8 | 187 | 1 to 3 | 214.7, 195.4, 200.0 |
| ADC R capture | 27d7af8 | 187 | 1 to 5 | 184.7, 198.9, 196.8, 204.3, 208.5 |
| image B's role | 5d1e93a | 107 | 1 to 3 | 99.9, 102.6, 105.1 |

ADC R's capture misses on seed 1 by 68 ps on a register enable of the training sequencer (four
LUTs, 4.3 ns of routing), which the deskew change did not touch. Before the change the same unit
reached 200.6 to 218.7 MHz on seeds 1 to 5. Image B's role still misses its target, as before
the change, on paths in `pulse_hits` and `pulse_charge`.
