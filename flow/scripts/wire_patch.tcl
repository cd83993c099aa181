# Replaces the wires of the nets in a DEF NETS fragment on the routed database. Each net must
# exist with exactly the connections that the fragment lists; its old wire is destroyed and the
# fragment's paths, vias and patches are written in its place. The fragment is made by
# flow/scripts/route_one_net.sh on the database that the patch is for.
proc apply_wire_patch {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $file]
  set text [regsub -all -line {^\s*#.*$} [read $handle] ""]
  close $handle
  set patched 0
  foreach record [regexp -all -inline {\n\s*- [^;]*;} "\n$text"] {
    if {![regexp {^\s*- (\S+)(.*?)\+ USE SIGNAL(.*);} $record -> name connections routing]} {
      error "wire_patch: cannot read the record [string range [string trim $record] 0 80]"
    }
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "wire_patch: no net $name"
    }
    set wanted [lsort [regexp -all -inline {\(\s*\S+\s+\S+\s*\)} $connections]]
    set wanted [lsort [lmap pin $wanted {string map {\\ ""} [regsub -all {\s+} [string trim $pin "( )"] " "]}]]
    set present {}
    foreach iterm [$net getITerms] {
      lappend present "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend present "PIN [$bterm getName]"
    }
    if {[lsort $present] ne $wanted} {
      error "wire_patch: $name connects [lsort $present], the patch [lsort $wanted]"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set segments 0
    set body [regsub -all {\s+} [string trim $routing] " "]
    if {![regsub {^\+ ROUTED } $body "" body]} {
      error "wire_patch: $name has no routed wire in the patch"
    }
    foreach path [split [string map {" NEW " "\x01"} $body] "\x01"] {
      if {![regexp {^(\S+)\s+(.*)$} [string trim $path] -> layer_name rest]} {
        error "wire_patch: $name: cannot read the path $path"
      }
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "wire_patch: $name: no layer $layer_name"
      }
      $encoder newPath $layer ROUTED
      set x ""
      set y ""
      set rest [string trim $rest]
      while {$rest ne ""} {
        if {[regexp {^\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)\s*(.*)$} $rest -> px py ext rest]} {
          if {$px ne "*"} { set x $px }
          if {$py ne "*"} { set y $py }
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        } elseif {[regexp {^RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*(.*)$} $rest -> x1 y1 x2 y2 rest]} {
          $encoder addRect $x1 $y1 $x2 $y2
        } elseif {[regexp {^(\S+)\s*(.*)$} $rest -> via_name rest]} {
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} {
            error "wire_patch: $name: no technology via $via_name"
          }
          $encoder addTechVia $via
        }
        set rest [string trim $rest]
      }
      incr segments
    }
    $encoder end
    puts "wire_patch: $name rewired with $segments paths from $file"
    incr patched
  }
  if {$patched == 0} {
    error "wire_patch: no net in $file"
  }
  return $patched
}
