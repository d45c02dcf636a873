==================================================================
Reset assertion on a clock edge of release 2.2, metal only
==================================================================

Release 2.1 preset both stages of each reset synchronizer while the reset
pin was low, so the synchronized reset rose when the pin fell, at any phase
of the clock. Five handshake outputs are masked by it (``chan_tready``,
``fb_ready``, ``dec_tvalid``, ``ring_in_ready`` and ``ring_out_valid``), and
they fell between edges, inside the setup and hold window of a neighbour
that shares the clock but not the reset. Release 2.2 takes the preset off
the second stage, so the reset rises on the first edge after the pin falls
(Buhl-LA specification, sections 5.2 and 6.7). The figures below are those
of ``make signoff`` on commit cd1db74, unless a section names another run.

1. Change
=========

``eco/rtl.patch`` moves the second stage into a clocked process of its own
and rewrites the comments at the five masks. ``eco/reset_edge.tcl``, which
the patch script of release 2.1 sources after its own change, moves the
``SETN`` pin of each second stage to the tie-high net of its ``RESETN``. It
reported::

  reset_edge: u_core_reset.stage2$_DFF_PN1_ SETN from net580 to _048224_
  reset_edge: u_ring_reset.stage2$_DFF_PN1_ SETN from net2262 to _048224_
  table_new: 14 spares used, 37 nets to route

Three nets are added to the 34 of release 2.1. The layout comparison
against 2.0's base found 37 nets changed and no cell, pin or special net,
and the digest of 2.0 holds outside M1 to M7. The three nets are listed
below.

.. list-table::
   :header-rows: 1

   * - Net
     - Wiring in 2.1 (um)
     - Wiring in 2.2 (um)
     - Pins
   * - ``net580`` (``rst_n`` after its buffers)
     - 44.9
     - 45.0
     - loses ``u_core_reset.stage2`` SETN
   * - ``net2262`` (``ring_rst_n``)
     - 0.9
     - 1.0
     - loses ``u_ring_reset.stage2`` SETN
   * - ``_048224_`` (tie-high of the four RESETN pins)
     - 60.0
     - 60.2
     - gains both SETN pins

2. Testbench
============

``eco/bench.patch`` adds a watch to every run: when a reset pin falls, the
handshake outputs of its domain must keep their values until the next
rising edge of its clock. ``test=resets`` also drops ``rst_n`` half a low
phase after a falling edge of ``clk`` with a record held by ``dec_tready``
and both readies high, and ``ring_rst_n`` 2.0 to 3.8 ns after a falling
edge of ``ring_clk``, once with the station empty and once with a word
held at ``ring_out``, and fails unless each of the five outputs was high at
some fall. The bench's own port checks now start at the second sample of a
reset, since a transfer on its first edge is made by logic that is not yet
in reset. The runs of ``test=resets`` (seed 6) on the two RTL versions are
listed below.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 2.1
     - fails at 2790.6 ns: ``chan_tready/fb_ready/dec_tvalid changed from
       111 to 000 after rst_n fell, before the next clk edge``
   * - release 2.2
     - passes; 178 falls of ``rst_n`` and 174 of ``ring_rst_n`` watched, with
       ``chan_tready``, ``fb_ready``, ``dec_tvalid``, ``ring_in_ready`` and
       ``ring_out_valid`` high at 176, 177, 1, 145 and 14 of them

The same failure is kept as a fault of the ECO's sign-off configuration
(``eco/faults/reset_preset.patch``, the second stage preset again), which
sign-off's ``faults`` check found caught by ``test=resets``.

3. Both resets from a random start state
========================================

