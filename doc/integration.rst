==========================
Buhl-LA integration notes
==========================

``buhl_la`` predicts, for each sounded user, the post-precoding SINR of every
tone group and the highest MCS that one and two spatial streams can carry,
and rates each 20 MHz subchannel for puncturing. It is a flat ASAP7 hard
macro that contains nine SRAM macros, closed at 1.125 GHz at the SS corner
(0.63 V, 100 C) with hold also checked at FF. The sounding processor feeds
it on the west edge. One 256-bit decision record per user leaves for the
scheduler on the east edge, where ACK/NACK reports also enter, and the host
sets the tables over a register ring on the north edge. The SoC holds three
instances, one per radio. Word formats and registers are given in the
Buhl-LA interface.

1. Register ring
================

1.1 Connection
--------------

The three instances and the host form one ring. Each instance's
``ring_out_*`` ports connect to the next instance's ``ring_in_*`` ports, and
the host sits between the last instance's output and the first instance's
input. Every ring port is timed to ``ring_clk``, so all three instances and
the host must share one ring clock. No strap pins are needed, because an
instance is addressed by its position on the ring.

1.2 Addressing
--------------

The host sends each request with ``answered`` low and sets ``hop`` to the
number of stations that the word must pass before the addressed one
(Buhl-LA interface, section 5.1). Each station decrements ``hop`` on the
words that it passes, and the station that sees ``hop`` at zero carries out
the access, sets ``answered`` and ``status``, and sends the answer on round
the ring. A word with ``answered`` set passes every station unchanged. The
host reaches the instances as listed below.

.. list-table::
   :header-rows: 1

   * - ``hop`` sent
     - Answered by
   * - 0
     - first instance after the host
   * - 1
     - second instance
   * - 2
     - third instance
   * - 3 to 7
     - no instance (the word returns with ``answered`` low and ``hop``
       reduced by 3)

Every station passes words through one register stage in arrival order, so
answers return to the host in the order in which it sent the requests,
whichever instance answered them. The ``tag`` field is returned unchanged and
can be used to check the match. Each station holds one word, so the host
must keep taking words on its input while it sends, or the ring stalls.

1.3 Table updates
-----------------

Each instance has its own staged table (calibration factors, thresholds and
offset steps) and its own active table. The host writes the staged
registers and then ``COMMIT``. The core copies the staged table at the next
boundary between two users, so every user is searched and rated with one
table. Staged writes and further commits are refused with status 1 while a
commit is pending, and the host polls ``STATUS`` to see it complete
(Buhl-LA interface, sections 5.3 and 5.4).

2. Clocks and resets
====================

2.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other
in functional mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Edge
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - south, centre
     - 889 ps (1.125 GHz)
     - 10 ns
   * - ring
     - ``ring_clk``
     - north
     - 10 ns (100 MHz)
     - 10 ns

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps.

2.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer inside the block. The SoC can therefore drive them
from any reset source. The block's flops reset synchronously, so each clock
must run for the whole minimum length listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the core, the record queue, the feedback buffer, the commit
       acknowledge and the active table's valid flag
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring station, the commit request and the pending flag

Either reset can be used alone. A core reset leaves the ring working, so
words pass and the staged table can be read. Users in progress are lost
without a record, and the next record restarts the sequence count at 0.
After a core reset the block takes no channel stream or feedback until a
64-cycle clearing walk and a commit have completed. A commit that was
pending at the reset completes on its own, and otherwise the host writes
``COMMIT`` again, since the staged table is kept.

A ring reset leaves the core working with its active table. The staged
table keeps its data, but staged writes and commits are refused until
``STATUS`` bit 3 falls. A commit that was pending when the ring reset began
may or may not have taken effect, so the host writes ``COMMIT`` again.
While one instance is in ring reset its ``ring_in_ready`` is low and the
ring stalls at it. A word held in its station when the reset is asserted is
lost, so the host must repeat any request that does not return.

2.3 Bring-up
------------

The staged table has no reset and powers up undefined. Each instance is
brought up in the following order:

