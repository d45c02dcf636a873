================
Buhl-LA releases
================

The hard macro ``buhl_la`` was released as 1.0, described in sections 1 to
3, as 1.1, which recovers standard-cell power (section 4), as 1.2, whose
base layers carry spare cells (section 5), and as 1.3, which changes the
offset range in metal only (section 6).

1. Contents
===========

Release 1.0 is the signed-off hard macro ``buhl_la``: the frozen RTL of
commit ac465b7 with 12 lanes, laid out on the fixed outline of 171.450 x
137.160 um and closed at 889 ps (1.125 GHz) at SS with hold at FF. A whole
sign-off run on commit 277c388 gave ``SIGNOFF PASS`` with nothing pending,
and ``make release`` in a clean clone of commit fc269b6 repeated it from an
empty build and passed sign-off's release bars with the same figures. The README gives every target against its measured figure.

2. Views
========

The views are listed below. LEF, Liberty and SDC are committed in
``views/`` and held by sign-off to the ones that ``make views`` builds; the
others are built by make only.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - LEF abstract
     - ``views/buhl_la.lef``
     - 93 kB
   * - Liberty, SS and FF
     - ``views/buhl_la_ss.lib``, ``views/buhl_la_ff.lib``
     - 1.6 MB each
   * - SDC, func and shift
     - ``views/buhl_la_func.sdc``, ``views/buhl_la_shift.sdc``
     - 0.4 MB each
   * - GDS
     - ``build/views/buhl_la.gds``
     - 87 MB
   * - netlist
     - ``build/views/buhl_la.v``
     - 6.0 MB
   * - SPEF, SS and FF
     - ``build/views/buhl_la_ss.spef``, ``build/views/buhl_la_ff.spef``
     - 45 MB each
   * - power reports and integration figures
     - ``build/views/power.txt``, ``build/views/integration.txt``
     - 2 kB and 5 kB

The integration notes give the pins, clock latency, port timing of the
models, supply pins, power, IR drop, scan chains and the halo that the SoC
must keep.

3. Known weaknesses
===================

- Four mutants of sign-off's draw survive the testbench, because they change
  no port value: three only waste clock power and one is equivalent. A
  wrapper of the testbench (``make clock_watch``) catches the first three and
  a proof (``make mutant_proofs``) shows the fourth equal to the design, but
  sign-off counts only the bench, so its score stays 28 of 30 and 19 of 20.
- The worst hold slack at FF is +13.6 ps, at the write-data pins of a SINR
  macro whose timing view is typical only. The top level's flat timing may
  read hold inside the block a few picoseconds worse.
- The core-clock skew is 41.7 ps at sign-off (48.6 ps by the own script),
  within the 80 ps target but above the 23.8 ps of the first outline.
- Every figure through an SRAM macro, the power reports, the models' macro
  leakage and the IR drop are estimates, since the macros have typical-only
  views.
- Sign-off's DRC checks a sample of the die's windows, and its LVS extracts
  no device, as the README lists.
- ``scan_out`` is undefined after reset in functional mode, because the last
  flop of each chain is a data register (Buhl-LA interface).
- The LEF obstructs M1 to M7 over the whole die, including the area of the
  signal pins. The abstract script asks for this outline
  (``-bloat_occupied_layers``), so a parent router reaches a pin only where
  it accepts a wire over an obstruction of the pin's own layer. Release 1.1
  leaves a window at each pin (section 4.3).

4. Release 1.1
==============

Release 1.1 recovers standard-cell power at the clock, outline, workload
and targets of release 1.0, and fixes three findings of a read of 1.0's
hand-off: the LEF covered its own pins, the README gave a cell count that
no run measured, and the hold margin was raised at every endpoint for a
cause at the SRAM macro pins. ``make release`` on commit 915ab29
gave ``SIGNOFF PASS`` under the release bars; the README gives every target
against 1.1's and 1.0's figures. The testbench of 1.0 is locked, so both
releases are measured on the same stimulus.

4.1 Changes
-----------

