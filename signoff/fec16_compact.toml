# The compact derivative fec16_compact: the derivative's netlist laid out in an outline
# 15% smaller, with the derivative's modes, macros, scan and spares

include = ["signoff/fec16_compact.limits.toml", "signoff/fec16_compact.sources.toml"]
design = "fec16/design.json"

[files]
synth = "build/fec16/synth/fec16.v"
def = "build/fec16_compact/layout/final.def"
gds = "build/fec16_compact/layout/final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_shift.sdc"]

# macros with the project's own behavioural models

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[power]
workload = "test=workload"

# The clock gate checks bind into the design, which the main bench must not
# do, so they run in this second bench of the same top, for coverage and
# mutants. Both files are the patched copies: the bench at 16 lanes and the
# checks with ECO 1's stage gate checks.
[[extra_bench]]
top = "fec_tb"
files = ["build/fec16/src/tb/fec_tb.sv", "build/fec16/src/tb/fec_gate_checks.sv"]
plusargs = [
  "+test=workload +gate_checks",
  "+test=partial +gate_checks",
  "+test=idle +gate_checks",
  "+test=burst +gate_checks",
  "+test=config +gate_checks",
  "+test=groups +gate_checks",
  "+test=status +gate_checks",
  "+test=reset +gate_checks",
  "+test=framing +gate_checks",
  "+test=extremes +gate_checks",
  "+test=stalls +gate_checks",
  "+test=fatal +gate_checks"
]
