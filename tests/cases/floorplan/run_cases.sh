#!/usr/bin/env bash
# Runs the floorplan check on each bad case here. A case passes when the check exits non-zero and the
# checks that fail are exactly those in its .expected file. CHECK_TOOL is the OpenROAD-compatible
# command that runs the check, and TECH_LEF and CELL_LEFS come from the platform settings.
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/floorplan
: "${CHECK_TOOL:?set CHECK_TOOL to the command that runs flow/check_floorplan.tcl}"
: "${TECH_LEF:?}" "${CELL_LEFS:?}"
lefs=$(dirname "$TECH_LEF")
passed=0
failed=0

for expected in $here/*.expected; do
  case=$(basename "$expected" .expected)
  case $case in
    bad_tile|bad_spares_tile) level=rls_tile; macros="" ;;
    bad_top|bad_windows|bad_spares_top) level=rls_top; macros="$lefs/fakeregfile_128x64.lef $lefs/fakeram_256x64.lef $here/rls_tile_stub.lef" ;;
    *) echo "FAIL $case: no level known"; failed=$((failed + 1)); continue ;;
  esac
  # the top's settings read its layers from the environment, which make sets for one level only
  layers=$(sed -n 's/^export \([A-Z_]*_LAYER\) *:*= *\(.*\)$/\1=\2/p' flow/$level/config.mk)
  log=$(mktemp)
  env $layers FLOW_LEVEL=$level FLOW_INPUT=$here/$case.def MACRO_LEFS="$macros" $CHECK_TOOL -exit flow/check_floorplan.tcl > "$log" 2>&1
  status=$?
  seen=$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$log" | sort | tr '\n' ' ')
  want=$(grep -v '^#' "$expected" | sort | tr '\n' ' ')
  if [ $status -ne 0 ] && [ "$seen" = "$want" ] && grep -q '^floorplan: [0-9]* passed, [0-9]* failed$' "$log"; then
    echo "PASS $case: the check failed on $seen"
    passed=$((passed + 1))
  else
    echo "FAIL $case: exit $status, failed checks '$seen', expected '$want'"
    tail -20 "$log"
    failed=$((failed + 1))
  fi
  rm -f "$log"
done
echo "floorplan cases: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
