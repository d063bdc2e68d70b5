# Release 1.1: the final shell, its placement and the sign-off run

Release 1.0 (`runs/release_1_0`) left two of the four locked seeds of each image open, and one
of the misses was a shell path: ADC R's register read, from the registered lane index into the
read data, which was the worst capture R path of five of the six routed builds and reached 7.67 ns of 7.14 on
image A seed 2. The system clock's worst path in four of the six routed builds was the SDRAM
controller's bank stage (6.8 to 7.5 ns of 8.0). Both are fixed in the shell (commit d1028d7), so
the shell netlist changed (digest `ad4387de`), the placement was taken once more, and
`make release` ran again from a clean clone of commit ac854cb with an empty build folder.

## The shell changes

ADC R's and ADC L's register reads now take one cycle more. The lane values sit with their lanes
across the capture box, so the first new stage picks the addressed lane in each group of four
next to those lanes, and the read then picks the group. Every request is answered three capture
cycles after it arrives instead of two (`doc/units/capture.rst`, Capture registers). The
`registers` case of `tb/unit/capture/run` checks the register map and the three-cycle answer on
both ADCs, and it failed on each of five planted faults.

The SDRAM controller's timers now hold their remaining cycles less one and stop at -1, so each
done flag is a timer's top bit. The zero compares were four of the seven LUT levels in front of
the first register stage. The unit test's SDRAM model checks every data-sheet rule, and the
efficiency under image A's mix stayed at 98.02%.

A copy of the event buffer's `ack_apply` for its ring limit (7.39 ns in image A seed 3) was tried
and dropped, because synthesis merged the two flops whichever of them carried `keep`.

| Path | Release 1.0, six routed builds | This run, eight routed builds |
|---|---|---|
| ADC R register read, worst capture R path | 6.30 to 7.67 ns in five of the six builds | not the worst capture R path of any build |
| Capture R, worst path | 6.30 to 7.67 ns (130.4 to 158.8 MHz) | 6.01 to 6.69 ns (149.4 to 166.4 MHz) |
| SDRAM bank stage, worst system path | 6.83 to 7.50 ns in four builds | not the worst system path of any build |
| System, worst path | 6.84 to 7.50 ns (133.3 to 146.4 MHz) | 6.58 to 7.70 ns (129.9 to 151.9 MHz) |

The out-of-context capture runs (`tb/unit/capture/timing`, seeds 1 and 2) reach 211.4 and
195.1 MHz for ADC L and 206.0 and 200.6 MHz for ADC R against 187 MHz.

## Reference builds

Four image A references of the final shell (`r13`, RTL of commit d1028d7, the command of
`make reference` with its own output folder) ran side by side. All four routed, with every clock
met and no hold violation.

| Build | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Closest margin | Minutes | Router iterations |
|---|---|---|---|---|---|---|---|---|
| `r13` seed 1 | 108.5 | 130.9 | 174.1 | 146.6 | 176.8 | 4.7% | 29.5 | 513 |
| `r13` seed 2 | 104.5 | 145.8 | 153.7 | 162.3 | 166.9 | 9.8% | 48.1 | 1,350 |
| `r13` seed 3 | 110.3 | 152.9 | 162.1 | 159.4 | 172.1 | 13.9% | 52.4 | 1,198 |
| `r13` seed 4 | 101.0 | 150.5 | 162.9 | 141.3 | 188.0 | 0.9% | 49.4 | 1,202 |

Seed 3 has the widest margin on its closest clock, so it is the reference (`REFERENCE_SEED` 3)
and `constraints/shell_placement.json` is its site dump (commit ac854cb, 46,927 shell cells).
Its 56 crossing rows pass and every cell is inside its region.