1. Run both clocks with ``scan_en`` low, and hold ``rst_n`` and
   ``ring_rst_n`` low for at least their minimum lengths.
2. Release both resets, and wait until ``STATUS`` bit 3 (staged writes
   locked) reads low.
3. Write every staged register: ``CAL1``, ``CAL2``, ``THR1`` and ``THR2`` for
   MCS 0 to 13, and ``STEP``.
4. Write ``COMMIT``.
5. Poll ``STATUS`` until bit 0 (commit pending) is low and bit 1 (active
   table valid) is high.
6. Start the channel stream and the feedback reports. ``chan_tready`` and
   ``fb_ready`` rise once the commit has completed.

3. Ports and timing
===================

3.1 Budgets
-----------

Every port is registered inside the block, and the three streaming
interfaces follow AXI4-Stream rules. The budgets below are the delays taken
outside the block. For an input, the figure is the latest arrival at the pin
after the clock edge. For an output, it is the time that the SoC side needs
from the pin to its capturing register. Both are counted from the mean clock
arrival at the block's registers, and the minimum delay is 0 throughout.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - ``func``
     - ``shift``
   * - channel
     - ``chan_tvalid``, ``chan_tready``, ``chan_tdata[127:0]``, ``chan_tlast``
     - west
     - ``clk``
     - 360 ps
     - 5 ns
   * - decision
     - ``dec_tvalid``, ``dec_tready``, ``dec_tdata[255:0]``
     - east
     - ``clk``
     - 450 ps
     - 5 ns
   * - feedback
     - ``fb_valid``, ``fb_ready``, ``fb_data[31:0]``
     - east
     - ``clk``
     - 400 ps
     - 5 ns
   * - ring
     - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[63:0]``,
       ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[63:0]``
     - north
     - ``ring_clk``
     - 4.5 ns
     - 5 ns
   * - ring clock and reset
     - ``ring_clk``, ``ring_rst_n``
     - north
     - 
     - 
     - 
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south, centre
     - 
     - 
     - 
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - both
     - 445 ps
     - 5 ns

The resets are asynchronous and have no budget. In ``func`` the scan ports
carry no data and are held to half the core period.

``chan_tready`` can be low for up to three cycles in four while tone groups
are taken, and a gap in ``chan_tvalid`` only delays the user.

3.2 Drivers and loads
---------------------

The block is timed with the drivers and loads listed below. A weaker driver
or a heavier load in the SoC must be checked against the Liberty views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Condition
   * - ``clk``, ``ring_clk``
     - driven by ``BUFx4_ASAP7_75t_L``
   * - other inputs
     - driven by ``BUFx2_ASAP7_75t_L``
   * - outputs
     - 5 fF load

Pin positions, the outline and the die size are given by the LEF. The
outline is a rectangle 1.25 times as wide as it is tall, and its first
estimate is in the Buhl-LA specification, section 6.1.

4. Power and routing
====================

Inside the block, signals route on M1 to M7, and M8 and M9 carry only
power. The supply and ground pins are the straps of the block's M8/M9 mesh,
so the SoC grid connects to them directly and routes its own signals around
the block. The obstructions are given by the LEF.

The block's static IR drop is at most 2% per rail, measured from its M8/M9
pins. The drop of the SoC grid up to those pins adds to it, so the SoC's own
IR budget for this supply must leave the block its share.

5. Scan
=======

Full scan uses 8 chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. In
shift, ``scan_en`` is high and both clocks run at 100 MHz. Each chain holds
flops of one clock domain only. ``scan_en`` also drives the test enable of
every clock gate, so it must be held low in functional mode.

6. Views
========

The views handed over are listed below, with the idle and full-load power
reports.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the full layout, macros merged
   * - LEF
     - outline, pins and obstructions
   * - Liberty
     - port timing at SS (0.63 V, 100 C) and at FF
   * - netlist
     - gate-level Verilog with the scan chains
   * - SPEF
     - extracted parasitics
   * - SDC
     - the block's constraints for ``func`` and ``shift``

The SRAM macros have typical-only Liberty models, whose arcs carry a 10%
derate. Figures that rest on them, which include every path through a
macro and the power reports, are estimates.
