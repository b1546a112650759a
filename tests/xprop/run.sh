#!/bin/sh
# Four-state reset test of a placed netlist: run.sh [NETLIST], or run.sh bad for a copy with its reset cut
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/verif/xprop}
netlist=${1:-build/layout/place_detail.v}

if [ "$netlist" != "bad" ]; then
  make --no-print-directory -f tools/sim.mk xprop-test GATE_NETLIST="$netlist" XPROP_DIR="$build"
  exit $?
fi

# A copy whose reset fan-out register never asserts must leave in_ready or
# out_valid unknown.
source=${SOURCE:-build/layout/place_detail.v}
mkdir -p $build/bad
python3 tests/scan/variants.py "$source" $build/bad/cut.v cut-reset || exit 1
if make --no-print-directory -f tools/sim.mk xprop-test GATE_NETLIST=$build/bad/cut.v XPROP_DIR=$build/bad; then
  echo "xprop: the copy with its reset cut passed, which it must not"
  exit 1
fi
counts=$(sed -n 's/^xprop_tb: unknown in \([0-9]*\) cycles on in_ready, \([0-9]*\) on out_valid.*/\1 \2/p' $build/bad/sim.log)
set -- $counts
if [ $# -eq 2 ] && [ $(($1 + $2)) -gt 0 ]; then
  echo "xprop: the copy with its reset cut failed as it must, unknown in_ready in $1 cycles, out_valid in $2"
  exit 0
fi
echo "xprop: the copy with its reset cut failed, but not on in_ready or out_valid"
exit 1
