# mansoura-dgtz

Firmware for a 16-channel, 14-bit, 40 MS/s digitizer on an LFE5U-85F-8BG756. One SystemVerilog
source builds two images: a waveform recorder (image A) and a pulse processor (image B). Both share
one shell (ADC capture, channel front ends, trigger, SDRAM event buffer, Gigabit Ethernet and
control) whose cells sit at the same sites in both builds. The role behind a registered boundary
is the only part that differs.

The design is described in `doc/specification.rst`, with one section per unit under `doc/units/`.
The review findings and the tests that cover them are in `doc/design_review.rst`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | package with sizes, register map and formats; crossing library |
| `rtl/shell` | top level and every shell unit |
| `rtl/role_a`, `rtl/role_b` | the two roles, each a module `dgtz_role` |
| `rtl/sim/ecp5` | simulation models of the ECP5 primitives in use |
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
a miss with its reason; it fails the run if it passes.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint and Icarus parse of both images |
| `make synth-a`, `make synth-b` | shell alone, role alone, joined netlist in `build/synth/image_a.json` or `image_b.json` |
| `make pack-a`, `make pack-b` | nextpnr packing with the real pin plan, failing when a resource is over capacity |
| `make reference` | region-constrained build of image A (seed `REFERENCE_SEED`, 4 by default) whose shell placement the others apply |
| `make placement` | writes `constraints/shell_placement.json` from the reference build |
| `make pnr-a SEED=n`, `make pnr-b SEED=n` | full place and route of one image on one seed, shell placement applied, in two stages (the whole image, then the role around the committed shell) |
| `make compare FIRST=x SECOND=y` | shell sites of two builds under `build/pnr` |
| `make model` | Murphi models with their planted bugs |
| `make -j2 netlist-images` | smoke case of both top-level testbenches on the joined netlists (CI) |
| `make -j2 netlist-smoke` | the same, and a copy of image A's netlist with a planted LUT fault that the case must report |
| `make coverage` | line coverage of the RTL by the CI sets of both top-level testbenches, failing below 90% |
| `make release` | the whole sign-off from a clean checkout: synthesis, both images locked on seeds 1 to 4 on the committed placement, timing with hold, region membership, every crossing row, shell sites against the placement and between the images, bitstreams, both images' long sets, coverage, the netlist smoke tests and both four-state runs; one summary in `build/release/summary.txt` ending in `N passed, N failed` |

Every flow stage is keyed on the digest of its inputs, so a stage runs again only when a source,
script or setting it reads has changed.

## Status

Every figure names the commit and the run it comes from; the runs are recorded under `runs/`.
Simulation figures come from the testbenches listed in `doc/test_plan.rst` and the unit tests.

