source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

load_stage placed
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced only coarsely against
# the registers. At the top it delayed the registers to the slices' insertion delay and spread
# them from 500 to 1,130 ps at SS. The macros' clock pins are taken off clk_tex here and hung on
# the register tree once it is built, a slice early by its own insertion delay, so that its
# registers meet the top's.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [string match fakeram* $master]} {
    set pin [$inst findITerm clk]
  } elseif {$master eq "bcd_slice"} {
    set pin [$inst findITerm clk_tex]
  } else {
    continue
  }
  $pin disconnect
  lappend macro_clock_pins $pin
}

# The slice's insertion delay is its view's max_clock_tree_path at SS.
set macro_insertion 0.0
# A tree buffer beside an SRAM and the SRAM's clock pin: about 35 ps at SS, measured at this stage.
set buffer_delay 35.0
if {$level ne "bcd_slice"} {
  set view [open $::env(SLICE_DIR)/bcd_slice_ss.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> macro_insertion]} {
    error "no max_clock_tree_path in the slice view"
  }
}
puts [format "macro clock pins: %d, insertion %.1f ps" [llength $macro_clock_pins] $macro_insertion]

# CLOCK GATES ACROSS A MACRO BLOCK
# The tree builder roots a gate's tree at the centre of its registers' bounding box, moved off any
# macro there. The row gate's registers stand 176 in the west channel and 16 in the east one, so
# the centre fell on the central macro block and the root went to its east edge. In runs R16 and
# R18 three of the row gate's four level-2 buffers then stood in the east channel and drove leaf
# buffers 46 to 91 um away in the west; the global route took those nets 137 um round the block,
# and at FF the row registers came up to 118 ps after the lane registers, more than the hold repair
# could make up (R18). Where a slice gate's centre falls on a macro and at most a fifth of its
# registers stand on the far side of that macro block, the gate is cloned: the clone takes those
# registers, with the same clock, enable and test enable, and each gate gets a tree on its own side.
# The clone is logically the same gate, so the registers behind it see the same gated clock. The
# top's gates are left alone, since no top run has tried this.
proc macro_span {block x y} {
  set span {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set span [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $span]} {
    return {}
  }
  # Macros beside each other, within 2 um, on the centre's row make one block.
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      lassign $span low high
      set reach [expr {2 * [$block getDbUnitsPerMicron]}]
      if {[$box xMax] >= $low - $reach && [$box xMin] <= $high + $reach &&
          ([$box xMin] < $low || [$box xMax] > $high)} {
        set span [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
        set grown 1
      }
    }
  }
  return $span
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
if {$level eq "bcd_slice"} {
  set clones 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set span [macro_span $block $centre_x $centre_y]
    if {![llength $span]} {
      continue
    }
    lassign $span low high
    set west {}
    set east {}
    foreach iterm $sinks x $xs {
      if {$x < $low} {
        lappend west $iterm
      } elseif {$x > $high} {
        lappend east $iterm
      }
    }
    if {[llength $west] <= [llength $east]} {
      set far $west
      set side west
    } else {
      set far $east
      set side east
    }
    if {![llength $far] || [llength $far] > [llength $sinks] / 5} {
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$side"]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gclk getName]_$side"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    puts [format "clock gate %s cloned for its %d registers on the %s side of the macro block at x %.1f to %.1f um (%d stay)" \
      [$inst getName] [llength $far] $side [expr {$low / $microns}] [expr {$high / $microns}] \
      [expr {[llength $sinks] - [llength $far]}]]
    incr clones
  }
  puts "clock gates cloned across a macro block: $clones"

  # CLOCK GATES AT THEIR REGISTERS
  # The clock tree takes a gate's clock pin where the gate stands, and the gate later moves beside
  # its tree's root (below), near the centre of its registers. A gate placed beside its enable logic
  # far from its registers would leave a long wire on its clock input after that move. A gate more
  # than 15 um from the centre of its registers moves there before the tree is built; the enable
  # path takes the length, and the later stages repair it for setup.
  set gates_placed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set centre_x [expr {int($sum_x / $count)}]
    set centre_y [expr {int($sum_y / $count)}]
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $microns}]
    if {$distance > 15.0} {
      $inst setLocation $centre_x $centre_y
      puts [format "clock gate %s moved %.1f um to the centre of its %d registers" [$inst getName] \
        $distance $count]
      incr gates_placed
    }
  }
  puts "clock gates moved to their registers: $gates_placed"
  detailed_placement
}

