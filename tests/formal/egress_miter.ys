# MITER
# before.sv and after.sv come from tests/formal/gate_to_enable.py, with their clock gates as enables.
read_slang --top egress_miter before.sv after.sv egress_miter.sv
hierarchy -top egress_miter
proc
flatten
memory
# release 2.0's own assertions are not part of the comparison
chformal -remove
opt_clean

# AIGER MODEL
opt -fast
techmap
opt -fast
# opt leaves x on the held side of the enables it finds, so x is set to 0 only after it
setundef -undriven -zero

# Registers without a start value get a free input in the first cycle (-zinit).
dffunmap
aigmap
stat
write_aiger -zinit -map miter.aim miter.aig
