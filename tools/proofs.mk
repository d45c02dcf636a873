# =============================================================================
# proofs.mk : command lines of the mutant proofs
# =============================================================================

# -----------------------------------------------------------------------------
# Reference of one module (gatesyn)
# -----------------------------------------------------------------------------
# Word-level cells, nothing optimised, so the proof sees the RTL as written.
# $(1) output netlist, $(2) module, $(3) sources
module_reference = gatesyn ref --top $(2) -o $(1) --findings $(1).findings $(3) > $(1).log 2>&1 \
                   || { tail -20 $(1).log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence (eqcheck)
# -----------------------------------------------------------------------------
# None. eqcheck left the rating mutant (read_index[1] inverted outside CHOOSE)
# undecided against the module, in mode reset after 1,500 s and in mode
# replace after 900 s, because no relation between the two sets of registers
# holds in every state. The proof runs on an open prover (mutant_proofs in
# tests/bench.mk), and gatesyn has no equivalence command of its own.
