=============================================
Run record: where the full-load power goes
=============================================

1. Runs
=======

Release 1.0 takes 21.63 mW of standard-cell power in the full-load window
of the workload at TT (sequential 9.27, combinational 8.39, clock 3.97 mW),
with sign-off's TT extraction of the final layout as the idle check picks
it. ``make views`` takes the flow's own extraction of the same layout and
gives 21.86 mW (9.31, 8.51 and 4.04 mW). Release 1.1 must take 15% less at
the same clock, and every change is judged against the breakdown recorded
here.

The breakdown of the final layout (``build/flow``, the design of commit
277c388) was made by ``make power_breakdown``. It used the idle check's
activity of that netlist (``build/checks/power/final``) as it stood, with
no new simulation of the windows, and took 221 s. The placed design was
broken down by ``make power_breakdown CHECK_STAGE=place
CHECKS_DIR=build/checks_power``, which first made the windows and activity
of ``build/flow/place.v`` through the idle check's rules (61 s) and then
took 247 s. Both ran on 4 pinned threads. ``make power_breakdown_fails``
took 16 s.

Every figure below comes from ``build/checks/power/final/breakdown.txt``
and ``breakdown.json`` unless it names the placed run. The window runs
from 7,661.7 to 17,023.8 ns, 10,531 cycles of 0.889 ns. Power is in mW.
The SRAM macros have typical-only views, so every figure is an estimate.

2. Power by group and by cell class
===================================

The timer's groups are listed below.

.. list-table::
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - sequential
     - 8.2008
     - 1.0536
     - 0.0117
     - 9.2661
   * - combinational
     - 3.3918
     - 4.9703
     - 0.0267
     - 8.3887
   * - clock
     - 1.4048
     - 2.5611
     - 0.0088
     - 3.9746
   * - standard cells
     - 12.9970
     - 8.5849
     - 0.0472
     - 21.6291
   * - standard cells, idle window
     -
     -
     -
     - 0.5603

The cell classes below add up to the standard cells within 0.1%. The last
column is the placed design's figure (``CHECK_STAGE=place``), which has no
clock tree and no hold buffers yet.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
     - Placed
   * - flops
     - 10,649
     - 8.2008
     - 1.0536
     - 0.0117
     - 9.2662
     - 42.8%
     - 7.4609
   * - inferred clock gates
     - 614
     - 0.5460
     - 0.9790
     - 0.0084
     - 1.5334
     - 7.1%
     - 1.0402
   * - branch and macro clock gates
     - 17
     - 0.0156
     - 0.0116
     - 0.0003
     - 0.0275
     - 0.1%
     - 0.2371
   * - clock-tree buffers
     - 355
     - 0.8431
     - 1.5705
     - 0.0001
     - 2.4138
     - 11.2%
     - 0
   * - hold buffers
     - 4,604
     - 0.3665
     - 0.1404
     - 0.0005
     - 0.5075
     - 2.3%
     - 0
   * - port buffers
     - 561
     - 0.0275
     - 0.0149
     - 0.0001
     - 0.0425
     - 0.2%
     - 0.0732
   * - other combinational
     - 32,487
     - 2.9978
     - 4.8150
     - 0.0260
     - 7.8388
     - 36.2%
     - 8.1074

3. Power by unit
================

Each cell is given the unit of the layout picture, by name or else by its
net neighbours. Clock is gates and tree cells, and combinational includes
the port buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Combinational
     - Clock
     - Hold
     - Total
     - Share
   * - front end
     - 10,561
     - 2.4697
     - 3.3973
     - 1.0343
     - 0.3097
     - 7.2109
     - 33.3%
   * - SINR unit
     - 12,943
     - 2.4907
     - 2.2493
     - 1.0909
     - 0.0325
     - 5.8634
     - 27.1%
   * - SINR banks, crossbar
     - 2,357
     - 0.7651
     - 0.3977
     - 0.4399
     - 0.0813
     - 1.6839
     - 7.8%
   * - lanes
     - 7,523
     - 2.4433
     - 1.3542
     - 0.7842
     - 0.0202
     - 4.6019
     - 21.3%
   * - tree, accumulators
     - 947
     - 0.2409
     - 0.1795
     - 0.0597
     - 0.0023
     - 0.4824
     - 2.2%
   * - search
     - 3,323
     - 0.8085
     - 0.1703
     - 0.4482
     - 0.0415
     - 1.4685
     - 6.8%
   * - rating, record queue
     - 4,248
     - 0.0049
     - 0.0264
     - 0.0466
     - 0.0197
     - 0.0976
     - 0.5%
   * - offsets
     - 1,099
     - 0.0330
     - 0.0007
     - 0.0154
     - 0.0001
     - 0.0492
     - 0.2%
   * - ring station, staged table
     - 3,037
     - 0.0024
     - 0.0003
     - 0.0516
     - 0.0000
     - 0.0543
     - 0.3%
   * - active table, commit
     - 3,249
     - 0.0077
     - 0.1056
     - 0.0040
     - 0.0000
     - 0.1173
     - 0.5%

