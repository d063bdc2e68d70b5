# Image B: placement in the role regions, locked and unlocked builds

The builds here are on earlier shell netlists and placements. The frozen shell's reference
and its locked builds of both images are recorded in `runs/release_1_0`.

The committed placement's runs are the RTL of commit 57833c9 (shell netlist `0c11e073`); the
first placement's locked builds and the shrunk-region placement are the RTL of commit 709b45a
(shell netlist `9d12b514`, image B's role after its out-of-context timing work). The earlier
runs are the RTL of commit 40b7981 for the role (one datapath and one hits block per pair of
channels) joined to the shell netlist `11ad6116`, except where a run names commit 50ba6ba (the
roles' constant outputs in flops). Every run went through `flow/pnr.py`, with no allow-fail or
allow-unconstrained option.

## Locked builds on the committed placement

`make pnr-b SEED=1` to `4` on the committed shell placement (image A's reference of seed 3,
`runs/image_a_locked`) placed in two stages, the whole image first (10.8 to 12.7 minutes) and
then the role refined around the committed shell sites, and routed with router2's alternate
weights. Every seed applied 46,436 shell sites, kept every cell in its region and passed every
row of the crossing table:

    PLACEMENT: applied 46436 shell sites, 9 bound in packing, 0 committed sites without a cell
    MEMBERSHIP: 110314 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    PASS crossings: 1 dump(s), 56 table rows

| Seed | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Hold | Wirelength | Router2 iterations | Minutes |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 85.3 | 132.6 | 144.0 | 163.7 | 168.6 | none | 437,009 | 509 | 20.5 |
| 2 | 82.0 | 130.1 | 161.4 | 142.4 | 166.0 | none | 431,446 | 446 | 18.5 |
| 3 | 85.3 | 143.4 | 166.9 | 166.7 | 172.4 | none | 433,473 | 436 | 19.4 |
| 4 | 86.0 | 126.7 | 149.9 | 145.4 | 171.8 | none | 428,644 | 500 | 19.5 |

Frequencies in MHz, targets in the header; minutes are the second stage's. Every clock is met on
all four seeds, hold too. `ecppack --compress` packed seed 1's routed configuration into a
1,610,755-byte bitstream. `make pnr-b SEED=1`, run again on commit 778cf42, gave the same figures as the table's seed 1
(437,009 of wire, 509 router iterations). Utilization: 61,335 of 83,640 logic cells, 47,917 flip-flops, 150 EBRs
and 66 MULT18, against the specification's estimate of about 51,000 LUTs, 124 EBRs and 96 MULT18.

The shell sites of each seed compared with the reference and with image A's locked build of the
same seed (`make compare`), eight comparisons with the same result:

    compare: 46445 and 46445 shell cells, 0 only in the first, 0 only in the second, 0 on different sites

The processing clock's worst path on seeds 1, 3 and 4 is the shell's `u_align` launch quarter
into the launch position (about 5.1 ns logic, 6.6 ns routing), and on seed 2 the role's
registered write data to channel 4's settings (one net of 11.79 ns). No shaper is the worst
path, so every baseline and pole-zero loop has at least 0.30 ns of slack at 80 MHz on seed 2 and
0.78 to 0.87 ns on the others (review row R6); the slack of each loop was not extracted.

![placement of image B](placement_image_b.png)

Colours as in `runs/image_a_locked`; the picture is seed 1.

## Locked builds on the first placement (commit 709b45a)

`make pnr-b SEED=1` on the committed shell placement (the image A reference of seed 1, runs
`image_a_locked`) placed in two stages, the whole image first and then the role refined around
the committed shell sites, and routed with router2's alternate weights (first stage 427,074 of
wire, second 429,687 after 263 router iterations, 16.0 minutes for the second stage):

    PLACEMENT: applied 45999 shell sites, 9 bound in packing, 0 committed sites without a cell
    MEMBERSHIP: 109877 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    PASS crossings: 1 dump(s), 56 table rows

`make compare` of its shell sites against each of image A's four routed locked builds (seeds 1 to
4 of the same placement and commit) gave the same line four times:

    compare: 46008 and 46008 shell cells, 0 only in the first, 0 only in the second, 0 on different sites

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Critical path of the miss |
|---|---|---|---|---|
| `proc_clk` | 80 | 82.7 | 90.0 | met |
| `sys_clk` | 125 | **123.5** | 128.3 | the transmit builder's header count into its state, 1.84 ns logic and 6.26 ns routing |
| `capl_clk` | 140 | **136.3** | **129.7** | ADC L's frame slot write address, 0.94 to 1.40 ns logic and 6.31 to 6.40 ns routing |
| `capr_clk` | 140 | 141.0 | 154.6 | met |
| `rgmii_rxc` | 125 | 182.6 | 185.4 | met |

