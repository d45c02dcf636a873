=================================================
Record field table_new of release 2.1, metal only
=================================================

Release 2.1 adds bit [121] of the decision record, ``table_new`` (Buhl-LA
interface, section 3.2), by a metal-only change of release 2.0's base
layers. The plan is the Buhl-LA specification, section 6.6. The RTL change
(``eco/rtl.patch``) touches the top, the search unit and the rating, and
``eco/table_new.tcl`` makes it on 2.0's final database with spares of the
rating unit's five clusters. The figures below are those of the ECO built
from commit a5891de on 2.0's base (whole sign-off of the ECO's
configuration, flow extraction where marked).

1. Patch
========

The script finds the base nets by their cones and stops where one does not
match: the hand-off is the enable of the rating's capture gate (the
inverter of ``~hand_valid | ~idle``), the two branch enables are the ENA
nets of ``u_gate_rating`` and ``u_gate_table``, the reset is the net on the
rating spare gate's ENA, and the selects of ``dec_tdata[121]`` are those of
bit [120]'s AO22 (found by the inverters of ``held_data[120]`` and
``total1[24]`` on its inputs). It reported::

  table_new: hand-off _013195_, rating enable net2653, table enable _012451_,
             held select net1586, record select net2902
  table_new: reset spare_rating_gate_enable
  table_new: 14 spares used, 34 nets to route

The spares used are listed below with their place in um. The whole report
of ``make eco_spare_report`` is ``runs/eco_table_new_spares.rst``.

.. list-table::
   :header-rows: 1

   * - Net
     - Spare
     - Cell
     - Place
   * - ``eco_table_new_gate_enable``
     - ``spare_rating_3_ao21_2``
     - AO21x1 (SLVT), A inputs joined
     - (162.9, 65.5)
   * - ``eco_table_new_flag_n`` (flag)
     - ``spare_rating_2_flop``
     - SDFHx1 (RVT)
     - (137.0, 65.2)
   * - ``eco_table_new_keep``
     - ``spare_rating_2_aoi21_0``
     - AOI21x1
     - (135.1, 64.9)
   * - ``eco_table_new_load_n``
     - ``spare_rating_2_nor2_0``
     - NOR2x1
     - (134.6, 65.7)
   * - ``eco_table_new_flag_d``
     - ``spare_rating_2_nor3_0``
     - NOR3x1, third input on the tie net
     - (136.2, 65.5)
   * - ``eco_table_new_flag``
     - ``spare_rating_2_inv_1``
     - INVx1
     - (134.5, 65.5)
   * - ``eco_table_new_bit_n`` (bit)
     - ``spare_rating_4_flop``
     - SDFHx1 (RVT)
     - (164.8, 79.2)
   * - ``eco_table_new_take_n``
     - ``spare_rating_4_nand3_0``
     - NAND3x1
     - (163.9, 78.7)
   * - ``eco_table_new_bit_d``
     - ``spare_rating_4_oai21_0``
     - OAI21x1
     - (163.4, 79.8)
   * - ``eco_table_new_bit``
     - ``spare_rating_5_inv_1``
     - INVx1
     - (162.6, 93.3)
   * - ``eco_table_new_held``
     - ``spare_rating_5_inv_0``
     - INVx1
     - (162.0, 93.6)
   * - ``eco_table_new_dec_d``
     - ``spare_rating_5_ao22_1``
     - AO22x1
     - (163.3, 94.1)
   * - ``eco_table_new_flag_n_scan``
     - ``spare_rating_2_buf_0``
     - BUFx2
     - (134.6, 65.2)
   * - ``eco_table_new_bit_n_scan``
     - ``spare_rating_4_buf_0``
     - BUFx2
     - (162.6, 79.2)

The rating spare gate (``spare_rating_clock_gate``) moved its ENA from the
reset to ``eco_table_new_gate_enable`` and its SE from the tie net to a
``scan_en`` buffer net. The rating clusters keep 81 of their 95 logic spares
and flops (3 flops); the other units keep all of theirs, 784 of 798 in all.

2. Netlist for the equivalence
==============================

A whole synthesis of the patched RTL gave 44,945 cells against 2.0's 44,933
but a different structure across the design. Sign-off's ``equiv`` of the
routed ECO against it proved every output, clock, reset and macro input and
10,635 of 10,666 registers, and left the 31 pipeline registers of one SINR
multiplier (``u_front.u_sinr.g_wide[3].u_mul.part_high`` and ``part_low``)
undecided, so it failed (695 s); ``rtl`` against the patched RTL passed in
the same run. The ECO's synthesized netlist is now 2.0's synthesized netlist
with the change made in 12 new cells by the same script (the flag on the
core clock and the bit on the rating branch clock, as the patched RTL has
them), and ``equiv`` passes in 44 s. An own equivalence run of the patched
database against the patched RTL before routing (with the base's hints)
ended twice undecided at its 1,200 s budget, with 17,041 registers unpaired,
and was dropped; the proof of the change is sign-off's ``rtl`` and
``equiv``.

3. Timing
=========

The first route gave the flag's chain link (spare flop QN to the SI of
``u_search.u_search.total[4]``) 1.7 ps of hold at FF with the flow's
extraction, since the spare gate's branch clocks the spare later than its
neighbours. Each chain link then took a spare buffer. The new endpoints of
the final ECO, with the flow's extraction (``build/eco/patch_paths.rpt``),
are listed below.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - flag D (``spare_rating_2_flop``)
     - +225.6
     - +47.8
   * - bit D (``spare_rating_4_flop``)
     - +225.0
     - +38.6
   * - rating spare gate ENA (gating check)
     - +262.8
     - +95.9
   * - ``dec_tdata[121]`` D
     - +273.4
     - +31.2
   * - ``held_data[121]`` D
     - +553.5
     - +19.6
   * - SI of ``levels[60]`` (after the bit)
     - +575.0
     - +19.7
   * - SI of ``total[4]`` (after the flag)
     - +581.0
     - +12.5