| Target | State | Figure and source |
|---|---|---|
| Every port has its pin and I/O standard; exactly the board's 20 ADC input pairs | met | `constraints` check, commit 642332f |
| Both ADCs, all 16 lanes, paired on one sample index after every power-up and relock | met in simulation | unit-capture and top-level `r1`, commit 55f6cfd; `r1-long` (16 seeds, three locks each), commit a734dcd |
| Trigger-out latency one value, the same in both images | met in simulation | 693.69 to 693.81 ns from ADC L's sampling instant in both images: image A over 104 locks, image B over 112 (`r2-long` of each, commit a734dcd); image B again 693.68 to 693.81 ns over 112 locks on its paired datapath (commit ec176c0); 693.76 to 693.77 ns (image A) and 693.75 to 693.77 ns (image B) in `r2`, 8 locks each, with the slot write stage (commits 3c26eb8 and 739ae7a) |
| Slips of 1, 2, 4 and 6 bit-clock cycles, a 7 ns dropout and drift past the delay line's end flagged and retrained (E1) | met in simulation | unit-capture slip sweep (40 losses, 0 disturbed samples taken as good); top-level `slip-*` and `dropout-7ns` (commit 55f6cfd) and `drift-r` (commit a734dcd); unit-capture and top-level `slip-l2`, `slip-r2`, `dropout-7ns` and `drift-r` again with the slot write stage (commit 739ae7a) |
| Image A from the ADC pins to UDP packets, bit-exact against the reference model | met in simulation | top-level CI set, 24 cases pass in the clean-clone CI run of commit 6e6854d |
| Image B from the ADC pins to UDP packets, hit lists bit-exact and in merge order on all 16 channels | met in simulation | role unit bench 9 of 9 and top-level CI set 7 of 7 in the clean-clone CI run of commit 6e6854d |
| Clock loss: affected events flagged, buffered events kept, retrain without reconfiguration | met in simulation | image A `r4`, `dropout`; image B `r4` |
| Host-requested processing reset drains or flags what it cuts | met in simulation | top-level `host-reset`, commit 1ceef8d; event buffer unit test for the truncated close |
| Image A at full rate: 100 full events at 7,566/s, host at 100 MB/s, no trigger refused | met in simulation | `rate-a`: 100 of 100 bit-exact, SDRAM efficiency 94.6%, peak 1,999,336 bytes, commit 52e500a (`runs/image_a_rate`) |
| Image B at full rate: 250,000 counts/s on 16 channels, 64 MB/s | met in simulation | `rate-b`: 21,270 hits bit-exact, none refused, 61.7 MB/s, commit ec176c0 (`runs/image_b_rate`) |
| SDRAM efficiency of at least 85% under image A's mix | met in simulation | 98.0% in `tb/unit/sdram`; 94.6% in `rate-a` |
| Testbench covers 90% of the RTL's lines | met by the top-level CI sets | 4,354 of 4,755 measured lines (91.6%) of `rtl/common`, `rtl/shell`, `rtl/role_a` and `rtl/role_b`, `rtl/shell` alone 89.3%, `make coverage` on commit 9ae4aad (`runs/coverage`) |
| Protocol models pass and catch their planted bugs | met | `make model` on commit 0d897b0 (event buffer pipeline model redone) |
| Planted bugs caught by CI | met | 12 rows of `tests/mutants/table.csv`, all caught in the clean-clone CI run of commit c6c6b37 (rows 4, 9, 11 and 12 follow rewritten lines), and again by `tests/mutants/run` on commit 739ae7a |
| Units timed alone with a third of margin | met except one | `runs/ooc_units`: image A's role 124.7, 112.0 and 117.7 MHz of 107 (commit 94f507e); control 169.4, 176.7 and 178.3 of 167 (commit fecd9dc), event buffer 177.2, 178.9 and 170.3 of 167 (commit ab7b467), network unit 176.4, 180.8 and 172.2 of 167 (commit bcce6d8, its own script), the captures 199.5 to 209.0 of 187 and `sample_align` 111.2 to 115.9 of 107 and 208.8 to 234.3 of 187 (commits 1a787d7 and b45e52a); processing shell 124.4 and 114.5 of 107 (commit e365580); image B's pair 112.6, 124.4 and 111.8 of 107 (commit 40b7981), its whole role 107.7, 101.1 and 101.5 of 107 (commit d6dbab9, seeds 2 and 3 missed) |
| Shell and role regions disjoint, filled to 80% at most, every cell inside its region | open | disjoint and every cell inside its region in the committed reference and all eight locked builds (`r10` seed 3 and the `Ly` runs, RTL of commit 57833c9): 99,915 constrained cells in image A and 110,314 in image B, 0 outside, 0 tiles with both sides (`runs/image_a_locked`, `runs/image_b_pnr`); image B and the reserve need up to 89.3% of a role region (known issue 2, `region-e2` listed miss); image B placed in role regions shrunk by the reserve's share (heap placer, seed 3, RTL of commit 709b45a) |
| Locked build: shell placement applied, role fully placed, zero shell-site differences | met | on the committed placement (RTL of commit 57833c9) image A's and image B's locked builds routed on seeds 1 to 4 with no allow-fail option, and each compares with the reference and with the other image's build of the same seed at 0 differences over 46,445 shell cells (`runs/image_a_locked`, `runs/image_b_pnr`) |
| Image A meets 80, 125 and 140 MHz in the full device, hold too | met on the committed seed and one other | locked builds on the committed placement (RTL of commit 57833c9): seed 1 met processing 83.6, system 136.1, capture L 142.7, capture R 162.9 and receive 169.5 MHz, seed 2 met 84.8, 125.1, 149.5, 157.9 and 176.1 MHz, hold none; seeds 3 and 4 missed the system clock at 109.8 and 123.1 MHz (known issue 1, `runs/image_a_locked`) |
| Crossings within their bounds in the routed design | met in every locked build | all 56 rows of the crossing table pass in the eight locked builds of both images (RTL of commit 57833c9, `flow/check_crossings.py`); the reference build misses two reset paths into ADC R's clock monitor at 7.35 ns against 7.14 ns (known issue 1) |
| Image B placed and routed on the locked shell, every clock met; shell placement identical in both images | met | image B's locked builds (RTL of commit 57833c9) met every clock on seeds 1 to 4 (processing 82.0 to 86.0, system 126.7 to 143.4, capture L 144.0 to 166.9, capture R 142.4 to 166.7, receive 166.0 to 172.4 MHz), hold none; their shell sites equal image A's, 46,445 cells and 0 differences on each seed (`runs/image_b_pnr`) |

