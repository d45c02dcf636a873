==========================================
Run record: re-close on the frozen outline
==========================================

1. Changes
==========

The RTL is that of the freeze (ac465b7); no RTL file changed. The layout
was rebuilt from it with the changes listed below, each in a commit of its
own.

- The outline is fixed by constants at 171.450 x 137.160 um, 1.25:1, with a
  core of 3,095 sites by 492 rows (Buhl-LA specification, section 6.1). The
  floorplan no longer sizes the core from the netlist, and the floorplan
  check fails off that outline.
- The SINR bank channel is 15.12 um instead of 21.06 um, decided from the
  cells in it and the paths through it (``runs/bank_channel.rst``).
- Hold is padded to 16, 14 and 12 ps after the tree, at global route and at
  the ECO, in place of 8, 5 and 2 ps (section 3).
- The specification's limits now bound ``bench_user_cycles`` at 2,392 and
  ``die_area_um2`` between 23,510 and 23,520 um2. ``signoff/pending`` is
  empty.

2. Before and after
===================

``make signoff SIGNOFF_FLAGS=--record`` on commit 277c388 rebuilt every
stage and gave ``SIGNOFF PASS`` (29 passed, with the committed views held
to the built ones); the own checks are listed in the README. The table
compares it with the whole run at ac465b7. Sign-off figures are from each
run's report, own figures from the project's scripts on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - ac465b7
     - Re-close (277c388)
   * - die
     - 170.046 x 136.890 um, 1.242:1 (23,278 um2)
     - 171.450 x 137.160 um, 1.250:1 (23,516 um2)
   * - core
     - 165.726 x 132.570 um
     - 167.130 x 132.840 um
   * - utilization at the floorplan, final
     - 46.46%, 48.6%
     - 45.99%, 48.85%
   * - bank channel
     - 21.06 um
     - 15.12 um
   * - setup slack at SS, func (WNS, TNS)
     - +36.3 ps, 0
     - +36.3 ps, 0
   * - hold slack at FF
     - +7.0 ps
     - +13.6 ps
   * - placed cells, of which hold buffers
     - 47,349, 2,615
     - 49,287, 4,604
   * - standard-cell area
     - 7,877 um2
     - 8,040 um2
   * - wire length
     - 252,236 um
     - 251,517 um
   * - core-clock skew, sign-off and own
     - 23.8 ps, 28.0 ps
     - 41.7 ps, 48.6 ps
   * - port-register skew
     - 10.9 ps
     - 16.8 ps
   * - clock-pin slew, sign-off
     - 41.4 ps
     - 41.9 ps
   * - static IR drop, estimate
     - 0.85%
     - 0.90%
   * - power at sign-off's corner, estimate
     - 47.1 mW
     - 47.4 mW
   * - idle to full-load standard-cell power, estimate
     - 2.7%
     - 2.6%
   * - SLVT share, gated flops
     - 7.0%, 98.5%
     - 5.45%, 98.54%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - coverage, mutants
     - 99.3% / 98.9%, 28 of 30 and 19 of 20
     - unchanged
   * - cycles per user
     - 2,130
     - 2,130

3. By class
===========

Setup. No path missed at any stage. The five worst paths at SS
(``runs/worst_paths.rst``) are logic-bound paths of about 20 cells in the
lanes' step computation and the reduction tree's low sum, each with 10 to
17 ps of clock skew against it. The 0.55 um shift of the bank column that
``runs/bank_channel.rst`` describes moved the lane-to-tree paths by 13 ps,
which is the size of the placement noise on this design.

Hold. At ac465b7 the worst hold paths were flop-to-flop links with no cell
between (+7.0 ps), with the SINR macros' write-data pins close behind. The
ECO stage repairs hold on the extracted wires of the routed database
(``repair_timing -hold`` with the margin above), legalizes the new buffers
and routes only the nets that it changed. With the margins raised, the
worst hold paths at FF now end at the ``wd_in`` pins of a SINR macro
(+13.6 ps), through one hold buffer, on a typical-only view with the
doubled derate. The first flop-to-flop path follows at +15.3 ps. The raise
cost 1,989 hold buffers and 2% of cell area, and no setup.

Slew and capacitance. No violation at any stage or at sign-off.

Clock skew. The core-clock skew rose from 26.4 ps on the fixed outline with
the old channel to 41.7 ps with the narrower one, within the 80 ps target;
the earliest registers are the banks' write registers in the channel and
the latest the offset pipeline by the east edge. The tree was not tuned
further.

DRC and LVS. No marker beyond a stock block's, and LVS clean, on the
sampled windows that sign-off checks (section 4).

IR drop. 0.90% per rail at sign-off's full-load power, with the sources on
the M8/M9 straps.

Own checks. Every own script passed on this layout, and each has been seen
to fail on its bad input.

4. Not checked
==============

Sign-off's DRC ran on 51 of the die's 252 windows of 10 um (its rule for a
die of over 36 windows), drawn by its default seed. Three more draws of 51
windows (``signoff run --only drc --seed`` 11, 12 and 13 on the same GDS)
passed too, each in about 470 s; how far they overlap was not counted. LVS traces metal to the cells' pins without device
extraction, and the SRAM macros are black boxes. Power, IR drop and every
path through an SRAM rest on typical-only macro views and are estimates.
