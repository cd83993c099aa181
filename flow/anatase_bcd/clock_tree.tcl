# Sourced by flow/scripts/cts.tcl at the top in place of one tree for the whole die.
# FILL MATCH REGISTERS AT THEIR SLICES
# A slice's fill_valid leaves its two match flops through one gate and has the 250 ps that the
# slice ports leave the top. Placement put the flops and the gate beside the fill buses'
# multiplexers, 130 to 200 um from the pin, with repeaters towards it, and the tree stage read
# -410 ps on the far slices (run R26). Each slice's flops and gate stand here beside its
# fill_valid pin, on the spine side, and the repeaters are taken out. The bus selects that the
# flops also drive have over 300 ps to spare and are buffered again below.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bcd_slice" && [regexp {(\d+)} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_fill_router\.g_deliver\\?\[(\d)\\?\]\.bus_hit\\?\[(\d)\\?\]_reg$} [$inst getName] -> index port]} {
    continue
  }
  set slice [dict get $slices $index]
  lassign [[$slice findITerm fill_valid] getAvgXY] found pin_x pin_y
  set side [expr {[$slice getOrient] eq "MX" ? 1 : -1}]
  $inst setLocation [expr {$pin_x + int((1.0 + 1.5 * $port) * $microns)}] \
    [expr {$pin_y + $side * int(2.5 * $microns)}]
  incr moved
}
if {$moved != 16} {
  error "fill match registers: $moved found, 16 expected"
}

# Repeaters between the gate and the pin, each with a single load
set repeaters {}
dict for {index slice} $slices {
  lassign [[$slice findITerm fill_valid] getAvgXY] found pin_x pin_y
  set side [expr {[$slice getOrient] eq "MX" ? 1 : -1}]
  set driver [[[$slice findITerm fill_valid] getNet] getFirstOutput]
  while {[string match BUF* [[[$driver getInst] getMaster] getName]] &&
         [llength [[$driver getNet] getITerms]] == 2} {
    lappend repeaters [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  [$driver getInst] setLocation [expr {$pin_x - int(1.0 * $microns)}] \
    [expr {$pin_y + $side * int(4.0 * $microns)}]
}
if {[llength $repeaters]} {
  remove_buffers {*}[get_cells $repeaters]
}
puts "fill match registers moved to their slices' fill_valid pins: $moved, repeaters taken out: [llength $repeaters]"
detailed_placement

# FANOUT TREES
# A slice's response port reaches about 200 merge gates in each east port through one match gate.
# Buffered for slew at the resize stage, that net became a chain of BUFx5 stages that took 420 ps
# and set the routed top's worst setup path (run R11). The slew buffers of every tree with more
# than 100 sinks are taken out here and the nets are buffered again by gain, as a tree by drive
# strength. The option is marked deprecated in this OpenROAD version, and still works.
proc slew_buffers_below {net} {
  set buffers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(place|load_slew|split)[0-9]+$} [$inst getName]]} {
      lassign [slew_buffers_below [[$inst findITerm Y] getNet]] below count
      lappend buffers [$inst getName] {*}$below
      incr sinks $count
    } else {
      incr sinks
    }
  }
  return [list $buffers $sinks]
}
set removed {}
set trees 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(place|load_slew|split)[0-9]+$} [[$driver getInst] getName]]} {
    continue
  }
  lassign [slew_buffers_below $net] buffers sinks
  if {$sinks > 100 && [llength $buffers] > 1} {
    lappend removed {*}$buffers
    incr trees
  }
}
puts "fanout trees: $trees with [llength $removed] slew buffers taken out"
if {[llength $removed]} {
  remove_buffers {*}[get_cells $removed]
}
repair_design -slew_margin 20 -cap_margin 20 -buffer_gain 4.0

