source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

set ::clock_tree_built 1
read_db $out_dir/eco.odb
set_wires

# WIRE PATCH
# A net that the ECO's route leaves against a rule is routed again on its own: route_one_net.sh
# routes it on its guides against the other wires as obstructions and writes its wiring as a DEF
# fragment under the build folder, which wire_patch.tcl applies. Each net is routed on the
# database as patched so far. The flavour choice below still reads the unpatched database and its
# extraction.
source [file join [file dirname [info script]] wire_patch.tcl]
puts "finish: [repair_marked_nets $out_dir/eco_drc.rpt] nets rewired from the ECO's violations"

# SETUP BY THRESHOLD FLAVOUR
# The ECO routes every net again, and at the top that took SS setup from the repaired +13.5 ps to
# -14.1 ps on the far slices' miss addresses (R23). Cells on the failing paths take the faster
# flavour, whose cell has the same outline and pins, so no wire changes. flavour.tcl chooses them
# on the ECO's extraction in a session of its own. Each swap must be a flavour twin, and every
# net on a swapped cell must keep its wires.
exec env EXTRACT_STAGE=eco openroad -no_init -threads 8 -exit \
  [file join [file dirname [info script]] extract.tcl] > $out_dir/finish_extract.log 2>@1
exec openroad -no_init -threads 8 -exit [file join [file dirname [info script]] flavour.tcl] \
  > $out_dir/flavour.log 2>@1
set block [ord::get_db_block]
set swaps [open $out_dir/flavour_swaps.txt]
set swapped 0
foreach line [split [string trim [read $swaps]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "finish: $name is not a $master"
  }
  if {[regsub {_ASAP7_75t_S?L$} $new_master ""] ne [regsub {_ASAP7_75t_S?L$} $master ""]} {
    error "finish: $name would go from $master to $new_master, not a flavour swap"
  }
  set twin [[ord::get_db] findMaster $new_master]
  if {$twin eq "NULL"} {
    error "finish: no cell $new_master"
  }
  $inst swapMaster $twin
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "finish: [$net getName] on $name has no wires"
    }
  }
  puts "finish: $name $master to $new_master"
  incr swapped
}
close $swaps
puts "finish: $swapped cells swapped to another flavour"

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
