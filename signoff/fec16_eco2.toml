# The derivative fec16 after ECO 2, its first metal-only change: the layout
# revision code from spare tie cells

# The grid is the derivative's, so are its feed points.
include = ["signoff/fec16_eco2.limits.toml", "signoff/fec16.sources.toml"]
design = "eco/eco2/design.json"

[files]
synth = "build/fec16_eco2/synth/fec16.v"
def = "build/fec16_eco2/layout/final.def"
gds = "build/fec16_eco2/layout/final.gds"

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
# mutants. Both files are the patched copies: the bench at 16 lanes with the
# revision check, and the checks with ECO 1's stage gate checks.
[[extra_bench]]
top = "fec_tb"
files = ["build/fec16_eco2/src/tb/fec_tb.sv", "build/fec16_eco2/src/tb/fec_gate_checks.sv"]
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

# ECO 2 starts from the derivative's routed database
[frozen]
start = "build/fec16/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1"]
# the new net from the spare TIEHI and the four tie nets that it replaced
except = ["eco2_revision_0", "net4151", "net4153", "net4162", "net4167"]
reason = """A metal-only change: bit 56 of the four status FIFO entries leaves its \
own tie-low cell for a spare tie-high cell, and only metal and vias change. Every cell, \
fill included, keeps its master, place and orientation. Signal wires start on M2, so \
M1 changes only where a V1 via meets a pin: one new via at each pin of the new net, \
and the vias of the four removed tie nets at their pins."""