The changes are listed below with the commit of each. The power figures are
standard cells at full load in the project's report (TT, flow extraction),
from trial layouts until the last row, which is the release run.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Power (mW)
   * - release 1.0
     - 8a8b849
     - 21.86
   * - hold margin on the macro pins only, 8/6/6 ps at the flops
     - 2d34407
     - (with the next two)
   * - lanes copy the calibration only after a launch
     - db9a1c0
     - (with the next)
   * - lane, tree and table stages of the search hold while empty
     - 262716f
     - 20.73
   * - synthesis priced by the workload's ports, 48 bits a gate; placement and repair priced for power; tree of BUFx4f to BUFx12f aimed at 70 ps
     - 0d3fcff, 23ac671
     - 19.59
   * - release 1.1
     - 915ab29
     - 19.55

The 15% target (18.6 mW, and 44.2 mW in sign-off's power check) is missed
by 0.95 mW. ``runs/power_recovery.rst`` records the three attempts and what
limits the rest.

4.2 Views
---------

Every committed view changed. The LEF has a window at each signal pin
(section 4.3) and is 117 kB. The Liberty views follow the new netlist and
tree: the clk latency is 231.0 ps at SS and 127.1 ps at FF (225.6 and
126.1 ps in 1.0), and ring_clk's is 122.3 and 71.1 ps (144.8 and 82.5 ps).
The smallest port margin is the ring inputs' hold at FF, 20.1 ps (27.8 ps).
No pin moved. The chains hold 1,339 or 1,340 flops each on ``clk`` and
1,264 on ``ring_clk``. The integration notes give the new power and IR
drop.

4.3 Abstract
------------

The M4 and M5 obstructions of the abstract leave a window at each signal
pin, and the other signal layers stay blocked over the whole die. A window
holds the pin (0.084 um deep, 0.024 um wide) with the layer's minimum
spacing of 0.024 um on both sides and past its inner end, so it is 0.108 um
deep and 0.072 um wide. The windowed layers are declared at their minimum
width (``DESIGNRULEWIDTH 0.024``), because a router otherwise keeps the
0.072 um spacing of wide metal from the die-sized obstruction and cannot
enter a window. The declaration holds for this block, which has only pin
wires of minimum width within 2 um of its edge. M8 and M9 keep the supply pins
without obstructions, as in release 1.0.

``make check_lef_pins`` rejects an abstract in which a signal pin touches an
obstruction of its layer or has no free channel to its die edge, and ``make
views`` runs it. ``make check_lef_route`` places the block in a die with a
30.24 um margin and routes one port on each side to a block pin on that
side, with no violation and no open net (169 um of wire). Note that the
router also reaches the pins of the 1.0 abstract without a violation,
because it accepts a wire that lands on a pin under an obstruction of the
same instance. ``check_lef_pins`` rejects that abstract.

4.4 Weaknesses left
-------------------

- The power target of 1.1 is missed (section 4.1).
- The lane, tree and table stages that hold while empty have no register
  proof; the locked bench and ``make clock_watch`` carry them, and the
  watch runs the workload only.
- The own clock-pin slew reads 56.7 ps at TT, 3.3 ps under sign-off's
  limit.
- Hold at FF is +9.4 ps (13.6 ps in 1.0), now at flop endpoints; the
  parent's flat timing may read hold inside the block a few picoseconds
  worse, which the ECO's 4 ps allow for.
- The weaknesses of 1.0 in section 3 stand, but for the LEF's pins.

5. Release 1.2
==============

Release 1.2 puts spare cells into the base layers of release 1.1, so that a
late functional change can be made in metal only, and adds the flow for such
a change. The RTL, testbench, clock, outline, workload and targets are those
of release 1.1. The spare plan is section 6.4 of the Buhl-LA specification
and the metal-only flow section 6.5; ``runs/spare_cells.rst`` lists the
spares by unit and type with their area and leakage, and
``runs/eco_rehearsal.rst`` the flow's rehearsal on two trial changes.

5.1 Changes
-----------

- 42 spare clusters of 18 logic cells, a scan flop and a tie cell, placed
  after global placement on a 14 um lattice over the control units (at
  least four clusters each) and a 26 um lattice over the datapath, one at
  each mouth of the bank channel, 852 cells in all with the spare flops'
  clock gates. The control units' logic spares are SLVT.
- The spare flops of a unit share a clock gate that opens only during
  reset; they are on no scan chain. ``check_floorplan`` holds them and
  their gates to SE on a tie cell.
- A digest of the base layers (``runs/base_digest``): every cell's name,
  master, place and orientation, the fill by row, a hash of each GDS layer
  and the tool versions. ``make signoff`` compares every build of the base
  with it (``check_base_digest``).
- The metal-only ECO flow in ``eco/``: patched sources under the build
  folder, synthesis of the patched RTL, a patch script on the base's final
  database, routing of the changed nets with every other net held, and a
  comparison of the ECO's DEF and GDS with the base's (``layout_diff``).

5.2 Figures against release 1.1
-------------------------------

Every target of 1.1 holds; the README gives each against 1.1's figure.
Power rises by 0.24 mW in sign-off's power check (45.16 to 45.40 mW). The
spares' own share is their leakage, 6.2 uW at TT, and the clock pins of the
10 spare clock gates; the rest follows from the placement, clock tree and
repair of the base being built anew around the spares, and is within the
spread between builds. The spare flops are behind clock gates and are
counted among the gated flops (98.55%, 10,539 of 10,694 with the 41 spare
flops).

5.3 Weaknesses left
-------------------

- A change that uses a spare flop must rewire its unit's spare clock gate,
  put the register's enable and any reset into D, and restitch a chain if
  the flop is to be scan-tested (specification 6.5). No change has done so
  yet.
- The power target of 1.1 stays missed.
- The weaknesses of 1.1 in section 4.4 stand, but for the own clock-pin
  slew, which reads 44.2 ps at TT on the 1.2 layout (15.8 ps of margin).

6. Release 1.3
==============

Release 1.3 limits the user's offset to -2048 and 2047 (8 log2 units
either way) instead of -4096 and 4095, by a metal-only ECO on the base
layers of release 1.2. An ACK adds the up step and a NACK subtracts the
down step, each result limited to the new range, and op 2 sets the offset
to its value limited to the same range. ``runs/eco_offset_range.rst``
records the patch, the nets and masks that changed and the timing of the
patched paths. ``make release`` on commit 5ecb3f8 rebuilt the base from an
empty build, found it equal to the digest of release 1.2, applied the ECO
and gave ``SIGNOFF PASS`` under the release bars for the base's
configuration and the ECO's, whose frozen check found no cell added,
removed, resized or moved. Sign-off's DRC draws (seeds 1, 4 and 5) cover
every window that a changed net crosses. The README gives every target
against 1.3's and 1.2's figures.

