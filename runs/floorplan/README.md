# Floorplan regions in nextpnr-ecp5

The floorplan puts every fabric, EBR and multiplier cell of a unit into a rectangular region
through `ctx.createRectangularRegion` and `ctx.constrainCellToRegion` in the pre-place script
`flow/floorplan.py`, with the boxes and unit patterns in `constraints/floorplan.json`. With the
first version of the script nextpnr 0.11 placed nothing under these regions. The heap placer
stopped at its first legalisation with

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_969$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts

and the static placer sat in `Strict legalising 53302 cells...` for more than 20 minutes until
it was stopped. Giving the renamed carry chains the region of their neighbours and taking I/O and
clock cells out of the regions changed neither result.

All runs here use the joined image A netlist of the first full-device trial with its LPF,
`--no-route`, seed 1 and `--timing-allow-fail` (diagnostic runs, never sign-off).

## Cause

The ECP5 packer ties cells that must share a slice into clusters, and both placers move a cluster
as one piece. A flip-flop joins the LUT or carry cell that drives its `DI` input, the carry
cells of one chain form one cluster, and the LUTs of a distributed RAM join their `TRELLIS_RAMW`
write port. Our regions were given by cell name, so a cluster could hold cells of two regions.
A 16-bit registered adder on the 25k device shows it in isolation:

| Carry cells | Flip-flops | Heap placer | Static placer |
|---|---|---|---|
| region A | none | placed | placed |
| none | region A | placed | placed |
| region A | region B | `Unable to find legal placement for cell '$nextpnr_CCU2C_0$CCU2_COMB0'` | still legalising after 60 s, stopped |

The heap legaliser gives up after its attempt budget. The static legaliser has no attempt limit
for one cell, so it keeps widening its search for a site that cannot exist. In image A the name
rule split at least 37 such clusters across two regions.

With the clusters made whole the static placer finished, but the heap placer failed on a
different cell:

    ERROR: Unable to find legal placement for cell 'u_control.u_capr_bridge.request_sync_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q_1' of type 'TRELLIS_FF' after 10001 attempts

This is the first synchronizer flop of ADC R's register bridge, clocked by `capr_clk` but named
inside the control unit, so it was given the system region. Neither placer takes regions into
account when it solves positions. The heap legaliser searches around the solved position with a
radius capped at half the region's size, and a flop pulled towards its own clock domain far
outside the region never reaches a site inside it.

## Fix

The pre-place script now forms slice groups from the packed netlist before it constrains
anything. Cells joined through a `DI`, `FCI`, `WD`, `WAD0` to `WAD3`, `FXA` or `FXB` input
driven by a LUT, carry or RAM write cell are one group. Each group takes the region most of its
named cells have, and a group without a named cell (a renamed carry chain, for one) takes the
region of most cells on its nets with 32 or fewer ends. Every region also lists the clocks its
units run on, and a flip-flop on any other clock is left free together with its group, so the
placer can put crossing halves beside their own domain. In image A this frees 92 cells on each
capture clock and 277 on `proc_clk` from the system region.

Finally, the name rule itself was too loose. Synthesis names a cell after a wire it touches and
appends the cell type and port, so `..._TRELLIS_FF_Q` drives its wire but `..._LUT4_A_...` only
reads it. Image A has about 3,500 cells named after inputs in channel 0's front end and about 50
in each other channel, so most of them are readers outside channel 0, and all of them were pinned
to the left strip. The script now takes a unit from a name only when the named port is an output. The
remaining free cells then join the region of at least two thirds of their neighbours on local
nets, in three rounds. This brought the strips level (16,336 and 16,418 LUTs with reserve,
against 19,856 and 14,574 before) and raised the constrained cells from 72,179 to 75,998, with
11,812 fabric cells left free, most of them shared register logic.

The site-count check is unchanged. It counts each region's LUT, EBR and MULT18 sites and fails
when the cells constrained to the region plus the reserve do not fit. A region that is too short
still stops the run:

    REGION CHECK FAILED: left_short lut 24669 > 2888; left_short ebr 100 > 8; left_short mult 72 > 0

Region demand for image A after the fix:

| Region | LUTs (with reserve) | LUT sites | EBR | EBR sites | MULT18 (with reserve) | MULT18 sites |
|---|---|---|---|---|---|---|
| left | 16,336 | 31,280 | 48 | 80 | 48 | 60 |
| right | 16,418 | 31,960 | 48 | 80 | 48 | 60 |
| system | 7,424 | 10,080 | 14 | 24 | 0 | 24 |
| middle | 6,405 | 10,320 | 2 | 24 | 0 | 12 |

## Results

The two rows marked "before" are from the first full-device runs, and the last two rows use the
final script. Every other row is one run of `flow/pnr.py --no-route --diagnostic`, and the last
two are the same nextpnr command with `--write` added. Up to four runs went side by side on a
15-core build host that other builds were also loading, so the minutes are wall-clock figures
for the whole run (packing and the 26 s floorplan script included) and good to a minute or two.
The Fmax figures are nextpnr's estimates after placement, and the wirelength is the annealer's
last figure. The trial LPF has no `FREQUENCY NET` for the internal clocks, so `proc_clk` was
first timed against a derived 12 MHz. Three runs (static with and without regions, heap with
regions) were repeated with the five `FREQUENCY NET` lines added and gave the same estimates to
the last digit, and the last two rows were run with those lines, so the table compares every
row with the targets directly.

