#!/bin/sh
# Equivalence of a netlist with the RTL: prove.sh NAME NETLIST SYNTH_DIR
# EXTRA_LIBRARIES adds Liberty files, IGNORED_CELLS names cells without a function,
# RENAMES a file of register name rules for a patched RTL, TOP the top's name (fec).
set -eu
name=$1
netlist=$2
synth=$3
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
top=${TOP:-fec}

# The checker refuses paths through links, so it runs in the real folder.
run=$(realpath -m build/eq)/$name
rm -rf "$run"
mkdir -p "$run/in"

# Reference without the scan outputs, which the layout stitches
libraries=$(sed 's/^/--lib /' "$synth/libraries.txt")
# shellcheck disable=SC2086
$gatesyn ref --top "$top" $libraries --remove-port scan_out \
  --findings "$run/in/findings.txt" -o "$run/in/ref.v" -f "$synth/sources.f"

# Candidate and hints
python3 scripts/drop_outputs.py "$netlist" "$run/in/net.v" "$top" scan_out

# Registers that a patch renamed take their patched names in the copy,
# as RENAMES (released name rules) and the synthesized netlist give them.
if [ -n "${RENAMES:-}" ]; then
  python3 scripts/rename_registers.py "$run/in/net.v" "$run/in/net.v" "$RENAMES" "$synth/$top.v"
fi
cp -r "$synth/hints" "$run/in/hints"

# Job
quoted=$( (cat "$synth/libraries.txt"; for file in ${EXTRA_LIBRARIES:-}; do echo "$file"; done) \
  | sed "s/.*/'&'/" | paste -sd, -)
sed -e "s|@LIBRARIES@|$quoted|" -e "s|@TOP@|$top|" tools/eqcheck/fec.yaml.in > "$run/job.yaml"
if [ -n "${IGNORED_CELLS:-}" ]; then
  echo "ignored_cells: [$(echo "$IGNORED_CELLS" | tr ' ' ',')]" >> "$run/job.yaml"
fi

cd "$run"
exec $eqcheck --config job.yaml
