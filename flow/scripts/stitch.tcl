source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

load_stage global_place
set block [ord::get_db_block]

# CHAIN PLAN
# Chains are numbered by their scan port bit. The top's slices bring their own chains to bits 0 to 63.
if {$level eq "bcd_slice"} {
  set plan {clk_tex {0 1 2 3 4 5 6 7}}
} else {
  set plan {clk_tex {64 65 66 67 68 69 70} clk_fab {71}}
}

# NETLIST PROCEDURES
proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Follows a net back through buffers to the first cell that is not one.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [input_net [$driver getInst]]
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
# A flop's domain is the clock port behind its CLK pin, through clock gates and buffers.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    if {[string match {ICG*} [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[is_buffer $gate]} {
      set net [input_net $gate]
    } else {
      break
    }
  }
  error "no clock domain found for [$inst getName]"
}

set flops {}
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {DFF*} $master]} {
    error "[$inst getName] ($master) is not a scan flop"
  }
  if {![string match {SDFH*} $master]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![dict exists $plan $domain]} {
    error "[$inst getName] is clocked by $domain, which has no chains"
  }
  lappend flops $inst
  dict lappend domains $domain [list $inst {*}[center $inst]]
}

# A synchronizer's first stage can go metastable, so it must not drive a scan output.
proc is_first_stage {inst} {
  return [string match {*sync*first_stage_reg} [$inst getName]]
}

# OLD SCAN INPUTS
# Every SI still loops back to its own flop, in places through buffers that timing-driven placement
# added. Buffers left without loads go with the loop.
set removed 0
foreach inst $flops {
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  if {$net eq "NULL" || [source_net $net] ne [[$inst findITerm QN] getNet]} {
    error "[$inst getName] has a scan input other than its own output"
  }
  $iterm disconnect
  while {$net ne "NULL" && [load_count $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set buffer [$driver getInst]
    set upstream [input_net $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
    incr removed
  }
}
puts "scan: $removed buffers removed from the old scan inputs"

# ORDER BY LOCATION
# Bands across a column are walked alternately left and right. The band height balances the walk
# across the column against the jitter inside a band.
proc snake {column upward} {
  if {[llength $column] == 0} {
    return {}
  }
  set xs [lmap flop $column {lindex $flop 1}]
  set ys [lmap flop $column {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1)}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1}]
  set row [ord::microns_to_dbu 0.27]
  set band [expr {max($row, int(sqrt(3.0 * $width * $height / [llength $column])))}]

  set bands {}
  foreach flop $column {
    dict lappend bands [expr {([lindex $flop 2] - $y_min) / $band}] $flop
  }
  set indices [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set indices [lreverse $indices]
  }
  set order {}
  set rightward 1
  foreach index $indices {
    set sorted [lsort -integer -index 1 [dict get $bands $index]]
    if {!$rightward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set rightward [expr {!$rightward}]
  }
  return $order
}

# CLOCK GATE GROUPS
# A scan hop between flops whose clocks part high in the tree has the whole uncommon clock path
# under the derates, and a hold miss at the SI pin that a buffer chain then mends (R13: 7,478 of
# 21,791 hold buffers at the top ended at scan inputs). A chain therefore visits each clock gate's
# flops in one run, so that its hops stay under one gate. Flops that no gate clocks stand as groups
# of one and are walked by location as before.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    if {[string match {ICG*} [[$gate getMaster] getName]]} {
      return [$gate getName]
    }
    if {![is_buffer $gate]} {
      return ""
    }
    set net [input_net $gate]
  }
  return ""
}

