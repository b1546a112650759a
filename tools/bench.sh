#!/bin/sh
# Testbench runs in Verilator or in Poppy: bench.sh verilator|poppy [TEST...]
set -u
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
[ $# -gt 0 ] && shift
tests=${*:-workload partial idle burst config groups status reset framing extremes stalls fatal}
period_ns=0.941
build=build/tb
sources="-f rtl/files.f -f macros/files.f tb/cells/ICGx1_ASAP7_75t_L.sv -f tb/files.f tb/fec_gate_checks.sv"
mkdir -p $build/logs

# build
case $simulator in
  verilator)
    verilator --binary --timing -Wno-fatal -j 4 --top-module fec_tb $sources \
      --Mdir $build/verilator -o fec_tb > $build/logs/verilator-build.log 2>&1 || {
      tail -n 20 $build/logs/verilator-build.log
      exit 1
    }
    ;;
  poppy) ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac

# runs
failed=0
for test in $tests; do
  log=$build/logs/$simulator-$test.log
  start=$(date +%s.%N)
  if [ $simulator = verilator ]; then
    $build/verilator/fec_tb +test=$test +gate_checks +period_ns=$period_ns > $log 2>&1
  else
    poppy sim $sources --top fec_tb --threads 4 +test=$test +gate_checks +period_ns=$period_ns > $log 2>&1
  fi
  code=$?
  end=$(date +%s.%N)

  verdict=$(grep -v -e '^- ' -e '^FIGURE ' $log | grep . | tail -n 1)
  cycles=$(sed -n 's/^fec_tb: test .*: \([0-9]*\) cycles.*/\1/p' $log)
  figures=$(grep '^FIGURE ' $log | cut -d ' ' -f 2,3 | tr '\n' ' ')
  printf '%-10s %-11s %7s cycles %6.1f s  %s\n' $test "$verdict" "${cycles:-?}" \
    "$(echo "$end - $start" | bc)" "$figures"
  if [ "$verdict" != "BENCH PASS" ] || [ $code -ne 0 ] || grep -q 'BENCH FAIL' $log; then
    failed=$((failed + 1))
  fi
done
exit $failed
