set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)
# VIEW_STAGE picks the database: final (routed, with its SPEF), global_route (built tree, placement
# estimate with clock wires on M5) or placed (ideal clocks, placement estimate). The two early kinds let the top
# start before the slice is routed; VIEW_DIR is where the views go.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $out_dir}]
file mkdir $view_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count 4

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeram7_64x28.lef

# TIMING VIEWS OF ONE CORNER
# Each corner's model is written in a session of its own. With several corners loaded, the fast
# model took the slow clock-to-output delays and hid hold misses at the top.
suppress_message STA 1212
set process [string toupper $corner]
foreach flavor {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeram7_64x28.lib

switch $stage {
  final {
    read_db $out_dir/final.odb
    read_spef $out_dir/final.spef
    set ::clock_tree_built 1
  }
  global_route {
    read_db $out_dir/global_route.odb
    set ::clock_tree_built 1
  }
  placed {
    read_db $out_dir/placed.odb
    set ::clock_tree_built 0
  }
  default {
    error "unknown VIEW_STAGE $stage"
  }
}

# The model is written without driving cells, so that its arcs don't count the SDC's port buffer a
# second time at the top.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
read_sdc constraints/$level.func.sdc
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell
if {$stage ne "final"} {
  # Parasitics from the routing guides can't be estimated once they are read back from a file.
  source $platform/setRC.tcl
  if {$stage eq "global_route"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

# The mean clock arrival at the slice's registers, which its port budgets count from: the top
# balances the slice's clock pin so that this mean meets its own registers.
set latency [open $view_dir/${level}_$corner.latency w]
puts $latency [format "%.1f" [mean_clock_arrival clk_tex]]
close $latency

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef

  # Each obstruction is widened to the whole outline. The bloated ones end at the outermost shape,
  # which moves between placement and routing, and the top routed into the strip that the placed
  # slice's abstract left open there.
  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] \
    [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set file [open $view_dir/$level.lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no obstruction section in $view_dir/$level.lef"
  }
  set obstructions [regsub -all {RECT[^;]*;} [string range $text $start $end] $outline]
  set file [open $view_dir/$level.lef w]
  puts -nonewline $file [string replace $text $start $end $obstructions]
  close $file
}
