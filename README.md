# mansoura-dgtz

Firmware for a 16-channel, 14-bit, 40 MS/s digitizer on an LFE5U-85F-8BG756. One SystemVerilog
source builds two images: a waveform recorder (image A) and a pulse processor (image B). Both share
one shell (ADC capture, channel front ends, trigger, SDRAM event buffer, Gigabit Ethernet and
control) whose cells sit at the same sites in both builds. The role behind a registered boundary
is the only part that differs.

The design is described in `doc/specification.rst`, with one section per unit under `doc/units/`.
The review findings and the tests that cover them are in `doc/design_review.rst`. The hand-off
documents are the pin and bank plan (`doc/pin_plan.rst`), the clock and reset plan
(`doc/units/clocks_resets.rst`) and the floorplan (`doc/floorplan.rst`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | package with sizes, register map and formats; crossing library |
| `rtl/shell` | top level and every shell unit |
| `rtl/role_a`, `rtl/role_b` | the two roles, each a module `dgtz_role` |
| `rtl/sim/ecp5` | simulation models of the ECP5 primitives in use |
| `rtl/sim/ecp5_netlist` | simulation models of the cells of the synthesized netlist |
| `model` | bit-exact C++ reference model and its `dgtz_model` tool |
| `models` | Murphi models of the host link and the event buffer pointers |
| `tb` | unit testbenches, bus and device models, top-level testbench |
| `constraints` | pin and bank plan (generated), floorplan, shell placement, crossing table |
| `flow` | synthesis, join, place and route, checks |
| `runs` | records of the runs that decided something |

## Tools

Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11 with the Trellis database, ecppack, Verilator
5.046, Icarus Verilog 13, g++ and Python 3. `make model` also needs Debian's `rumur`.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs every check listed in `tests/checks.list` (pin and flow checks, lint of both images, unit
tests, the short top-level testbenches of both images, synthesis and nextpnr packing of both
images, and the planted bugs of `tests/mutants/table.csv`) and ends with a line
`N passed, N failed`. A check listed in `tests/known_misses.list` still runs and is reported as
a miss with its reason; it fails the run if it passes. The checks run side by side, and the
longest chain (synthesis, then the netlist smoke test) runs ahead of the rest at normal priority.
A clean-clone `.ci/run` of commit 62ecc46 took 21.5 minutes on 15 cores of an otherwise idle
machine (`66 passed, 0 failed`), against the aim of 20; synthesis and the netlist smoke test
took 262 and 1,027 s of it, against 230 and 917 s in the 19.2-minute run of commit 19e417a.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint and Icarus parse of both images |
| `make synth-a`, `make synth-b` | shell alone, role alone, joined netlist in `build/synth/image_a.json` or `image_b.json` |
| `make pack-a`, `make pack-b` | nextpnr packing with the real pin plan, failing when a resource is over capacity |
| `make reference` | region-constrained build of image A (seed `REFERENCE_SEED`, 4 by default) whose shell placement the others apply |
| `make placement` | writes `constraints/shell_placement.json` from the reference build |
| `make pnr-a SEED=n`, `make pnr-b SEED=n` | full place and route of one image on one seed, shell placement applied, in two stages (the whole image, then the role around the committed shell) |
| `make compare FIRST=x SECOND=y` | shell sites of two builds under `build/pnr` |
| `make shell-digest` | shell netlist digest of both joined images and of the shell netlist against the committed placement's (CI check `shell-digest`, seen to fail on a changed shell source by `shell-digest-fails`) |
| `make model` | Murphi models with their planted bugs |
| `make -j2 netlist-images` | smoke case of both top-level testbenches on the joined netlists (CI) |
| `make -j2 netlist-smoke` | the same, and a copy of image A's netlist with a planted LUT fault that the case must report |
| `make coverage` | line coverage of the RTL by the CI sets of both top-level testbenches, failing below 90% |
| `make release` | the whole sign-off from a clean checkout: synthesis, both images locked on seeds 1 to 4 on the committed placement, timing with hold, region membership, every crossing row, shell sites against the placement and between the images, bitstreams, both images' long sets, coverage, the netlist smoke tests and both four-state runs; one summary in `build/release/summary.txt` ending in `N passed, N failed`; each build's nextpnr run stops after `PNR_MINUTES` (180 by default) and fails |