# TREE
# Leaf clusters are kept to 20 um. With the default size, leaves of the gated decoder trees spanned
# up to 68 um, crossed the macro columns, and at global route one leaf wire alone took 186 ps, with
# 560 ps of slew at its far register.
set tree_buffer BUFx12_ASAP7_75t_L
set tree_options [list -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable \
  -sink_clustering_max_diameter 20 -sink_clustering_size 16 -obstruction_aware -repair_clock_nets]
if {[file exists flow/$level/clock_tree.tcl]} {
  source flow/$level/clock_tree.tcl
} else {
  clock_tree_synthesis {*}$tree_options
}

# REGISTERS ON INNER TREE NETS
# The tree builder leaves a register that fell in no cluster on an inner net of its tree, among that
# net's leaf buffers. In run R14 two lane registers hung so on level-3 nets whose driver stood up to
# 112 um away, and read 304 ps of clock slew at TT in sign-off (limit 60). Such a register moves to
# the net of the nearest leaf buffer on the same net, one buffer deeper, at its neighbours' depth.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# The tree builder's own buffers: the top's trunk, stops and taps (clock_tree.tcl) keep their places.
proc is_built_buffer {iterm} {
  return [regexp {^clkbuf_[0-9]} [[$iterm getInst] getName]]
}
proc is_leaf_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [clock_loads $net] {
    if {[is_buffer $iterm]} {
      return 0
    }
  }
  return 1
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
set strays {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_built_buffer $driver]} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [clock_loads $net] {
    if {[is_buffer $iterm]} {
      if {[is_leaf_net [output_net [$iterm getInst]]]} {
        lappend leaves $iterm
      }
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] && [llength $registers]} {
    lappend strays [list $registers $leaves]
  }
}
set rehung 0
foreach stray $strays {
  lassign $stray registers leaves
  foreach register $registers {
    lassign [$register getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
      lassign [$leaf getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance [output_net [$leaf getInst]]]
      }
    }
    $register disconnect
    $register connect [lindex $best 1]
    incr rehung
  }
}
puts "registers moved from inner tree nets to leaf nets: $rehung"

# LEAF BUFFERS AT THEIR SINKS
# The tree builder can leave a leaf buffer far from the registers it drives: in one slice run a
# carry_clk leaf buffer stood 70 um from its nine registers, next to its dummy load, and their clock
# pins read 117 ps of slew at SS on the global route, against 60 ps at TT in sign-off. A leaf
# buffer more than 15 um from the centre of its registers is moved there with its dummy loads, and
# legalized with the repair below.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend loads $inst
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set sinks 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {!$sinks} {
    continue
  }
  set centre_x [expr {int($sum_x / $sinks)}]
  set centre_y [expr {int($sum_y / $sinks)}]
  lassign [[$driver getInst] getLocation] x y
  if {(abs($x - $centre_x) + abs($y - $centre_y)) / $microns > 15.0} {
    foreach inst [concat [list [$driver getInst]] $loads] {
      $inst setLocation $centre_x $centre_y
    }
    incr moved
  }
}
puts "leaf buffers moved to their registers: $moved"

# INNER TREE BUFFERS AT THEIR LOADS
# Where a branch point of the tree falls on a macro, the tree builder stands its buffer at the
# macro's edge, however far that is from the branch's loads. In run R14 two level-3 buffers of the
# lane gate's tree stood at the west edge of the central macro block and drove seven leaf buffers
# each, 50 to 90 um away in the east channel. On the routed slice two of those leaves read 0.327 ns
# of input slew at SS (limit 0.32). An inner buffer with six loads or more, the farthest over 60 um
# away, moves with its dummy loads to the centre of its loads, and its parent's net, with fewer
# loads, takes the length.
set inner_moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_built_buffer $driver] || [is_leaf_net $net]} {
    continue
  }
  set loads [clock_loads $net]
  if {[llength $loads] < 6} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  set farthest 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set farthest [expr {max($farthest, (abs($x - $driver_x) + abs($y - $driver_y)) / $microns)}]
  }
  if {$farthest <= 60.0} {
    continue
  }
  set centre_x [expr {int($sum_x / [llength $loads])}]
  set centre_y [expr {int($sum_y / [llength $loads])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $driver || [string match clkload* [$inst getName]]} {
      $inst setLocation $centre_x $centre_y
    }
  }
  puts [format "inner buffer %s moved %.1f um to its %d loads (farthest was %.1f um)" \
    [[$driver getInst] getName] [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $microns}] \
    [llength $loads] $farthest]
  incr inner_moved
}
puts "inner tree buffers moved to their loads: $inner_moved"
detailed_placement

