===========================================
Run record: macro clock pins and the tree
===========================================

1. Runs
=======

Two clock trees were built on the same placement (eight lanes, ``make cts``),
both with a skew bound of 50 ps and a slew aim of 60 ps at SS. In the first,
the eleven macro clock pins were taken off their clock gates before the tree
and put back after it. In the second, they stayed connected.

2. Observation
==============

Every macro has a clock gate of its own, which drives only the macro's clock
pin. With the pins taken off, the tree builder treated each such gate as a
register and gave its clock pin the registers' latency, so the macro pin came
one gate delay later than the registers:

.. code-block:: text

   pins taken off:  u_search.u_banks.g_macro[0].u_ram.u_macro/clk max 396.3 min 181.6
   pins connected:  u_search.u_banks.g_macro[0].u_ram.u_macro/clk max 275.6 min 131.0
   registers:       latency 254.3 to 273.5 ps, skew 19.1 ps (tree report)

The late macro clock made hold at the macros' 50 ps inputs costly. Most hold
buffers of the first run stood in front of ``wd_in`` and ``wdata_in``, five
or six to a bit.

3. Decision
===========

The macro pins stay connected while the tree is built. The tree builder then
balances each pin behind its gate with the registers, which is the aim of
putting the macros on the register tree.

4. Figures
==========

The table below compares the two trees after setup and hold repair (the flow's
estimates, SS for setup and FF for hold).

.. list-table::
   :header-rows: 1

   * - Macro pins during the tree
     - WNS (ps)
     - Hold (ps)
     - Hold buffers
     - Macro clock at SS (ps)
   * - taken off, put back after
     - +13.7
     - +8.0
     - 3,277
     - 383 to 396
   * - connected
     - +29.1
     - +8.1
     - 1,493
     - 275 to 283
