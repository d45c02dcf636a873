==========================
Buhl-LA integration notes
==========================

``buhl_la`` predicts, for each sounded user, the post-precoding SINR of
every tone group and the highest MCS that one and two spatial streams can
carry, and rates each 20 MHz subchannel for puncturing. It is a flat ASAP7
hard macro that contains nine SRAM macros. Release 2.0 is closed at 1.25 GHz
(800 ps) at the SS corner (0.63 V, 100 C) with hold also checked at FF, on
the outline, pins and supply straps of release 1.3, which ran at 1.125 GHz.
The figures of these notes are those of release 2.0, and a figure of an
earlier release is marked as such. The sounding processor feeds it on the
west edge. One 256-bit decision record per user leaves for the scheduler on
the east edge, where ACK/NACK reports also enter, and the host sets the
tables over a register ring on the north edge. The SoC holds three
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
     - 800 ps (1.25 GHz)
     - 10 ns
   * - ring
     - ``ring_clk``
     - north
     - 10 ns (100 MHz)
     - 10 ns

Setup uncertainty is 26.67 ps on ``clk``, which is 3% of the 889 ps of
release 1.3 kept at 800 ps, and 300 ps on ``ring_clk``. Hold uncertainty is
8 ps. The crossings between the clocks and both resets are bounded at
800 ps. The block can also be clocked at 889 ps, as release 1.3 was, and
every setup path then gains 89 ps.

2.2 Resets
----------

Both resets are active low. Each pin presets the first stage of a
two-stage synchronizer inside the block, and the second stage asserts and
releases the reset on the domain's clock edges, so the SoC can drive them
from any reset source. A domain's handshake outputs hold until the first
clock edge after the pin falls and are low after it (Buhl-LA interface,
section 6). The block's flops reset synchronously, so each clock must run
for the whole minimum length listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 16 ``clk`` cycles, and while ``ring_rst_n`` is low too, until
       ``ring_rst_n`` has been low for 4 ``ring_clk`` cycles
     - the core, the record queue, the feedback buffer, the commit
       acknowledge and the active table's valid flag
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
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
   ``ring_rst_n`` low for at least their minimum lengths. ``rst_n`` is
   released no sooner than 4 ``ring_clk`` cycles after ``ring_rst_n`` fell.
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

The reset pins are taken asynchronously and have no budget. In ``func`` the scan ports
carry no data and keep the 445 ps of the specification, half of the 889 ps
period of release 1.3. The budgets are those of 1.3, so at 800 ps the block
keeps 440 ps of the channel's cycle, 350 ps of the decision's and 400 ps of
the feedback's, 89 ps less than in 1.3.

``chan_tready`` can be low for up to three cycles in four while tone groups
are taken, and a gap in ``chan_tvalid`` only delays the user.

3.2 Pins
--------

Every signal pin lies on the die's edge, on M4 on the west and east edges
and on M5 on the north and south edges. Positions run from the die's
south-west corner and are those of the LEF view.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge
   * - west
     - M4
     - 131: ``chan_tdata[127:0]``, ``chan_tvalid``, ``chan_tready``, ``chan_tlast``
     - y 25.0 to 59.7 um
   * - east
     - M4
     - 258: ``dec_tdata[255:0]``, ``dec_tvalid``, ``dec_tready``
     - y 52.1 to 93.5 um
   * - east
     - M4
     - 34: ``fb_data[31:0]``, ``fb_valid``, ``fb_ready``
     - y 13.7 to 41.1 um
   * - north
     - M5
     - 132: ``ring_in_*``, ``ring_out_*``
     - x 116.6 to 145.6 um
   * - north
     - M5
     - ``ring_clk``, ``ring_rst_n``
     - x 118.6 and 109.5 um
   * - south
     - M5
     - ``clk``, ``rst_n``
     - x 82.8 and 88.7 um
   * - south
     - M5
     - 17: ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 42.9 to 77.1 um

3.3 Clock latency
-----------------

