Verification flow
=================

Several checks sit beside the unit tests. The crossing check reads the routed images and shows
that every clock crossing is listed, synchronized and within its delay bound, which nextpnr cannot
do because it times each clock alone and ignores false paths. The region checks show that the
floorplan can hold both images and that placement kept to it, and the timing check reads the
figures of every routed run, hold included. The planted-bug run puts drawn faults into copies of
the design and its constraints and shows that the CI checks catch each of them.

Floorplan region checks
-----------------------

The pre-place script ``flow/floorplan.py`` gives every fabric, EBR and multiplier cell a region
from ``constraints/floorplan.json``. A region is a shell region or a role region, and the boxes
never overlap, so no PLC, EBR or DSP tile can take cells of both sides. The script refuses
overlapping boxes and a border that cuts an EBR's pair of tiles. Cells that the packer renamed
from a running count (carry cells, ``$nextpnr_CCU2C_<n>``) take the side of their slice group,
or of most of their neighbours when the whole group was renamed, and the same split decides which
cells the shell placement file holds. The packer's constant drivers (``$PACKER_GND`` and
``$PACKER_VCC``) join no slice group, because they feed flip-flops of both sides without sharing
their slices. Each of them does share the slice of exactly one flip-flop, the one left on its net
that loads the constant as data, so the driver takes that flop's region. When that flop is a
role cell the script stops with ``FLOORPLAN: ... role flip-flops take a constant data input``,
because the driver would then sit in a role tile and could move between the images, so role
flops never load a constant (``flow-constant-flop`` shows the check on a small design). Cells whose names do not tell their channel, such as the role's packed boundary
registers, are listed under ``follow`` and take the region most of their local neighbours are in.

The site-count check then compares each region's demand with its LUT, flip-flop, EBR and MULT18
sites, counted from the device database. The demand of a resource is the larger of this build's
count and the region's ``image_b`` figure, plus its ``reserve`` for the later change. LUTs and
flip-flops must stay within the region's ``fill`` limit (0.8 for every region), EBR and MULT18
within the sites. A third count covers the way nextpnr packs flip-flops: the eight flip-flops of
a logic tile share one clock and one LSR net, and the two of a slice share a clock enable. The
check groups each region's flip-flops by clock and LSR, then by clock enable, and counts the
tiles they need at best (``ff_tiles``), which must also stay within the limit. A region whose
flip-flops fill 75% of its sites but come in many reset groups can need far more tiles than that.
A shortfall stops the run with ``REGION CHECK FAILED`` and one entry per short resource.
``DGTZ_REGION_CHECK_ONLY=1`` stops after the check, which takes about a minute on image A.

A rule in the floorplan can name a clock. It then takes the unit's flip-flops on that clock and
the LUTs whose every load, through up to four LUT levels, is such a flop, a write port of a LUT
RAM counting as a flop on its write clock. The capture boxes take the capture half of their
register bridge this way and leave the system half to the system box.

A floorplan can carry a ``waiver`` with a role fill limit and its reason, which every build then
prints as a ``WAIVED:`` line. The committed floorplan carried one to 0.9 while image B with the
charge integration needed more than 80% of the role strips, and dropped it once image B fitted
at 80% (README known issue 2). ``flow/tests/region_e2.sh`` runs the
check on image B's netlist with ``DGTZ_NO_WAIVER=1`` and passes. Two trial settings of
``flow/pnr.py`` serve image B's studies and never a sign-off build: ``--role-fill`` sets the role
regions' limit, and ``--shrink-role`` cuts from the top of each role strip the logic rows its
reserve would take at that limit and drops the reserve.

The packer puts each constant driver in the slice of one flop that loads the constant, and which
flop it picks depends on all such flops of the netlist. Roles therefore drive their constant
outputs from flops (``rtl/common/role_constant.sv``), so that no shell flop loads a constant in
one image only. ``flow/tests/shell_constants.sh`` compares the shell flops that load a constant
in the two joined netlists, and fails on a copy of image B with one more.

A flop takes its data on ``DI`` from the LUT of its own slice or on ``M`` from any wire. Where one
LUT output is the data of several flops, the packer chooses which of them shares the LUT's slice,
and its choice follows the order of the whole netlist. The processing register block's role
request and pending flag once loaded the same decode, image A paired the pending flag with it and
image B the request, and image B's locked build could not route that flop's data. The pending
flag now starts from the request flop. ``flow/tests/shell_packing.sh`` packs both images, writes
the port of every shell flop with ``flow/dump_packing.py`` and compares them with
``flow/check_shell_packing.py``. It fails on a dump of image B with one flop moved from ``DI``
to ``M``, and on the dumps of the earlier netlists it reports the two flops above.

The committed shell placement names most cells as synthesis does. A carry cell that the packer
creates takes a number from one count over the whole netlist, so it has another name in each
image, and ``flow/cell_keys.py`` keeps it under its type and the nets on its ports instead.
When a build applies the placement, every shell cell takes the region that holds its committed
site. The rules above weigh role neighbours too, so a shell cell whose vote is close can land in
another region in image B than in the reference, and the first locked build of image B stopped
on exactly one such flop (``u_proc.u_regs.in_role``, committed to the shell middle and voted into
the system box).

After placement the pre-route script ``flow/dump_sites.py`` writes the site of every cell and runs
``flow/check_membership.py`` on it with the region of every cell (``regions.json`` in the run's
folder). The run stops before routing when a cell sits outside its own region, a tile holds shell
and role cells, or a constrained cell has no site. The check also runs alone::

    python3 flow/check_membership.py --sites build/pnr/reference/shell_sites_all.json \
        --regions build/pnr/reference/regions.json

A build that applies the shell placement places in two stages. ``flow/pnr.py`` first places the
whole image in the floorplan on the build's seed with nothing fixed (``--place-only``, which
stops after the site dump and the membership check). The second stage binds every role cell
weakly to its first-stage site, applies the committed shell sites and runs the placer again.
nextpnr's static placer takes every bound cell as placed, so only its annealer moves the role,
around the committed shell. The regions are disjoint, so a role site of the first stage is never
a committed shell site, and the script stops if one lies outside the cell's region. Without the
first stage the static placer, which solves all cells without regard to their regions and then
legalises each into its region, left the role 20 to 27% more wire around a fixed shell, and the
builds did not route (``runs/floorplan``). Every build routes with router2's alternate weights.

