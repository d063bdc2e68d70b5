# Image B: placement in the role regions, locked and unlocked builds

Image B here is the RTL of commit 40b7981 for the role (one datapath and one hits block per pair
of channels) joined to the shell netlist `11ad6116`, except where a run names commit 50ba6ba
(the roles' constant outputs in flops). Every run used the static placer and router2 through
`flow/pnr.py`, with no allow-fail or allow-unconstrained option.

## Role regions

The role packs in 35,910 LUT sites and 26,516 flip-flops (`make pack-b`: 61,588 of 83,640 LUT
sites, 150 EBRs, 66 MULT18 for the whole image). The floorplan's region check measured it in the
committed role boxes, with the hits blocks of pairs 4, 6 and 8 in the middle box to balance the
strips:

| Region | LUT sites | Image B | With reserve | Fill | Flip-flops | EBR | MULT18 with reserve |
|---|---|---|---|---|---|---|---|
| `role_left` | 18,648 | 13,732 | 15,732 | 84.4% | 11,018 (59%) | 32 of 32 | 32 of 48 |
| `role_right` | 19,152 | 15,095 | 17,095 | 89.3% | 11,582 (60%) | 32 of 32 | 32 of 48 |
| `role_middle` | 9,216 | 7,081 | 7,081 | 76.8% | 3,916 (42%) | 6 of 20 | 0 of 20 |

The 80% rule of review row E2 is not met. The floorplan waives it to 90% in writing, and the
`region-e2` check, which runs without the waiver, fails as a listed miss:

    REGION CHECK FAILED: role_left lut 15732 > 14918 (80% of 18648); role_right lut 17095 > 15321 (80% of 19152)

Against the specification's estimates image B uses 61,588 LUT sites (about 51,000), 150 EBRs
(124) and 66 MULT18 (96).

## Shrunk-region placement

`flow/pnr.py --image b --seed 3 --shrink-role --role-fill 1.0 --no-route` cut seven logic rows
(2,072 and 2,128 LUT sites) from the top of each strip for the reserve and asked the placer to
place image B in what was left, at 82.8%, 88.7% and 76.8% of the three boxes. A first version
that cut columns took an EBR column that the pairs use and failed the check
(`role_left ebr 32 > 30`). The
placer was still spreading after about two and a half hours, with its logic overlap near 28%
(it legalises below 10%), and was stopped, so whether image B places in the shrunk regions is
not known.

## Locked builds

The first locked builds (`make pnr-b SEED=1` and `SEED=4`) applied all 45,990 shell sites, the
2,146 renamed carry cells through their net keys (commit c6c6b37), placed the role, and stopped
in the router:

    ERROR: Failed to route arc 642.0 of net '$PACKER_GND_NET', from X65/Y59/F0_SLICE to X60/Y59/DI2_SLICE.

The packer had put its ground driver beside a different shell flop than in image A, because the
roles' constant outputs left 26 shell flops loading a constant in one image only, and image A's
placement had filled both LUTs of the slice that image B needed. Commit 50ba6ba moved those
outputs into flops; both images then pair the drivers with the same flops, but the committed
placement must be taken again for it (README known issue 3), so no locked build of image B has
routed and the shell sites of the two images have not been compared.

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

![placement of image B](placement_image_b.png)

Colours as in `runs/image_a_locked`. Seed 4 of the same run finished too, but its figures were
lost with the build folder before they were read. This build does not apply the shell placement,
so it says nothing about the shell's sites in both images.
