# =============================================================================
# change.mk : the ECO of this revision
# =============================================================================

# Record bit 121, table_new, on spares of release 2.0's base. The DRC seeds
# cover the windows that its rerouted nets cross.
ECO_SCRIPT ?= eco/table_new.tcl
ECO_CONFIG ?= signoff/buhl_la_eco.toml
ECO_DRC_SEEDS ?= 1 4 10 11 19 20 23 24
