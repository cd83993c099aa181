source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] slew.tcl]
set_thread_count 12
set eco_start [clock seconds]

# EXTRACTED TIMING
# The routed database is extracted in a session of its own and read here as SPEF, since extraction
# drops the router's minimum-area patches from the database that it reads.
exec env EXTRACT_STAGE=detail_route openroad -no_init -threads 8 -exit \
  [file join [file dirname [info script]] extract.tcl] > $out_dir/eco_extract.log 2>@1
# The constraints are read after the SPEF, as sign-off reads them: the port budgets count from the
# register at the mean clock arrival, chosen as the SDC is read. Read on the placement estimate, that
# register was one that the extraction clocks 10 ps earlier than the one chosen on it, so the repair
# read every port path 10 ps better than sign-off (the top's R26 ECO: -39.4 ps against -49.3 ps
# on the same routed database). The estimate stays in force for the nets that the repair makes.
set ::clock_tree_built 1
read_db $out_dir/detail_route.odb
set_wires
estimate_parasitics -placement
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/detail_route.spef
}
read_constraints
choose_cells
report_corners "routed, extracted"

# REPAIR
# The routed database is repaired against its own extraction: slew and capacitance first, then
# setup, then hold with at least 10 ps to spare, since hold inside a block read 4 to 6 ps worse in
# flat timing than alone. Cells that were already placed are locked, so that only new and resized cells
# move in legalization, and only their nets are routed again.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
# The route after the repair runs every net again, and in the slice's R19 it took 6.5 ps of setup at
# SS and 7 ps of hold at FF from the repaired figures (+5.7 to -0.8 ps, +10.0 to +3.1 ps), and left
# a hold buffer's net across the central macro block at 331 ps of slew against 320. Both levels
# therefore repair to 15 ps of setup and hold and 20% of slew. The top repaired to 0 ps of setup in
# R22 and reached +0.2 ps before a route that would have taken its share of that margin.
# The nets that the repair itself makes have no wires yet and are judged on the placement
# estimate. At the top, four of them (three select nets behind BUFx24 repeaters and a scan_en
# branch) passed at 259 to 295 ps and were routed to 324 to 438 ps (R23), so the top keeps the
# global route's 35%.
set slew_margin [expr {$level eq "anatase_bcd" ? 35 : 20}]
set setup_margin 15
set hold_margin 15
repair_design -slew_margin $slew_margin -cap_margin 10
# repair_design plans on straight wires; nets routed round a macro block get a repeater on their
# route (slew.tcl).
puts "eco: slew repeaters on detoured nets: [repeat_detoured_nets 320.0 $slew_margin]"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
  puts "eco: hold repair stopped: $message"
}
# A resized cell grows in place. Left locked, one INVx1 made INVx2 overlapped its neighbour, and the
# finish stage's placement check stopped on it (R19), so resized cells move in legalization too.
foreach inst $placed {
  if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set changed 0
set added 0
set changes [open $out_dir/eco_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts $changes "added $name $master"
    incr added
    incr changed
  } elseif {[dict get $before $name] ne $master} {
    puts $changes "resized $name [dict get $before $name] $master"
    incr changed
  }
}
close $changes
puts "eco: $changed new or resized cells, $added of them new (eco_changes.txt)"
report_corners "repaired, before the route"
if {$changed} {
  # A stop on a pin without an access point (DRT-1231) clears the nets of cells within 3 um of that
  # pin's cell, and the route runs again, three times at most. In the slice a 10 um reach after
  # such a stop took the wires of 11,590 more nets, and that reroute took 107 minutes and ended
  # with 912 violations in the east channel (run R14).
  proc clear_around {block inst_name reach} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name to clear around"
    }
    set box [$inst getBBox]
    set cleared 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
          [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    return $cleared
  }
  set microns [$block getDbUnitsPerMicron]
  # Both levels' ECOs route every signal net again from the guides. Around new cells alone, the
  # route walked the whole slice anyway (37 minutes for 32 cleared nets in R16), and it ended at
  # 912, 323 and 732 violations with 186, 1,496 and 235 changed cells (R14, R18, R19), against
  # 47 minutes and no violation for the slice's whole detailed route (R19). At the top, with the
  # wires of only the 289 nets of 202 changed cells removed, the router's first iteration still
  # walked the whole die (3,191 violations after it, 825 after the second), and it stopped twice
  # on DRT-1231 at pins of untouched registers, 40 minutes into each attempt (R22); the top's
  # whole detailed route ended with no violation in 88 minutes.
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: wires removed from every signal net ($cleared)"
  global_route -end_incremental

  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  # The route ends after 12 iterations like the main route's. With 4 it left 4 violations of its
  # own in a slice ECO that cleared 4,494 nets (run R09).
  # The router's own log of each attempt is kept, since its error names the pin only there.
  set attempt 0
  while {[catch {tee -file $out_dir/eco_route_$attempt.log \
      "detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1 -droute_end_iter 12"} message]} {
    puts "eco: the route stopped ($message)"
    set handle [open $out_dir/eco_route_$attempt.log]
    set route_log [read $handle]
    close $handle
    incr attempt
    if {$attempt > 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> pin_inst]} {
      error "eco: the route stopped and was not mended: $message"
    }
    puts "eco: wires removed from [clear_around $block $pin_inst [expr {3 * $microns}]] nets around $pin_inst"
  }
} else {
  global_route -end_incremental
}
# The finish stage extracts the result and reports its slack.
puts "eco: [expr {[clock seconds] - $eco_start}] s"
write_db $out_dir/eco.odb
