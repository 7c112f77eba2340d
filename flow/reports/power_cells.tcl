# Cell roles of a routed level for the power groups

set database $::env(POWER_DB)
set clock_ports $::env(POWER_CLOCKS)
set output $::env(POWER_CELLS)

# Read the kit's slow views in the partition's flavours, and the SRAMs'
source flow/scripts/procs.tcl
source flow/det_part/level.tcl
read_libraries slow
read_db $database

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Mark the drivers of every clock net below each clock port, the port aside
foreach port $clock_ports {
  set entries [clock_network $port]
  foreach entry [lrange $entries 1 end] {
    lassign $entry net driver loads
    set clock_driver([plain [get_cells -of_objects $driver]]) $port
  }
  puts "power-cells: $port has [llength $entries] clock nets"
}
puts "power-cells: [array size clock_driver] clock drivers"

# Mark the registers
foreach cell [all_registers -cells] {
  set register([plain $cell]) 1
}
puts "power-cells: [array size register] registers"

# Write one line an instance
set file [open $output w]
puts $file "instance\tmaster\ttype\tregister\tclock"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  set clock [expr {[info exists clock_driver($name)] ? $clock_driver($name) : "-"}]
  puts $file [join [list $name [$master getName] [$master getType] [info exists register($name)] $clock] \t]
  incr count
}
close $file
puts "power-cells: $count instances written to $output"
