# After pdngen: the top's M5 supply straps end 0.096 um short of each
# partition's edge, so in the center channel a lane pin on M5 that lies
# beside a strap can only leave through that gap, and the top's detailed
# route of commit 4af672b kept 43 to 60 spacing and short violations there
# (runs/pair_extension.rst): where an M8 strap crosses a strap's end, the
# via stack down to it fills that gap on M5 and M6. Each strap end within
# 0.2 um of a partition's top or bottom edge is cut back by a further 0.3 um,
# and every via and pad of its supply on the part removed goes with it,
# stacks included.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 0.2]
set setback [ord::microns_to_dbu 0.3]

set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
if {![llength $edges]} {
  utl::error FLW 951 "no partition instance to trim the straps at"
}

set trimmed 0
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set cuts {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y1 - $y0 <= $x1 - $x0} {
        continue
      }
      set new_y0 $y0
      set new_y1 $y1
      foreach edge $edges {
        lassign $edge edge_x0 edge_x1 edge_y0 edge_y1
        if {$x1 <= $edge_x0 || $x0 >= $edge_x1} {
          continue
        }
        if {$y1 <= $edge_y0 && $edge_y0 - $y1 <= $reach} {
          set new_y1 [expr {$y1 - $setback}]
        }
        if {$y0 >= $edge_y1 && $y0 - $edge_y1 <= $reach} {
          set new_y0 [expr {$y0 + $setback}]
        }
      }
      if {$new_y0 != $y0 || $new_y1 != $y1} {
        lappend cuts [list $box [$box getTechLayer] $x0 $x1 $y0 $y1 $new_y0 $new_y1]
      }
    }
    foreach cut $cuts {
      lassign $cut box layer x0 x1 y0 y1 new_y0 new_y1
      if {$new_y1 - $new_y0 < [ord::microns_to_dbu 1.0]} {
        utl::error FLW 952 "a strap at x [ord::dbu_to_microns $x0] um would be shorter than 1 um"
      }
      # vias, and the pads drawn beside them, that lie within the strap's
      # width and reach into a removed end
      foreach other_wire [[$block findNet $name] getSWires] {
        foreach other [$other_wire getWires] {
          if {$other eq $box || [$other xMin] < $x0 || [$other xMax] > $x1} {
            continue
          }
          if {([$other yMax] > $new_y1 && [$other yMin] < $y1) || ([$other yMin] < $new_y0 && [$other yMax] > $y0)} {
            odb::dbSBox_destroy $other
            incr removed
          }
        }
      }
      odb::dbSBox_create $swire $layer $x0 $new_y0 $x1 $new_y1 STRIPE
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
utl::info FLW 953 "$trimmed straps cut back by 0.3 um at partition edges, $removed vias and pads removed"
if {!$trimmed} {
  utl::error FLW 954 "no strap end lies near a partition edge"
}
