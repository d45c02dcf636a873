================
Buhl-LA releases
================

The hard macro ``buhl_la`` was released as 1.0, described in sections 1 to
3, as 1.1, which recovers standard-cell power (section 4), as 1.2, whose
base layers carry spare cells (section 5), and as 1.3, which changes the
offset range in metal only (section 6), all four at 1.125 GHz. Release 2.0
runs at 1.25 GHz on new base layers with the outline, pins and function of
1.3 (section 7). Release 2.1 adds the record field ``table_new`` to it in
metal only (section 8), and release 2.2 asserts the resets on a clock edge,
also in metal only (section 9).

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

7. Release 2.0
==============

Release 2.0 runs the core clock at 800 ps (1.25 GHz) instead of 889 ps. It
is a new base-layer revision with the outline, pins, supply straps and
function of release 1.3, so it takes the place of 1.3 in the SoC without a
change at the ports. No RTL changed for the speed. Synthesis for 800 ps and
the flow's repair closed the pipeline of 1.3 as it was (Buhl-LA
specification, section 5.5). The offset range of 1.3 is now in the RTL and
the base layers.

Release 2.0 is commit b97e91f. ``make release`` in a clean clone of it,
with the lock beside the clone, built the layout from an empty build, found
it equal to the base digest of 2.0, and gave ``SIGNOFF PASS`` under
sign-off's release bars with nothing pending (31 checks passed, the lock,
the committed views and the recorded figures among them). The figures
below are that run's, which equal those of the layout of commit 6d53649
from which the views were committed. ``runs/speed_grade.rst`` records the
closure and ``runs/worst_paths.rst`` the worst paths.

7.1 Clock and timing
--------------------

The core clock is timed at 800 ps at SS (0.63 V, 100 C) with 5% OCV,
26.67 ps of setup uncertainty and 8 ps of hold uncertainty, and hold is also
checked at FF. The setup uncertainty keeps the value of 1.3, 3% of 889 ps,
which is 3.3% of the new period. The ring clock stays at 10 ns (100 MHz) and
asynchronous, and scan shift runs both clocks at 100 MHz as before. The
crossings between the clocks and both resets are bounded at 800 ps (889 ps
in 1.3). The port budgets keep their values in ps, so the block keeps 89 ps
less of each port's cycle than in 1.3.

Sign-off's timing and clock figures and the SLVT share of the project's
check are listed below against release 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 889 ps
     - 2.0 at 800 ps
   * - setup slack at SS
     - +28.9 ps
     - +27.6 ps
   * - hold slack at FF
     - +9.5 ps
     - +8.9 ps
   * - core-clock skew
     - 28.8 ps
     - 23.3 ps
   * - clock-pin slew at TT
     - 44.2 ps
     - 47.2 ps
   * - port-register skew
     - 14.6 ps
     - 11.1 ps
   * - SLVT share (``check_slvt``)
     - 4.94%
     - 8.36%

The worst setup path runs from ``dec_tready`` through three cells to the
enable of the record queue's clock gate. Between registers the worst slack
is +34.1 ps, in a lane's multiply (``frac_s2`` to ``step_s3``) and in a
SINR Gram multiplier. An SoC that keeps the core clock at 1.125 GHz can use
2.0 as well, since every setup path then gains 89 ps and hold does not
depend on the period.

7.2 Views
---------

The views of 2.0 are listed below with what changed from release 1.3.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Against 1.3
   * - LEF abstract
     - ``views/buhl_la.lef``
     - unchanged, 117 kB
   * - Liberty, SS and FF
     - ``views/buhl_la_ss.lib``, ``views/buhl_la_ff.lib``
     - new, 1.6 MB each
   * - SDC, func and shift
     - ``views/buhl_la_func.sdc``, ``views/buhl_la_shift.sdc``
     - new, 800 ps in ``func``, 0.39 MB each
   * - GDS
     - ``build/views/buhl_la.gds``
     - new base layers, 87 MB
   * - netlist
     - ``build/views/buhl_la.v``
     - new, 6.5 MB
   * - SPEF, SS and FF
     - ``build/views/buhl_la_ss.spef``, ``build/views/buhl_la_ff.spef``
     - new, 46 MB each
   * - power reports and integration figures
     - ``build/views/power.txt``, ``build/views/integration.txt``
     - new

The abstract is the file that the 1.2 base handed over, and its pins,
straps and obstructions equal those of 1.3's abstract, which
``views/release_1_3/`` keeps. ``make check_pins`` compares every pin and
supply strap with it by name, layer, place and size, and passed on 578
pins and 604 shapes. ``make views`` runs it and stops on a difference.