## Known issues

Every missed target, failing test and part not yet built, with its reason.

1. Image A misses its system clock on two of four locked seeds. On the committed placement
   (reference `r10` seed 3, RTL of commit 57833c9) seeds 1 and 2 meet every clock, and seeds 3
   and 4 reach 109.8 and 123.1 MHz on the transmit builder's state into the set and reset of
   its 400-bit header register, one net of 7 to 8 ns of routing (`runs/image_a_locked`). The
   reference build itself meets every clock but misses the crossing bound on two reset paths
   into ADC R's clock monitor (7.35 ns against 7.14 ns). Commits fecd9dc to bcce6d8 split the
   header's controls by byte group, buffer the parser's input, register the MDC divider's
   half-period end and the event buffer's close inputs, and take the reset off the clock
   monitor's dividers, so that crossing is gone (`runs/ooc_units`, "System-clock shell paths
   before the freeze"). These change the shell netlist, and the committed placement still
   names cells of the old one, so it must be taken again and both images rebuilt. No
   full-device build of these commits has run, and their full-device figures are not known.
2. Image B's role and the later change's reserve do not fit the role regions at 80% (review row
   E2). The role takes 35,889 packed LUT sites (commit 709b45a; one datapath and one hits block
   per pair of channels), and with the reserve it needs 84.4%, 89.3% and 84.4% of the left,
   right and middle role regions. The shell's regions are filled to 55 to 70%, the system box
   took two rows of the role middle so that the design routes (`runs/floorplan`), and the EBR
   rows that the captures' pre-trigger rings need keep the capture band from giving up rows.
   The floorplan carries a written waiver to 90%, which every build prints, and the
   `region-e2` check runs without it and fails, listed in `tests/known_misses.list`. Image B
   did place in role regions shrunk by the reserve's share (`--shrink-role`, 7 logic rows off
   each strip, heap placer, seed 3, 82.8%, 88.7% and 84.4% of the LUT sites) with every cell in
   its region; that placement was not routed (`runs/image_b_pnr`).
3. Router2 with its default weights diverged on most full builds of this design: eleven image A
   references of commit 50ba6ba and, after the system box grew, most runs still turned back up
   after a few dozen iterations (`runs/floorplan`). The flow uses the alternate weights, with
   which every run since has come down steadily, but the last few hundred overused wires take
   390 to 872 iterations and about 12 to 20 minutes of routing per build.
4. A locked build places in two stages: the whole image in its regions, then the role refined
   from those sites around the committed shell (`flow/pnr.py`). Without it nextpnr's static
   placer left the role 20 to 27% more wire and the builds did not converge. On the committed
   placement the first stage of image A's seeds 1 to 3 came from the reference runs of the same
   seed, which ran the same placement command; image A's seed 4 and all four image B seeds ran
   both stages through the flow.
