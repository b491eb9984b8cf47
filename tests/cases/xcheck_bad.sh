#!/bin/sh
set -eu
work=${1:-build/xcheck_bad}
source=${XCHECK_FROM:-rtl}

copy() {
    rm -rf "$work/$1"
    mkdir -p "$work/$1/rtl"
    cp "$source"/*.sv "$work/$1/rtl/"
}

# refuse NAME FILE PATTERN: the copy must differ in FILE, and xcheck must fail on it with a line
# that matches PATTERN
refuse() {
    if cmp -s "$source/$2" "$work/$1/rtl/$2"; then
        echo "$1: the line to spoil was not found in rtl/$2"
        exit 1
    fi
    if ${MAKE:-make} --no-print-directory xcheck XCHECK_RTL="$work/$1/rtl" XCHECK="$work/$1" \
        > "$work/$1/make.log" 2>&1; then
        echo "$1: xcheck passed the spoiled copy of rtl/$2"
        exit 1
    fi
    if ! grep -q "$3" "$work/$1/make.log"; then
        echo "$1: xcheck failed, but not for the expected reason"
        tail -n 10 "$work/$1/make.log"
        exit 1
    fi
    echo "$1: refused"
    grep -E "^[a-z_].* UNKNOWN|XCHECK FAIL|^xcheck: .*failed" "$work/$1/make.log" | sed 's/^/    /'
}

# The prediction port's valid flop loses its reset value.
copy pred_valid_unreset
sed -i '/pred_valid <= 1.b0;/d' "$work/pred_valid_unreset/rtl/pred_buffer.sv"
refuse pred_valid_unreset pred_buffer.sv "^pred_valid .*UNKNOWN"

# The gather queue's check is disabled only by a reset at 1, so it also judges while the
# synchronized reset is still unknown.
copy check_unguarded
sed -i "s/disable iff (rst !== 1'b0)/disable iff (rst)/" "$work/check_unguarded/rtl/gather_queue.sv"
refuse check_unguarded gather_queue.sv "^xcheck: design assertion failed"