On some seeds of image B the first stage's static placer never leaves its strict legaliser,
because a few role-middle LUT RAMs without a read flop find no tile with three free slices
(``runs/image_b_pnr``), while the seeds that legalise do so within 15 s. ``flow/pnr.py`` stops a
first stage whose log has ended in that step for 2 minutes, or that has run for 90 minutes, and
places it again from the build's seed plus 100, then plus 200, and only then with the heap
placer, whose placements carried 15 to 18% more wire. The
second stage always runs on the build's own seed, and the first stage's placer and seed are kept
in the build's ``first_stage.json`` and summary.

``flow/tests/region_check_fails.sh`` runs the site-count check on image A's netlist with three
floorplans side by side, about 90 s. ``flow/tests/membership_fails.sh`` runs the membership check
on small site dumps in ``tests/cases/membership/``.

.. list-table:: Cases of the region tests
   :header-rows: 1

   * - Case
     - Input
     - Expected result
   * - short
     - ``floorplan_short.json``: every role cell in a 19 by 20 tile box
     - LUT, flip-flop, EBR and MULT18 short
   * - fill
     - ``floorplan_fill.json``: an ``image_b`` figure of 36,000 flip-flops in 43,520 sites
     - flip-flops over 80% of the sites, nothing else short
   * - committed
     - ``constraints/floorplan.json``
     - passes
   * - inside
     - every cell in its region
     - passes
   * - outside
     - a role carry cell one row below its region, beside a shell flop
     - one cell outside, one tile with both sides
   * - wrong-box
     - capture box moved one column to the right
     - one cell outside
   * - missing-site
     - the ring's EBR has no site
     - one cell without a site
   * - no-regions
     - region file without cells
     - refused

Carry netlist changes of image B
--------------------------------

Image B's role is placed from a netlist that differs from the synthesized one in three ways that
keep its logic. The join folds every role inverter or buffer that only feeds carry cell operands
into those carry cells' tables (``flow/join.py --fold-carry-inverters``). It also starts every
role chain that has a constant carry in with a half that ignores that input
(``--start-carry-chains``). A carry half whose propagate LUT4 is zero passes on its generate
LUT2, the table's four low bits on B and A. Where the chain's last half is unread, every half
moves up by one behind a half with all inputs tied high and a table of 0x0008 (carry in 1) or
0x0000 (carry in 0). Otherwise the first half keeps A and B, its C and D are tied high, and its
low table bits give the carry out of bit 0, while a LUT4 beside it forms the bit's sum from the
old table. The copy that ``flow/pnr.py`` hands to nextpnr then leaves every role carry out that
nothing reads unconnected, and the carry in of every chain whose first half ignores it
(``flow/carry_outs.py``), so that the packer adds neither a pass-out nor a feed-in slice. Of the
role's 499 chains, 290 are moved up and 209 started in place, which saves 789 packed LUT sites
(63,861 to 63,072 for image B). The folded and started netlist is the one the netlist smoke test
runs. A fold that leaves the tables alone fails that test (role register 8108 reads 00021700
against 00000000 in the model).

Two CI checks run the same code on a case of their own, ``tests/cases/carry_chains``, a
registered unit of subtractions, negations, compares and sums placed once as the role and once
as the shell. ``flow/tests/carry_fold.sh`` (``flow-carry-fold``) folds it, compares the result
with the fold rule worked out apart (including probe LUTs that must stay, such as one that loads
a LUT or a shell carry cell), and runs the original and the folded netlist side by side in
Icarus over 4,000 random operand sets, with the project's cell models. It also plants a fold that
keeps the old tables, which must differ. ``flow/tests/carry_outs.sh`` (``flow-carry-outs``)
checks the count and every other cell of the copy, refuses three planted copies (a read carry
out dropped, a shell carry out dropped, an unread role carry out kept), and packs both netlists,
which must differ by two packed LUT sites per dropped carry out (340 and 330 for 5).
``flow/tests/carry_heads.sh`` (``flow-carry-heads``) starts the case's chains (3 moved up, 4 in
place), checks that only role carry cells changed and one sum LUT was added per chain started in
place, and runs the started netlist and the one with its carry ins unconnected against the
original in Icarus, where both must match with no unknown bit. A start half with the other
constant and inverted sum LUTs must both differ, and the packed copies with and without the
freed carry ins must differ by two LUT sites per chain (334 and 320 for 7).

Shell netlist digest
--------------------

The committed shell placement names the cells of one shell netlist, and it records that
netlist's SHA-256 as ``shell_netlist_sha256``. ``flow/join.py`` writes the digest of the shell
netlist it joins beside each image (``build/synth/image_a.json.shell_sha256``) and into the
image's top-level attributes. ``make shell-digest`` runs ``flow/check_shell_digest.py`` on the
last synthesis. It hashes ``build/synth/shell.json`` again and reads the digest beside each joined
image, which must be one SHA-256 value and equal to the attribute inside the image. Every digest
must equal the placement's. A missing file, a value that does not parse or any difference fails
the check. It synthesizes nothing, so CI runs it after ``synth`` (``shell-digest``), and the
release runs it as its ``shell-netlist`` row.

The source attributes of the netlist hold each file's path relative to the repository, so a
moved file changes the digest as well as changed logic does. ``flow/tests/shell_digest_fails.sh``
(``shell-digest-fails``) therefore copies ``rtl/common``, ``rtl/shell``, the Makefile and the
scripts of the shell's synthesis into ``build/shell_digest_fails/tree`` under the same relative
paths. It changes one term of the trigger pin's edge detector in ``proc_pin_edge.sv``
(``level[1] && !level[0]`` becomes ``level[1] && level[0]``) and synthesizes the copy with the
Makefile's own rule. The check must fail on that netlist and pass on the netlists of the synth
check. Small stand-ins of a joined image and of the placement cover the damaged inputs. The
synthesis takes 70 to 100 s, and the other cases take under a second. Run with the argument
``control``, the script leaves the copy unchanged, and the copy then gave the committed digest
``458bdaca`` (commit 9d31317), so the changed case fails on the logic alone.

