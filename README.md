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
| `make reference` | region-constrained build of image A (seed `REFERENCE_SEED`, 3 by default) whose shell placement the others apply |
| `make placement` | writes `constraints/shell_placement.json` from the reference build |
| `make pnr-a SEED=n`, `make pnr-b SEED=n` | full place and route of one image on one seed, shell placement applied |
| `make compare FIRST=x SECOND=y` | shell sites of two builds under `build/pnr` |
| `make model` | Murphi models with their planted bugs |
| `make release` | every full-size run: both images on four seeds, placement comparison, crossing bounds, coverage and bitstreams |

Every flow stage is keyed on the digest of its inputs, so a stage runs again only when a source,
script or setting it reads has changed.

## Status

Every figure names the commit and the run it comes from; the runs are recorded under `runs/`.
Simulation figures come from the testbenches listed in `doc/test_plan.rst` and the unit tests.

| Target | State | Figure and source |
|---|---|---|
| Every port has its pin and I/O standard; exactly the board's 20 ADC input pairs | met | `constraints` check, commit 642332f |
| Both ADCs, all 16 lanes, paired on one sample index after every power-up and relock | met in simulation | unit-capture and top-level `r1`, commit 55f6cfd; `r1-long` (16 seeds, three locks each), commit a734dcd |
| Trigger-out latency one value, the same in both images | met in simulation | 693.69 to 693.81 ns from ADC L's sampling instant in both images: image A over 104 locks, image B over 112 (`r2-long` of each, commit a734dcd) |
| Slips of 1, 2, 4 and 6 bit-clock cycles, a 7 ns dropout and drift past the delay line's end flagged and retrained (E1) | met in simulation | unit-capture slip sweep (40 losses, 0 disturbed samples taken as good); top-level `slip-*` and `dropout-7ns` (commit 55f6cfd) and `drift-r` (commit a734dcd) |
| Image A from the ADC pins to UDP packets, bit-exact against the reference model | met in simulation | top-level CI set, 24 cases pass, commit 55f6cfd |
| Image B from the ADC pins to UDP packets, hit lists bit-exact and in merge order on all 16 channels | met in simulation | role unit bench 9 of 9 and top-level CI set 7 of 7, commit 817d502 |
| Clock loss: affected events flagged, buffered events kept, retrain without reconfiguration | met in simulation | image A `r4`, `dropout`; image B `r4` |
| Host-requested processing reset drains or flags what it cuts | met in simulation | top-level `host-reset`, commit 1ceef8d; event buffer unit test for the truncated close |
| Image A at full rate: 100 full events at 7,566/s, host at 100 MB/s, no trigger refused | met in simulation | `rate-a`: 100 of 100 bit-exact, SDRAM efficiency 94.6%, peak 1,999,336 bytes, commit 52e500a (`runs/image_a_rate`) |
| Image B at full rate: 250,000 counts/s on 16 channels, 64 MB/s | met in simulation | `rate-b`: 21,269 hits bit-exact, none refused, 61.7 MB/s, commits 52e500a and 817d502 (`runs/image_b_rate`) |
| SDRAM efficiency of at least 85% under image A's mix | met in simulation | 98.0% in `tb/unit/sdram`; 94.6% in `rate-a` |
| Protocol models pass and catch their planted bugs | met | `make model` on commit 0d897b0 (event buffer pipeline model redone) |
| Planted bugs caught by CI | met | 12 rows of `tests/mutants/table.csv`, all caught, commit 52e500a |
| Units timed alone with a third of margin | met except one | `runs/ooc_units`: image A's role 124.7, 112.0 and 117.7 MHz of 107 (commit 94f507e); control 178.8, 175.3 and 174.7 of 167, event buffer 182.0, 159.7 and 177.2 of 167 (commit 8138374, seed 2 misses) |
| Shell and role regions disjoint, filled to 80% at most, every cell inside its region | met for image A | region and membership checks in CI; references and locked builds of image A (RTL of commit 5283a95, `runs/image_a_locked`): 99,144 constrained cells, 0 outside, 0 tiles with both sides |
| Locked build: shell placement applied, role fully placed, zero shell-site differences | met | locked build of image A, seed 1, routed: 45,678 shell cells, 0 differences, hold none, 57 crossings within bounds (RTL of commit 5283a95, `runs/image_a_locked`); seeds 2 to 4 not routed, see known issue 4 |
| Image A meets 80, 125 and 140 MHz in the full device, hold too | open | committed reference (seed 3): processing 85.7, system 125.1, receive 130.3 MHz met, capture L 116.9 and R 108.6 MHz missed, hold none (RTL of commit 5283a95, `runs/image_a_locked`); see known issue 1 |
| Crossings within their bounds in the routed design | met for image A's references | 57 listed crossings, largest Gray skew 0.99 ns (`runs/image_a_locked`); image B not routed |
| Image B placed and routed; shell placement identical in both images | open | see known issue 2 |

