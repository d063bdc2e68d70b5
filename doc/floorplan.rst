Floorplan
=========

The floorplan divides the whole LFE5U-85F into ten rectangles, seven for the shell and three for
the role. Shell and role rectangles never share a tile, so the role of either image always gets
whole logic, EBR and DSP tiles around the locked shell and never has to fill half-used slices or
break a carry chain at a shell cell. Every fabric, EBR and multiplier cell of both images is
constrained to one region. Between them the ten regions hold every LUT, EBR and MULT18 site of
the device, so no cell is left free to land in a tile of the other side.

The boxes and the rules that give units their region are in ``constraints/floorplan.json``. The
pre-place script ``flow/floorplan.py`` applies them, counts each region's sites and stops the
build when a region is short, and ``flow/check_membership.py`` checks after placement that every
cell sits in its region and that no tile holds shell and role cells. The verification flow
document describes both checks.

Device rows
-----------

The layout follows the device's special rows, not its quadrants. Logic tiles take columns 2 to
124 and rows 2 to 93. The MULT18 sites sit only in rows 10, 34 and 58, and the EBRs only in rows
22, 46, 70 and 82, with 52 sites in each row. A region border must not cut an EBR, which spans
two tiles, so every vertical border falls between EBR pairs, and the pre-place script refuses
one that does not.

The specification's estimate gives a channel of image B five MULT18, and the reserve adds one,
so a strip of eight channels needs 48. The left and right thirds of the die hold 48 MULT18 sites
each, but only if a strip spans all three multiplier rows, so each role strip runs from row 2 to
row 69. That leaves rows 70 to 93, with EBR rows 70 and 82, as the only place for
the 64 EBRs of the sixteen pre-trigger rings, so the front ends and the ADC captures form a band
along the bottom. The captures sit at its ends, next to banks 6 and 3, and the system units sit
at the top of the middle columns, next to banks 0 and 1, where the SDRAM and RGMII pins are.

Regions
-------

Columns and rows are nextpnr's tile coordinates (X, Y), with row 0 at the top. A logic tile holds
eight LUTs and eight flip-flops. Sites are counted by the pre-place script from nextpnr's bel
list, and the EBR and MULT18 columns count every site of those rows inside the box.

.. list-table::
   :header-rows: 1

   * - Region
     - Kind
     - Columns
     - Rows
     - Tiles
     - Logic tiles
     - LUT and FF sites
     - EBR
     - MULT18
     - Contents
   * - ``system``
     - shell
     - 39-86
     - 2-33
     - 1,536
     - 1,440
     - 11,520
     - 20
     - 20
     - control, Ethernet, event buffer, event FIFO, SDRAM controller, clocks and resets, the
       trigger's record RAM
   * - ``shell_middle``
     - shell
     - 39-86
     - 58-69
     - 576
     - 528
     - 4,224
     - 0
     - 20
     - trigger logic, trigger and sync inputs, event skid, register select, processing reset,
       the front ends' and the vernier's multipliers
   * - ``capture_left_core``
     - shell
     - 2-20
     - 70-93
     - 456
     - 418
     - 3,344
     - 16
     - 0
     - ADC L capture, the capture half of its register bridge, its reset synchronizer
   * - ``capture_left``
     - shell
     - 21-68
     - 70-93
     - 1,152
     - 1,056
     - 8,448
     - 40
     - 0
     - sample alignment (ADC L side), front ends 0 to 7 with their rings and registers
   * - ``capture_right``
     - shell
     - 69-86
     - 70-93
     - 432
     - 396
     - 3,168
     - 16
     - 0
     - front ends 8 to 11 with their rings and registers
   * - ``capture_right_outer``
     - shell
     - 87-103
     - 70-93
     - 408
     - 374
     - 2,992
     - 16
     - 0
     - sample alignment (ADC R side), front ends 12 to 15 with their rings and registers
   * - ``capture_right_core``
     - shell
     - 104-124
     - 70-93
     - 504
     - 462
     - 3,696
     - 16
     - 0
     - ADC R capture, the capture half of its register bridge, its reset synchronizer
   * - ``role_left``
     - role
     - 2-38
     - 2-69
     - 2,516
     - 2,331
     - 18,648
     - 32
     - 48
     - role channels 0 to 7 with their parts of the shared units, except image B's hits
       blocks of pairs 4 and 6
   * - ``role_right``
     - role
     - 87-124
     - 2-69
     - 2,584
     - 2,394
     - 19,152
     - 32
     - 48
     - role channels 8 to 15 with their parts of the shared units, except image B's hits
       block of pair 8
   * - ``role_middle``
     - role
     - 39-86
     - 34-57
     - 1,152
     - 1,056
     - 8,448
     - 20
     - 20
     - the role's shared units (image A's copy, readout and registers, image B's merge and
       registers) and image B's hits blocks of pairs 4, 6 and 8
   * - Device
     -
     -
     -
     -
     - 10,455
     - 83,640
     - 208
     - 156
     -