| Placer | Regions | Result | Minutes | proc_clk (80) | capl_clk (140) | capr_clk (140) | sys_clk (125) | rx_clk (125) | Wirelength |
|---|---|---|---|---|---|---|---|---|---|
| static | by name (before) | stalled in strict legalisation | more than 20, stopped | | | | | | |
| heap | by name (before) | failed at first legalisation | 1.4 | | | | | | |
| static | none | placed | 15.4 | 36.0 | 74.3 | 74.9 | 86.8 | 140.0 | 476,836 |
| static | slice groups | placed | 13.8 | 35.4 | 65.5 | 75.3 | 89.6 | 164.6 | 384,166 |
| heap | none | placed | 17.6 | 32.6 | 74.2 | 69.5 | 63.0 | 189.6 | 524,247 |
| heap | slice groups | placed | 23.9 | 35.6 | 75.8 | 57.2 | 69.2 | 130.9 | 651,886 |
| static | slice groups, output names, joined | placed | 14.9 | 37.3 | 65.6 | 68.4 | 93.3 | 185.0 | 376,379 |
| heap | slice groups, output names, joined | placed | 25.2 | 32.0 | 68.9 | 77.5 | 91.8 | 127.8 | 610,900 |

Both placers now finish under the regions. With the static placer the regions cut the final
wirelength by a fifth and the run is no slower, but the clock estimates hardly move. With the
final script `sys_clk` gains 6 MHz and `proc_clk` 1 MHz over the run without regions, the capture
clocks lose 6 to 9 MHz, and every clock except `rx_clk` stays far below its target with or
without regions. The shortfall is therefore not a matter of units being scattered, and the
critical paths (which nextpnr only reports after routing) have to be looked at in the units
themselves. Under regions the heap placer leaves 60 to 70% more wirelength than the static one
and takes longer, and its clock estimates are better on some clocks and worse on others. We
keep the static placer for the flow.

Three runs that wrote the placed design showed how well the result keeps to the regions. Of
72,179 constrained cells, the static placer put 53 outside their region with the slice groups
alone. With the final script 31 of 75,998 were outside after the static placer and 141 after
the heap placer. In the final static run 27 of the 31 sit one to three tiles past a border and
the furthest ten tiles. In the first run control unit LUTs of ADC R's register bridge went
furthest, up to column 96. Both legalisers only bind a cell inside its region, so the strays
come from the annealing refinement that both placers run last. When it swaps two cells it
checks the region of the cell it moves but not of the cell it displaces into the old site, as
far as we read nextpnr's source.

## Not checked

- No run was routed, so there is no timing after routing and no critical path report.
- Image B was not placed, and neither image was placed on a second seed.
- The strays are not repaired. A pre-route check that fails on a stray, or moves it back, is
  still missing.
- Demand counts only constrained cells, so the 11,812 free fabric cells are in no region's
  count. The joining rule and its two-thirds threshold were tried once and not tuned.

## Disjoint shell and role regions

The floorplan now gives the shell and the role separate rectangles, so no PLC, EBR or DSP tile
holds cells of both. Every fabric, EBR and multiplier cell is constrained to a region, because a
free cell could share a tile with the other side. Image B's role is not in the tree yet, so every
run below is image A, synthesized from the RTL of commit 945a88e (shell netlist `a03c863a`), and
image B enters only through the region check's figures.

### Device

We counted the sites from the Trellis database for the LFE5U-85F (tile grid) and from nextpnr's
bel list. Logic tiles take columns 2 to 124 and rows 2 to 93, except the multiplier rows 10, 34
and 58 and the EBR rows 22, 46, 70 and 82, each with 52 sites. DSP and EBR sites come in blocks
of nine columns, starting at columns 4, 13, 22, 31, 40, 49 and 58, then 69, 78, 87, 96, 105 and
114 (the right half is two columns further on). A DSP block holds MULT18 sites at offsets 0, 1,
4 and 5 and ALU54 sites at 3 and 7. The two MULT18 sites of a DSP slice do not share a tile
(`MIB_DSP0` and `MIB_DSP1`), but an EBR spans two tiles, so every border between regions falls
between EBR pairs, and the pre-place script refuses one that does not.

### Regions

This first disjoint layout placed but did not route. The committed layout that followed it is
described under "Routing the disjoint layout" below.

Each strip of the role takes four DSP blocks, the 48 MULT18 sites that image B's eight channels
need with the reserve, and rows 2 to 69. The front ends' 64 ring EBRs sit in rows 70 and 82 under
the strips, together with the captures near banks 6 and 3. The middle columns hold the system
units in the top rows near banks 0 and 1, then the trigger and processing registers beside the
role's shared units (image A's copy, readout and register block, image B's merge). Figures are
from the check in the `reference` run, against the 80% limit that every region now has.

The plan puts each role channel beside its front end in the same band, and this layout does not.
A strip needs all three multiplier rows and rows 2 to 69 to hold image B within 80%, so the rings
cannot sit in the strips' EBR rows without sharing their tiles, and the middle's EBR rows are
taken by the system and the shared units. Rows 70 and 82 under the strips are the only place left
for 64 ring EBRs, so each front end sits below its strip, and its ring and samples travel up to
the channel.