The Liberty models follow the new netlist and tree. Their leakage is
1.602 mW at SS and 1.198 mW at FF (1.467 and 1.185 mW in 1.3), of which the
macros' 1.160 mW is an estimate. The rise comes from the faster cells of
section 7.1. The SDC of ``func`` carries the 800 ps period and the 800 ps
bound on the crossings, with the budgets, drivers and loads of 1.3. The
views of 1.3 stay at its commit 5ecb3f8.

7.3 Clock latency
-----------------

The clock insertion latency of 2.0 is listed below against release 1.3's
(``make views``, 5% OCV, midway between early and late arrival).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - 1.3 mean (ps)
     - 2.0 minimum (ps)
     - 2.0 maximum (ps)
     - 2.0 mean (ps)
   * - SS
     - ``clk``
     - 234.5
     - 219.0
     - 246.6
     - 234.5
   * - SS
     - ``ring_clk``
     - 102.8
     - 141.5
     - 150.5
     - 145.2
   * - FF
     - ``clk``
     - 129.7
     - 116.4
     - 138.2
     - 129.4
   * - FF
     - ``ring_clk``
     - 60.5
     - 76.4
     - 87.8
     - 81.7

The core clock arrives as in 1.3, within 0.3 ps on average. The ring tree,
built by the same scripts around the new placement, is 42.4 ps later at SS
and 21.2 ps later at FF. The ring budgets of 4.5 ns absorb it, and the
smallest ring margin is the inputs' hold at FF, 18.7 ps (21.1 ps in 1.3).
An SoC that balanced its ring clock against the registers of 1.3 must take
the new figures.

7.4 Power and IR drop
---------------------

Sign-off's power check gives 49.07 mW at 1.25 GHz over the workload's
full-load window at TT, within the grade's budget of 52.0 mW. The budget
is derived from release 1.3's 45.40 mW. Of that figure, 15.6 mW are the
fixed macro figures of the power table (6 x 2.0 + 2 x 1.5 + 0.6 mW), which
do not scale with the clock. The other 29.8 mW take 33.1 mW at 1.25 GHz
for the same energy per user, and the grade may spend 10% more there, so
the budget is 15.6 + 1.10 x 33.1 = 52.0 mW. The parts are listed below in
mW.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.3, sign-off
     - Same energy at 1.25 GHz
     - Budget of 2.0
     - 2.0, sign-off
   * - fixed macro figures
     - 15.6
     - 15.6
     - 15.6
     - 15.6
   * - the rest
     - 29.8
     - 33.1
     - 36.4
     - 33.5
   * - block
     - 45.40
     - 48.7
     - 52.0
     - 49.07

The rest rose 1.1% beyond the clock. The full-load window holds the same
10,531 cycles at both clocks, and over it the part that scales took
282.0 nJ against 279.0 nJ in 1.3 (sign-off's energy less the fixed macro
figures). At 1.125 GHz the 2.0 layout takes 45.85 mW in the same check
(0.45 mW above 1.3), with 0.91% of static drop, from sign-off's power and
IR checks run alone on the layout at 889 ps (``make other_bin`` makes the
copy of the project at that period).

The project's idle-power check gives the standard cells alone with
sign-off's TT extraction, for 2.0 at both clocks on the same layout and for
1.3 on its own. Its figures are listed below. They rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Release
     - Core clock
     - Full load (mW)
     - Idle (mW)
     - Idle share
   * - 1.3
     - 1.125 GHz
     - 19.60
     - 0.656
     - 3.3%
   * - 2.0
     - 1.125 GHz
     - 20.03
     - 0.735
     - 3.7%
   * - 2.0
     - 1.25 GHz
     - 22.25
     - 0.801
     - 3.6%

Every idle share is within the 15% limit, and 98.55% of the flops stay
behind clock gates. At 1.125 GHz, 2.0 takes 0.43 mW more than 1.3, of
which 0.16 mW is the clock group (3.45 against 3.29 mW), because the tree
for 800 ps has 564 buffers where 1.3 had 451. The run at 1.125 GHz (``make
other_bin``) used constraints at 889 ps, so the clock that no activity
file covers is counted at that period too. ``make views`` writes the hand-off power report at 1.25 GHz
with the flow's own extraction, 22.46 mW at full load and 0.80 mW idle
(19.79 and 0.66 mW in 1.3).

The static IR drop at sign-off's full-load power is 0.96% (6.7 mV) on VSS
and 0.93% (6.5 mV) on VDD, against 0.91% (6.3 mV) in release 1.3 and the
2% limit. It rests on the macros' power and is an estimate.

