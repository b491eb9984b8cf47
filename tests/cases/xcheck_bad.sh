#!/bin/sh
set -eu
work=${1:-build/xcheck_bad}
rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

# The prediction port's valid flop loses its reset value.
sed -i '/pred_valid <= 1.b0;/d' "$work/rtl/pred_buffer.sv"
if cmp -s rtl/pred_buffer.sv "$work/rtl/pred_buffer.sv"; then
    echo "pred_valid_unreset: the reset of pred_valid was not found in rtl/pred_buffer.sv"
    exit 1
fi

if ${MAKE:-make} --no-print-directory xcheck XCHECK_RTL="$work/rtl" XCHECK="$work" > "$work/make.log" 2>&1; then
    echo "pred_valid_unreset: xcheck passed RTL without the reset of pred_valid"
    exit 1
fi
if ! grep -q "^pred_valid .*UNKNOWN" "$work/make.log"; then
    echo "pred_valid_unreset: xcheck failed, but not on pred_valid"
    tail -n 10 "$work/make.log"
    exit 1
fi
echo "pred_valid_unreset: refused"
grep -E "^[a-z_].* UNKNOWN|XCHECK FAIL" "$work/make.log" | sed 's/^/    /'
