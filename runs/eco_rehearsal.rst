==========================================
Metal-only ECO flow, rehearsal on the base
==========================================

The ECO flow of release 1.2 (``eco/eco.mk``, Buhl-LA specification,
section 6.5) was rehearsed on the final layout of the base with two trial
changes and one bad patch, in scratch build folders. The trials are not
ECOs of the project, and their patches and scripts are not committed. Each
ran ``make eco_gds eco_synth`` with the trial's patch and script at four
threads, ``make layout_diff`` and sign-off's frozen, equiv, rtl, slack and
drc checks on a copy of the ECO configuration without views or faults. The
base was the layout of commit 403e262 (LVT spares, one crossbar cluster).
The testbench was not patched or run for the trials.

1. Trials
=========

The trials and their results are listed below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spares
     - Nets rerouted
     - Sign-off
   * - inverted status bit
     - STATUS bit 2 (core in reset) of the ring read-back inverted in the
       staged table
     - 1 INVx1 (ring cluster 3) ahead of the one load of the synchronizer
       output
     - 3, 14.5 um before and 18.6 um after, M2 to M7
     - frozen, equiv, rtl, slack and drc pass; cells added, removed,
       resized and moved 0; setup 4,258 ps (ring clock) and hold 52.5 ps
       at the patched endpoint
   * - saturation constant
     - search calibration clamp lowered from 29,695 to 28,671 in the search
       table (a 17-bit field)
     - 17 in search clusters 2 to 5: 2 NAND3 and 2 NOR3 (two decode
       copies), 1 XOR2, 9 AO21 and 3 AO22 standing in for AO21
     - 38, 113.9 um before and 497.3 um after (longest 26.2 um)
     - frozen, equiv, rtl, slack and drc pass; cell figures 0; setup 186.5
       to 218.7 ps on the 39 patched D pins (about 370 to 450 ps on the
       base), hold 40.6 to 61.7 ps
   * - bad patch
     - the status trial, with the spare inverter also moved by one site
     - as the status trial
     - 3
     - frozen fails: ``base_layers: spare_ring_3_inv_0 gone from 120.528
       106.92 / new at 120.474 106.92``, ``cells_moved`` 1, and the goal
       ``cells_moved`` at most 0 fails; ``layout_diff`` reports one
       changed cell

Each make took 63 to 75 s at four threads, ``layout_diff`` 34 to 43 s and
the sign-off checks 12 to 14 minutes, most of it rtl and drc. The drc check
drew 51 of 252 windows; in the saturation trial it reported no violation of
a judged rule and 9 new markers of rules that it does not judge (2 on
M5.S.5, 7 on V5.M6.AUX.2) in the patch area.

2. Findings and fixes
=====================

- An ECO's make rules listed the base's final database and stamps as
  prerequisites, and the base stages' keys hold their thread count, so an
  ECO run at four threads rebuilt the base (with identical results). The
  ECO stages now take the base's files into their keys by content only.
- The layout comparison rejected every clean ECO on M1, where the router's
  VIA12 cuts land on the cells' pins. M1 is now among the layers that an
  ECO may change; M8 and M9 stay held.
- The ECO flow itself does not notice a moved cell; sign-off's frozen check
  and the layout comparison do.

3. Not run
==========

The testbench, crossings, electrical, LVS and the views were not run on
the trials, and ``check_base_digest`` was not run against them.

4. Release 2.0's base
=====================

The inverted-status trial and a bad patch ran again on the final layout of
release 2.0 (800 ps, ports at 1.3's places), in the same way. The trial
used ``spare_ring_2_inv_0`` (INVx1, SLVT) and rerouted 3 nets on M1 to M6
(the register's output from 12.1 to 10.3 um, the new net of 2.6 um, the
spare's tie net from 9.8 to 8.2 um). Sign-off's frozen check passed with no
cell added, removed, resized or moved and 3 nets rerouted; equiv and rtl
passed against the patched RTL; slack stayed at the base's +27.6 ps setup
and +8.9 ps hold; drc passed on its sampled windows. The make took 66 s at
four threads and the sign-off checks 13 minutes.

The bad patch of section 1 found no free site beside its inverter on the
new placement and stopped. Its script now moves the first spare cell with
a lone filler beside it, here ``spare_offsets_1_tie`` by one site, and
sign-off's frozen check failed on it (``base_layers``: the cell gone from
148.122 23.22 and new at 148.068 23.22). A first attempt that skipped the
patched sources gave sign-off an error instead of a verdict; it was run
again with them.
