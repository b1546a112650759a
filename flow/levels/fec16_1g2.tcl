# Level fec16_1g2: the derivative at the 1.2 GHz speed grade
# The grade is the derivative fec16 with core_clk at 833 ps in functional
# mode, in the derivative's outline, pin places and spares. It takes every
# setting of fec16, and its top keeps the derivative's name, since the
# derivative's bench drives it unchanged.
source [file join [file dirname [info script]] fec16.tcl]

set top fec16
if {![info exists ::env(NETLIST)]} {
  set netlist $level_dir/synth/$top.v
}

# Constraints of functional mode at 833 ps; scan shift stays at 100 MHz.
if {![info exists ::env(SDC)]} {
  set sdc_file $project_dir/constraints/fec16_1g2_func.sdc
}
dict set mode_sdc_files func $project_dir/constraints/fec16_1g2_func.sdc

# Pins
# The derivative's egress pins are spread by the pin placer, whose result
# follows the netlist, so the grade copies every pin from the derivative's
# pin stage to keep its places.
set pin_reference $project_dir/build/fec16/layout/pins.def

# Views
# The hand-off views name the grade, so that a chip cannot take the
# derivative's views for it by mistake.
set view_name fec16_1g2