# CLOCK GATES AT THEIR TREES
# A clock gate stays where placement put it, beside its enable logic, while the tree builder puts
# the root of the gate's tree at the centre of its registers. In one slice run the decoder's lane
# gate, an ICGx1, drove its root 37.7 um away, and on the global route that wire took 143 ps with
# 234 ps of slew, so the three lanes were clocked late and 1,755 endpoints missed hold by up to
# 95 ps. A gate whose only load is a tree buffer more than 15 um away is moved beside it. In that
# run the gate had moved 43 um between placement and the end of this stage, so the check follows
# the legalization above.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [[lindex $loads 0] getAvgXY] found root_x root_y
  lassign [[$inst findITerm GCLK] getAvgXY] found x y
  if {(abs($x - $root_x) + abs($y - $root_y)) / $microns > 15.0} {
    $inst setLocation [expr {int($root_x)}] [expr {int($root_y)}]
    incr gates_moved
  }
}
puts "clock gates moved to their trees: $gates_moved"
detailed_placement

# CLOCK ARRIVAL AT SS, IN PS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max
set register_mean [mean_clock_arrival clk_tex ss]
proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_tex ss] * 1e12}]
}
proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack -max
}
set tree_master [[ord::get_db] findMaster $tree_buffer]
proc add_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return [list $buffer $net]
}

