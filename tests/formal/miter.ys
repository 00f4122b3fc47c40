# The miter of the original (gold_window.sv) and the patched (gate_window.sv) bsc_window, each
# with its clock gates rewritten as enables by tests/formal/gate_to_enable.py, as an AIGER model
# on the one clock. Every input, rst_n and test_enable included, is free in every cycle.

# ORIGINAL
read_slang --top gold_window -G LANES=4 gold_window.sv
hierarchy -top gold_window
proc
memory
opt_clean
rename gold_window gold
design -stash gold

# PATCHED
read_slang --top gate_window -G LANES=4 gate_window.sv
hierarchy -top gate_window
proc
memory
opt_clean
rename gate_window gate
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
