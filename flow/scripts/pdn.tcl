source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

read_db $out_dir/floorplan.odb

source $flow_dir/$level/pdn_grid.tcl
pdngen

set pins_script $flow_dir/$level/pdn_pins.tcl
if {[file exists $pins_script]} {
  source $pins_script
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/pdn.odb