Every flow stage is keyed on the digest of its inputs, so a stage runs again only when a source,
script or setting it reads has changed.

## Release 2.2

Release 2.2 closes two sign-off gaps of release 2.1 on a new shell placement. ADC R's capture,
timed alone, had fallen below its target of 187 MHz on seed 1 with the four-bit deskew; its eye
records are now written from a registered write-back flag instead of the sequencer's state
decode, and both captures are timed alone on seeds 1 to 3 in CI (`capture-timing`). The
reference toggle's crossing row now times the toggle from the processing PLL's output pins, with
`phase_clk`'s routed arrival, the flop's clock-to-output and the data route on the launch side
and `proc_clk`'s routed arrival through the clock switch on the capture side (clock and reset
plan, Deterministic processing phase). The capture fix changed the shell netlist to `458bdaca`,
so the placement was taken again from four image A references of that netlist (`r15` seed 3,
RTL of commit 3e6535c, 46,994 shell cells), and both images were signed off on it
(`runs/release_2_2`). No ECO or metal-change scripts exist in the tree.

`make release` ran once from a clean clone of commit 9d31317 with an empty build folder and
ended `62 passed, 2 failed` in 2.2 hours. Seven of the eight locked builds met every clock with
no hold violation. Image B on seed 3 missed the system clock at 119.7 MHz (known issue 25), so
image B meets every clock on the committed seed 1 and on seeds 2 and 4. All 58 crossing rows,
membership and bitstreams passed on all eight builds, and every build had 0 shell-site
differences against the placement and between the images of each seed.

| Item | State | Figure |
|---|---|---|
| Synthesis of both images, one shell netlist | pass | shell digest `458bdaca` in both images and in the committed placement |
| Committed placement and its reference | pass | `r15` seed 3, RTL of commit 3e6535c, 46,994 shell cells |
| Image A locked, seeds 1 to 4 | 4 of 4 meet every clock | processing 99.5 to 110.1, system 138.5 to 153.7, capture L 159.6 to 188.3, capture R 150.8 to 162.3, receive 160.1 to 164.4 MHz; hold none |
| Image B locked, seeds 1 to 4 | seeds 1, 2 and 4 meet every clock; seed 3 misses the system clock | processing 86.6 to 97.1, system 140.9 to 146.6 (seed 3: 119.7), capture L 168.6 to 190.0, capture R 147.2 to 162.0, receive 153.3 to 164.2 MHz; hold none |
| Crossings, membership, bitstreams | pass on all eight builds | all 58 crossing rows, the reference toggle 3.36 to 4.42 ns inside its late limit and 3.77 to 4.84 ns after its early limit; 0 cells outside their region |
| Shell sites | pass on all eight builds | 0 differences against the committed placement, 0 between image A and image B on every seed |
| Captures timed alone, seeds 1 to 3 | pass | ADC L 212.1 to 216.9, ADC R 196.0 to 210.0 MHz against 187 |
| Long sets of both images | pass | `r1-long`, `r2-long`, `rate-a`; `r1-long`, `r2-long`, `rate-b`, `gates-long` |
| Coverage | pass | 4,701 of 5,069 lines, 92.7% |
| Netlist smoke tests, planted fault | pass | both joined netlists pass the smoke case, the planted LUT fault is reported |
| Four-state runs | pass | both images |

## Release 2.1

Release 2.1 is the charge integration of image B (pulse processor section, Charges) on a shell
with four defect fixes: the receive MAC counts every frame it cannot write, the reset sequencer
counts a late loss or fault for the recovery under way, lane training accepts word offsets of
-4 to +4 bits so that lanes within the assumed 3-bit skew align, and image B's channels start at
`restart_index` after a processing reset. The fixes changed the shell netlist to `8e5a7658`, so
the placement was taken again from four image A references of the fixed shell (`r14` seed 4,
RTL of commit 904cee5, 46,998 shell cells), and both images were signed off on it. The
reference toggle's crossing bound now follows each build's routed clock switch, and the timing
rows check every clock against its target (`runs/release_2_1`).