6.1 At the ports
----------------

Nothing changes at the ports but the values of the offset. The record's
``offset`` field keeps its 13 bits, and the clearing walk, forwarding and
order rules stay as they were. Firmware that sets an offset with op 2
outside the new range gets the nearest bound, and a stored offset never
leaves the range, so a long run of NACKs cannot take a user's search start
more than 8 log2 units from its measured SINR.

6.2 Masks and views
-------------------

The ECO changed M1 (via landings on cell pins), V1 to V6 and M2 to M7.
Every layer below M1, M8, M9 and the vias on either side of M8 are those of
release 1.2, and the rebuilt base equalled the digest of 1.2 before the ECO
was applied. The hand-off views of 1.3 are written from the ECO's layout
and committed in ``eco/views/``. The LEF equals 1.2's but for the order of
its pins. The Liberty models are written anew from the ECO's layout and
its own extraction, read back from its DEF. Their arcs moved by a few
picoseconds (one setup arc at SS from 866.4 to 869.1 ps), and their leakage
by 0.02%, since the used spares' inputs left their tie cells. The SDC
names other reference registers for the port budgets, which follow the
clock arrivals of that extraction.

6.3 Spares left
---------------

The ECO used 30 spares of the offsets unit (11 AO21, 1 AO22, 4 AOI21, 1
AOI22, 4 NAND3, 4 NOR3, 3 INV, 1 BUF, 1 OAI21). The unit keeps 42 of its 72
logic spares and its four flops, though none of its NAND3, NOR3 and AOI21
spares, and 768 spares stay free in the block; a later change in the
offsets unit takes its decodes from the rating or search clusters, 15 to
30 um away.