if {$level eq "bcd_slice"} {
  # GATED TREES TO THE UNGATED TREE
  # The tree builder balances each clock gate's tree against the ungated tree only coarsely. In
  # R24 the gated trees, which hold about three quarters of the registers, came out early at SS,
  # and the port registers, most of them on the ungated tree, sat up to 58.6 ps after the
  # registers' mean (limit 50; R22: 23.6). Each gate gets a chain of BUFx4 ahead of its clock pin
  # while the middle of its registers' arrivals is more than 8 ps before the ungated registers'
  # mean. The middle rather than the mean is matched, since the port check judges the extremes:
  # the data gate's 192 response registers spread over 55 ps. One buffer ahead of a gate moved its
  # registers by 23 to 45 ps, so a buffer that leaves the gate further off than before is taken
  # out again.
  proc tree_registers {net through_gates} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {$through_gates} {
          lappend pins {*}[tree_registers [[$inst findITerm GCLK] getNet] 1]
        }
      } elseif {[string match BUF* $master]} {
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend pins {*}[tree_registers $below $through_gates]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins $iterm
      }
    }
    return $pins
  }
  proc arrival_range {pins} {
    set times [lsort -real [lmap pin $pins {pin_arrival $pin}]]
    return [list [lindex $times 0] [lindex $times end]]
  }
  set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set ungated [tree_registers [$block findNet clk_tex] 0]
  set ungated_mean [expr {[tcl::mathop::+ {*}[lmap pin $ungated {pin_arrival $pin}]] / [llength $ungated]}]
  set chain 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pins [tree_registers [[$inst findITerm GCLK] getNet] 1]
    if {![llength $pins]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    lassign [arrival_range $pins] low high
    set early [expr {$ungated_mean - ($low + $high) / 2.0}]
    set first 1
    while {$early > 8.0} {
      set count [expr {$first ? max(1, int(0.8 * $early / 23.0)) : 1}]
      set added {}
      for {set i 0} {$i < $count} {incr i} {
        set in_net [$clock_pin getNet]
        lassign [add_buffer clkbuf_gatedelay_$chain $chain_master $x $y] delay net
        [$delay findITerm A] connect $in_net
        $clock_pin disconnect
        $clock_pin connect $net
        lappend added [list $delay $in_net $net]
        incr chain
      }
      update_arrivals
      lassign [arrival_range $pins] low high
      set after [expr {$ungated_mean - ($low + $high) / 2.0}]
      if {abs($after) >= abs($early)} {
        foreach step [lreverse $added] {
          lassign $step delay in_net net
          $clock_pin disconnect
          $clock_pin connect $in_net
          odb::dbInst_destroy $delay
          odb::dbNet_destroy $net
          incr chain -1
        }
        update_arrivals
        lassign [arrival_range $pins] low high
        break
      }
      set early $after
      set first 0
    }
    puts [format "clock gate %s: %d registers, %.1f to %.1f ps" [$inst getName] [llength $pins] $low $high]
  }
  detailed_placement
  update_arrivals
  puts [format "gated trees set against the ungated registers' mean of %.1f ps with %d delay buffers" \
    $ungated_mean $chain]
  set register_mean [mean_clock_arrival clk_tex ss]

  # SRAMS ON THE REGISTER TREE
  # Each SRAM gets a tree buffer of its own beside its clock pin, fed from the net of the ungated tree
  # whose arrival, plus that buffer and the wire to it, best matches the registers' mean latency at
  # SS. Nearer nets are preferred, and a net feeds two SRAMs at most. Hung on the leaf nets instead,
  # the SRAMs arrived 70 to 250 ps after the registers, because the channels hold only gated
  # registers and the nearest ungated leaf was up to 87 um away. The wire term (0.6 ps/um) counts the
  # extra load on the feeding net too.
  set taps {}
  set nets [list [$block findNet clk_tex]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set vertex [lindex [[sta::find_pin [[$driver getInst] getName]/Y] vertices] 0]
      set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_tex ss] * 1e12}]
      lappend taps [list $net $arrival {*}[lrange [$driver getAvgXY] 1 2]]
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {$driver ne "NULL"} {
        lappend taps [list $net $arrival {*}[lrange [$sink getAvgXY] 1 2]]
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }

  # Each SRAM's tap is chosen by trial: its four best nets by the estimate (35 ps for the buffer,
  # 0.6 ps/um of wire) are tried in turn with the arrival measured, and the one that lands nearest
  # the registers' mean is kept. With 25 ps assumed and no trial, every SRAM was clocked 80 to 130
  # ps after its registers (run R05). With 85 ps and one correction from the first measurement, the
  # SRAMs still spread from 78 ps early to 89 ps late, since a tap's own arrival moves with the load
  # that it takes on.
  set wire_delay 0.6
  set distance_weight 0.3
  set trials 4
  set fed {}
  set count 0

  # The tag SRAMs are clocked 60 ps ahead of the registers. Their outputs feed the tag compare, the
  # hit and the miss table's install count in one cycle (-30.7 ps at placement in R25 with the
  # SRAMs' SS derate), while every path into them had over 380 ps of slack. The outputs' earliest
  # arrival, 0.70 of 218 ps, stays far above any register's hold time.
  set tag_lead 60.0
  foreach pin $macro_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set target $register_mean
    if {[[[$pin getInst] getMaster] getName] eq "fakeram7_64x28"} {
      set target [expr {$register_mean - $tag_lead}]
    }
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $microns}]
      set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
      lappend ranked [list [expr {abs($estimate - $target) + $distance_weight * $distance}] $net]
    }
    set candidates {}
    foreach entry [lsort -real -index 0 $ranked] {
      set net [lindex $entry 1]
      if {$net in $candidates || ([dict exists $fed $net] && [dict get $fed $net] >= 2)} {
        continue
      }
      lappend candidates $net
      if {[llength $candidates] == $trials} {
        break
      }
    }
    lassign [add_buffer clkbuf_macro_$count $tree_master $pin_x $pin_y] buffer out_net
    $pin connect $out_net
    set input [$buffer findITerm A]
    set best {}
    foreach net $candidates {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      update_arrivals
      set error [expr {[pin_arrival $pin] - $target}]
      if {![llength $best] || abs($error) < abs([lindex $best 0])} {
        set best [list $error $net]
      }
    }
    lassign $best error net
    $input disconnect
    $input connect $net
    dict incr fed $net
    puts [format "%s/%s from %s: %+.1f ps from its target of %.1f (registers' mean %.1f)" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName] $error $target $register_mean]
    incr count
  }
  update_arrivals
} else {
  source flow/$level/clock_trunk.tcl
}
global_connect

# TIMING WITH THE BUILT TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
choose_cells
estimate_parasitics -placement

set report $out_dir/cts.rpt
file delete $report
foreach corner {ss ff} {
  tee -file $report -append -quiet "report_clock_latency -scenes $corner -digits 1"
  tee -file $report -append -quiet "report_clock_skew -setup -scenes $corner -digits 1"
  tee -file $report -append -quiet "report_clock_skew -hold -scenes $corner -digits 1"
}
report_corners "after the tree"

# REPAIR AT SS AND FF
repair_timing -setup -setup_margin 10 -repair_tns 100
# A hold repair that runs out of buffers (RSZ-0060) leaves its misses to the later stages.
if {[catch {repair_timing -hold -hold_margin 10} message]} {
  puts "cts: hold repair stopped: $message"
}
report_corners "after repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after legalization"

# REPORTS
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 50 -format end >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 50 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
tee -file $report -append -quiet {report_design_area}

write_db $out_dir/cts.odb