With the preset gone, the ring side clears its commit request on the second
``ring_clk`` edge after its pin falls instead of the first. The testbench
drops both pins 0.1 ns after time zero, and its first ring edge follows
6.4 ns later, so the request clears at 16.5 ns, while the synchronized core
reset of a 16-cycle ``rst_n`` falls at 14.0 ns. A random start state with the request
set then makes the core copy the staged table before any ``COMMIT``.
``test=resets`` was run from twelve random start states (the simulator's
random initial values, seeds 1 to 12, each run stopped after 60 s) with
the bench releasing ``rst_n`` after 16 cycles, and with the rule of the
interface document, section 6, that holds ``rst_n`` until ``ring_rst_n`` has
been low for 4 ``ring_clk`` cycles. The results are listed below.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` released
     - Start states that failed
     - Failure
   * - after 16 ``clk`` cycles
     - 4 of 12 (seeds 4, 8, 9, 11)
     - ``channel transfer after a core reset before any commit was
       requested`` at 66.7 ns
   * - after 4 ``ring_clk`` cycles of the ring reset
     - 0 of 12
     - all passed to the end of the test

The committed bench holds ``rst_n`` by that rule wherever both resets are
low, so every run's power-up follows it. The runs without the rule were
made on a scratch copy of the bench and are not kept.

4. Timing
=========

The recovery check at each second stage's ``SETN`` goes away, and each
pin's path to its first stage stays bounded at 800 ps (``rst_n`` to
``u_core_reset.stage1``: +444.8 ps). Sign-off's figures against release
2.1's release run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - setup slack at SS
     - +28.6 ps
     - +27.2 ps
   * - hold slack at FF
     - +8.9 ps
     - +8.9 ps
   * - port-register skew
     - 11.3 ps
     - 11.3 ps
   * - clock-pin slew at TT
     - 47.2 ps
     - 47.2 ps
   * - power (sign-off, TT)
     - 49.08 mW
     - 49.08 mW
   * - IR drop
     - 0.96%
     - 0.96%
   * - timed and excepted endpoints
     - 45,494 and 4,800
     - 45,490 and 4,792

The worst setup path is 2.0's, from ``dec_tready`` to the gate enable of
the record queue (+27.6 ps in 2.0's release run), and no changed net is on
it (``runs/worst_paths_eco.rst``, which also lists every endpoint of the
rerouted nets).

5. Checks
=========

The whole sign-off of the ECO's configuration passed 31 checks, among them
``frozen`` (base layers, pins, pin order, outline, ports and clock tree with
0 changes), ``crossings``, ``equiv``, ``rtl``, ``gatesim`` (20 of 20),
``faults`` (6 of 6), mutants (28 of 30 and 19 of 20), coverage (99.3% of
lines, 99.0% of branches) and zero cells added, removed, moved or resized.
The base's whole sign-off passed 30 checks, and its figures in
``runs/signoff.csv`` are unchanged. The ECO's own checks passed: reset
four-state simulation on the RTL and the ECO netlist from x and three random
starts, scan shift on all eight chains, core-clock skew 32.3 ps, SLVT 8.36%,
gated flops 98.55% and the idle and slew checks.

Sign-off's DRC samples 51 of the die's 252 windows a run. The changed nets
cross 53 tiles, five more than 2.1's, and seeds 1, 5, 19, 20, 24, 25 and
26, found by probing seeds 1 to 40 (``make eco_drc_probe``), draw all 53.
Each of their runs passed with no violation (``make eco_drc_seeds``,
805 s)::

  PASS drc windows: 53 needed tiles drawn by seeds 1 5 19 20 24 25 26

``make die_drc die_drc_fails DIE_DRC_LAYOUTS=eco`` ran the 30 seeds of the
whole-die cover on the change's layout (4,400 s for the runs, 5,069 s with
the planted faults). They drew all 252 tiles with no violation, and the
stock markers, which are not judged, are those of 2.1's layout with two
more of V5.M6.AUX.2 (13,937 against 13,935)::

  eco: PASS drc windows: 252 needed tiles drawn by seeds 3 22 25 ... 637 3049
  eco: PASS drc markers: no violation; 171129 stock markers

Each planted fault of the cover check failed with its own line (a failed
run, a lost window file, a stray window, seed 81 left out with its one
sole tile 0,13 undrawn, a list chosen for 250 windows, and a judged
M2.S.1 marker). ``make signoff`` had started the same step on the base
and was stopped, since the base's DEF (SHA-256 prefix aade96a412a8740e)
is the one that the cover of ``runs/drc_every_window.rst`` ran on.

Not checked: the second stage's resolution time when the pin falls inside
its setup window, since the kit gives no metastability figures; the pin's
fall at the parent's flat level; the bench's runs with both resets released
by the 16-cycle rule, which were scratch runs.
