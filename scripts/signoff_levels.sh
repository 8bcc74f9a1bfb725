#!/bin/bash
set -u

build=${BUILD:-build}
eco=$build/eco
threads=${THREADS:-4}
logs=$build/signoff-logs
rm -rf "$logs"
mkdir -p "$logs"

# RUN
# level name, output folder, then the configuration and its options
level() {
  local name=$1 out=$2
  shift 2
  rm -rf "$out"
  signoff run "$@" -j "$threads" --out "$out" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$name: $(tail -n 1 "$logs/$name.log")"
  echo "$name $status" >> "$logs/status"
}

# PARTITIONS
level tile "$build/signoff/tile" signoff/tile.toml &
level searcher "$build/signoff/searcher" signoff/searcher.toml &
level tile-eco "$eco/signoff/tile" signoff/tile-eco.toml -D build="$build" &
wait

# TOPS
# A top's run reads its partitions' reports, so the tops start once every partition has ended.
level top "$build/signoff/top" signoff/top.toml &
level top-eco "$eco/signoff/top" signoff/top-eco.toml -D build="$build" &
wait

failed=$(awk '$2 != 0 {printf " %s", $1}' "$logs/status")
runs=$(wc -l < "$logs/status")
if [ "$runs" -ne 5 ] || [ -n "$failed" ]; then
  echo "SIGNOFF LEVELS FAIL:$failed ($runs of 5 runs ended)"
  exit 1
fi
echo "SIGNOFF LEVELS PASS"
