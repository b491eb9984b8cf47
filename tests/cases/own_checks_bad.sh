#!/bin/sh
set -eu
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The rows of the upper half taken out: the core halves and utilization goes far over its limit.
awk '$1 == "ROW" && $5 > 130000 { next } { print }' "$DEF" > "$work/half_core.def"

# Every cell of the regular and low thresholds made SLVT.
sed '/^COMPONENTS/,/^END COMPONENTS/ s/\(_ASAP7_75t_\)[RL] /\1SL /' "$DEF" > "$work/all_slvt.def"

# The root buffer of lane 0's tree swapped for the weakest buffer.
sed '/^COMPONENTS/,/^END COMPONENTS/ { /^ *- clkbuf_0_rx_lclk0 /s/ BUF[^ ]* / BUFx2_ASAP7_75t_R /; }' \
    "$DEF" > "$work/weak_lane_clock.def"

# The transmit flops and the buffers of the tx_data pins swapped for the slowest of their kind.
buffers=$(grep -o '( PIN tx_data\[[0-9]*\] ) ( [^ ]* Y )' "$DEF" | awk '{ print $6 }' | tr '\n' '|')
awk -v buffers="|$buffers" '
    /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
    inside && /^ *- u_link.tx_data_reg/ { sub(/ SDFHx[0-9]_ASAP7_75t_[A-Z]+ /, " SDFHx1_ASAP7_75t_R ") }
    inside && /^ *- / && index(buffers, "|" $2 "|") { sub(/ BUF[^ ]* /, " BUFx2_ASAP7_75t_R ") }
    { print }' "$DEF" > "$work/slow_transmit.def"

status=0
run() {
    name=$1 script=$2 def=$3
    if DEF="$def" CORNER=slow openroad -exit -no_init "scripts/$script.tcl" > "$work/$name.log" 2>&1; then
        echo "$name: $script passed a spoiled layout"
        status=1
    else
        echo "$name: refused"
        grep -E "MISS|^no |error" "$work/$name.log" | sed 's/^/    /'
    fi
}
run half_core check_utilization "$work/half_core.def"
run all_slvt check_slvt "$work/all_slvt.def"
run weak_lane_clock check_clocks "$work/weak_lane_clock.def"
run slow_transmit check_tx_spread "$work/slow_transmit.def"
exit $status
