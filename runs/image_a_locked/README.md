# Image A: reference and locked builds on the disjoint layout

The builds here are on earlier shell netlists and placements. The frozen shell's reference
and its locked builds of both images are recorded in `runs/release_1_0`.

Every run here is image A, placed with the static placer and routed with router2 through
`flow/pnr.py`, with no allow-fail or allow-unconstrained option. The committed placement's runs
use the RTL of commit 57833c9 (shell netlist `0c11e073`), the third layout's first placement the
RTL of commit 709b45a (shell netlist `9d12b514`), both with router2's alternate weights; the
second layout's runs use the RTL of commit dc9075c (shell netlist `11ad6116`), the first
layout's the RTL of commit 5283a95 (shell netlist `8ce4b078`). The machine carried four to
sixteen such runs and other builds at once, so the minutes are wall-clock figures.

## Committed placement: the shell with its registered paths

The shell work on the full device's paths (commits 8bb8e6b to 739ae7a, `runs/ooc_units`) and the
transmit builder's count flags (commit 5f701c2) changed the shell, so the placement was taken
again. Of three reference seeds (`r10`), seed 3 routed first and is the committed reference
(`make reference`, `REFERENCE_SEED` 3); seeds 1 and 2 were stopped with 135 and 5 overused
wires once it had. `constraints/shell_placement.json` is its site dump (commit 57833c9).

    MEMBERSHIP: 99915 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    Info: SA placement time 353.58s
    Info: Router2 time 694.26s

The locked builds (`make pnr-a SEED=n`) placed in two stages. Seeds 1 to 3 took their first
stage from the reference runs of the same seed, which ran the same placement and then routed or
were stopped; seed 4 ran both stages through `flow/pnr.py` (10.3 minutes for the first). Each
applied 46,436 shell sites (nine more bound in packing) and compared with the reference:

    compare: 46445 and 46445 shell cells, 0 only in the first, 0 only in the second, 0 on different sites

| Run | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Hold | Crossings | Wirelength | Router2 iterations | Minutes |
|---|---|---|---|---|---|---|---|---|---|---|
| reference `r10`, seed 3 | 83.2 | 136.2 | 163.7 | 165.6 | 152.9 | none | **54 of 56 rows** | 442,906 | 391 | 23.6 |
| locked, seed 1 | 83.6 | 136.1 | 142.7 | 162.9 | 169.5 | none | 56 pass | 451,313 | 454 | 19.1 |
| locked, seed 2 | 84.8 | 125.1 | 149.5 | 157.9 | 176.1 | none | 56 pass | 449,962 | 849 | 24.1 |
| locked, seed 3 | 85.0 | **109.8** | 148.8 | 156.6 | 168.6 | none | 56 pass | 440,692 | 518 | 18.1 |
| locked, seed 4 | 85.0 | **123.1** | 160.4 | 156.2 | 158.6 | none | 56 pass | 449,238 | 518 | 18.7 |

Frequencies in MHz, targets in the header, misses in bold; minutes are the second stage's.
The committed seed 1 and seed 2 meet every clock, hold too. Every cell of every run sat in its
region. Utilization: 50,169 of 83,640 logic cells, 49,342 flip-flops, 112 EBRs and 82
multipliers, against the specification's estimate of 46,400 LUTs, 120 EBRs and 80 multipliers.
`ecppack --compress` packed seed 1's routed configuration into a 1,431,219-byte bitstream.
`make pnr-a SEED=1`, run again on commit 778cf42 with both stages through the flow, gave the same
first-stage placement as the reference run of seed 1 and the same figures as the table's seed 1
(451,313 of wire, 454 router iterations, every clock as above), and `make compare` against the
reference and against image B's seed 1 found 0 differences.

The misses:

| Run | Miss | Path | Logic, routing (ns) |
|---|---|---|---|
| seeds 3 and 4 | system clock | the transmit builder's state into the set and reset of its 400-bit header register, one net to several hundred flops | 1.04, 7.08 to 8.06 |
| reference | crossing bound | the system reset copy `g_sys_reset[4]` into ADC R's clock monitor divider reset and its synchronizer, 7.35 ns against 7.14 ns | |

The monitor's capture-clock half sits in ADC R's capture box, 50 rows and 20 columns from the
system box. A floorplan rule that kept both monitors' capture halves in the system box was
started as `r11` and stopped before it routed, because every locked build of this placement, in
both images, passes the bound; the rule is not committed. The header load wants a registered
strobe per group of header bytes.

The worst paths that met: processing is `u_align`'s launch quarter into the launch position
(about 5.0 ns logic, 6.6 to 7.0 ns routing, 83.2 to 85.0 MHz), the system clock the MDC
divider's carry chain into its enable (1.46 ns logic, 5.89 ns routing) on the reference and seed 1.

