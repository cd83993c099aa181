# Counts the hold buffers of a database by the pins that their chains end at.
# Usage: ODB=build/LEVEL/STAGE.odb openroad -no_init -exit scripts/hold_classes.tcl
# A chain is a run of hold buffers (instances named hold<N>) from a driver that is not one; it ends
# at every pin that it reaches that is not a hold buffer's input, and counts once under each class.
read_db $::env(ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc end_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      return macro
    }
    return block
  }
  if {$pin eq "SI"} {
    return scan_in
  }
  if {[$master isSequential] && $pin eq "D"} {
    return data
  }
  return logic
}

set buffers 0
set chains 0
set classes {scan_in 0 data 0 logic 0 macro 0 block 0 port 0}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  # This buffer starts a chain: walk it.
  incr chains
  set found {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set out [[$current findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    if {[llength [$out getBTerms]]} {
      dict set found port 1
    }
    foreach iterm [$out getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend todo [$iterm getInst]
      } else {
        dict set found [end_class $iterm] 1
      }
    }
  }
  foreach class [dict keys $found] {
    dict incr classes $class
  }
}
puts "hold buffers: $buffers in $chains chains"
dict for {class count} $classes {
  puts "hold chains ending at $class: $count"
}
if {$buffers > 0 && $chains == 0} {
  error "hold buffers found but no chain start: the walk is wrong"
}