4. Clock tree by level
======================

The core clock tree is listed below by level. Root buffers stand above the
first clock gate and leaf buffers below one. The flop clock pins were taken
from a second annotation of the same window in which only the clock nets
keep their activity and every data net is held still (density 0, duty as
measured), so the flops' remaining internal power is what their clock pins
take.

.. list-table::
   :header-rows: 1

   * - Level of ``clk``
     - Cells
     - Total
     - Share
   * - root buffers
     - 22
     - 0.2003
     - 2.0%
   * - branch and macro gates
     - 17
     - 0.0275
     - 0.3%
   * - inferred gates
     - 493
     - 1.5261
     - 15.4%
   * - leaf buffers
     - 230
     - 2.1692
     - 21.8%
   * - flop clock pins
     - 9,377
     - 6.0159
     - 60.5%
   * - whole tree with flop pins
     -
     - 9.9389
     -

The ring clock's tree and its 1,272 flops take 0.054 mW, because the staged
table's 121 gates stay shut through the window. The flop clock pins of both
clocks take 6.018 mW, 73.4% of the flops' internal power and 27.8% of the
standard cells.

5. Gated register groups
========================

A group is the flops that a clock gate drives, directly or through tree
buffers, up to the next gate. Open is the share of the window's cycles in
which the gate passes an edge (toggles of its clock net / 2 over 10,531
cycles). Load is the share of its open cycles in which at least one of its
flops takes a new value, counted by a second run of the window with a
monitor that compares the flop outputs at every falling edge of the root
clock. The open counts of both runs agree for every gate. The 25 largest
groups by clocked flop-cycles (flops x open) are listed below.

