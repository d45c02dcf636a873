==============================
Run record: SINR bank channel
==============================

1. Finding
==========

The layout picture of ac465b7 showed the channel between the two SINR bank
columns nearly empty below the middle of the columns, although the plan puts
the plane read flops and the crossbar there. The picture coloured only cells
whose names keep their unit after synthesis, so most of the channel's cells
were drawn grey. ``scripts/bank_channel.tcl`` counts the cells in the channel
(between the facing pin edges, over the columns' height) by group and reports
the five worst setup paths at SS of each stage from the macros to the lanes,
with their length along the data path, on a routed database with its
extracted parasitics.

2. Channel before the change
============================

The counts below are from the final layout at the fixed outline with the
21.06 um channel (the run before the change). The read flops are the banks'
``read_word`` registers and their enables, the crossbar its ``lane_sinr``
registers, the calibration fan-out the lanes' ``cal_shifted`` broadcast.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - In the channel
     - Lower third
     - Middle third
     - Upper third
   * - read flops
     - 499
     - 432
     - 103
     - 132
     - 197
   * - crossbar
     - 192
     - 109
     - 85
     - 24
     - 0
   * - calibration fan-out
     - 17
     - 0
     - 0
     - 0
     - 0
   * - lanes
     - 1,308
     - 176
     - 155
     - 21
     - 0
   * - all cells
     - 47,602
     - 2,757
     - 1,052
     - 681
     - 1,024
   * - cell density
     -
     -
     - 41.5%
     - 24.5%
     - 34.9%

The core outside the macros is 41.1% dense, so the channel was as full as
the rest below the middle, and the middle third was the emptiest. The worst
paths of each stage were these (SS, func, slack and data-path length).

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ps)
     - Length (um)
     - Path
   * - macro to read flop
     - +540.7
     - 7.4
     - ``g_macro[1].u_ram.u_macro/rd_out[54]`` to ``read_word[118]``
   * - read flop to crossbar
     - +411.6
     - 75.2
     - ``read_word[207]`` to ``lane_sinr[143]``
   * - crossbar to lane
     - +104.5
     - 36.6
     - ``lane_sinr[80]`` to ``g_lane[5].u_lane.position[0]``

No path through the channel comes near the block's worst (+31.7 ps in the
flow, between the lanes and the tree and in the front end's multipliers).
Pulling the crossbar registers into the channel would lengthen the tightest
of the three stages, the crossbar to the lanes, whose registers already sit
at the channel's south mouth towards the lanes. The channel was therefore
narrowed instead.

3. Width
========

The channel holds the pin-side halo (1.50 um) and hold-buffer room
(2.16 um) of both columns, 7.32 um, and the read flops. The 499 cells of the
banks take 181.3 um2. At 15.12 um the remaining 7.80 um by 73.44 um gives
them 32% of that strip, below the core's 41%, which leaves room for the hold
buffers of the macro inputs. The four runs below were taken to the ECO stage
with everything else equal. The bank 0 column stood either where the plan's
21.06 um channel puts it or 0.55 um further east.

.. list-table::
   :header-rows: 1

   * - Channel (um)
     - Bank 0 column
     - Setup after ECO (ps)
     - Hold after ECO (ps)
     - Global-route demand (tracks)
   * - 21.06
     - plan
     - +31.7
     - +7.6
     - 447,803
   * - 21.06
     - 0.55 um east
     - +18.7
     - +7.6
     - not recorded
   * - 15.12
     - plan
     - +29.9
     - +7.7
     - 439,236
   * - 15.12
     - 0.55 um east
     - +17.3
     - +8.4
     - not recorded

The channel's width moves the worst slack by under 2 ps, while half a
micron of the bank column moves it by 13 ps, through the placement of the
lanes against the tree. A 12.96 um channel reached only +12.4 ps at global
route and was not taken further. The channel is set to 15.12 um with bank 0
at the plan's place, so that the 5.94 um given up goes to the lanes' side,
and global routing needs 1.9% fewer tracks.

4. Channel after the change
===========================

On the final layout at 15.12 um, 368 of the 499 read flops sit in the
channel, each 6 to 7 um from its macro pin. Only 26 crossbar registers and
12 lane cells remain in it, the rest having moved to the lanes' side. The
worst paths of each stage are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack (ps)
     - Length (um)
     - Path
   * - macro to read flop
     - +531.9
     - 5.8
     - ``g_macro[0].u_ram.u_macro/rd_out[50]`` to ``read_word[50]``
   * - read flop to crossbar
     - +441.5
     - 65.7
     - ``read_word[228]`` to ``lane_sinr[100]``
   * - crossbar to lane
     - +48.8
     - 12.6
     - ``lane_sinr[144]`` to ``g_lane[9].u_lane.position[0]``

The crossbar-to-lane path is limited by logic, not wire: ten full adders of
the lane's position compare take 660 ps, and its launch clock arrives 22 ps
after the capture clock. It stays 17 ps clear of the block's worst path.
The per-stage figures are from layout-tool runs of ``scripts/bank_channel.tcl``
on each final database. The picture is no longer grey (every cell now takes
a unit, see the README).
