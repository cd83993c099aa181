set platform $::env(FLOW_HOME)/platforms/asap7

# SLICE ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(SLICE_LEF)
set abstract [[ord::get_db] findMaster bcd_slice]
if {$abstract eq "NULL"} {
  puts "handoff: FAIL $::env(SLICE_LEF) holds no bcd_slice"
  exit 1
}

# SLICE IN THE ROUTED TOP
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_ODB)
set routed [$top_db findMaster bcd_slice]
if {$routed eq "NULL"} {
  puts "handoff: FAIL $::env(TOP_ODB) holds no bcd_slice"
  exit 1
}

# Shapes in um, so that the two databases' units need not agree.
proc shapes {master} {
  set micron [[[$master getDb] getTech] getDbUnitsPerMicron]
  set lines [list [format "size %.4f %.4f" [expr {double([$master getWidth]) / $micron}] \
    [expr {double([$master getHeight]) / $micron}]]]
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend lines [format "%s %s %.4f %.4f %.4f %.4f" [$term getName] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
          [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
      }
    }
  }
  return [lsort $lines]
}
proc obstructions {master} {
  set micron [[[$master getDb] getTech] getDbUnitsPerMicron]
  set lines {}
  foreach box [$master getObstructions] {
    lappend lines [format "%s %.4f %.4f %.4f %.4f" [[$box getTechLayer] getName] \
      [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
      [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  }
  return [lsort $lines]
}

# PINS AND SIZE
set expected [shapes $abstract]
set found [shapes $routed]
set missing {}
set extra {}
foreach line $expected {
  if {[lsearch -sorted -exact $found $line] < 0} {
    lappend missing $line
  }
}
foreach line $found {
  if {[lsearch -sorted -exact $expected $line] < 0} {
    lappend extra $line
  }
}
puts "handoff: slice abstract [llength $expected] pin shapes, routed top [llength $found]"
if {[llength $missing] || [llength $extra]} {
  puts "handoff: FAIL the top was routed against a slice with other pins or size than $::env(SLICE_LEF)"
  foreach line [lrange $missing 0 4] {
    puts "  only in the abstract: $line"
  }
  foreach line [lrange $extra 0 4] {
    puts "  only in the routed top: $line"
  }
  exit 1
}

# The GDS rule of the flow accepts other obstructions too, so this is reported only.
if {[obstructions $abstract] ne [obstructions $routed]} {
  puts "handoff: note: the top was routed against other slice obstructions than $::env(SLICE_LEF)"
}
puts "handoff: the routed top's slice has the pins and size of $::env(SLICE_LEF)"
