set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$level eq "bcd_slice"} {
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $platform/lef/fakeram7_64x28.lef
} else {
  read_lef $::env(SLICE_DIR)/bcd_slice.lef
}

# TIMING VIEWS AT SS AND FF
# From the clock tree on, hold is repaired at both corners in one session. The SRAM views are typical
# only, so the same view serves both corners under the SDC's SRAM derates.
suppress_message STA 1212
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach flavor {LVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  if {$level eq "bcd_slice"} {
    read_liberty -corner $corner $nldm/fakeram7_128x64.lib
    read_liberty -corner $corner $nldm/fakeram7_64x28.lib
  } else {
    read_liberty -corner $corner $::env(SLICE_DIR)/bcd_slice_${corner}.lib
  }
}

# ROUTING LAYERS
if {$level eq "bcd_slice"} {
  set top_routing_layer M6
} else {
  set top_routing_layer M7
}

# CELL CHOICE
proc choose_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL* *_ASAP7_75t_R}
}

# WIRE MODELS
# The platform's clock wire (51 ohm/um) is far above M5 (19 ohm/um), where the tree is routed.
proc set_wires {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The SDC adds a reference pin to the port delays once the tree is built.
set ::clock_tree_built 0
# The modes hold scan_en by case analysis, so the stages from the tree on saw a constant net.
# repair_design left its tree as placed, and clock gates' SE pins at its far ends reached 0.76 ns of
# slew once routed. Hold repair never saw the scan-in pins, and the scan hops between the top's clock
# gate groups missed hold in shift mode (both in run R11). The enable is therefore free in the flow,
# so that its tree is repaired for slew and the scan-in pins for hold. Its own paths into the SE
# pins are never timed at sign-off, where both modes hold it constant, and are left out here too.
proc read_constraints {} {
  global level
  read_sdc constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc load_stage {stage} {
  global out_dir level
  read_db $out_dir/$stage.odb
  set_wires
  if {$::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints
  choose_cells
}

# SLACK BY CORNER
proc report_corners {title} {
  puts "slack $title"
  foreach corner {ss ff} {
    puts [format "  %s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
