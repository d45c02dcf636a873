# =============================================================================
# change.mk : the ECO of this revision
# =============================================================================

# Record bit 121, table_new, on spares of release 2.0's base, and the reset
# synchronizers' second stages without their preset. The DRC seeds cover
# the windows that the rerouted nets cross.
ECO_SCRIPT  ?= eco/table_new.tcl
ECO_SOURCED ?= eco/reset_edge.tcl
ECO_CONFIG  ?= signoff/buhl_la_eco.toml
ECO_DRC_SEEDS ?= 1 5 19 20 24 25 26
