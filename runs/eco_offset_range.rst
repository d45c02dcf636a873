===========================================
Offset range ECO of release 1.3, metal only
===========================================

Release 1.3 limits the user's offset to -2048 and 2047 (Buhl-LA
interface, section 4) by a metal-only ECO on the base layers of release
1.2. The RTL change (``eco/rtl.patch``) touches the offsets unit only, and
``eco/offset_range.tcl`` makes it on the base's final database with spare
cells of the offsets unit's four clusters.

1. Patch
========

For an ACK, a NACK or op 2 the new 13-bit result follows from the old one:
where its bits 12 and 11 are 01 (above 2047) it becomes 2047, where they are
10 (below -2048) it becomes -2048, and otherwise it stays. The patch
therefore sits between the old result and the two registers that take it,
``recent_word[0]`` and ``port_wdata``, bits 11 to 0 (bit 12 never changes).
The script finds these registers, the ``modify_op`` registers and the
drivers of the ``port_wdata`` D pins by query, and checks the drivers'
structure before it changes anything.

- One OAI21 and one inverter decode the op (ACK, NACK or op 2).
- Bit 12 takes a buffer and bit 11 two inverters, because their drivers are
  an AOI21x1 and a NAND2x1 of the base.
- The decodes ``over`` (NOR3) and ``under_n`` (NAND3) are copied for each
  quarter of the bits, so that each drives four to six inputs.
- Each of bits 10 to 0 of ``recent_word[0]`` takes an AO21 of the old bit,
  ``under_n`` and ``over``; bit 11 takes an AO22 that selects bit 12 when
  the op is limited.
- Seven ``port_wdata`` bits come from an AND2 of the old bit and the walk's
  complement, whose input moves to the new bit. The other five come from a
  NOR2 or AOI21 of the old bit's complement and the walk, whose inputs move
  to the new bit's complement (an AOI21 each, an AOI22 for bit 11).

The spares used are listed below (``make eco_spare_report``, whose whole
report is ``runs/eco_spares_used.rst``). All are SLVT spares of the offsets
unit.

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
     - Clusters
   * - AO21x1
     - 11
     - all four
   * - AO22x1
     - 1
     - 4
   * - AOI21x1
     - 4
     - 1 to 4
   * - AOI22x1
     - 1
     - 3
   * - NAND3x1, NOR3x1
     - 4 each
     - all four
   * - INVx1
     - 3
     - 3, 4
   * - BUFx2
     - 1
     - 2
   * - OAI21x1
     - 1
     - 2
   * - total
     - 30 of 798 logic spares and flops
     -

The offsets unit keeps 42 of its 72 logic spares and its four flops; no
NAND3, NOR3 or AOI21 of the unit is left, and 768 spares stay free in the
block.

2. Routing and what changed
===========================

The 59 nets whose connections changed lost their wiring and were routed in
a scratch session with every other net held as special wiring (0 routing
violations, 0 antenna violations, 0 wiring faults on the spliced layout).
``make layout_diff`` compares the ECO's DEF and GDS with the base's
(``runs/eco_layout_diff.txt`` lists every net with its length and layers): 59 nets
rewired (30 new, 25 of the base and the tie nets of the four clusters),
119.6 um of their wiring replaced by 403.1 um, no cell, pin or supply net
changed. The masks that changed are listed below; M8, M9 and every layer
below M1 are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
     - Shapes removed
   * - M1 (via landings on cell pins)
     - 138
     - 110
   * - V1, M2
     - 138, 624
     - 110, 464
   * - V2, M3
     - 231, 718
     - 130, 261
   * - V3, M4
     - 200, 660
     - 17, 28
   * - V4, M5
     - 193, 446
     - 0, 0
   * - V5, M6
     - 56, 127
     - 0, 0
   * - V6, M7
     - 25, 38
     - 0, 0

The router climbed to M5 to M7 for much of the new wiring, because the held
wiring fills M2 to M4 around the spare clusters. Sign-off's frozen check
agrees: cells added, removed, resized and moved 0, nets rerouted 59, base
layers, pins, pin order, outline, ports, clock tree, V7, M8, V8 and M9
unchanged.

3. Timing
=========

The flow's extraction gives the patched registers' slack below; sign-off's
worst paths of the whole block lie elsewhere and are those of the base.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2
     - ECO 1.3
   * - worst setup at the patched D pins, SS (flow)
     - +198.8 ps
     - +19.9 ps (``port_wdata[6]``)
   * - worst hold at the patched D pins, FF (flow)
     - +42.8 ps
     - +58.4 ps
   * - worst setup, SS (sign-off)
     - +28.9 ps
     - +28.9 ps
   * - worst hold, FF (sign-off)
     - +9.5 ps
     - +9.5 ps
   * - clock-pin slew at TT (sign-off)
     - 44.2 ps
     - 44.2 ps
   * - core-clock skew (sign-off)
     - 27.8 ps
     - 28.8 ps

The patch costs about 180 ps on the longest patched path, most of it in
the decodes of the late bits 12 and 11. The same patch with LVT spares left
these paths at -6.3 ps on another build of the base, which is why the
control units' spares are SLVT.

4. DRC where the metal changed
==============================

Sign-off's DRC checks 51 of the die's 252 windows in a run, drawn by its
seed. The ECO's changed nets cross four windows (tiles 14,2, 14,3, 15,2 and
15,3 of the 18 x 14 grid, x 133.4 to 152.4 um, y 19.6 to 39.2 um). The
default draw of the ECO's sign-off run in the release drew none of them, so
seeds were drawn until every one of them had been checked: ``make
eco_drc_seeds`` runs ``signoff run
signoff/buhl_la_eco.toml --only drc --seed S`` for seeds 1, 4 and 5 and
checks that their windows cover every tile that a changed net crosses
(``scripts/eco/drc_windows.py``, which reads each run's window files and
report). Seeds 1 to 6 were probed for their draws; no single seed drew
more than two of the four tiles, and only seed 5 drew tile 14,2.

.. list-table::
   :header-rows: 1

   * - Tile
     - Changed nets
     - Drawn by seed
   * - 14,2
     - 18
     - 5
   * - 14,3
     - 1
     - 4
   * - 15,2
     - 57
     - 4
   * - 15,3
     - 17
     - 1

Each of the three runs passed (0 violations of a judged rule, 51 windows).
The draw is weighted by the layout's wiring, so the seeds hold for this
layout only; the cover check compares the DEF that each run judged with the
one whose nets it lists.

5. Not checked
==============

- Sign-off's routing check holds nets with a non-default rule (the clock
  trunks) to the LEF's spacing, not to the rule's; the new wires are held
  to the same.
- The flow's timing of the patched endpoints is reported above; sign-off
  reports the block's worst paths only.
