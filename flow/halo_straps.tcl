# M5 pairs beside the SRAM halos
#
# The core grid's M5 pairs stop at each SRAM's halo, so a row that meets an
# SRAM's side can run several microns of M1 and M2 rail to its nearest via
# stack up to M5. In the fourth pass that left the worst IR node of each
# partition beside an SRAM: the clock drivers of the input slices in the
# channel between a pair's pin edges on mdu_port_ew (1.03% on VSS), and the
# rows beside the class table on mdu_port_ns (1.09%).
#
# add_halo_straps puts a pair just outside the halo on each side of each
# SRAM that faces rows, where no core pair already stands within `reach` of
# the halo over the SRAM's height. The new pair is a copy of the nearest core
# pair that runs clear of every SRAM over that height, with all of its via
# stacks (M2 to M5 at each rail and M5 to M6 at each M6 strap), moved along
# x by whole steps of 0.144 um, the common multiple of the M1, M3 and M5
# track pitches, so that every copied via stays on its tracks. A side without
# room for a pair (another SRAM's halo or the core's edge) is left alone.
#
# It runs after the pins are placed, so the pin tracks, which must agree
# between mdu_port_ew and mdu_port_ns, do not depend on it.

proc halo_straps_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc add_halo_straps {halo reach clearance} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m5 [$tech findLayer M5]
  set step [expr {round(0.144 * $dbu)}]
  set halo_db [expr {round($halo * $dbu)}]
  set reach_db [expr {round($reach * $dbu)}]
  set clearance_db [expr {round($clearance * $dbu)}]
  set spacing_db [expr {round(0.072 * $dbu)}]

  # A source pair is looked for over the SRAM's height two rows short of the
  # core's edge, where the core's own stripes stop at different heights. The
  # copy then runs as far as the source's stripes do, up to the core's edge,
  # so that the rows between a corner SRAM and the edge get their via stacks
  # too: stopped two rows short, the pair beside the class table of
  # mdu_port_ns left the top row's VDD rail to the next core pair, and that
  # row held the level's worst IR node (0.84% at 17.90, 51.57 um).
  set edge_db [expr {round(0.54 * $dbu)}]
  set core [$block getCoreArea]

  # SRAM keep-outs: each block instance's box grown by the halo
  set keepouts {}
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo_db}] [expr {[$box yMin] - $halo_db}] \
      [expr {[$box xMax] + $halo_db}] [expr {[$box yMax] + $halo_db}]]
  }
  if {[llength $srams] == 0} {
    puts "FAIL: add_halo_straps found no SRAM"
    exit 1
  }

  # Core M5 straps of each supply: vertical stripes outside every keep-out.
  # The SRAMs' own stripes lie inside their keep-outs, which the room check
  # below covers.
  set straps [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] <= [$box getDX]} {
          continue
        }
        set inside 0
        foreach keepout $keepouts {
          lassign $keepout kx0 ky0 kx1 ky1
          if {[$box xMin] >= $kx0 && [$box xMax] <= $kx1 && [$box yMin] >= $ky0 && [$box yMax] <= $ky1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Pairs: a VDD stripe with a VSS stripe beside it, on either side
  set pairs [dict create]
  foreach vdd [dict get $straps VDD] {
    lassign $vdd x0 y0 x1 y1
    foreach vss [dict get $straps VSS] {
      lassign $vss sx0 sy0 sx1 sy1
      set gap [expr {max($sx0 - $x1, $x0 - $sx1)}]
      if {$gap > 0 && $gap < round(0.2 * $dbu) && $sy0 < $y1 && $y0 < $sy1} {
        set key "[expr {min($x0, $sx0)}] [expr {max($x1, $sx1)}]"
        set span [list [expr {max($y0, $sy0)}] [expr {min($y1, $sy1)}]]
        dict lappend pairs $key $span
      }
    }
  }
  if {[dict size $pairs] == 0} {
    puts "FAIL: add_halo_straps found no core M5 pair"
    exit 1
  }

  # A pair covers y0..y1 when one of its segments spans it whole
  proc pair_covers {spans y0 y1} {
    foreach span $spans {
      if {[lindex $span 0] <= $y0 && [lindex $span 1] >= $y1} {
        return 1
      }
    }
    return 0
  }

  # Neighbouring SRAMs can ask for the same pair where their heights meet,
  # and each via is made once.
  set made [dict create]
  set ::halo_straps_rects {}
  set added 0
  foreach sram $srams {
    lassign $sram name mx0 my0 mx1 my1
    set y0 [expr {max($my0 - $halo_db, [$core yMin] + $edge_db)}]
    set y1 [expr {min($my1 + $halo_db, [$core yMax] - $edge_db)}]
    set copy0 [expr {max($my0 - $halo_db, [$core yMin])}]
    set copy1 [expr {min($my1 + $halo_db, [$core yMax])}]
    foreach side {left right} {
      set edge [expr {$side eq "left" ? $mx0 - $halo_db : $mx1 + $halo_db}]

      # A core pair already near this side
      set near 0
      dict for {key spans} $pairs {
        lassign $key px0 px1
        set distance [expr {$side eq "left" ? $edge - $px1 : $px0 - $edge}]
        if {$distance >= 0 && $distance <= $reach_db && [pair_covers $spans $y0 $y1]} {
          set near 1
        }
      }
      if {$near} {
        continue
      }

      # The nearest core pair that runs clear over the SRAM's height
      set source ""
      set best ""
      dict for {key spans} $pairs {
        if {![pair_covers $spans $y0 $y1]} {
          continue
        }
        lassign $key px0 px1
        set distance [expr {abs(($px0 + $px1) / 2 - $edge)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set source $key
        }
      }
      if {$source eq ""} {
        puts "halo straps: $name $side: no core pair runs clear over its height"
        continue
      }
      lassign $source px0 px1
      set width [expr {$px1 - $px0}]

      # Whole steps that put the pair just outside the halo, and further out
      # past any stripe in the way, up to the reach
      if {$side eq "left"} {
        set target [expr {$edge - $clearance_db - $width}]
        set first [expr {int(floor(($target - $px0) / double($step))) * $step}]
        set direction -1
      } else {
        set target [expr {$edge + $clearance_db}]
        set first [expr {int(ceil(($target - $px0) / double($step))) * $step}]
        set direction 1
      }
      set room 0
      for {set shift $first} {abs($px0 + $shift + ($side eq "left" ? $width : 0) - $edge) <= $reach_db} {incr shift [expr {$direction * $step}]} {
        set nx0 [expr {$px0 + $shift}]
        set nx1 [expr {$px1 + $shift}]
        set room [expr {$nx0 >= [$core xMin] && $nx1 <= [$core xMax]}]
        foreach keepout $keepouts {
          lassign $keepout kx0 ky0 kx1 ky1
          if {$nx0 < $kx1 && $kx0 < $nx1 && $y0 < $ky1 && $ky0 < $y1} {
            set room 0
          }
        }
        foreach net {VDD VSS} {
          foreach strap [dict get $straps $net] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$nx0 - $spacing_db < $sx1 && $sx0 < $nx1 + $spacing_db && $y0 < $sy1 && $sy0 < $y1} {
              set room 0
            }
          }
        }
        if {$room} {
          break
        }
      }
      if {!$room} {
        puts "halo straps: $name $side: no room for a pair"
        continue
      }

      # Copy every supply shape of the source pair over the SRAM's height
      set shapes 0
      foreach net {VDD VSS} {
        set swire [lindex [[$block findNet $net] getSWires] 0]
        set copies {}
        foreach wire [[$block findNet $net] getSWires] {
          foreach box [$wire getWires] {
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$cx < $px0 || $cx > $px1} {
              continue
            }
            if {[$box isVia]} {
              if {$cy < $copy0 || $cy > $copy1} {
                continue
              }
              lassign [$box getViaXY] vx vy
              set via [$box getTechVia]
              if {$via eq "NULL"} {
                set via [$box getBlockVia]
              }
              lappend copies [list via $via [expr {$vx + $shift}] $vy [$box getWireShapeType]]
            } elseif {[$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]
                      && [$box xMin] >= $px0 && [$box xMax] <= $px1
                      && [$box yMin] < $y1 && [$box yMax] > $y0} {
              # Only the pair's own stripes over this height: an SRAM grid's
              # stripe at the same x further down is not part of the pair.
              lappend copies [list rect $m5 [expr {[$box xMin] + $shift}] [expr {max($copy0, [$box yMin])}] \
                [expr {[$box xMax] + $shift}] [expr {min($copy1, [$box yMax])}] [$box getWireShapeType]]
            }
          }
        }
        foreach copy $copies {
          if {[dict exists $made $net $copy]} {
            continue
          }
          dict set made $net $copy 1
          if {[lindex $copy 0] eq "via"} {
            lassign $copy kind via x y type
            odb::dbSBox_create $swire $via $x $y $type
          } else {
            lassign $copy kind layer x0 cy0 x1 cy1 type
            odb::dbSBox_create $swire $layer $x0 $cy0 $x1 $cy1 $type
            lappend ::halo_straps_rects [list $net $x0 $cy0 $x1 $cy1]
          }
          incr shapes
        }
      }
      incr added
      puts [format "halo straps: %s %s: pair from x %.3f moved %+.3f um to %.3f..%.3f, %d shapes" \
        $name $side [halo_straps_um $px0] [halo_straps_um $shift] [halo_straps_um $nx0] [halo_straps_um $nx1] $shapes]
    }
  }
  puts "halo straps: $added pairs added"
  check_halo_straps $::halo_straps_rects
  return $added
}