.. list-table::
   :header-rows: 1

   * - Rank
     - Clock gate
     - Flops
     - Open
     - Load
     - Clocked
     - Registers (flops)
   * - 1
     - ``u_gate_search.u_icg`` (branch)
     - 1,615
     - 100.0%
     - 99.8%
     - 1,615.0
     - 140 registers, ``u_search.u_tree.word_sum`` (54) the largest
   * - 2
     - ``u_gate_front.u_icg`` (branch)
     - 65
     - 98.2%
     - 99.9%
     - 63.8
     - 35 registers, ``u_front.u_sinr.delay`` (18) the largest
   * - 3
     - ``clockgate$_302``
     - 15
     - 99.7%
     - 97.6%
     - 14.9
     - ``u_table.cal_s1`` (15)
   * - 4
     - ``clockgate$_303``
     - 15
     - 99.7%
     - 58.3%
     - 14.9
     - ``u_table.thr_s1`` (14), ``u_table.cal_s1`` (1)
   * - 5
     - ``clockgate$_305``
     - 15
     - 99.7%
     - 79.3%
     - 14.9
     - ``u_table.entry_s0`` (15)
   * - 6
     - ``clockgate$_306``
     - 15
     - 99.7%
     - 100.0%
     - 14.9
     - ``u_table.entry_s0`` (13), ``u_table.slot_s0`` (2)
   * - 7
     - ``clockgate$_512``
     - 15
     - 96.9%
     - 60.0%
     - 14.5
     - ``g_wide[0].u_mul.part_low`` (15)
   * - 8
     - ``clockgate$_513``
     - 15
     - 96.9%
     - 34.8%
     - 14.5
     - ``g_wide[0].u_mul.part_low`` (11), ``part_high`` (4)
   * - 9
     - ``clockgate$_514``
     - 15
     - 96.9%
     - 32.4%
     - 14.5
     - ``g_wide[0].u_mul.part_high`` (15)
   * - 10
     - ``clockgate$_515``
     - 15
     - 96.9%
     - 57.7%
     - 14.5
     - ``g_wide[1].u_mul.part_low`` (10), ``g_wide[0].u_mul.part_high`` (5)
   * - 11
     - ``clockgate$_526``
     - 15
     - 96.9%
     - 93.0%
     - 14.5
     - ``g_gram[0].u_mul.part_low`` (15)
   * - 12
     - ``clockgate$_527``
     - 15
     - 96.9%
     - 71.7%
     - 14.5
     - ``g_gram[0].u_mul.part_low`` (11), ``part_high`` (4)
   * - 13
     - ``clockgate$_553``
     - 15
     - 96.9%
     - 99.9%
     - 14.5
     - ``g_row[1].g_col[0].u_cmac.product_ir`` (15)
   * - 14
     - ``clockgate$_554``
     - 15
     - 96.9%
     - 99.6%
     - 14.5
     - ``g_row[1].g_col[0].u_cmac.product_ri`` (8), ``product_ir`` (7)
   * - 15
     - ``clockgate$_555``
     - 15
     - 96.9%
     - 93.0%
     - 14.5
     - ``g_row[1].g_col[0].u_cmac.product_ri`` (14), ``product_rr`` (1)
   * - 16
     - ``clockgate$_556``
     - 15
     - 96.9%
     - 99.8%
     - 14.5
     - ``g_row[1].g_col[0].u_cmac.product_rr`` (15)
   * - 17
     - ``clockgate$_557``
     - 15
     - 96.9%
     - 99.8%
     - 14.5
     - ``g_row[1].g_col[0].u_cmac.product_ii`` (9), ``product_rr`` (6)
   * - 18
     - ``clockgate$_558``
     - 15
     - 96.9%
     - 93.9%
     - 14.5
     - ``g_row[1].g_col[0].u_cmac.product_ii`` (13), ``g_row[0].g_col[0].u_cmac.product_ir`` (2)
   * - 19
     - ``clockgate$_559``
     - 15
     - 96.9%
     - 99.7%
     - 14.5
     - ``g_row[0].g_col[0].u_cmac.product_ir`` (15)
   * - 20
     - ``clockgate$_560``
     - 15
     - 96.9%
     - 99.9%
     - 14.5
     - ``g_row[0].g_col[0].u_cmac.product_ri`` (10), ``product_ir`` (5)
   * - 21
     - ``clockgate$_561``
     - 15
     - 96.9%
     - 95.0%
     - 14.5
     - ``g_row[0].g_col[0].u_cmac.product_ri`` (12), ``product_rr`` (3)
   * - 22
     - ``clockgate$_562``
     - 15
     - 96.9%
     - 99.7%
     - 14.5
     - ``g_row[0].g_col[0].u_cmac.product_rr`` (15)
   * - 23
     - ``clockgate$_563``
     - 15
     - 96.9%
     - 99.9%
     - 14.5
     - ``g_row[0].g_col[0].u_cmac.product_ii`` (11), ``product_rr`` (4)
   * - 24
     - ``clockgate$_564``
     - 15
     - 96.9%
     - 96.8%
     - 14.5
     - ``g_row[0].g_col[0].u_cmac.product_ii`` (11), ``g_row[1].g_col[1].u_cmac.product_ir`` (4)
   * - 25
     - ``clockgate$_565``
     - 15
     - 96.9%
     - 99.4%
     - 14.5
     - ``g_row[1].g_col[1].u_cmac.product_ir`` (15)

Registers of groups 3 to 6 are in ``u_search.u_search``, of groups 7 to 12
in ``u_front.u_sinr`` and of groups 13 to 25 in ``u_front``. On average
4,538.5 of the 10,649 flops are clocked in a cycle: 4,398.1 behind gates
and 140.4 that no gate stops. The 146 gates that stay shut through the
window hold 2,764 flops, 1,193 of them the active table behind
``u_gate_table``.

The registers behind the search and front-end branch gates alone, and
those behind no gate, that load in under 20% of their open cycles are
listed below with the inferred groups of the same kind, summed by register
over lanes and gates. The whole list is in the report.

