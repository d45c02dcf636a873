====================
Buhl-LA layout runs
====================

The table below lists the runs that decided something, in the order they
were made, with the record that tells each one. Slacks are at SS for setup
and at FF for hold. They are sign-off's where the stage reached is
sign-off, and the flow's own estimate or extraction otherwise. Overflow is
that of global routing, DRC counts the router's markers and, for sign-off
runs, the deck's markers beyond those of stock blocks. Area is the cells'
and macros' area as the flow reports it (the macros take 2,697 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - placement before the chains
     - 8
     - place
     - +10.6
     - 0
     - -6.3
     - not run
     - not run
     - 9,863
     - lane count
   * - placement before the chains
     - 12
     - place
     - +6.7
     - 0
     - -7.6
     - not run
     - not run
     - 10,342
     - lane count
   * - chains, every scan port on ``clk``
     - 8
     - place
     - -820.5
     - -1,539.8
     - -6.3
     - not run
     - not run
     - not recorded
     - scan ports of the ring chain
   * - chain 7 ports on ``ring_clk``
     - 8
     - place
     - +7.6
     - 0
     - -6.3
     - not run
     - not run
     - not recorded
     - scan ports of the ring chain
   * - macro clock pins off during the tree
     - 8
     - cts
     - +13.7
     - 0
     - +8.0
     - not run
     - not run
     - 10,239
     - macro clock pins and the tree
   * - macro clock pins connected
     - 8
     - cts
     - +29.1
     - 0
     - +8.1
     - not run
     - not run
     - 10,091
     - macro clock pins and the tree
   * - first routed layout, timing of sign-off
     - 8
     - route
     - +37.1
     - 0
     - +7.7
     - 0
     - 0
     - 10,152
     - buffers at the ports
   * - ECO with one routing pass
     - 8
     - eco
     - +30.7
     - 0
     - +8.3
     - 0
     - 5,944
     - 10,183
     - ECO routing markers
   * - first whole sign-off, M1 open to the router
     - 8
     - sign-off
     - +27.8
     - 0
     - +7.0
     - 0
     - 3
     - 10,183
     - router wire on M1
   * - branch gates held at the clock pin
     - 8
     - eco
     - +19.8
     - 0
     - +8.5
     - 0
     - 0
     - 10,198
     - branch gates at the root
   * - second whole sign-off
     - 8
     - sign-off
     - +25.8
     - 0
     - +8.2
     - 0
     - 0
     - not recorded
     - slew on the scan_en tree
   * - third and fourth whole sign-off
     - 12
     - sign-off (pass)
     - +36.6
     - 0
     - +7.3
     - 0
     - 0
     - 10,738
     - sign-off at twelve lanes
   * - whole sign-off at RTL freeze
     - 12
     - sign-off (pass)
     - +36.3
     - 0
     - +7.0
     - 0
     - 0
     - 10,574
     - RTL freeze
   * - fixed outline 171.450 x 137.160 um, channel 21.06 um
     - 12
     - sign-off (pass)
     - +35.7
     - 0
     - +7.6
     - 0
     - 0
     - 10,712
     - SINR bank channel
   * - channel 21.06 um, bank 0 column 0.55 um east
     - 12
     - eco
     - +18.7
     - 0
     - +7.6
     - 0
     - 0
     - 10,713
     - SINR bank channel
   * - channel 15.12 um, bank 0 column 0.55 um east
     - 12
     - eco
     - +17.3
     - 0
     - +8.4
     - 0
     - 0
     - 10,682
     - SINR bank channel
   * - channel 15.12 um, bank 0 column at the plan
     - 12
     - eco
     - +29.9
     - 0
     - +7.7
     - 0
     - 0
     - 10,701
     - SINR bank channel
   * - hold margins 16, 14 and 12 ps, whole sign-off (release 1.0)
     - 12
     - sign-off (pass)
     - +36.3
     - 0
     - +13.6
     - 0
     - 0
     - 10,845
     - re-close on the frozen outline
   * - search enables, macro-pin hold margin, synthesis priced by the workload, lighter tree (release 1.1)
     - 12
     - sign-off
     - +26.4
     - 0
     - +9.4
     - 0
     - 0
     - 10,981
     - power recovery; hold margin at the macro pins
   * - spare clusters, LVT, one crossbar cluster (``build/flow12b``)
     - 12
     - sign-off (record miss only)
     - +28.1
     - 0
     - +9.0
     - 0
     - 0
     - 11,106
     - spare cells (``runs/spare_cells.rst``)
   * - offset-range patch on that base, LVT spares
     - 12
     - eco
     - -6.3
     - -
     - +9.1
     - 0
     - 0
     - 11,106
     - ``runs/eco_offset_range.rst``
   * - LVT spares, a cluster at each mouth of the bank channel (``build/flow12c``); patch on it at -69.7 ps
     - 12
     - eco
     - +17.9
     - 0
     - +9.6
     - 0
     - 0
     - 11,114
     - design review R30
   * - SLVT spares in the control units (``build/flow12d``); patch on it at +43.0 ps
     - 12
     - eco
     - +23.1
     - 0
     - +9.0
     - 0
     - 0
     - 11,112
     - ``runs/eco_offset_range.rst``
   * - SLVT control spares and both channel mouths (release 1.2)
     - 12
     - sign-off (pass)
     - +28.9
     - 0
     - +9.5
     - 0
     - 0
     - 11,117
     - ``runs/spare_cells.rst``
   * - offset-range ECO, metal only, on release 1.2 (release 1.3)
     - 12
     - sign-off
     - +28.9
     - 0
     - +9.5
     - 0
     - 0
     - 11,117
     - ``runs/eco_offset_range.rst``
   * - 2.0 sources (offset range in the RTL) at 889 ps, the grade's baseline
     - 12
     - sign-off (size, slack, power)
     - +41.1
     - 0
     - +8.1
     - 0
     - not run
     - 11,088
     - ``runs/speed_grade.rst``
   * - clock at 800 ps, ports placed anew (pin check failed)
     - 12
     - sign-off (timing and layout checks, then stopped)
     - +24.3
     - 0
     - +8.6
     - 0
     - not run
     - 11,077
     - ``runs/speed_grade.rst``
   * - 800 ps, ports at 1.3's places, scan budget 400 ps (sdc failed)
     - 12
     - sign-off (stopped by a full disk)
     - flow +20.3
     - 0
     - flow +8.9
     - 0
     - not run
     - 11,114
     - ``runs/speed_grade.rst``
   * - 800 ps, ports at 1.3's places, scan budget 445 ps (release 2.0)
     - 12
     - sign-off
     - +27.6
     - 0
     - +8.9
     - 0
     - 0
     - 11,124
     - ``runs/speed_grade.rst``
   * - record field table_new on 2.0's base, metal only (ECO of release 2.1)
     - 12
     - sign-off of the ECO's configuration
     - +28.6
     - 0
     - +8.9
     - 0
     - 0
     - 11,124
     - ``runs/eco_table_new.rst``
   * - sign-off's drc check with 30 seeds, every window of release 2.1's layout
     - 12
     - sign-off (drc only)
     - not run
     - not run
     - not run
     - not run
     - 0 in 252 of 252 windows
     - 11,124
     - ``runs/drc_every_window.rst``
   * - sign-off's drc check with 30 seeds, every window of release 2.0's base
     - 12
     - sign-off (drc only)
     - not run
     - not run
     - not run
     - not run
     - 0 in 252 of 252 windows
     - 11,124
     - ``runs/drc_every_window.rst``
   * - reset synchronizers asserted on a clock edge, with table_new, on 2.0's base, metal only (ECO of release 2.2)
     - 12
     - sign-off of the ECO's configuration
     - +27.2
     - 0
     - +8.9
     - 0
     - 0
     - 11,124
     - ``runs/eco_reset_edge.rst``
   * - sign-off's drc check with 30 seeds, every window of release 2.2's layout
     - 12
     - sign-off (drc only)
     - not run
     - not run
     - not run
     - not run
     - 0 in 252 of 252 windows
     - 11,124
     - ``runs/eco_reset_edge.rst``
