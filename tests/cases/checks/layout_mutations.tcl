# Spoils one property of a database for the layout checks to catch.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc logic_cells {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

switch $::env(MUTATION) {
  slvt {
    # two cells in five become SLVT
    set count 0
    foreach inst [logic_cells $block] {
      set name [[$inst getMaster] getName]
      if {[incr count] % 5 >= 2 || ![regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL flavor]} {
        continue
      }
      set master [$db findMaster $flavor]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
  hold {
    # cells of an eighth of the area get the names that hold repair gives
    set cells [logic_cells $block]
    set total 0
    foreach inst $cells {
      set total [expr {$total + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    set renamed 0
    set index 0
    foreach inst $cells {
      if {$renamed > $total / 8} {
        break
      }
      set renamed [expr {$renamed + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
      $inst rename hold[expr {900000 + [incr index]}]
    }
  }
  channel {
    # the pairing partition moves 6 um east
    set pairing [$block findInst u_pairing]
    lassign [$pairing getLocation] x y
    $pairing setPlacementStatus PLACED
    $pairing setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
  }
  shrink {
    # a tenth of the cells leave the floorplan, so the core was sized too large
    set count 0
    foreach inst [$block getInsts] {
      if {[incr count] % 10 == 0 && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}
write_db $::env(MUTATED_ODB)
