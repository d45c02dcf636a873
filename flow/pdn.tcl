# =============================================================================
# pdn.tcl : power grid from M1 rails to the M8/M9 mesh
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# The M8/M9 mesh straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

#                          layer  width  spacing  pitch   offset
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 4.000

# Vias between M6 and M7 and between M8 and M9 are spread to the cut pitches
# that the kit's spacing rules and GDS writer accept.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# The core's M5 straps pass over the macros, which block M1 to M4 only, and
# cross their M4 supply pins.
define_pdn_grid -name macros -macro -cells {fakeram7_.* fakeregfile_.*} \
  -halo [list $macro_halo_x $macro_halo_y] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
