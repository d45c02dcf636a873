======================================
Run record: router wire on M1
======================================

1. Run
======

The first whole sign-off (``make signoff``, eight lanes) routed signals from
M1 to M7, with M1 open to the router as a wiring layer.

2. Report
=========

.. code-block:: text

   FAIL  drc  3 of 4 items passed
     fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the
     direction perpendicular to the M1 length' at (43.35, 65.47), (48.00, 85.72),
     (113.84, 112.45); stock blocks have none

The deck ran on 48 of the die's 238 windows, so the whole die held about five
times as many.

3. Diagnosis and fix
====================

All three markers lie on an ``OR2x2`` cell (of the R and L flavours, in
three orientations), on the V0 cut at the end of the M1 stub of pin ``B``
(0.018 to 0.077 um by 0.126 to 0.144 um in the cell). The router's own M1
there joined the stub and widened it beside the cut. The router's check
does not know this rule of the deck. Detailed routing now runs from M2 to
M7, and M1 serves only to reach the pins, as in the stock flow. The signal
range stays within M1 to M7.

4. Figures
==========

The table below gives the DRC figures of sign-off on the same 48 windows.

.. list-table::
   :header-rows: 1

   * - Routing layers
     - drc_violations
     - M1 wire (um)
     - Router markers
   * - M1 to M7
     - 3
     - 346
     - 0
   * - M2 to M7, M1 for pin access
     - 0
     - pin access only
     - 0

Windows other than the 48 of the default draw were not checked in this run.