.. list-table:: Cases of the shell digest test
   :header-rows: 1

   * - Case
     - Input
     - Expected result
   * - unchanged
     - shell and both joined netlists of the synth check
     - passes
   * - stand-in
     - a small joined netlist whose digests equal the placement's
     - passes
   * - side-file-missing, side-file-short
     - no digest beside the netlist, or only its first 8 digits
     - refused
   * - side-file-differs
     - another digest beside the netlist and in its attribute
     - differs from the placement's
   * - attribute-differs
     - the attribute disagrees with the file beside the netlist
     - refused
   * - netlist-missing
     - a shell netlist that does not exist
     - refused
   * - placement-without-digest, placement-cut
     - a placement without ``shell_netlist_sha256``, or cut before its closing brace
     - refused
   * - changed-shell
     - copied shell with one changed term, synthesized
     - differs from the placement's

Timing and hold check
---------------------

nextpnr-ecp5 checks hold within each clock, and after routing it prints
``N Hold/min time violations (showing 10 worst paths)`` only when N is above zero, so a clean log
has no hold line at all. ``flow/check_timing.py`` therefore reads the whole timing section after
``Routing complete.``: the Fmax line of every clock, the hold summary and each shown hold path
when there is one, and the slack histogram, which closes every report. A missing section, an Fmax
or hold line that does not parse, or fewer hold paths than the summary announces fails the check
(exit 2). Hold is reported as ``hold: none`` or as the count with the worst slack, which is the
running total on the path's ``hold`` line.

The check then compares the Fmax lines with the design's clock table, ``CLOCK_TARGETS`` in
``flow/check_timing.py``. A clock is named as nextpnr prints it, less the ``$glbnet$`` prefix of
a global buffer and the ``$TRELLIS_IO_IN`` suffix of a pad. The check fails (exit 1) unless every
clock of the table is in the log, timed at its target and met, and every clock in the log is in
the table. A renamed ``proc_clk`` net, for example, is timed at nextpnr's default or not at all,
and shows up as ``proc_clk`` missing and an unknown clock.

.. list-table:: Clock table
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Target from
   * - ``proc_clk``
     - 80
     - LPF net frequency
   * - ``sys_clk``
     - 125
     - LPF net frequency
   * - ``capl_clk``, ``capr_clk``
     - 140
     - derived by nextpnr from the bit clock's 280 MHz pin frequency
   * - ``rgmii_rxc``
     - 125
     - LPF pin frequency
   * - ``phase_clk``
     - 40
     - derived by nextpnr from the processing PLL
   * - ``u_clock_reset.pll_clk``
     - 80
     - derived by nextpnr from the processing PLL
   * - ``u_clock_reset.fallback_clk``
     - 62.5
     - derived by nextpnr from the system PLL

nextpnr keeps every period in whole picoseconds, so a target within 1.5 ps of the table's period
counts as the table's. The capture clocks' period is twice the bit clock's 3,571 ps, and the log
gives their target as 140.02 MHz.

The last line of the output gives the verdict, each clock's Fmax against its target and the hold
result. ``--clocks`` takes another table as a JSON map of names to MHz, for small test designs::

    python3 flow/check_timing.py build/pnr/a_seed1/nextpnr.log
    python3 flow/check_timing.py --clocks tests/cases/hold/clocks.json build/hold_check/global.log

``flow/pnr.py`` runs the same reading and comparison on every routed log and stores the result
in ``summary.json``. A run whose section cannot be read, or whose clocks differ from the table,
fails. The release's ``timing-<image>-seed<n>`` rows run ``flow/check_timing.py`` on each build's
log.

``flow/tests/hold_check.sh`` routes a 256-stage shift register (``tests/cases/hold/``) twice in
about 20 s and checks the logs against the register's own clock table (``clocks.json``, ``clk``
at 100 MHz). With ``--no-promote-globals`` its clock stays in fabric routing, and the clock skew
between neighbouring stages exceeds their clock-to-output and routing delay, which gives real hold
violations. On the global clock network it has none.

.. list-table:: Cases of the hold test
   :header-rows: 1

   * - Case
     - Log
     - Expected result
   * - fabric-clock
     - shift register, clock in fabric
     - hold violations read, worst slack negative, exit 1
   * - global-clock
     - shift register, global clock
     - ``hold: none``, exit 0
   * - cut-short
     - fabric-clock log cut before the histogram
     - refused
   * - fmax-unreadable
     - an Fmax line with ``OK`` for ``PASS``
     - refused
   * - not-routed
     - ``Routing complete.`` removed
     - refused
   * - hold-path-lost
     - one of the shown hold paths removed
     - refused

``flow/tests/clock_table.sh`` takes the timing section of a routed image A build
(``tests/cases/timing/routed.log``) and changes one line for each bad case.

.. list-table:: Cases of the clock table test
   :header-rows: 1

   * - Case
     - Change to the log
     - Expected result
   * - routed
     - none
     - ``TIMING MET``, exit 0
   * - missing
     - ``proc_clk``'s Fmax line removed
     - ``proc_clk`` missing, exit 1
   * - target
     - ``proc_clk`` timed at 62.5 MHz
     - other target, exit 1
   * - renamed
     - ``proc_clk`` printed under another net name
     - unknown clock and ``proc_clk`` missing, exit 1
   * - extra
     - a copy of ``phase_clk``'s line under another name
     - unknown clock, exit 1
   * - missed
     - ``proc_clk`` at 61.1 MHz, ``FAIL``
     - missed, exit 1
   * - cut
     - histogram removed
     - refused, exit 2

Clock-crossing check
--------------------

