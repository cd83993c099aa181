# Sourced by flow/scripts/cts.tcl at the top, once the register tree is built, with the slices'
# clock pins in macro_clock_pins and the slice's insertion delay in macro_insertion.
# SLICE TRUNK
# The slices' clock pins get a trunk of their own along the spine's middle, from the clock port on
# the west edge: a tree buffer every 80 um at most, a column buffer at each column, and a tap
# buffer beside each slice's clock pin. Hung on taps of the register tree instead, the slices were
# clocked 10 to 280 ps late, since no tap near a slice was early enough (run R06).
#
# Each column's target is the mean arrival of the top's registers within 75 um of it, less the
# mean arrival at the slice's registers. The trunk's stages take about 45 ps each at SS, so the east columns
# reach their pins about 450 ps after the port, later than a target of about 230 ps. The register
# tree is therefore delayed as a whole, by a chain of buffers between the port and the tree's
# root, until no column is late; then each column's early pins are delayed by a chain ahead of its
# column buffer until they meet the target.
# The slice's registers meet the top's by their mean arrival, which the slice's views write beside
# the model; its max_clock_tree_path (the latest register) lies about 45 ps later.
set latency_file $::env(SLICE_DIR)/bcd_slice_ss.latency
if {![file exists $latency_file]} {
  error "no $latency_file: the slice's views write it"
}
set view_max $macro_insertion
set macro_insertion [string trim [read [set handle [open $latency_file]]]]
close $handle
puts [format "slice registers' mean arrival %.1f ps (latest %.1f ps)" $macro_insertion $view_max]

set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port [$block findBTerm clk_tex]
set root_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {[$port_box xMax] + 3.0 * $microns}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_loads [$root_net getITerms]

set columns {}
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  dict lappend columns [expr {round($pin_x / $microns)}] $pin
}
set spine_y 0.0
foreach pin $macro_clock_pins {
  set spine_y [expr {$spine_y + [lindex [$pin getAvgXY] 2] / [llength $macro_clock_pins]}]
}
set column_xs [lsort -real [dict keys $columns]]
set step [expr {80.0 * $microns}]
set x $port_x
set driver_net $root_net
set trunk 0
set column_buffers {}
foreach column $column_xs {
  set goal [expr {$column * $microns}]
  while {$goal - $x > $step} {
    set x [expr {$x + $step}]
    lassign [add_buffer clkbuf_trunk_$trunk $tree_master $x $spine_y] buffer net
    [$buffer findITerm A] connect $driver_net
    set driver_net $net
    incr trunk
  }
  set x $goal
  lassign [add_buffer clkbuf_trunk_$trunk $tree_master $x $spine_y] buffer net
  [$buffer findITerm A] connect $driver_net
  set driver_net $net
  incr trunk
  lassign [add_buffer clkbuf_column_$column $tree_master $x $spine_y] column_buffer column_net
  [$column_buffer findITerm A] connect $net
  dict set column_buffers $column $column_buffer
  foreach pin [dict get $columns $column] {
    lassign [$pin getAvgXY] found pin_x pin_y
    set tap_y [expr {$pin_y + ($pin_y > $spine_y ? -2.0 : 2.0) * $microns}]
    lassign [add_buffer clkbuf_slice_[[$pin getInst] getName] $tree_master $pin_x $tap_y] tap tap_net
    [$tap findITerm A] connect $column_net
    $pin connect $tap_net
  }
}
update_arrivals

proc column_means {} {
  global column_xs block microns
  set column_half [expr {75.0 * $microns}]
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
      continue
    }
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $at clk_tex ss]} {
      continue
    }
    set x [lindex [$inst getLocation] 0]
    foreach column $column_xs {
      if {abs($x - $column * $microns) <= $column_half} {
        dict lappend sums $column [expr {[dict get $at clk_tex ss] * 1e12}]
      }
    }
  }
  set means {}
  foreach column $column_xs {
    set times [expr {[dict exists $sums $column] ? [dict get $sums $column] : [list [mean_clock_arrival clk_tex ss]]}]
    dict set means $column [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}
proc column_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc lateness {} {
  global column_xs columns macro_insertion
  set means [column_means]
  set worst -1e9
  foreach column $column_xs {
    set late [expr {[column_arrival [dict get $columns $column]] - ([dict get $means $column] - $macro_insertion)}]
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

# Root delay: each new chain buffer beside the port takes over the port's loads but the trunk,
# that is the register tree's root or the chain's previous buffer.
set root_chain 0
while {[lateness] > -8.0 && $root_chain < 30} {
  lassign [add_buffer clkbuf_root_delay_$root_chain $chain_master $port_x $port_y] buffer net
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  set root_loads [list [$buffer findITerm A]]
  incr root_chain
  update_arrivals
}

# Column delay: chains ahead of the column buffers.
set chain 0
for {set round 0} {$round < 40} {incr round} {
  set means [column_means]
  set added 0
  foreach column $column_xs {
    set target [expr {[dict get $means $column] - $macro_insertion}]
    if {[column_arrival [dict get $columns $column]] < $target - 8.0} {
      set input [[dict get $column_buffers $column] findITerm A]
      set in_net [$input getNet]
      lassign [add_buffer clkbuf_delay_$chain $chain_master [expr {$column * $microns}] $spine_y] buffer net
      [$buffer findITerm A] connect $in_net
      $input disconnect
      $input connect $net
      incr chain
      incr added
    }
  }
  if {!$added} {
    break
  }
  update_arrivals
}
set means [column_means]
foreach column $column_xs {
  puts [format "slice column at %d um: arrival %.1f ps, top registers' mean %.1f ps, target %.1f ps" \
    $column [column_arrival [dict get $columns $column]] [dict get $means $column] \
    [expr {[dict get $means $column] - $macro_insertion}]]
}
puts "slice trunk: $trunk trunk buffers, $root_chain root delay buffers, $chain column delay buffers"
