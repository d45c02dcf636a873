==========================
Run record: RTL freeze
==========================

1. Change
=========

The last RTL change before freeze masks ``ring_out_valid`` with the
asynchronously asserted ring reset, as the other ready and valid outputs
already were. The bench's review of a mutation survivor found the output
high in the first cycle of a ring reset, against the Buhl-LA interface,
section 5.2. The RTL is frozen at commit ac465b7, and the outline is fixed
at the values below.

2. Whole sign-off
=================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the layout from that RTL
and ran the whole sign-off and the project's own checks. Its last lines:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS buhl_la: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed: check_reset_x check_utilization check_slvt check_gated check_idle_power check_clock_slew

The table below compares it with the previous whole run at 12 lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (12 lanes, previous RTL)
     - At freeze
   * - setup slack at SS, func (ps)
     - +36.6
     - +36.3
   * - hold slack at FF (ps)
     - +7.3
     - +7.0
   * - synthesized cells
     - 42,356
     - 42,252
   * - placed cells after the tree and repair
     - 48,023
     - 47,349
   * - utilization at the floorplan, final
     - 46.52%, 48.9%
     - 46.46%, 48.6%
   * - core-clock skew, sign-off and own (ps)
     - 24.1, 27.3
     - 23.8, 28.0
   * - IR drop
     - 0.87%
     - 0.85%
   * - idle to full-load standard-cell power
     - 3.0%
     - 2.7%
   * - die
     - 170.046 x 136.890 um
     - 170.046 x 136.890 um (23,278 um2)

3. Not checked
==============

DRC ran on sign-off's default draw of 48 of the die's 238 windows. Hold
slack is thin (+7.0 ps at FF). Power, IR drop and the macro paths rest on
the SRAMs' typical-only views and are estimates.
