# Release 2.0: image B with charge integration on the frozen shell

Release 2.0 adds short- and long-gate charge integration to image B's role (the pulse processor
section, Charges) and was to close image B again on the shell of release 1.1, whose netlist
(digest `ad4387de`) and committed placement did not change. Image A is rebuilt from unchanged
sources. `make release` ran three times from clean clones with empty build folders. None of them
placed image B, so release 2.0 is not closed: image B with the charges does not place in its role
regions with either of nextpnr's placers, and the cause is the strips' flip-flop density.

## What image B needs

The region check of commit 750cb79 (the RTL of all three runs) counts image B's role at 16,573,
16,894 and 6,901 LUT sites in the left, right and middle role regions (88.9%, 88.2% and 81.7%),
within the floorplan's written 90% waiver, and at 15,117, 14,666 and 5,528 flip-flops (81.1%,
76.6% and 65.4%). Before the change the strips held 67.8% and 63.9% of their flip-flop sites.
The check also counts the logic tiles that each region's flip-flops need at least, given their
clock and reset nets: 83.4% of the left strip's tiles (1,944 of 2,331).

| Role region | LUT sites, release 1.1 | LUT sites, charges | Flip-flops, release 1.1 | Flip-flops, charges | MULT18 | EBR |
|---|---|---|---|---|---|---|
| `role_left` | 14,554 (78.0%) | 16,573 (88.9%) | 12,638 (67.8%) | 15,117 (81.1%) | 24 to 40 | 32 |
| `role_right` | 14,802 (77.3%) | 16,894 (88.2%) | 12,239 (63.9%) | 14,666 (76.6%) | 24 to 40 | 32 |
| `role_middle` | 7,297 (86.4%) | 6,901 (81.7%) | 5,132 (60.7%) | 5,528 (65.4%) | 0 | 9 to 15 |

Packed with the shell, image B takes 65,875 logic cells, 56,272 flip-flops, 159 EBRs and 96 MULT18
(heap first stage of the third run), against 62,160, 50,970, 153 and 64 in release 1.1 and the
specification's estimate of about 51,100 LUTs, 124 EBRs and 96 MULT18.

## Two runs that did not get image B placed

The first `make release`, from a clean clone of commit 750cb79, passed its synthesis, shell digest,
four-state, long, coverage and netlist smoke rows, and image A seeds 1 and 3 met every clock with
the same figures as in release 1.1 (processing 106.2 and 102.4 MHz). Image B's four first stages,
on the static placer, never reached legalisation. The static placer legalises once its logic
overlap falls below 10%; in release 1.1 image B got there after 631 spreading iterations, at 19%
LUT and 9% flip-flop overlap as the log prints them. With the charge integration the strips hold
81% of their flip-flop sites (68% before), and after about 5,000 iterations and 40 minutes every
seed still printed the same figures as at iteration 1,500:

    seed 1: Info: overlap: COMB=26.4%, FF=18.3%, RAM=0.0%, MUL=0.0%
    seed 2: Info: overlap: COMB=27.0%, FF=18.5%, RAM=0.0%, MUL=0.0%
    seed 3: Info: overlap: COMB=26.3%, FF=18.6%, RAM=0.0%, MUL=0.0%
    seed 4: Info: overlap: COMB=26.7%, FF=18.7%, RAM=0.0%, MUL=0.0%

A trial of the same RTL before its last area savings (93% LUT fill, run with the role fill limit
raised) had shown the same flat overlap. We stopped the four stages and the run (its image A
seeds 2 and 4 with it), and image B now places with the heap placer (commit 9294b48). The second
run, from a clean clone of that commit, stopped at once on every image B seed:

    ERROR: Unable to find legal placement for cell 'u_role.g_channel[2].u_channel.accumulator_TRELLIS_FF_Q_3'
    of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.

The heap placer's attempt budget is the flow's `--heap-timeout`, and without a budget the heap
placer had placed image B at 88.7% of a shrunk strip before (`runs/image_b_pnr`). Image B's heap
placer now has no budget (commit 091e1c5), and the third run below is the release.

## The third run

`make release` from a clean clone of commit 091e1c5. Image B's four first stages, now on the heap
placer without an attempt budget, printed `Running main analytical placer.` and no iteration
after it for 19 minutes, where the same placer's first iteration on release 1.1's image B took
46 s (`runs/image_b_pnr`). The heap placer legalises inside every iteration, and without a budget
it keeps searching for a cell that has no legal site, so we stopped the four builds and let the
run finish its other rows. Image B's place-and-route rows therefore fail, and so do its timing,
crossing, membership, bitstream and shell-site rows, which need a routed image B.

The run's summary ended `35 passed, 28 failed` in 56 minutes. Every failed row is image B's: the
four place-and-route rows and the 24 timing, membership, crossing, bitstream and shell-site rows
that read a routed image B.

    PASS shell-netlist: 0.0 min, SHELL DIGEST PASSED: shell ad4387de, the placement's, in image_a.json, image_b.json, shell.json
    PASS x-check-a: 3.4 min, PASS x-check
    PASS x-check-b: 6.2 min, PASS x-check-b
    PASS long-b: 10.4 min, 3 passed, 0 failed
    PASS long-a: 15.2 min, 3 passed, 0 failed
    PASS coverage: 17.8 min, PASS line coverage: 4668 of 5056 lines, 92.3%, at least 90% required
    PASS netlist-smoke: 30.6 min, PASS netlist smoke caught the planted fault
    FAIL pnr-b-seed1: 19.1 min, first stage unread: ..., exit -15: REGION CHECK PASSED
    PASS pnr-a-seed4: 50.2 min, first stage static seed 4, 1,487 router2 iterations, Fmax proc_clk 100.6, ...
    35 passed, 28 failed

The place-and-route and bitstream rows now give what they measured (minutes, first-stage placer
and seed, router iterations, Fmax per clock, bitstream bytes) instead of `}` and `no output`.

Image A, rebuilt from unchanged sources, met every clock on all four seeds with no hold
violation, all 56 crossing rows, membership and bitstreams, and 0 shell-site differences against
the placement over 46,927 cells. Its figures equal release 1.1's build for build, since its
netlist and the placement are the same:

| Image A | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Router iterations | Minutes | Bitstream bytes |
|---|---|---|---|---|---|---|---|---|
| seed 1 | 106.2 | 144.5 | 164.8 | 159.6 | 187.8 | 438 | 32.4 | 1,435,305 |
| seed 2 | 103.6 | 129.9 | 158.9 | 166.3 | 172.3 | 1,080 | 44.7 | 1,439,378 |
| seed 3 | 102.4 | 132.6 | 162.3 | 166.4 | 162.6 | 768 | 38.4 | 1,439,841 |
| seed 4 | 100.6 | 145.6 | 152.2 | 149.4 | 164.3 | 1,487 | 50.2 | 1,440,214 |

`placement_image_a.png` is image A seed 1 of this run. No picture of image B exists, because no
image B build placed.

The clean-clone `make test` of commit 091e1c5, with an empty HOME and build folder, ended
`50 passed, 0 failed` in 22 minutes, with `region-e2` as its listed miss (image B at 88.9%,
88.2% and 81.7% against 80%).

## What was not run

- No image B with the charges was placed, routed, timed or packed into a bitstream, so the
  charge integration's full-device timing and the shell-site comparison between the images are
  not shown.
- The top-level `gates-long` case is in the image B long set of `tb/top_b/run` but not in the
  release's long set, which runs `r1-long`, `r2-long` and `rate-b`.
- Reducing the role's flip-flops, the likely fix, was not tried.
