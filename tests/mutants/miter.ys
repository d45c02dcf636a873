# =============================================================================
# miter.ys : design against mutant, as one AIGER miter
# =============================================================================

# mutant, then design, each renamed after its role
read_verilog -sv -icells mutant.v
hierarchy -auto-top
rename -top mutant
design -stash mutant

read_verilog -sv -icells design.v
hierarchy -auto-top
rename -top design
design -copy-from mutant -as mutant mutant

# miter over every output, flattened
proc
miter -equiv -flatten design mutant miter
hierarchy -top miter
flatten
memory_map

# Every register starts at zero in both copies, the start that the sign-off
# mutant proofs take. Registers without a reset would otherwise power up
# apart and show on outputs such as the record fields.
setundef -undriven -zero
setundef -init -zero

# gates and plain flip-flops for the prover
async2sync
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
write_aiger -zinit miter.aig