The SoC's tree must balance its own registers against the block's, whose
clock insertion latency from the clock pin is listed below (``make views``
on the final layout, 5% OCV, midway between early and late arrival, macros
and clock gates left out).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Minimum (ps)
     - Maximum (ps)
     - Mean (ps)
   * - SS
     - ``clk``
     - 219.0
     - 246.6
     - 234.5
   * - SS
     - ``ring_clk``
     - 141.5
     - 150.5
     - 145.2
   * - FF
     - ``clk``
     - 116.4
     - 138.2
     - 129.4
   * - FF
     - ``ring_clk``
     - 76.4
     - 87.8
     - 81.7

The core clock's mean latency is that of release 1.3 within 0.3 ps. The
ring tree was built anew around the 2.0 placement and arrives 42.4 ps later
at SS and 21.2 ps later at FF than in 1.3 (102.8 and 60.5 ps), so an SoC
that balanced its ring clock against 1.3 must take the new figures.

The registers at the ports lie within 9.9 ps of the mean at SS and 13.0 ps
at FF. Their spread at SS is 6.9 ps for ``chan_``, 17.0 ps for ``dec_``,
12.9 ps for ``fb_``, 13.4 ps for the scan ports of ``clk`` and 3.2 ps for
``ring_``, and at most 16.8 ps at FF.

3.4 Port timing of the models
-----------------------------

The Liberty views give the port timing below, worst over each group, at
the sign-off drivers' input transition and a 5 fF load. The margin is what
remains of each budget of section 3.1 at 800 ps, counted from the mean
latency of section 3.3 as sign-off counts it. Setup and hold are those of
the inputs, and late and early clock-to-output those of the outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - SS input setup / hold (ps)
     - SS setup / hold margin (ps)
     - FF setup / hold margin (ps)
   * - ``chan_`` inputs
     - 360
     - -19.9 / 132.7
     - 198.7 / 93.8
     - 305.7 / 39.7
   * - ``dec_tready``
     - 450
     - 35.6 / 134.9
     - 53.2 / 91.6
     - 183.5 / 42.7
   * - ``fb_`` inputs
     - 400
     - -23.3 / 129.4
     - 162.1 / 97.1
     - 269.0 / 41.7
   * - ``ring_`` inputs
     - 4,500
     - 871.0 / 86.2
     - 4,183.8 / 51.0
     - 4,718.0 / 18.7
   * - ``scan_`` inputs (``clk``)
     - 445
     - -28.5 / 145.6
     - 122.3 / 80.9
     - 225.0 / 33.1

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - SS clock to output, late / early (ps)
     - SS setup / hold margin (ps)
     - FF setup / hold margin (ps)
   * - ``chan_tready``
     - 360
     - 484.4 / 408.2
     - 163.5 / 165.6
     - 276.8 / 73.3
   * - ``dec_`` outputs
     - 450
     - 444.7 / 353.9
     - 113.1 / 111.4
     - 218.2 / 52.9
   * - ``fb_ready``
     - 400
     - 425.0 / 399.2
     - 182.8 / 156.7
     - 277.0 / 66.7
   * - ``ring_`` outputs
     - 4,500
     - 497.9 / 274.2
     - 4,847.4 / 120.9
     - 5,037.6 / 51.9
   * - ``scan_out`` (``clk``)
     - 445
     - 427.5 / 349.8
     - 135.4 / 107.3
     - 232.0 / 50.8

Every margin is positive. The smallest setup margin is that of
``dec_tready`` at SS, 53.2 ps (110.3 ps in release 1.3 at 889 ps). Inside
the block the same input feeds the enable of the record queue's clock gate,
whose check is timed against the gate's own, earlier clock, and sign-off
gives that path +27.6 ps, the block's worst setup slack. The smallest hold
margin is the ring inputs' at FF, 18.7 ps (21.1 ps in 1.3). The models were
written with no driving cell on the clock ports, so a parent's tree adds
its own insertion delay on top.

3.5 Drivers and loads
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

The die is 171.450 x 137.160 um, 1.25 times as wide as it is tall, fixed
at RTL freeze (Buhl-LA specification, section 6.1).

