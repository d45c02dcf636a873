=====================================
Run record: proof after stitching
=====================================

1. Run
======

The equivalence proof of the placed netlist against the RTL (eight lanes)
was run on the first placement with stitched chains.

2. Report
=========

The proof found ``scan_out[2]`` different first, traced 11,216 differing
compare points behind it, and ended with the verdict not equivalent.

3. Diagnosis and fix
====================

The RTL ties ``scan_out`` low, and the chains now drive it, so the outputs
differ even with ``scan_en`` held low. The port is left out of the reference
and of a copy of the placed netlist. Every other output and register is
still compared with ``scan_en`` at 0.

4. Figures
==========

The table below gives the verdicts before and after the change.

.. list-table::
   :header-rows: 1

   * - Compared outputs
     - Verdict
     - Time (s)
   * - every output, ``scan_out`` included
     - not equivalent
     - 45
   * - every output but ``scan_out``
     - equivalent
     - 29

Sign-off's own ``equiv`` and ``rtl`` checks leave ``scan_out`` out by the
``[[inserted]]`` entry, and both passed on the final netlist.