The shell regions hold 4,674 logic tiles and the role regions 5,781.

Fill of both images
-------------------

The figures below are the cells that the pre-place script constrained to each region in the
joined netlists, taken with the committed shell placement applied and the check stopped before
placement. Both are those of commit 9d31317 (shell netlist ``458bdaca``), image B's counted on
the copy that its builds place, with the role's carry operand inverters folded, its chains
started in their first half and its unread carry outs and constant carry ins left unconnected
(``flow/carry_outs.py``, ``flow/tests/region_e2.sh``)::

    DGTZ_FLOORPLAN=constraints/floorplan.json DGTZ_PLACEMENT=constraints/shell_placement.json \
    DGTZ_REGION_CHECK_ONLY=1 nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
      --json build/synth/image_a.json --lpf constraints/dgtz.lpf --pre-place flow/floorplan.py --no-route

LUT figures are packed LUT sites, so a carry cell counts as two.

.. list-table::
   :header-rows: 1

   * - Region
     - LUTs, image A
     - LUTs, image B
     - Flip-flops, image A
     - Flip-flops, image B
     - EBR, A / B
     - MULT18, A / B
   * - ``system``
     - 8,268 (71.8%)
     - 8,268 (71.8%)
     - 6,843 (59.4%)
     - 6,843 (59.4%)
     - 16 / 16
     - 0 / 0
   * - ``shell_middle``
     - 2,567 (60.8%)
     - 2,567 (60.8%)
     - 2,521 (59.7%)
     - 2,521 (59.7%)
     - 0 / 0
     - 16 / 16
   * - ``capture_left_core``
     - 2,203 (65.9%)
     - 2,203 (65.9%)
     - 1,443 (43.2%)
     - 1,443 (43.2%)
     - 0 / 0
     - 0 / 0
   * - ``capture_left``
     - 6,095 (72.1%)
     - 6,095 (72.1%)
     - 4,924 (58.3%)
     - 4,924 (58.3%)
     - 32 / 32
     - 0 / 0
   * - ``capture_right``
     - 1,634 (51.6%)
     - 1,634 (51.6%)
     - 1,576 (49.7%)
     - 1,576 (49.7%)
     - 16 / 16
     - 0 / 0
   * - ``capture_right_outer``
     - 1,849 (61.8%)
     - 1,849 (61.8%)
     - 1,689 (56.5%)
     - 1,689 (56.5%)
     - 16 / 16
     - 0 / 0
   * - ``capture_right_core``
     - 2,947 (79.7%)
     - 2,947 (79.7%)
     - 1,976 (53.5%)
     - 1,976 (53.5%)
     - 0 / 0
     - 0 / 0
   * - ``role_left``
     - 10,209 (78.8%)
     - 14,563 (78.8%)
     - 13,020 (69.8%)
     - 12,849 (69.0%)
     - 16 / 32
     - 32 / 40
   * - ``role_right``
     - 10,215 (77.7%)
     - 14,928 (77.9%)
     - 13,020 (68.0%)
     - 12,403 (64.8%)
     - 16 / 32
     - 32 / 40
   * - ``role_middle``
     - 4,298 (75.1%)
     - 6,382 (75.5%)
     - 2,765 (63.5%)
     - 5,371 (63.6%)
     - 0 / 15
     - 0 / 0

The seven shell regions carry the same counts in both images, as they must, because the shell
netlist and its placement are the same. Image B fills every EBR site of the two role strips.

The charge integration and the 80% rule
---------------------------------------

The strips kept 2,000 LUTs and 8 MULT18 each for the short- and long-gate charge integration,
the later change that the plan foresaw. That change is now in image B, so the reserve is retired
(``constraints/floorplan.json`` carries none), and the region check measures image B's own
demand, the larger of the build's count and the floorplan's ``image_b`` figure, now the count of
commit 2af4a7e. A role region should be filled to 80% at most, because carry chains and the
shared clock, reset and clock-enable nets of a slice keep a region from filling.

.. list-table::
   :header-rows: 1

   * - Region
     - LUT sites
     - Image B before the change (commit 18d4ac8)
     - Image B with the charges (commit 6e0defd)
     - Image B, carry changes (commit 325d4f4)
     - Image B, settings select, pile-up flag and carry starts (commit e61250c)
     - Image B, pair datapaths narrowed (commit 2af4a7e)
     - Limit at 80%
     - Limit at 90% (the former waiver)
   * - ``role_left``
     - 18,648
     - 14,554 (78.0%)
     - 16,541 (88.7%)
     - 15,955 (85.6%)
     - 15,435 (82.8%)
     - 14,699 (78.8%)
     - 14,918
     - 16,783
   * - ``role_right``
     - 19,152
     - 14,802 (77.3%)
     - 16,820 (87.8%)
     - 16,226 (84.7%)
     - 15,778 (82.4%)
     - 14,874 (77.7%)
     - 15,321
     - 17,236
   * - ``role_middle``
     - 8,448
     - 7,297 (86.4%)
     - 6,971 (82.5%)
     - 6,827 (80.8%)
     - 6,352 (75.2%)
     - 6,345 (75.1%)
     - 6,758
     - 7,603

