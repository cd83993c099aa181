# Replaces the wires of the nets in a DEF NETS fragment on the routed database. Each net must
# exist with exactly the connections that the fragment lists; its old wire is destroyed and the
# fragment's paths, vias and patches are written in its place. The fragment is made by
# flow/scripts/route_one_net.sh on the database that the patch is for (repair_marked_nets below).
set ::wire_patch_dir [file dirname [info script]]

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

# The markers in a region of a database, as the router's own checker reads them. The check runs
# in a session of its own: within the finish session, the check after a patch read the same
# markers as the check before it, the patched net's among them.
proc region_markers {odb box file} {
  exec env CHECK_ODB=$odb CHECK_BOX=$box CHECK_REPORT=$file openroad -no_init -threads 8 -exit \
    [file join $::wire_patch_dir check_region.tcl] > $file.log 2>@1
  set handle [open $file]
  set markers [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read $handle]]
  close $handle
  return $markers
}

# Rewires each net that a marker of the detailed router's report names, one at a time, and stops
# unless the net's markers are gone and no new marker stands in the region round its wire.
proc repair_marked_nets {report} {
  global level out_dir
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set name [string map {\\ ""} $name]
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  if {[regexp -all {violation type} $text] > 0 && [llength $nets] == 0} {
    error "wire_patch: the markers in $report name no net"
  }
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "wire_patch: no net $name in the database"
    }
    set box {}
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      set box [expr {$box eq "" ? [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] :
        [list [expr {min([lindex $box 0], [$rect xMin])}] [expr {min([lindex $box 1], [$rect yMin])}] \
          [expr {max([lindex $box 2], [$rect xMax])}] [expr {max([lindex $box 3], [$rect yMax])}]]}]
    }
    if {$box eq ""} {
      error "wire_patch: $name has no guides to route on"
    }
    set input $out_dir/wire_patch_in.odb
    write_db $input
    set before [region_markers $input $box $out_dir/wire_patch_before.rpt]
    set own 0
    foreach marker $before {
      foreach {-> other} [regexp -all -inline {net:(\S+)} $marker] {
        if {[string map {\\ ""} $other] eq $name} {
          incr own
          break
        }
      }
    }
    set fragment $out_dir/wire_patch_$count.def
    exec flow/scripts/route_one_net.sh $level $name $input $fragment >@stdout 2>@1
    apply_wire_patch $fragment
    set output $out_dir/wire_patch_out.odb
    write_db $output
    set after [region_markers $output $box $out_dir/wire_patch_after.rpt]
    foreach marker $after {
      if {[lsearch -exact $before $marker] < 0} {
        error "wire_patch: a new marker round $name: $marker"
      }
    }
    if {$own == 0 || [llength $after] > [llength $before] - $own} {
      error "wire_patch: $name: [llength $before] markers in its region before, [llength $after] after, $own of its own"
    }
    puts "wire_patch: $name: [llength $before] markers in its region before, [llength $after] after"
    file delete $input $output
    incr count
  }
  return $count
}
