#!/usr/bin/env bash
# Runs the landing checks in parallel groups and prints one line a check, then the totals.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-4}
LOGS=$BUILD/check
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result

# STEP RUNNER
run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" > "$LOGS/$name.result"
  else
    echo "FAIL $name $((SECONDS - start)) s (log: $LOGS/$name.log)" > "$LOGS/$name.result"
    return 1
  fi
}

expect_failure() {
  ! "$@"
}

# FUNCTION AT EVERY LEVEL
function_checks() {
  local level=$1
  rm -rf "$BUILD/signoff/$level-ci"
  run "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    -j 3 --out "$BUILD/signoff/$level-ci"
}

# TILE THROUGH PLACEMENT
tile_flow() {
  run place-tile make place-tile THREADS="$THREADS" || return 1
  run constraints-tile make check-constraints-tile THREADS="$THREADS"
  run constraints-tile-fails expect_failure env SDC_DIR=tests/cases/bad_constraints BUILD="$BUILD" flow/check_constraints.sh tile
  run floorplan-tile env LEVEL=tile openroad -python -exit scripts/check_floorplan.py "$BUILD/tile/4_place.odb"
  run floorplan-tile-fails make check-floorplan-fails
  run outline-fails expect_failure openroad -python -exit scripts/signoff_outline.py "$BUILD/tile/4_place.odb" --limit 1000
  run scan-shift-tile make scan-shift LEVEL=tile
  rm -rf "$BUILD/signoff/tile-early"
  run early-tile signoff run signoff/tile.toml --early "$BUILD/tile/4_place.odb" -j 2 --out "$BUILD/signoff/tile-early"
}

# OTHER LEVELS FROM THEIR NETLISTS
early_from_netlist() {
  local level=$1
  run "synth-$level" make "synth-$level" || return 1
  rm -rf "$BUILD/signoff/$level-early"
  run "early-$level" signoff run "signoff/$level.toml" --early "$BUILD/$level/1_synth.v" -j 2 \
    --out "$BUILD/signoff/$level-early"
}

# BOTH REVISIONS ON THE BENCH
revision_checks() {
  run bench-base make bench-base THREADS=2
  run bench-fade make bench-fade THREADS=2
  run bench-fade-pair make bench-fade-pair THREADS=2
}

run lock signoff lock
run macro-libs make macro-libs
run macro-libs-fails bash tests/macro_liberty_fails.sh

function_checks tile &
function_checks searcher &
function_checks top &
tile_flow &
early_from_netlist searcher &
early_from_netlist top &
revision_checks &
wait

run four-state make four-state
run top-checks make top-checks
run rows-48 make rows-48
run rows-96 make rows-96

# SUMMARY
passed=0
failed=0
for result in "$LOGS"/*.result; do
  cat "$result"
  case $(cut -d' ' -f1 "$result") in
    PASS) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