![placement of the reference](placement_reference.png)

Colours: role orange, ADC captures red, sample alignment yellow, front ends dark blue, other
processing units light blue, system units green.

## Third layout, first placement (commit 709b45a)

The system box took two rows from the role middle (`runs/floorplan`, "The system box and the
locked placement"). Of three reference seeds (`r9`), seeds 1 and 3 routed and seed 2 was
stopped at 52 overused wires after its 313th iteration when both others had routed. Seed 1 was
the committed reference and `constraints/shell_placement.json` its site dump from commit 709b45a
to commit 57833c9.

    MEMBERSHIP: 99478 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    Info: SA placement time 345.95s
    Info: Router2 time 729.72s
    PASS crossings: 1 dump(s), 56 table rows

The locked builds place in two stages (`flow/pnr.py` with `--placement`). The first places the
whole image in the floorplan on the build's seed, and the second applies the committed shell
sites, starts every role cell from its first-stage site and lets the annealer refine the role.
Seeds 1 to 3 took their first stage from the reference runs of the same seed, which ran the
same placement and then routed; seed 4 ran both stages through `flow/pnr.py`. Every locked build
applied 45,999 shell sites (nine more bound in packing) and compared with the reference:

    compare: 46008 and 46008 shell cells, 0 only in the first, 0 only in the second, 0 on different sites

| Run | Processing (80) | System (125) | Capture L (140) | Capture R (140) | Receive (125) | Hold | Crossings | Wirelength | Router2 iterations |
|---|---|---|---|---|---|---|---|---|---|
| reference `r9`, seed 1 | 88.5 | 131.3 | **137.4** | 154.6 | 178.6 | none | 56 pass | 443,473 | 390 |
| locked, seed 1 | 94.2 | **113.3** | **126.1** | 154.9 | 173.8 | none | 56 pass | 441,134 | 736 |
| locked, seed 2 | 93.8 | **119.1** | 145.7 | 142.8 | 185.5 | none | 56 pass | 454,558 | 546 |
| locked, seed 3 | 87.5 | 130.8 | 145.0 | 155.8 | 180.3 | none | 56 pass | 446,477 | 872 |
| locked, seed 4 | 91.5 | **122.3** | **127.0** | 153.8 | 184.4 | none | 56 pass | 447,719 | 418 |

Frequencies in MHz, targets in the header, misses in bold. Seed 3 meets every clock, hold too.
Every cell of every run sat in its region. Utilization: 50,097 of 83,640 logic cells, 48,977
flip-flops, 112 EBRs and 82 multipliers, against the specification's estimate of 46,400 LUTs,
120 EBRs and 80 multipliers.

The misses are three shell paths:

| Clock | Runs | Path | Logic, routing (ns) |
|---|---|---|---|
| capture L | reference, seeds 1 and 4 | ADC L's frame slot count into the write address of the slot RAM, which sits 40 columns away | 0.94 to 1.40, 5.87 to 6.94 |
| system | seeds 1 and 2, and image B's locked build | the transmit builder's header count through eight LUTs into its state | 1.84, 6.26 to 6.99 |
| system | seed 4 | a system reset copy into the event buffer's close logic | 1.65, 6.52 |

Commit 8bb8e6b writes the frame slot through a register stage, commit 5f701c2 keeps the
builder's count flags in flops, and the event buffer's ready port got a reset copy of its own
(commit dcaa1df). These change the shell, so the placement was taken again for them (commit 57833c9, above).

Its picture is not kept. Before the two stages, four static locked builds (seeds 1 to 4) on the shell placement of the
layout's first reference (`r8`, seed 2, RTL of commit c27900a) ended their placement at
537,536 to 565,876 of wire against that reference's 443,347, and router2 had 4,500 to 13,500
overused wires after 20 to 60 iterations; a heap locked build reached 531,342. nextpnr's static placer spreads cells without regard to their regions and
legalises each into its region afterwards, so around a fixed shell the role cells it spread
into the shell's free sites were pushed to the region borders (`runs/floorplan`).

## Second layout: the earlier reference

The layout of `runs/floorplan` ("Capture halves, reset copies and image B's measured role") was
run on the RTL of commit dc9075c (shell netlist `11ad6116`) on four seeds. Seed 4 routed in 30.1
minutes and was the committed reference until commit 709b45a; router2 diverged
on seeds 1 to 3, which were stopped.

    MEMBERSHIP: 99456 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    Info: SA placement time 472.11s
    Info: Router2 time 604.45s
    build/pnr/ref5_s4: hold: none

| Clock | Target (MHz) | `ref5`, seed 4 (MHz) | Critical path |
|---|---|---|---|
| `proc_clk` | 80 | 81.8 | met |
| `sys_clk` | 125 | 92.5 | the control unit's sequencer, 1.29 ns logic and 9.52 ns routing, one hop of 4.52 ns between tiles (61,30) and (60,30) |
| `capl_clk` | 140 | 130.2 | ADC L's frame slot count into the slot RAM's write address, 1.40 ns logic and 6.28 ns routing, the RAM 40 columns from the logic |
| `capr_clk` | 140 | 152.2 | met |
| `rgmii_rxc` | 125 | 177.4 | met |

`flow/check_crossings.py` found the receive reset synchronizer's input unlisted, because with a
reset copy per system unit synthesis names that flop after its output net (`u_eth.rx_rst`); with
the name added to its entry (commit 041855f) all 57 listed crossings pass. Utilization:
50,091 of 83,640 logic cells, 48,961 flip-flops, 112 EBRs and 82 multipliers, against the
specification's estimate of 46,400 LUTs, 120 EBRs and 80 multipliers for image A.

Its picture is not kept. Four locked builds on this placement (`make pnr-a SEED=1` to `4`, the same netlist) applied every
shell site and placed the role again, but with far more wire than the reference, and router2
made little progress. We stopped them when the roles' constant outputs changed the netlist
(commit 50ba6ba):

| Seed | Wirelength after placement | Router2, last reading |
|---|---|---|
| reference, seed 4 | 493,105 | routed |
| 1 | 586,053 | 23,498 overused at iteration 9 |
| 2 | 601,499 | 27,267 at iteration 6 |
| 3 | 619,542 | 35,004 at iteration 4 |
| 4 | 605,264 | 27,032 at iteration 6 |

Two locked builds with the heap placer stopped at once on a role flop of the left strip
(`Unable to find legal placement for cell 'u_role.g_channel[1].u_settings.baseline_TRELLIS_FF_Q_9'`).
After commit 50ba6ba the committed placement no longer fits today's netlist (README known issue
3), and six reference seeds of that netlist (`ref6`, seeds 1 to 6) diverged in router2.
Three more seeds with router2's alternate weights (`ref7`, seeds 3, 4 and 6) were still routing
when the build machine was replaced: seed 3 had 4 overused wires at its 844th iteration, seed 6
159 and seed 4 1,211. They were stopped there and their logs were lost.

