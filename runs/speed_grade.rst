===========================================
Run record: the 1.25 GHz speed grade (2.0)
===========================================

Release 2.0 runs the core clock at 800 ps instead of 889 ps, with the
outline, pins, straps and function of release 1.3 and the offset range of
1.3 in the base layers. This record gives the baseline, the reading of the
timing at 800 ps that the timing plan (Buhl-LA specification, section 5.5)
was written from, the closure and the figures of the grade against 1.3.
Every figure names the run that made it. Slacks are at SS for setup and at
FF for hold.

1. Baseline at 889 ps
=====================

The sources of 2.0 (the offset range in ``rtl/``, the locked testbench)
were built once at 889 ps (``make gds`` on commit 3c756f9) and judged by
sign-off's size, slack and power checks. The figures lie within the spread
of earlier builds, as listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (release run)
     - 2.0 sources at 889 ps
     - Earlier sign-off builds
   * - setup slack (ps)
     - +28.9
     - +41.1
     - +26.4 to +36.3
   * - hold slack (ps)
     - +9.5
     - +8.1
     - +7.6 to +13.6
   * - power, sign-off (mW)
     - 45.40
     - 45.42
     - 45.40 to 45.59
   * - cells synthesized
     - 45,139 (the ECO's patched RTL)
     - 45,139
     -

The synthesized netlist has the cell count of 1.3's patched RTL, which it
equals in function. Setup came out 4.8 ps above the best earlier build;
nothing else of the baseline lies outside the spread.

2. Reading at 800 ps
====================

The clock moved to 800 ps in one change (commit cc2d43b): design.json's
clock, and from it the constraints (``constraints/periods.sdc``), the bench
and workload runs and the worst-path record. Synthesis then mapped for
800 ps. ``make setup_endpoints`` read the placed design at SS with scan
flops, clock gates, 5% OCV and 26.67 ps of uncertainty, with ideal clocks.

At that first placement 5 endpoints failed, by 7.8 ps at most, and 81 lay
below 20 ps: 49 in the SINR unit, 16 in the lanes and 16 in the channel
MACs, every one logic depth inside one stage. None was wire across the bank
channel, a macro pin, a clock-gate enable or a port. The worst were the
lanes' 13x6 multiply (``frac_s2`` to ``step_s3``, 20 cells, 632 ps of cells
and 5 ps of wire), the SINR unit's 17x9 partial product (-0.4 ps) and the
channel MACs' 12x10 product (+0.8 ps). After the tree the flow's repair
reached +24 ps, and +17.9 ps after routing, by sizing and Vt swaps.

For comparison, the layout of the 889 ps baseline timed at 800 ps with its
own extraction (``make setup_endpoints READ_STAGE=final``) has 528 failing
endpoints, as listed below: the 889 ps netlist is 55 ps short.

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst (ps)
     - Logic depth
     - Wire or fan-out
     - Other
   * - SINR unit
     - 243
     - -55.5
     - 83
     - 160
     - 0
   * - channel MACs
     - 174
     - -54.4
     - 47
     - 127
     - 0
   * - lanes
     - 82
     - -47.1
     - 82
     - 0
     - 0
   * - tree
     - 23
     - -49.8
     - 11
     - 12
     - 0
   * - search, rating, banks, gates, ports
     - 6
     - -20.1
     - 1
     - 2
     - 3

Wire here means a path whose nets take over 15% of its delay, a net over
30 um or a fanout over 16. In the routed layout the SINR unit's operands
fan out to its multipliers and the MACs' operands to four products each,
which is why wire leads there. With synthesis and repair at 800 ps the
same stages close, so the timing plan adds no stage and keeps the pipeline,
the 12-cycle turnaround and 2,130 cycles per user.

3. Closure
==========

The first full run of the grade failed two checks of its own making, each
fixed at its cause:

- The ports moved. ``place_pins`` follows the netlist, and the pin
  comparison with 1.3's abstract (``make check_pins``) failed on 547 of
  578 pins. ``flow/pins.tcl`` now places every signal port at the layer,
  place and size of 1.3's abstract and stops the floorplan if one is off.
  With the ports held, placement shows 25 failing endpoints (worst -31.4 ps
  in a MAC accumulator, -21.5 ps from the MACs into the SINR unit's Gram
  multipliers, 47 um away), which repair after the tree closes.
- The scan ports' budget in ``func`` was set to half the period (400 ps),
  and sign-off's constraint check failed on all 16 ports, since the
  specification gives 445 ps. The budget is 445 ps again.

The layout of commit 6d53649 then passed every sign-off check that the
work tree can run (28 passed; the views and the record were not yet
renewed, and the lock was checked in the release run). The release run of
commit b97e91f rebuilt the same layout from an empty build (equal to the
base digest) and passed all 31 checks under the release bars. The figures by
class are listed below, the 889 ps netlist at 800 ps beside the sign-off
of 2.0.

