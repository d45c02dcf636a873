=========================================================
Run record: hold margin at the macro pins, not everywhere
=========================================================

1. Cause
========

Release 1.0 padded hold to 16 ps after the clock tree, 14 ps at global route
and 12 ps at the ECO at every endpoint, on top of the 8 ps hold uncertainty,
and placed 4,604 hold buffers (0.51 mW at full load, sign-off's power check).
Its worst hold paths at FF ended at the SINR macros' write-data pins
(``wd_in``, +13.6 ps), whose timing views are typical-only with a doubled
derate. The margin was raised for every endpoint although the cause lay at
the macro pins.

``make hold_correlation`` reads each endpoint's hold slack at FF as the flow
sees it after the tree (``cts.odb``, placement estimates), at global route
(``grt.odb``) and at the ECO (``final.odb`` with the flow's extraction), and
sign-off's slack of the same endpoint from its timing reports
(``timing/<mode>/FF/sta.tsv``). It ran on the 1.0 layout and the recorded
sign-off run of commit 277c388, both modes, 22,953 endpoints each, all
matched by name.

2. Correlation
==============

The table below gives sign-off's slack less the flow's for the endpoints
that the stage left within 10 ps of its margin ("near"), and for every
endpoint of the class, in ps, func mode. Shift mode is within 0.05 ps of
func.

.. list-table::
   :header-rows: 1

   * - Class
     - Stage
     - Endpoints
     - Near: min, 1st percentile
     - All: min, median
     - Worst sign-off slack
   * - flop D and SI
     - tree
     - 21,238
     - -8.0, -3.0
     - -46.2, -0.6
     - +15.3
   * -
     - global route
     - 21,238
     - -4.1, -2.7
     - -17.9, -0.6
     - +15.3
   * -
     - ECO
     - 21,238
     - -1.9, -1.4
     - -10.9, -0.6
     - +15.3
   * - macro input pins
     - tree
     - 751
     - +2.0, +2.0
     - -29.9, +3.6
     - +13.6
   * -
     - global route
     - 751
     - -2.7, -2.7
     - -31.9, +0.7
     - +13.6
   * -
     - ECO
     - 751
     - -2.4, -2.4
     - -5.0, -2.1
     - +13.6

The large negative offsets at flops lie on paths with slack to spare. Near
the margin, the flow reads flop endpoints at most 8.0, 4.1 and 1.9 ps better
than sign-off at the three stages. At the macro pins the placement and
global-route estimates read the wires into ``wd_in`` up to 30 and 32 ps
short at any slack (median 17.8 ps at the tree for the worst pins), so only
the ECO on extracted wires sees them as sign-off does.

3. Fix
======

The flop margin is now 8, 6 and 6 ps, which covers the correlation at each
stage; the ECO keeps 4 ps more for the parent's flat timing, which reads hold
inside a block a few picoseconds worse. The macro input pins take 22, 26 and
2 ps more through a hold uncertainty on the macros' clock pins, which only
the flow reads (``flow/hold_margin.sdc``); a pin's uncertainty replaces its
clock's at every check clocked through it. On a copy of the 1.0 tree
database, the pin uncertainty moved the required time at exactly the 751
macro pins and nowhere else, and ``repair_timing -hold -hold_margin 16``
then brought macro pins to 30.1 ps and flops to 16.0 ps, setup unchanged.

4. Before and after
===================

The release 1.1 run gave the figures below against release 1.0's, from
sign-off (hold at FF), ``make power_breakdown`` (hold buffers and their
power at full load) and ``make hold_correlation`` on each layout. The
netlist changed between the two (section 9 of ``runs/power_recovery.rst``),
so the buffer counts compare the two releases, not the margin alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - hold margin, tree / global route / ECO (ps)
     - 16 / 14 / 12 everywhere
     - flops 8 / 6 / 6, macro pins 30 / 32 / 8
   * - worst hold slack at FF, sign-off (ps)
     - +13.6 (macro ``wd_in``)
     - +9.4 (flop scan input)
   * - worst hold slack at the macro write-data pins (ps)
     - +13.6
     - +36.0
   * - hold buffers
     - 4,604
     - 4,186
   * - on scan inputs / functional D / through logic / macro pins
     - 1,971 / 982 / 831 / 572
     - 1,376 / 1,229 / 893 / 629
   * - their power at full load (mW)
     - 0.51
     - 0.49
   * - flop endpoints near the margin, worst gap tree / grt / ECO (ps)
     - -8.0 / -4.1 / -1.9
     - -6.7 / -5.9 / -2.7

The flop margins still cover the gap at each stage of the new layout. The
scan-input buffers fell by 595, while the new netlist took 247 more on
functional D pins. The macro pins now hold 36 ps at sign-off, more than
they need, and their extra margin at the tree and global route could come
down; that was not tried.

5. Release 2.0 at 800 ps
========================

Release 2.0 keeps these margins. ``make hold_correlation`` on its layout
and the sign-off run of commit 6d53649 (22,735 endpoints in each mode, all
matched) gave the gaps below for flops that a stage left within 10 ps of
its margin, in ps, func mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin at the flops (ps)
     - Worst gap, near the margin (ps)
     - 1.1's gap (ps)
   * - after the tree
     - 8
     - -8.2
     - -6.7
   * - global route
     - 6
     - -5.9
     - -5.9
   * - ECO
     - 6
     - -1.8
     - -2.7

The gap after the tree exceeds its margin by 0.2 ps, on endpoints that the
later stages repair again, and global route and the ECO stay covered. The
worst hold at sign-off is +8.9 ps at FF on a flop's scan input, and every
macro pin keeps at least 25.3 ps. The layout holds 4,290 hold buffers
(1.3's release run: 4,615); ``runs/speed_grade.rst``, section 6, gives them
by what the chains end at. The margins were not changed.
