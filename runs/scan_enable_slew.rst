=====================================
Run record: slew on the scan_en tree
=====================================

1. Run
======

The second whole sign-off (``make signoff``, eight lanes, routing on M2 to
M7 and the branch gates held at the clock pin) passed every check of the
layout but one.

2. Report
=========

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 11 pins over; worst rebuffer47/A 0.3269 ns (at most 0.32)
     fail slew/shift/SS: 11 pins over; worst rebuffer47/A 0.3269 ns (at most 0.32)

   net31 ( rebuffer31 Y ) ( rebuffer33 A ) ( rebuffer35 A ) ... ( rebuffer48 A )
   rebuffer31 INVx1_ASAP7_75t_R, fed from scan_en through rebuffer1 to rebuffer11

3. Diagnosis and fix
====================

The eleven pins are the inputs of one level of the ``scan_en`` tree, where
an ``INVx1`` drives ten ``INVx4``. Placement built the tree, and no later
repair looked at it again: the constraints hold ``scan_en`` by case
analysis in both modes, and repair leaves the nets of such ports alone.
Sign-off still holds every pin to its slew limit. Each stage now lifts the
case analysis on ``scan_en`` while it repairs slew and load
(``repair_limits``), and the ECO stage counts slew and load violations the
same way.

4. Figures
==========

The table below gives sign-off's electrical check before and after the
change.

.. list-table::
   :header-rows: 1

   * - Repair of the scan_en tree
     - Lanes
     - Pins over the slew limit
     - Worst slew at SS (ns)
   * - at placement only
     - 8
     - 11
     - 0.327
   * - at every stage
     - 12
     - 0
     - within 0.32

The first whole run (eight lanes, routing from M1) had passed this check by
chance, with the same tree built a little differently.
