# =============================================================================
# Makefile : Buhl-LA build, simulation, layout and sign-off
# =============================================================================

ROOT  := $(abspath .)
BUILD := build

.PHONY: all
all: place

include tools/tools.mk
include tests/bench.mk
include flow/flow.mk
