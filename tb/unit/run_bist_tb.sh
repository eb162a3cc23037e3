#!/bin/bash
# Build and run the BIST engine unit testbench
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/unit_bist
mkdir -p "$out"

echo "Building tbu_bist_tb in $out"
verilator --binary --timing -j 1 --timescale 1ns/1ps \
  --top-module tbu_bist_tb -Mdir "$out/obj" -o tbu_bist_tb \
  tb/macros/fakeram7_64x256.sv \
  tb/macros/fakeregfile_64x64.sv \
  rtl/mem/tbu_sram_64x256.sv \
  rtl/mem/tbu_regfile_64x64.sv \
  rtl/port/tbu_bist.sv \
  tb/unit/tbu_bist_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "BENCH FAIL"; exit 1; }

echo "Running tbu_bist_tb"
status=0
timeout 60 "$out/obj/tbu_bist_tb" +verilator+quiet | tee "$out/run.log" || status=$?
if [ "$status" -ne 0 ] || grep -q "BENCH FAIL" "$out/run.log" || ! grep -qx "BENCH PASS" "$out/run.log"; then
  echo "tbu_bist_tb failed, see $out/run.log"
  exit 1
fi
