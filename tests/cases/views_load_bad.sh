#!/bin/sh
set -eu
work=$1
mkdir -p "$work"

# The abstract left out of a copy of the views.
mkdir -p "$work/missing_lef"
for corner in slow fast; do
    ln -sf "$(realpath "$VIEWS/hailsham_ibc_$corner.lib")" "$work/missing_lef/"
done
rm -f "$work/missing_lef/hailsham_ibc.lef"

# The block instantiated under a name that no view holds.
sed 's/^  hailsham_ibc u_ibc (/  hailsham_ibc_v2 u_ibc (/' "$TOP_NETLIST" > "$work/unlinked_cell.v"
grep -q "hailsham_ibc_v2 u_ibc" "$work/unlinked_cell.v" || { echo "unlinked_cell: no block instance found"; exit 1; }

# The slow model renamed, so that the abstract has no Liberty cell behind it.
mkdir -p "$work/no_model"
ln -sf "$(realpath "$VIEWS/hailsham_ibc.lef")" "$work/no_model/"
sed 's/^  cell ("*hailsham_ibc"*) {/  cell (hailsham_ibc_old) {/' "$VIEWS/hailsham_ibc_slow.lib" \
    > "$work/no_model/hailsham_ibc_slow.lib"
grep -q "cell (hailsham_ibc_old)" "$work/no_model/hailsham_ibc_slow.lib" || { echo "no_model: no block cell found"; exit 1; }

status=0
run() {
    name=$1 views=$2 netlist=$3 reason=$4
    if VIEWS="$views" TOP_NETLIST="$netlist" CORNER=slow ${OPENROAD:-openroad} -exit -no_init \
        scripts/load_views.tcl > "$work/$name.log" 2>&1; then
        echo "$name: the views loaded"
        status=1
    elif grep -q "$reason" "$work/$name.log"; then
        echo "$name: refused"
        grep -E "^Error|ERROR" "$work/$name.log" | sed 's/^/    /'
    else
        echo "$name: refused, but not for '$reason'"
        grep -E "^Error|ERROR" "$work/$name.log" | sed 's/^/    /'
        status=1
    fi
}
run missing_lef "$work/missing_lef" "$TOP_NETLIST" "views: no file"
run unlinked_cell "$VIEWS" "$work/unlinked_cell.v" "master hailsham_ibc_v2 not found"
run no_model "$work/no_model" "$TOP_NETLIST" "without a Liberty cell"
exit $status