4. Power and routing
====================

4.1 Supply pins
---------------

Inside the block, signals route on M2 to M7 (M1 serves pin access only),
and M8 and M9 carry only power. The supply pins are the straps of the
block's mesh, listed below, so the SoC grid lands on them directly.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch (each net)
     - ``VDD`` straps at
     - ``VSS`` straps at
   * - M9
     - vertical, y 2.15 to 135.01 um
     - 1.6 um
     - 21.6 um
     - x 8.56 + 21.6 k um (8 straps)
     - x 5.36 + 21.6 k um (8 straps)
   * - M8
     - horizontal, x 2.16 to 169.29 um
     - 1.6 um
     - 21.6 um
     - y 8.56 + 21.6 k um (6 straps)
     - y 5.36 + 21.6 k um (6 straps)

4.2 Power and IR drop
---------------------

The standard-cell power of the workload run's two windows, with both clocks
running in each, is listed below at both core clocks on the layout of
release 2.0 (the project's idle-power check, TT, func, sign-off's extracted
parasitics). The macros are counted at the specification's power table
(2.0 mW for each 128x64, 1.5 mW for each 64x64 and 0.6 mW for the 64x21)
in both windows. The standard-cell figures rest on the macros'
typical-only views for the loads and slews at their pins, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.25 GHz, full load (mW)
     - 1.25 GHz, idle (mW)
     - 1.125 GHz, full load (mW)
     - 1.125 GHz, idle (mW)
   * - sequential
     - 9.44
     - 0.27
     - 8.49
     - 0.24
   * - combinational
     - 8.98
     - 0.07
     - 8.09
     - 0.07
   * - clock
     - 3.83
     - 0.47
     - 3.45
     - 0.43
   * - standard cells
     - 22.25
     - 0.80
     - 20.03
     - 0.73
   * - macros, power table
     - 15.60
     - 15.60
     - 15.60
     - 15.60
   * - block
     - 37.85
     - 16.40
     - 35.63
     - 16.33

Idle standard-cell power is 3.6% of full load at 1.25 GHz and 3.7% at
1.125 GHz, and 98.55% of the flops are behind clock gates. The run at
1.125 GHz (``make other_bin``) used constraints at 889 ps on the same layout. Release 1.3
took 19.60 mW at full load and 0.66 mW idle at 1.125 GHz by the same check.
The hand-off report of ``make views`` (``build/views/power.txt``) gives
22.46 mW and 0.80 mW at 1.25 GHz with the flow's own extraction.

Sign-off's power check, which counts the macros by its own rule, gives
49.07 mW over the full-load window at 1.25 GHz and TT, of which 27.03 mW
are the macros'. Release 1.3 took 45.40 mW at 1.125 GHz by the same check.
The budget of 52.0 mW is derived in Buhl-LA releases, section 7.4.

The block's static IR drop at sign-off's full-load power at 1.25 GHz is
0.96% (6.7 mV) on VSS and 0.93% (6.5 mV) on VDD, from sources on its M9
straps (0.91% in release 1.3). The drop of the SoC grid up to those straps
adds to it, so the SoC's IR budget for this supply must leave the block its
share of the 2% limit.

4.3 Halo and blockages
----------------------

The LEF obstructs M1 to M7 over the whole die but for a window at each
signal pin on M4 and M5 (the pin and the layer's 0.024 um spacing on three
sides, declared at minimum width), and leaves M8 and M9 to the supply
straps, so no SoC signal may cross the block. Release 1.0's LEF covered the
pins too. The
SoC must keep a placement halo of 2.16 um on every side, which matches the
block's own empty margin and keeps the SoC's taps and fill outside, and
5 um on the west, east and north edges, which hold the signal pins, so that
the SoC's port buffers and pin access have room. The south edge holds the
clock, reset and scan pins, which need the same 5 um over x 40 to 92 um.

5. Scan
=======

