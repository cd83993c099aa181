# Sourced by flow/scripts/global_route.tcl at the top, after design repair and before setup repair.
# CLOCK BALANCE ON THE GLOBAL ROUTE
# The tree stage balances the trunk's feeds on the M5 estimate, and on the global route the
# trunk's wires read slower. The eastern slices' clock pins then came 110 ps after the western
# ones', and hold at FF read -106 ps (run R10). Each feed's chain (clock_trunk.tcl) is therefore
# set again on the global route's parasitics, with buffers added or taken out. The target is the
# latest arrival that a feed would have without its chain, so that no feed needs more than its
# chain can give.
#
# The balance runs before the setup repair. Run after it (R20), the balance took SS setup from
# -27.5 ps, where the repair on the global route's estimate had stopped, to -96.9 ps, and the
# second repair, on the placement estimate, read -51.0 ps on the global route once done.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set latency_file $::env(SLICE_DIR)/bcd_slice_ss.latency
set macro_insertion [string trim [read [set handle [open $latency_file]]]]
close $handle
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_step 23.0

proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_tex ss] * 1e12}]
}

proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend pins {*}[registers_below $below]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# FEEDS
# A stop feeds slice taps or a region, and a gate tap the registers behind its clock gates.
set feeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_stop_* $name] && ![string match clkbuf_gate_* $name]} {
    continue
  }
  set members {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkbuf_slice_* [$load getName]]} {
      foreach pin [[[$load findITerm Y] getNet] getITerms] {
        if {[$pin getIoType] eq "INPUT"} {
          lappend members [list slice $pin]
        }
      }
    }
  }
  set registers [registers_below [[$inst findITerm Y] getNet]]
  if {[llength $registers]} {
    lappend members [list registers $registers]
  }
  if {[llength $members]} {
    lappend feeds [list $inst $members]
  }
}

proc feed_arrival {members} {
  global macro_insertion
  set sum 0.0
  foreach member $members {
    lassign $member kind pins
    if {$kind eq "slice"} {
      set sum [expr {$sum + [pin_arrival $pins] + $macro_insertion}]
    } else {
      set total 0.0
      foreach pin $pins {
        set total [expr {$total + [pin_arrival $pin]}]
      }
      set sum [expr {$sum + $total / [llength $pins]}]
    }
  }
  return [expr {$sum / [llength $members]}]
}

proc chain_length {buffer} {
  set count 0
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_delay_* [[$driver getInst] getName]]} {
      return $count
    }
    incr count
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc report_feeds {title} {
  global feeds
  set times [lsort -real [lmap feed $feeds {feed_arrival [lindex $feed 1]}]]
  puts [format "clock feeds %s: %.1f to %.1f ps" $title [lindex $times 0] [lindex $times end]]
}

estimate_parasitics -global_routing
sta::worst_slack -max
report_feeds "on the global route"
set target 0.0
foreach feed $feeds {
  lassign $feed buffer members
  set target [expr {max($target, [feed_arrival $members] - $chain_step * [chain_length $buffer])}]
}
puts [format "clock feeds: target %.1f ps" $target]

# A chain buffer is taken out by joining its feed to the net ahead of it, and is left in place
# without a load, so that no net is destroyed while the router follows the changes. Runs that
# destroyed those nets crashed later in grt::GlobalRouter::addDirtyNet, but so did one that
# bypassed them (run R10), after the hold repair below.
set added 0
set taken 0
for {set round 0} {$round < 6} {incr round} {
  global_route -start_incremental
  set changed 0
  foreach feed $feeds {
    lassign $feed buffer members
    set error [expr {[feed_arrival $members] - $target}]
    set input [$buffer findITerm A]
    if {$error > 12.0} {
      set count [expr {max(1, int(0.8 * $error / $chain_step))}]
      for {set i 0} {$i < $count && [chain_length $buffer] > 0} {incr i} {
        set chain_buffer [[[$input getNet] getFirstOutput] getInst]
        set upstream [[$chain_buffer findITerm A] getNet]
        $input disconnect
        $input connect $upstream
        incr taken
        incr changed
      }
    } elseif {$error < -12.0} {
      set count [expr {max(1, int(-0.8 * $error / $chain_step))}]
      lassign [$input getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        set in_net [$input getNet]
        set name clkbuf_delay_route_$added
        set chain_buffer [odb::dbInst_create $block $chain_master $name]
        $chain_buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $chain_buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$chain_buffer findITerm Y] connect $net
        [$chain_buffer findITerm A] connect $in_net
        $input disconnect
        $input connect $net
        incr added
        incr changed
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  sta::worst_slack -max
  report_feeds "after round $round ($changed chain buffers changed)"
  if {!$changed} {
    break
  }
}
puts "clock feeds: $added chain buffers added and $taken taken out"

# The chain edits above are made by odb outside any repair, and the estimator keeps the nets that
# they touch marked invalid. The estimate from the global route leaves that mark, while the
# placement estimate clears it, and a repair that starts with marked nets stops with EST-0104
# (inconsistent parasitics state): both trials of run R21 stopped so at the setup repair that
# follows. Both estimates are therefore made, the global route's last.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_corners "after the clock balance"

