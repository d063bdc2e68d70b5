# Image A, first full-device runs

These runs took image A through nextpnr-ecp5 0.11 with the real pin plan
(`--85k --package CABGA756 --speed 8`, router2, no allow-fail or allow-unconstrained option).
They settled the plan's three first-build risks, found why the floorplan would not place and
why routing would not converge, and produced the first routed image A. It misses every clock
but the receive clock. The committed shell placement file comes from the `reference` run below;
the full-size demonstration that a later build reproduces a shell placement was made on the
netlist of the `b2_a_regions` run.

## Result

Two routed runs, both image A on seed 1 with the floorplan's four regions and the static
placer. `b2_a_regions` is the RTL of commit 4cb110f (shell netlist `aeb8b4e3`); `reference`
is the RTL of commit d2bcb71 (shell netlist `a03c863a`), with the fixes for the first run's
worst paths, and is the build the committed shell placement comes from. nextpnr exited with
the timing errors below after writing the routed design, the bitstream text and the crossing
dump.

| Clock | Required (MHz) | `b2_a_regions` (MHz) | `reference` (MHz) | Met |
|---|---|---|---|---|
| processing (`proc_clk`) | 80 | 63.4 | 63.1 | no |
| system (`sys_clk`) | 125 | 70.2 | 77.0 | no |
| capture L (`capl_clk`) | 140 | 84.8 | 110.6 | no |
| capture R (`capr_clk`) | 140 | 79.7 | 105.8 | no |
| RGMII receive | 125 | 138.7 | 139.9 | yes |
| PLL output before the switch, fallback, phase clock | 80, 62.5, 40 | 298.6, 726.2, 877.2 | 1282.1, 695.4, 887.3 | yes |

    ERROR: Max frequency for clock                '$glbnet$proc_clk': 63.11 MHz (FAIL at 80.00 MHz)
    ERROR: Max frequency for clock                '$glbnet$capr_clk': 105.83 MHz (FAIL at 140.02 MHz)
    ERROR: Max frequency for clock                '$glbnet$capl_clk': 110.63 MHz (FAIL at 140.02 MHz)
    ERROR: Max frequency for clock                 '$glbnet$sys_clk': 76.99 MHz (FAIL at 125.00 MHz)

The reference run placed in 10 minutes and routed in 9 (router2, 143 iterations), 29.7 minutes
in all. nextpnr-ecp5 0.11 checks hold within each clock and prints a line of hold violations
only when it finds some. `flow/check_timing.py`, written later, read both routed logs and found
no hold violation in either (`hold: none`). `ecppack --compress`
packed both routed designs (bitstreams not committed). `flow/check_crossings.py` on the routed
dumps passed every crossing but the held frame count from the processing domain to the capture
domains: 7.11 and 8.17 ns in `b2_a_regions`, and 7.36 ns for ADC R only in `reference`, against
7.1 ns. The event FIFO's Gray pointers showed 1.70 and 0.78 ns of skew, then 0.23 and 0.61 ns,
against 6.0 ns.

Utilization of the reference run, with the specification's estimates for image A:

| Resource | Used | Device | Estimate |
|---|---|---|---|
| LUT cells (`TRELLIS_COMB`) | 52,176 | 83,640 | 46,400 |
| Flip-flops | 43,356 | 83,640 | |
| EBR | 112 | 208 | 120 |
| MULT18X18D | 82 | 156 | 80 |

The synthesized netlist counts 46,925 LUTs (commit 4cb110f), of which the capture takes 7,013
against 2,400 estimated and the role 22,225 against 20,800; the other cells are carry halves and
LUT RAM.

![placement](placement_image_a.png)

The picture shows the reference placement by unit: role (orange), front ends (dark blue),
trigger and processing registers (light blue), capture (red), sample alignment (yellow), system
units (green) and the rest (grey).

## Worst paths and the fixes that followed

| Clock | Worst path | Delay | Fix (commit d2bcb71) |
|---|---|---|---|
| processing | vernier arrival, a modulo 14 and the register block's read multiplexer in one cycle | 15.8 ns | alignment status registered in two steps |
| system | network request address through the control unit's decode and read multiplexer | 14.3 ns, 12.4 of it routing | control registers the host request first |
| capture L and R | capture frame valid to the sample slots' write address, slots placed in the middle | 11.8 and 12.6 ns, 11 of it routing | each side's slots in its capture's region |

