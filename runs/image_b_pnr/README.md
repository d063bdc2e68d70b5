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
