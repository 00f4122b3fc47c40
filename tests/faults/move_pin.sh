#!/bin/sh
set -e

# Mirror the clk pin from the south edge to the north edge
def=build/pnr/2_place.def
awk '
/^DIEAREA/ { top = $8 }
/^ *- clk \+ NET clk / { pin = 1 }
pin && /\+ PLACED \( [0-9]+ [0-9]+ \)/ {
    split($0, words, " ")
    sub(/\( [0-9]+ [0-9]+ \)/, "( " words[4] " " top - words[5] " )")
    pin = 0
    moved = 1
}
{ print }
END { if (!moved) { print "no placed clk pin" > "/dev/stderr"; exit 1 } }
' $def > $def.fault
mv $def.fault $def
