#!/bin/bash
set -uo pipefail

gates=0
netlist=
if [ "${1:-}" = --netlist ]; then
  gates=1
  netlist=${2:-}
  shift 2
fi
revision=${1:-}
expectations=${2:-}
outcome=${3:-}
shift 3
build=${BUILD:-build}
threads=${THREADS:-2}
limit=${RUN_LIMIT:-300}
eco_source=${ECO_SOURCE:-$build/eco-src}
fade_cases=tests/cases/fade_to_zero
bench=bench
[ $gates -eq 1 ] && bench=gates
work=$build/$bench-$revision
logs=$build/$bench-$revision-$expectations
gate_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
liberty=${FLOW_HOME:-}/platforms/asap7/lib/NLDM

fail() {
  echo "$bench $revision on $expectations: $*"
  echo "REVISION BENCH FAIL"
  exit 1
}

case "$revision $expectations $outcome" in
  "base base pass" | "fade fade pass" | "base fade fail" | "fade base fail") ;;
  *) fail "needs a revision and expectations (base or fade) and pass, or fail for a mixed pair" ;;
esac
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# RTL OF THE REVISION
# The fade-to-zero RTL is the frozen RTL with eco/fade_to_zero.patch applied (make eco-source).
# Under a tile netlist the rest of the design is the patched RTL for either revision.
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/top.json"))["files"]))')
[ -n "$sources" ] || fail "no RTL files in designs/top.json"
if [ "$revision" = fade ] || [ $gates -eq 1 ]; then
  [ -f "$eco_source/.applied" ] || fail "no patched RTL in $eco_source, run make eco-source"
  sources=$(echo " $sources" | sed "s| rtl/| $eco_source/rtl/|g")
fi

# TILE NETLIST
if [ $gates -eq 1 ]; then
  [ -n "$netlist" ] && [ -f "$netlist" ] || fail "no tile netlist ${netlist:-given}"
  grep -q "^module obw_tile\b" "$netlist" || fail "no module obw_tile in $netlist"
  [ -d "$liberty" ] || fail "no Liberty of the kit at $liberty"
  tile_rtl=$(echo "$sources" | tr ' ' '\n' | grep "/obw_tile\.sv$")
  clock_gate=$(echo "$sources" | tr ' ' '\n' | grep "/obw_clock_gate\.sv$")
  [ -n "$tile_rtl" ] && [ -n "$clock_gate" ] || fail "no obw_tile.sv or obw_clock_gate.sv among the RTL files"
  sources=$(echo " $sources " | sed "s| $tile_rtl | |")
  echo "$bench $revision on $expectations: every obw_tile as $netlist"
else
  [ -f "$gate_model" ] || fail "no clock gate model at $gate_model"
fi
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
rm -rf "$work" "$logs"
mkdir -p "$work" "$logs"
if [ $gates -eq 0 ]; then
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps --no-sched-zero-delay -Wno-fatal -Wno-SPECIFYIGN \
    --top-module obw_tb --Mdir "$work/obj" -o sim $sources tb/macros/*.sv "$gate_model" tb/obw_tb.sv \
    > "$work/build.log" 2>&1 || fail "verilator failed, see $work/build.log"
else
  # The RTL's clock gates take the netlist's cell models, since the kit's model of them would
  # define the netlist's flops a second time.
  python3 scripts/signoff_cell_models.py "$work/cells.v" "$netlist" "$clock_gate" > "$work/cells.log" 2>&1 \
    || fail "no cell models, see $work/cells.log"
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps --no-sched-zero-delay \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
    --top-module obw_tb --Mdir "$work/obj" -o sim $sources tb/macros/*.sv "$work/cells.v" "$netlist" \
    tests/macro_words.sv tb/obw_tb.sv > "$work/build.log" 2>&1 || fail "verilator failed, see $work/build.log"
fi

# RUNS
# Every run of the sign-off bench and the three decay runs, unless names are given. The revision
# keeps the base's stimulus and has expected outputs of its own only where they differ, so
# decay_zero checks the revision against the base's outputs.
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  mapfile -t names < <(python3 -c 'import json; print("\n".join(json.load(open("designs/top.json"))["bench"]["plusargs"]))' \
    | sed -E 's/.*\+test=([^ ]*).*/\1/')
  names+=(decay decay_zero fade_out)
fi

# The RTL starts from zeros, a netlist from three random states and from all ones.
starts=("")
[ $gates -eq 1 ] && starts=(1 2 3 ones)

runs=0
failed=0
differ=0
for name in "${names[@]}"; do
  [ -f "tests/cases/$name/stimulus.hex" ] || fail "no case tests/cases/$name"
  run=("+test=$name")
  if [ "$expectations" = fade ] && [ -d "$fade_cases/$name" ]; then
    run+=("+expected=$fade_cases")
    differ=$((differ + 1))
  fi
  for start in "${starts[@]}"; do
    case "$start" in
      "") label=$name; log=$logs/$name.log; start_args=() ;;
      ones) label="$name from all ones"; log=$logs/$name-ones.log; start_args=(+verilator+rand+reset+1) ;;
      *) label="$name from seed $start"; log=$logs/$name-seed$start.log
         start_args=(+verilator+rand+reset+2 "+verilator+seed+$start") ;;
    esac
    runs=$((runs + 1))
    timeout "$limit" "$work/obj/sim" "${run[@]}" "${start_args[@]}" +verilator+quiet > "$log" 2>&1
    status=$?
    last=$(grep -v "^- " "$log" | tail -n 1)
    first=$(grep -m 1 "^MISMATCH" "$log")
    grep "^FIGURE" "$log"
    if [ $status -eq 124 ]; then
      echo "$label: FAIL, timed out after $limit s, see $log"
      failed=$((failed + 1))
    elif [ "$outcome" = pass ]; then
      if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        echo "$label: pass"
      else
        echo "$label: FAIL, see $log"
        failed=$((failed + 1))
      fi
    else
      # A mixed pair must fail on the readout data, not on a case that could not be read.
      if [ "$last" = "BENCH FAIL" ] && grep -q "^MISMATCH .* port rdo_tdata " "$log"; then
        echo "$label: fails on rdo_tdata as it must, first $first"
      else
        echo "$label: did not fail on rdo_tdata, see $log"
        failed=$((failed + 1))
      fi
    fi
  done
done

if [ "$expectations" = fade ] && [ $differ -eq 0 ]; then
  fail "no run used expected outputs from $fade_cases"
fi
[ $failed -eq 0 ] || fail "$failed of $runs runs"
echo "REVISION BENCH PASS"
