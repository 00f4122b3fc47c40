#!/bin/sh
# Usage: tests/formal/prove_patch.sh [--functional] [--view VIEW] PATCH FOLDER [SECONDS]
# Proves the module that PATCH changes (one file of rtl/) equal at its ports to the original, by
# open tools. With --functional, test_enable is held at 0 in both copies. VIEW is a patch of the
# same module applied to both copies after PATCH, for example one that zeroes data outputs while
# their valid is low, so the proof covers only what the module's readers take.
set -eu

mode=""
view=""
while true; do
    case "${1:-}" in
        --functional) mode="--functional"; shift ;;
        --view) view=$(realpath "$2"); shift 2 ;;
        *) break ;;
    esac
done
patch_file=$(realpath "$1")
folder=$2
seconds=${3:-1200}
root=$(pwd)

# COPIES
target=$(sed -n 's|^+++ b/rtl/\([a-z_]*\)\.sv.*|\1|p' "$patch_file")
if [ "$(echo "$target" | wc -w)" -ne 1 ]; then
    echo "PROOF FAIL: the patch must change exactly one file of rtl/"
    exit 1
fi
rm -rf "$folder"
mkdir -p "$folder/gold" "$folder/gate"
cp -r rtl "$folder/gold/"
cp -r rtl "$folder/gate/"
patch -d "$folder/gate" -p1 --quiet < "$patch_file"
if [ -n "$view" ]; then
    for copy in gold gate; do
        patch -d "$folder/$copy" -p1 --quiet < "$view"
    done
    if [ "$(sed -n 's|^+++ b/rtl/\([a-z_]*\)\.sv.*|\1|p' "$view")" != "$target" ]; then
        echo "PROOF FAIL: the view must change $target.sv alone"
        exit 1
    fi
fi
if cmp -s "$folder/gold/rtl/$target.sv" "$folder/gate/rtl/$target.sv"; then
    echo "PROOF FAIL: the patch leaves $target.sv unchanged"
    exit 1
fi

# CLOCK GATES AS ENABLES
# Both copies get the same rewrite; it stops when a clock gate or a gated register is left over.
cd "$folder"
for copy in gold gate; do
    python3 "$root/tests/formal/gate_to_enable.py" $mode $copy/rtl/$target.sv $copy.rewritten.sv
    sed "s/^module $target\b/module $copy/" $copy.rewritten.sv > $copy.sv
    if ! grep -q "^module $copy\b" $copy.sv; then
        echo "PROOF FAIL: no $target module in the $copy copy"
        exit 1
    fi

    # modules that it instantiates, which must hold no clock gate
    for library in $copy/rtl/*.sv; do
        name=$(basename "$library" .sv)
        if [ "$name" != "$target" ] && [ "$name" != bsc_clock_gate ] && grep -q "^ *$name\b" $copy.sv; then
            if grep -q bsc_clock_gate "$library"; then
                echo "PROOF FAIL: $name holds clock gates"
                exit 1
            fi
            cat "$library" >> $copy.sv
        fi
    done
done

# MITER
if ! yosys -q -l miter.log -s "$root/tests/formal/miter.ys" > yosys.out 2>&1; then
    tail -n 20 miter.log
    echo "PROOF FAIL: the miter was not built"
    exit 1
fi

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
    echo "PROOF PASS: the patched $target equals the original at its ports"
    exit 0
fi
if grep -qi 'networks are not equivalent' proof.log; then
    echo "PROOF FAIL: the ports differ (counterexample above)"
else
    echo "PROOF FAIL: undecided"
fi
exit 1
