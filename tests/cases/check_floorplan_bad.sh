#!/bin/sh
set -eu
def=${1:-build/hailsham_ibc/placed.def}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The lower outer SRAM of bank 3 moved 10 um west, off the east core edge.
awk '!done && /fakeram_256x128/ && /g_bank\\?\[3\\?\]/ && /g_ram\\?\[2\\?\]/ {
        match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3);
        sub(/\( [0-9]+ /, "( " (x - 10000) " "); done = 1 }
     { print }' "$def" > "$work/macro_moved.def"

# The first through-bus input moved from the west edge to the north edge.
awk '/^ *- thru_in\[0\] / { pin = 1 }
     pin && /PLACED|FIXED/ { sub(/\( [0-9]+ [0-9]+ \) [NSEW]+/, "( 100000 241920 ) S"); pin = 0 }
     { print }' "$def" > "$work/pin_moved.def"

# The via stacks of both nets over the east half of bank 3's channel left out, so the rails there
# end 10 um from their last stack.
awk '/ VIA23$/ { match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3) + 0;
                 if (x >= 279000 && x <= 288000) next }
     { print }' "$def" > "$work/stacks_removed.def"

status=0
for case in macro_moved pin_moved stacks_removed; do
    if DEF="$work/$case.def" openroad -exit -no_init scripts/check_floorplan.tcl > "$work/$case.log" 2>&1; then
        echo "$case: the check passed a spoiled floorplan"
        status=1
    else
        echo "$case: refused"
        grep MISS "$work/$case.log" | sed 's/^/    /'
    fi
done
exit $status