``flow/dump_crossings.py`` runs as nextpnr's post-route script and writes every
register-to-register path whose two registers sit on different clock nets. Each path carries the
source and sink cell, both clock nets, the number of LUTs between them, the routed delay (route
delays plus 0.4 ns per LUT) and the fan-out of the sink. The dump also holds the clock figures
that a sampled-edge row needs. A record that cannot be traced holds an ``error`` with the reason
instead.

.. list-table:: Clock figures of the crossing dump
   :header-rows: 1

   * - Key
     - Record
     - Contents
   * - ``clock_arrivals``
     - source and sink of every path
     - clock net, its driving cell, port and type, routed delay from that driver to the clock pin
       (``route_ns``)
   * - ``global_buffers``
     - every DCCA
     - input net, its driving cell, port and type, routed delay into ``CLKI`` (``route_ns``),
       output net
   * - ``clock_switches``
     - every DCCA whose output is merged with others in a LUT
     - merge LUT, global buffer (``buffer``), delay from the gate's output through the LUT
       (0.153 ns) to the buffer (``delay_ns``), the gate's input net and driver, routed delay from that driver to
       the gate (``route_to_gate_ns``)
   * - ``clock_to_output_ns``, ``hold_ns``
     - flop figures
     - minimum and maximum of ``SLOGICB``'s ``CLK`` to ``Q0`` and ``Q1`` and of its hold on
       ``M0``, ``M1``, ``DI0`` and ``DI1`` in the speed-8 ``cells.json`` of the Trellis database
       (``TRELLIS_DB``, else the one installed beside ``ecppack``), with their source

``flow/check_crossings.py`` compares these paths with the crossing table
``constraints/crossings.json``::

    python3 flow/check_crossings.py build/pnr/a_seed1/crossings.json build/pnr/b_seed1/crossings.json

The table maps each clock name to a period and to the net names that nextpnr may give it, and
holds one row per crossing of the clock and reset plan. A row names the clock pair, the
mechanism, an optional bound and the instance prefixes of source and sink (for example
``u_control.u_capl_bridge.u_request_sync.``). Cell names below an instance are not stable from one
synthesis to the next, so rows never name a cell. A path belongs to the matching row with the
longest sink prefix, then the longest source prefix. A path that reaches an asynchronous reset
(``LSR``) only matches a reset row, and any other path only matches a row of another mechanism.
Every path must match a row.

.. list-table:: Mechanisms and rules
   :header-rows: 1

   * - Mechanism
     - Rule on each path
     - Bound
   * - ``gray``
     - no LUT before the first stage, which drives exactly one register of its own clock
     - skew of the pointer's bits below the shorter period less 2 ns
   * - ``level``, ``toggle``
     - as ``gray``
     - delay below one receiving period
   * - ``reset``
     - enters the asynchronous reset, LUTs allowed (paired resets are OR-ed)
     - delay below one receiving period
   * - ``handshake``
     - LUTs allowed, data held steady while a synchronized toggle or pointer crosses
     - delay below one receiving period
   * - ``quasi_static``
     - LUTs allowed, setting changed only while its user is idle
     - delay below one receiving period
   * - ``ram_port``
     - none, see below
     - none

A ``level`` or ``toggle`` row whose receiving edge sits a fixed time after the launching one at
the PLL's output pins gives that time as ``sample_edge_ns`` instead of a bound, with the
receiving clock's switch (``clock_switch``, a DCCA name) and the flop's ``setup_ns``. The
reference toggle is the one such row (6.25 ns, ``u_clock_reset.u_pll_gate``, 0 ns). Each of its
paths is timed from the PLL on both sides against a capture limit and an early limit, which are
derived in the specification (Clocks and resets, Deterministic processing phase). The check takes their
figures from the dump:

