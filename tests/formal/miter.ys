# The miter of the original (gold.sv) and the patched (gate.sv) module, each with its clock gates
# rewritten as enables by tests/formal/gate_to_enable.py, as an AIGER model on one clock. Every
# input, rst_n and test_enable included, is free in every cycle. Parameters keep their defaults.
# A module with two clocks is taken with both ticking together, so the proof covers that phase
# relation only.

# ORIGINAL
read_slang --top gold gold.sv
hierarchy -top gold
proc
flatten
memory
opt_clean
design -stash gold

# PATCHED
read_slang --top gate gate.sv
hierarchy -top gate
proc
flatten
memory
opt_clean
design -stash gate

# MITER
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
techmap
opt -fast

# Both copies start from all zeros, the start that the sign-off mutant proof takes.
setundef -undriven -zero
setundef -init -zero
dffunmap
aigmap
stat
write_aiger -zinit -map miter.aim miter.aig
