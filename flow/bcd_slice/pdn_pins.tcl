# SUPPLY PINS
# Each place where a top M7 strap lands on an M6 strap becomes a pin of its own, so that the top's
# IR analysis feeds the slice's current in at every landing rather than at the centre of one long
# pin. The landing columns follow the top's slice grid: M7 straps 0.544 um wide every 2.7 um, VSS
# one strap pitch right of VDD.
set landing_pitch 2.7
set landing_width 0.544
dict set landing_first VDD 2.7
dict set landing_first VSS 3.788

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die_right [[$block getDieArea] xMax]
set half_width [ord::microns_to_dbu [expr {$landing_width / 2}]]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL" || $term eq ""} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }

  set columns {}
  for {set x [dict get $landing_first $net_name]} {[ord::microns_to_dbu $x] + $half_width < $die_right} \
      {set x [expr {$x + $landing_pitch}]} {
    lappend columns [ord::microns_to_dbu $x]
  }

  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} {
        continue
      }
      foreach x $columns {
        if {$x - $half_width < [$box xMin] || $x + $half_width > [$box xMax]} {
          continue
        }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m6 [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no M6 strap of $net_name crosses a landing column"
  }
  puts "supply pins: $count on $net_name"
}
