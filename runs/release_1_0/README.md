# Release 1.0: the frozen shell, its placement and the sign-off run

The shell took its last registered paths (commits fecd9dc to 60e7fdf), so its netlist changed
(digest `1795136f`) and the placement was taken once more. `make release` then ran once from a
clean clone of commit 18d4ac8 with an empty build folder. Every place-and-route run used
`flow/pnr.py` with router2's alternate weights and no allow-fail or allow-unconstrained option.
The machine carried other runs at the same time, so minutes are wall-clock figures.

## Reference builds

Four image A references of the frozen shell (`r12`, RTL of commit 60e7fdf, the command of
`make reference`) ran side by side. Seed 2 routed after 27 minutes, seeds 3 and 4 after 40, and
seed 1 was stopped with 51 overused wires at its 1,205th router iteration.

| Build | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Hold | Crossings | Membership |
|---|---|---|---|---|---|---|---|---|
| `r12` seed 2 | 100.1 | 146.9 | 145.0 | 160.6 | 168.5 | none | 56 pass | pass |
| `r12` seed 3 | 99.9 | 135.8 | 161.4 | 141.6 | 165.2 | none | 56 pass | pass |
| `r12` seed 4 | 94.6 | 139.9 | 153.1 | 153.4 | 187.3 | none | 56 pass | pass |

Seed 4 has the widest margin on its closest clock, so it is the reference (`REFERENCE_SEED` 4)
and `constraints/shell_placement.json` is its site dump (commit 1145423, 46,689 shell cells).
The file names its reference build, which `make release` prints. The two reset paths into ADC
R's clock monitor that the last reference missed are gone, because the monitor's dividers no
longer take a reset.

## The release run

    release sign-off of commit 18d4ac8f60546c8809f8f547445d402ebb2354f1
    PASS clean-tree: commit 18d4ac8f6054
    PASS placement-named: reference image a seed 4, commit 60e7fdf, 46689 shell cells
    PASS shell-netlist: image A 1795136f, image B 1795136f, placement 1795136f
    PASS long-a: 12.1 min, 3 passed, 0 failed
    PASS long-b: 6.8 min, 3 passed, 0 failed
    PASS coverage: 13.7 min, PASS line coverage: 4497 of 4895 lines, 91.9%, at least 90% required
    PASS netlist-smoke: 23.6 min, PASS netlist smoke caught the planted fault
    PASS x-check-a: 1.3 min, PASS x-check
    PASS x-check-b: 2.5 min, PASS x-check-b
    45 passed, 18 failed