.. list-table::
   :header-rows: 1

   * - Register
     - Behind
     - Flops
     - Clocked
     - Load
   * - ``u_search.g_lane[0..11].u_lane.cal_local``
     - search branch gate
     - 204
     - 204.0
     - 1.3%
   * - ``u_front.u_sinr.wide_acc``
     - 7 inferred gates
     - 95
     - 75.8
     - 1.0 to 19.9%
   * - ``u_front.u_sinr.g_wide[0..3].u_mul.product``
     - 4 inferred gates
     - 40
     - 38.8
     - 6.0 to 16.6%
   * - ``u_search.u_search.thr_compare``
     - search branch gate
     - 26
     - 26.0
     - 0.0%
   * - ``u_front.u_sinr.noise_acc``
     - 2 inferred gates
     - 26
     - 25.2
     - 0.8 to 16.8%
   * - ``u_search.u_search.word_line``
     - search branch gate
     - 21
     - 21.0
     - 19.8%
   * - ``u_offsets.capture_report``
     - 2 inferred gates
     - 21
     - 21.0
     - 0.0%
   * - ``u_search.u_search.psum_wmask``
     - 5 inferred gates
     - 64
     - 20.2
     - 4.1 to 4.3%
   * - ``u_front.u_sinr.g_gram[0..1].u_mul.product``
     - 2 inferred gates
     - 20
     - 19.4
     - 13.1%
   * - ``u_front.u_sinr.wide_in``
     - 3 inferred gates
     - 36
     - 17.4
     - 0.1 to 17.3%
   * - ``u_search.u_search.u_table.thr_s2``
     - 2 inferred gates
     - 17
     - 16.9
     - 4.3%
   * - ``u_search.u_search.first_line``, ``last_line``
     - search branch gate
     - 18
     - 18.0
     - 13.2%

6. Hold buffers
===============

Each chain of hold buffers was followed to the pins that it feeds, as listed
below. Chains fed from an input port are counted there whatever they end at.

.. list-table::
   :header-rows: 1

   * - Chain ends at
     - Cells
     - Total
     - Share
   * - scan input (SI) only
     - 1,971
     - 0.1788
     - 35.2%
   * - functional D pin only
     - 982
     - 0.1520
     - 30.0%
   * - logic in front of D pins
     - 831
     - 0.1136
     - 22.4%
   * - SI and logic
     - 101
     - 0.0050
     - 1.0%
   * - macro pins
     - 572
     - 0.0580
     - 11.4%
   * - output ports
     - 134
     - 0.0000
     - 0.0%
   * - from input ports
     - 13
     - 0.0000
     - 0.0%
   * - all hold buffers
     - 4,604
     - 0.5075
     -

7. Findings
===========

Clocking takes most of the power. The flop clock pins (6.02 mW), the tree
buffers (2.41 mW) and the gates (1.56 mW) together take 10.0 mW, 46% of the
standard cells, against 3.25 mW of flop power that follows data. The clock
pins take about 1.33 uW a clocked flop, and a flop clocked every cycle
costs about 2.2 uW with its share of the gates and buffers. The 15% target
(3.28 mW) is thus worth about 1,500 fewer clocked flops a cycle, or less
logic and wire toggling.

The search branch gate drives 1,615 flops without a finer gate and is open
in every cycle of the window, so these flops make 36% of the clocked
flop-cycles. Most of its registers load in 60 to 100% of cycles. The
lanes' ``cal_local`` copies (204 flops) load in 1.3% of them, and
``thr_compare`` (26 flops) never changes in the window. Together with
``word_line``, ``first_line`` and ``last_line`` they make 269 flop-cycles a
cycle that load in under 20% of the cycles, 0.36 mW at their clock pins
alone.

Among the inferred groups, the low loads are mostly the upper bits of the
SINR unit's accumulators and products (``wide_acc``, ``noise_acc``,
``gram_acc``, ``g_wide[*].u_mul.product``) and the write mask and
threshold stages of the search. An upper-bit group is enabled with the
whole register and holds the same value when the carry does not reach it,
so a finer gate there helps only where the enable itself can be narrowed.
All 185 groups and registers under 20% make 699 clocked flop-cycles a
cycle, an upper bound of about 1.5 mW with their share of the tree.

The front end, the SINR unit and the lanes take 82% of the standard cells.
The rating, offsets, ring and tables take 1.5% together, because their
gates stay shut for most of the window.

The hold buffers take 0.51 mW (2.3%). The 1,971 on scan-input paths take
0.18 mW in functional mode, because each SI pin follows the previous
flop's output, and they serve only the shift mode.