5. Resolved. Out of context the event buffer reached 169.6, 158.9 and 169.5 MHz on seeds 1 to 3
   against 167 MHz (commit 09db3dd), seed 2 missing on the port's close terms. With the close
   taken from registers it reaches 177.2, 178.9 and 170.3 MHz (commit ab7b467, `runs/ooc_units`,
   "System-clock shell paths before the freeze").
6. ADC L has no lane with a known pattern in operation, so its lanes keep their trained taps.
   A drift of ADC L's lanes against its bit clock of more than half the narrowest eye would
   garble samples without a fault until the next training.
7. Image B's merge sends the hits of an older epoch at once, so their order around a sync-in
   depends on when each reaches the merge, and the role hands hits over later than the model.
   The benches compare the hits sent together after a sync-in or a capture fault as a set. In
   one run 6 of 1,031 hits left in another order than the model's.
8. Image B's settings are read live, so for about 8 samples after a write to a running channel
   its hits differ from the model. Writes to a disabled channel are exact.
9. Image B's hand-over limit of 96 samples after completion is derived, not tested. A capture
   fault that closes 16 hits on every channel at once needs about 128 samples to hand them all
   over. The merge uses 5 EBRs against the estimate of 4.
10. The ADC captures take 1,615 and 2,048 LUTs (commit 305138b) against the specification's
    estimate of 1,200 and image A's role about 1,400 per channel against 1,300. Image B packs in
    61,245 LUT sites, 47,552 flip-flops, 150 EBRs and 66 MULT18 (`make pack-b`, commit d6dbab9)
    against the estimate of about 51,000 LUTs, 124 EBRs and 96 MULT18. The estimates are not
    targets.
11. Poisson triggers at image A's full rate (7,630/s of full events, `r7`) leave 24 of 91
    refused as dead time with two event buffers per channel; no window is lost or corrupted.
12. `LEFT_ARRIVAL`, the arrival slot of ADC L's frames, depends on the board's PLL phase and is a
    build parameter; it is reported in `PROC_ALIGN` for bring-up.
13. The SDRAM and RGMII pin timing rests on budgets with assumed board and part figures
    (memory and network sections); nextpnr does not time the pads.
14. A crate-synchronous trigger-in edge that falls on the processing clock's sampling edge can be
    taken by either of two samples (top-level `r10`); the interface budget must keep trigger-in
    edges away from the crate clock edge.
15. `make release` has not been run on this tree. Its place-and-route runs were made one by one
    (`runs/image_a_locked`, `runs/image_b_pnr`), `ecppack` packed seed 1 of each image and line
    coverage ran on its own (`runs/coverage`, 91.6%, with the shell's own lines at 89.3%). The
    four-state run of image A (`x-check`, Icarus) is part of the CI set; image B has none. The
    netlist smoke test of both images runs in CI (`netlist-smoke`), and its planted-fault check in `make release`.
16. Image B's whole role reaches 107.7, 101.1 and 101.5 MHz out of context on seeds 1 to 3
    against 107 MHz (commit d6dbab9, `runs/ooc_units`, section Image B role). The worst paths of
    seeds 2 and 3 are a pair's completion and opening decisions in `pulse_hits`, with over 75% of
    their delay in routing, because the whole role spreads its pairs over much of the die. One
    pair alone met 107 MHz on seeds 1 to 3 on commit 40b7981 and was not timed again. Six rounds
    of changes took the role from 85.1, 93.4 and 98.7 MHz (commit c27900a) to these figures.
17. Image B's hits carry the low 13 bits of their time from the channel to the merge, which
    restores the rest. This holds while a hit reaches the merge within 8,192 samples of its time
    sample with at most one sync-in between, which the sync-in spacing of more than 2,176 samples
    and the hand-over limit give. The clearing of a hit's time fields for a crossing at the first
    sample after a start, now done in the merge, is not reached by any testbench.