Seed 2 routed after 433 router iterations (20.6 minutes for the second stage), passed the same
membership and crossing checks, and compared with image A's seed 3 at 0 differences over 46,008
shell cells. Hold: none on either seed. The processing clock's worst path on seed 1 is the role's
register write data to channel 5 (one net of 11.69 ns), and on seed 2 a pair's hit offer into
its crossing memory (1.65 ns logic, 9.45 ns routing), neither of them a shaper, so every baseline
and pole-zero loop has at least 0.41 ns of slack at 80 MHz on seed 1 and 1.39 ns on seed 2
(review row R6); the slack of each loop was not extracted. Both missed paths are shell paths
that image A's locked builds miss too, and commits 8bb8e6b and 5f701c2 register them
(`runs/image_a_locked`). Utilization: 61,263 of 83,640 logic cells, 47,552 flip-flops, 150 EBRs
and 66 MULT18, against the specification's estimate of about 51,000 LUTs, 124 EBRs and 96 MULT18.

Their picture is not kept.

## Role regions

On the RTL of commit 709b45a the role packs in 35,889 LUT sites and 27,380 flip-flops
(61,263 logic cells, 150 EBRs and 66 MULT18 for the whole image). The region check of the locked
build measured it in the committed role boxes, with the hits blocks of pairs 4, 6 and 8 in the
middle box to balance the strips. The LUT demand is the larger of the build's count and the
floorplan's `image_b` figure (commit 40b7981), plus the reserve:

| Region | LUT sites | Image B | With reserve | Fill | Flip-flops | EBR | MULT18 with reserve |
|---|---|---|---|---|---|---|---|
| `role_left` | 18,648 | 13,702 | 15,732 | 84.4% | 11,368 (61%) | 32 of 32 | 32 of 48 |
| `role_right` | 19,152 | 15,054 | 17,095 | 89.3% | 11,935 (62%) | 32 of 32 | 32 of 48 |
| `role_middle` | 8,448 | 7,132 | 7,132 | 84.4% | 4,077 (48%) | 6 of 20 | 0 of 20 |

The 80% rule of review row E2 is not met. The floorplan waives it to 90% in writing, and the
`region-e2` check, which runs without the waiver, fails as a listed miss:

    REGION CHECK FAILED: role_left lut 15732 > 14918 (80% of 18648); role_right lut 17095 > 15321 (80% of 19152); role_middle lut 7132 > 6758 (80% of 8448)

The role middle gave two rows to the system box (`runs/floorplan`) and went from 76.8% to 84.4%.
Against the specification's estimates image B uses 61,263 logic cells (about 51,000 LUTs), 150
EBRs (124) and 66 MULT18 (96).

## Shrunk-region placement

`--shrink-role --role-fill 1.0` cuts seven logic rows (2,072 and 2,128 LUT sites) from the top
of each strip for the reserve and asks the placer to place image B in what is left. A first
version that cut columns took an EBR column that the pairs use and failed the check
(`role_left ebr 32 > 30`).

On the RTL of commit 709b45a, `flow/pnr.py --image b --seed 3 --placer heap --heap-timeout 0
--shrink-role --role-fill 1.0 --place-only` placed image B at 82.8%, 88.7% and 84.4% of the
three role boxes' LUT sites in 17.3 minutes (wirelength 533,139), and every cell sat in its
region:

    TRIAL: role region role_left shrunk by 7 logic rows to [2, 2, 38, 62], reserve dropped
    TRIAL: role region role_right shrunk by 7 logic rows to [87, 2, 124, 62], reserve dropped
    MEMBERSHIP: 109877 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site

So image B places in the shrunk regions. It was not routed. The first attempt, on the static
placer and the RTL of commit 40b7981 with the earlier system box, was still spreading after about
two and a half hours, its logic overlap near 28% (it legalises below 10%), and was stopped.

## First locked builds

The first locked builds (`make pnr-b SEED=1` and `SEED=4`) applied all 45,990 shell sites, the
2,146 renamed carry cells through their net keys (commit c6c6b37), placed the role, and stopped
in the router:

    ERROR: Failed to route arc 642.0 of net '$PACKER_GND_NET', from X65/Y59/F0_SLICE to X60/Y59/DI2_SLICE.

