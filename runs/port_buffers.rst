==================================
Run record: buffers at the ports
==================================

1. Run
======

The first routed layout (``route.def``, eight lanes, before the ECO stage)
was given to sign-off's timing group alone.

2. Report
=========

Slack, clocks, corners, constraints and exceptions passed, with setup at
+37 ps at SS and hold at +7.7 ps at FF. The electrical check failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 43 ports meet logic with no buffer or pad between:
           chan_tready, dec_tready, dec_tvalid, ring_in_data[0], ring_in_data[10] and 38 more

3. Diagnosis and fix
====================

Synthesis buffers only some ports, and the repairs leave the others driven
straight from logic or loading logic directly. Placement now puts a buffer on
every port after the chains are stitched (``buffer_ports``), which added 228
input and 333 output buffers. ``scan_en`` is held by case analysis in both
modes, so it keeps only the tree that repair builds for its 10,700 loads.

4. Figures
==========

The table below gives the figures of sign-off before and after the change.

.. list-table::
   :header-rows: 1

   * - Layout
     - port_buffers
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``route.def``, synthesis buffers only
     - 43 ports
     - +37.1
     - +7.7
   * - ``final.def``, every port buffered
     - passed
     - +27.8
     - +7.0

The second row is the first whole sign-off run, on the final layout.