7.5 Offset range
----------------

Release 1.3 reached the offset range of -2048 to 2047 by a metal-only
change on the base layers of release 1.2 (section 6). Release 2.0 has the
range in its RTL, so its base layers carry it and no metal-only change is
pending. The testbench is the one locked with 1.3, and the six offset-range
faults, which now patch the RTL itself, each fail it (sign-off's faults
check, 6 of 6). The ports behave as section 6.1 describes. The base layers
carry 42 spare clusters again, 853 cells placed around the new layout
(Buhl-LA specification, section 6.4), and ``runs/base_digest`` now holds
the digest of the 2.0 base.

7.6 Earlier releases
--------------------

Releases 1.0 to 1.3 stay buildable from their own commits. ``make
release`` in a clean clone of commit 5ecb3f8 builds 1.3 (the 1.2 base and
its ECO), and one of commit 324b54b builds 1.2. Release 1.1 builds from
commit 915ab29 and 1.0 from 8a8b849. Each was signed off beside the lock of
its own time. The lock of 2.0 also holds the testbench, so a 1.x commit
checked beside it fails sign-off's lock check on its testbench alone, which
does not bear on its own sign-off.

7.7 Weaknesses left
-------------------

- No RTL changed for the grade, and setup rests on synthesis and repair
  alone. The worst path, from ``dec_tready`` to the enable of the record
  queue's clock gate, has +27.6 ps. The carry-save split of the lane's
  product and the further stages in the MACs and SINR multipliers, which
  the timing plan keeps ready, were not built.
- The synchronizers' resolution time at 1.25 GHz was not computed, because
  the kit gives no metastability figures.
- Every figure through an SRAM macro, the power figures, the IR drop and
  the models' macro leakage are estimates, since the macros have
  typical-only views.
- Sign-off's DRC checks a sample of 51 of the die's 252 windows in each
  run.
- At 1.125 GHz the 2.0 layout was judged by the project's own power
  reports and by sign-off's power and IR checks run alone in the scratch
  copy of ``make other_bin`` (45.85 mW, 0.91% drop), not by a whole
  sign-off run.
- The weaknesses of the earlier releases that concern the surviving
  mutants, the search stages without a register proof, LVS without
  devices and the untried use of a spare flop stand (sections 3, 4.4 and
  5.3).

8. Release 2.1
==============

Release 2.1 adds bit [121] of the decision record, ``table_new``, by a
metal-only change of release 2.0's base layers. It takes the place of 2.0
in the SoC with no change of the outline, pins, supply straps, abstract or
port timing budgets, and the base layers are 2.0's cell for cell.

Release 2.1 is commit a5891de. ``make release`` in a clean clone of it,
with the lock beside the clone, built 2.0's base from an empty build, found
it equal to 2.0's digest in every cell and layer, applied the change, and
gave ``SIGNOFF PASS`` under sign-off's release bars for both configurations
with nothing pending (31 checks passed for the base, 32 for the ECO). The
figures below are that run's, which equal those of the ECO in
``runs/eco_table_new.rst``.

8.1 At the ports
----------------

``table_new`` is 1 in the record of the first searched user whose
candidates and rating use the active table of a commit's copy, and 0 in
every other record (Buhl-LA interface, section 3.2). An error record keeps
it 0 and the next searched user carries it. Two or more commits before the
next searched user give one record with 1, and after a core reset the
first searched user, which follows the commit that the reset requires,
carries 1. Bits [127:122] stay reserved and zero, and nothing else changes
at the ports.

Firmware can read from the field which decisions use a new table, also
where the new table gives the same records as the old, such as the commit
of an unchanged table after a ring reset. What a record with ``table_new``
shows where a ring reset leaves it open whether a commit took effect is
given in the Buhl-LA interface, section 5.4. In releases up to 2.0 bit
[121] is zero.

8.2 Masks and views
-------------------

The change reconnects 14 spare cells of the rating unit and the rating
spare gate, and 34 nets are rerouted on M1 to M7. The masks of M1 to M7 and
V1 to V6 change; M8, M9, V7 and V8 and every cell stay as in 2.0, as
sign-off's frozen check and the layout comparison found. The views are
listed below against 2.0's.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Against 2.0
   * - LEF abstract
     - ``eco/views/buhl_la.lef``
     - byte-equal
   * - Liberty, SS and FF
     - ``eco/views/buhl_la_ss.lib``, ``buhl_la_ff.lib``
     - ``dec_tdata[121]`` keeps its clock-to-output arc and loses the
       ``same_signal`` tie to the reserved ``dec_tdata[159]``; the arcs are
       characterized again from the ECO's extraction
   * - SDC of the ports
     - ``eco/views/buhl_la_func.sdc``, ``buhl_la_shift.sdc``
     - the same budgets, written from the ECO's layout
   * - GDS, netlist, parasitics
     - built by ``make eco_views``
     - the ECO's layout

