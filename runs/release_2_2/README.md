# Release 2.2: ADC R's capture timed alone, the reference toggle timed from the PLL

Two sign-off gaps were open on commit 94eea33. ADC R's capture, timed alone, missed its target
of 187 MHz on seed 1 after the four-bit deskew, and the reference toggle's crossing row compared
only the toggle's data route with the sampling edge. The capture fix changes the shell netlist,
so the shell placement was taken again from that netlist and both images were placed, routed
and signed off on it once.

## ADC R's capture

`SEED=N UNITS=capture_r tb/unit/capture/timing`, the script unchanged, each seed in its own
build folder:

| Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| b1d80ca (deskew of three bits) | 205.97 | 200.60 | 218.67 |
| 94eea33 (deskew of four bits) | 184.67, FAIL | 198.85 | 196.77 |
| 3e6535c (write-back from a flop) | 210.00 | 196.04 | 205.47 |

The deskew change itself added little logic, but it changed the synthesized netlist of the
capture (2,812 TRELLIS_COMB cells out of context against 2,897 before), and the worst paths moved
from the eye bookkeeping's arithmetic (`pick_stored` into `run_distance` on b1d80ca) to register
enables decoded from the sequencer's state on all three seeds:

    Info:   clk-to-q  0.40  0.40 Source eye_done_LUT4_C_1_Z_..._TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q   (step counter)
    Info:    routing  1.49  4.21 Net all_eyes_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z[0] (78,43) -> (71,54)
    Info:    routing  1.03  5.41 Net all_eyes_LUT4_C_Z_LUT4_B_Z (71,54) -> (81,55)
    Info: 1.12 ns logic, 4.30 ns routing

The source is the three-bit step counter of the eye bookkeeping, whose `step == 4` decode,
ANDed with the sequencer's state, enabled every lane's eye records (seed 1, and seed 3 into the
same enable net). Seed 2's worst path ran from `seen_position` through the word search's
confirm into `word_position`'s enable. Each is four or five LUTs, most of the delay in the
routes of a high-fanout enable.

The step is now one-hot, and the eye records are written in a block of their own whose enable,
`run_write`, is a flop set in the fourth step when the fifth follows (a new request in that
cycle clears it, and LOAD clears the records as before). A variant that also stored each word
position a cycle after the confirm reached 198.65, 213.72 and 208.59 MHz, but put ADC R's
capture box at 2,961 LUTs against its limit of 2,956 (2,947 on 94eea33), so it was dropped. The
committed form keeps the box at 2,947 LUTs. ADC L reaches 216.87, 213.58 and 212.13 MHz, and
ADC R 209.29 and 205.21 MHz on seeds 4 and 5. The capture unit test passes every case, the
lanes three bits from lane 0 included.

`tb/unit/capture/timing_seeds` (CI check `capture-timing`, also in `make release`) runs both
captures on seeds 1 to 3 side by side. On the tree of commit 94eea33 it failed:

    FAIL capture_r_seed1: 184.67 MHz (FAIL at 187.02 MHz)
    FAIL capture-timing: 1 of 6 runs below 187 MHz or without a result

## Reference builds

Four image A references of the fixed shell (`r15`, RTL of commit 3e6535c, the command of
`make reference` with its own output folder; the tree also carried the uncommitted check and
document changes of the next two commits, so the builds record `3e6535c+changes`) ran side by
side. All four routed with every clock met, no hold violation, every cell inside its region and
all 58 crossing rows passing.

| Build | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Closest margin | Minutes | Router iterations |
|---|---|---|---|---|---|---|---|---|
| `r15` seed 1 | 101.6 | 147.3 | 184.5 | 154.0 | 170.4 | 10.0% | 40.3 | 1,379 |
| `r15` seed 2 | 98.8 | 142.0 | 168.8 | 151.9 | 152.7 | 8.5% | 25.3 | 644 |
| `r15` seed 3 | 108.2 | 146.8 | 183.2 | 156.0 | 164.4 | 11.4% | 36.9 | 928 |
| `r15` seed 4 | 100.6 | 130.7 | 175.2 | 146.6 | 150.1 | 4.6% | 28.3 | 792 |

Seed 3 has the widest margin on its closest clock, so it is the reference (`REFERENCE_SEED` 3)
and `constraints/shell_placement.json` is its site dump (commit 9d31317, 46,994 shell cells,
shell netlist `458bdaca`). The shell regions fill as before, capture R's box at 2,947 LUT sites
of its 2,956 limit.

## The reference toggle