The packer had put its ground driver beside a different shell flop than in image A, because the
roles' constant outputs left 26 shell flops loading a constant in one image only, and image A's
placement had filled both LUTs of the slice that image B needed. Commit 50ba6ba moved those
outputs into flops; both images then pair the drivers with the same flops, but the committed
placement had to be taken again for it. The placement taken after it stopped image B's locked
build on one more flop that the packer fed otherwise in each image, which commit b765557 removed
(`doc/verification_flow.rst`, the shell-packing check).

## Unlocked build

Image B on the RTL of commit 50ba6ba was placed and routed once without the shell placement, in
the committed regions with the 90% waiver (`flow/pnr.py --image b --seed 3`, no `--placement`,
run `b_free`). It routed in 32.0 minutes:

    MEMBERSHIP: 109072 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    b_free_s3: hold: none

| Clock | Target (MHz) | `b_free`, seed 3 (MHz) | Critical path |
|---|---|---|---|
| `proc_clk` | 80 | 86.2 | met; the shell's `u_align.launch_quarter` through the vernier's multiplier, 5.05 ns logic and 6.55 ns routing |
| `sys_clk` | 125 | 133.6 | met |
| `capl_clk` | 140 | 128.1 | ADC L's frame slot count into the slot RAM's write address, 1.40 ns logic and 6.41 ns routing |
| `capr_clk` | 140 | 117.7 | ADC R's `u_capture_r.select_now`, 0.94 ns logic and 7.56 ns routing |
| `rgmii_rxc` | 125 | 154.0 | met |

The processing clock's worst path is in the shell, so every shaper and baseline loop of the role
has at least 0.90 ns of slack at 80 MHz (review row R6). The slack of each loop was not
extracted. All 56 crossings of image B's table pass `flow/check_crossings.py`. Utilization:
61,306 of 83,640 LUT sites, 46,704 flip-flops, 150 EBRs and 66 MULT18, against the
specification's estimate of about 51,000 LUTs, 124 EBRs and 96 MULT18.

Its picture is not kept. Seed 4 of the same run finished too, but its figures were
lost with the build folder before they were read. This build does not apply the shell placement,
so it says nothing about the shell's sites in both images.

## First placement stage: LUT RAM without a read flop

Image B's first placement stage (the whole image in its regions, static placer) sat in the
strict legaliser on seeds 2 and 4 of release 1.1 and on seeds 2 and 3 of release 1.0 (README
known issue 1). We built image B from commit 133669f, whose role and shell netlists are those of
release 1.1 (shell `ad4387de`), and ran the first stage alone with the command of `flow/pnr.py`
(static placer, `--place-only`, no shell placement) on seeds 1 to 8. Seeds 2, 4 and 6 stalled.
The others left the strict legaliser within 15 s and finished the stage in 12.4 to 14.4 minutes.

To see what a stalled placer holds, we attached gdb to it and ran a short Python script in
nextpnr's own interpreter (`PyRun_SimpleString`), which wrote every cell and its site. Repeated
reads gave the same state, so nothing was moving:

    seed 2: 69449 of 114474 cells placed, 45025 without a site
    seed 4: 69407 of 114474 cells placed, 45067 without a site