# CLOCK GATES SPLIT BY PLACE
# An east merge gate clocks 192 registers over about 90 um of x. The tree below it took about
# 150 ps at SS, so the tree stage's balance put the gate's clock pin that much before the
# registers, and its enable, which comes from the slices' responses 150 um west of the registers,
# missed the gate's setup check by 51.1 ps on the global route (run R20: rsp_port at 1,011.7 ps,
# 568 ps of top logic and wire, gate clock at 576.2 ps). Each gate with more than 100 registers is
# cut here, by x, into groups of at most 64, and every group but the first gets a copy of the gate
# with the same clock, enable and test enable. A copy is logically the same gate, so its registers
# see the same gated clock, and each tree is a third as wide. A copy's name has no bus index, since
# the gate's own hierarchical name carries escaped brackets.
set split_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] <= 100} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set parts [expr {int(ceil([llength $sinks] / 64.0))}]
  set size [expr {int(ceil([llength $sinks] / double($parts)))}]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set name clkgate_copy_$gate_copies
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $copy setPlacementStatus PLACED
    puts [format "clock gate %s: %s takes %d of its %d registers" [$inst getName] $name \
      [llength $group] [llength $sinks]]
    incr gate_copies
  }
  incr split_gates
}
puts "clock gates split by place: $split_gates, with $gate_copies copies"
if {$gate_copies} {
  detailed_placement
}

# REGISTER REGIONS
# One tree for the whole die split its sinks by count, not by place, and hung a leaf of fill
# registers at x = 20 um on a branch at x = 440 um. After repair that leaf was clocked through
# 420 um of wire buffers, 170 ps after the registers' mean at SS, and the port registers spread
# over 191 ps (run R08). The die is cut into columns 74 um wide instead, each with a region
# buffer at the centre of its sinks and a tree of its own below it. The trunk below feeds the
# region buffers, and clock_trunk.tcl balances them once the trees are built.
set microns [expr {double([$block getDbUnitsPerMicron])}]
set region_width [expr {74.0 * $microns}]
set tree_master [[ord::get_db] findMaster $tree_buffer]
set port_net [[$block findBTerm clk_tex] getNet]

# A column is split into the spine and the bands north and south of it, so that no region mixes
# the AHB slave at the north edge with the spine. The tree builder cloned such a region's buffer,
# and the clone's registers were left without a tree, 160 ps early.
set spine_box {}
foreach pin $macro_clock_pins {
  lappend spine_box [lindex [$pin getAvgXY] 2]
}
set spine_low [tcl::mathfunc::min {*}$spine_box]
set spine_high [tcl::mathfunc::max {*}$spine_box]
set region_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set band [expr {$y > $spine_high ? "north" : ($y < $spine_low ? "south" : "spine")}]
  dict lappend region_sinks [expr {int($x / $region_width)}]_$band $iterm
}

set region_buffers {}
foreach region [lsort [dict keys $region_sinks]] {
  set sinks [dict get $region_sinks $region]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $tree_master clkbuf_region_$region]
  $buffer setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_region_$region]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend region_buffers $buffer
  puts [format "clock region %s: %d sinks, buffer at (%.1f, %.1f)" $region [llength $sinks] \
    [expr {$sum_x / [llength $sinks] / $microns}] [expr {$sum_y / [llength $sinks] / $microns}]]
}

# TRUNK
# The trunk runs along the spine's middle with a tree buffer every 80 um, and a stop buffer hangs on
# it at each slice column and each region buffer. A stop feeds a tap buffer beside each of its
# slices' clock pins, or its region buffer. With a trunk buffer at every stop as well, the trunk
# took 700 ps to the east edge at SS. Hung on taps of the register tree instead, the slices were
# clocked 10 to 280 ps late, since no tap near a slice was early enough (run R06). The trunk is
# built before the region trees, so that the tree builder's net repair sees the region buffers
# where they will be driven from.
#
# From the clock port on the west edge a feeder runs to the middle of the stops, and the trunk
# splits there into an east and a west branch. Run straight from the port, the trunk put the
# western stops 640 um of wire ahead of the eastern ones, and their chains of up to 18 BUFx4 made
# up the difference at SS only: at FF the chains ran about twice as fast and the trunk's wire did
# not, and the port registers spread from the fill router's, early on the longest chains, to the
# texels', late at the east end (52.7 ps at SS and 59.0 ps at FF from the mean, limit 50, run
# R23). Split at the middle, the stops lie at most 320 um of trunk apart, and both ends of the die
# sit at the same depth.
set port [$block findBTerm clk_tex]
set root_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {[$port_box xMax] + 3.0 * $microns}]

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

