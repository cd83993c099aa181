# OUTLINE
set row_height 0.27
set site_width 0.054
set core_width [expr {2593 * $site_width}]
set core_height [expr {422 * $row_height}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set core_middle [expr {$margin + $core_width / 2}]

# DATA MACROS
# Four bank columns of three, in two facing pairs whose pins face a logic channel each.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set data_macros [macros_of fakeram7_128x64]
set tag_macros [macros_of fakeram7_64x28]
if {[llength $data_macros] != 12 || [llength $tag_macros] != 2} {
  error "expected 12 data and 2 tag macros, found [llength $data_macros] and [llength $tag_macros]"
}

set data_master [[ord::get_db] findMaster fakeram7_128x64]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
# A gap of ten M4 pitches between stacked macros keeps the read_data[0] pin at a macro's lower edge
# clear of the macro below it (8 M4 spacings that the router could not mend in run R05).
set macro_gap 0.48
set column_height [expr {3 * $data_height + 2 * $macro_gap}]
# The macros' M4 pins sit on the M4 tracks when their origin is on the 0.048 um track pitch.
set m4_pitch 0.048
set column_bottom [expr {floor(($core_top - $column_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set channel_width [expr {($core_width - 4 * $data_width) / 2}]

set column_left [list \
  $core_left \
  [expr {$core_left + $data_width + $channel_width}] \
  [expr {$core_right - 2 * $data_width - $channel_width}] \
  [expr {$core_right - $data_width}]]
set column_orient {MY R0 MY R0}

set index 0
foreach name $data_macros {
  set bank [expr {$index / 3}]
  set row [expr {$index % 3}]
  place_macro -macro_name $name \
    -location [list [lindex $column_left $bank] [expr {$column_bottom + $row * ($data_height + $macro_gap)}]] \
    -orientation [lindex $column_orient $bank]
  incr index
}

# TAG MACROS
# Both tags face a compare gap at the middle of the band, next to the input register.
set tag_master [[ord::get_db] findMaster fakeram7_64x28]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set compare_gap 10.8
set tag_bottom [expr {$core_bottom + 20 * $row_height}]
place_macro -macro_name [lindex $tag_macros 0] \
  -location [list [expr {$core_middle - $compare_gap / 2 - $tag_width}] $tag_bottom] -orientation MY
place_macro -macro_name [lindex $tag_macros 1] \
  -location [list [expr {$core_middle + $compare_gap / 2}] $tag_bottom] -orientation R0

# CHANNEL BUDGETS
# The channels hold only the row assembly, write data and texel select of their two banks, so the
# decoder is kept in the band by a density cap.
set channel_density 45
set macro_halo 1.08
set channel_spans [list \
  [list [expr {$core_left + $data_width}] [expr {$core_left + $data_width + $channel_width}]] \
  [list [expr {$core_right - $data_width - $channel_width}] [expr {$core_right - $data_width}]]]
foreach span $channel_spans {
  create_blockage -region [list [lindex $span 0] $column_bottom [lindex $span 1] $core_top] \
    -max_density $channel_density
}

# MACRO HALOS
# The power grid leaves a 1.08 um halo round each macro (the macro grids' -halo in pdn_grid.tcl):
# the core grid's M5 straps stop at its edge and the macro grids' straps cover only the macro, so
# the M2 rails of a row inside it are fed sideways. Cells there dropped 5.04 mV (R12, against
# 3.15 mV allowed). A hard placement blockage over each halo keeps cells out of it.
foreach name [concat $data_macros $tag_macros] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set x1 [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $macro_halo)}]
  set y1 [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}]
  set x2 [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}]
  set y2 [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}
