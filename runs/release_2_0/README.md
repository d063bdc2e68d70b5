# Release 2.0: image B with charge integration on the frozen shell

Release 2.0 adds short- and long-gate charge integration to image B's role (the pulse processor
section, Charges) and was to close image B again on the shell of release 1.1, whose netlist
(digest `ad4387de`) and committed placement did not change. Image A is rebuilt from unchanged
sources. `make release` ran from clean clones with empty build folders five times. The first
three did not place image B. The fourth was cut off when the build machine stopped. The fifth,
of commit fa300c9, is the run of record and ended `47 passed, 16 failed`. Image A met every
clock on all four seeds with release 1.1's figures, and image B placed on all four seeds with
every cell in its region and every shell cell on its committed site, but did not route. Release
2.0 is therefore not closed, and the cause we see is the routing demand of role strips filled to
85% of their LUT sites.

## What image B needs

The region check of commit 750cb79 (the RTL of the first three runs) counts image B's role at
16,573, 16,894 and 6,901 LUT sites in the left, right and middle role regions (88.9%, 88.2% and 81.7%),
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
placer now has no budget (commit 091e1c5), which the third run below used.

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

The clean-clone `make test` of commit 091e1c5, with an empty HOME and build folder, ended
`50 passed, 0 failed` in 22 minutes, with `region-e2` as its listed miss (image B at 88.9%,
88.2% and 81.7% against 80%).

## Products in the multipliers

The three runs above put the failure on the strips' flip-flops. The largest group of flip-flops
next to the multiplier rows held products: each pair's ten MULT18X18D fed fabric flip-flops that
only registered their outputs, and three of those products were registered once more before use.
The role now instantiates its multipliers through `pulse_multiply`, which uses the multiplier's
output register and, where the datapath held a product for a second stage, its pipeline
register. Every stage keeps its cycle. The unit bench (23 cases), the top-level CI set, the
four-state run and the netlist smoke case pass on it, with the primitive's model extended to its
registers and tested alone (`unit-multiply`, with eight planted faults in `unit-multiply-planted`).

A first version also took the operand registers into the multipliers where both operands fed
only the multiplier (commit ea28ffd). It saved 920 more flip-flops, but the role alone fell from
98.5, 100.2 and 104.2 MHz to 97.0, 92.5 and 96.8, because the logic before those registers (the
energy's 33-bit height subtraction and limit, the second difference out of the gap line's EBR)
now ran straight into the multiplier row:

    routing  1.48  10.27 Net g_channel[14].u_channel.height_13[15] (50,63) -> (50,58)
    setup    0.04  10.31 Source g_channel[14].u_channel.u_energy_product.u_multiplier.A15
    2.36 ns logic, 7.96 ns routing

The operand registers are back in the fabric (commit 6e0defd), and the role alone reaches 101.1,
100.1 and 101.0 MHz on seeds 1 to 3.

| Role region | Flip-flops, release 1.1 | Charges, commit 750cb79 | Products in multipliers, commit 6e0defd | Operands too, commit ea28ffd |
|---|---|---|---|---|
| `role_left` | 12,638 (67.8%) | 15,117 (81.1%) | 13,943 (74.8%) | 13,470 (72.2%) |
| `role_right` | 12,239 (63.9%) | 14,666 (76.6%) | 13,499 (70.5%) | 13,025 (68.0%) |
| `role_middle` | 5,132 (60.7%) | 5,528 (65.4%) | 5,517 (65.3%) | 5,544 (65.6%) |

The LUT sites did not change (16,541, 16,820 and 6,971 on commit 6e0defd, 88.7%, 87.8% and
82.5%).

## Placement now legal, routing does not converge

Two static first stages of an intermediate netlist (32,551 role flip-flops, commit a1f7791)
brought the flip-flop overlap from 18% to about 10% but no lower: seed 1 stayed at 10.0 to 11.2%
and seed 2 at 8.9 to 9.7% for 2,900 iterations without legalising. Release 1.1's image B
legalised with the overlap near 7%. The same placer around the locked shell without a first
stage (a trial option, commit fb9d7b7) never got below 12.4% in 2,773 iterations.