.. list-table::
   :header-rows: 1

   * - Class
     - 889 ps netlist at 800 ps (flow extraction)
     - 2.0 at 800 ps (sign-off)
   * - setup, worst / failing endpoints
     - -55.5 ps / 528
     - +27.6 ps / 0
   * - register to register, worst
     - -55.5 ps (SINR unit)
     - +34.1 ps (lanes ``frac_s2`` to ``step_s3``, and a SINR Gram multiplier)
   * - clock-gate enables, worst
     - -7.3 ps (``dec_tready`` to a gate's enable)
     - +27.6 ps (the same path)
   * - ports
     - -8.1 ps
     - met, port-register skew 11.1 ps
   * - hold at FF, both modes
     - (not timed)
     - +8.9 ps

The named paths of the plan's review come out as listed below (flow
extraction of the same layout, ``make setup_endpoints READ_STAGE=final``,
worst of each group).

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Worst slack (ps)
   * - SINR macro outputs to the pin registers
     - 471
     - +451.2
   * - pin registers across the bank channel to the crossbar
     - 384
     - +125.5
   * - calibration broadcast to the 12 lanes
     - 408
     - +444.0
   * - 26-bit accumulator
     - 52
     - +116.9
   * - macro input pins
     - 751
     - +79.0

The worst paths at sign-off are in ``runs/worst_paths.rst``.

4. Threshold flavours
=====================

Synthesis chose more LVT and SLVT for 800 ps, and repair swapped more.
``make vt_units`` on the final layouts gives the share by unit below, with
each cell's leakage from the kit's Liberty at TT and SS (state-averaged,
macros left out).

.. list-table::
   :header-rows: 1

   * - Unit
     - SLVT at 889 ps (%)
     - SLVT at 800 ps (%)
     - Leakage at 800 ps, TT / SS (uW)
   * - front end
     - 6.32
     - 10.79
     - 25.87 / 182.61
   * - SINR unit
     - 5.79
     - 14.17
     - 34.10 / 240.26
   * - SINR banks, crossbar
     - 3.82
     - 2.43
     - 1.66 / 14.76
   * - lanes
     - 1.36
     - 4.48
     - 7.81 / 62.83
   * - tree, accumulators
     - 1.26
     - 5.18
     - 1.08 / 8.81
   * - search
     - 0.71
     - 2.29
     - 2.41 / 20.75
   * - rating, record queue
     - 0.73
     - 1.32
     - 1.90 / 18.00
   * - offsets
     - 3.06
     - 4.23
     - 1.51 / 11.21
   * - ring station, staged table
     - 2.29
     - 1.67
     - 3.16 / 25.35
   * - active table, commit
     - 0.37
     - 1.09
     - 1.26 / 13.02
   * - spare cells
     - 53.90
     - 53.16
     - 6.34 / 40.27
   * - block
     - 4.51
     - 8.36 (4,402 of 52,663)
     - 87.09 / 637.87

The 889 ps column is the baseline of section 1 before its ports were held
(its leakage was 54.6 uW at TT and 430.2 uW at SS). SLVT cells are 8.4% of
the cells and 75% of the leakage at TT. Sign-off's power check gives
1.225 mW of leakage at TT with the macros, against 1.202 mW in 1.3.

5. Clock tree and gates
=======================

The tree was built by the same scripts as 1.3's. Its figures are listed
below (sign-off, clocks; ``make views`` latency at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 2.0
   * - clk insertion at SS, mean (ps)
     - 234.5
     - 234.5
   * - clk insertion spread at SS (ps)
     - 27.2
     - 27.6
   * - ring_clk insertion at SS, mean (ps)
     - 102.8
     - 145.2
   * - core-clock skew, sign-off (ps)
     - 27.8
     - 23.3
   * - clock-pin slew, sign-off (ps)
     - 44.2
     - 47.2
   * - port-register skew (ps)
     - 14.6
     - 11.1

Every gating check passes at 800 ps. The tightest is the record queue's
gate, whose enable takes ``dec_tready`` from the port (450 ps budget)
through three cells: +27.6 ps, the block's worst setup path. No enable was
moved and no gate removed. The ring tree came out 42 ps later than 1.3's,
within the 4.5 ns ring budgets.

6. Hold
=======

The flow keeps 1.3's hold margins (8, 6 and 6 ps at the flops after the
tree, at global route and at the ECO; 22, 26 and 2 ps more at the macro
pins). The layout of 2.0 holds 4,290 hold buffers. The release run of 1.3
holds 4,615 (its final DEF, counted by the same name), and the 4,186 of the
hold-margin record are release 1.1's. The chains by what they end at are
listed below, 1.1's from that record and 2.0's from ``make
power_breakdown``.

.. list-table::
   :header-rows: 1

   * - Chain ends at
     - 1.1
     - 2.0
   * - scan inputs
     - 1,376
     - 1,535
   * - functional D
     - 1,229
     - 1,175
   * - through logic (with scan)
     - 893
     - 706
   * - macro pins
     - 629
     - 834
   * - from an input port
     - (with the above)
     - 40
   * - total
     - 4,186
     - 4,290