8.3 Spares
----------

The change uses 2 spare flops, 10 logic spares and 2 buffers of the rating
unit's five clusters and moves the rating spare gate's enable to the OR of
the rating and table branch enables (Buhl-LA specification, section 6.6).
The spares left by unit are listed below (``runs/eco_table_new_spares.rst``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic spares and flops left
     - Spare flops left
   * - rating
     - 81 of 95
     - 3 of 5
   * - offsets, front end
     - 76 each
     - 4 each
   * - search, ring
     - 95 each
     - 5 each
   * - tables
     - 133
     - 7
   * - SINR unit
     - 114
     - 6
   * - crossbar, lanes, tree
     - 38, 57, 19
     - 2, 3, 1

8.4 Scan chains
---------------

The two used spare flops are restitched into chains 5 and 6, which grow
from 1,340 to 1,341 flops and invert. The other chains keep 2.0's lengths,
so the longest chain has 1,341 flops (Buhl-LA integration, section 5).

8.5 Figures
-----------

Every target of 2.0 holds on the ECO's layout: setup +28.6 ps at SS and
hold +8.9 ps at FF at 800 ps, 49.08 mW in sign-off's power check, 0.96% of
static drop, core-clock skew 23.3 ps, clock-pin slew 47.2 ps at TT, idle
3.6% of full load, 98.55% of flops behind clock gates, SLVT 8.36%, DRC
clean in the sampled windows and in every window that a changed net
crosses, LVS clean, 2,130 cycles per user and a turnaround of 12 cycles.
The README lists every target against 2.0.

9. Release 2.2
==============

Release 2.2 changes release 2.1 in metal only so that each synchronized
reset rises on a clock edge. In 2.1 a reset pin preset both stages of its
synchronizer, so ``chan_tready``, ``fb_ready``, ``dec_tvalid``,
``ring_in_ready`` and ``ring_out_valid`` fell between clock edges when the
pin fell, and a neighbour on the same clock but not in the reset could
sample them inside its setup window. Release 2.2 takes the place of 2.1
with no change of the outline, pins, supply straps, abstract or port
budgets, and its base layers are 2.0's cell for cell. It carries 2.1's
``table_new``.

9.1 At the ports
----------------

A reset is asserted on the first rising edge of its clock after the pin
falls, and the domain's handshake outputs hold their values until that edge
and are low after it. A transfer on that edge is made by logic that is not
yet in reset, and a beat, report or ring word taken on it is lost with the
rest of the reset's state. In 2.1 these outputs fell with the pin and no
transfer was made on that edge. Where both resets are low, as at power-up,
``rst_n`` is held until ``ring_rst_n`` has been low for 4 ``ring_clk``
cycles. The rules are those of the Buhl-LA interface, section 6, and the
bring-up order of the Buhl-LA integration notes, section 2.3. Nothing else
changes at the ports.

9.2 Masks and views
-------------------

The ``SETN`` pins of the two second stages move to the tie-high net of
their ``RESETN`` pins, and three nets are rerouted on M1 to M7 beside the
34 of 2.1 (Buhl-LA specification, section 6.7). No cell or spare is used,
so the spares and scan chains are those of 2.1 (sections 8.3 and 8.4). The
LEF abstract and the SDC views are byte-equal to 2.1's. In the Liberty
views each reset pin keeps its setup constraint to its clock, now set by
the first stage alone and 7 to 11 ps looser at SS, and the other arcs are
characterized again from the layout's extraction.

9.3 Figures
-----------

Every target of 2.0 holds on the layout of 2.2: setup +27.2 ps at SS and
hold +8.9 ps at FF at 800 ps, 49.08 mW in sign-off's power check, 0.96% of
static drop, port-register skew 11.3 ps, clock-pin slew 47.2 ps at TT,
core-clock skew 32.3 ps by the own script, idle 3.6% of full load, 98.55%
of flops behind clock gates, SLVT 8.36%, LVS clean, 2,130 cycles per user
and a turnaround of 12 cycles. The worst setup path is 2.0's, from
``dec_tready`` to the record queue's gate enable. The figures come from the
whole sign-off runs of ``runs/eco_reset_edge.rst``, and the README lists
every target.