| Region | Kind | Columns, rows | Contents | LUTs / sites | Flip-flop tiles / tiles | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| `role_left` | role | 2-38, 2-69 | channels 0 to 7 and their registers | 14,822 / 18,648 (79.5%) | 1,254 / 2,331 | 16 / 32 | 48 / 48 |
| `role_right` | role | 87-124, 2-69 | channels 8 to 15 and their registers | 14,822 / 19,152 (77.4%) | 1,252 / 2,394 | 16 / 32 | 48 / 48 |
| `role_middle` | role | 60-86, 30-69 | shared units, image B's merge | 6,355 / 7,992 (79.5%) | 643 / 999 | 4 / 11 | 0 / 20 |
| `system` | shell | 39-86, 2-29 | control, Ethernet, event buffer, SDRAM, clocks | 7,739 / 9,984 (77.5%) | 703 / 1,248 | 12 / 20 | 0 / 20 |
| `shell_middle` | shell | 39-59, 30-69 | trigger, event FIFO, register select, front-end multipliers | 4,076 / 6,216 (65.6%) | 448 / 777 | 4 / 9 | 18 / 20 |
| `capture_left` | shell | 2-68, 70-93 | ADC L capture, alignment, front ends 0 to 7 | 9,066 / 11,792 (76.9%) | 732 / 1,474 | 32 / 56 | 0 / 0 |
| `capture_right` | shell | 69-124, 70-93 | ADC R capture, front ends 8 to 15 | 7,146 / 9,856 (72.5%) | 602 / 1,232 | 32 / 48 | 0 / 0 |

A role strip's demand is the larger of the build's count and image B's figure, plus the reserve
of 250 LUTs and one MULT18 per channel. Image B's figure is the specification's 1,500 LUTs per
channel (and 1,500 for the merge) times the worst overrun of a measured role unit, image A's
role at 22,225 LUTs (LUT4 plus two per carry cell) against 16 x 1,300, or 1.0685. Its flip-flops
are image A's 1,536 per channel scaled by 1,500/1,300. For each strip that gives 12,822 LUTs and
14,176 flip-flops, and for the merge 1,603 and 1,772. The front ends' multipliers sit in the
shell middle's multiplier rows, 5 to 40 rows above their rings, because the capture band has no
multiplier row. The border at column 59/60 crosses DSP block 58 in rows 34 and 58. nextpnr 0.11
checks no shared DSP controls, and the role middle needs no multiplier in either image.

### Locked builds and the unplaced role cells

The old locked build, run again on today's netlist with the old regions and the committed
placement of the previous reference (`old_locked_s2`), reproduced the failure:

    PLACEMENT: applied 48806 shell sites, 9 bound in packing, 0 committed sites without a cell
    RuntimeError: SITES: 9715 cells were left unplaced, first u_role.g_channel[5].u_fir.product[1]_CCU2C_B1_S1_CCU2C_S0$CCU2_COMB1

The first unplaced cell belongs to a carry chain whose other cells the packer had renamed
(`$nextpnr_CCU2C_1959$CCU2_COMB0`). The flow told shell from role by the `u_role.` prefix alone,
so the placement file held 1,540 renamed role carry cells as shell cells, and each locked build
pinned those pieces of role chains to the reference's sites. The static placer then could not
place the rest of those chains. The pre-place script now gives a renamed cell the side of its
slice group, or of most of its neighbours when the whole group was renamed, and the site dump
and the placement file use the same split. The new placement file holds 47,275 shell cells.

With the new split, `make placement` took the reference build's sites, and two locked builds of
the same netlist (`make pnr-a SEED=2` and `SEED=3`, static placer, no allow-fail or
allow-unconstrained option) placed the whole role around them:

    PLACEMENT: applied 47266 shell sites, 9 bound in packing, 0 committed sites without a cell
    SITES: wrote 47275 shell cell sites of 96155 cells
    MEMBERSHIP: 95936 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    compare: 47275 and 47275 shell cells, 0 only in the first, 0 only in the second, 0 on different sites

48,644 (seed 2) and 48,657 (seed 3) of the 48,880 role cells took other sites than in the
reference. A heap-placer locked build of seed 2 also legalised the role and reached its
refinement after 16 minutes, where we stopped it to free the machine. `make pnr-a` itself had
never run a build: make applies no pattern rule to a phony target, so it now has a static
pattern rule.

### Legalisation stalls

The first disjoint layout put 85% of the shell middle's LUT sites to use, and the static placer
sat in `Strict legalising 58366 cells...` for 19 minutes before we stopped it. Its legaliser
moves a carry chain or a LUT and flip-flop pair only onto sites that no other such cluster holds,
and loops without limit when no such site is left in the cell's region. nextpnr's ECP5 rules
explain why 85% is too much. The eight flip-flops of a logic tile share one clock and one LSR
net, and the two of a slice share a clock enable. The shell middle had 30 clock and LSR sets
with 174 clock enables among them. Bringing LUTs and flip-flops to 80% was not enough either
(`reference_hung80`, stopped after 21 minutes), and the heap placer on the same layout named the
cell it could not place:

    ERROR: Unable to find legal placement for cell 'u_proc.u_regs.disc_setting_TRELLIS_FF_Q_79' of type 'TRELLIS_FF' after 10001 attempts

