#!/bin/sh
# Convolver testbench at several lane counts: run.sh [LANES...]
set -u
cd "$(dirname "$0")/../.."

lane_counts=${*:-12 16 18}
build=${BUILD:-build/conv}
sources="rtl/fec_clock_gate.sv rtl/fec_sram_sp256x128.sv rtl/fec_sram_sp256x64.sv
  rtl/fec_tile_store.sv rtl/fec_map_store.sv rtl/fec_conv.sv rtl/fec_conv_sequencer.sv
  rtl/fec_conv_window.sv rtl/fec_conv_lane_group.sv rtl/fec_conv_lane.sv
  rtl/fec_conv_collector.sv rtl/fec_conv_rounder.sv rtl/fec_conv_transpose.sv
  macros/fakeram_256x128.sv macros/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv
  tests/conv/conv_tb.sv"
mkdir -p $build

passed=0
failed=0
for lanes in $lane_counts; do
  log=$build/lanes$lanes.log
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module conv_tb -GLANES=$lanes \
      --Mdir $build/lanes$lanes -o conv_tb $sources > $build/lanes$lanes-build.log 2>&1; then
    tail -n 20 $build/lanes$lanes-build.log
    echo "CONV LANES=$lanes build failed"
    failed=$((failed + 1))
    continue
  fi
  $build/lanes$lanes/conv_tb > $log 2>&1
  grep -e '^CONV' -e '^conv_tb' $log
  if [ "$(grep -c '^CONV PASS' $log)" -eq 1 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "conv: $passed passed, $failed failed"
exit $failed
