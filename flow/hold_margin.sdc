# =============================================================================
# hold_margin.sdc : extra hold margin at the SRAM macros, flow only
# =============================================================================

# Each stage sets macro_hold_margin before reading this file. A pin's
# uncertainty replaces that of its clock at the checks clocked through the
# pin, so the clocks' 8 ps is restated. The placement and global-route wire
# estimates read the nets into the macros' write-data pins up to 32 ps
# short of the extracted ones, so only these pins take the extra margin.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock == 1"]
set_clock_uncertainty -hold [expr {8 + $::macro_hold_margin}] $macro_clock_pins
