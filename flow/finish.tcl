# Fillers, supply connections and the final database, DEF and netlist

source [file join [file dirname [info script]] settings.tcl]

read_stage eco

# Fillers
filler_placement $filler_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    incr fillers
  }
}
puts "fillers $fillers"

# Net names
# A Verilog netlist can't give a net and an instance one name, so a net
# that shares its name with an instance takes a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "net $new_name exists already"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "renamed $renamed nets"

write_stage final
write_verilog $build_dir/final.v
