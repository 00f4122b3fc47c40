#!/bin/sh
# Usage: tests/formal/prove_draws.sh FOLDER [METAL_SRC [ECO_SRC]]
# The proofs that answer survivors of sign-off's mutant draws, each with its options, and the
# visible variants, which must end with a counterexample. Run from the project's root after make
# metal-src. A patch of bsc_regs named bsc_metal_* is proved on the release 1.2 sources in
# METAL_SRC, one named bsc_eco_* on the release 1.1 sources in ECO_SRC, every other on rtl/.
set -u

folder=$(realpath -m "$1")
metal_src=${2:-build/metal/src}
eco_src=${3:-build/eco/src}
root=$(pwd)
failed=0

# prove EXPECTED NAME OPTIONS...
prove() {
    expected=$1
    name=$2
    shift 2
    patch_file=$root/tests/formal/$name.patch
    source=$root
    if grep -q '^+++ b/rtl/bsc_regs.sv' "$patch_file"; then
        case $name in
            bsc_metal_*) source=$metal_src ;;
            bsc_eco_*) source=$eco_src ;;
        esac
    fi
    start=$(date +%s)
    if (cd "$source" && sh "$root/tests/formal/prove_patch.sh" "$@" "$patch_file" "$folder/$name" 900) \
        > "$folder/$name.log" 2>&1; then
        result=PASS
    elif grep -q '^PROOF FAIL: the ports differ' "$folder/$name.log"; then
        result=DIFFER
    else
        result=UNDECIDED
    fi
    echo "$name: $result, expected $expected ($(($(date +%s) - start)) s)"
    [ "$result" = "$expected" ] || failed=1
}

mkdir -p "$folder"
prove PASS bsc_metal_s2_mutant11 --functional --view "$root/tests/formal/egress_valid_view.patch"
prove DIFFER bsc_metal_s2_mutant11-visible --functional --view "$root/tests/formal/egress_valid_view.patch"
prove PASS bsc_metal_s3_mutant17
prove PASS bsc_metal_s3_mutant110 --functional
prove DIFFER bsc_metal_s3_mutant110-visible --functional
prove PASS bsc_metal_s4_mutant1 --view "$root/tests/formal/cmul_valid_view.patch"
prove DIFFER bsc_metal_s4_mutant1-visible --view "$root/tests/formal/cmul_valid_view.patch"
prove PASS bsc_metal_s4_mutant16
prove DIFFER bsc_metal_s4_mutant16-visible
prove PASS bsc_metal_s4_mutant102 --functional
prove PASS bsc_eco_s4_mutant16
prove PASS bsc_s4_mutant16
prove PASS bsc_s4_mutant30

if [ $failed -ne 0 ]; then
    echo "PROOFS FAIL"
    exit 1
fi
echo "PROOFS PASS"