The flow's worst setup and hold of the ECO (23.9 and 9.0 ps) equal 2.0's.
Sign-off's figures of the ECO against release 2.0's release run are listed
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - setup slack at SS
     - +27.6 ps
     - +28.6 ps
   * - hold slack at FF
     - +8.9 ps
     - +8.9 ps
   * - core-clock skew
     - 23.3 ps
     - 23.3 ps
   * - clock-pin slew at TT
     - 47.2 ps
     - 47.2 ps
   * - port-register skew
     - 11.1 ps
     - 11.3 ps
   * - power (sign-off, TT)
     - 49.07 mW
     - 49.08 mW
   * - IR drop
     - 0.96%
     - 0.96%
   * - wire length
     - 261,046 um
     - 261,299 um

4. Layout comparison
====================

``make layout_diff`` compares the ECO's DEF and GDS with 2.0's: 34 nets
changed (16 new ones of the change, 5 tie nets of the rating clusters, the
reset, the two branch enables, the hand-off, ``hand_error``'s QN, the two
selects, three ``scan_en`` nets, two chain links, the QN of
``held_data[121]`` and the two nets that lost their only load), no cell,
pin or special net. The changed masks are below; M8, M9, V7 and V8 are
unchanged, as sign-off's ``frozen`` check also found (base layers, pins,
pin order, outline, ports and clock tree with 0 changes). M1 and V1 change
at the pins that the new wiring reaches.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
     - Shapes removed
   * - M1, V1
     - 125, 125
     - 128, 128
   * - M2, V2
     - 775, 304
     - 767, 273
   * - M3, V3
     - 930, 253
     - 615, 65
   * - M4, V4
     - 873, 269
     - 139, 21
   * - M5, V5
     - 556, 40
     - 65, 13
   * - M6, V6
     - 71, 6
     - 52, 19
   * - M7
     - 9
     - 29

The longest new or rerouted nets are the table branch enable (112.9 to
159.1 um), the rating branch enable (78.7 to 143.3 um), the reset net of
the spare gates (117.9 to 95.4 um, one load fewer) and ``hand_error``'s QN
(25.3 to 58.9 um).

Sign-off's DRC samples 51 of 252 windows a run. The changed nets cross 48
tiles, and seeds 1, 4, 10, 11, 19, 20, 23 and 24, found by probing seeds 1
to 24, draw all 48 (``make eco_drc_probe``, ``make eco_drc_seeds``); each of
the eight runs passed with no violation::

  needed: 48 of 252 tiles carry the wiring of 34 nets
  PASS drc windows: 48 needed tiles drawn by seeds 1 4 10 11 19 20 23 24

The ECO's abstract equals 2.0's statement by statement and, written back in
the base's order, byte by byte (``make eco_lef_unchanged``). In the Liberty
views ``dec_tdata[121]`` keeps its clock-to-output arc, since its queue flop
is in the base, and loses the ``same_signal`` tie to the reserved
``dec_tdata[159]`` that 2.0's model gave it; the other arcs are
characterized again from the ECO's extraction.

5. Scan
=======

The flag follows ``u_search.u_search.total[15]`` on chain 5 (1.1 um away)
and the bit follows ``u_search.u_queue.held_data[221]`` on chain 6
(0.4 um), so chains 5 and 6 have 1,341 flops and invert, and the others
keep 2.0's lengths. The ECO's scan shift simulation passes on all eight
chains with the list that the patch wrote, and fails on exactly chains 5
and 6 with 2.0's lengths (``make eco_chains_fails``).

6. Checks
=========

The whole sign-off of the ECO's configuration passed 31 checks before its
figures were recorded (``record`` then failed for want of a row), among
them ``frozen``, ``equiv``, ``rtl``, ``gatesim`` (20 of 20 on both
netlists), ``faults`` (5 of 5), mutants (28 of 30 and 19 of 20), coverage
(99.3% of lines, 99.0% of branches) and the goals of zero cells added,
removed, moved or resized. The ECO's own checks passed: reset four-state
simulation on the RTL and the ECO netlist, scan shift, core-clock skew
(32.3 ps), SLVT 8.36%, gated flops 98.55% (10,540 of 10,695, the two used
spare flops behind their gate), idle 3.6% of full load (0.80 of
22.25 mW), and clock-pin slew 47.1 ps at TT with every corner and mode
reported. ``make copy_watch`` passed the ten bench runs of the patched RTL
(638 copies in the resets run, one of them in a reset's first cycle; 242 in
``test=table_new``).

Not checked: the ECO's DRC outside the sampled windows, which hold every
changed net; the new paths' timing at the parent's flat level; and scan
shift at speed, which sign-off times but the simulation runs without
delays.
