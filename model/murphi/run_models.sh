#!/bin/bash
set -euo pipefail

build=${1:?usage: run_models.sh BUILD_DIR}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"
threads=4
limit=300

# VARIANTS
# name, model, expected result, symmetry reduction, then constant overrides separated by commas
variants=(
  "link_fixed|link_messages|pass|on|"
  "link_plan|link_messages|fail|off|LANE_HANDSHAKE: 0,ACK_AT_QUEUE: false,ECHO_RETIRES_SENT: false,DISCARD_WHILE_DOWN: false,RESET_QUIET: false"
  "link_lane_resumes|link_messages|fail|off|LANE_HANDSHAKE: 1"
  "link_unnumbered_sync|link_messages|fail|off|SYNC_NUMBERED: false"
  "link_ack_at_header|link_messages|fail|off|ACK_AT_QUEUE: false"
  "link_echo_clears_all|link_messages|fail|off|ECHO_RETIRES_SENT: false"
  "link_drain_held_only|link_messages|fail|off|DISCARD_WHILE_DOWN: false"
  "link_sync_after_reset|link_messages|fail|off|RESET_QUIET: false"
  "sc_fixed|sc_pipeline|pass|on|"
  "sc_fixed_decoder_waits|sc_pipeline|pass|on|DECODER_WAITS: true"
  "sc_fixed_four_stores|sc_pipeline|pass|on|STORES: 4,GATHERS: 1"
  "sc_fixed_three_gathers|sc_pipeline|pass|on|GATHERS: 3"
  "sc_fixed_held_mark|sc_pipeline|pass|on|ENTRIES: 4"
  "sc_fixed_held_mark_waits|sc_pipeline|pass|on|ENTRIES: 4,DECODER_WAITS: true"
  "sc_plan|sc_pipeline|fail|off|RESERVE_FOR_STORES: false,SAME_SET_REPLAY: false,STORE_ENTRY_REFILL: false,STORES_PASS_REPLAY: false"
  "sc_r1_no_forwarding|sc_pipeline|fail|off|FORWARD_TC: false"
  "sc_r2_hold_in_sc|sc_pipeline|fail|off|REPLAY_TO_TR: false"
  "sc_case1_no_write_around|sc_pipeline|fail|on|RESERVE_FOR_STORES: false,DECODER_WAITS: true,ENTRIES: 1,STORES: 4,QUEUE_DEPTH: 1"
  "sc_case3_no_replay|sc_pipeline|fail|off|SAME_SET_REPLAY: false"
  "sc_case5_no_refill|sc_pipeline|fail|on|STORE_ENTRY_REFILL: false,STORES: 4,GATHERS: 1"
  "sc_stores_behind_gathers|sc_pipeline|fail|on|STORES_PASS_REPLAY: false,DECODER_WAITS: true,STORES: 4,GATHERS: 3,QUEUE_DEPTH: 1"
  "sc_hold_no_quiet|sc_pipeline|fail|off|QUIET_MARK: false,ENTRIES: 4"
)

# BUILD
# Symmetry reduction renames tiles and blocks along a trace, so most runs that must fail go without
# it. The three that keep it reach their fault within the time limit only with it.
build_variant() {
  local name=$1 model=$2 symmetry=$3 overrides=$4
  local source=$build/$name.m
  cp "$here/$model.m" "$source"
  local setting
  IFS=, read -ra settings <<< "$overrides"
  for setting in "${settings[@]}"; do
    local constant=${setting%%:*}
    local value=${setting#*: }
    grep -q "^  $constant: " "$source"
    sed -i -E "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
  done
  local reduction=off
  if [ "$symmetry" = on ]; then
    reduction=heuristic
  fi
  rumur --quiet --threads $threads --deadlock-detection stuck --symmetry-reduction $reduction \
    --pack-state off --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
}

# The generated C of the pipeline model takes minutes to compile, so four compile at once.
running=0
for variant in "${variants[@]}"; do
  IFS='|' read -r name model expect symmetry overrides <<< "$variant"
  build_variant "$name" "$model" "$symmetry" "$overrides" &
  running=$((running + 1))
  if [ $running -ge $threads ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# RUN
failures=0
for variant in "${variants[@]}"; do
  IFS='|' read -r name model expect symmetry overrides <<< "$variant"
  start=$SECONDS
  code=0
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1 || code=$?
  seconds=$((SECONDS - start))

  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | grep -Eo '^[0-9]+' || echo "?")
  message=""
  if [ $code -eq 124 ]; then
    result=timeout
  elif grep -q 'No error found' "$build/$name.log"; then
    result=pass
  else
    result=fail
    message=$(grep -A2 'The following is the error trace' "$build/$name.log" | grep -v '^\s*$' | sed -n 2p | sed 's/^[[:space:]]*//')
  fi

  verdict=ok
  if [ "$result" != "$expect" ]; then
    verdict=WRONG
    failures=$((failures + 1))
  fi
  printf 'MODEL %-26s %-7s expected %-4s %-5s %9s states %4ss  %s\n' \
    "$name" "$result" "$expect" "$verdict" "$states" "$seconds" "$message"
done

if [ $failures -ne 0 ]; then
  echo "MODEL $failures variant(s) gave the wrong result"
  exit 1
fi
echo "MODEL all variants as expected"
