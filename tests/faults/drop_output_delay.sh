#!/bin/sh
# deliberate test bug: drops the two output delays of egr_valid from the hand-off func constraints,
# so that the port is no longer timed. make check-sdc must report one endpoint fewer.
set -eu
file=build/pnr/views/bsc_func.sdc
grep -q 'set_output_delay.*{egr_valid}' "$file"
grep -v 'set_output_delay.*{egr_valid}' "$file" > "$file.new"
mv "$file.new" "$file"
echo "$file: output delays of egr_valid dropped"
