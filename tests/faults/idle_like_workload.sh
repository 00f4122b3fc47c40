#!/bin/sh
set -e

# Give the idle run the workload's activity. The old file is removed first, so that a copy
# that shares its data with another build is not written through.
power=build/verif/power
test -s $power/workload.saif
rm -f $power/idle.saif
cp $power/workload.saif $power/idle.saif