## The release run

    release sign-off of commit ac854cb049b46ace4e0bc92e8e76ff3b07d71cdf
    PASS clean-tree: commit ac854cb049b4
    PASS placement-named: reference image a seed 3, commit d1028d7, 46927 shell cells
    PASS shell-netlist: image A ad4387de, image B ad4387de, placement ad4387de
    PASS x-check-a: 3.4 min, PASS x-check
    FAIL x-check-b: 7.0 min, FAIL x-check-b: wall time limit
    PASS long-b: 12.2 min, 3 passed, 0 failed
    PASS long-a: 20.8 min, 3 passed, 0 failed
    PASS coverage: 23.0 min, PASS line coverage: 4513 of 4911 lines, 91.9%, at least 90% required
    PASS netlist-smoke: 37.6 min, PASS netlist smoke caught the planted fault
    62 passed, 1 failed

All eight locked builds met every clock with no hold violation, and every build, timing,
membership, crossing, bitstream and site row passed. The one failure is image B's four-state
run, which reached its 7-minute wall time limit beside eight place-and-route runs and the
simulation sets. Run again alone on the same RTL (`XCHECK_TIMEOUT=2400 tb/top/xcheck_b`), it
passed in 3.0 minutes, as it did in 2.5 minutes in release 1.0. Commit 0972437 gives the
sign-off's four-state runs a 40-minute limit, and the CI limit stays at 7 minutes.

### Locked builds

| Build | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Hold | Crossings | Membership | Sites vs placement | vs other image |
|---|---|---|---|---|---|---|---|---|---|---|
| image A, seed 1 | 106.2 | 144.5 | 164.8 | 159.6 | 187.8 | none | 56 pass | pass | 0 | 0 |
| image A, seed 2 | 103.6 | 129.9 | 158.9 | 166.3 | 172.3 | none | 56 pass | pass | 0 | 0 |
| image A, seed 3 | 102.4 | 132.6 | 162.3 | 166.4 | 162.6 | none | 56 pass | pass | 0 | 0 |
| image A, seed 4 | 100.6 | 145.6 | 152.2 | 149.4 | 164.3 | none | 56 pass | pass | 0 | 0 |
| image B, seed 1 | 101.6 | 151.9 | 157.9 | 161.0 | 172.8 | none | 56 pass | pass | 0 | 0 |
| image B, seed 2 | 90.6 | 134.4 | 172.3 | 159.9 | 183.1 | none | 56 pass | pass | 0 | 0 |
| image B, seed 3 | 94.9 | 150.9 | 156.3 | 162.4 | 178.9 | none | 56 pass | pass | 0 | 0 |
| image B, seed 4 | 87.5 | 145.3 | 155.6 | 155.6 | 170.6 | none | 56 pass | pass | 0 | 0 |

Frequencies in MHz, targets in the header. "Sites" counts shell cells missing or on another
site, over 46,927 shell cells. Every build had 0 cells outside their region and 0 tiles with
shell and role cells (100,397 constrained cells in image A, 114,257 in image B).
`ecppack --compress` packed all eight (1,435,305 to 1,440,214 bytes for image A, 1,642,106 to
1,650,880 for image B). The tables come from `flow/release_tables.py` on the run's build folders.

| Image | Logic cells | Flip-flops | EBR | MULT18 | Specification's estimate |
|---|---|---|---|---|---|
| A | 50,229 of 83,640 | 49,766 | 112 | 80 | 46,400 LUTs, 120 EBRs, 80 MULT18 |
| B | 62,160 of 83,640 | 50,970 | 153 | 64 | about 51,000 LUTs, 124 EBRs, 96 MULT18 |

The builds took 42 to 80 minutes of wall-clock time beside one another and the simulation sets,
13 to 18 minutes of it in the first placement stage and 23 to 50 in the second, with 430 to 1,487
router2 iterations.

### First placement stages

Image B's first stages on seeds 2 and 4 sat in the static placer's strict legaliser, as seeds 2
and 3 did in release 1.0. `flow/pnr.py` now stops a first stage whose log has ended in that step
for 8 minutes and places it again from the build's seed plus 100, then plus 200 (commit d1028d7):

    FIRST STAGE: the static placer on seed 2 sat in the strict legaliser for 8 minutes
    FIRST STAGE: the static placer on seed 102 sat in the strict legaliser for 8 minutes
    FIRST STAGE: the static placer on seed 4 sat in the strict legaliser for 8 minutes