The region check now also counts the tiles each region's flip-flops need at best, grouped by
clock and LSR and then by clock enable, against the same 80% limit, and the shell regions were
rebalanced: per-channel sample registers and the register read logic of channels 0 to 7 follow
their front ends, and the captures were widened to column 68. The shell middle fell to 448 of
777 tiles, and both placers legalised that layout.

The heap placer of nextpnr 0.11 allows max(10,000, cells²/8) attempts per cell, which the log
shows as `max placement attempts per cell = 81981179` for this design. A cell without a legal
site therefore keeps the run searching instead of failing, which fits the earlier heap locked
builds that were still placing after 17 minutes. `flow/pnr.py` now sets the limit back to 10,000
for heap runs, and the failure above came 12 minutes into the run.

### Membership after placement

The pre-route site dump now runs `flow/check_membership.py`, which stops the run before routing
when a constrained cell sits outside its region or a tile holds shell and role cells. On the
reference build:

    MEMBERSHIP: 95936 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site

With every cell constrained and the boxes disjoint, the refinement's swaps found no stray, unlike
the 31 strays of the old regions with 11,812 free cells. The same placement checked against a
left role box moved one column to the right gave `417 outside their region` and
`MEMBERSHIP FAILED` (exit 1). CI runs the check on small dumps (`flow-membership`).

### Synthesis stage

`make synth-a` reran the role synthesis every time because make deleted `role_a.json` as an
intermediate file of the pattern rules, so the role stage found its output missing. The file is
now kept, and the stage's digest also covers `flow/io_cells.v`, the cell library and the Yosys
version. After one rerun for the new digest, a second `make synth-a` kept all three stages in
1.8 s, and the joined netlist stayed byte for byte the one the runs below used.

### Hold

nextpnr-ecp5 0.11 checks hold within each clock and prints a hold line only when there is a
violation, so `flow/check_timing.py` reads the whole timing section after routing and fails when
a part is missing or unreadable. `flow/pnr.py` stores its result in every run's `summary.json`.

| Log | Fmax lines | Hold |
|---|---|---|
| previous reference (old regions, routed) | 8 clocks | none |
| 256-stage shift register, clock in fabric routing (`flow-hold`) | 1 clock | 16 violations, worst -2.10 ns |
| the same on the global clock network | 1 clock | none |

    Info: 16 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
    Info:       hold -0.23 -2.10 Source stages_TRELLIS_FF_Q_30.M

The violations are real: without global promotion the clock reaches the worst pair of
neighbouring stages 2.58 ns apart through fabric routing, against 0.71 ns of clock-to-output and
routing delay between them.

### Image B's role

Image B's role is not in the tree. A first, unfinished version of it (six files, the channel
processor, hit handling, merge and registers) synthesized with `flow/synth_role.tcl` to 40,247
LUT4, 11,452 carry cells, 1,168 LUT RAMs, 41,528 flip-flops, 37 EBRs and 80 MULT18, about 3,680
LUTs per channel against the 1,500 estimated. With the shell's 28,027 packed LUTs that is more
than the device holds, so no floorplan can take it, and the regions above use the estimate
instead. Its hierarchy follows image A's (`u_role.g_channel[i].`), so the strip rules apply
unchanged. The check also counts in packed cells while the estimate and the overrun are netlist
counts (LUT4 plus two per carry cell). The packer adds carry cells at chain ends and RAM cells,
and image A's role packs to 24,149 cells against 22,225 in the netlist. In packed cells image
B's estimate with the reserve would fill 85.4% of the left strip and 83.2% of the right one.
Image B's own builds are checked on their packed count, because the check takes the larger of
the build and the figure.

### Runs

All runs are image A on the same netlist, seed 1 unless named, with the static placer and
router2 unless named. The machine carried other builds (load average 20 to 40 on 15 cores), so
the minutes are wall-clock and stretch with the load.

| Run | Floorplan | Result | Minutes |
|---|---|---|---|
| `old_locked_s2` | old regions, previous placement file, seed 2 | 9,715 role cells unplaced | 10.3 |
| `reference_hung85` | first disjoint layout, shell middle at 85% | stalled in strict legalisation, stopped | 29 |
| `heap_ref80` | LUTs and flip-flops at 80% or less, heap placer | no legal site for `disc_setting_TRELLIS_FF_Q_79` | 11.8 |
| `reference_hung80` | the same layout, static placer | stalled in strict legalisation, stopped | 33 |
| `reference` | first disjoint layout | placed, membership passed, routing stalled, stopped at its tenth iteration | 21 to placement, 92 in all |
| `a_seed2`, `a_seed3` | first disjoint layout and its placement | role placed, 0 shell-site differences, routing stalled, stopped | 20.5 and 21.5 to placement, 67 and 59 in all |
| heap, locked seed 2 | first disjoint layout | legalised, stopped in refinement | 16 |
| reference with congestion maps | first disjoint layout | same placement (wirelength 619,253), stopped after three router iterations | 27 |

### Not checked, or open