proc grouped_snake {column upward} {
  set groups {}
  set points {}
  foreach flop $column {
    set gate [clock_gate [lindex $flop 0]]
    if {$gate eq ""} {
      lappend points $flop
    } else {
      dict lappend groups $gate $flop
    }
  }
  dict for {gate members} $groups {
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set n [llength $members]
    lappend points [list [list group $gate] [expr {round(([tcl::mathop::+ {*}$xs]) / double($n))}] \
      [expr {round(([tcl::mathop::+ {*}$ys]) / double($n))}]]
  }
  set order {}
  foreach point [snake $points $upward] {
    set name [lindex $point 0]
    if {[llength $name] == 2 && [lindex $name 0] eq "group"} {
      lappend order {*}[snake [dict get $groups [lindex $name 1]] $upward]
    } else {
      lappend order $point
    }
  }
  return $order
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each domain is cut into stripes of equal count, one a chain, matched to the ports in x. A chain
# runs away from its ports up one half of its stripe and comes back down the other.
set chains {}
dict for {domain bits} $plan {
  if {![dict exists $domains $domain]} {
    error "no flops in domain $domain"
  }
  set members [lsort -integer -index 1 [dict get $domains $domain]]
  set total [llength $members]
  set count [llength $bits]
  set bits [lsort -command {apply {{a b} {
    expr {[lindex [port_center "scan_in\[$a\]"] 0] - [lindex [port_center "scan_in\[$b\]"] 0]}
  }}} $bits]

  for {set k 0} {$k < $count} {incr k} {
    set bit [lindex $bits $k]
    set stripe [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    if {[llength $stripe] == 0} {
      error "chain $bit has no flops"
    }
    set half [expr {[llength $stripe] / 2}]
    set ys [lmap flop $stripe {lindex $flop 2}]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set upward [expr {[lindex [port_center "scan_out\[$bit\]"] 1] <= $middle}]
    set order [concat [grouped_snake [lrange $stripe 0 [expr {$half - 1}]] $upward] \
      [grouped_snake [lrange $stripe $half end] [expr {!$upward}]]]
    set order [lmap flop $order {lindex $flop 0}]

    # A synchronizer's first stage is swapped inward at the end of a chain, and at its start where
    # another flop can take its place.
    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index >= 0 && [is_first_stage [lindex $order $index]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $bit holds only synchronizer first stages"
    }
    set moved [lindex $order $index]
    lset order $index [lindex $order $last]
    lset order $last $moved
    set index 0
    while {$index < $last && [is_first_stage [lindex $order $index]]} {
      incr index
    }
    if {$index < $last} {
      set moved [lindex $order $index]
      lset order $index [lindex $order 0]
      lset order 0 $moved
    }
    dict set chains $bit [list $domain $order]
  }
}

# STITCHING
# SDFHx1 has only QN, so every flop inverts what it passes on.
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] domain order
  set port [$block findBTerm "scan_in\[$bit\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no QN net"
    }
  }

  # The RTL ties the output low, in places behind a buffer. The last QN takes the tie's place.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tie_net [source_net [$port getNet]]
  set tie [net_driver $tie_net]
  if {$tie eq "NULL" || ![string match {TIE*} [[[$tie getInst] getMaster] getName]]} {
    error "scan_out\[$bit\] is not tied off"
  }
  if {$tie_net eq [$port getNet]} {
    $port disconnect
    $port connect $net
  } else {
    set stage_net [$port getNet]
    while {[input_net [[net_driver $stage_net] getInst]] ne $tie_net} {
      set stage_net [input_net [[net_driver $stage_net] getInst]]
      if {[load_count $stage_net] != 1} {
        error "scan_out\[$bit\] shares its buffers"
      }
    }
    foreach iterm [[[net_driver $stage_net] getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  if {[load_count $tie_net] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# CHECKS
set chained 0
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] domain order
  set expected [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach inst $order {
    if {[[$inst findITerm SI] getNet] ne $expected} {
      error "[$inst getName] is not on chain $bit"
    }
    set expected [[$inst findITerm QN] getNet]
  }
  if {[source_net [[$block findBTerm "scan_out\[$bit\]"] getNet]] ne $expected} {
    error "scan_out\[$bit\] is not driven by chain $bit"
  }
  if {[is_first_stage [lindex $order end]]} {
    error "chain $bit ends on [[lindex $order end] getName]"
  }
  incr chained [llength $order]
}
if {$chained != [llength $flops]} {
  error "$chained of [llength $flops] flops are on a chain"
}
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [source_net $net] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] still loops back to its own scan input"
  }
}

# CHAIN LIST
# The shift simulation takes the chain lengths from this file.
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# written by flow/scripts/stitch.tcl: chain, domain, flops, first flop, last flop"
set total_wire 0
foreach bit [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $bit] domain order
  set first [[lindex $order 0] getName]
  set last [[lindex $order end] getName]
  puts "scan: chain $bit domain $domain flops [llength $order] first $first last $last"
  puts $chain_file "$bit $domain [llength $order] $first $last"

  set previous [port_center "scan_in\[$bit\]"]
  foreach point [concat [lmap inst $order {center $inst}] [list [port_center "scan_out\[$bit\]"]]] {
    set total_wire [expr {$total_wire + abs([lindex $point 0] - [lindex $previous 0]) \
      + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
}
close $chain_file
puts [format "scan: %d flops on %d chains, %.0f um of chain wire from port to port" $chained \
  [dict size $chains] [ord::dbu_to_microns $total_wire]]

write_db $out_dir/stitch.odb