The heap placer now places image B. With the operands in the multipliers too (commit ea28ffd,
32,039 role flip-flops), the locked builds of seeds 1 to 4 placed both stages, with every cell
in its region:

    MEMBERSHIP: 120294 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site

Their placements are far longer than release 1.1's, and router2 did not converge. Release 1.1's
image B (static placer) ended placement at 454,981 on seed 1 and had 5,034 overused wires at the
15th router iteration on seed 3 and 1,598 at the 42nd on seed 1. These four builds ended placement at 616,515 to 637,251 and stood at 16,000
to 22,000 overused wires after 25 iterations, falling by about a tenth in the next 100:

| Seed | Wirelength after placement | Router iterations | Overused wires at iteration 25 | Overused wires last |
|---|---|---|---|---|
| 1 | 626,690 | 137 | 20,957 | 18,919 |
| 2 | 622,315 | 126 | 21,912 | 20,779 |
| 3 | 616,515 | 170 | 18,768 | 16,336 |
| 4 | 637,251 | 114 | 22,702 | 21,665 |

The four builds ended when the build machine's disk filled, at about an hour of routing, so no
timing, crossing or bitstream figure exists for them. Two builds of commit 6e0defd (operands
back in the fabric, the committed RTL) placed the same way, every cell in its region, at
631,685 and 632,379, and stood at 18,678 overused wires after 41 router iterations (seed 1) and
20,072 after 45 (seed 2) when we stopped them. Router2's congestion map of seed 1 at iteration
40 puts 40% of the overuse in `role_left`, 36% in `role_right`, 13% in `role_middle` and the
rest in the shell regions. Within the strips it rises towards the top: rows 38 to 67, next to
the capture regions and the role middle, hold 60% of it, and the rows beside the multiplier and
EBR rows hold 21%, about their share of the rows. The heap placer's legal placement packs
the strips at 88% of their LUT sites with about 38% more wire than the static placer left in
release 1.1, and that wire does not fit the strips' routing. The static placer, which gave the
shorter placements, does not legalise at this flip-flop count.

The clean-clone `make test` of commit d057c17, with an empty HOME and build folder, ended
`52 passed, 0 failed` in 22 minutes, with `region-e2` as its listed miss and the two new
multiplier checks passing.

## Fewer LUT sites, and what else was tried on the placement

The strips' LUT fill is the remaining cause we see, so the next changes took LUT sites out of
image B's role without touching its logic (commit 325d4f4):

- nextpnr's packer ends a carry chain with a pass-out carry slice whenever the chain's last carry
  out has a net, even one that nothing reads, and it starts every chain with a feed-in slice. Yosys
  leaves such a net on 497 of the role's 499 chains. `flow/carry_outs.py` leaves those carry outs
  unconnected in the copy of the netlist that image B's builds place, so the packer adds no
  pass-out to them. The feed-ins stay, because a chain's first carry cell reads its neighbour's
  carry otherwise.
- abc leaves a one-input LUT in front of a carry cell wherever a subtraction inverts a register.
  The join (`flow/join.py --fold-carry-inverters`, image B only) folds 330 of them into the carry
  cells' INIT tables. The image B smoke case passes on the folded netlist. A planted fold that
  removes the inverters and leaves the tables alone fails it:

      FAIL netlist-b: ERROR 1431356.0 ns: role register 8108 reads 00021700, model 00000000

| Role region | LUT sites, commit 6e0defd | Folded and without unread carry outs, commit 325d4f4 |
|---|---|---|
| `role_left` | 16,541 (88.7%) | 15,955 (85.6%) |
| `role_right` | 16,820 (87.8%) | 16,226 (84.7%) |
| `role_middle` | 6,971 (82.5%) | 6,827 (80.8%) |

