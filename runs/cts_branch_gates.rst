=======================================
Run record: branch gates at the root
=======================================

1. Runs
=======

Two trees were built on the same placement (eight lanes, ``make cts``). In
both the five branch gates (``u_gate_front``, ``u_gate_search``,
``u_gate_rating``, ``u_gate_feedback``, ``u_gate_table``) were first placed
beside the ``clk`` pin. In the first they were left movable, and in the
second they were held there (``FIRM``).

2. Observation
==============

Left movable, the tree builder moved each gate to its registers and put the
root buffer in the middle of the die, so the clock reached the gates over
root wire that runs whether or not a branch is stopped:

.. code-block:: text

   u_gate_front    at (32,65)   depth 1: clkbuf_0_clk(75,54) PORT
   u_gate_table    at (122,110) depth 2: clkbuf_leaf_0_clk(134,73) clkbuf_0_clk(75,54) PORT
   u_gate_feedback at (142,29)  depth 3: clkbuf_leaf_1_clk(140,46) clkbuf_leaf_0_clk(134,73) clkbuf_0_clk(75,54) PORT

Held beside the pin, every gate is at most two buffers from the port, and
those buffers stand within 5 um of it. Each branch's whole tree then lies
behind its gate.

3. Decision
===========

The gates are held beside the clock pin. The skew and the hold buffers that
this costs stay well inside the targets.

4. Figures
==========

The table below compares the two trees, with the final layout's skew by the
project's own measurement (late arrival spread at SS, extracted wires).

.. list-table::
   :header-rows: 1

   * - Branch gates
     - Tree skew (ps)
     - Final skew (ps)
     - Hold buffers after the tree
     - Final setup at SS (ps)
   * - movable
     - 19.1
     - 25.9
     - 1,493
     - +26.5
   * - held beside ``clk``
     - 36.2
     - 40.9
     - 1,543
     - +19.8

The final setup slacks are the flow's own, on extracted wires. The skew of the
movable gates was measured on a layout routed with M1 open to the router.
The other figures of both rows come from layouts routed on M2 to M7.