The placed design reads 16.92 mW. It has no tree and no hold buffers, and
its clock-pin power is far from the final one: the search gate's net
carries 1,615 flops without a tree, its slew reaches 4.4 ns, beyond the
library's tables, and each of those flops' clock pins reads 0.20 uW against
1.3 uW on the final layout. The lanes' flops thus read 1.01 mW at
placement and 2.44 mW on the final layout, so placement figures can only
be compared with placement figures, and a change to the search branch
shows its clock saving only on the final layout.

8. Checks and what was not checked
==================================

The breakdown refuses activity that does not fit the netlist: every buffer
and inverter must toggle as often as its input. The released activity
passed (0 of 15,586 differ). The idle check's old activity of the placed
stage (``build/checks/power/place``) comes from an older placed netlist,
which the idle check cannot see because its net names still match: 7,410
of 9,456 buffers differ, and the breakdown fails on it. ``make
power_breakdown_fails`` shows two refusals on the final layout, a copy of
the full-load activity in which each net takes the next net's counts and
a missing activity file::

   FAIL power_breakdown: the activity build/checks/bad/breakdown/shifted.saif does not fit build/flow/final.def: 11122 of 15586 buffers and inverters toggle unlike their input, so it comes from another netlist
   FAIL power_breakdown: cannot read the activity build/checks/bad/breakdown/none.saif: No such file or directory

Parasitics that do not fit the netlist (more than 2% of the nets without
or with partial parasitics) are refused too. The released layout leaves
208 drivers without parasitics. The final extraction of the layout of
commit ac465b7, read on the released netlist by hand, left 2,660 without
and 17,303 partly annotated.

The key of the idle check's released activity holds the checksum of an
older netlist, although the activity itself fits ``build/flow/final.v``,
so ``make check_idle_power`` would simulate the windows again. The
breakdown takes the files as they stand.

A load is a change of a flop's output. A flop that takes the value that it
already holds, and a flop that stays unknown, count as no load. Glitch power
is left out because the activity comes from a zero-delay run. The
breakdown was not run on any other layout.

9. Changes
==========

9.1 Attempts
------------