* The source flop's clock arrival is its ``clock_arrivals`` route, plus the ``route_ns`` of each
  global buffer (other than the row's switch) that drives it, back to the first driver that is
  no DCCA.
* The sink flop's clock arrival is its route from the switch's ``buffer``, plus the switch's
  ``delay_ns`` and ``route_to_gate_ns``.
* The launch adds the clock-to-output and the path's delay to the source arrival. It takes the
  largest clock-to-output against the capture limit and the smallest against the early limit,
  and the early limit takes the largest hold.

The row fails when a launch passes either limit, when the two arrivals do not start at the same
``EHXPLLL``, or when a figure is missing, negative or not a number, or its record holds an
``error``. Its line shows both sides, for example ``launch 2.84 + 0.40 + 0.52 = 3.75 ns, capture
6.25 + 3.36 - 0.00 - 2.00 = 7.61 ns, early limit -0.66 ns`` for the reference ``r15`` seed 3,
and a failure names the limit with
the launch and the limit's figure. The table loader refuses a sampled edge beyond one receiving
period or one that leaves no time after the setup and margin, and a receiving period shorter
than the setup and two margins.

The 2 ns margin covers clock skew between the two ends, PLL jitter and the flops' setup and hold
windows. For the event FIFO's read pointer the shorter period is the system clock's 8 ns, so the
skew must stay below 6.0 ns although the processing domain samples only every 12.5 ns. A row
may state a tighter bound than the one derived here, never a looser one, and the check refuses a
table whose bound exceeds the derivation. Without a dump the check only loads and checks the
table.

The check prints one line per row with its path count, LUT count, delay range and, for a Gray
pointer, the skew, or for a sampled-edge row both sides. It then prints a line for unlisted paths
and a last ``PASS`` or ``FAIL`` line.

The dump files a dual-clock EBR under the clock of its A port, so the event FIFO and the receive
FIFO appear as crossings into their read ports and out of their read data. The ``ram_port`` rows
accept these paths, whose real clocks are the read clock at both ends. LUT RAM shows up only
through its write enable. The sample slots of ``frame_slots`` (written on the capture clock, read
asynchronously on the processing clock) therefore appear as paths from ``frame_valid`` through
the RAM's read side, and the write data is not traced. The dump also drops paths with more than
four LUTs. Rows for the answer data of the register bridges accept any system register as the
sink, because those registers take their names from unrelated nets after synthesis.

``flow/tests/crossings_fail.sh`` routes four small two-clock designs from
``tests/cases/crossings/`` in parallel and checks them against ``tests/cases/crossings/table.json``.
It first loads the project table. It takes about 10 s.

.. list-table:: Cases of the crossing test
   :header-rows: 1

   * - Case
     - Design or table
     - Expected result
   * - good
     - ``good.sv``: FIFO, pulse, level, held word, setting, paired resets
     - accepted
   * - bus
     - ``bad_bus.sv``: a counter sampled by the other clock
     - unlisted crossings
   * - lut
     - ``bad_lut.sv``: two flags OR-ed before ``sync_bit``
     - LUT before the first stage
   * - tap
     - ``bad_tap.sv``: first stage also feeds an XOR
     - first stage drives two loads
   * - gray-skew
     - good design, write pointer bound set to 0 ns
     - skew over the bound
   * - handshake, setting
     - good design, held word and setting bounds set to 0.2 and 0.5 ns
     - delay over the bound
   * - table-bound
     - write pointer bound raised to 7.0 ns
     - table refused, 6.0 ns derived

All eight cases gave the expected result. With the LUT rule disabled in a copy of the check, the
test reported ``FAIL crossings-lut: accepted`` and failed.

``flow/tests/toggle_bound.sh`` checks the reference toggle's row of the project table on
``tests/cases/crossings/toggle_dump.json``, changed once for each case. The base is generated by
``tests/cases/crossings/toggle_reduce.py`` from the crossing dump of the image A reference build
``r15`` on seed 2 (RTL of commit 3e6535c), and it keeps only the records that the row reads.
``phase_clk`` reaches the toggle flop 2.52 ns after the PLL output and the toggle path takes
0.53 ns. On the capture side the PLL-to-gate route takes 0.15 ns, the switch 3.27 ns from the
gate to the global buffer, and the global buffer reaches the synchronizer in 0 ns, because
nextpnr gives every route on the global network as 0 ns. The flop's clock-to-output is 0.328 to
0.395 ns and its hold 0.232 ns. The check prints ``launch 2.52 + 0.40 + 0.53 = 3.44 ns, capture
6.25 + 3.42 - 0.00 - 2.00 = 7.67 ns, early limit -0.60 ns`` for the base. Every case computes its
change from the base when it runs, so the test keeps its meaning when the base is generated
again from a newer build. A failing case must name its rule and show its figures in the row's
lines, and a check that hangs for 60 s counts as a wrong result.

The check that compares both sides gives the expected result in all 35 cases. The earlier check
of commit 8f58227, which bounded the data delay alone, accepted 27 of the 29 cases that must
fail and refused only the missing and the unreadable switch record. With the check before commit
a47f567, which passed a row without its path, only the no_path case failed. On copies of the
current check that drop the hold, the PLL-to-gate route or a buffer's route, skip the PLL or
buffer match, swap the clock-to-output columns, accept a negative or boolean figure or follow a
buffer loop for ever, the test failed between 1 and 12 cases each.

.. list-table:: Cases of the toggle bound test
   :header-rows: 1

   * - Case
     - Change to the dump
     - Expected result
   * - routed
     - none
     - accepted, both sides and the early limit shown
   * - below, above
     - data delay putting the launch side 0.01 ns below or above the capture limit
     - accepted, or late rule fails
   * - long_phase_route
     - ``phase_clk`` route to the toggle flop 6 ns longer (more if the slack is larger)
     - late rule fails
   * - beyond
     - launch side 0.5 ns beyond the capture limit
     - late rule fails
   * - late_sink_route, late_gate_route
     - as beyond, with the buffer-to-synchronizer or PLL-to-gate route 1 ns longer
     - accepted
   * - early_edge_pass, early_edge_fail
     - buffer-to-synchronizer route putting the early limit 0.01 ns below or above the launch
       side with the shortest clock-to-output
     - accepted, or early rule fails
   * - slow_switch
     - switch delay putting the early limit 1 ns above the launch side
     - early rule fails
   * - other_pll_launch, other_pll_capture
     - toggle flop clock or gate input taken from the system PLL
     - row fails
   * - fabric_launch, other_buffer_capture
     - toggle flop clocked from a LUT, or synchronizer from the system clock's global buffer
     - row fails
   * - no_path
     - toggle path and its fan-out removed
     - row fails, no path to time against the sampled edge
   * - old_format
     - every field added for this row removed
     - row fails
   * - no_source_arrival, no_sink_arrival, source_error
     - arrival of either flop removed, or the toggle flop's holding an error
     - row fails
   * - no_switch, switch_error, no_gate_route
     - switch record removed, holding an error, or without its PLL-to-gate route
     - row fails
   * - no_clock_to_output, clock_to_output_error, no_hold
     - flop figures removed, or holding an error
     - row fails
   * - text_figure, boolean_figure, negative_figure
     - toggle flop route as text, clock-to-output as ``true``, synchronizer route at -1 ns
     - row fails
   * - buffered
     - ``phase_clk`` through a global buffer, the 2.52 ns split between its input and output
     - accepted, same launch side
   * - buffered_late, buffer_chain
     - one or two buffers whose routes add up to a launch side 0.01 ns beyond the capture limit
     - late rule fails
   * - buffer_missing, buffer_error
     - buffer not listed among the global buffers, or holding an error
     - row fails
   * - buffer_loop, buffer_from_fabric
     - two buffers feeding each other, or a buffer fed from a LUT
     - row fails

Before the clock table was compared, ``flow/check_timing.py`` passed the missing, target,
renamed and extra cases of the clock table test.

Every routed build runs the project table on its own dump. Before the first build routed, we ran
it on two stand-ins for image A.
The first is a walk of the synthesized netlist with the dump's rules and zero delays, in which
every path matched a row. The second is a dump taken at nextpnr's pre-route hook after a plain
placement without the floorplan, so its delays are nextpnr's estimates. It has 951 paths, all
listed. Every row passed except the held frame counts into the capture domains.

.. list-table:: Estimated delays after plain placement, image A
   :header-rows: 1

   * - Row
     - Paths
     - Worst figure
     - Bound
   * - event FIFO write pointer
     - 10
     - skew 0.50 ns
     - 6.0 ns
   * - ADC R clock toggle and Johnson phase
     - 8
     - skew 1.49 ns
     - 5.1 ns
   * - ADC L sample slots
     - 113
     - 6.28 ns
     - 12.5 ns
   * - ADC L held frame count
     - 47
     - 7.55 ns
     - 7.1 ns
   * - ADC R held frame count
     - 47
     - 8.11 ns
     - 7.1 ns

The held count passes the load multiplexer and the increment before it reaches ``count`` and
``count_gray``, so this row needs the floorplan's placement, or a capture-side register on
``load_count``, before it can pass.

Planted bugs
------------

``tests/mutants/draw.py`` draws lines and faults into ``tests/mutants/table.csv``::

    python3 tests/mutants/draw.py --seed 1 --rtl 5 --settings 2

Lines come from the tracked RTL files that the unit tests of the crossing library, event FIFO,
control unit, processing shell, SDRAM controller, event buffer and Ethernet build, and from
``constraints/dgtz.lpf`` and the lint waivers in ``flow/lint.vlt``. Capture and role files are
not drawn, because their unit tests take over two minutes. The script first picks an operator among those that apply somewhere, then a line it applies to,
then one of its mutations, each from a generator seeded by the seed and the row number. The same
command therefore gives the same rows, and a later draw adds rows without changing earlier ones.
Lines inside ``ifdef FORMAL`` blocks, declarations and attributes are never drawn.

.. list-table:: Operators
   :header-rows: 1

   * - Operator
     - Fault
   * - ``invert_condition``
     - ``if (x)`` becomes ``if (!(x))``
   * - ``swap_comparison``
     - ``==`` and ``!=`` exchanged, ``>=`` and ``>``, ``<`` to ``<=``
   * - ``change_constant``
     - a literal outside a bit range changed by one
   * - ``swap_operands``
     - ``a - b`` to ``b - a``, ``{a, b}`` to ``{b, a}``
   * - ``stick_enable``
     - a condition that is not a reset becomes ``1'b1``
   * - ``drop_reset_term``
     - a reset term removed from an OR or from the sensitivity list
   * - ``change_frequency``
     - an LPF frequency doubled or halved
   * - ``change_io_standard``
     - an I/O standard changed (LVDS to LVCMOS25, LVCMOS25 and LVCMOS33 exchanged)
   * - ``change_pin``
     - a port moved to a pin of another bank
   * - ``drop_waiver``
     - a Verilator ``lint_off`` turned into ``lint_on``

Each row holds the file, the line's text with the nearest non-blank lines before and after it,
the operator, the mutated line, the checks from ``tests/checks.list`` that build the file, a
status and a note. The table is committed before it is ever run. A row leaves it only when its
line no longer builds or its logic is deleted. When a line is renamed, moved or rewritten, its
text and neighbours are edited by hand so that the same fault follows it. A fault shown to be
equivalent gets the status ``equivalent`` with the reason in its note and stays in the table,
and the next draw with the same seed adds a replacement row.

``tests/mutants/run`` copies the tracked files into ``build/mutants/baseline`` and runs every
check that the rows name there. It then copies them again into ``build/mutants/<row>``, finds the
row's line (by its text, and by its neighbours when the text repeats), replaces it and runs the
row's checks until one fails. A row passes only when a check that passed on the unmutated copy
fails on the mutant. A line found zero or several times, a surviving mutant and a row whose
checks already fail without the mutation all fail the row. Rows run six at a time, and the run
ends with ``N passed, N failed``.

The committed table has 20 rows, the first seven drawn with seed 1 (five from the RTL, one from
the LPF and one from the lint waivers) and the later ones added by later draws. All 20 were
caught in the clean-clone CI run of commit 8fb6efd. Before the first run, a scratch table (four rows drawn with seed 11
by an earlier version of the script and two written by hand) showed the runner's verdicts in
about 40 s. Its three surviving RTL mutants point at gaps in the control unit's testbench, and
the surviving LPF mutant at the constraint check, which accepts LVCMOS25 on ``trigger_out``
because bank 7 allows that standard.

.. list-table:: Runner on a scratch table
   :header-rows: 1

   * - Row
     - Fault
     - Result
   * - 1
     - ``reset_sequencer``: ``if (target_capl)`` stuck at ``1'b1``
     - FAIL, survived ``unit-control``
   * - 2
     - ``control``: ``if (loss_counted)`` inverted
     - PASS, caught by ``unit-control``
   * - 3
     - ``adc_spi``: ``if (count == HALF_LAST)`` inverted in one state
     - FAIL, survived ``unit-control``
   * - 4
     - LPF: ``trigger_out`` from LVDS to LVCMOS25
     - FAIL, survived ``constraints``
   * - 5
     - ``reset_sequencer``: ``hold_capl <= 1'b1`` to ``1'b0`` in one state
     - FAIL, survived ``unit-control``
   * - 6
     - ``sync_bit`` line given with a wrong anchor on purpose
     - FAIL, line found 0 times

Netlist simulation
------------------

The smoke case of each top-level testbench also runs on the joined netlist that is placed
(``build/synth/image_a.json`` or ``image_b.json``), so that a fault introduced by synthesis or by
the join shows up before place and route. ``tb/netlist/run a b`` takes the netlists from
``make synth-a`` and ``make synth-b``, which keep them when no input has changed, and runs four
steps per image, the two images side by side:

#. ``tb/netlist/write_netlist.tcl`` reads the JSON netlist into yosys, deletes the ``$scopeinfo``
   cells, removes the ``GSR`` parameter from the ``IDDRX1F``, ``IDDRX2F`` and ``ODDRX1F`` cells
   (the RTL-level models of those cells take no parameters, and simulation has no global
   set/reset), renames the top level to ``dgtz_netlist`` and writes it with ``write_verilog
   -noattr``. Nothing else in the netlist is changed.
#. ``tb/netlist/wrapper.py`` writes a ``dgtz_top`` that has the netlist's ports and
   ``CLOCK_STEADY_CYCLES`` parameter and instantiates ``dgtz_netlist``. The testbenches read some
   top-level nets by hierarchical name (``dut.sample_index`` and so on). The script collects those
   names from the testbench files, declares each with its type from ``rtl/shell/dgtz_top.sv`` and
   drives it from the netlist net of the same name, with a width check at time zero.
#. Verilator builds the unchanged testbench, harness and reference model around it, with
   ``rtl/sim/ecp5/`` for the primitives that the RTL instantiates and ``rtl/sim/ecp5_netlist/`` for
   the cells that synthesis maps. The build is skipped when no input has changed.
#. The smoke case runs on seed 1 and must print ``PASS smoke``.

Synthesis drops the names of four nets that the testbenches read. ``event_fifo_empty`` is a flop
output, and the wrapper finds its flop through the source attribute that points at the
``always_ff`` block assigning ``rd_empty`` in ``rtl/shell/event_fifo.sv``, and stops unless
exactly one flop matches. ``mem_cmd_valid``, ``mem_cmd_ready`` and ``mem_rd_valid`` feed only the
SDRAM statistics of the full-rate case and are tied low. Any other missing name stops the
script, so a net that a later testbench reads cannot go unbound silently.

The netlist was synthesized with the default ``CLOCK_STEADY_CYCLES`` of 125,000, where the RTL
runs use 2,000 to save simulated time. The netlist build therefore sets the testbench's
``CLOCK_STEADY`` to 125,000 from the RTL default, the wrapper stops at time zero on any other
value, and each power-up waits the full 1 ms of steady capture clocks. The simulated time limit
is 7 ms.

Cell models
~~~~~~~~~~~

We wrote the models from the cells' documented behaviour, with the pin conventions of yosys's
ECP5 block RAM mapping. Each covers the configurations that occur in the two netlists and stops
the simulation at time zero on any other. The counts are those of commit f3f2f2e's RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Cell
     - Image A
     - Image B
     - Model
   * - ``LUT4``
     - 31,034
     - 33,026
     - ``INIT`` indexed by D, C, B, A
   * - ``TRELLIS_FF``
     - 49,342
     - 47,917
     - starts at its ``REGSET`` value, ``LSR`` synchronous ahead of the clock enable or
       asynchronous (``SRMODE``), inverted clock, enable and ``LSR`` selectable
   * - ``CCU2C``
     - 7,035
     - 9,064
     - propagate from the LUT4, generate from the LUT2 in ``INIT[3:0]``, ``INJECT1`` "NO" only
   * - ``DP16KD``
     - 112
     - 150
     - equal port widths of 1 to 36, byte enables on the low address bits at widths 18 and 36,
       width 36 as write port A and read port B, all three write modes, chip select decode,
       synchronous or asynchronous output reset, optional output register, initial contents
       at widths 9 to 36
   * - ``TRELLIS_DPR16X4``
     - 210
     - 846
     - write on ``WCK``, asynchronous read
   * - ``MULT18X18D``
     - 82
     - 66
     - product with ``SIGNEDA`` and ``SIGNEDB``, input, pipeline and output registers on
       ``CLK0`` with ``CE0`` and synchronous ``RST0``, no cascade, ``C`` input or other clocks.
       Image B's role instantiates the cell, so its model is in ``rtl/sim/ecp5/``
   * - ``TRELLIS_IO``
     - 32
     - 32
     - ``T`` high releases the pad
   * - ``$_TBUF_``
     - 5
     - 5
     - the five tristate pins that nextpnr merges into their I/O cells

Both netlists also hold 39 ``IDDRX1F``, 17 ``IDDRX2F``, 64 ``ODDRX1F``, 17 ``DELAYF``, two each of
``CLKDIVF``, ``ECLKSYNCB``, ``DCCA`` and ``EHXPLLL``, which run on the RTL-level models. There is
no ``ALU54B``, ``PDPW16KD``, ``L6MUX21`` or ``PFUMX``: synthesis runs with ``-nowidelut`` and
writes its 36-bit RAMs as ``DP16KD`` at width 36.

Simulation has zero delay. Every flop model updates with a nonblocking assignment, so a clock that
reaches a flop through LUTs or clock cells (``proc_clk`` is the OR of two ``DCCA`` outputs) still
samples the data from before the edge. The capture gearing keeps the RTL's ``IDDRX2F`` and
``CLKDIVF`` models, so the divided clock and the words it takes arrive in the same order as in the
RTL runs. A read of a block RAM word that the other port writes on the same edge returns the old
word, which the RTL never relies on. Verilator simulates in two states, so unknown values are
not seen here.

Planted fault
~~~~~~~~~~~~~

``tb/netlist/planted_fail.sh`` copies image A's netlist with ``tb/netlist/plant_fault.py``, which
flips one ``INIT`` bit of the LUT4 that feeds the flop behind a given bit of a named net. The check
takes bit 5 of the role's ``u_role.event_data``, whose LUT is the readout queue's multiplexer, and
flips minterm 1 (a word taken from the queue with both sources low), which most event words pass
through. The smoke case must end with ``FAIL smoke: N errors``. A build failure or a time-out does
not count. ``make -j2 netlist-smoke`` runs both images and this check, and ``make release``
runs it. The ``netlist-smoke`` row of ``tests/checks.list`` runs the two images alone
(``make -j2 netlist-images``), to keep CI near twenty minutes. It waits only for the ``synth``
row (``after=synth``) and then runs beside the simulations, because synthesis and its two
Verilator builds of the flat netlists are the longest chain in CI. The other rows that read the
synthesized netlists wait for ``synth`` in the same way, and the planted bugs, which build their
own copies, start at once. The rows of this chain (every row with ``after=`` and every row waited
for) run at normal priority and the rest with a niceness of 10, so that the simulations do not
slow the chain's builds. The runner stops before any check when a row waits for a name that is
not an earlier row of its own stage. It was run once on a list with the waiting row first and
once with its row in the next stage, and stopped on both.

Release sign-off
----------------

``make release`` runs ``flow/release.py`` from a clean checkout. It first checks that the tree has
no local changes, that ``constraints/shell_placement.json`` names its reference build, and that
both images synthesize to the shell netlist the placement was taken from. It then runs both
images locked on seeds 1 to 4 beside the long simulation sets (``r1-long``, ``r2-long`` and
``rate-a`` or ``rate-b`` of each image), line coverage, the netlist smoke tests with their
planted fault, both four-state runs and both captures timed alone on seeds 1 to 3
(``tb/unit/capture/timing_seeds``). For each routed build it runs the timing check with hold
and the clock table, the membership and crossing checks and packs the bitstream, and it compares
each build's shell sites with the committed placement and with the other image of the same
seed. A build that
does not finish or a report that is missing fails its rows. The run writes
``build/release/summary.txt`` with the commit and ends with ``N passed, N failed``.

Each row of the summary ends with what it measured. For most rows that is the last line of the
command's output, such as the verdict of the membership or crossing check. ``flow/pnr.py`` ends
its output with its summary in JSON and ``ecppack`` prints nothing, so the place-and-route and
bitstream rows read the build's own files instead, with the readers of
``flow/release_tables.py``. An item that is missing or cannot be read fails the row, even when
its command passed.

.. list-table:: Details of the build rows
   :header-rows: 1

   * - Row
     - Item
     - Read from
   * - ``pnr-<image>-seed<n>``
     - wall minutes of both placement stages and routing
     - the release's own clock
   * -
     - placer and seed of the first stage that placed, after any restart
     - ``first_stage.json``, which must equal the ``first_stage`` entry of ``summary.json``
   * -
     - router2 iterations
     - the last router2 run in ``nextpnr.log``, whose iterations must be numbered from 1 and end
       with no overused wire before ``Router2 time``
   * -
     - Fmax of every clock in MHz
     - the timing section of ``nextpnr.log``, read by ``flow/check_timing.py``
   * - ``bitstream-<image>-seed<n>``
     - size in bytes
     - ``image.bit``, whose header must name ``LFE5U-85F-8CABGA756`` before the preamble and whose
       stream must end with the program-done command (``0x5E``) and four bytes of ``0xFF``

``python3 flow/release_tables.py --rows`` prints the same details for any build folders. On copies
of the eight builds of the release 1.1 run it printed, for example::

    ROW pnr-b_seed2: first stage static seed 202, 1,175 router2 iterations, Fmax proc_clk 90.6,
        sys_clk 134.4, capl_clk 172.3, capr_clk 159.9, rgmii_rxc 183.1, phase_clk 750.8,
        fallback_clk 1406.5, pll_clk 1416.4 MHz
    ROW bitstream-b_seed2: 1,646,413 bytes

The figures agree with the run record, and the bitstream of image A seed 1, packed again by the
row's own command from a copy of its configuration, was identical to the release's.

``flow/tests/release_rows.sh`` (``release-rows``) routes the hold test's shift register, packs it
and writes a first stage record of seed 201, as a build restarted twice would have. It then damages
one file at a time in copies of that folder and runs the readers and the release's own row on
them, in about 10 s.

.. list-table:: Cases of the release row test
   :header-rows: 1

   * - Case
     - Input
     - Expected result
   * - good
     - the routed shift register
     - first stage, router2 iterations, Fmax and size read
   * - no-first-stage, first-stage-cut
     - ``first_stage.json`` removed, or cut inside its JSON
     - refused
   * - first-stage-disagrees
     - ``first_stage.json`` and ``summary.json`` name different seeds
     - refused
   * - no-router2, router-unfinished
     - ``Running router2...`` or ``Router2 time`` removed
     - refused
   * - iteration-lost, iteration-unreadable
     - one iteration line removed, or its overuse count garbled
     - refused
   * - fmax-unreadable
     - an Fmax line with ``OK`` for ``PASS``
     - refused
   * - no-bitstream, bitstream-cut, bitstream-other-part
     - ``image.bit`` removed, cut to 100,000 bytes, or naming the LFE5U-45F
     - refused
   * - release rows
     - good folder with a passing and a failing command, router-unfinished, bitstream-cut
     - the good row passes with its figures, the others fail
   * - utilization, utilization without EBR
     - image B's summary at the release 1.1 counts, then without ``DP16KD``
     - 62,160 logic cells, +21.6% on the estimate and equal to release 1.1, then refused

With the readers' tests of the stream end, of a router2 run that never finished and of the last
overuse taken out, the test failed on four cases.

``flow/release_tables.py`` prints the tables of the run record from the build folders: clocks,
hold, crossings, membership and shell sites, then the first stage, second-stage minutes, router2
iterations and bitstream size, then the utilization. Each resource (logic cells, flip-flops, EBR
and MULT18) is given with its sites and set against the specification's estimate (46,400 LUTs,
120 EBR and 80 MULT18 for image A, 51,100, 124 and 96 for image B, no flip-flop figure) and
against release 1.1 (image A 50,229 logic cells, 49,766 flip-flops, 112 EBR and 80 MULT18,
image B 62,160, 50,970, 153 and 64). Builds of one image with equal counts share their rows. On
the release 1.1 builds image B reads:

.. list-table:: Utilization of image B, release 1.1 builds
   :header-rows: 1

   * - Resource
     - Used of sites
     - Estimate
     - Against the estimate
     - Release 1.1
   * - Logic cells
     - 62,160 of 83,640
     - 51,100
     - +11,060 (+21.6%)
     - equal
   * - Flip-flops
     - 50,970 of 83,640
     - not given
     - not given
     - equal
   * - EBR
     - 153 of 208
     - 124
     - +29 (+23.4%)
     - equal
   * - MULT18
     - 64 of 156
     - 96
     - -32 (-33.3%)
     - equal

An item that the script cannot read, such as a missing resource count in ``summary.json``, is
printed as unread, and the script then exits with 1. The release row test checks the
utilization reader on image B's counts.
