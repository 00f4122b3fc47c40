#!/bin/sh
# Usage: tests/formal/prove_egress.sh BEFORE AFTER FOLDER [SECONDS]
set -eu

before=$1
after=$2
folder=$3
seconds=${4:-300}
root=$(pwd)

# COPIES
for source in "$before" "$after"; do
    if [ ! -s "$source" ]; then
        echo "PROOF FAIL: $source does not exist"
        exit 1
    fi
done
rm -rf "$folder"
mkdir -p "$folder"
cp "$before" "$folder/before.original.sv"
cp "$after" "$folder/after.original.sv"
cp "$root/tests/formal/egress_miter.sv" "$folder/"

# CLOCK GATES AS ENABLES
cd "$folder"
for copy in before after; do
    python3 "$root/tests/formal/gate_to_enable.py" $copy.original.sv $copy.rewritten.sv
    sed "s/^module bsc_egress\b/module egress_$copy/" $copy.rewritten.sv > $copy.sv
    if ! grep -q "^module egress_$copy\b" $copy.sv; then
        echo "PROOF FAIL: no bsc_egress module in $copy.original.sv"
        exit 1
    fi
done

# MITER
if ! yosys -q -l miter.log -s "$root/tests/formal/egress_miter.ys" > yosys.out 2>&1; then
    tail -n 20 miter.log
    echo "PROOF FAIL: the miter was not built"
    exit 1
fi

# PROOF
# Property directed reachability; only its own verdict line counts as a pass.
status=0
timeout $((seconds + 60)) yosys-abc -c "read_aiger miter.aig; strash; print_stats; pdr -v -T $seconds" > proof.log 2>&1 || status=$?
grep -v '^ *[0-9]* : ' proof.log
if [ $status -ne 0 ]; then
    echo "PROOF FAIL: the prover ended with status $status"
    exit 1
fi
if grep -q '^Property proved' proof.log; then
    echo "PROOF PASS: the egress of $after equals that of $before at its ports"
    exit 0
fi
if grep -q 'was asserted in frame' proof.log; then
    echo "PROOF FAIL: the ports differ (counterexample above)"
else
    echo "PROOF FAIL: undecided"
fi
exit 1
