#!/bin/sh
# make gate-count on a copy of the RTL in which the landing-slot gate of one bank is held open: its
# enable pin is tied to 1'b1, while each slot of the bank still loads on its own condition
# (doc/plan.rst, Power recovery). The bench still passes, since the slots load the same values, so only
# the gate count can see it. Passes only when gate-count builds, runs the bench to BENCH PASS, and fails
# on exactly that gate, named, as held open against its slots_load and as opening more often than the
# table of expected counts.
set -eu
work=${1:-build/gate_count_bad}
source=${GATE_RTL:-rtl}
bank=2

rm -rf "$work/rtl"
mkdir -p "$work/rtl"
cp "$source"/*.sv "$work/rtl/"

# .enable (slots_load[b]) -> .enable ((b == 2) ? 1'b1 : slots_load[b]): after elaboration the gate of
# bank 2 has 1'b1 on its enable pin, and the other three are as they were.
sed -i -E "s/(\.enable[[:space:]]*\()slots_load\[([A-Za-z_][A-Za-z0-9_]*)\]\)/\1(\2 == $bank) ? 1'b1 : slots_load[\2])/" \
    "$work/rtl/landing_slots.sv"
edits=$(grep -c "== $bank) ? 1'b1 : slots_load\[" "$work/rtl/landing_slots.sv" || true)
if cmp -s "$source/landing_slots.sv" "$work/rtl/landing_slots.sv" || [ "$edits" != 1 ]; then
    echo "gate_count_bad: the enable connection of u_slots_gate (slots_load[...]) was not found once in" \
         "$source/landing_slots.sv ($edits edits)"
    exit 1
fi
echo "gate_count_bad: $work/rtl/landing_slots.sv: $(grep -n "== $bank) ? 1'b1" "$work/rtl/landing_slots.sv" | tr -s ' ')"

log="$work/make.log"
if ${MAKE:-make} --no-print-directory gate-count GATE_RTL="$work/rtl" GATE_COUNT="$work/gate_count" > "$log" 2>&1; then
    echo "gate_count_bad: gate-count passed the copy with bank $bank's slot gate held open"
    grep -E "^GATE COUNT" "$log" | sed 's/^/    /'
    exit 1
fi
if grep -q "^GATE COUNT FAIL: no build" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "gate_count_bad: gate-count failed, but the copy did not build or the bench did not pass"
    tail -n 20 "$log" | sed 's/^/    /'
    exit 1
fi
named=$(grep -E "^GATE [^ ]*\.u_slots_gate edges .* against ([^ ]*\.)?slots_load\[$bank\]: FAIL: held open" "$log" || true)
failed=$(grep -E "^GATE [^ ]* edges .*: FAIL" "$log" | wc -l)
if [ -z "$named" ] || [ "$failed" != 1 ]; then
    echo "gate_count_bad: gate-count failed, but not on bank $bank's slot gate alone ($failed gates failed)"
    grep -E "^GATE .*FAIL|^GATE COUNT" "$log" | head -n 20 | sed 's/^/    /'
    exit 1
fi
table=$(grep -E "^GATE TABLE [^ ]*\.u_slots_gate edges .*: FAIL: opens more often than expected$" "$log" || true)
table_failed=$(grep -E "^GATE TABLE .*FAIL" "$log" | grep -cvx "GATE TABLE FAIL" || true)
if [ -z "$table" ] || [ "$table_failed" != 1 ] || \
   [ "${named%% edges *}" != "$(echo "$table" | sed 's/^GATE TABLE /GATE /; s/ edges .*//')" ]; then
    echo "gate_count_bad: the table comparison did not fail on bank $bank's slot gate alone ($table_failed failures)"
    grep -E "^GATE TABLE .*FAIL|^GATE TABLE SUMMARY" "$log" | head -n 20 | sed 's/^/    /'
    exit 1
fi
echo "gate_count_bad: refused, on the held-open gate:"
grep -E "^GATE .*FAIL|^GATE (COUNT|TABLE) (SUMMARY|FAIL|PASS)" "$log" | sed 's/^/    /'