# Each new M5 stripe against every M5 shape of the other supply, vias'
# enclosures included: an overlap or a gap under the M5 spacing stops the
# floorplan, since it would be a supply short or a spacing fault in the GDS.
proc check_halo_straps {rects} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set spacing_db [expr {round(0.072 * [$tech getDbUnitsPerMicron])}]
  set shapes [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set boxes {}
          $box getViaBoxes boxes
        } else {
          set boxes [list $box]
        }
        foreach shape $boxes {
          if {[$shape getTechLayer] eq $m5} {
            dict lappend shapes $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
  # Pins on M5 count as the other supply of either net
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[$shape getTechLayer] eq $m5} {
          lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  dict lappend shapes VDD {*}$pins
  dict lappend shapes VSS {*}$pins
  set faults 0
  foreach rect $rects {
    lassign $rect net x0 y0 x1 y1
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    foreach shape [dict get $shapes $other] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$x0 - $spacing_db < $sx1 && $sx0 < $x1 + $spacing_db && $y0 - $spacing_db < $sy1 && $sy0 < $y1 + $spacing_db} {
        puts [format "halo straps: %s stripe at x %.3f..%.3f within %.3f um of %s M5 at %.3f..%.3f, y %.3f..%.3f" \
          $net [halo_straps_um $x0] [halo_straps_um $x1] [halo_straps_um $spacing_db] $other \
          [halo_straps_um $sx0] [halo_straps_um $sx1] [halo_straps_um $sy0] [halo_straps_um $sy1]]
        incr faults
      }
    }
  }
  if {$faults} {
    puts "FAIL: add_halo_straps: $faults new M5 stripes too close to the other supply"
    exit 1
  }
  puts "halo straps: [llength $rects] new M5 stripes clear of the other supply"
}
