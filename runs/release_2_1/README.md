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

## The release run

`make release` ran once from a clean clone of commit d0bb624 with an empty build folder, with
the simulation sets now two cases at a time (`SIM_JOBS`), and ended `63 passed, 0 failed` in
1.89 hours.

    release sign-off of commit d0bb624ad6c55ef8fee743c96975938128b08cf4
    PASS placement-named: reference image a seed 4, commit 904cee5, 46998 shell cells
    PASS shell-netlist: 0.0 min, SHELL DIGEST PASSED: shell 8e5a7658, the placement's, in image_a.json, image_b.json, shell.json
    PASS coverage: 37.8 min, PASS line coverage: 4694 of 5062 lines, 92.7%, at least 90% required
    PASS pnr-b-seed3: 105.3 min, first stage static seed 3, 2,793 router2 iterations, Fmax proc_clk 92.0, ...
    PASS timing-b-seed4: 0.0 min, TIMING MET: proc_clk 85.5/80, sys_clk 131.6/125, capl_clk 161.4/140.02, capr_clk 162.6/140.02, rgmii_rxc 150.4/125, ..., hold: none
    PASS sites-seed4-a-b: 0.0 min, compare: 46998 and 46998 shell cells, 0 only in the first, 0 only in the second, 0 on different sites
    63 passed, 0 failed

| Build | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Hold | Second stage and routing (min) | Router2 iterations |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | 99.1 | 128.9 | 184.5 | 159.3 | 153.6 | none | 41.5 | 1,265 |
| A seed 2 | 110.1 | 136.9 | 169.6 | 166.3 | 155.1 | none | 42.2 | 1,239 |
| A seed 3 | 109.0 | 148.0 | 162.5 | 160.1 | 153.9 | none | 36.0 | 885 |
| A seed 4 | 100.0 | 141.0 | 159.0 | 150.8 | 154.8 | none | 37.4 | 1,173 |
| B seed 1 | 94.1 | 145.3 | 160.6 | 156.8 | 143.8 | none | 40.1 | 865 |
| B seed 2 | 85.9 | 135.7 | 165.1 | 154.8 | 144.2 | none | 45.2 | 851 |
| B seed 3 | 92.0 | 142.8 | 161.5 | 163.2 | 152.1 | none | 89.3 | 2,793 |
| B seed 4 | 85.5 | 131.6 | 161.4 | 162.6 | 150.4 | none | 80.5 | 1,992 |

Every build passed all 58 crossing rows and membership, packed its bitstream (1,431,626 to
1,446,011 bytes for image A, 1,681,448 to 1,700,439 for image B) and had 0 shell-site
differences against the placement and between the images of its seed. Every first stage
legalised on its own seed. The reference toggle's bound, from each build's routed switch
delay, was 7.51 to 8.49 ns against a routed delay of 0.55 ns. The long sets passed
(`rate-a` 100 of 100 events, SDRAM efficiency 94.42%; `rate-b` 21,269 hits bit-exact, 61.6 MB/s;
`r2-long` 693.68 to 693.81 ns from the sampling instant to trigger-out on both images), as did
both four-state runs and the netlist smoke tests with their planted fault.

Image B with the charge integration closes on this placement. Before the shell fixes, on the
placement of commit ac854cb, a role of nearly the same netlist (commit 2af4a7e) had routed at
57.0 to 63.4 MHz on the processing clock (`runs/release_2_0`). The worst processing paths now
are routing from a pair's strobe or settings select flop, or a register block flag, into its
datapath, 10.6 to 11.7 ns with 1.3 to 1.9 ns of logic, and on seed 3 a hand-over from a hits
block into the merge. We did not compare the two placements path by path, so the cause of the
difference is not known.

| Resource | Image A | Image B |
|---|---|---|
| Logic cells | 50,295 of 83,640 | 61,446 of 83,640 |
| Flip-flops | 49,771 | 51,589 |
| EBR | 112 of 208 | 159 of 208 |
| MULT18 | 80 of 156 | 96 of 156 |

The clean-clone CI run of commit 8fb6efd (`.ci/run` with an empty HOME) ran at low priority
beside the eight place-and-route runs and ended `65 passed, 0 failed` in 33.6 minutes, above
the 20 minutes that CI aims at, because of that load.

## What was not run

- The placements were not compared path by path with those of release 1.1.
- No formal proof covers the start rule of image B's channels or the sequencer's count
  windows; both rest on the unit and top-level cases named above.
- `make model` was not run again, since no protocol model or the units they describe changed.