``make hold_correlation`` compared the flow's hold slack at FF with
sign-off's on every endpoint of both modes (22,735 each). For flops that a
stage left within 10 ps of its margin, sign-off read at most 8.2 ps less
after the tree, 5.9 ps at global route and 1.8 ps at the ECO (1.1: 6.7,
5.9 and 2.7 ps), so the margins of 8, 6 and 6 ps still cover the gap; the
tree's is 0.2 ps short, which the later stages repair again. Every macro
pin kept at least 25.3 ps at sign-off. Worst hold at sign-off is +8.9 ps
at FF, on a flop's scan input, in both modes.

7. Power at both clocks
=======================

Sign-off's power check runs the workload at the SDC's period, 800 ps, and
counts the macros at the power table's 15.6 mW. The own reports (``make
check_idle_power power_breakdown``, TT, sign-off's extraction) ran the same
layout's workload at 800 ps, and at 889 ps by ``make other_bin``, which
runs them in a scratch copy whose design.json gives 0.889 ns, so that the
constraints and the workload both take that period. The figures are listed
below for the integrators of either bin (standard cells, estimates where
they rest on the SRAM views). Sign-off's power and IR checks at 1.125 GHz
ran alone (``--only power,ir``, ``-D flow=`` the final layout) in that
scratch copy after ``make other_bin``, outside a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 at 1.125 GHz
     - 2.0 at 1.125 GHz
     - 2.0 at 1.25 GHz
   * - sign-off power check (mW)
     - 45.40
     - 45.85
     - 49.07 (budget 52.0)
   * - standard cells at full load (mW)
     - 19.60
     - 20.03
     - 22.25
   * - of which flops / clock tree / hold buffers (mW)
     - (not broken down)
     - 8.49 / 3.45 / 0.49
     - 9.44 / 3.83 / 0.55
   * - idle standard cells (mW, share of full load)
     - 0.66 (3.3%)
     - 0.73 (3.7%)
     - 0.80 (3.6%)
   * - flops behind clock gates
     - 98.55%
     - 98.55%
     - 98.55%
   * - static IR drop per rail, sign-off
     - 0.91%
     - 0.91%
     - 0.96%

At 1.25 GHz the part that scales takes 49.07 - 15.6 = 33.5 mW, 1.2% above
the 33.1 mW that 1.3's energy per user would give, inside the 10% that the
budget allows. At 1.125 GHz the 2.0 layout takes 2.2% more standard-cell
power than 1.3's, with the faster flavours of section 4; the cause was not
broken down further. A first run at 889 ps that kept the 800 ps
constraints gave 20.09 mW and 0.80 mW idle: the clock that no activity
covers was counted at the constraints' period, so the idle figure hardly
moved, and it was run again as above. Leakage at TT is 1.225 mW in sign-off's
check (1.202 mW in 1.3).

8. Metal-only flow on the 2.0 base
==================================

The metal-only flow of release 1.2 (Buhl-LA specification, section 6.5)
was rehearsed on the final layout of 2.0 in scratch folders, with the trial
of ``runs/eco_rehearsal.rst``: the ring read-back's core-in-reset status
bit inverted by one spare inverter. ``make eco_gds eco_synth`` with the
trial's patch and script took 66 s at four threads. The trial and the
patch script are not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - spare used
     - ``spare_ring_2_inv_0`` (INVx1, SLVT) at (120.7, 107.3) um; 852 of
       853 spares left
   * - nets
     - 3 rerouted: the register's output (12.1 to 10.3 um), the new
       inverter output (2.6 um), the spare's tie net (9.8 to 8.2 um); M1
       to M6, no cell, pin or supply net changed (``make layout_diff``)
   * - sign-off's frozen check
     - passed: 0 cells added, removed, resized or moved, 3 nets rerouted
   * - equiv, rtl
     - passed against the patched RTL
   * - slack
     - +27.6 ps setup, +8.9 ps hold, as the base
   * - drc
     - passed (sampled windows)

A bad patch that also moves a spare tie cell by one site
(``spare_offsets_1_tie``) failed sign-off's frozen check (base layers: the
cell gone from one place and new at the next). The testbench was not run
on the trial, whose inverted bit it would reject.

The base digest of 2.0 is recorded in ``runs/base_digest`` (412,223 cells,
44 GDS layers), and the release run's rebuild matched it.

9. Not done
===========

- No RTL changed for the grade, so no pipeline stage, retiming or new
  flop was tried. The fixes that the plan keeps ready (a carry-save split
  of the lane's product, stages in the MACs and SINR multipliers) were not
  built.
- The synchronizers' resolution time at 1.25 GHz was not computed; the kit
  gives no metastability figures.
- The named-path slacks of section 3 are the flow's extraction, not
  sign-off's.