This did not change routing. A build of seed 1 without the unread carry outs (fold not yet in)
placed at 646,228 and had 31,640 overused wires at router2 iteration 10 and 25,617 at
iteration 40, against 26,121 and 18,678 for commit 6e0defd's seed 1 at 631,685. The wire demand
stays about 20% above release 1.1's (1.33 against 1.12 million wires bound at iteration 1).

The placements showed that every pair's gate-sum logic sat at the top of its strip (mean rows 6
to 18), 30 to 50 rows from its datapath, next to the top multiplier row, which held exactly the
16 gate-sum multipliers of each strip. We boxed each pair's multipliers and EBRs near its
datapath inside the strip (a trial, not committed). The gate-sum logic stayed at the top (mean
rows 11 to 25) with its multipliers moved away, so the multipliers had not been what held it
there, and the builds were no better: seeds 1 to 3 placed at 646,411 to 665,000 and seed 1 had
31,781 overused wires at iteration 10 (seed 3 31,446), the same as without the boxes. Seed 4's
first stage stayed in the heap placer's second iteration for 30 minutes.

Trials of nextpnr's placer settings on seed 1, none of them better than the flow's heap placer
with its annealing refinement:

| Trial | Result |
|---|---|
| parallel refinement (`--parallel-refine`, 2 threads) instead of the annealing pass | 712,514 after 5 refinement iterations and 15 minutes, where the annealing pass takes 12 minutes for all 40; stopped |
| heap placer density 0.95 and 0.98 (`--placer-heap-beta`) | the same placement as the default, iteration for iteration; stopped |
| placement without timing weights (`--no-tmdriv`) | 669,535 after both stages, 33,147 overused wires at iteration 10 |
| annealing placer from a placed first stage, start temperature 0.02 | temperature fell to 0 at once and no move was taken in 56 iterations; stopped |
| static placer, whole image, on commit fa300c9's netlist (after the carry changes) | lowest overlap COMB 20.6%, FF 12.3% at iteration 552, then COMB 25.4%, FF 10.9% at iteration 3,537 after 36 minutes, not legalised; stopped |
| static placer around the locked shell, same netlist (`--single-stage`) | lowest COMB 22.0%, FF 13.7% at iteration 532, then COMB 33.7%, FF 20.1% at iteration 3,581, not legalised; stopped |

Router1 in place of router2 on the same build (seed 1 of commit 325d4f4's netlist, first stage
675,949, `--router router1`) brought its arcs still to route from 297,695 at the start to
104,748 at one reading, then 51,011 after 44 more minutes, 38,716 after 65 and 33,488 after 75,
each step slower than the one before. The build machine stopped before it finished, so it has no
timing figure.

Where the LUT sites go, from the role netlist of `make synth-b` on commit fa300c9: 22,678 LUT4,
4,811 CCU2C (two LUT sites each) and 1,006 TRELLIS_DPR16X4. A distributed RAM of 16 words by 4
bits is four LUTs of a logic tile, and its write port takes the tile's third slice, whose two
LUTs the packer fills with blocking cells (`$RAMW_BLOCK0` and `$RAMW_BLOCK1` in the site dumps).
The role's slot memories therefore take 6,036 of its 39,008 LUT sites as the region check counts
them, 15%. Most of them are the rings of 16 pending hits of each channel: the crossing
operands of the divider (16 RAMs a channel), the entry fields (8), the start sums (6), both
charges (5 each), the energies (5), the events and marks (4 each) and the gate times and
fractions (3 each). The strips' EBRs are all in use, so none of this can move there. Nor can
the divider's operands be stored narrower: *f* has 21 bits, so *c* = 256 *f*[*n* - *D*] - alpha
*f*[*n*] needs 30 and -lower and upper - lower need 30 and 31. We also
tried the mapper's own options on the role alone (trial scripts, not committed), none of which
saves more than 0.5% of the LUTs, so the flow keeps its mapping:

