#!/bin/bash
# Formal proofs of mutants that no input can show
set -uo pipefail

cd "$(dirname "$0")/../.."
out=build/formal
mkdir -p "$out/mutants"
failures=0

# Run one sby task and compare its verdict with the expected one
# An unknown result, a time-out or an error counts as a failure whichever
# verdict was expected.
run_task() {
  local sby_file=$1 task=$2 expected=$3
  local name
  name=$(basename "$sby_file" .sby)_$task
  local status=0

  echo "formal: running $name, expecting $expected"
  rm -rf "$out/$name"
  sby -f -d "$out/$name" "$sby_file" "$task" > "$out/$name.log" 2>&1 || status=$?
  local verdict
  case $status in
    0) verdict=PASS ;;
    2) verdict=FAIL ;;
    4) verdict=UNKNOWN ;;
    8) verdict=TIMEOUT ;;
    *) verdict="ERROR (sby exit $status)" ;;
  esac
  grep -E "summary: (engine|successful|counterexample|  failed)" "$out/$name.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /'
  if [ "$verdict" == "$expected" ]; then
    echo "formal: $name $verdict as expected"
  else
    echo "formal: $name $verdict, expected $expected, see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# Write mutant 26 of khamsin_tbu beside the build
# The idle state's case item never matches in the logic of bist_done alone, so
# a done pulse of the engine in the idle state would also pulse bist_done.
mutant=$out/mutants/tbu_port_bist_control_mutant.sv
echo "formal: writing $mutant"
sed -e 's/^module tbu_port_bist_control (/module tbu_port_bist_control_mutant (/' \
    -e "/^        STATE_IDLE: begin\$/a\\          if (engine_done) begin\\n            bist_done <= 1'b1;\\n          end" \
    rtl/port/tbu_port_bist_control.sv > "$mutant"
if ! grep -q "module tbu_port_bist_control_mutant" "$mutant" || [ "$(grep -c "bist_done <= 1'b1" "$mutant")" -ne 2 ]; then
  echo "formal: the mutation did not apply to rtl/port/tbu_port_bist_control.sv"
  exit 1
fi

# Prove it equivalent, then find it once the engine's done pulse is cut free
run_task tb/formal/bist_done.sby proof PASS
run_task tb/formal/bist_done.sby free_done FAIL

if [ "$failures" -ne 0 ]; then
  echo "FORMAL FAIL: $failures of the runs above did not give the expected verdict"
  exit 1
fi
echo "FORMAL PASS"
