# ORIGINAL
read_slang --top bsc_window -G LANES=4 gold/sim/ICGx1_ASAP7_75t_R.sv gold/rtl/bsc_clock_gate.sv gold/rtl/bsc_window.sv
hierarchy -top bsc_window
proc
memory
opt_clean
flatten
rename bsc_window gold
design -stash gold

# PATCHED
read_slang --top bsc_window -G LANES=4 gate/sim/ICGx1_ASAP7_75t_R.sv gate/rtl/bsc_clock_gate.sv gate/rtl/bsc_window.sv
hierarchy -top bsc_window
proc
memory
opt_clean
flatten
rename bsc_window gate
design -stash gate

# MITER
# The clock gates' latches and gated flops become logic on one global clock, with clk a free
# input, so every clock pattern is covered.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
clk2fflogic
opt_clean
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
