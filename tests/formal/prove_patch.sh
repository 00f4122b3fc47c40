#!/bin/sh
# Usage: tests/formal/prove_patch.sh PATCH FOLDER [SECONDS]
set -eu

patch_file=$(realpath "$1")
folder=$2
seconds=${3:-1200}
root=$(pwd)

# COPIES
rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/gate"
cp -r rtl sim "$folder/gold/"
cp -r rtl sim "$folder/gate/"
patch -d "$folder/gate" -p1 --quiet < "$patch_file"
if cmp -s "$folder/gold/rtl/bsc_window.sv" "$folder/gate/rtl/bsc_window.sv"; then
    echo "PROOF FAIL: the patch leaves bsc_window.sv unchanged"
    exit 1
fi

# MITER
cd "$folder"
yosys -q -l miter.log -s "$root/tests/formal/miter.ys"

# PROOF
# Signal correspondence merges the equal register pairs, and PDR searches for an inductive
# invariant over the rest. Only its own proof line counts as a pass.
status=0
timeout $((seconds + 300)) yosys-abc -c "read_aiger miter.aig; strash; scleanup; print_stats; scorr; print_stats; pdr -T $seconds" > proof.log 2>&1 || status=$?
grep -v '^ *[0-9]* : ' proof.log
if [ $status -ne 0 ]; then
    echo "PROOF FAIL: the prover ended with status $status"
    exit 1
fi
if grep -q 'Property proved' proof.log; then
    echo "PROOF PASS: the patched bsc_window equals the original at its ports"
    exit 0
fi
if grep -q 'was asserted in frame' proof.log; then
    echo "PROOF FAIL: the ports differ (counterexample above)"
else
    echo "PROOF FAIL: undecided"
fi
exit 1
