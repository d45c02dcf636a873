===================================
Run record: ECO routing markers
===================================

1. Run
======

The first ECO stage (``make eco``, eight lanes, routing from M1 to M7) read
the routed database, padded the hold endpoints that met hold too narrowly
with 64 buffers, and routed the changed nets again with one incremental
detailed route.

2. Report
=========

The router closed the changed nets within three rounds, but its final count
over the whole die was 5,944 markers: 4,463 of metal spacing, 1,341 of
corner spacing, 128 of end-of-line spacing and 12 of end-of-line keep-out.
Only 64 of them touched a new buffer. The others lay evenly over the core,
on nets that the ECO had not changed.

3. Diagnosis and fix
====================

The routed database itself was clean: a check of it alone, a route of it
alone and a route after the removal of the fillers each gave no marker. The
markers appeared only after an incremental route of changed nets, and a
second route over the whole design cleared them all in six rounds. The ECO
stage routed twice until the routing moved to M2 to M7 (record: router wire
on M1). With M1 left to pin access, one incremental route of the same kind
of change (247 hold buffers at twelve lanes) ends with no marker, so the
second pass was dropped. The ECO stage ends with the router's rule check
and fails on any marker.

4. Figures
==========

The table below gives the router's markers at the end of the ECO stage.

.. list-table::
   :header-rows: 1

   * - Routing layers
     - Lanes
     - ECO routing
     - Markers
   * - M1 to M7
     - 8
     - one incremental pass
     - 5,944
   * - M1 to M7
     - 8
     - incremental pass and a second pass
     - 0
   * - M2 to M7
     - 12
     - one incremental pass
     - 0

The slacks did not move with the second pass (+30.7 ps of setup at SS and
+8.3 ps of hold at FF, the flow's own on extracted wires).
