source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] slew.tcl]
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
# A level can add options of its own to this route in flow/<level>/global_route_options.tcl.
set route_options {}
if {[file exists flow/$level/global_route_options.tcl]} {
  source flow/$level/global_route_options.tcl
}
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -verbose \
  {*}$route_options
estimate_parasitics -global_routing
report_corners "after global route"

# CLOCK NETS ON THE GLOBAL ROUTE
# The tree is built on straight M5 wires, while the router takes a clock net between macro columns
# around them where their M5 and M6 are full. In run R16 the row gate's level-2 net, about 60 um
# straight across the central macro block, ran 137 um around its south end, and its four loads
# read 420 ps of slew at SS (limit 320). No later stage repairs clock nets. Where two or more tree
# buffers or clock gates of a clock net read more than 200 ps here and stand within 30 um of each
# other, they get a BUFx12 at their centre and hang on it alone, and the router's next pass routes
# both nets. A buffer for loads far apart only lengthens their paths: in R16 one stood 50 to 75 um
# from the three loads of a net of the ungated tree, and the data gate behind one of them came
# 86 ps after the registers' mean at SS, which failed the response registers' port skew.
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set splits {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set slow {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|ICG)} $master_name]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        lappend slow $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    # Groups of slow loads within 30 um of their first member
    set reach [expr {30 * [$block getDbUnitsPerMicron]}]
    while {[llength $slow] > 1} {
      lassign [[lindex $slow 0] getAvgXY] found seed_x seed_y
      set group {}
      set rest {}
      foreach iterm $slow {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      if {[llength $group] > 1} {
        lappend splits [list $net $group $worst]
      }
      set slow $rest
    }
  }
  set count 0
  foreach split $splits {
    lassign $split net slow worst
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $slow {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name clksplit_$count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($sum_x / [llength $slow])}] [expr {int($sum_y / [llength $slow])}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $out
    }
    puts [format "clock net %s: %d loads (net worst %.1f ps of slew) moved behind %s" [$net getName] \
      [llength $slow] $worst $name]
    incr count
  }
  return $count
}

# REPAIR ON ROUTED ESTIMATES
# Wires measured from the routing guides run longer than the placement estimate, above all across
# the macro columns, so slew, setup and hold are repaired again before detailed routing. Only the
# nets that the legalizer touches are routed again.
# The top's long nets gained up to 21% of slew from the global route to the extraction (run R08),
# so the top keeps a wider margin.
set slew_margin [expr {$level eq "anatase_bcd" ? 35 : 20}]
# At the top the repair runs on the placement estimate, inside the incremental route, after the
# clock splits have read the global route's slews. On the global route's estimate the repair
# routes each new net as it goes, and at the top the router stopped on a new repeater's net with
# GRT-0183 (heap underflow in its 3D maze) in two placements (R25, R26). The legalizer now moves
# the new cells before any of their nets is routed.
if {$level eq "anatase_bcd"} {
  global_route -start_incremental
  set splits [split_slow_clock_nets 200.0]
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin 20
} else {
  repair_design -slew_margin $slew_margin -cap_margin 20
  global_route -start_incremental
  set splits [split_slow_clock_nets 200.0]
}
puts "clock nets split on the global route: $splits"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
report_corners "after design repair"

# The top sets its clock feeds on the global route before the setup repair reads them.
if {[file exists flow/$level/global_route_clock.tcl]} {
  source flow/$level/global_route_clock.tcl
}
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

# Nets of the hold and setup repairs that the router takes round a macro block get a repeater on
# their route (slew.tcl).
global_route -start_incremental
set repeaters [repeat_detoured_nets 320.0 $slew_margin]
puts "slew repeaters on detoured nets: $repeaters"
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repeaters.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners "after slew repeaters"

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