The 18 failures are four builds. Image A's seeds 2 and 4 routed and missed one clock each, and
the run counts each twice (the build's exit and its timing row). Image B's seeds 2 and 3 never
left the first placement stage, and each of them fails its build, timing, membership, crossing,
bitstream and two site rows.

### Locked builds

| Build | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Hold | Crossings | Membership | Sites vs placement | vs other image |
|---|---|---|---|---|---|---|---|---|---|---|
| image A, seed 1 | 99.9 | 133.3 | 168.5 | 155.7 | 188.0 | none | 56 pass | pass | 0 | 0 |
| image A, seed 2 | 94.3 | 146.2 | 159.3 | **130.4** | 168.8 | none | 56 pass | pass | 0 | no image B build |
| image A, seed 3 | 109.4 | 135.2 | 159.3 | 146.3 | 185.5 | none | 56 pass | pass | 0 | no image B build |
| image A, seed 4 | **78.0** | 146.4 | 160.0 | 156.3 | 194.3 | none | 56 pass | pass | 0 | 0 |
| image B, seed 1 | 92.4 | 137.1 | 160.0 | 143.6 | 190.2 | none | 56 pass | pass | 0 | 0 |
| image B, seed 2 | stalled | | | | | | | | | |
| image B, seed 3 | stalled | | | | | | | | | |
| image B, seed 4 | 88.4 | 140.6 | 153.4 | 158.8 | 187.3 | none | 56 pass | pass | 0 | 0 |

Frequencies in MHz, targets in the header, misses in bold. "Sites" counts shell cells missing
or on another site, over 46,689 shell cells. Every built image had 0 cells outside their region
and 0 tiles with shell and role cells (100,159 constrained cells in image A, 114,019 in image B).
`ecppack --compress` packed all six routed builds (1,432,867 to 1,450,550 bytes for image A, 1,646,210 and 1,651,072 for image B). The tables come from `flow/release_tables.py`
on the run's build folders.

| Image | Logic cells | Flip-flops | EBR | MULT18 | Specification's estimate |
|---|---|---|---|---|---|
| A | 50,155 of 83,640 | 49,602 | 112 | 80 | 46,400 LUTs, 120 EBRs, 80 MULT18 |
| B | 62,086 of 83,640 | 50,806 | 153 | 64 | about 51,000 LUTs, 124 EBRs, 96 MULT18 |

The routed builds took 23 to 54 minutes in all, 17 to 46 of them in the second stage, and 492 to
1,571 router2 iterations.

### The misses

| Build | Clock | Path | Delay, logic (ns) |
|---|---|---|---|
| image A, seed 2 | capture R | ADC R's register read, the registered lane index into the read data (`decode_index` to `reg_rdata`), a shell path | 7.67, 1.48 |
| image A, seed 4 | processing | the role boundary's sample strobe into channel 14's strobe copy in image A's role, one net across the die | 12.82, 0.40 |
| image B, seeds 2 and 3 | | the first stage's static placer sat in `Strict legalising 62610 cells...` from 21:40 until we stopped it after 20 minutes | |

ADC R's register read was registered by index in the shell's last change (commit 50ec51d), and
it is the worst capture R path of every build but one, 6.3 to 7.7 ns. The read needs one more
register stage, which changes the shell. Image A's strobe copy is a role path that a two-level
copy tree would take apart. The static placer's legaliser loops without limit when a cluster
finds no free site in its region, and seeds 1 and 4 legalised at once. `flow/pnr.py` now
places such a first stage again with the heap placer after 35 minutes (commit d312816), which
the release run did not yet have.

Image B's seeds 2 and 3 were run again outside the release on the same netlist with
`--first-placer heap`. Both placed with every cell in its
region, but the heap placer's first stage left the placement at a wirelength of 532,880 and
547,814, against 463,689 and 466,602 for image B's seeds 1 and 4. At the 298th router
iteration seeds 1 and 4 had 251 and 135 overused wires, these runs about 2,500, and when this
record was written they were still routing with 2,255 and 2,125 overused wires at iterations
387 and 402. Their timing is not known. The heap fallback therefore gets a stalled seed placed,
but not routed in the time the others take.

The next limiting paths of the builds that met every clock:

| Clock | Path | Worst delay (ns) |
|---|---|---|
| processing | image A: the processing register block's read (`g_read`), the processing bridge's address into `u_proc.u_regs`; image B: a pair's `pulse_hits` opening and offer logic | 9.1 to 11.3 |
| system | the SDRAM controller's bank stage into its address stage, the event buffer's acknowledge into the sequencer | 6.8 to 7.5 |
| capture L | ADC L's register read and eye pick | 5.9 to 6.5 |
| capture R | ADC R's register read and eye pick | 6.3 to 7.0 |
| receive | the receive FIFO's write pointer and the MAC's overflow flag | 5.2 to 5.9 |

### Simulation sets

| Set | Result |
|---|---|
| image A `r1-long`, `r2-long`, `rate-a` | 3 of 3 pass. `rate-a`: 100 of 100 events bit-exact, none refused, SDRAM efficiency 94.42%, peak 1,997,336 bytes unacknowledged. `r2-long`: trigger-out 693.68 to 693.81 ns over 112 locks of 8 seeds |
| image B `r1-long`, `r2-long`, `rate-b` | 3 of 3 pass. `rate-b`: 21,270 hits bit-exact, none refused, 61.8 MB/s. `r2-long`: trigger-out 693.68 to 693.81 ns over 120 locks of 8 seeds |
| coverage (both CI sets) | 4,497 of 4,895 lines, 91.9% |
| netlist smoke | image A and image B pass on their joined netlists; the planted LUT fault is reported |
| four-state runs | image A and image B pass |

## The later change's reserve (review row E2)

Image B of the release netlist was placed on the committed shell placement in role strips
shrunk by seven logic rows each, the reserve's share (`flow/pnr.py --image b --seed 3
--placement constraints/shell_placement.json --shrink-role --role-fill 1.0 --first-placer heap`,
first stage with the heap placer, second with the static placer):

    TRIAL: role region role_left shrunk by 7 logic rows to [2, 2, 38, 62], reserve dropped
    TRIAL: role region role_right shrunk by 7 logic rows to [87, 2, 124, 62], reserve dropped
    MEMBERSHIP: 114019 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site

Image B then fills 87.8%, 86.9% and 86.4% of the left, right and middle role regions' LUT
sites, and the placement ended at a wirelength of 586,938 against 465,864 for the reference.
Router2 did not converge: after about 40 minutes it had 15,654 overused wires at its 72nd
iteration, where the routed builds of the full regions had a few thousand, and we stopped it.
So whether every clock meets with the reserve's rows taken out is not known. The placement
shows that the later change's logic has room by region count only.

## Not run

The clean-clone CI run is recorded in the README. The pin timing of the SDRAM and RGMII
interfaces is not timed by nextpnr. Image B's role out of context is in `runs/ooc_units`.

![image A, seed 1](placement_image_a.png)

![image B, seed 4](placement_image_b.png)

Colours: role orange, ADC captures red, sample alignment yellow, front ends dark blue, other
processing units light blue, system units green.