- The first disjoint layout does not route. router2 stalled near 20,000 overused wires and then
  rose (reference 20,296 at its seventh iteration and 21,653 at its ninth, against 2,469 at the
  seventh in the previous reference), and both locked builds followed the same course. We
  stopped all three. Wirelength after legalisation was 620,045 against 450,891, while local
  density is about the same (5.95 against 5.77 LUTs per used tile). A rerun of the reference
  with router2's congestion maps (`--router2-heatmap`) put the congestion in the middle
  columns, rows 30 to 60:

  | Region | Overused wires, third iteration | Per tile |
  |---|---|---|
  | `shell_middle` | 11,088 | 13.2 |
  | `role_middle` | 12,522 | 11.6 |
  | `system` | 8,407 | 6.3 |
  | `role_left`, `role_right` | 13,809, 11,613 | 5.5, 4.5 |
  | `capture_left`, `capture_right` | 7,074, 6,955 | 4.4, 5.2 |

  By unit, the congested nets are mostly the role's channels and register block, image A's
  readout and the processing registers, the buses between the shared middle units and the
  channels in the strips. The middle regions appear too narrow for the traffic that crosses
  them, and the next layout has to widen them or move shared logic out to the strips. So no run of
  this layout has routed timing, a hold result, a crossing check or a bitstream.
- Image B was not placed, neither in full regions nor in regions shrunk by the reserve's share.
- The reserve counts no flip-flops, and image B's figures are netlist counts (see above).
- The reference and locked builds ran with a version of the pre-place script that left the side
  of 2,971 renamed cells to the neighbour vote. The fixed version gives every cell of this
  netlist the same side and region.

## Routing the disjoint layout

The layout above was rebuilt around the congestion figures, and six variants were run side by
side. None of them routed in the flow, so image A has no routed reference and no locked build on
this netlist. The committed floorplan is the variant that came closest (V3 below).

### Cause

Most of the traffic through the middle came from cells that belong to one channel but were given
to the role middle. The role's register block, copy controller and readout each keep one copy of
their per-channel registers in a `g_channel[i]` block, so that each copy can sit beside its
channel, but the role middle's catch-all rule `u_role\.` took all of them (705 cells in the copy
controller alone). The 512 boundary flip-flops `sample_q` and `ring_q` went the same way. They
are one packed array, so their names carry no channel. Every channel's samples, ring words, ring
addresses and register traffic therefore went from the capture band to the middle and back out
to the strips. The register block's per-channel read logic, which synthesis names after its
channel's register wires (an input), fell to the middle as well. The front ends' multipliers sat
in the left part of the middle, up to 85 columns from the right-hand front ends.

### Committed layout

The role strips now take the `g_channel[i]` blocks of the register block, copy controller and
readout by name, inputs included, together with the channel resets. A new `follow` list in the
floorplan names cells that take the region most of their local neighbours are in. It holds the
role's boundary registers, and 256 of them go to each strip.

The middle is split across its height instead of its width. The role middle takes the upper part
(columns 39 to 86, rows 30 to 53), where it meets both strips and the system units. The shell
middle takes rows 54 to 69, directly above both capture bands, and its MULT18 row 58 holds the
front ends' multipliers, 12 to 35 rows from their front ends. The shell middle has no EBR row,
so the event FIFO and the trigger's record RAM sit in the system region's row 22. The system
region now also runs `proc_clk`, so that the event FIFO's write side stays beside its RAM and
the Gray pointers cross within one region. Region check, image A (shell netlist `fe5a436b`):

| Region | Kind | Columns, rows | LUTs / sites | Flip-flop tiles / tiles | EBR | MULT18 |
|---|---|---|---|---|---|---|
| `role_left` | role | 2-38, 2-69 | 14,822 / 18,648 (79.5%) | 1,343 / 2,331 | 16 / 32 | 48 / 48 |
| `role_right` | role | 87-124, 2-69 | 14,822 / 19,152 (77.4%) | 1,323 / 2,394 | 16 / 32 | 48 / 48 |
| `role_middle` | role | 39-86, 30-53 | 5,758 / 8,448 (68.2%) | 484 / 1,056 | 4 / 20 | 0 / 20 |
| `system` | shell | 39-86, 2-29 | 7,913 / 9,984 (79.3%) | 831 / 1,248 | 16 / 20 | 0 / 20 |
| `shell_middle` | shell | 39-86, 54-69 | 3,563 / 5,760 (61.9%) | 401 / 720 | 0 / 0 | 18 / 20 |
| `capture_left` | shell | 2-68, 70-93 | 7,916 / 11,792 (67.1%) | 731 / 1,474 | 32 / 56 | 0 / 0 |
| `capture_right` | shell | 69-124, 70-93 | 6,123 / 9,856 (62.1%) | 590 / 1,232 | 32 / 48 | 0 / 0 |

Role strip LUTs include image B's figure and the reserve, as before. The front ends still sit
below the strips for the reason given under "Regions", and the event FIFO and record RAM sit in
the system region, more than 30 rows from the trigger. Both depart from the plan.

### Variants

Every variant ran through `flow/pnr.py` (static placer, router2, seed 1, no allow-fail option)
on one netlist, the RTL of commit 5523fc9 (shell netlist `fe5a436b`), with the floorplan script
of commit f14d3f9, up to four side by side on a shared 15-core host. V1 without its register
read rule failed the region check (`role_middle lut 6400 > 6393 (80% of 7992)`), and ran with
it. Wirelength is the annealer's last figure, and the router figures are overused wires.