| `synth_ecp5` of the role | LUT4 | CCU2C | Flip-flops |
|---|---|---|---|
| the flow's (`-nowidelut`, abc9 at its own delay, 4,207 ps) | 22,678 | 4,811 | 32,959 |
| wide LUTs (without `-nowidelut`) | 24,309, and 3,725 PFUMX and 567 L6MUX21 | 4,811 | 32,959 |
| `-dff` (abc9 sees the flip-flops) | 22,894 | 4,795 | 32,871 |
| abc9 delay target 6,000 ps (`abc9 -D`) | 22,560 | 4,811 | 32,959 |
| abc9 delay target 9,000 or 12,000 ps | 22,562 | 4,811 | 32,959 |

## The release run of commit fa300c9

`make release PNR_MINUTES=110` from a clean clone of commit fa300c9 with an empty build folder,
the RTL and flow of commit 325d4f4 with the release's time limit (commit af12f46). Each build's
nextpnr run stops at 110 minutes, so that a router that does not converge cannot hold the
sign-off. An earlier run of commit af12f46 had printed the same rows up to image B's routing
when the build machine stopped. The summary ended

    PASS synth-b: 3.2 min, joined 40243 shell cells and 61283 role cells, shell netlist ad4387de32e2bae4
    PASS shell-netlist: 0.0 min, SHELL DIGEST PASSED: shell ad4387de, the placement's, in image_a.json, image_b.json, shell.json
    PASS coverage: 22.5 min, PASS line coverage: 4652 of 5040 lines, 92.3%, at least 90% required
    PASS netlist-smoke: 32.7 min, PASS netlist smoke caught the planted fault
    PASS pnr-a-seed4: 54.1 min, first stage static seed 4, 1,487 router2 iterations, Fmax proc_clk 100.6, ...
    FAIL pnr-b-seed1: 144.1 min, router iterations unread: router2 did not finish, iteration 67 with 27,065 overused wires, exit 1: }
    FAIL timing-b-seed1: , hold unread
    PASS membership-b-seed1: 0.0 min, MEMBERSHIP PASSED
    FAIL crossings-b-seed1: 0.0 min, FAIL crossings: 1 violations
    PASS sites-seed1-a-b: 0.0 min, compare: 46927 and 46927 shell cells, 0 only in the first, 0 only in the second, 0 on different sites
    47 passed, 16 failed

Synthesis, the shell digest, both four-state runs, both long sets (`r1-long`, `r2-long`,
`rate-a` and `rate-b`, 3 passed each), coverage and the netlist smoke tests passed. Image A met
every clock on all four seeds with no hold violation, all 56 crossing rows, membership and
bitstreams, and its figures equal release 1.1's build for build:

| Image A | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Router iterations | Minutes | Bitstream bytes |
|---|---|---|---|---|---|---|---|---|
| seed 1 | 106.2 | 144.5 | 164.8 | 159.6 | 187.8 | 438 | 33.1 | 1,435,305 |
| seed 2 | 103.6 | 129.9 | 158.9 | 166.3 | 172.3 | 1,080 | 46.6 | 1,439,378 |
| seed 3 | 102.4 | 132.6 | 162.3 | 166.4 | 162.6 | 768 | 40.6 | 1,439,841 |
| seed 4 | 100.6 | 145.6 | 152.2 | 149.4 | 164.3 | 1,487 | 54.1 | 1,440,214 |

Image A's closest paths are the same as in release 1.1, because its builds are. The shell's are
in README known issue 17, for example the network parser's `landed_data` into `at_position` on
seed 2, 7.70 ns of the system clock's 8.0. The processing clock's closest is on seed 4, an
operand of image A's FIR into its product, 9.94 ns of 12.5.

| Packed, every seed | Logic cells | Flip-flops | EBR | MULT18 | LUT RAM write ports |
|---|---|---|---|---|---|
| image A | 50,229 of 83,640 | 49,766 | 112 of 208 | 80 of 156 | |
| image B | 64,515 of 83,640 | 53,920 | 159 of 208 | 96 of 156 | 1,152 |
| image B, release 1.1 | 62,160 | 50,970 | 153 | 64 | |
| specification's estimate, A / B | 46,400 / about 51,100 LUTs | | 120 / 124 | 80 / 96 | |

