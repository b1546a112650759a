#!/bin/sh
# Dose unit bench in Verilator, on the map store and on its stand-in: run.sh [BUILD_FOLDER] [PLUSARGS...]
set -u
cd "$(dirname "$0")/../.."

build=${1:-build/dose}
[ $# -gt 0 ] && shift
units="rtl/fec_clock_gate.sv macros/fakeregfile_128x64.sv rtl/fec_rf_2p128x64.sv rtl/fec_shot_queue.sv
       rtl/fec_dose_compress.sv rtl/fec_dose_products.sv rtl/fec_dose_divider.sv rtl/fec_dose.sv"
store="macros/fakeram_256x64.sv rtl/fec_sram_sp256x64.sv rtl/fec_map_store.sv"
bench="tb/cells/ICGx1_ASAP7_75t_L.sv tests/dose/dose_map_store.sv tests/dose/dose_tb.sv"
mkdir -p $build

# lint of the units
for top in fec_shot_queue fec_dose; do
  verilator --lint-only -Wall --top-module $top tb/cells/ICGx1_ASAP7_75t_L.sv $units \
    > $build/lint-$top.log 2>&1 || {
    cat $build/lint-$top.log
    echo "DOSE FAIL (lint of $top)"
    exit 1
  }
done

# runs
failed=0
for variant in map_store stand_in; do
  stand_in=0
  [ $variant = stand_in ] && stand_in=1
  verilator --binary --timing -j 4 --top-module dose_tb -GSTAND_IN=$stand_in $units $store $bench \
    --Mdir $build/$variant -o dose_tb > $build/build-$variant.log 2>&1 || {
    tail -n 30 $build/build-$variant.log
    echo "DOSE FAIL (build of $variant)"
    exit 1
  }
  $build/$variant/dose_tb "$@" > $build/run-$variant.log 2>&1
  code=$?
  grep -v '^- ' $build/run-$variant.log
  verdict=$(grep '^DOSE \(PASS\|FAIL\)' $build/run-$variant.log | tail -n 1)
  if [ $code -ne 0 ] || [ "$verdict" != "DOSE PASS" ]; then
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "DOSE FAIL ($failed of 2 runs)"
  exit 1
fi
echo "DOSE PASS (2 runs)"
