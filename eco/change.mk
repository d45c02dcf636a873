# =============================================================================
# change.mk : the ECO of this revision
# =============================================================================

ECO_SCRIPT ?= eco/offset_range.tcl
ECO_CONFIG ?= signoff/buhl_la_eco.toml

# Sign-off's DRC draws 51 of the die's 252 windows a run. These draws cover
# every window that the ECO's changed nets cross (make eco_drc_seeds).
ECO_DRC_SEEDS ?= 1 4 5
