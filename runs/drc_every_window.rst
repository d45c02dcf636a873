==========================================
 Run record: sign-off DRC in every window
==========================================

Sign-off's drc check cuts the final GDS into windows of a grid of 18 by 14
tiles, each 9.525 x 9.797 um, over the die of 171.450 x 137.160 um, and
runs the flow's KLayout deck on 51 of the 252 in one run, a fifth of them.
The run's seed picks the 51. This record covers the runs that put every
tile of release 2.1's layout and of release 2.0's base through the deck,
and the seeds that they use.

1. Draw of the windows
======================

The draw is not uniform. It favours tiles that hold more signal wiring, so
that a tile over an SRAM macro or in an empty corner of the die comes up in
about one run in 175. The table below gives the rate at which the 763
probes of section 2 drew the tiles of each class of wiring, counted as the
routed segments of signal nets that start in the tile of release 2.1's
DEF. It was made by ``scripts/eco/drc_windows.py rates`` from that DEF and
the probes' tile lists.

.. list-table::
   :header-rows: 1

   * - Segments in the tile
     - Tiles
     - Drawn, mean over the class
     - Fewest and most draws of a tile
   * - under 10
     - 23
     - 0.57% of runs
     - 1 and 8
   * - 10 to 99
     - 18
     - 1.19%
     - 4 and 16
   * - 100 to 499
     - 19
     - 4.53%
     - 13 and 63
   * - 500 to 1,499
     - 50
     - 13.87%
     - 51 and 155
   * - 1,500 to 2,499
     - 81
     - 25.97%
     - 146 and 259
   * - 2,500 and more
     - 61
     - 35.78%
     - 219 and 366

A cover of the die therefore needs far more seeds than the five that 252
tiles would take with disjoint draws, and it is set by the rarest tiles.
The draw also depends on the wiring, so a seed list holds only for the
layouts that it was run on; the cover check reads the windows of every
run again rather than trusting the list.

2. Seed probe
=============

``make die_drc_probe`` starts sign-off's drc check with one seed, waits
until its 51 windows are written, reads the tile of each window and stops
the run before the deck. A probe takes about 100 s on one core and keeps
only its tile list. Probes of seeds 1 to 642 and 3001 to 3121, 763 in
all, were run on release 2.1's layout, six to thirteen side by side. After
300 of them 247 tiles had been drawn, after 492 250, and the last tile,
(6, 4) over an SRAM bank with no signal wiring, came with seed 637.

No fewer than 23 seeds can cover these probes (a bound from tiles of which
no two share a seed), and the probe's greedy cover takes 30. The list in
``DIE_DRC_SEEDS`` (``scripts/eco/drc.mk``) also takes 30. It was formed
while the runs of section 3 went on, as the greedy cover of the first 588
probes with seed 637 added for the last tile, so that the runs already
made were kept; no seed of it can be left out.

The seeds that were chosen are listed below with the tiles that each draws
and the tiles that no other chosen seed draws.

=====  =====  =============================
Seed   Tiles  Tiles that no other seed draws
=====  =====  =============================
3         51    2
22        51    2
25        51    4
27        51    2
37        51    1
39        51    2
42        51    1
80        51    1
81        51    1
87        51    1
90        51    3
101       51    4
110       51    1
123       51    2
130       51    1
140       51    1
146       51    1
155       51    1
184       51    1
186       51    2
199       51    1
302       51    2
357       51    1
381       51    3
408       51    2
424       51    3
461       51    2
496       51    1
637       51    1
3049      51    3
=====  =====  =============================

The counts come from the cover check's table of the runs on release 2.1's
layout (``build/die_drc/cover_eco.txt``): 53 tiles are drawn by one seed
only, and the most drawn by 17.

3. DRC runs
===========

Each seed ran sign-off's drc check on release 2.1's final layout
(``signoff/buhl_la_eco.toml``, DEF SHA-256 prefix 51eee867a5221f01) with
two threads, five runs side by side, through ``make die_drc`` (the step of
``make signoff``) on commits 7016b0c to 10d5e00, the later seeds kept by
``DIE_DRC_KEEP=yes`` once the list was fixed. That DEF is release 2.1's,
and its GDS differs from the release run's only in the time stamps of the
GDS records. All 30 runs passed. The cover check then read the 1,530
windows of the 30 runs again and the markers of each:

.. code-block:: text

   eco: PASS drc windows: 252 needed tiles drawn by seeds 3 22 25 27 37 39 42 80 81 87
        90 101 110 123 130 140 146 155 184 186 199 302 357 381 408 424 461 496 637 3049
   eco: PASS drc markers: no violation; 171127 stock markers

A run's own report reads, for seed 3::

   the deck ran on 51 of the die's 252 windows; --seed draws others
   37705 markers lie in 13 rules that stock blocks break too, and are not judged