## Known issues

Every missed target, failing test and part not yet built, with its reason.

1. Image A does not meet its capture clocks in the full device. The committed reference
   (`make reference`, seed 3, RTL of commit 5283a95) routed with no allow-fail option and met
   the processing (85.7 MHz), system (125.1 MHz) and receive (130.3 MHz) clocks and hold, but
   reached 116.9 and 108.6 MHz against 140 MHz on the capture clocks. Both paths run through the
   capture half of the capture's register bridge, whose cells the floorplan gives to the system
   region, 40 to 50 rows from the capture. The next layout gives each bridge's capture half to
   its capture box; it changes the shell placement, so the placement must be taken again
   (`runs/image_a_locked`, "References").
2. Image B fits the device but not its role regions. Each pair of channels shares one
   datapath (commit d477a50) and the delay lines and counters moved out of logic (commit
   e5af16f), so image B packs in 65,522 of 83,640 logic sites (`pack-b`, 142 EBRs, 66 MULT18).
   Its role takes 39,877 packed LUT sites: 4,521 per pair of channels with their hit handling,
   2,501 for the merge and 999 for the register block. A role strip holds four pairs within 80%
   of its 18,648 LUT sites only after the later change's reserve of 2,000, which leaves about
   12,900 sites against the 18,084 that four pairs need, and the pairs' flip-flops (14,928) reach
   the strip's 80% limit before the settings are counted. Image B has therefore not been placed
   or routed on the locked shell, the shrunk-region placement of review row E2 has not been made,
   and the shell placement has not been compared between the images. Out of context one pair
   reaches 110.6, 109.9 and 110.6 MHz on seeds 1 to 3 and the merge 129.4, 114.3 and 132.2 MHz,
   but the whole role reaches 93.9 MHz on seed 1 against 107 MHz, its worst path a pair's input
   register through the threshold compare.
3. The role regions are sized from image B's estimate times image A's measured overrun (1.07),
   as review row E2 allows until image B is measured. Image B is now measured (known issue 2)
   and does not fit them, so the regions, and with them the shell placement, will have to be
   drawn again once image B's role is smaller or the shell's regions are packed tighter.
4. Image A's four-seed record is not complete. On the committed placement the locked build of
   seed 1 (`make pnr-a SEED=1`) routed with 0 shell-site differences over 45,678 shell cells,
   hold none and every crossing within its bound, at 68.5, 117.5, 113.1 and 112.1 MHz
   (processing, system, capture L and R) and 131.8 MHz receive. Its processing and system paths
   are shell paths (the processing register read and the Ethernet receive parser) that the
   reference meets only through its routing, which the locked placement does not fix, so they
   need registers. Seeds 2 to 4 had 8,000 to 10,000 overused wires after 8 to 14 iterations and
   were stopped when this tree was landed (`runs/image_a_locked`).
5. Out of context the event buffer reaches 182.0, 159.7 and 177.2 MHz on seeds 1 to 3 against
   167 MHz (commit 8138374). Seed 2's path is five LUTs deep with 5.0 ns of its 6.3 ns in
   routing, and its names do not survive synthesis, so it has not been traced to its source.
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
    estimate of 1,200, image A's role about 1,400 per channel against 1,300, and image B's role
    the figures of known issue 2. The estimates are not targets.
11. Poisson triggers at image A's full rate (7,630/s of full events, `r7`) leave 24 of 91
    refused as dead time with two event buffers per channel; no window is lost or corrupted.
12. `LEFT_ARRIVAL`, the arrival slot of ADC L's frames, depends on the board's PLL phase and is a
    build parameter; it is reported in `PROC_ALIGN` for bring-up.
13. The SDRAM and RGMII pin timing rests on budgets with assumed board and part figures
    (memory and network sections); nextpnr does not time the pads.
14. A crate-synchronous trigger-in edge that falls on the processing clock's sampling edge can be
    taken by either of two samples (top-level `r10`); the interface budget must keep trigger-in
    edges away from the crate clock edge.
15. The release items other than place and route (line coverage, the netlist smoke test and
    bitstreams of both images) have not been run on this tree.
