# ----------------------------------------------------------------------
# supply_pins.tcl
# VDD and VSS pins at the ends of the met5 straps
# ----------------------------------------------------------------------

# The block is fed only where its met5 straps meet the west and east edges,
# so each pin covers the last few microns of a strap and no more.
set pin_length 3.2

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set met5  [[[ord::get_db] getTech] findLayer met5]
set die   [$block getDieArea]
set reach [expr { int(round($pin_length * $dbu)) }]

foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $met5 } {
        continue
      }
      if { [$wire xMin] == [$die xMin] } {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] \
          [expr { [$wire xMin] + $reach }] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
      if { [$wire xMax] == [$die xMax] } {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 [expr { [$wire xMax] - $reach }] [$wire yMin] \
          [$wire xMax] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if { $ends == 0 } {
    utl::error FLW 9541 "no met5 strap of $name reaches the die edge"
  }
  utl::info FLW 9542 "$name: $ends pins on met5 strap ends"
}
