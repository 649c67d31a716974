# End keep-outs at the supply grid's pads, for the detailed router
#
# Where an M5 strap meets an M2 rail, the grid's via stack leaves a pad on
# M3: the M3 enclosures of its M2-to-M3 and M3-to-M4 vias, 90 x 28 nm and
# 80 x 34 nm, so 90 nm across and 34 nm high together. The kit's design rule
# manual wants 25 nm between an edge of at most 36 nm, such as the pad's
# ends, and a longer edge (M3.S.2), and 27 nm to another edge of 24 to 36 nm
# (S.3). The technology LEF gives the router an end-of-line spacing only
# for edges under 25 nm, so the router keeps its 18 nm there, and signal M3
# on the next track runs 21 nm from the pad's ends.
#
# knn_pad_keepout_add covers every supply pad on the layers in
# KNN_PAD_KEEPOUT_LAYERS whose short side is at most 36 nm by a routing
# obstruction that reaches KNN_PAD_KEEPOUT nm past its short edges. The
# router keeps its minimum spacing of 18 nm from an obstruction, so with 9
# it keeps 27 nm from the pad's ends. knn_pad_keepout_remove takes the same
# obstructions off again, and nothing else: the top's PLL keep-out is made
# of obstructions too. Both run in the session of each detailed route,
# before and after it, so no database that a stage writes holds them.
#
# The pads on M2 lie inside the rails, whose ends are the rails' own and
# reach the core's edge, so M2 is not among the layers.

proc knn_pad_keepout_add { block } {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(KNN_PAD_KEEPOUT) * $dbu / 1000.0)}]
  set short [expr {round(36 * $dbu / 1000.0)}]
  set layers {}
  foreach name $::env(KNN_PAD_KEEPOUT_LAYERS) {
    set layer [$tech findLayer $name]
    if { $layer == "NULL" } {
      error "pad_keepout: no layer $name"
    }
    lappend layers $name
  }
  # The union of each via stack's shapes on a layer, as one box a place
  set pads [dict create]
  set via_boxes [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via == "NULL" } {
            set via [$sbox getBlockVia]
          }
          # Each via's boxes on the layers, read once a via
          set name [$via getName]
          if { ![dict exists $via_boxes $name] } {
            set boxes {}
            foreach box [$via getBoxes] {
              set layer [[$box getTechLayer] getName]
              if { $layer in $layers } {
                lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              }
            }
            dict set via_boxes $name $boxes
          }
          lassign [$sbox getViaXY] x y
          foreach box [dict get $via_boxes $name] {
            lassign $box layer bx0 by0 bx1 by1
            set shape [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
            set key [list $layer $x $y]
            if { [dict exists $pads $key] } {
              lassign [dict get $pads $key] x0 y0 x1 y1
              lassign $shape sx0 sy0 sx1 sy1
              set shape [list [expr {min($x0, $sx0)}] [expr {min($y0, $sy0)}] \
                           [expr {max($x1, $sx1)}] [expr {max($y1, $sy1)}]]
            }
            dict set pads $key $shape
          }
        } elseif { [[$sbox getTechLayer] getName] in $layers } {
          dict set pads [list [[$sbox getTechLayer] getName] wire [llength [dict keys $pads]]] \
            [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set ::knn_pad_keepouts {}
  dict for {key shape} $pads {
    lassign $shape x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if { $height <= $short } {
      set x0 [expr {$x0 - $reach}]
      set x1 [expr {$x1 + $reach}]
    }
    if { $width <= $short } {
      set y0 [expr {$y0 - $reach}]
      set y1 [expr {$y1 + $reach}]
    }
    if { $width > $short && $height > $short } {
      continue
    }
    lappend ::knn_pad_keepouts [odb::dbObstruction_create $block \
      [$tech findLayer [lindex $key 0]] $x0 $y0 $x1 $y1]
  }
  puts "pad_keepout: [llength $::knn_pad_keepouts] supply pads on $layers covered\
 $::env(KNN_PAD_KEEPOUT) nm past their short edges"
}

proc knn_pad_keepout_remove { block } {
  if { ![info exists ::knn_pad_keepouts] } {
    error "pad_keepout: no keep-outs of this session to remove"
  }
  foreach obstruction $::knn_pad_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "pad_keepout: [llength $::knn_pad_keepouts] keep-outs removed,\
 [llength [$block getObstructions]] obstructions left"
  unset ::knn_pad_keepouts
}
