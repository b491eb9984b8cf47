#!/bin/sh
set -eu
views=$1
work=$2
mkdir -p "$work"

# The maximum input delay of cmd_valid raised from 400 to 410 ps.
sed '/-max .*\[get_ports {cmd_valid}\]$/ s/^set_input_delay 400\.0000 /set_input_delay 410.0000 /' \
    "$views/hailsham_ibc_func_slow.sdc" > "$work/input_delay.sdc"

# Scan enable no longer held high in shift.
grep -v '^set_case_analysis 1 \[get_ports {scan_en}\]$' "$views/hailsham_ibc_shift_slow.sdc" \
    > "$work/scan_enable_free.sdc" || true

status=0

# The constraints as written, which source a script of the sign-off tools, set variables and loop.
for file in ${FUNC_SDC:-constraints/func.sdc} ${SHIFT_SDC:-constraints/shift.sdc}; do
    if tclsh scripts/check_plain_sdc.tcl "$file" > "$work/plain.out" 2>&1; then
        echo "plain_sdc: $file passed as plain SDC"
        status=1
    else
        echo "plain_sdc: $file refused"
        sed 's/^/    /' "$work/plain.out"
    fi
done

for case in input_delay:func:${FUNC_SDC:-constraints/func.sdc} scan_enable_free:shift:${SHIFT_SDC:-constraints/shift.sdc}; do
    name=${case%%:*}
    rest=${case#*:}
    mode=${rest%%:*}
    constraints=${rest#*:}
    if cmp -s "$work/$name.sdc" "$views/hailsham_ibc_${mode}_slow.sdc"; then
        echo "$name: nothing was changed in the hand-off SDC"
        status=1
        continue
    fi
    if python3 scripts/check_handoff_sdc.py --mode "$mode" --corner slow --constraints "$constraints" \
        --handoff "$work/$name.sdc" --work "$work/$name" > "$work/$name.out" 2>&1; then
        echo "$name: the check passed a spoiled SDC"
        status=1
    elif grep -q " MISS$" "$work/$name.out"; then
        echo "$name: refused"
        sed 's/^/    /' "$work/$name.out"
    else
        echo "$name: the check failed, but not on a slack"
        sed 's/^/    /' "$work/$name.out"
        status=1
    fi
done
exit $status