Full scan uses the 8 chains listed below, between ``scan_in[i]`` and
``scan_out[i]``. In shift, ``scan_en`` is high and both clocks run at
100 MHz. Each chain holds flops of one clock domain only, so chain 7 shifts
on ``ring_clk`` and the others on ``clk``. The scan flops have only an
inverted output, so a chain of odd length returns its input inverted.
``scan_en`` also drives the test enable of every clock gate, so it must be
held low in functional mode. The synchronizer stages are on no chain. The
chains of releases 2.0 and 2.1 are listed below. Release 2.1 restitches
the two spare flops that carry its ``table_new`` field into chains 5 and 6,
so those two shift one more edge and in the other polarity, and the
longest chain has 1,341 flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (2.0)
     - Flops (2.1)
     - Polarity (2.1)
   * - 0, 2, 4
     - ``clk``
     - 1,339 each
     - 1,339 each
     - inverting
   * - 1, 3
     - ``clk``
     - 1,340 each
     - 1,340 each
     - non-inverting
   * - 5, 6
     - ``clk``
     - 1,340 each
     - 1,341 each
     - inverting
   * - 7
     - ``ring_clk``
     - 1,264
     - 1,264
     - non-inverting

6. Views
========

``make views`` writes every view from the final layout into
``build/views/`` (``make gds`` builds the layout first), and ``make
signoff`` runs it ahead of sign-off, which holds the committed LEF, Liberty
and SDC files in ``views/`` to the ones just built. The views are listed
below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``buhl_la.gds`` (build only)
     - the final layout, filled, macros merged, as sign-off reads it
   * - LEF
     - ``views/buhl_la.lef``
     - abstract: 171.450 x 137.160 um, every signal pin with its layer and edge, the M8/M9 supply pins, obstructions over M1 to M7
   * - Liberty
     - ``views/buhl_la_ss.lib``, ``views/buhl_la_ff.lib``
     - timing models at SS (0.63 V, 100 C) and at FF, each written in a session of its own: setup and hold at every input, clock to output at every output, both clocks, pin capacitances, die area and the block's leakage
   * - netlist
     - ``buhl_la.v`` (build only)
     - the final gate-level Verilog with the scan chains, without taps and fill
   * - SPEF
     - ``buhl_la_ss.spef``, ``buhl_la_ff.spef`` (build only)
     - the final extraction, one file for each corner that sign-off times (ASAP7 has one set of extraction rules)
   * - SDC
     - ``views/buhl_la_func.sdc``, ``views/buhl_la_shift.sdc``
     - the block's constraints for each mode, written by the timer with every budget resolved to a number

The SRAM macros have typical-only Liberty models, whose arcs carry a 10%
derate. Figures that rest on them, which include every path through a
macro, the macros' leakage in the models and the power reports, are
estimates.

The hand-off views of release 2.0 are the committed files in ``views/`` and
the GDS, netlist and SPEF that ``make views`` writes to ``build/views/``.
Its LEF equals release 1.3's in every pin, supply strap and obstruction.
``views/release_1_3/`` keeps 1.3's abstract, against which ``make
check_pins`` holds every pin and strap by name, layer, place and size. The
other views of 1.3, written from its metal-only ECO, stay at its commit
5ecb3f8 in ``eco/views/``.

7. Metal-only revisions
=======================

The base layers carry spare cells (Buhl-LA specification, section 6.4), 852
in release 1.2 and 853 in release 2.0, so a later functional change can be
made in metal only, as release 1.3 was on the 1.2 base. Release 2.0 has the
change of 1.3 in its RTL and no metal-only change pending. Such a revision
reconnects spares and reroutes the changed nets on M2 to M7, with their vias
and the via landings on the cells' M1 pins. It never changes the cells,
fill, wells, implants or any layer below M1, and never M8, M9 or the vias on
either side of M8, so the supply mesh and the block's pins stay as they are.
The masks that a metal-only revision changes are M1 to M7 and V1 to V6 at
most; the release notes list those that each revision changed. The abstract,
the pins, the supply connections, the halo and the power figures stay those
of the base; the Liberty models are rewritten from the revised layout and
differ only on arcs through the changed nets.