The row compared only the toggle's routed data delay with 6.25 ns plus the routed switch delay,
less setup and 2 ns. `phase_clk` reaches the toggle flop over fabric routing (2.5 to 2.8 ns in
the `r15` references), and neither that arrival nor the flop's clock-to-output was counted, so a
build whose `phase_clk` route were a few nanoseconds longer would have passed while the toggle
was taken a processing cycle late.

The crossing dump now records each crossing flop's clock arrival from its net's driver, every
DCCA's input route, the route from the PLL to the clock switch's gate, and the flop's
clock-to-output and hold from the speed-8 timing database. The check times the row from the
PLL's output pins: the launch side is `phase_clk`'s arrival plus clock-to-output plus the data
route, the capture side the 6.25 ns edge plus `proc_clk`'s arrival through the switch, less
setup and the margin, and a second rule keeps the launch after the edge before (clock and reset
plan, Deterministic processing phase). Both arrivals must start at the processing PLL, and a
missing or unreadable figure, or a missing path, fails the row.

| Reference | Launch side (ns) | Capture limit (ns) | Early limit (ns) |
|---|---|---|---|
| `r15` seed 1 | 2.82 + 0.40 + 0.53 = 3.74 | 6.25 + 3.75 - 0 - 2 = 8.00 | -0.27 |
| `r15` seed 2 | 2.52 + 0.40 + 0.53 = 3.44 | 6.25 + 3.42 - 0 - 2 = 7.67 | -0.60 |
| `r15` seed 3 | 2.84 + 0.40 + 0.52 = 3.75 | 6.25 + 3.36 - 0 - 2 = 7.61 | -0.66 |
| `r15` seed 4 | 2.49 + 0.40 + 0.38 = 3.27 | 6.25 + 3.36 - 0 - 2 = 7.61 | -0.66 |

nextpnr times the global network and the DCCA at zero, so the capture side holds no insertion
delay of the global network. That is on the safe side for the late rule and takes from the early
rule's margin (README known issues).

`flow/tests/toggle_bound.sh` runs 35 cases on a reduced dump of `r15` seed 2. The data-delay
check accepted 27 of its 29 cases that must fail, among them a `phase_clk` route 6 ns longer
(`long_phase_route`); the new check gives the expected result in all 35.

## The release run

`make release` ran once from a clean clone of commit 9d31317 with an empty build folder and ended
`62 passed, 2 failed` in 2.16 hours.

    release sign-off of commit 9d31317a40d282399e9d23bcb48d77f0c6527a8f
    PASS placement-named: reference image a seed 3, commit 3e6535c+changes, 46994 shell cells
    PASS shell-netlist: 0.0 min, SHELL DIGEST PASSED: shell 458bdaca, the placement's, in image_a.json, image_b.json, shell.json
    PASS capture-timing: 1.3 min, PASS capture-timing: 6 runs at 187 MHz or more
    PASS coverage: 35.5 min, PASS line coverage: 4701 of 5069 lines, 92.7%, at least 90% required
    FAIL pnr-b-seed3: 123.1 min, first stage static seed 3, 2,536 router2 iterations, Fmax proc_clk 87.7, sys_clk 119.7, ...
    FAIL timing-b-seed3: 0.0 min, TIMING MISSED: proc_clk 87.7/80, sys_clk 119.7/125, capl_clk 190.0/140.02, capr_clk 153.3/140.02, rgmii_rxc 163.4/125, ..., hold: none (1 clock problem)
    PASS sites-seed3-a-b: 0.0 min, compare: 46994 and 46994 shell cells, 0 only in the first, 0 only in the second, 0 on different sites
    62 passed, 2 failed

| Build | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Hold | Second stage and routing (min) | Router2 iterations |
|---|---|---|---|---|---|---|---|---|
| A seed 1 | 99.5 | 138.5 | 159.6 | 162.3 | 160.1 | none | 31.7 | 813 |
| A seed 2 | 110.1 | 144.1 | 182.2 | 150.8 | 161.1 | none | 31.5 | 806 |
| A seed 3 | 108.6 | 153.3 | 188.3 | 154.1 | 161.1 | none | 56.2 | 1,549 |
| A seed 4 | 101.1 | 153.7 | 184.2 | 154.2 | 164.4 | none | 25.1 | 567 |
| B seed 1 | 97.1 | 140.9 | 169.9 | 147.2 | 161.1 | none | 47.1 | 1,118 |
| B seed 2 | 86.6 | 143.4 | 181.9 | 151.1 | 153.3 | none | 63.3 | 1,461 |
| B seed 3 | 87.7 | **119.7** | 190.0 | 153.3 | 163.4 | none | 104.5 | 2,536 |
| B seed 4 | 92.8 | 146.6 | 168.6 | 162.0 | 164.2 | none | 54.4 | 1,187 |

