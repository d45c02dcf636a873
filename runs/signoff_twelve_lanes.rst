=======================================
Run record: sign-off at twelve lanes
=======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` rebuilt every stage from the RTL at
``LANES = 12`` (scan chains stitched after global placement, branch gates
held at the clock pin, macro clock pins connected while the tree was built,
routing on M2 to M7, ``scan_en`` tree repaired at every stage), ran the
sign-off command whole and then the project's own checks.

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS buhl_la: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.036591 hold_slack_ns=0.007327 clock_skew_ns=0.024147 clock_slew_ps=39.868
            drc_violations=0 router_violations=0 utilisation_pct=48.87 placed_cells=48023 ir_drop_pct=0.87

The record check was not compared, because this run wrote the first
``runs/signoff.csv``. Two more runs of ``make signoff``, after edits to the
flow's comments, its ECO script and its routing check, rebuilt every stage
from the floorplan on, gave the same figures to the last digit and passed
all 29 applicable checks, the record among them.

Of the project's own checks, the floorplan and chain check, the scan shift
of all eight chains, the core clock skew (27.3 ps of 80 ps), utilization,
SLVT share, gated flops, idle power (3.0% of full load) and clock slew
passed in every run. The four-state reset simulation passed on the RTL and
failed on the final netlist (``check_reset_x``). Every unknown output that
it reports is ``scan_out``, which the last flop of each chain drives. Those
flops hold data and have no reset, so ``scan_out`` is unknown after a reset
in functional mode. The port is a test output, which sign-off also leaves
out of its functional comparisons.

3. Figures by stage
===================

The table below gives the flow's own figures of each stage of this build.
Cell counts include buffers, the clock tree and the nine macros, and leave
out taps and fill. Slacks before the final row are the flow's estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router markers
   * - place
     - 44,470
     - 47%
     - -10.1
     - -18.1
     - -4.9
     - not run
     - not run
   * - cts
     - 46,990
     - 48%
     - +26.6
     - 0
     - +8.2
     - not run
     - not run
   * - grt
     - 47,785
     - 49%
     - +24.2
     - 0
     - +7.4
     - 0
     - not run
   * - route
     - 47,785
     - 49%
     - not timed
     - not timed
     - not timed
     - 0
     - 0
   * - eco (final)
     - 48,032
     - 49%
     - +29.9
     - 0
     - +7.1
     - 0
     - 0

The clock tree of ``clk`` came out of the tree builder at 276 to 297 ps of
latency with 21.1 ps of skew and at most 60.1 ps of slew at a register at
SS. On the final layout sign-off read 24.1 ps of skew and 39.9 ps of
clock-pin slew at the typical corner, against the limit of 60 ps.

4. Not checked
==============

The deck ran on 48 of the die's 238 windows, as sign-off draws them. The
SRAM views are typical only, so paths through them, their power and the
IR drop are estimates.