Three attempts were made, each from the findings above. Every figure in
the table below is the standard-cell power of the full-load window at TT
from the idle check's report on a final layout with the flow's own
extraction (``make check_idle_power`` with ``CHECK_SPEF`` set to the
layout's ``final.spef``), the basis of 1.0's 21.86 mW. The trial layouts
were built in their own folders from the RTL of the search enables. Up to
attempt 3a that RTL also gated ``thr_compare`` (26 flops, later dropped
because no test could see its enable stuck open), and every trial copied
the calibration on ``read_start``. TT slew is the own clock-pin slew check
at TT.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed against the row above it
     - Total (mW)
     - Seq / comb / clock (mW)
     - TT slew (ps)
   * - release 1.0
     - (``make views`` on 277c388)
     - 21.86
     - 9.31 / 8.51 / 4.04
     - 41.9
   * - attempt 1
     - search enables (lane and tree stages, calibration copy, table window); hold margin on the macro pins
     - 20.73
     - 8.49 / 8.41 / 3.84
     -
   * - attempt 2a
     - placement and repair priced for power (weight 1)
     - 20.59
     - 8.50 / 8.32 / 3.77
     -
   * - attempt 2b
     - tree aimed at 80 ps at SS
     - 20.52
     -
     - 86.6, fails
   * - attempt 2c
     - tree aimed at 80 ps, buffers BUFx4f to BUFx10 only
     - 20.38
     - 8.49 / 8.36 / 3.52
     - 56.1
   * - attempt 2d
     - 2c and a power recovery pass at global route (``repair_timing -recover_power 100``)
     - 20.42
     - 8.50 / 8.40 / 3.52
     -
   * - attempt 2e
     - 2a with buffers BUFx4f to BUFx10 at the stock aim of 60 ps
     - 20.57
     - 8.56 / 8.47 / 3.54
     - 67.4, fails
   * - attempt 3a
     - 2c, synthesis at power weight 1 on the workload's ports, 48 bits a gate
     - 19.85
     - 8.51 / 8.16 / 3.18
     - 85.5, fails
   * - attempt 3b
     - 3a without the port dump
     - 20.28
     - 8.48 / 8.31 / 3.50
     -
   * - attempt 3c
     - 3a at weight 3
     - 19.53
     - 8.42 / 8.03 / 3.07
     -
   * - attempt 3d
     - 3a with the stock tree
     - 20.22
     - 8.47 / 8.16 / 3.58
     - 41.7
   * - attempt 3e
     - 3c with the stock tree
     - 19.55
     - 8.40 / 8.02 / 3.13
     - 63.3, fails
   * - attempt 3f
     - weight 10 with the stock tree
     - 19.75
     - 8.39 / 8.18 / 3.19
     - 53.0
   * - attempt 3g
     - 3c with the tree aimed at 70 ps and BUFx4f to BUFx12f
     - 19.89
     - 8.45 / 8.11 / 3.34
     - 46.2
   * - attempt 3h
     - weight 10 with that tree (kept)
     - 19.59
     - 8.41 / 8.10 / 3.09
     - 50.6
   * - attempt 3i
     - 3h with 32 bits a gate
     - 19.62
     - 8.39 / 8.00 / 3.24
     - 52.9
   * - release 1.1
     - 3h on the committed RTL, the release run's layout
     - 19.55
     - 8.40 / 7.96 / 3.19
     - 56.7

Attempt 1 went at the cause found in section 5: the lanes and the tree
ran in every cycle of the search branch, and the calibration copies and the
table loaded in a few percent of their cycles. It took 5.2%. Attempt 2
priced power in placement and repair and lightened the clock tree; the
tree's slew at TT bounds it, and a recovery pass gained nothing. Attempt 3
let synthesis price power on the workload's ports and merge up to 48 bits
of an enable behind a gate, which cut the inferred gates from 614 to 355;
it took the total to 10.4% below 1.0, and the tree of 3h keeps the clock
pins within sign-off's limit.

9.2 Release 1.1 against 1.0
---------------------------

``make power_breakdown`` on the layout of release 1.1, with sign-off's TT
extraction as for 1.0 in sections 2 to 6, gives the figures below. Power is
in mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - Change
   * - standard cells
     - 21.63
     - 19.36
     - -10.5%
   * - sequential / combinational / clock
     - 9.27 / 8.39 / 3.97
     - 8.37 / 7.85 / 3.14
     -
   * - flop clock pins
     - 6.02
     - 5.27
     - -12.4%
   * - inferred gates (count)
     - 1.53 (614)
     - 1.06 (355)
     - -31%
   * - tree buffers (count)
     - 2.41 (355)
     - 2.02 (406)
     - -16%
   * - hold buffers (count)
     - 0.51 (4,604)
     - 0.49 (4,186)
     - -4%
   * - clocked flops per cycle
     - 4,538.5
     - 3,998.5
     - -11.9%
   * - front end
     - 7.21
     - 6.53
     -
   * - SINR unit
     - 5.86
     - 5.61
     -
   * - lanes
     - 4.60
     - 3.82
     -
   * - SINR banks, crossbar
     - 1.68
     - 1.54
     -
   * - search
     - 1.47
     - 1.16
     -
   * - tree, accumulators
     - 0.48
     - 0.45
     -
   * - sign-off's power check (macros 26.0 mW)
     - 47.44
     - 45.16
     - -4.8%

The lanes' stages are open in 84.9% of the cycles and load in about 80% of
those; the table and the calibration copies left the largest groups. The
hold buffers fell little: the margin at the flops went from 16/14/12 to
8/6/6 ps and the scan-input buffers from 1,971 to 1,376, but the new netlist
took more on functional D pins (1,229 against 982) and the macro pins' larger
margin more there (629 against 572).

9.3 What limits the rest
------------------------

The target, 18.6 mW in the project's report and 44.2 mW in sign-off's check,
is missed by 0.95 mW. About 3,860 flops behind gates are clocked per cycle,
and the largest groups load a new value in 80 to 100% of their open
cycles: the lanes (84.9% open), the channel MACs and the SINR multipliers
(96.9% open), the crossbar and the bank read words. Their clock pins take
5.27 mW, which no gate can remove while the workload keeps them busy. The
groups that still load in under half of their open cycles are the upper
bits of the SINR accumulators and wide multipliers (``wide_acc``,
``noise_acc``, ``gram_acc``, ``g_wide[*].u_mul.part_high``), whose enable is
that of the whole word. Gating them by their data would put a comparison
ahead of gates on paths with 30 to 75 ps of setup slack at SS, for at most
about 0.5 mW; it was not tried. The combinational power is the data path's
own, and a sizing recovery pass gained nothing (attempt 2d).