| Variant | Change | Role / shell middle LUT fill | Wirelength | Overused wires | Result |
|---|---|---|---|---|---|
| V1 | per-channel copies, boundary registers and register read logic to the strips, vertical split as before | 72.0% / 59.4% | | | MULT18 overlap held at 15.9% from the placer's 448th to its 2,638th iteration, stopped in placement after 24 minutes |
| V2 | per-channel copies and boundary registers to the strips, horizontal split at rows 53/54 | 75.8% / 61.9% | 467,143 | 6,527 at the 7th iteration, lowest 3,506 at the 16th, 3,675 at the 18th | stopped |
| V3 | V2 and the role's per-channel register read logic to the strips (V1's rules, split as V2) | 68.2% / 61.9% | 446,810 | 4,643 at the 7th, lowest 194 at the 49th, 1,329 at the 82nd | stopped, committed |
| V4 | V3 and the register read logic of channels 8 to 15 to their capture band (1,500 LUTs) | 68.2% / 35.6% | 458,511 | 5,715 at the 7th, lowest 1,750 at the 24th, 1,976 at the 28th | stopped |
| V5 | V4 and the front ends' setting registers following their front ends | 68.2% / 35.3% | 458,545 | 6,578 at the 7th, lowest 1,788 at the 24th, 1,883 at the 27th | stopped |
| V6 | V5 with the split moved to rows 57/58 | 57.7% / 48.2% | 453,246 | 5,385 at the 7th, lowest 871 at the 30th, 2,416 at the 49th | stopped |

For comparison, the first disjoint layout ended at 553,224 and stalled near 20,000 overused
wires, and the earlier mixed layout ended at 410,339 on an older netlist and routed in 143
iterations. With the channels' copies out of the middle and the horizontal split (V2) the stall
fell from about 20,000 to about 3,500, and taking the register read logic out as well (V3)
brought it to a few hundred. Moving shell logic out of the shell middle (V4, V5) made things
worse, and a lower fill in the role middle (V6) did not make up for that.

We took V6 as the reference while it was still routing, so that locked builds could run beside
it. `make placement` reads the site dump written before routing, so it took V6's shell placement
at once, and four locked builds (`make pnr-a SEED=1` to `4`) started. Each applied 45,469 shell
sites (9 more bound in packing, none missing), passed the membership check (94,180 constrained
cells, 0 outside, 0 shared tiles) and compared with 0 differences over 45,478 shell cells, while
48,593 to 48,753 of the 48,919 role cells took other sites. Their wirelength was 466,489 to
474,063, and router2 levelled off at 2,500 to 4,500 overused wires by its 18th to 25th
iteration, so we stopped them. The placement file was then put back to its committed version,
because no routed reference exists to take it from.

### What the diagnostic runs show

After V3 turned, we loaded its placement as fixed sites into a second nextpnr run with router2's
congestion maps and `--timing-allow-fail`. This was a diagnostic, never sign-off. It routed
after 291 iterations and 22 minutes of router2, although the flow run of the same placement had
climbed away from 194. Its maps at the 15th iteration showed every overused wire in general
routing (H02, V02, H06, V06 and the like), none in DSP, EBR or clock wires. The worst tiles sat
on the role middle's borders with the strips (X39 to X43 and X85 to X88, rows 32 to 52), on the
readout's and register block's nets to the channels. Its timing, read by `flow/check_timing.py`:

| Clock | Required (MHz) | V3 diagnostic (MHz) | Critical path |
|---|---|---|---|
| `proc_clk` | 80 | 64.6 | role register block, `g_channel[12].read_offset` to `channel_value`, 0.94 ns logic and 14.55 ns routing |
| `sys_clk` | 125 | 122.3 | control sequencer, `spi_start` to `sequencer_running` |
| `capl_clk` | 140 | 108.8 | ADC L capture, `last_lane` to `pick_last` |
| `capr_clk` | 140 | 126.9 | ADC R capture, `taps_settled` to `eye_done` |
| `rgmii_rxc` | 125 | 136.7 | MAC receive overflow to receive FIFO data |

No hold violation was reported. The same kind of rerun of V6's placement followed V6's own
course, with its lowest figure at the 30th iteration (800) and 2,453 at the 52nd, when we stopped
it. One with `--router2-alt-weights` did worse (11,094 at the 7th iteration, 4,074 at the 27th),
and we stopped it too.

So V3's placement can route, but router2 runs close to its limit on it, and that placement
converged in one run and diverged in the other. V6's placement diverged in both. We read the cause
as the buses between the role's shared units and sixteen channels, which must cross a border of
24 rows on each side of the role middle. The `proc_clk` path above crosses that border with
14.55 ns of routing. We do not expect further floorplan rules to remove that traffic. We propose
a pipeline stage or a narrower read bus in the role's register block, and a first reduction of
the readout's `read_pair` and `info` buses within each strip, before the next layout pass.

### Not checked, or open

- No flow run of a disjoint layout has routed, so there is no routed reference, no routed
  locked build, no crossing check on routed delays, no hold result from the flow and no
  bitstream. The timing above comes from a diagnostic run.
