#!/bin/sh
set -e

# Turn lane 1's weight SRAM from R0 to R180 in place
def=build/pnr/2_place.def
sed 's/^\( *- g_lane\\\[1\\\]\.u_lane\.u_weight_ram\.u_macro fakeram7_256x32 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 S ;/' \
    $def > $def.fault
grep -q 'u_weight_ram\.u_macro fakeram7_256x32 + FIXED ( [0-9]* [0-9]* ) S ;' $def.fault \
    || { echo "$def: lane 1's weight SRAM is not placed R0"; exit 1; }
mv $def.fault $def