Image B's four builds placed with the heap placer in both stages, every cell in its region on
all four,

    MEMBERSHIP: 119842 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site

and router2 stood still at 20,000 to 27,000 overused wires when the time limit stopped them.
The 16 failed rows are image B's place-and-route, timing, crossing and bitstream rows, none of
which has a routed design to read.

| Image B | First stage | Wirelength, first stage | Wirelength, second stage | Overused wires at router iteration 10 | at 25 | at 40 | last |
|---|---|---|---|---|---|---|---|
| seed 1 | heap, seed 1 | 675,907 | 653,670 | 32,721 | 28,225 | 27,504 | 27,065 (iteration 67) |
| seed 2 | heap, seed 2 | 656,699 | 633,962 | 27,280 | 21,888 | 20,652 | 21,294 (iteration 104) |
| seed 3 | heap, seed 3 | 663,896 | 639,157 | 29,778 | 24,526 | 23,638 | 23,547 (iteration 89) |
| seed 4 | heap, seed 4 | 658,974 | 639,116 | 27,841 | 22,140 | 21,469 | 20,779 (iteration 98) |

Release 1.1's image B ended placement at 454,981 on seed 1. The shell-site rows of image B
passed on all four seeds, 0 differences against the placement and against image A of the same
seed, but they compare placed builds that were not routed. The requirement is a comparison of
routed images, so it is not met for image B.

The rows above show the summary as it was printed. Three of image B's failure rows said little:
`exit 1: }` is the last line of `flow/pnr.py`, its summary's closing bracket, the timing row had
no text before its hold figure, and the crossing row counted a missing dump as a violation. The
release now leaves out a bracket as the last line, gives a timing row without clocks the build's
own timing error (`no Fmax, no routed design (no 'Routing complete.' line), hold unread`), and
the crossing check counts unreadable dumps apart from violations (`1 dump(s) unreadable`). These
changes came after the run and only change the text of failed rows.

`placement_image_a.png` and `placement_image_b.png` are seed 1 of each image in this run, image
B as placed before routing, drawn by `flow/placement_picture.py` from the builds' site dumps.

## Found after the run

A unit case written afterwards from the pulse processor section (`energy_delay_small`, *E* = 0, 1
and 2) failed on every channel with *E* = 0:

    FAIL energy_delay_small at cycle 8596: first difference at position 0 of the hit list since the last processing reset (hit 1 received): got ... (channel 0, epoch 0, time 2049, fraction 0, energy 0, flags 0x88, ...); the model has ... (channel 0, epoch 0, time 2049, fraction 0, energy 45, flags 0x08, ...)

The opening stage looks up the next energy sample a cycle ahead, in a memory that the entry being
opened has not written yet, so an entry whose energy sample is its own arming sample was missed
and matched again 2,048 samples later. The opening stage now flags such an entry as due itself
(commit 73cf030). The role unit bench then passed all 27 cases it runs in CI and the top-level CI
set 17 of 17. The fix costs about 2 LUT sites in all by the region check (15,964, 16,277 and
6,769 in the left, right and middle role regions, against 15,955, 16,226 and 6,827), within the
region vote's usual movement between the strips and the middle. The RTL of the run above has
this fault.

## Back to the static placer

After that run we looked again at why the static placer, which gave release 1.1 its short
placements, had stopped legalising image B. Its global placement spreads every cell over the
whole device without regard to its region, and only its legaliser puts cells into their regions,
so what it sees is the design's total of packed logic cells, not one region's fill. A density
dump of one first stage (`--static-dump-density`, the netlist of commit 61129b3) put 30% of the
logic overflow in tile row 68, the last logic row of the strips above the capture regions, 11% in
row 92 and 6% in row 56, the last rows of the capture regions and of the role middle. Every stage
that legalised did so between its 601st and 631st spreading iteration with the log's logic
overlap at 15.4 to 19.6%, and every stage above 20% by then was still spreading thousands of
iterations later.