Every role region now meets the 80% rule, and the ``region-e2`` check passes. Until commit
2af4a7e the strips needed more, and the floorplan carried a written waiver to 90%, which the
builds printed as a ``WAIVED:`` line and which it no longer carries. The first charge RTL needed
93.2%, 92.7% and 90.4%. The savings since are recorded in ``runs/ooc_units`` and
``runs/release_2_0``: small compares and counts as plain logic, the merge's head keys in block
RAM, the settings select, the pile-up flag, the carry starts without a feed-in slice, and pair
datapaths narrowed to the ranges their loops can reach. The divider and mover of channel 1 of the pair at channel 10 still sit in the
role middle, next to the right strip, and those of the pair at channel 4 in the left strip,
beside that pair's datapath (commit 18d4ac8).

Image B fills every EBR site of the two role strips. The charge integration needed none there,
because each pair joined its two fast-filter lines into one EBR and the freed one holds the delay
of the restored sample. The role middle has 5 free EBRs and 20 free MULT18 sites, and each strip
8 free MULT18 sites.

Why the layout is drawn this way
--------------------------------

The layout was reached in steps, each recorded in ``runs/floorplan``. The reasons that still
hold are these.

- Regions are given to whole slice groups. nextpnr moves a LUT with the flip-flop it feeds and a
  carry chain as one piece, so a group split across two regions has no legal site, and the
  legaliser then either fails or searches without end.
- A rule can name a clock, so a crossing's two halves can sit in different regions. Each capture
  box takes the capture-clock half of its register bridge and its reset synchronizer, which
  earlier sat in the system box and missed both capture clocks.
- The captures have boxes of their own beside their banks (``capture_left_core`` and
  ``capture_right_core``), apart from the front ends, so the capture logic stays close to its
  I/O cells and edge clock.
- ADC R's front ends are split over two boxes. With all eight in one box the placer packed them
  at 13 of 16 cells per tile next to the shell middle, and router2 diverged in that corner.
- The system box runs to row 33. At row 31 it was the densest shell region (75% of its LUT
  sites), and 69% of router2's late overuse lay in it, so it took two rows from the role middle.
  That step brought the role middle over 80% in image B.
- The front ends' multipliers sit in the shell middle's multiplier row 58, 12 to 24 rows above
  their rings in rows 70 and 82, because the capture band has no multiplier row.
- The packer's constant drivers and the flops they are paired with must be shell cells in both
  images, and the pre-place script stops the build when a constant driver would follow a role
  flop.

The plan asked for each role channel to sit beside its front end in the same band. It does not,
because a strip needs all three multiplier rows to hold image B's channels and the reserve, and
the rings then have only the bottom EBR rows left. Each front end therefore sits below its strip,
and its ring data and samples travel up to the channel through the registered role boundary.

Pictures
--------

The pictures are drawn by ``flow/placement_picture.py`` from a build's site dump, one pixel
block per tile, in these colours: role orange, ADC captures red, sample alignment yellow, front
ends dark blue, other processing units light blue, system units green.

.. figure:: ../runs/release_2_2/placement_image_a.png
   :alt: placed image A, locked build

   Image A, locked build on the committed placement (seed 1, release run of commit 9d31317,
   ``runs/release_2_2``).

.. figure:: ../runs/release_2_2/placement_image_b.png
   :alt: placed image B, locked build

   Image B, locked build on the committed placement (seed 1, release run of commit 9d31317,
   ``runs/release_2_2``). Its shell pixels are the same as image A's, because every shell cell
   sits at the same site.

The release compares the placed site of every shell cell in the two routed images. In the
release run of commit 9d31317 all eight routed builds compared with the committed placement,
and image A's and image B's builds of each seed with each other, at 0 differences over 46,994
shell cells.

What was not checked
--------------------

- The figures of image B with the charges are from the region checks of commits 6e0defd,
  325d4f4 and e61250c before placement. Image B with the charges has placed but not routed (``runs/release_2_0``).
- The figures above count constrained cells before placement. The region check also counts the
  logic tiles that each region's flip-flops need at least, given that a tile's flip-flops share
  one clock and one reset net. The highest is 71.4% of ``role_left``'s tiles in image A, against
  the limit of 80%.
