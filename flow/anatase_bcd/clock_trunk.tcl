# Sourced by flow/scripts/cts.tcl at the top, once the trunk of clock_tree.tcl and the region
# trees are built.
# BALANCE
# Every feed of the trunk is balanced to the latest one, by a chain of buffers ahead of its
# buffer. A feed is a stop buffer, with the slices or the region below it, or the tap buffer of
# a clock gate. A slice counts its clock pin's arrival plus the slice's mean register arrival,
# which the slice's views write beside the model. The slice's max_clock_tree_path (its latest
# register) lies about 45 ps after that mean.
set latency_file $::env(SLICE_DIR)/bcd_slice_ss.latency
if {![file exists $latency_file]} {
  error "no $latency_file: the slice's views write it"
}
set view_max $macro_insertion
set macro_insertion [string trim [read [set handle [open $latency_file]]]]
close $handle
puts [format "slice registers' mean arrival %.1f ps (latest %.1f ps)" $macro_insertion $view_max]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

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

# CLOCK GATES
# The tree builder balanced each region's clock gates as plain sinks, so the registers behind a
# gate came up to 110 ps after the region's other registers. The gates are fed from the trunk net
# at their stop instead, ahead of the stop's chain, by one tap buffer for the gates in each 20 um
# square, and each tap gets a chain of its own.
set gate_groups {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set stop ""
  while {$net ne "NULL" && $stop eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    regexp {^clkbuf_stop_(\d+)$} [[$driver getInst] getName] -> stop
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$stop eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set square [expr {int($x / (20.0 * $microns))}]_[expr {int($y / (20.0 * $microns))}]
  dict lappend gate_groups ${stop}_$square $inst
}
set gate_feeds {}
set gated {}
dict for {group gates} $gate_groups {
  set stop [lindex [split $group _] 0]
  set sum_x 0.0
  set sum_y 0.0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  # The tap stands on the spine, so that the trunk's net stays short and its chain starts there.
  # Placed at the gates, up to 160 um north or south, the taps and the chains ahead of them drew the
  # trunk's nets out to them: one trunk net carried 103 fF and its next buffer came 268 ps after it
  # at SS and 215 ps at FF, a wire delay that the chains, cells twice as fast at FF, could not
  # follow (run R10). Gates more than 30 um from the spine get a second buffer beside them.
  set gate_x [expr {$sum_x / [llength $gates]}]
  set gate_y [expr {$sum_y / [llength $gates]}]
  set index [llength $gate_feeds]
  lassign [add_buffer clkbuf_gate_$index $tree_master $gate_x $spine_y] tap tap_net
  [$tap findITerm A] connect [[[dict get $stop_buffers $stop] findITerm A] getNet]
  if {abs($gate_y - $spine_y) > 30.0 * $microns} {
    lassign [add_buffer clkbuf_gatefar_$index $tree_master $gate_x $gate_y] far far_net
    [$far findITerm A] connect $tap_net
    set tap_net $far_net
  }
  set registers {}
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap_net
    lappend registers {*}[registers_below [[$gate findITerm GCLK] getNet]]
  }
  foreach register $registers {
    dict set gated $register 1
  }
  lappend gate_feeds [list $tap [list [list registers $registers]]]
}

# Tree buffers and dummy loads that fed the gates before are removed. Each pass collects first and
# destroys after its scan, since the scan's list would otherwise hold destroyed loads (R25's tree
# stage stopped on a failed assertion there).
set removed 0
set found 1
while {$found} {
  set found 0
  set doomed {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength [lsearch -all -inline -not -glob [lmap load $loads {$load getName}] clkload*]]} {
      continue
    }
    lappend doomed [list $inst $net $loads]
  }
  foreach entry $doomed {
    lassign $entry inst net loads
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "clock gates: [dict size $gate_groups] taps, tree buffers removed: $removed"

# FEEDS
set stop_feeds {}
dict for {stop items} $stops {
  set members {}
  foreach item $items {
    lassign $item kind pin
    if {$kind eq "slice"} {
      lappend members [list slice $pin]
    } else {
      set registers {}
      foreach register [registers_below [[[dict get $stop_buffers $stop] findITerm Y] getNet]] {
        if {![dict exists $gated $register]} {
          lappend registers $register
        }
      }
      lappend members [list registers $registers]
    }
  }
  dict set stop_feeds $stop [list [dict get $stop_buffers $stop] $members]
}
update_arrivals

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

# A chain buffer takes 20 to 30 ps at SS, so the first round adds four fifths of the estimate at
# 23 ps each, and the rounds after it one buffer at a time. The target stays fixed, so that a feed
# that overshoots does not raise it for the others.
proc balance {feeds target} {
  global chain chain_master microns
  for {set round 0} {$round < 12} {incr round} {
    set added 0
    foreach feed $feeds {
      lassign $feed buffer members
      set early [expr {$target - [feed_arrival $members]}]
      if {$early <= 8.0} {
        continue
      }
      set count [expr {$round == 0 ? max(1, int(0.8 * $early / 23.0)) : 1}]
      lassign [[$buffer findITerm A] getAvgXY] found x y
      for {set i 0} {$i < $count} {incr i} {
        set input [$buffer findITerm A]
        set in_net [$input getNet]
        lassign [add_buffer clkbuf_delay_$chain $chain_master $x $y] delay net
        [$delay findITerm A] connect $in_net
        $input disconnect
        $input connect $net
        incr chain
        incr added
      }
    }
    if {!$added} {
      return
    }
    update_arrivals
  }
}

# The stops are balanced first, since the gates' taps hang on their nets.
set target 0.0
foreach feed [concat [dict values $stop_feeds] $gate_feeds] {
  set arrival [feed_arrival [lindex $feed 1]]
  puts [format "feed %s before balance: %.1f ps" [[lindex $feed 0] getName] $arrival]
  set target [expr {max($target, $arrival)}]
}
puts [format "trunk target: %.1f ps" $target]
set chain 0
balance [dict values $stop_feeds] $target
balance $gate_feeds $target

dict for {stop feed} $stop_feeds {
  set kinds [lsort -unique [lmap member [lindex $feed 1] {lindex $member 0}]]
  set spread ""
  foreach member [lindex $feed 1] {
    lassign $member kind pins
    if {$kind eq "registers"} {
      set times [lsort -real [lmap pin $pins {pin_arrival $pin}]]
      set spread [format ", registers %.1f to %.1f ps" [lindex $times 0] [lindex $times end]]
    }
  }
  puts [format "trunk stop at %d um: %s, mean arrival %.1f ps%s" $stop [join $kinds ", "] \
    [feed_arrival [lindex $feed 1]] $spread]
}
set times {}
foreach feed $gate_feeds {
  lappend times [feed_arrival [lindex $feed 1]]
}
set times [lsort -real $times]
puts [format "clock gates: mean arrivals %.1f to %.1f ps" [lindex $times 0] [lindex $times end]]
puts "clock trunk: $trunk trunk buffers, [dict size $stops] stops, [llength $gate_feeds] gate taps, $chain delay buffers"

source flow/$level/chain_order.tcl
