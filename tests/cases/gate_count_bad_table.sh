#!/bin/sh
# The table comparison of make gate-count on spoiled tables and counts. The counts are the committed
# table's own rows, so no simulation is needed. Passes only when the unspoiled pair passes and every
# spoiled one fails with its fault named.
set -eu
work=${1:-build/gate_count_bad_table}
table=${GATE_EXPECTED:-tests/cases/gate_count_expected.tsv}
compare="python3 scripts/gate_count_table.py compare"
status=0

rm -rf "$work"
mkdir -p "$work"
grep -v "^#" "$table" > "$work/counts.tsv"
first=$(head -n 3 "$table" | tail -n 1 | cut -f 1)
second=$(head -n 4 "$table" | tail -n 1 | cut -f 1)

# REFUSED NAME MESSAGE TABLE COUNTS
refused() {
    name=$1 message=$2
    if $compare "$3" "$4" > "$work/$name.log" 2>&1; then
        echo "gate_count_bad_table: $name: the comparison passed"
        status=1
    elif ! grep -qF -- "$message" "$work/$name.log"; then
        echo "gate_count_bad_table: $name: failed, but without '$message'"
        sed 's/^/    /' "$work/$name.log"
        status=1
    else
        echo "gate_count_bad_table: $name: refused: $(grep -F -- "$message" "$work/$name.log" | head -n 1)"
    fi
}

if ! $compare "$table" "$work/counts.tsv" > "$work/clean.log" 2>&1; then
    echo "gate_count_bad_table: the table fails against its own rows"
    sed 's/^/    /' "$work/clean.log"
    exit 1
fi

# SPOILED TABLES
refused missing_table "cannot read $work/none.tsv" "$work/none.tsv" "$work/counts.tsv"

tail -n +2 "$table" > "$work/no_header.tsv"
refused no_header "line 1: not the header" "$work/no_header.tsv" "$work/counts.tsv"

head -n 2 "$table" > "$work/no_rows.tsv"
refused no_rows "no_rows.tsv: no gates" "$work/no_rows.tsv" "$work/counts.tsv"

sed "3s/\t\([0-9]*\)\t/\t\1x\t/" "$table" > "$work/bad_row.tsv"
refused bad_row "bad_row.tsv line 3: not an instance path and two counts" "$work/bad_row.tsv" "$work/counts.tsv"

sed "3s/^\([^\t]*\)\t/\1_gone\t/" "$table" > "$work/renamed.tsv"
refused renamed_unknown "${first}_gone: FAIL: in the table, but no such gate" "$work/renamed.tsv" "$work/counts.tsv"
refused renamed_missing "$first: FAIL: not in the table" "$work/renamed.tsv" "$work/counts.tsv"

{ cat "$table"; sed -n 3p "$table"; } > "$work/twice.tsv"
refused twice "$first is listed twice" "$work/twice.tsv" "$work/counts.tsv"

# SPOILED COUNTS
refused missing_counts "cannot read $work/none_counts.tsv" "$table" "$work/none_counts.tsv"

awk -F '\t' -v OFS='\t' 'NR == 1 { $2++; $3++ } NR == 2 { $2--; $3-- } { print }' "$work/counts.tsv" \
    > "$work/moved.tsv"
edges=$(sed -n 1p "$work/counts.tsv" | cut -f 2)
loads=$(sed -n 1p "$work/counts.tsv" | cut -f 3)
refused more_often \
    "$first edges $((edges + 1)) (table $edges) loads $((loads + 1)) (table $loads): FAIL: opens more often than expected" \
    "$table" "$work/moved.tsv"
edges=$(sed -n 2p "$work/counts.tsv" | cut -f 2)
loads=$(sed -n 2p "$work/counts.tsv" | cut -f 3)
refused less_often \
    "$second edges $((edges - 1)) (table $edges) loads $((loads - 1)) (table $loads): FAIL: opens less often than expected" \
    "$table" "$work/moved.tsv"

awk -F '\t' -v OFS='\t' 'NR == 1 { $3++ } { print }' "$work/counts.tsv" > "$work/loads.tsv"
refused loads "FAIL: its loads differ from the table" "$table" "$work/loads.tsv"

exit $status
