# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own cells in the spine, bands and channels. The M8/M9 mesh
# covers the whole die with 10.8 um per rail, and its M9 straps are the supply pins under the bumps.
# M5 runs at twice the slice's density, because at 5.4 um the spine's register clusters drew up to
# 125 uA through each single-cut V2 to V4 stack. The M7 offset puts a strap of each rail in every
# channel between slice columns.
set mesh_pitch 10.8
set mesh_width 1.6
set mesh_offset 2.0
set rail_step [expr {$mesh_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.6
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing [expr {$rail_step - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts at the default pitch break the V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
# Each slice gets its own M7 straps at the same place in the slice, one of each rail every 2.7 um,
# over the slice's M6 supply pins. The top routes no signal on M7 over the slices (R11), so the
# landings can be as dense as the slice's own IR drop needs.
# The spine's first row starts 1.1 um above the lower slices, so its VSS rail lay 11 nm outside a
# 1.08 um halo and got no vias over the slices. The halo above and below a slice is half a rail pitch.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells bcd_slice -halo {1.08 0.54 1.08 0.54} \
  -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.7 -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

# BUMPS
# Each rail's bumps sit on a square pitch of three mesh straps (32.4 um), each on a crossing of an
# M8 and an M9 strap of its own rail, with the other rail's bumps half a pitch away in both
# directions. The flow has no bump cells, so their centres are written out as sign-off's
# power.sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_pitch [expr {3 * $mesh_pitch}]
set bump_edge 6.0
set first_x [expr {[ord::dbu_to_microns [$core xMin]] + $mesh_offset + $mesh_pitch}]
set first_y [expr {[ord::dbu_to_microns [$core yMin]] + $mesh_offset + $mesh_pitch}]
dict set bump_origin VDD [list $first_x $first_y]
dict set bump_origin VSS [list [expr {$first_x + $bump_pitch / 2}] [expr {$first_y + $bump_pitch / 2}]]

proc lattice {origin pitch low high} {
  set start [expr {$origin - floor(($origin - $low) / $pitch) * $pitch}]
  set points {}
  for {set value $start} {$value <= $high + 1e-6} {set value [expr {$value + $pitch}]} {
    lappend points [format %.3f $value]
  }
  return $points
}

proc write_sources {file sources} {
  puts $file "\[power\]"
  dict for {net points} $sources {
    puts $file "sources.$net = \["
    set count 0
    set line "  "
    foreach point $points {
      append line "\[\"[lindex $point 0]\", [lindex $point 1], [lindex $point 2]\], "
      if {[incr count] % 4 == 0} {
        puts $file [string trimright $line]
        set line "  "
      }
    }
    if {[string trim $line] ne ""} {
      puts $file [string trimright $line]
    }
    puts $file "\]"
  }
}

set bumps {}
dict for {net origin} $bump_origin {
  set columns [lattice [lindex $origin 0] $bump_pitch $bump_edge [expr {$die_width - $bump_edge}]]
  set rows [lattice [lindex $origin 1] $bump_pitch $bump_edge [expr {$die_height - $bump_edge}]]
  foreach x $columns {
    foreach y $rows {
      dict lappend bumps $net [list M9 $x $y]
    }
  }
}
set file [open $out_dir/bumps.toml w]
write_sources $file $bumps
close $file
puts "bumps: [llength [dict get $bumps VDD]] VDD, [llength [dict get $bumps VSS]] VSS"

# SLICE LANDINGS
# Each of the slice's M6 supply pins is one landing, so the slice's IR run is fed at their centres.
set slice_master [[ord::get_db] findMaster bcd_slice]
set landings {}
foreach net {VDD VSS} {
  foreach pin [[$slice_master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      set x [format %.3f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      set y [format %.3f [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      dict lappend landings $net [list M6 $x $y]
    }
  }
}
set file [open $out_dir/slice_landings.toml w]
write_sources $file $landings
close $file
puts "slice landings: [llength [dict get $landings VDD]] VDD, [llength [dict get $landings VSS]] VSS"