``make die_drc_fails`` then showed the check failing on each planted
fault: a run whose drc check failed, a run that lost a window file, a
window with wires at two far corners of the die, the list without seed 81
(which alone draws tile (0, 13), so exactly that tile is reported
undrawn), a list chosen for a die of 250 windows, and a run whose report
holds a judged marker (``M2.S.1``), which the marker summary names with
its layer and tile.

Release 2.0's base (``signoff/buhl_la.toml``, DEF SHA-256 prefix
aade96a412a8740e, equal to the release run's DEF) ran the same 30 seeds
with two threads, three to seven runs side by side, through ``make
die_drc`` on commits 10d5e00 to 3840482 (the last six, 357, 381, 408, 424,
461 and 496, on 3840482 with ``DIE_DRC_KEEP=yes`` keeping the 24 before).
All 30 runs passed, and the cover check of that last ``make die_drc``
read the windows of both layouts again:

.. code-block:: text

   die_drc: 3341 s for 30 seeds on base eco
   base: PASS drc windows: 252 needed tiles drawn by seeds 3 22 25 27 37 39 42 80 81 87
         90 101 110 123 130 140 146 155 184 186 199 302 357 381 408 424 461 496 637 3049
   base: PASS drc markers: no violation; 171074 stock markers
   eco: PASS drc windows: 252 needed tiles drawn by seeds 3 22 25 27 37 39 42 80 81 87
        90 101 110 123 130 140 146 155 184 186 199 302 357 381 408 424 461 496 637 3049
   eco: PASS drc markers: no violation; 171127 stock markers

The seeds drew the same windows on the base as on release 2.1 but for one:
seed 408 drew tile (1, 4) on the base where it drew tile (14, 6) on 2.1,
as the two layouts differ in the wiring of 34 nets and the draw follows
the wiring. Both tiles are drawn by other seeds as well, so the counts of
tiles that one seed alone draws, in the table of section 2, are the same
for the base (``build/die_drc/cover_base.txt``).

4. Violations and stock markers
===============================

No marker of a rule that sign-off judges was found in any window of
release 2.1's layout or of release 2.0's base, so there is no violation to
trace, no change to make and nothing to add to 2.0's release notes.

Markers of the rules that stock ASAP7 blocks also break are counted by
sign-off and not judged. Over the whole die, each marker counted once where
neighbouring windows both hold it, they are listed below (``make
die_drc_check`` of the last ``make die_drc``, ``build/die_drc/markers_eco.txt``
and ``markers_base.txt``). None of them is judged.

================  ===========  ===========
Rule              Release 2.1  Release 2.0
================  ===========  ===========
GATE.S.1                   44           44
LIG.LISD.S.7              352          352
LIG.S.4-5              10,637       10,637
LIG.SDT.S.8                 4            4
M1.S.2                 10,808       10,808
M4.S.3                     90           88
M4.S.4                     22           20
M4.S.5                  2,034        2,012
M5.S.5                    282          282
V0.S.1                    497          497
V1.S.4                     16           16
V2.M3.AUX.2            25,674       25,674
V4.M5.AUX.2            56,108       56,108
V5.M6.AUX.2            13,935       13,908
V6.M7.AUX.2            22,400       22,400
V7.M8.AUX.2            28,224       28,224
Total                 171,127      171,074
================  ===========  ===========

The 53 more on release 2.1 lie in the M4, M5 and M6 rules (M4.S.3 2,
M4.S.4 2, M4.S.5 22, V5.M6.AUX.2 27), the layers on which its 34 nets
were rerouted.

5. Time
=======

The 30 runs on release 2.1's layout took 612 to 2,268 s each (669 min in
all) with two threads, beside the probes, which held six to thirteen
cores. An earlier run of seed 1 with four threads on a quieter machine
took 548 s and 29 core-minutes in the deck. The 30 runs on release 2.0's
base took 955 to 1,992 s each (608 min in all), with two threads, the
last six beside a ``make release`` in a clean clone.

``make release`` of commit 3840482 in a clean clone with an empty HOME
then ran the step whole, from an empty build, with nothing else running
beside the step (the last six base runs above ran at low priority beside
the release's first hour): ``make die_drc`` took 12,156 s (3 h 22 min) for the 60 runs,
seven side by side with two threads, and ``make die_drc_fails`` 13 min.
The release took 6 h 26 min in all: 1 h 44 min before the step (layout,
whole sign-off runs and own checks of both configurations), 3 h 35 min
in it and 1 h 06 min after it (views and the two release runs). This is
the time that the step adds to ``make signoff`` and ``make release``. Its
cover tables and marker lists (``build/die_drc/cover_*.txt``,
``markers_*.txt``) are byte-equal to those of the runs above, and both
release runs passed with nothing pending.

6. Not checked
==============

- The seeds are known to cover release 2.1's layout and release 2.0's
  base, on which they ran. On any later layout the cover check decides,
  and fails naming each tile that no seed drew.
- ``make release`` now takes 6 h 26 min, 3 h 35 min of it in the
  whole-die DRC, which leaves little room in a working session. Running
  the DRC beside the release runs, which do not fill the machine, would
  shorten it; that has not been built or run.
