#!/bin/sh
# Usage: tests/formal/prove_patch.sh PATCH FOLDER [SECONDS]
# Proves bsc_window with PATCH applied equal at its ports to the original, by open tools.
set -eu

patch_file=$(realpath "$1")
folder=$2
seconds=${3:-1200}
root=$(pwd)

# COPIES
rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/gate"
cp -r rtl "$folder/gold/"
cp -r rtl "$folder/gate/"
patch -d "$folder/gate" -p1 --quiet < "$patch_file"
if cmp -s "$folder/gold/rtl/bsc_window.sv" "$folder/gate/rtl/bsc_window.sv"; then
    echo "PROOF FAIL: the patch leaves bsc_window.sv unchanged"
    exit 1
fi

# CLOCK GATES AS ENABLES
# Both copies get the same rewrite; it stops when a clock gate or a gated register is left over.
cd "$folder"
for copy in gold gate; do
    python3 "$root/tests/formal/gate_to_enable.py" $copy/rtl/bsc_window.sv $copy.sv
    sed "s/^module bsc_window\b/module ${copy}_window/" $copy.sv > ${copy}_window.sv
    if ! grep -q "^module ${copy}_window" ${copy}_window.sv; then
        echo "PROOF FAIL: no bsc_window module in the $copy copy"
        exit 1
    fi
done

# MITER
yosys -q -l miter.log -s "$root/tests/formal/miter.ys"

# PROOF
# ABC's sequential equivalence flow: retiming, latch and signal correspondence by induction, and
# fraiging. Only its own verdict line counts as a pass.
status=0
timeout $((seconds + 300)) yosys-abc -c "read_aiger miter.aig; strash; print_stats; dprove -v -T $seconds" > proof.log 2>&1 || status=$?
grep -v '^ *[0-9]* : ' proof.log
if [ $status -ne 0 ]; then
    echo "PROOF FAIL: the prover ended with status $status"
    exit 1
fi
if grep -q '^Networks are equivalent' proof.log; then
    echo "PROOF PASS: the patched bsc_window equals the original at its ports"
    exit 0
fi
if grep -qi 'networks are not equivalent' proof.log; then
    echo "PROOF FAIL: the ports differ (counterexample above)"
else
    echo "PROOF FAIL: undecided"
fi
exit 1