Seed 4's first stage then placed from seed 104 and seed 2's from seed 202, and both second
stages ran on the build's own seed. Each build records its first stage's placer and seed in
`first_stage.json` and its summary. The restarts cost seed 2 about 40 minutes and seed 4 about
20. Every global placement of image B ends with about 19% overlap of its logic cells, against
11% for image A, and we have not found which cluster the legaliser cannot place.

### Next limiting paths

| Clock | Path | Worst delay (ns) |
|---|---|---|
| processing | image A: a front end's gain product, the processing unit's register block and sync-in, role A's FIR product, 9.4 to 9.9; image B: a pair's `pulse_hits` offer and run memory, 9.8 to 11.4 | 9.4 to 11.4 |
| system | the network parser's `landed_data` into `at_position` (7.70 on image A seed 2), a system reset copy into the monitor's I2C enable (7.54 on image A seed 3, no logic), the transmit builder's `source` into `total_length` (7.44 on image B seed 2), the event buffer's send order | 6.6 to 7.7 |
| capture L | ADC L's training sequencer into its delay direction | 5.8 to 6.6 |
| capture R | ADC R's training sequencer (`taps_settled`, `eye_done`) into its state and delay direction | 6.0 to 6.7 |
| receive | the receive FIFO's write pointer | 5.3 to 6.2 |

Three system paths came within 7% of their clock, one of them within 5% (7.70 of 8.0 ns). They
are in the shell, which is now frozen, so they stay as listed known issues.

### Simulation sets

| Set | Result |
|---|---|
| image A `r1-long`, `r2-long`, `rate-a` | 3 of 3 pass. `rate-a`: 100 of 100 events bit-exact, none refused, SDRAM efficiency 94.42%, peak 1,997,336 bytes unacknowledged. `r2-long`: trigger-out 693.68 to 693.81 ns over 112 locks |
| image B `r1-long`, `r2-long`, `rate-b` | 3 of 3 pass. `rate-b`: 21,270 hits bit-exact, none refused, 61.8 MB/s. `r2-long`: trigger-out 693.68 to 693.81 ns over 120 locks |
| coverage (both CI sets) | 4,513 of 4,911 lines, 91.9% |
| netlist smoke | image A and image B pass on their joined netlists; the planted LUT fault is reported |
| four-state runs | image A passes; image B reached its wall time limit in the run and passed alone |

## The later change's reserve (review row E2)

Image B of commit ac854cb was placed on the committed shell placement in role strips shrunk by
the reserve's rows (`flow/pnr.py --image b --seed 1 --placement constraints/shell_placement.json
--shrink-role --role-fill 1.0`). With the static placer the first stage's global placement stayed
at 27 to 29% overlap of its logic cells for 35 minutes and never reached legalisation, so it was
stopped and the first stage placed with the heap placer (`--first-placer heap`).

The heap first stage and the static second stage placed every cell in its region:

    TRIAL: role region role_left shrunk by 7 logic rows to [2, 2, 38, 62], reserve dropped
    TRIAL: role region role_right shrunk by 7 logic rows to [87, 2, 124, 62], reserve dropped
    MEMBERSHIP: 114257 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site

The placement ended at a wirelength of 587,922, against 454,981 for image B seed 1 in its full
regions. Router2 then came down slowly, about one iteration a minute: 19,241 overused wires at
its 16th iteration, 15,268 at its 51st and 15,074 at its 66th. The release builds of image B in
the full regions had 5,034 at their 15th iteration (seed 3) and 1,598 at their 42nd (seed 1). The
overuse had stayed level for 15 iterations, and we stopped the run after about an hour of
routing. As on the release 1.0 placement, whether every clock meets with the reserve's rows taken out is not known, and the `region-e2` listed
miss stays. The placement shows that the later change's logic has room by region count only.

## Not run

The pin timing of the SDRAM and RGMII interfaces is not timed by nextpnr. Image B's role out of
context was not run again, because the role did not change (`runs/ooc_units`).

![image A, seed 1](placement_image_a.png)

![image B, seed 1](placement_image_b.png)

Colours: role orange, ADC captures red, sample alignment yellow, front ends dark blue, other
processing units light blue, system units green.
