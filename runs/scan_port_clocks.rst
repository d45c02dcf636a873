=========================================
Run record: scan ports of the ring chain
=========================================

1. Run
======

The first placement with stitched chains (``make place``, eight lanes) was
timed with every scan port against the core clock, as the constraints then
stated for the ``func`` mode.

2. Failing path
===============

Chain 7 holds the ring clock's flops, so its input and output paths ran
between the two asynchronous clocks. The timer found no common period and
took the closest pair of edges:

.. code-block:: text

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_staged.cal[23][7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
                     445.0 970344.0 ^ input external delay
                            970464.5   data arrival time
                            969644.1   data required time
                            -820.4   slack (VIOLATED)

3. Diagnosis and fix
====================

The budget of a scan port must count from the clock of the flops behind it.
The scan constraints now time ``scan_in[7]`` and ``scan_out[7]`` against
``ring_clk`` and the other chain ports against ``clk``, in both modes.
``scan_en`` keeps a delay against both clocks, and it is held by case
analysis in both modes.

4. Figures
==========

The table below gives the placed figures at SS before and after the change.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - every scan port on ``clk``
     - -820.5
     - -1,539.8
     - -6.3
   * - chain 7 ports on ``ring_clk``
     - +7.6
     - 0
     - -6.3

Hold at placement is repaired after the clock tree and is not judged here.