Two trial copies of the role without the gate sums (not committed) set the scale: without them in
all eight pairs (59,175 packed logic cells) or only in the left strip's four pairs (61,559, the
right strip still at 83.8% of its LUT sites) the first stage legalised at iteration 602 or 601.
Release 1.1's image B packed 62,160. So we took logic cells out of the role without changing its
function:

- Commit 61129b3: the pair's settings are selected straight from the register block, with only
  the enable bit registered (150 flip-flops less per pair), and a completing hit is marked piled
  up from the newest slot and an armed flag instead of 11-bit arming tags (four LUT RAMs less per
  channel). The new unit case `pileup_marks`, written from the pulse processor section, passes on
  it and fails on three planted marking faults.
- Commit e61250c: every role carry chain starts with a half that ignores its carry in, so the
  packer adds no feed-in slice to its 499 chains (`flow/join.py --start-carry-chains` and
  `flow/carry_outs.py`, checked by `flow-carry-heads` and the netlist smoke case of image B, which
  passed on the started netlist).

| Netlist | Packed logic cells | LUT sites, left / right / middle | Static first stage |
|---|---|---|---|
| release 1.1 (commit ac854cb) | 62,160 | 78.0% / 77.3% / 86.4% | legalised at iteration 631 |
| commit fa300c9 | 64,515 | 85.6% / 84.7% / 80.8% | still spreading at 3,537 (25.4% logic overlap) |
| commit 61129b3 | 63,861 | 84.6% / 84.2% / 76.5% | seeds 1 and 2 still spreading at 1,665 and 1,661 (22 to 23%, flip-flops 7%) |
| trial, no gate sums in the left strip | 61,559 | 72.5% / 83.8% / 76.7% | legalised at 601 (19.3%) |
| trial, no gate sums | 59,175 | 72.7% / 72.0% / 74.8% | legalised at 602 (15.4%) |
| commit e61250c | 63,072 | 82.8% / 82.4% / 75.2% | seed 1 legalised at 603 (19.6%), seed 2 still spreading at 1,634 (20.9 to 22.9%) |

Seed 1 of commit e61250c then annealed to a wirelength of 524,557, and its second stage around the
committed shell ended at 521,929 with every cell in its region (116,871 constrained cells), against
454,981 for release 1.1's image B and 616,515 to 669,535 for the heap placer's builds. Four heap
builds of commit 61129b3, run before that, placed at 622,403 to 628,287 and stood at 17,076 to
20,879 overused wires after 43 to 52 router iterations, no better than before, and were stopped.
Image B now places with the static placer again, and `flow/pnr.py` stops a first stage that has
spread for 1,000 iterations without legalising and places it from the next of five seeds, then
with the heap placer. Out of context, commit 61129b3's role reached 102.8, 101.8 and 102.9 MHz on
seeds 1 to 3 against 107 (`python3 flow/ooc.py dgtz_role`), against 101.1, 100.1 and 101.0 for
commit 6e0defd.

## The release run of commit 2205023

`make release PNR_MINUTES=110` from a clean clone of commit 2205023 with an empty build folder
(the RTL and flow of commits 61129b3 and e61250c, image B on the static placer with four retries)
ended `46 passed, 17 failed`. Synthesis, the shell digest, both four-state runs, both long sets
(`r1-long`, `r2-long`, `rate-a`, 3 passed; `r1-long`, `r2-long`, `rate-b`, `gates-long`, 4
passed) and the netlist smoke tests passed. Image A met every clock on all four seeds with the
figures of release 1.1, all 56 crossing rows, membership and bitstreams (1,435,305 to 1,440,214
bytes). All eight builds had their shell cells on the committed sites and image A's and image B's
on the same sites on every seed (0 differences over 46,927 cells), image B's compared as placed.

    PASS synth-b: 4.0 min, joined 40243 shell cells and 59694 role cells, shell netlist ad4387de32e2bae4
    FAIL coverage: 65.3 min, make[1]: *** [Makefile:109: coverage] Error 1
    FAIL pnr-b-seed1: 129.8 min, router iterations unread: router2 did not finish, iteration 974 with 1,684 overused wires, exit 1
    FAIL pnr-b-seed4: 130.2 min, router iterations unread: router2 did not finish, iteration 809 with 2,126 overused wires, exit 1
    FAIL pnr-b-seed3: 135.1 min, router iterations unread: router2 did not finish, iteration 808 with 2,115 overused wires, exit 1
    FAIL pnr-b-seed2: 152.4 min, router iterations unread: router2 did not finish, iteration 102 with 16,659 overused wires, exit 1
    PASS sites-seed1-a-b: 0.0 min, compare: 46927 and 46927 shell cells, 0 only in the first, 0 only in the second, 0 on different sites
    46 passed, 17 failed