- The committed shell placement was taken from the earlier shell netlist (`a03c863a`), so a
  locked build of today's netlist stops at the digest check until a reference routes and
  `make placement` is run again.
- Image B was not placed in the new regions, neither in full nor shrunk by the reserve's share.
- The `follow` rule and the horizontal split were tried on image A only.

## Constant drivers and the legalisation stall

After image A's role moved each channel's settings and boundary registers into the channel
(commit 24c1e42), no layout placed any more. Three static runs of the committed layout with the
channel answers gathered per group (commit 8777ee2), one of V3 itself and one with only ADC L's
capture box sat in `Strict legalising 58081 cells...` for 15 to 45 minutes until we stopped
them, and a heap run failed at once:

    ERROR: Unable to find legal placement for cell '$PACKER_GND' of type 'TRELLIS_COMB' after 10001 attempts

The packer puts each of its two constant drivers (`$PACKER_GND`, `$PACKER_VCC`) in the slice of
one flip-flop whose data input it drives, and ties every other constant input inside its own
slice. Only that one flop is left on the driver's net. The floorplan had given the drivers the
shell's default region, but the new role loads a constant into each channel's reset copy
(`channel_rst <= 1'b0`), and the packer paired the ground driver with channel 2's copy in the
left strip. That cluster has no legal site in either region, and the static legaliser looks for
one without end. Binding the drivers to a site in the shell middle let the placement finish, but
left the two paired flops without a site:

    RuntimeError: SITES: 2 cells were left unplaced: u_role.g_channel[2].channel_rst_TRELLIS_FF_Q, u_proc.synced_in_TRELLIS_FF_Q

The pre-place script now gives each constant driver the region of the flop on its data net, and
stops the build when that flop is a role cell, because the driver would then sit in a role tile
and could move between the images. On the netlist of commit 8777ee2 the check stops the build:

    constant driver $PACKER_GND follows u_role.g_channel[2].channel_rst_TRELLIS_FF_Q to role_left
    RuntimeError: FLOORPLAN: 1 role flip-flops take a constant data input, first u_role.g_channel[2].channel_rst_TRELLIS_FF_Q

The reset copies now load `rst`, which is low whenever that branch runs, and both drivers follow
shell flops (`u_proc.role_latency_seen`, `u_proc.synced_in`) into the shell middle. The
control unit's new registers also needed two more rows for the system region (8,047 LUTs,
74.8% of 10,752 sites), taken from the role middle (4,297 LUTs, 56.0% of 7,680).

## Capture halves, reset copies and image B's measured role

The committed reference of the disjoint layout missed both capture clocks on the capture half
of the capture's register bridge, which the system box held. A floorplan rule can now name a
clock: it takes the unit's flip-flops on that clock and the LUTs whose loads are all such flops,
a write port of a LUT RAM counting as a flop on its write clock. Each capture box takes its
bridge's capture half this way, and its reset synchronizer by name. The shell middle gave its
bottom four rows to the role middle (3,301 LUTs then 78% of 4,224 sites; 2,622 after the
register block was pipelined).

Runs of image A, static placer and router2, no allow-fail option, MHz after routing:

| Run | Layout and RTL | Seed | Processing | System | Capture L | Capture R | Router2 |
|---|---|---|---|---|---|---|---|
| `v3` | bridge halves, commit f57dc47 | 3 | 82.0 | 92.7 | 113.2 | 143.4 | routed |
| `v3` | the same | 1 | 79.7 | 105.0 | 126.6 | 136.8 | routed |
| `ref4` | and each aligner's slot logic and slot RAM in the capture boxes, ADC R's box widened, commit 8944c83 | 1, 2, 3 | | | | | diverged, stopped |
| `vb` | as `ref4`, slot RAMs left beside the front ends | 2, 3 | | | | | diverged, stopped |
| `vc` | as `ref4` on ADC L's side only | 2, 3 | | | | | diverged, stopped |
| `va` | `v3` boxes on the RTL of commit 8944c83 | 2 | 72.5 | 110.5 | 119.4 | 153.6 | routed |
| `ref5` | `va` with the reset synchronizers beside their loads, commit dc9075c | 4 | 81.8 | 92.5 | 130.2 | 152.2 | routed |
| `ref5` | the same | 1, 2, 3 | | | | | diverged, stopped |

In `v3` both capture clocks missed on the aligners' frame slots: frame_valid went through the
count load test and the next count into the slot RAM's write address, spread over 20 to 45
columns of the box beside the capture. The system clock missed in seed 3 on the reset
synchronizer's single output, whose branch to the event buffer was routed 10.1 ns long, and in
seed 1 on the receive parser. We gave each system unit its own registered reset copy and formed
the slot address without frame_valid (commits 8944c83 and dc9075c), which the top-level sets of
both images pass. Moving the slot logic into the capture boxes cut the capture paths in the
placer's estimate (162 to 184 MHz) but made router2 diverge on every seed we ran: overused wires
came down to a few hundred and then rose again past 3,000. That move was taken back. In `va`
the processing clock missed on the processing reset's recovery path, 6.2 ns of routing from the
control unit in the system box to a negative-edge flop of the slip check, so the reset
synchronizers of the processing and capture clocks are now placed beside their loads.