## First layout

### References

The first layout of the session that routed split ADC R's front ends over two boxes (commit
ceac7bb, run `refC`). Of three seeds, seed 3 routed in 36 minutes, seed 2 came down to one
overused wire and seed 1 to 30 before we stopped them. Its critical paths showed that three
units had cells far outside their own box, so the committed layout takes every cell named after
a wire of the captures, control, Ethernet, SDRAM controller and event buffer into their own
regions (not only the cells that drive such a wire), and moves the alignment's ADC R write side
into ADC R's box through its clock. Seed 3 of that layout (`next`) is the committed reference:
`make reference` runs seed 3, and `constraints/shell_placement.json` is its site dump.

    MEMBERSHIP: 99144 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    Info: SA placement time 553.97s
    Info: Router2 time 587.81s
    Info: Routing complete.

| Clock | Target (MHz) | `refC`, seed 3 (MHz) | Committed reference, seed 3 (MHz) | Reference's critical path |
|---|---|---|---|---|
| `proc_clk` | 80 | 67.7 | 85.7 | a discriminator setting (`u_proc.window`) through channel 14's hit logic, 1.29 ns logic and 10.37 ns routing |
| `sys_clk` | 125 | 123.6 | 125.1 | the register server's response memory to its cache word, 0.57 ns logic and 7.42 ns routing |
| `capl_clk` | 140 | 112.0 | 116.9 | ADC L's register bridge: its request synchronizer's decode sits in the system region (column 39, row 31) |
| `capr_clk` | 140 | 111.5 | 108.6 | the same in ADC R's bridge (column 86, row 31) |
| `rgmii_rxc` | 125 | 166.1 | 130.3 | met |

`refC`'s worst paths were the processing register read (13.1 ns of routing), ADC L's word
search and the Ethernet builder reaching cells in the shell middle, and ADC R's frame valid
reaching the alignment's slot memory. The committed layout meets the processing, system and
receive clocks and misses only the two capture clocks, both on the capture half of their
register bridge, which `u_control\.` now takes into the system region with its input-named
cells. The next layout (`next2`, seed 3, not committed) gave each bridge's capture half to its
capture box. It routed at 155.8 MHz on ADC R's clock (met) and 132.5 MHz on ADC L's, but the
bridges' system-clock flops went back through the clock rule to the shell middle, which also
lists the system clock, and the system clock fell to 62.5 MHz and the processing clock to 75.2.
The layout after it must send those flops to the system region itself.

