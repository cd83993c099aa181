source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

set ::clock_tree_built 1
load_stage cts

# ROUTING LAYERS
# M1 is allowed but left out. It holds the cells' pins and is the most resistive layer (70 ohm/um).
# With it in range, leaf clock nets, which the router gives the signal layers, ran on M1 and M2, and
# hold at SS fell from -58 to -202 ps. The clock's upper nets stay on M4 and above, near the M5
# model that the tree was built with.
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
# The flow's 0.3 is kept on every layer. With it, M2 and M3 carry about half their derated tracks
# and the upper layers a fifth, with no overflow.
set_global_routing_layer_adjustment M2-$top_routing_layer 0.3

# ROUTE
set congestion_report $out_dir/congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_corners "after global route"

# REPAIR ON ROUTED ESTIMATES
# Wires measured from the routing guides run longer than the placement estimate, above all across
# the macro columns, so slew, setup and hold are repaired again before detailed routing. Only the
# nets that the legalizer touches are routed again.
# The top's long nets gained up to 21% of slew from the global route to the extraction (run R08),
# so the top keeps a wider margin.
set slew_margin [expr {$level eq "anatase_bcd" ? 35 : 20}]
repair_design -slew_margin $slew_margin -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
report_corners "after design repair"

repair_timing -setup -setup_margin 10 -repair_tns 100
# A hold repair that runs out of buffers (RSZ-0060) leaves its misses to the later stages. At the
# top, hold repair on the routing estimate ran 45 minutes without ending its first pass over 2,884
# endpoints (run R08), so the top's hold is left to the ECO stage, which repairs on the extraction.
if {$level eq "bcd_slice" && [catch {repair_timing -hold -hold_margin 15} message]} {
  puts "global_route: hold repair stopped: $message"
}
if {[file exists flow/$level/global_route_hold.tcl]} {
  source flow/$level/global_route_hold.tcl
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners "after timing repair"

# ANTENNAS
repair_antennas -iterations 5
check_placement -verbose

# REPORTS
set report $out_dir/global_route.rpt
file delete $report
foreach corner {ss ff} {
  tee -file $report -append -quiet "report_clock_skew -setup -scenes $corner -digits 1"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 50 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 50 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
tee -file $report -append -quiet {report_design_area}

write_guides $out_dir/global_route.guide
write_db $out_dir/global_route.odb
