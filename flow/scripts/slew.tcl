# SLOW NETS AROUND MACROS
# repair_design finds slew misses on the parasitics that are loaded, but plans its buffers on a
# straight Steiner tree. A net that the router takes around a macro block is then read as short
# enough and left alone. In run R19 a hold buffer (BUFx2) on the west edge of the slice's central
# macro block drove a repeater on its east edge. Its route ran south round the block, about 145 um
# mostly on M2 to M4, with 33 fF of wire: 385 ps of slew at SS on the global route and 345 ps on the
# routed extraction, against 320 ps, and both repair_design passes after it (global route and ECO,
# with 20% margin) left it as it was. A driver twice as strong read 325 ps on the global route,
# since the wire's own resistance sets that slew.
#
# repeat_detoured_nets reads the slew at every load pin on the parasitics that are loaded. Where it
# is above the limit less the margin, it follows the net's routing guides from the driver to the
# slowest load, as a chain of touching guide boxes, and places a BUFx4 at half the length of that
# chain, on the route itself. The loads nearer to that point than to the driver hang on the new
# buffer. It returns the number of buffers added; the caller legalizes them and routes their nets.
proc box_distance {box x y} {
  lassign $box low_x low_y high_x high_y
  return [expr {max(0, $low_x - $x, $x - $high_x) + max(0, $low_y - $y, $y - $high_y)}]
}

proc guide_midpoint {net from_x from_y to_x to_y} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  set count [llength $boxes]
  if {!$count} {
    return {}
  }
  # The boxes that hold or lie nearest to each end.
  set start 0
  set goal 0
  for {set i 0} {$i < $count} {incr i} {
    set box [lindex $boxes $i]
    if {[box_distance $box $from_x $from_y] < [box_distance [lindex $boxes $start] $from_x $from_y]} {
      set start $i
    }
    if {[box_distance $box $to_x $to_y] < [box_distance [lindex $boxes $goal] $to_x $to_y]} {
      set goal $i
    }
  }
  # Breadth-first through boxes that touch or overlap.
  set previous [dict create $start -1]
  set queue [list $start]
  while {[llength $queue] && ![dict exists $previous $goal]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [lindex $boxes $current] low_x low_y high_x high_y
    for {set i 0} {$i < $count} {incr i} {
      if {[dict exists $previous $i]} {
        continue
      }
      lassign [lindex $boxes $i] other_low_x other_low_y other_high_x other_high_y
      if {$other_low_x <= $high_x && $low_x <= $other_high_x && $other_low_y <= $high_y && $low_y <= $other_high_y} {
        dict set previous $i $current
        lappend queue $i
      }
    }
  }
  if {![dict exists $previous $goal]} {
    return {}
  }
  set chain {}
  for {set i $goal} {$i >= 0} {set i [dict get $previous $i]} {
    set chain [linsert $chain 0 $i]
  }
  set points [list [list $from_x $from_y]]
  foreach i [lrange $chain 1 end-1] {
    lassign [lindex $boxes $i] low_x low_y high_x high_y
    lappend points [list [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
  }
  lappend points [list $to_x $to_y]
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set half [expr {$length / 2.0}]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$step >= $half && $step > 0} {
      set share [expr {$half / $step}]
      return [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}] $length]
    }
    set half [expr {$half - $step}]
  }
  lassign [lindex $points end] x1 y1
  return [list $x1 $y1 $length]
}

proc repeat_detoured_nets {limit_ps margin_percent} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set threshold [expr {$limit_ps * (100.0 - $margin_percent) / 100.0}]
  set slow {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set worst_iterm ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set worst_iterm $iterm
      }
    }
    if {$worst > $threshold} {
      lappend slow [list $net $driver $worst_iterm $worst]
    }
  }
  set added 0
  foreach item $slow {
    lassign $item net driver far worst
    lassign [$driver getAvgXY] found from_x from_y
    lassign [$far getAvgXY] found to_x to_y
    set far_name [[$far getInst] getName]/[[$far getMTerm] getName]
    set point [guide_midpoint $net $from_x $from_y $to_x $to_y]
    if {![llength $point]} {
      puts [format "slew: %s at %.1f ps on %s, no guide path, left" $far_name $worst [$net getName]]
      continue
    }
    lassign $point x y length
    # A net that got a repeater in an earlier stage can be slow again here, with its id in use.
    set name slew_repeater_[$net getId]
    set copy 1
    while {[$block findInst $name] ne "NULL"} {
      set name slew_repeater_[$net getId]_[incr copy]
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set moved 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] eq $buffer} {
        continue
      }
      lassign [$iterm getAvgXY] found load_x load_y
      if {$iterm eq $far || abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $from_x) + abs($load_y - $from_y)} {
        $iterm disconnect
        $iterm connect $out
        incr moved
      }
    }
    puts [format "slew: %s at %.1f ps on %s, %.1f um of guides; %s at (%.1f, %.1f) drives %d loads" \
      $far_name $worst [$net getName] [expr {$length / $microns}] $name [expr {$x / $microns}] \
      [expr {$y / $microns}] $moved]
    incr added
  }
  return $added
}
