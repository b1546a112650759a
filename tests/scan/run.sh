#!/bin/sh
# Scan shift test of a placed netlist: run.sh [NETLIST], or run.sh bad for the altered copies
set -u
cd "$(dirname "$0")/../.."

build=${BUILD:-build/verif/scan}
netlist=${1:-build/layout/place_detail.v}

if [ "$netlist" != "bad" ]; then
  make --no-print-directory -f tools/sim.mk scan-test GATE_NETLIST="$netlist" SCAN_DIR="$build"
  exit $?
fi

# The altered copies start from one whose clock gates all take scan_en, so that
# only the chain fault tells them from the reference.
source=${SOURCE:-build/layout/place_detail.v}
copies=$build/bad
mkdir -p $copies
python3 tests/scan/variants.py "$source" $copies/reference.v gate-test-enable || exit 1
python3 tests/scan/variants.py $copies/reference.v $copies/swap.v swap-links || exit 1
python3 tests/scan/variants.py $copies/reference.v $copies/break.v break-link || exit 1

failed=0
if make --no-print-directory -f tools/sim.mk scan-test GATE_NETLIST=$copies/reference.v SCAN_DIR=$copies/reference; then
  echo "scan: reference copy passed"
else
  echo "scan: reference copy failed"
  failed=$((failed + 1))
fi
for copy in swap break; do
  if make --no-print-directory -f tools/sim.mk scan-test GATE_NETLIST=$copies/$copy.v SCAN_DIR=$copies/$copy \
      SCAN_EXPECT=$copies/reference/chains.hex; then
    echo "scan: $copy copy passed, which it must not"
    failed=$((failed + 1))
  else
    echo "scan: $copy copy failed as it must"
  fi
  if python3 tests/scan/chains.py $copies/$copy.v $copies/$copy/traced.hex > $copies/$copy/traced.txt; then
    echo "scan: the chain trace of the $copy copy found no fault, which it must"
    failed=$((failed + 1))
  else
    grep '^problem' $copies/$copy/traced.txt
  fi
done
echo "scan bad inputs: $((5 - failed)) passed, $failed failed"
exit $failed