# STOPS
# A stop is a list of items, each {slice pin} or {region input registers}, keyed by its x in um.
set stops {}
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend stops [expr {round($x / $microns)}] [list slice $pin {}]
}
foreach buffer $region_buffers {
  set input [$buffer findITerm A]
  lassign [$input getAvgXY] found x y
  dict lappend stops [expr {round($x / $microns)}] [list region $input]
}
set spine_y 0.0
foreach pin $macro_clock_pins {
  set spine_y [expr {$spine_y + [lindex [$pin getAvgXY] 2] / [llength $macro_clock_pins]}]
}

set step [expr {80.0 * $microns}]
set stop_xs [lsort -integer [dict keys $stops]]
set middle [expr {([lindex $stop_xs 0] + [lindex $stop_xs end]) / 2.0 * $microns}]
# The feeder's buffers stand evenly, the last one at the split.
set segments [expr {int(ceil(($middle - $port_x) / $step))}]
set driver_net $root_net
for {set trunk 0} {$trunk < $segments} {incr trunk} {
  set x [expr {$port_x + ($trunk + 1) * ($middle - $port_x) / $segments}]
  lassign [add_buffer clkbuf_trunk_$trunk $tree_master $x $spine_y] buffer net
  [$buffer findITerm A] connect $driver_net
  set driver_net $net
}
set split_net $driver_net
puts [format "clock trunk: feeder of %d buffers to the split at %.1f um" $trunk [expr {$middle / $microns}]]

set east_stops {}
set west_stops {}
foreach stop $stop_xs {
  if {$stop * $microns >= $middle} {
    lappend east_stops $stop
  } else {
    set west_stops [linsert $west_stops 0 $stop]
  }
}
set branches [list 1 $east_stops -1 $west_stops]
set stop_buffers {}
foreach {direction branch} $branches {
  set x $middle
  set driver_net $split_net
  foreach stop $branch {
    set goal [expr {$stop * $microns}]
    while {$direction * ($goal - $x) > $step} {
      set x [expr {$x + $direction * $step}]
      lassign [add_buffer clkbuf_trunk_$trunk $tree_master $x $spine_y] buffer net
      [$buffer findITerm A] connect $driver_net
      set driver_net $net
      incr trunk
    }
    lassign [add_buffer clkbuf_stop_$stop $tree_master $goal $spine_y] stop_buffer stop_net
    [$stop_buffer findITerm A] connect $driver_net
    dict set stop_buffers $stop $stop_buffer
    foreach item [dict get $stops $stop] {
      lassign $item kind pin
      $pin disconnect
      if {$kind eq "slice"} {
        lassign [$pin getAvgXY] found pin_x pin_y
        set tap_y [expr {$pin_y + ($pin_y > $spine_y ? -2.0 : 2.0) * $microns}]
        lassign [add_buffer clkbuf_slice_[[$pin getInst] getName] $tree_master $pin_x $tap_y] tap tap_net
        [$tap findITerm A] connect $stop_net
        $pin connect $tap_net
      } else {
        $pin connect $stop_net
      }
    }
  }
}
detailed_placement

# REGION TREES
# Nets behind clock gates and the fabric clock get trees only if they are named.
set tree_nets [lmap buffer $region_buffers {[[$buffer findITerm Y] getNet] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm clk_fab] getNet] getName]
clock_tree_synthesis {*}$tree_options -clk_nets [join $tree_nets " "]

# The tree builder can still clone a region buffer whose sinks lie apart, and leaves the clone's
# sinks without a tree. Those nets get their trees in a second pass.
set clone_nets {}
foreach inst [$block getInsts] {
  if {[string match clone_*_clkbuf_region_* [$inst getName]]} {
    lappend clone_nets [[[$inst findITerm Y] getNet] getName]
    lappend region_buffers $inst
  }
}
puts "region buffers cloned by the tree builder: [llength $clone_nets]"
if {[llength $clone_nets]} {
  clock_tree_synthesis {*}$tree_options -clk_nets [join $clone_nets " "]
}