`ref5` seed 4 is the committed reference (`make reference`). Its misses are ADC L's slot path
(1.40 ns logic, 6.28 ns routing; the slot RAM still sits 40 columns from the write logic) and
the control unit's sequencer (1.29 ns logic, 9.52 ns routing, one hop of 4.5 ns between two
neighbouring tiles on the system box's top row), so both are routing detours in crowded parts of
the die, and three of four seeds did not route. We have not found what makes router2 diverge.

Image B's role was measured on this layout: 13,732, 15,095 and 7,081 LUT sites in the left,
right and middle role boxes with the hits blocks of pairs 4, 6 and 8 in the middle. With the
reserve that is 84.4%, 89.3% and 76.8% of the sites, so the 80% rule of review row E2 is not met.
The floorplan carries these figures and a written waiver to 90%, which every build prints, and
the `region-e2` check runs without the waiver and fails as a listed miss.

### Constant drivers in the second image

The first locked build of image B on this placement stopped in the router on seed 1 and seed 4
alike:

    ERROR: Failed to route arc 642.0 of net '$PACKER_GND_NET', from X65/Y59/F0_SLICE to X60/Y59/DI2_SLICE.

The packer had paired its ground driver with a different shell flop in each image
(`u_proc.role_latency_seen` bit 6 in image A, a `role_trigger` register of the trigger unit in
image B), because each role drove its identifier, trigger latency, buffer count and, in image B,
its trigger outputs from constants, so 83 shell flops loaded a constant in image A and 99 in
image B, 26 of them different. A flop's data input can only come from its own slice's LUT, and
image A's placement had filled both LUTs of image B's chosen slice. The roles now drive these
outputs from flops that load `rst` (`rtl/common/role_constant.sv`), the same 55 shell flops load a
constant in both images, and both packers pair the ground driver with
`u_proc.g_reset[9].reset_copy` and the supply driver with `u_proc.synced_in`. The
`shell-constants` check compares the two joined netlists in CI. The shell placement was then
taken again.

## The system box and the locked placement

On the RTL of commit 50ba6ba none of eleven image A references routed with router2's default
weights: `ref6` seeds 1 to 6 and, in this round, two static seeds (`refS`) and two heap seeds
(`refH`). Each brought its overuse down to 3,000 to 4,000 wires by the 20th iteration and then
climbed again, while the total of used wires kept growing.

We ran locked builds on `refS` seed 1's shell placement with `--router2-heatmap`. In a heap
placement of the role, whose wire stayed near the reference's, 69% of the overuse at the 28th and
40th iterations lay in the system box, in tiles X47 to X68, Y19 to Y32, which held the register
server, the transmit builder and packetizer and the control sequencer. That box was at 75% of its
LUT sites, the densest shell box, with half its used tiles holding all eight LUTs.

The system box now runs to row 33 and the role middle starts at row 34:

| Region | Box | LUT sites | Image A | Image B |
|---|---|---|---|---|
| `system` | 39-86, 2-33 (was 2-31) | 11,520 (was 10,752) | 70.0% (was 75.0%) | 70.3% |
| `role_middle` | 39-86, 34-57 (was 32-57) | 8,448 (was 9,216) | 50.9% | 84.4% (was 76.8%) |

With it, and with router2's alternate weights (which let the history cost do the work instead of
doubling the present cost every iteration), static seed 2 placed at 443,347 against 598,134 for
the same seed before and routed (`r8`, 581 iterations, system clock 124.7 MHz). On the next
netlist (commit 709b45a) two of three seeds routed (`r9`, `runs/image_a_locked`).

Locked builds were the other half. On `r8` seed 2's placement four static locked builds ended
their placement at 537,536 to 565,876 against the reference's 443,347 and router2 had 4,500 to
13,500 overused wires after 60 iterations; a heap locked build reached 531,342 and stalled near
1,200 after 267 iterations. nextpnr's static placer solves all cells without regard to their
regions and legalises each one into its region afterwards, so with the shell fixed it spreads
role cells into the shell's free sites and then pushes them to the nearest role border. A locked
build therefore places in two stages now (`flow/pnr.py`). The first places the whole image in
the floorplan with nothing fixed, the second binds each role cell weakly to its first-stage site,
applies the committed shell sites and lets the annealer refine the role. Regions are disjoint,
so the two never claim one site. On `r9` seed 1's placement this gave 441,134 to 454,558 of wire
and every one of four image A seeds and two image B seeds routed.

The same placements showed one more difference between the images. The role request flop and
the pending flag of the processing register block loaded one decode, and the packer paired image
A's pending flag and image B's request flop with that LUT. Image B's locked build on image A's
placement could not route the request's data:

    ERROR: Failed to route arc 26.0 of net 'u_proc.u_regs.in_role_LUT4_D_Z[3]', from X65/Y61/F6_SLICE to X64/Y59/DI5_SLICE.

The pending flag now starts from the request flop (commit b765557), and the `shell-packing`
check compares the data port of all 20,172 shell flops in the two packed images. Before the fix
it named these two flops and nothing else.

The first locked build of image B also stopped in its membership check on one shell flop that the
neighbour rule had given the system box in image B and the shell middle in image A. With a
committed placement every shell cell now takes the region of its committed site.
