set corner $::env(CORNER)
set mode $::env(MODE)
set process [dict get {ss SS ff FF} $corner]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/checks/flat_timing"}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
file mkdir $out_dir
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Each input defaults to the sign-off run's own file.
proc input {name default} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![file readable $path]} {
    puts "flat: $name $path is missing FAIL"
    exit 1
  }
  return $path
}

# LIBRARIES
# The kit's ICG passes no rising edge in OpenSTA while ENA or SE is held at 1, which leaves every
# register behind a gate untimed in shift mode. Sign-off mends the gate's arc, so the SEQ
# libraries are read from its copies.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set mended build/signoff/anatase_bcd/liberty[file normalize $nldm]
suppress_msg 1212
foreach flavor {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty [input SEQ_${flavor}_LIBERTY $mended/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib]
}
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeram7_64x28.lib

# NETLISTS
read_verilog [input SLICE_NETLIST build/signoff/bcd_slice/layout/final.v]
read_verilog [input TOP_NETLIST build/signoff/anatase_bcd/layout/final.v]
link_design -no_black_boxes anatase_bcd
set slices [get_cells -filter "ref_name == bcd_slice" *]
if {[llength $slices] != 8} {
  puts "flat: the top holds [llength $slices] slices FAIL"
  exit 1
}

# PARASITICS
# A flat layout's SPEF may divide names with '|', and the reader must be told.
proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics [input TOP_SPEF build/signoff/anatase_bcd/parasitics/$process.spef]
set slice_spef [input SLICE_SPEF build/signoff/bcd_slice/parasitics/$process.spef]
foreach slice $slices {
  read_parasitics $slice_spef -path [get_full_name $slice]
}
report_parasitic_annotation -report_unannotated > $out_dir/annotation_$corner.rpt

# Unused ports and tie cells that drive nothing need no parasitics, every other driver does.
set channel [open $out_dir/annotation_$corner.rpt]
set bare {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
      lappend bare $name
    }
  }
}
close $channel
if {[llength $bare]} {
  puts "flat: [llength $bare] loaded drivers have no parasitics, [lrange $bare 0 4] FAIL"
  exit 1
}

# CONSTRAINTS
# IDEAL_CLOCKS=1 serves a layout without a clock tree.
set ::clock_tree_built [expr {![info exists ::env(IDEAL_CLOCKS)] || !$::env(IDEAL_CLOCKS)}]

# Sign-off times the top on the slices' views, so its port budgets count from the mean arrival over
# the top's own registers. at_mean_arrival is shown only those while the SDC is read, because the
# slices' registers see the clock about 100 ps later at SS.
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers {args} {
  set found [all_registers_flat {*}$args]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  set own {}
  foreach pin $found {
    if {[[$pin instance] parent] eq [top_instance]} {
      lappend own $pin
    }
  }
  return $own
}
read_sdc constraints/anatase_bcd.$mode.sdc

# REFERENCE
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lassign [::clock_arrival::measure $clock] name registers means
  puts [format "reference: %s %s %s %s, mean %.1f ps over %d registers" $mode $corner $clock $label \
    [sta::time_sta_ui [lindex [dict values $means] 0]] [dict size $registers]]
}

rename sta::all_registers {}
rename sta::all_registers_flat sta::all_registers
set failed 0
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top's SDC has no derate for the SRAMs, which are timed here inside the slices, so the
# slice SDC's derates for their typical-only views are added.
set_timing_derate -early -cell_delay 0.70 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.50 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_check 1.43 [get_lib_cells */fakeram7_*]

# SLACK
set report $out_dir/${mode}_$corner.rpt
file delete $report
foreach {side word} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    puts "flat: $mode $corner $word no path is timed FAIL"
    set failed 1
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  puts [format "flat: %s %s %s wns %.1f ps tns %.1f ps %s" $mode $corner $word \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $verdict]
  if {$worst < 0} {
    set failed 1
  }
  report_checks -path_delay $side -group_path_count $path_count -format end -digits 1 >> $report
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report
}

if {$failed} {
  exit 1
}