Every build passed all 58 crossing rows and membership, packed its bitstream (1,432,659 to
1,443,255 bytes for image A, 1,684,095 to 1,695,864 for image B) and had 0 shell-site
differences against the placement and between the images of its seed. The long sets passed with
the figures of the last release (`rate-a` 100 of 100 events, SDRAM efficiency 94.42%; `rate-b`
21,269 hits bit-exact, 61.6 MB/s; `r2-long` 693.68 to 693.81 ns from the sampling instant to
trigger-out on both images), as did both four-state runs, the netlist smoke tests with their
planted fault and both captures timed alone.

The reference toggle, as the check prints it for each build:

| Build | Launch side (ns) | Capture limit (ns) | Early limit (ns) |
|---|---|---|---|
| A seed 1, B seed 2 | 2.64 + 0.40 + 0.52 = 3.55 | 6.25 + 3.21 - 0 - 2 = 7.46 | -0.81 |
| A seed 2 | 2.64 + 0.40 + 0.52 = 3.55 | 6.25 + 3.72 - 0 - 2 = 7.97 | -0.29 |
| A seed 3 | 3.02 + 0.40 + 0.52 = 3.94 | 6.25 + 3.72 - 0 - 2 = 7.97 | -0.29 |
| A seed 4 | 3.02 + 0.40 + 0.52 = 3.94 | 6.25 + 3.05 - 0 - 2 = 7.30 | -0.97 |
| B seed 1 | 3.02 + 0.40 + 0.52 = 3.94 | 6.25 + 3.84 - 0 - 2 = 8.09 | -0.18 |
| B seed 3 | 3.02 + 0.40 + 0.52 = 3.94 | 6.25 + 3.98 - 0 - 2 = 8.23 | -0.04 |
| B seed 4 | 2.95 + 0.40 + 0.52 = 3.86 | 6.25 + 3.72 - 0 - 2 = 7.97 | -0.29 |

The toggle flop and its synchronizer sit at the same sites in every build, and the data route is
0.52 ns in all eight, but `phase_clk` and the switch are routed anew in each build, so the
arrivals differ by up to 0.4 and 0.9 ns. The late slack is 3.36 to 4.42 ns and the early slack
3.77 to 4.84 ns.

## Image B seed 3 misses the system clock

Image B on seed 3 routed after 2,536 router2 iterations and reached 119.7 MHz on the system
clock (8.35 ns against 8.0). The path is all shell:

    Info:   clk-to-q  0.40  0.40 Source u_eth.u_builder.source_TRELLIS_FF_Q.Q
    Info:    routing  3.33  3.73 Net u_eth.arp_mac_LUT4_D_A[2] (72,17) -> (75,30)
    Info:    routing  2.30  6.20 Net u_eth.data_done_LUT4_Z_D_LUT4_D_C[0] (75,30) -> (69,14)
    Info:    routing  1.97  8.35 Net u_eth.data_done_LUT4_Z_D_LUT4_D_C_LUT4_D_1_Z[1] (69,14) -> (76,15)
    Info: 0.75 ns logic, 7.60 ns routing

The transmit builder's source select runs through two LUTs into a clock enable of its destination
port. The placement puts the first LUT at row 30, at the lower edge of the system region next to
the role middle, 13 rows from its source and 16 from the second LUT, so 7.6 ns of the path is
routing. The cells sit at the same sites in all eight builds; the other seven routed this path
within the clock (the system clock's worst was 138.5 MHz on image A seed 1), and image B seed 3,
which needed the most router iterations of the run, took the detours. The requirement of the
committed seed (1) and one of the three others is met for both images, and image B seed 3 is
listed in the README's known issues. Bringing that LUT to its loads needs a new shell placement,
or a register in the builder's enable path, which changes the shell, and either needs another
release run. Neither is in this release.

No ECO or metal-change scripts exist in the tree, so none had to be kept for this layout.

The placement pictures (`placement_image_a.png`, `placement_image_b.png`) are seed 1 of each
image in this run, drawn by `flow/placement_picture.py`.

## Not run or not checked

Image B seed 3 was not built again, and no new placement or shell change was tried for its
system clock path. The global network's insertion delay, which nextpnr times at zero, is in
neither side of the reference toggle's comparison. The clean-clone CI run of commit 62ecc46
ended `66 passed, 0 failed`; the release ran the checks of `make release` only.
