#!/bin/sh
# make gate-count on two copies of the RTL, each with one of the two mutants that sign-off's mutation
# run of the per-entry gates left alive, as they fall in the shared gates. Both make a <bank>_load true
# too often, so edges still equal loads and the bench still passes, and only the table of expected
# counts can see them. Passes only when gate-count refuses each
# copy with the affected gates, and no other, named as opening more often than expected.
set -eu
work=${1:-build/gate_count_bad_mutants}
source=${GATE_RTL:-rtl}
status=0

# MUTANT NAME FILE FROM TO GATES MIN
# FROM and TO are sed patterns (basic syntax) and must change exactly one line of FILE. GATES is an
# extended regex for the paths of the gates that may fail, MIN the fewest of them that must.
mutant() {
    name=$1 file=$2 from=$3 to=$4 gates=$5 minimum=$6
    copy="$work/$name"
    log="$copy/make.log"

    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp "$source"/*.sv "$copy/rtl/"
    sed -i "s/$from/$to/" "$copy/rtl/$file"
    edits=$(diff "$source/$file" "$copy/rtl/$file" | grep -c "^>" || true)
    if [ "$edits" != 1 ]; then
        echo "gate_count_bad_mutants: $name: '$from' did not match one line of $source/$file ($edits edits)"
        status=1
        return
    fi
    echo "gate_count_bad_mutants: $name: $copy/rtl/$file: $(diff "$source/$file" "$copy/rtl/$file" | grep "^>" | tr -s ' ')"

    if ${MAKE:-make} --no-print-directory gate-count GATE_RTL="$copy/rtl" GATE_COUNT="$copy/gate_count" > "$log" 2>&1; then
        echo "gate_count_bad_mutants: $name: gate-count passed the mutant"
        grep -E "^GATE (COUNT|TABLE) (SUMMARY|PASS|FAIL)" "$log" | sed 's/^/    /'
        status=1
        return
    fi
    if grep -q "^GATE COUNT FAIL: no build" "$log" || ! grep -q "^BENCH PASS" "$log"; then
        echo "gate_count_bad_mutants: $name: gate-count failed, but the copy did not build or the bench did not pass"
        tail -n 20 "$log" | sed 's/^/    /'
        status=1
        return
    fi

    named=$(grep -cE "^GATE TABLE ($gates) edges .*: FAIL: opens more often than expected$" "$log" || true)
    failed=$(grep -E "^GATE TABLE .*FAIL" "$log" | grep -cvx "GATE TABLE FAIL" || true)
    if [ "$named" -lt "$minimum" ] || [ "$named" != "$failed" ]; then
        echo "gate_count_bad_mutants: $name: gate-count failed, but not on the affected gates alone" \
             "($named of at least $minimum named, $failed table failures)"
        grep -E "^GATE .*FAIL|^GATE (COUNT|TABLE) SUMMARY" "$log" | head -n 40 | sed 's/^/    /'
        status=1
        return
    fi
    echo "gate_count_bad_mutants: $name: refused, $named gates open more often than expected:"
    grep -E "^GATE TABLE .*FAIL|^GATE (COUNT|TABLE) (SUMMARY|PASS|FAIL)" "$log" | sed 's/^/    /'
}

# SURVIVOR 8
# Sign-off's mutation run of the per-entry gates left this one alive: mask_load true in every cycle.
# With one gate for the 32 masks, it holds that gate open.
mutant survivor_8 gather_queue.sv \
    'assign mask_load = write_slot | settle_valid;' "assign mask_load = write_slot | 1'b1;" \
    'hibc_tb\.dut\.u_core\.u_gather_queue\.u_mask_gate' 1

# SURVIVOR 103
# Likewise: an entry is prepared whenever it is the lowest free one, whether or not an op is in SC,
# so the entries' gate opens whenever any entry is free.
mutant survivor_103 scoreboard.sv \
    'sc_op & free_onehot\[e\]' "1'b1 \\& free_onehot[e]" \
    'hibc_tb\.dut\.u_core\.u_scoreboard\.u_entry_gate' 1

exit $status
