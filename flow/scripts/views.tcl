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

# The top drives each slice's clock pin from a BUFx12 of its own, with about this slew.
set clock_slew [dict get {ss 20 tt 14 ff 11} $corner]
set_input_transition $clock_slew [get_ports clk_tex]

# The model is written without the SDC's driving cells and port loads, so that its arcs don't count
# the port buffer or the port load a second time at the top. The load is kept out of the session
# altogether, because write_timing_model sets it aside only after the output nets have been reduced
# with it.
rename set_driving_cell set_driving_cell_from_sdc
rename set_load set_load_from_sdc
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc constraints/$level.func.sdc
rename set_driving_cell {}
rename set_load {}
rename set_driving_cell_from_sdc set_driving_cell
rename set_load_from_sdc set_load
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

# CHECK TABLES
# write_timing_model writes each input's setup and hold as one number, timed from an ideal edge at the
# pin and without the SDC's derates, and the top derates no check. The checks are timed again here with
# the derates at each input slew below. CRPR is off meanwhile, so that the credit against the SDC's
# reference register stays out of the margins.
set input_slews {10 20 40 80 160 320 640}
set max_input_slew 320
set data_inputs [all_inputs -no_clocks]
set margins {}
sta::set_crpr_enabled 0
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
          continue
        }
        set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set clock [$path_end target_clk_delay]
        if {[$path_end min_max] eq "max"} {
          set side setup
          set margin [expr {$data - $clock + [$path_end margin]}]
        } else {
          set side hold
          set margin [expr {$clock - $data + [$path_end margin]}]
        }
        set key [list $name $side $edge $slew]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
}
sta::set_crpr_enabled 1

# EARLY OUTPUT ARCS
# write_timing_model writes one clock-to-output delay per output, from the latest path, which served
# hold as well. Each output also gets an arc from its earliest path, and the timer takes the later arc
# for setup and the earlier one for hold. Both are nominal, as the top derates them itself.
unset_timing_derate
sta::worst_slack_cmd max
set early_shifts {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set arrivals {}
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![[[$path start_path] pin] is_top_level_port]} {
          lappend arrivals [$path arrival]
        }
      }
      $paths finish
      set found($side) [expr {[llength $arrivals] ? [tcl::mathfunc::$side {*}$arrivals] : ""}]
    }
    if {$found(min) ne "" && $found(max) ne "" && $found(max) > $found(min)} {
      dict set early_shifts $name $edge [sta::time_sta_ui [expr {$found(max) - $found(min)}]]
    }
  }
}

# Each scalar check in the model becomes a table of the input slew. The slew limit on each input makes
# the top repair and report any slew at a slice pin beyond the tables.
set file [open $view_dir/${level}_$corner.lib]
set lines [split [read -nonewline $file] "\n"]
close $file
set text {}
set pin ""
set side ""
set skip 0
foreach line $lines {
  if {$skip} {
    set skip 0
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (setup|hold)_rising;} $line -> side
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent] && ![info exists slew_template]} {
    set slew_template 1
    lappend text "${indent}lu_table_template(input_slew) \{"
    lappend text "${indent}  variable_1 : constrained_pin_transition;"
    lappend text "${indent}  index_1(\"[join $input_slews {, }]\");"
    lappend text "${indent}\}"
  }
  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
    set values {}
    foreach slew $input_slews {
      set key [list $pin $side $edge $slew]
      if {![dict exists $margins $key]} {
        error "no $side path from $pin $edge at $slew ps"
      }
      lappend values [format "%.5f" [sta::time_sta_ui [dict get $margins $key]]]
    }
    lappend text "${indent}${edge}_constraint(input_slew) \{"
    lappend text "${indent}  index_1(\"[join $input_slews {, }]\");"
    lappend text "${indent}  values(\"[join $values {, }]\");"
    set skip 1
    continue
  }
  lappend text $line
  if {[regexp {^(\s*)direction : input;$} $line -> indent] && [regexp {^\s*pin\(} [lindex $text end-1]]} {
    lappend text "${indent}max_transition : $max_input_slew;"
  }
}

# Each clocked output gets its early arc after the late one.
set lines $text
set text {}
set arc {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^(\s*)timing\(\) \{$} $line -> arc_indent]} {
    set arc [list $line]
    continue
  }
  if {![llength $arc]} {
    lappend text $line
    continue
  }
  lappend arc $line
  if {$line ne "$arc_indent\}"} {
    continue
  }
  lappend text {*}$arc
  if {[lsearch -regexp $arc {timing_type : rising_edge;}] >= 0 && [dict exists $early_shifts $pin]} {
    set edge ""
    foreach arc_line $arc {
      if {[regexp {^(\s*)timing_type : rising_edge;$} $arc_line -> indent]} {
        # The sdf_cond only keeps the reader from merging this arc into the late one.
        lappend text $arc_line "${indent}sdf_cond : \"early\";"
        continue
      }
      regexp {cell_(rise|fall)\(} $arc_line -> edge
      if {$edge ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $arc_line -> indent values]} {
        set shift [expr {[dict exists $early_shifts $pin $edge] ? [dict get $early_shifts $pin $edge] : 0}]
        set values [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}]
        set arc_line "${indent}values(\"[join $values {,}]\");"
        set edge ""
      }
      lappend text $arc_line
    }
  }
  set arc {}
}
set file [open $view_dir/${level}_$corner.lib w]
puts $file [join $text "\n"]
close $file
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