The reference run shows the next worst paths, which are not fixed yet:

| Clock | Worst path in `reference` | Delay |
|---|---|---|
| processing | the modulo 14 of the vernier arrival alone, now in its own cycle (a 64-entry table would do) | 15.9 ns |
| system | the control unit's register decode and read multiplexer, about ten LUT levels | 13.0 ns |
| capture R | the bridge's held address through the capture's register read multiplexer | 9.4 ns |
| capture L | the training's run bookkeeping to its pick enable | 9.0 ns |

## Frame clock pin to both the PLL and the frame lane

The first run stopped in packing:

    ERROR: DELAYF 'u_capture_l.g_lane[8].u_delay' must be connected directly to top level input or output
    ERROR: Packing design failed.

nextpnr packs a DELAYF (and an IDDRX2F) only when the pad net has no other load, and ADC L's
frame clock pin also fed the processing PLL. The fix is on the board: ADC L's frame clock is
fanned out to two LVDS pairs, one on the PLL's dedicated input `LLC_GPLL0T_IN` (port
`adc_l_fco_ref`) and one into the frame lane's I/O cell (port `adc_l_fco`). The review record
carries it as D6.

## Edge clock to every lane at 280 MHz

Both edge clocks are promoted to ECLK0 of their bank and reach all nine lane I/O cells:

    Info: Promoted 'u_capture_l.edge_clock' to bank 6 ECLK0.
    Info: Promoted 'u_capture_r.edge_clock' to bank 3 ECLK0.

nextpnr reports no timing on the edge clock to IDDRX2F paths, so this rests on the dedicated
edge clock routing, not on a timing figure.

## Fixed placement of packed cells

Packing keeps the synthesized cell names, except for carry halves, which it may rename from a
running count; the joined netlist lists every shell cell before any role cell, so the numbers
come out the same in every image. The pre-place script sets each shell cell's `BEL` from the
placement file, and the file records the shell netlist's digest so that a build with another
shell stops instead of applying it.

At full size, the shell sites of `b2_a_regions` were written to a placement file and applied to
a build of the same netlist on seed 2:

    PLACEMENT: applied 48689 shell sites, 9 bound in packing, 0 committed sites without a cell
    compare: 48698 and 48698 shell cells, 0 only in the first, 0 only in the second, 0 on different sites

46,796 of the 47,340 role cells took other sites in the second build. That build then stopped
before routing on an assertion (`bel != BelId()`): the static placer had left 9,715 role cells
unplaced, mostly carry chains and the cells packed with them, around the fixed shell cells.
The same happened in an earlier locked build (9,385 cells). The site dump now stops a run that
leaves a cell unplaced. Two locked builds of the reference placement with the heap placer, one
with and one without regions, had applied all 48,806 movable shell sites and were still placing
the role when this record was written; they are not part of it.

## Floorplan regions and routing

| Run | Placer | Regions | Result |
|---|---|---|---|
| 1 | static | strips, system, middle | region check failed: 12 EBR sites for 14 in the system block; block extended to row 47 |
| 2 | static | as run 1 | stalled in "Strict legalising 53302 cells" for more than 20 minutes |
| 3 | static | none | placed in 18 minutes; router2 stayed near 18,000 overused wires |
| 4, 5 | heap | as run 2, then carry chains by neighbours | "Unable to find legal placement for cell '$nextpnr_CCU2C_969$CCU2_COMB0'" |
| 6, 7 | static | as run 5, I/O cells left out | stalled in legalisation |
| 8 | static and heap | packer groups kept in one region (`runs/floorplan`) | placed |
| 9 | static, heap | none, after replicating high-fanout registers | router2 fell below 13,000 overused wires by iteration 5 |
| 10 | static | as run 8, after replication | routed in 60 iterations |

Routing did not converge before the replication because one register drove all sixteen channels
on many control nets, and Yosys had merged the per-channel copies that existed (one strobe net
had 2,098 loads). router2's congestion report listed those nets first. Each channel now has its
own copy, loaded in the same cycle.