Hold: none in either reference (`flow/check_timing.py`). Router2 brought the committed
reference from 3,827 overused wires at its seventh iteration to 55 at the 30th, 1 at the 100th
and 0 at the 126th. Utilization: 50,414 of 83,640 logic cells, 48,326 flip-flops, 112 of 208
EBRs and 82 of 156 multipliers, against the specification's estimate of 46,400 LUTs, 120 EBRs
and 80 multipliers for image A.

`flow/check_crossings.py` passed all 57 listed crossings on both references, once the processing
register bridge's held-reset copy was added to its entry: synthesis names that flop after its
top-level net (`proc_trigger_hold`), not after the bridge. The Gray pointers show at most 0.99 ns
of skew against bounds of 5.1 and 6.0 ns, and ADC R's frame count, which had missed its bound on
the old regions (7.36 against 7.1 ns), arrives in 1.04 to 1.67 ns in `refC`.

The picture of that reference is not kept; the one above is the second layout's.

### Locked builds

`make placement` took the reference's sites and `make pnr-a SEED=1` to `4` ran side by side,
first on `refC`'s placement and then on the committed one. Each applied the placement and placed
the whole role again. On `refC`'s placement:

    PLACEMENT: applied 45669 shell sites, 9 bound in packing, 0 committed sites without a cell
    MEMBERSHIP: 99144 constrained cells, 0 outside their region, 0 tiles with shell and role cells, 0 without a site
    compare: 45678 and 45678 shell cells, 0 only in the first, 0 only in the second, 0 on different sites

| Seed | Role cells on other sites than in `refC` | Wirelength after placement | Router2, last reading |
|---|---|---|---|
| 1 | 53,522 of 53,683 | 515,148 | 9,160 overused at iteration 12 |
| 2 | 53,205 of 53,683 | 526,121 | 12,465 at iteration 8 |
| 3 | 53,185 of 53,683 | 502,328 | 4,361 at iteration 19 |
| 4 | 53,168 of 53,683 | 506,176 | 10,836 at iteration 8 |

`refC` itself ended its placement at 448,189. With the shell fixed the placer left the role 12 to
17% more wire, and router2 started from far more overuse (4,000 to 14,000 wires at its sixth to
nineteenth iteration, against about 500 in the reference) and took about a minute per iteration.
We stopped them when the committed placement replaced `refC`'s.

On the committed placement, seed 1 routed in 31.5 minutes (placement wirelength 449,433, 0
overused wires at router2's 257th iteration), with no allow-fail option:

    compare: 45678 and 45678 shell cells, 0 only in the first, 0 only in the second, 0 on different sites

| Clock | Target (MHz) | Committed reference (MHz) | Locked build, seed 1 (MHz) |
|---|---|---|---|
| `proc_clk` | 80 | 85.7 | 68.5 |
| `sys_clk` | 125 | 125.1 | 117.5 |
| `capl_clk` | 140 | 116.9 | 113.1 |
| `capr_clk` | 140 | 108.6 | 112.1 |
| `rgmii_rxc` | 125 | 130.3 | 131.8 |

Hold: none. All 57 listed crossings are within their bounds. Its processing path is the shell's
processing register read again (`g_read[9].read_register` through the channel read multiplexer
into `g_read[8]`'s group cone, 14.6 ns), and its system path the Ethernet receive parser, both
shell paths whose cells sit where the reference put them but whose routes differ. Locking the
shell's cells does not lock its routing, so a shell path that the reference meets only by its
route is not met in every image; these paths need a register, not a floorplan. Seeds 2 to 4 of
the committed placement had 8,000 to 10,000 overused wires after 8 to 14 iterations when this
tree was landed and were stopped there.

### What failed, and the fixes

- Placement stalled after image A's channel reset copies began to load a constant; see the
  floorplan runs, section "Constant drivers and the legalisation stall".
- The layout before `refC` (ADC R's front ends in one box of 27, then 35 columns) routed down to
  47 to 62 overused wires and then diverged on every seed, also after the processing register
  block's settings moved beside the front ends (commit 5283a95). router2's congestion maps put
  80% of the last overuse in the corner of that box next to the shell middle, where the placer
  had packed the front ends of channels 8 to 15 and their register logic at 13 of 16 cells per
  tile. Splitting the box in two fixed it.
- The locked builds leave more wire than the reference and route far more slowly. We have not
  found why the placer does worse around a fixed shell.

### Not run

Bitstreams, the netlist smoke test, coverage, image B and the comparison of shell sites between
the two images.