Every carry chain, every LUT and flip-flop pair and every LUT RAM (DPR16X4) that feeds a flop
straight from its read port was placed, and no single LUT or flip-flop yet. Of the clustered
cells only LUT RAMs of the role middle whose read data goes into logic were left, all of them in
the hits block of pair 6 (`run_memory` first, then `mark_memory`, `event_memory` and
`crossing_memory` of its channel 1). The role middle holds 314 LUT RAMs in its 1,056 logic tiles,
and 116 of them have no read flop (`run_memory`, `mark_memory`, `crossing_memory`, one word of
`event_memory`, and the registers' `hit_recent` and `pileup_recent`). A LUT RAM takes slices A and
B of a tile for its RAM and slice C for its write port. At each stall no tile of the middle had
those three slices free:

| Seed | Middle tiles with a LUT RAM | Middle tiles with a carry chain or a LUT and flip-flop pair in slices A to C | Free middle tiles | LUT RAMs left |
|---|---|---|---|---|
| 2 | 306 | 750 | 0 | 8 |
| 4 | 300 | 756 | 0 | 14 |
| 6 | 290 | 766 | 0 | 24 |

The strips still had 220 to 280 empty logic tiles each, so only the middle runs out. The overlap
at the step was 18.7 to 19.3% of the logic cells on the seeds that stalled and on those that did
not, so it does not tell them apart.

The order is what makes this fail. As we read nextpnr's static placer, its strict legaliser takes
clusters largest first, counting a cluster's parts by tile offset and cell group. A LUT RAM with
a read flop counts two, like a LUT and flip-flop pair, and at every stall all 198 of those in the
middle had been placed. One without a read flop counts one, like a single cell, and so comes
after every pair. A cluster can only displace single cells, never another cluster, and the search
for one cluster's site has no limit. In the middle, at 86.4% of its LUT sites, the pairs reach
every tile before the last of the 116 LUT RAMs, and the run then searches for ever. Whether a few
tiles stay free depends on the seed, which is why the stall repeats on the same seeds.

Three changes confirmed it, each on a copy of the inputs that was not committed. Binding the
middle's 116 LUT RAMs without a read flop to their sites of seed 1's placement before the placer
ran let seeds 2 and 4 legalise (the annealer then stopped on an assertion, because that script
left the two write-port LUTs of each RAM unbound). A netlist with a flop after every used read bit
of the role's 296 LUT RAMs without one (1,088 flops, all paired by the packer, 24,949 pairs
against 23,861) legalised on all eight seeds. That netlist has a different function and only
shows the placement. Moving pair 8's shared hits block from the middle to the right strip also
legalised seeds 1 to 4, but the right strip then needs 17,268 LUT sites with the reserve against
17,236 at the waiver, so it ran with the trial fill limit of 91%.

| Seed | Commit 133669f | Read flops added | Pair 8's shared hits block in the right strip | Crossing memories of five dividers in the strips | Heap placer |
|---|---|---|---|---|---|
| 1 | 445,885 | 473,964 | 476,182 | 478,365 | 572,324 |
| 2 | stalled, 8 LUT RAMs left | 484,192 | 487,288 | 472,341 | 574,906 |
| 3 | 462,741 | 472,606 | 460,800 | 478,944 | 568,610 |
| 4 | stalled, 14 left | 473,552 | 464,707 | 462,540 | 572,495 |
| 5 | 442,751 | 476,718 | not run | not run | not run |
| 6 | stalled, 24 left | 456,350 | not run | not run | not run |
| 7 | 450,132 | 451,340 | not run | not run | not run |
| 8 | 441,608 | 453,113 | not run | not run | not run |

Figures are the first stage's wirelength after the annealer, every cell in its region. Seeds 1 to
4 of commit 133669f ran with nextpnr's default thread count, every other run with one thread, and
the stages that finished took 12.4 to 20.6 minutes. The crossing memories are those of the
dividers of channels 6.0 and 6.1 (to the left strip) and 8.0, 8.1 and 10.1 (to the right strip).
That keeps both strips within the waiver (89.8% and 89.2% with the reserve) but puts each RAM on
the far side of a region border from its divider. The heap placer never stalls, but its
placements carry 23 to 30% more wire than the static placer's.

### Fix

The fix we propose is in the RTL, so it is not made here. Every LUT RAM of the role should read
into a flop with no logic in between, so that the packer puts the flop in the RAM's slice. In
`pulse_hits` that is `run_memory`, `mark_memory`, `crossing_memory` and `event_memory`, in
`pulse_regs` `hit_recent` and `pileup_recent`. Each then reads its address a cycle earlier or
gives its user a cycle more, and the reference model and the hand-over limit have to follow
wherever that moves a hit. It costs flip-flops only, of which the role regions use 61 to 68%, and
the study netlist removes the stall on all eight seeds. The charge integration's slot stores need
the same rule, because they will be LUT RAM in the strips, which come near 90% once the reserve
is used.

We did not change the floorplan. Relief for the middle has to come from the strips, whose margin
under the waiver (229 and 434 LUT sites) the charge integration needs, and the moves above either
break the waiver or part RAMs from their logic. The heap placer's wire is too costly for the
first stage. Until the RTL change lands, `flow/pnr.py` keeps its restart from another seed.

### Not checked

No variant ran its second stage or was routed, so their timing is not known. The RTL change was
not written or simulated. The strips were not placed with the charge integration's logic. The
restart threshold of 8 minutes in `flow/pnr.py` was left as it is, although every legalisation
that finished here left the step within 15 s.
