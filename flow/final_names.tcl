# ============================================================================
# final_names.tcl
# Net names kept apart from instance names
# ============================================================================

# Verilog readers reject a net that has the name of an instance in the same
# module, and the final netlist would then stop every gate-level check. Such
# nets get a suffix before the database, DEF and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  if {![$net rename $new_name]} {
    error "final_names: net $name cannot be renamed $new_name"
  }
  incr renamed
}
puts "final_names: $renamed nets renamed"

