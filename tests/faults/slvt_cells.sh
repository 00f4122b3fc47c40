#!/bin/sh
set -e

# Every LVT cell and RVT inverter as its SLVT variant
netlist=build/pnr/6_final.v
sed -e 's/_ASAP7_75t_L /_ASAP7_75t_SL /' -e 's/^\( *INVx[0-9a-z]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /' \
    $netlist > $netlist.fault
if cmp -s $netlist $netlist.fault; then echo "$netlist: no LVT cell or RVT inverter"; exit 1; fi
mv $netlist.fault $netlist