| Image B | First stage | Wirelength after placement | Router iterations at the limit | Overused wires |
|---|---|---|---|---|
| seed 1 | static, seed 1 | 521,929 | 974 | 1,684 |
| seed 2 | heap, seed 2 | 614,929 | 102 | 16,659 |
| seed 3 | static, seed 3 | 530,934 | 808 | 2,115 |
| seed 4 | static, seed 4 | 537,133 | 809 | 2,126 |

The static placements routed far better than the heap placements of the run of commit fa300c9
(20,779 to 27,065 overused wires at the limit), but router2 came down slowly after its first few
hundred iterations (seed 1: 4,813 at 54, 2,760 at 196, 1,600 at 628, 1,684 at 974) and none
finished in 110 minutes, so image B's place-and-route, timing, crossing and bitstream rows, 16 in
all, failed. Seed 2's first stage did not legalise from seed 2, and its retries were stopped at
once by the first attempt's log, so it was placed with the heap placer. That fault is fixed
(commit cde1343), and so is a second one that left the stopped attempt's nextpnr running for 53
minutes beside the run (commit cf4b6f3). Run again with the first fix, seed 2's first stage
legalised from seed 102. The coverage row failed because eight of image A's cases hit their wall
time limits while the machine also ran the clean-clone CI and four extra place-and-route runs
(load near 35 on 15 cores). The merged line coverage still read 4,623 of 5,047 lines (91.6%).
That CI run was void for the same reason (synthesis and several simulations timed out).

`placement_image_a.png` and `placement_image_b.png` are now seed 1 of each image in this run,
image B as placed before routing.

## Pair datapaths narrowed, and image B at 80%

After the run the pair datapaths were narrowed to the ranges their loops can reach (commit
2af4a7e, eight steps recorded in `runs/ooc_units`): the input baseline's shift can never leave 16
bits, so its saturation and a second 32-bit copy went; the energy baseline is kept as quotient
and remainder and needs no barrel shifter; the taps before a start are cleared by the EBR read
registers' synchronous resets. The role unit bench (29 of 29 and its sync, fault16,
first_crossing and settings runs), the top-level image B checks and the netlist smoke case
passed on it. Image B then packs in 61,425 logic cells, below release 1.1's 62,160, and its
region check needs 14,699, 14,874 and 6,345 LUT sites (78.8%, 77.7%, 75.1%), so every role region
meets review row E2's 80% rule and the floorplan's 90% waiver was dropped (commit afb4773). Out of
context the role reached 103.7, 92.3 and 99.0 MHz on seeds 1 to 3 against 102.9, 101.8 and 102.9
before; the worst path of seed 2 is mostly routing inside `pulse_hits`, which the change did not
touch, and seeds 4 and 5 moved from 80.6 and 100.4 to 94.1 and 94.6 MHz. The static first stages
of image B on this netlist legalised on seeds 1 to 4 (iterations 595 to 631).

## What was not run

- No image B with the charges was routed, timed or packed into a bitstream, so the charge
  integration's full-device timing, its crossing rows and the comparison of shell sites between
  routed images are not shown.
- No release run has yet been made with the narrowed pair datapaths (commit 2af4a7e) or with the
  first-stage fixes of commits cde1343 and cf4b6f3.
- The router1 trial was cut off by the machine's stop, and the static placer trials on the
  netlists of commits fa300c9 and 61129b3 were stopped while still spreading, so neither shows
  where those runs would have ended.
