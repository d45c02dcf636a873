===============================
Run record: lane count
===============================

1. Runs
=======

The first full synthesis used ``LANES = 8``. The same RTL was then
synthesized and placed at ``LANES = 12`` (``make place`` with the top's
default changed in a copy of the RTL), with the same constraints,
floorplan rules and placement settings. ``LANES = 4`` was not placed,
because it moves the count away from the plan (about 3,000 cells fewer than
8 lanes at unit level).

2. Figures
==========

The table below gives both placements at SS, func mode, before the clock
tree (ideal clocks, estimated wires).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Synthesized cells
     - Placed cells
     - Utilization after placement
     - WNS (ps)
     - TNS (ps)
     - Worst hold at FF (ps)
     - Cycles per user (workload)
   * - 8
     - 39,105
     - 40,640
     - 47.2%
     - +10.6
     - 0
     - -6.3
     - 3,012 (limit 3,300)
   * - 12
     - 42,395
     - 43,803
     - 47.2%
     - +6.7
     - 0
     - -7.6
     - 2,130 (limit 2,392)

3. Decision
===========

``LANES = 12`` is set, since its placed count is the nearer to the planned
50,000 cells. It is still 12% below the plan. The planned size is corrected
to about 44,000 cells, and nothing is added or removed to reach a size.
The front end alone is about 23,400 cells, of which the eight shared
multipliers and the four complex MACs are about half, and the search path
at 12 lanes about 17,500.

The specification's throughput limit at 12 lanes is 21,500/12 + 600 =
2,392 cycles per user. The locked goal of 3,300 cycles is stated for eight
lanes, so the configuration adds the tighter goal for the lane count in
use.

4. Not checked
==============

Hold was read before the clock tree and hold repair. The count at 12
lanes includes the placement's repair buffers and tie cells but not the
clock tree.
