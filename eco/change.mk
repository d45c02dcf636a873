# =============================================================================
# change.mk : the ECO of this revision
# =============================================================================

# No metal-only change is pending on this base. A change names its patch
# script, its sign-off configuration and the DRC seeds that cover the
# windows it reroutes here (the offset-range change of release 1.3 is
# eco/offset_range.tcl, signoff/buhl_la_eco.toml and seeds 1 4 5 at that
# release's commit).
ECO_SCRIPT ?=
ECO_CONFIG ?=
ECO_DRC_SEEDS ?=
