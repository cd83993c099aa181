source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

set ::clock_tree_built 1
read_db $out_dir/eco.odb
set_wires

# FILL
# Each threshold flavour fills next to its own cells, so both flavours' fillers are offered.
set fillers {}
foreach flavor {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# HAND-OFF
# The database and DEF are written before extraction, which drops the router's minimum-area
# patches from the wires (sign-off then found 17,045 minimum-area misses).
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v

# EXTRACTED TIMING
# The SPEF is read back for each corner: reported straight from the extraction, the fast corner
# carried no wire parasitics (a slice read -33.7 ps of hold at FF that its SPEF puts at +7.4).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/final.spef
}
read_sdc constraints/$level.func.sdc
choose_cells
report_corners "after detailed route, extracted"

set report $out_dir/final.rpt
file delete $report
foreach corner {ss ff} {
  tee -file $report -append -quiet "report_clock_latency -scenes $corner -digits 1"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 50 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 50 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
tee -file $report -append -quiet {report_design_area}

write_sdc -no_timestamp $out_dir/final.sdc
