# =============================================================================
# change.mk : the ECO of this revision
# =============================================================================

ECO_SCRIPT ?= eco/offset_range.tcl
ECO_CONFIG ?= signoff/buhl_la_eco.toml
