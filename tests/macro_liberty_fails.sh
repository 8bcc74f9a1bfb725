#!/usr/bin/env bash
set -u
build=${BUILD:-build}
work=$build/macro-liberty-fails
kit=${FLOW_HOME:-/nonexistent}/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
rm -rf "$work"
mkdir -p "$work"
[ -f "$kit" ] || { echo "missing $kit"; exit 1; }

# BAD COPIES
head -n 300 "$kit" > "$work/unclosed.lib"
python3 scripts/macro_liberty.py "$kit" "$work/nopower.lib" > /dev/null || { echo "the kit's file did not pass"; exit 1; }
sed 's/^}/}\n}/' "$kit" > "$work/extra_brace.lib"
{ sed '$ d' "$kit"; printf '    cell (spare) {\n        area : 1;\n    }\n}\n'; } > "$work/two_cells.lib"

failed=0
for bad in unclosed nopower extra_brace two_cells missing; do
  if python3 scripts/macro_liberty.py "$work/$bad.lib" "$work/out_$bad.lib" > "$work/$bad.log" 2>&1; then
    echo "$bad: passed, but must fail"
    failed=1
  elif [ -e "$work/out_$bad.lib" ]; then
    echo "$bad: failed, but wrote $work/out_$bad.lib"
    failed=1
  else
    echo "$bad: $(tail -n 1 "$work/$bad.log")"
  fi
done
[ $failed -eq 0 ] && echo "MACRO LIBERTY FAILS AS IT MUST"
exit $failed