`make release` ran once from a clean clone of commit d0bb624 with an empty build folder and
ended `63 passed, 0 failed` in 1.9 hours. All eight locked builds met every clock with no hold
violation, all 58 crossing rows, membership and bitstreams passed, and every build had 0
shell-site differences against the placement and between the images of each seed. Image B
with the charges now closes on the locked shell, at 85.5 to 94.1 MHz on the processing clock.
Release 2.0, whose runs on the earlier shell did not close image B, is recorded in
`runs/release_2_0`. The clean-clone CI run of commit 8fb6efd (`.ci/run` with an empty HOME,
run at low priority beside the release's eight place-and-route runs) ended `65 passed, 0
failed` in 33.6 minutes. Later CI runs from clean clones on an otherwise idle machine ended the
same way: 26.0 minutes on commit 8468dbb, and 19.2 minutes on commit 19e417a, whose check runner
starts the netlist smoke test when synthesis ends and runs the other rows at a lower priority.

| Item | State | Figure |
|---|---|---|
| Synthesis of both images, one shell netlist | pass | shell digest `8e5a7658` in both images and in the committed placement |
| Committed placement and its reference | pass | `r14` seed 4, RTL of commit 904cee5, 46,998 shell cells |
| Image A locked, seeds 1 to 4 | 4 of 4 meet every clock | processing 99.1 to 110.1, system 128.9 to 148.0, capture L 159.0 to 184.5, capture R 150.8 to 166.3, receive 153.6 to 155.1 MHz; hold none |
| Image B locked, seeds 1 to 4 | 4 of 4 meet every clock | processing 85.5 to 94.1, system 131.6 to 145.3, capture L 160.6 to 165.1, capture R 154.8 to 163.2, receive 143.8 to 152.1 MHz; hold none |
| Crossings, membership, bitstreams | pass on all eight builds | all 58 crossing rows, 0 cells outside their region, 0 shared tiles |
| Shell sites | pass on all eight builds | 0 differences against the committed placement, 0 between image A and image B on every seed |
| Long sets of both images | pass | `r1-long`, `r2-long`, `rate-a`; `r1-long`, `r2-long`, `rate-b`, `gates-long` |
| Coverage | pass | 4,694 of 5,062 lines, 92.7% |
| Netlist smoke tests, planted fault | pass | both joined netlists pass the smoke case, the planted LUT fault is reported |
| Four-state runs | pass | both images |

## Release 1.1

The shell took its last two fixes after release 1.0 (commit d1028d7): ADC register reads picked
by lane group in a cycle of their own, and SDRAM timers whose done flag is a register bit. The
placement was then taken again from four references of the final shell (`r13` seed 3). `make
release` ran once from a clean clone of commit ac854cb with an empty build folder
(`runs/release_1_1`) and ended with `62 passed, 1 failed`. All eight locked builds met every
clock. The one failure is image B's four-state run, which reached its 7-minute wall time limit
beside the eight place-and-route runs and passed alone on the same RTL in 3.0 minutes; the
sign-off now gives it 40 minutes (commit 0972437). Release 1.0, on the shell before these fixes,
is recorded in `runs/release_1_0`. The clean-clone CI run of commit 0972437 (`.ci/run` with an
empty HOME) ended with `44 passed, 0 failed` in 21.2 minutes, with `region-e2` as its listed
miss, while a place-and-route run shared the machine.

| Item | State | Figure |
|---|---|---|
| Synthesis of both images, one shell netlist | pass | shell digest `ad4387de` in both images and in the committed placement |
| Committed placement and its reference | pass | `r13` seed 3, RTL of commit d1028d7, 46,927 shell cells |
| Image A locked, seeds 1 to 4 | 4 of 4 meet every clock | processing 100.6 to 106.2, system 129.9 to 145.6, capture L 152.2 to 164.8, capture R 149.4 to 166.4, receive 162.6 to 187.8 MHz; hold none |
| Image B locked, seeds 1 to 4 | 4 of 4 meet every clock | processing 87.5 to 101.6, system 134.4 to 151.9, capture L 155.6 to 172.3, capture R 155.6 to 162.4, receive 170.6 to 183.1 MHz; hold none |
| Crossings, membership, bitstreams | pass on all eight builds | all 56 crossing rows, 0 cells outside their region, 0 shared tiles |
| Shell sites | pass on all eight builds | 0 differences against the committed placement, 0 between image A and image B on every seed |
| Long sets of both images | pass | `r1-long`, `r2-long`, `rate-a`; `r1-long`, `r2-long`, `rate-b` |
| Coverage | pass | 4,513 of 4,911 lines, 91.9% |
| Netlist smoke tests, planted fault | pass | both joined netlists pass the smoke case, the planted LUT fault is reported |
| Four-state runs | image A pass, image B wall time limit | image B passed alone on the same RTL in 3.0 minutes |

## Status

Every figure names the commit and the run it comes from; the runs are recorded under `runs/`.
Simulation figures come from the testbenches listed in `doc/test_plan.rst` and the unit tests.

| Target | State | Figure and source |
|---|---|---|
| Every port has its pin and I/O standard; exactly the board's 20 ADC input pairs | met | `constraints` and `pin-table` checks in the clean-clone CI run of commit 62ecc46 |
| Both ADCs, all 16 lanes, paired on one sample index after every power-up and relock | met in simulation | unit-capture, top-level `r1` and `training` (lanes 2.95 to 3 bit periods from lane 0, stored taps 0 and 127) of both images in the clean-clone CI run of commit 62ecc46; `r1-long` of both images (16 seeds, three locks each) in the release run of commit 9d31317 |
| Trigger-out latency one value, the same in both images | met in simulation | 693.68 to 693.81 ns from ADC L's sampling instant in `r2-long` of both images, eight seeds each (release run of commit 9d31317) |
| Slips of 1, 2, 4 and 6 bit-clock cycles, a 7 ns dropout and drift past the delay line's end flagged and retrained (E1) | met in simulation | unit-capture slip sweep and top-level `slip-*` and `dropout-7ns` in the clean-clone CI run of commit 62ecc46; `drift-r` on commit 739ae7a |
| Image A from the ADC pins to UDP packets, bit-exact against the reference model | met in simulation | top-level CI set in the clean-clone CI run of commit 62ecc46 |
| Image B from the ADC pins to UDP packets, hit lists bit-exact and in order of epoch and time on all 16 channels | met in simulation | role unit bench and top-level CI set, every hit list compared as an ordered list, sync-in and capture fault included, in the clean-clone CI run of commit 62ecc46 |
| Clock loss: affected events flagged, buffered events kept, retrain without reconfiguration | met in simulation | image A `r4`, `dropout`, `loss-counts`; image B `r4`, `loss-counts`, `restart` (channels start at `restart_index`), in the clean-clone CI run of commit 62ecc46 |
| Host-requested processing reset drains or flags what it cuts | met in simulation, image B with a count | top-level `host-reset` (image A); image B `reset-merge`, where a drain cut under steady pulses steps `CTRL_DRAIN_CUTS` (known issue 7), in the clean-clone CI run of commit 62ecc46 |
| Image B settings written to running channels take effect at one stated sample | met in simulation | top-level `settings` and `unit-role-b-settings` in the clean-clone CI run of commit 62ecc46 (the channel's next start, `doc/interface.rst`) |
| Image A at full rate: 100 full events at 7,566/s, host at 100 MB/s, no trigger refused | met in simulation | `rate-a`: 100 of 100 bit-exact, SDRAM efficiency 94.42%, peak 1,997,336 bytes, release run of commit 9d31317 |
| Image B short- and long-gate charges, bit-exact against the model in every hit, at unit and top level | met in simulation | `unit-role-b` gate cases (`gate_extremes`, `long_gate_energy`, `held_baseline`, `amplitude_ratio`, `gate_clock_loss`, `gate_pileup`, `waiting_16`, `charge_saturation`, `gate_interruptions`) and top-level `gates` and `gate-faults`, every hit compared with both charges, in the clean-clone CI run of commit 62ecc46 (66 passed, 0 failed); `rate-b` (8 and 40 samples, 24-bit sums wrapped 114 times) on commit c20f062; `gates-long` on all six seeds on commit ad8ec10 |
| Energy resolution, pile-up and pulse-shape figures from the model | recorded | `runs/model` (model of commit 8ad3922): FWHM 5.23 units (0.026%, 1.31 codes) at a 5,000-code line with 4 codes rms of noise; 87.10% of hits marked pile-up at 250,000 counts/s against 86.94% expected, smallest marked separation 16.75 samples; figure of merit 6.22 at 2,000 codes and 0.84 at 200, one shape's short-to-long ratio equal within 0.0008 at amplitudes ten times apart |
| One shell netlist and placement for both images | met | `shell-digest` in the clean-clone CI run of commit 62ecc46 (66 passed, 0 failed) and `shell-netlist` in the release run of commit 9d31317: both joined images and the committed placement at `458bdaca`, the shell with the capture fix of release 2.2; placement taken from `r15` seed 3 (commit 9d31317) |
| Image B at full rate: 250,000 counts/s on 16 channels, 64 MB/s | met in simulation | `rate-b` with gates of 8 and 40 samples: 21,269 hits bit-exact with charges, none refused, 61.6 MB/s, in the long set of the release run of commit 9d31317 |
| SDRAM efficiency of at least 85% under image A's mix | met in simulation | 98.02% in `tb/unit/sdram` (commit d1028d7); 94.42% in `rate-a` (release run of commit 9d31317) |
| Testbench covers 90% of the RTL's lines | met | 4,701 of 5,069 lines (92.7%), release run of commit 9d31317 (`runs/release_2_2`) |
| Protocol models pass and catch their planted bugs | met | `make model` on commit 0d897b0 |
| Planted bugs caught by CI | met | 20 rows of `tests/mutants/table.csv`, three of them in the gate charge unit (rows 18 to 20), and eight faults planted in the multiplier model and its wrapper (`unit-multiply-planted`), in the clean-clone CI run of commit 62ecc46 (66 passed, 0 failed) |
| Units timed alone with a third of margin | met except image B's role | `runs/ooc_units`: control 180.5 and 188.3 of 167 (commit 0c393c8, seeds 1 and 2, `runs/release_2_1`), event buffer 170.3 to 178.9 of 167 (commit ab7b467), network unit 172.3 and 172.8 of 167 (commit 0c393c8, seeds 1 and 2, `runs/release_2_1`), `sample_align` 120.5 to 128.5 of 107 and 198.9 to 240.6 of 187, the captures ADC L 212.1 to 216.9 and ADC R 196.0 to 210.0 of 187 on seeds 1 to 3 (commit 3e6535c, `capture-timing` in the clean-clone CI run of commit 62ecc46 and in the release run of commit 9d31317, `runs/release_2_2`), image A's role 112.0 to 124.7 of 107 (commit 94f507e); image B's role 99.9, 102.6 and 105.1 of 107 with the charges (commit 5d1e93a, known issue 5) |
| Shell and role regions disjoint, filled to 80% at most, every cell inside its region | met | image B needs 78.1%, 77.9% and 75.5% of the role regions' LUT sites and 68.9%, 64.8% and 63.6% of their flip-flops (region check of commit d0bb624, `region-e2` passes, no waiver; the role has not changed since); ADC R's capture box 2,947 of its 2,956 LUT sites (commit 9d31317); every cell inside its region in all eight builds of the release run of commit 9d31317 |
| Locked build: shell placement applied, role fully placed, zero shell-site differences | met | 0 differences over 46,994 shell cells in all eight builds, against the placement and between the images of every seed (release run of commit 9d31317) |
| Image A meets 80, 125 and 140 MHz in the full device, hold too | met on all four seeds | seed 1 (committed): processing 99.5, system 138.5, capture L 159.6, capture R 162.3, receive 160.1 MHz; seed 2: 110.1, 144.1, 182.2, 150.8, 161.1; seed 3: 108.6, 153.3, 188.3, 154.1, 161.1; seed 4: 101.1, 153.7, 184.2, 154.2, 164.4; hold none (release run of commit 9d31317) |
| Image B meets every clock on the locked shell; shell placement identical in both images | met on the committed seed and two of the three others, charge integration included | seed 1 (committed): processing 97.1, system 140.9, capture L 169.9, capture R 147.2, receive 161.1 MHz; seed 2: 86.6, 143.4, 181.9, 151.1, 153.3; seed 4: 92.8, 146.6, 168.6, 162.0, 164.2; seed 3 misses the system clock: 87.7, **119.7**, 190.0, 153.3, 163.4 (known issue 25); hold none; 0 shell-site differences between the images (release run of commit 9d31317) |
| Crossings within their bounds in the routed design | met | all 58 rows in the eight release builds of commit 9d31317 and in the four `r15` references; the reference toggle, timed from the PLL's output pins, launched 3.36 to 4.42 ns inside its late limit and 3.77 to 4.84 ns after its early limit in the release builds (known issue 24 for the global network's delay) |

## Known issues

Every missed target, failing test and part not yet built, with its reason.

1. Image B's first placement stage sits in the static placer's strict legaliser on some seeds
   (seeds 2, 4 and 6 of eight on the role of release 1.1, seeds 2 and 4 in its release run).
   The cells it cannot place are LUT RAMs of the role middle whose read data goes into logic
   rather than straight into a flop (the hits blocks' run, mark, event and crossing memories of
   the pairs split across the middle). The legaliser places them after every LUT and flop pair,
   and by then no middle tile has the three free slices that a LUT RAM needs. A read flop after
   every such RAM placed seeds 1 to 8 without a stall in a study copy (`runs/image_b_pnr`), but
   it moves each read a cycle and is not in the RTL. `flow/pnr.py` therefore still places a
   stalled stage again from the seed plus 100, then plus 200, and now stops it after 2 minutes
   in that step instead of 8, because every legalisation that finished left it within 15 s.
   With the charge integration, image B's static first stage stopped reaching that step at all,
   because its spreading needs the device's packed logic cells near release 1.1's 62,160
   (`runs/release_2_0`). Since commits 61129b3 and e61250c (63,072 cells) it legalises again on
   about three seeds in four: in the release run of commit 2205023 seeds 1, 3 and 4 legalised at
   iterations 603 to 646. Seed 2 spread past 1,000, and its retries from seeds 102 to 402 were
   stopped at once by the first attempt's log (fixed in commit cde1343), so it was placed with the
   heap placer. Run again with the fix, its first stage legalised from seed 102. A first stage that has spread for 1,000 iterations without legalising is now
   stopped and placed from the next of five seeds (`flow/pnr.py`), and a stopped stage now
   stops its nextpnr run too (commit cf4b6f3), which had kept running. Image A's static stages
   have not stalled. In the release runs of commits d0bb624 and 9d31317 all eight first stages
   legalised on their own seed.
   Image A's role still feeds its 16 channels' strobe copies from the boundary's one shell flop;
   one of those nets took a 12.4 ns detour in release 1.0's seed 4 and none came near the clock
   since.
2. Review row E2's 80% region rule is met since commit afb4773: image B needs 78.1%, 77.9% and
   75.5% of the left, right and middle role regions' LUT sites and 68.9%, 64.8% and 63.6% of
   their flip-flops (commit d0bb624), `region-e2` passes and the floorplan's 90% waiver is gone.
   It had needed up to 93.2% with the first charge RTL (`runs/ooc_units`, `runs/release_2_0`).
3. Router2 with its default weights diverged on most full builds of this design, and the flow
   uses its alternate weights (`runs/floorplan`). With them every run since has come down
   steadily, but the last few hundred overused wires take several hundred iterations, and a
   build takes 30 to 60 minutes with both placement stages (image B's seed 3 took 104.5 minutes
   for the second stage and routing, 2,536 iterations, in the release run of commit 9d31317,
   and missed the system clock, known issue 25).
4. A locked build places in two stages: the whole image in its regions, then the role refined
   from those sites around the committed shell (`flow/pnr.py`). Without it nextpnr's static
   placer left the role 20 to 27% more wire and the builds did not converge.
5. Image B's whole role with the charge integration reaches 99.9, 102.6 and 105.1 MHz out of
   context on seeds 1 to 3 against 107 MHz (commit 5d1e93a), and 101.4 to 105.4 MHz before the
   change (commit a057be4, `runs/ooc_units`). The worst paths are mostly routing, in `pulse_hits`
   and `pulse_charge`. In the full device the processing clock met 86.6 to 97.1 MHz on the four
   seeds of the release run of commit 9d31317.
6. ADC L has no lane with a known pattern in operation, so its lanes keep their trained taps.
   A drift of ADC L's lanes against its bit clock of more than half the narrowest eye would
   garble samples without a fault until the next training.
7. A host processing reset of image B under a steady pulse rate loses the hits the merge holds,
   because the merge holds every hit for 2,240 samples and the role is never idle, so the drain
   ends on its time-out. `CTRL_DRAIN_CUTS` counts such drains, and `PULSE_RESET_LOST` (0x8001)
   now counts the hits that the merge had taken and not sent in full when each reset began
   (top-level `reset-merge`: 20 lost at the cut drain, read back as 20). Entries still in the
   channels are not counted (5 in that case). Clearing every channel's enable first and waiting
   for the hold loses nothing (`doc/interface.rst`, Resets).
8. Image B's hand-over limit of 144 samples is derived and checked in simulation, not proven.
   The unit bench checks it for every hit the merge takes, in the cases with refusals as well
   (commit 8778a14): `burst_256` 109 samples at most, `fast_arming_all` (all 16 channels arming
   every 4 samples, 29,995 of 32,000 hits refused) 122, and `fault16` 139 for hits closed by a
   capture fault, which the limit does not cover. The top-level `fast-arming` case does not
   measure it.
9. The ADC captures take 1,615 and 2,048 LUTs (commit 305138b) against the specification's
   estimate of 1,200, and image A's role about 1,400 per channel against 1,300. Image B packs in
   61,436 LUT sites, 51,595 flip-flops, 159 EBRs and 96 MULT18 (release run of commit 9d31317)
   against the estimate of about 51,000 LUTs, 124 EBRs and 96 MULT18, image A in 50,285 LUT
   sites, 112 EBRs and 80 MULT18 against 46,400, 120 and 80. The estimates are not targets.
10. Poisson triggers at image A's full rate (7,630/s of full events, `r7`) leave 24 of 91
    refused as dead time with two event buffers per channel; no window is lost or corrupted.
11. `LEFT_ARRIVAL`, the arrival slot of ADC L's frames, depends on the board's PLL phase and is a
    build parameter; it is reported in `PROC_ALIGN` for bring-up.
12. The SDRAM and RGMII pin timing rests on budgets with assumed board and part figures
    (memory and network sections); nextpnr does not time the pads.
13. A crate-synchronous trigger-in edge that falls on the processing clock's sampling edge can be
    taken by either of two samples (top-level `r10`); the interface budget must keep trigger-in
    edges away from the crate clock edge.
14. The netlist smoke test runs only the `smoke` case of each image, two-state and without
    delays, and three SDRAM statistics nets that lost their names in synthesis are tied low in
    its wrapper. Its planted fault is chosen by net name and LUT minterm, so a later synthesis
    that reorders that LUT's inputs makes the check fail loudly until a new pick is made.
15. ADC R's capture box holds 2,947 of the 2,956 LUT sites its 80% limit allows (commit
    9d31317), so the captures have almost no room to grow. A capture fix that also stored each
    word position a cycle late needed 2,961 and was dropped (`runs/release_2_2`). The transmit builder keeps its seven
    header group flags apart only because each starts and stops on a different builder step; a
    change that makes two of them equal lets synthesis merge them again. The same merging undid
    a copy of the event buffer's `ack_apply` that carried `keep`, so a register copy in the shell
    must differ in its logic to survive synthesis.
16. In the processing register bridge, a role answer that arrives after the bridge's time-out
    while a new role request is open is taken as the new request's answer. Only the role's
    16-cycle answer limit prevents it (`doc/interface.rst`).
17. The shell's closest paths in the seven builds of the release run of commit 9d31317 that met
    every clock are ADC R's register read pick, `decode_index` into `read_lanes` (6.79 ns of
    7.14 on image B seed 1, 5.2% margin, 5.7 ns of it routing), the event buffer's
    `prepare_step` into its queue RAM's address (7.10 ns of 8.0, image B seed 1) and the network
    parser's `marker` into the reset of `arp_fixed_byte` (7.22 ns, image A seed 1). They come
    with the placement of `r15` seed 3, whose own closest clock had 11.4% margin
    (`runs/release_2_2`). Image B seed 3 missed the system clock (known issue 25).
18. A channel's ring of 16 slots holds pending hits and completed ones not yet granted by the
    merge. An arming that finds all 16 slots held while the equations see fewer than 16 hits
    waiting is refused and counted in `PULSE_CH_REFUSED` (unit case `waiting_16`: one refusal
    on each of four channels that reopen 3 samples after their first long gate closes). After
    such a refusal the role has one hit fewer waiting than the equations, so a later arming that
    the equations turn away with 16 waiting can open a hit, until neither side has a hit
    waiting. The list is then no longer the model's list less the refused hits (pulse processor
    section, Hits and hand-over). It needs more than 16 hits within one long gate or energy span
    on a channel, far above 250,000 counts/s. An exact fix was estimated at 30 to 50 LUTs per
    channel, which the role regions do not have, and no bench case covers the extra hit.
19. The model's energy line is 3% wider than the width expected from its noise (FWHM 5.23
    against 5.07 units at 5,000 codes, `runs/model`), about four times the fit's statistical
    error, and the rest has not been traced.
20. Image B's processing clock reached 86.6 to 97.1 MHz against 80 in the release run of commit
    9d31317 (8.3% on seed 2). The worst paths are routing inside a channel's pair logic, for
    example from a charge pair's `own_opening` into a hits block's mark memory (11.55 ns, 10.07 ns
    of it routing, seed 2) or from a hits block's `own_head` into `role_idle` (seed 4). On the
    placement of commit ac854cb a nearly equal role had reached only 57.0 to 63.4 MHz in builds
    outside a release (commit 2af4a7e, `runs/release_2_0`), and 85.5 to 97.1 MHz on the two
    placements since. Why those placements route so much better was not analysed.
21. In image A's clock-loss recovery the capture fault that follows a confirmed loss is counted
    only if it rises before the sequencer holds the domains at the end of the drain. It did in
    all 16 stops of `loss-counts` (both ADCs stopped, `proc_clk` on the fallback), with a few
    cycles to spare against the drain's 16 settled cycles. A fault that rose later would again
    go uncounted.
22. Image B's channels start at their first sample without `capture_fault`. The role does not
    compare `sample_index` with `restart_index`, and relies on the shell's rule that
    `capture_fault` stays high from every processing reset until `restart_index`, which the
    top-level cases check but no formal proof covers.
23. Since channels start at `restart_index`, the energy baseline of the review row C5 settings
    (*k* = 4, *l* = 8) loads 28 samples after the start at the earliest, so `gate-faults`' arming
    ten samples after `restart_index` is flagged both for its pre-gate and for its unloaded
    energy baseline. The case requires the pre-gate reason in the model and the flag in the
    RTL, but no top-level case now shows an arming flagged by its pre-gate alone.
24. nextpnr times the global clock network and the DCCA at zero, so the reference toggle's
    capture side holds `proc_clk`'s routes from the PLL to its gate and from the merge LUT to its
    global buffer, but no insertion delay of the global network. A real insertion delay moves the
    sampling edge later, which keeps the late rule on the safe side and takes the same amount from
    the early rule's margin. In the eight builds of the release run of commit 9d31317 the launch
    came 3.77 to 4.84 ns after the early limit, which an insertion delay of a few nanoseconds does
    not use up, but no figure for that delay has been read.
25. Image B on seed 3 missed the system clock in the release run of commit 9d31317: 119.7 MHz
    (8.35 ns against 8.0) after 2,536 router2 iterations. The path is the network transmit
    builder's `source` through two LUTs into a clock enable of its destination port, with 7.6 ns
    of routing, because the committed placement puts the first LUT at the lower edge of the system
    region, 13 rows from its source and 16 from the second LUT. The same cells met the clock in
    the other seven builds. The requirement of the committed seed and one of the three others is
    met for both images. A new shell placement, or a register in that enable path, would move
    the LUT to its loads; either needs another release run, which has not been made.
26. Only the shell's placement is fixed. Its routes are made again in every build, so the routed
    delays of the shell's crossings differ between builds and images, and each build's own
    crossing check bounds them instead of one qualification for both images. In the release run
    of commit 9d31317 the reference toggle's `phase_clk` arrival took 2.64 to 3.02 ns and
    `proc_clk`'s arrival through the switch 3.05 to 3.98 ns, while its data route was 0.52 ns in
    all eight builds. The flow neither locks nor reapplies the shell's routes.
27. CI took 21.5 minutes on an idle machine for commit 62ecc46, against its aim of 20 (19.2 on
    commit 19e417a). The longest chain is synthesis and the netlist smoke test's two Verilator
    builds, which took 1,289 s together; the capture timing check, new in this run, starts its
    six nextpnr runs beside synthesis at a lower priority. Whether that check or the variation
    between runs added the time was not measured.
