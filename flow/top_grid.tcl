# Top power grid definitions, shared by the grid stage and the grid ECO
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump sites
# VDD bumps sit on a square lattice of the bump pitch and VSS bumps on the
# same lattice shifted by half a pitch in both axes. The lattice is centred
# on the die with every pad inside it.
set half_pitch [expr {$bump_pitch / 2}]
set sites [expr {int(floor(($side - $bump_pad) / $half_pitch)) + 1}]
set bump_origin [expr {($side - ($sites - 1) * $half_pitch) / 2}]
set bumps {}
for {set i 0} {$i < $sites} {incr i} {
  for {set j 0} {$j < $sites} {incr j} {
    if {($i % 2) != ($j % 2)} {
      continue
    }
    set net [expr {$i % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$bump_origin + $i * $half_pitch}] [expr {$bump_origin + $j * $half_pitch}]]
  }
}

# Core grid
# M1 and M2 rails, M5 and M6 straps for the top's own cells, then M7, M8
# and M9 over the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}

# M9 straps
# The straps stand on one pitch across the die. Those under a pad column
# take the net of its bumps. Each strap between two columns takes the net
# of the farther one, so that no point lies more than about 10 um from an
# M9 strap of either net.
set m9_width [dict get $m9_strap width]
set m9_pitch [expr {$half_pitch / [dict get $m9_strap count]}]
set half_pad [expr {$bump_pad / 2}]
set m9_straps [dict create]
for {set k [expr {-int(ceil($bump_origin / $m9_pitch))}]} {$bump_origin + ($k + 0.5) * $m9_pitch < $side} {incr k} {
  set x [expr {$bump_origin + ($k + 0.5) * $m9_pitch}]
  if {$x - $m9_width / 2 < $edge_margin || $x + $m9_width / 2 > $side - $edge_margin} {
    continue
  }
  set column [expr {round(($x - $bump_origin) / $half_pitch)}]
  if {abs($x - $bump_origin - $column * $half_pitch) > $half_pad} {
    incr column
  }
  dict set m9_straps $x [expr {$column % 2 ? "VSS" : "VDD"}]
}

# One stripe a strap, so the spacing given is only the layer's minimum
dict for {x net} $m9_straps {
  add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -spacing 0.04 \
    -pitch $bump_pitch -offset [expr {$x - $edge_margin}] -number_of_straps 1
}

# Via spacing
# The default via arrays between the upper straps break the deck's cut
# spacing (V6) and its M8 to M9 array rule, so their pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, which the top's M7 straps cross. The
# core straps stop half a halo short of a partition rather than at the
# rows' edge, since a rail on that edge gets no via stack to M5 and would
# hang on the rails beside it for the whole width of the centre.
define_pdn_grid -name partitions -macro -cells {mdu_port_ns mdu_port_ew} \
  -voltage_domains CORE -halo [lrepeat 4 [expr {$macro_halo / 2}]] -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 bars, which the core M5 straps cross.
define_pdn_grid -name srams -macro -cells $sram_masters \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

# Partition feed lines
# Each partition draws its current on the middle line of its supply pins,
# and the net whose bump column lies farther from that line gets the feed
# strap on the line itself.
proc nearest_column {x net} {
  global bump_origin half_pitch sites
  set best {}
  for {set i [expr {$net eq "VDD" ? 0 : 1}]} {$i < $sites} {incr i 2} {
    set column [expr {$bump_origin + $i * $half_pitch}]
    if {$best eq "" || abs($column - $x) < abs($best - $x)} {
      set best $column
    }
  }
  return $best
}

set partition_feeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {mdu_port_ns mdu_port_ew}} {
    continue
  }
  set box [lindex [[$inst findITerm VDD] getGeometries] 0 1]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set far_net VSS
  if {abs([nearest_column $centre VDD] - $centre) > abs([nearest_column $centre VSS] - $centre)} {
    set far_net VDD
  }
  lappend partition_feeds [list [$inst getName] $centre $far_net]
}

# Bump sources
# Each bump feeds the grid at points along the M9 straps under its pad, as
# its pad and via array do, rather than at one point.
proc write_bump_sources {path} {
  global block dbu bumps bump_pad bump_pitch bump_point_step m9_straps
  set m9 [[ord::get_db_tech] findLayer M9]
  set half_pad [expr {$bump_pad / 2}]
  set sources [dict create VDD {} VSS {}]
  foreach bump $bumps {
    lassign $bump net x y
    set under_pad 0
    dict for {strap strap_net} $m9_straps {
      if {abs($strap - $x) <= $half_pad} {
        if {$strap_net ne $net} {
          error "the $strap_net M9 strap at $strap runs under the $net bump at $x $y"
        }
        incr under_pad
      }
    }
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $m9 || [$wire isVia]} {
          continue
        }
        set centre [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        set bottom [expr {double([$wire yMin]) / $dbu}]
        set top [expr {double([$wire yMax]) / $dbu}]
        if {abs($centre - $x) > $half_pad || $bottom > $y || $top < $y} {
          continue
        }
        for {set offset [expr {-$half_pad + $bump_point_step / 2}]} {$offset < $half_pad} {set offset [expr {$offset + $bump_point_step}]} {
          set point [expr {$y + $offset}]
          if {$point >= $bottom && $point <= $top} {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point]
          }
        }
        incr found
      }
    }
    if {$found != $under_pad} {
      error "bump $net at $x $y sits over $found M9 straps of its net, expected $under_pad"
    }
  }

  set handle [open $path w]
  puts $handle "# Generated by flow/top_pdn.tcl from the top's power grid (make bumps-top). Do not edit."
  puts $handle [format "# %d VDD and %d VSS bumps on a %.0f um pitch, each fed at points on the M9 straps under its %.0f um pad." \
    [llength [lsearch -all -index 0 $bumps VDD]] [llength [lsearch -all -index 0 $bumps VSS]] $bump_pitch $bump_pad]
  puts $handle "\[power.sources\]"
  foreach net {VDD VSS} {
    puts $handle "$net = \["
    puts $handle "  [join [dict get $sources $net] ",\n  "],"
    puts $handle "\]"
  }
  close $handle
}

# Feed straps
# The sign-off solver ties a macro to the middle of each of its supply pins,
# so a partition's or an SRAM's whole current enters its pins on one line.
# Short straps stand on that line over the macro, each tied down to the
# pins or straps below and up to the straps above wherever a shape of its
# own net crosses it. They are drawn after the grid generator has run,
# because a macro grid of its own would keep the core straps off the macro.
proc add_feed_strap {inst net layer x width {widest 0}} {
  global block dbu feed_strap
  set tech [ord::get_db_tech]
  set level [string range $layer 1 end]
  set below [$tech findLayer M[expr {$level - 1}]]
  set above [$tech findLayer M[expr {$level + 1}]]
  set bottom [[$inst getBBox] yMin]
  set top [[$inst getBBox] yMax]
  set x [expr {round($x * $dbu)}]
  set half [expr {round($width * $dbu) / 2}]
  set spacing [expr {round([dict get $feed_strap spacing] * $dbu)}]

  # Nearest place clear of the other straps on the layer, within the feed
  # shift of the middle line. A strap of the same net within a strap's width
  # serves as the feed itself, widened towards the line where the layer
  # allows.
  set blockers {}
  foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer && [$shape yMax] > $bottom && [$shape yMin] < $top} {
          lappend blockers [list [$shape xMin] [$shape xMax] $supply]
        }
      }
    }
  }
  set places [list $x]
  foreach blocker $blockers {
    lassign $blocker x0 x1 supply
    if {$supply eq $net && $x0 < $x + 2 * $half && $x1 > $x - 2 * $half} {
      if {!$widest} {
        return served
      }
      set wide [expr {round($widest * $dbu)}]
      if {($x0 + $x1) / 2 > $x} {
        set x [expr {$x1 - $wide / 2}]
      } else {
        set x [expr {$x0 + $wide / 2}]
      }
      set half [expr {$wide / 2}]
      set places [list $x]
      break
    }
    lappend places [expr {$x0 - $spacing - $half}] [expr {$x1 + $spacing + $half}]
  }
  set chosen {}
  foreach place [lsort -command [list by_distance $x] $places] {
    set clear 1
    foreach blocker $blockers {
      lassign $blocker x0 x1 supply
      if {$supply eq $net && $x0 >= $place - $half && $x1 <= $place + $half} {
        continue
      }
      if {$x0 < $place + $half + $spacing && $x1 > $place - $half - $spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set chosen $place
      break
    }
  }
  if {$chosen eq "" || abs($chosen - $x) > round([dict get $feed_strap shift] * $dbu)} {
    return blocked
  }
  set x $chosen

  set vias {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] via_x via_y
        dict set vias "$via_x $via_y" 1
      }
    }
  }

  set crossings {}
  foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [$shape yMax] <= $bottom || [$shape yMin] >= $top} {
          continue
        }
        set shape_layer [$shape getTechLayer]
        if {$supply eq $net && ($shape_layer eq $below || $shape_layer eq $above) && [$shape xMin] < $x && [$shape xMax] > $x} {
          lappend crossings [list $shape_layer [expr {([$shape yMin] + [$shape yMax]) / 2}] [$shape getDY]]
        }
      }
    }
  }
  foreach geometry [[$inst findITerm $net] getGeometries] {
    lassign $geometry pin_layer rect
    if {$pin_layer eq $below && [$rect xMin] < $x && [$rect xMax] > $x} {
      lappend crossings [list $below [expr {([$rect yMin] + [$rect yMax]) / 2}] [$rect dy]]
    }
  }

  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$x - $half}] $bottom [expr {$x + $half}] $top STRIPE
  foreach crossing $crossings {
    lassign $crossing other y height
    lassign [feed_via [expr {$other eq $below ? $below : [$tech findLayer $layer]}] [expr {2 * $half}] $height] via copies
    set step [[$via getBBox] getDX]
    for {set i 0} {$i < $copies} {incr i} {
      set via_x [expr {$x + round(($i - ($copies - 1) / 2.0) * $step)}]
      if {![dict exists $vias "$via_x $y"]} {
        odb::dbSBox_create $wire $via $via_x $y STRIPE
      }
    }
  }
  return drawn
}

proc strap_clear {layer x width inst} {
  global block dbu feed_strap
  set x [expr {round($x * $dbu)}]
  set half [expr {round($width * $dbu) / 2}]
  set spacing [expr {round([dict get $feed_strap spacing] * $dbu)}]
  set bottom [[$inst getBBox] yMin]
  set top [[$inst getBBox] yMax]
  foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer && [$shape yMax] > $bottom && [$shape yMin] < $top
            && [$shape xMin] < $x + $half + $spacing && [$shape xMax] > $x - $half - $spacing} {
          return 0
        }
      }
    }
  }
  return 1
}

# Net of the nearest strap on the layer to the right of a line over a macro
proc nearest_strap_net {layer x inst} {
  global block dbu
  set x [expr {round($x * $dbu)}]
  set bottom [[$inst getBBox] yMin]
  set top [[$inst getBBox] yMax]
  set best {}
  set net {}
  foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer && [$shape yMax] > $bottom && [$shape yMin] < $top
            && [$shape xMin] > $x && ($best eq "" || [$shape xMin] < $best)} {
          set best [$shape xMin]
          set net $supply
        }
      }
    }
  }
  return $net
}

proc by_distance {centre a b} {
  return [expr {abs($a - $centre) < abs($b - $centre) ? -1 : (abs($a - $centre) > abs($b - $centre) ? 1 : 0)}]
}

# Via between a feed strap and a horizontal shape, taken from those that the
# grid generator made. A strap wider than any of them gets copies of a
# narrower one side by side, whose cuts then keep the array's pitch.
proc feed_via {lower strap_width shape_height} {
  global block
  set best {}
  foreach via [$block getVias] {
    if {[$via getBottomLayer] ne $lower} {
      continue
    }
    set width {}
    set fits 1
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {[$box_layer getType] ne "ROUTING"} {
        continue
      }
      if {[$box_layer getDirection] eq "VERTICAL"} {
        set width [$box getDX]
      } elseif {[$box getDY] > $shape_height} {
        set fits 0
      }
    }
    if {!$fits || $width eq "" || $strap_width % $width != 0 || [[$via getBBox] getDX] != $width} {
      continue
    }
    set copies [expr {$strap_width / $width}]
    if {$best eq "" || $copies < [lindex $best 1]} {
      set best [list $via $copies]
    }
  }
  if {$best eq ""} {
    error "no via from [$lower getName] for a [expr {$strap_width / 1000.0}] um strap over a [expr {$shape_height / 1000.0}] um shape"
  }
  return $best
}

proc add_feeds {} {
  global block dbu partition_feeds feed_strap sram_feed sram_masters
  set step [expr {[dict get $feed_strap width] + [dict get $feed_strap spacing]}]
  foreach feed $partition_feeds {
    lassign $feed name centre far_net
    set near_net [expr {$far_net eq "VDD" ? "VSS" : "VDD"}]
    set inst [$block findInst $name]
    set limit [dict get $feed_strap shift]
    foreach shift {0 0.05 -0.05 0.1 -0.1 0.15 -0.15 0.2 -0.2 0.25 -0.25 fail} {
      if {$shift eq "fail" || abs($shift) > $limit} {
        set shift 0
        break
      }
      set clear 1
      foreach x [list [expr {$centre + $shift}] [expr {$centre + $shift - $step}] [expr {$centre + $shift + $step}]] {
        if {![strap_clear M7 $x [dict get $feed_strap width] $inst]} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
    }
    set centre [expr {$centre + $shift}]
    foreach {net x} [list $far_net $centre $near_net [expr {$centre - $step}] $near_net [expr {$centre + $step}]] {
      set result [add_feed_strap $inst $net M7 $x [dict get $feed_strap width]]
      if {$result eq "blocked" && $net eq $far_net} {
        error "$name: no room for the $net feed strap at $x"
      }
      if {$result ne "drawn"} {
        puts [format "%s: %s feed at %.3f %s" $name $net $x [expr {$result eq "served" ? "left to the core strap beside it" : "left out for want of room"}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set pin [lindex [[$inst findITerm VDD] getGeometries] 0 1]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    foreach {layer width spacing} $sram_feed {
      set offset [expr {($width + $spacing) / 2}]
      set left VDD
      set right VSS
      if {[nearest_strap_net $layer $centre $inst] eq "VDD"} {
        lassign [list VSS VDD] left right
      }
      foreach {net x} [list $left [expr {$centre - $offset}] $right [expr {$centre + $offset}]] {
        set result [add_feed_strap $inst $net $layer $x $width [expr {$layer eq "M5" ? 0.48 : 0}]]
        if {$result ne "drawn"} {
          puts [format "%s: %s %s feed at %.3f %s" [$inst getName] $net $layer $x \
            [expr {$result eq "served" ? "left to the core strap beside it" : "left out for want of room"}]]
        }
      }
    }
  }
}

# Far-net windows
# The far net of a partition must carry the partition's whole current
# sideways to the pads of its own bump column, and M8 alone is too thin for
# that. Between the other net's pad straps and the first pad strap of the
# far net, M9 over the partition runs across as far-net bars on the M8
# tracks, and the other net's M9 straps there stop short of the partition.
proc add_far_windows {} {
  global block dbu partition_feeds m9_straps m9_strap bump_pad
  set tech [ord::get_db_tech]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set half_pad [expr {$bump_pad / 2}]
  set half_width [expr {[dict get $m9_strap width] / 2}]

  # Wide-metal spacing of M9
  set gap 1.0
  foreach feed $partition_feeds {
    lassign $feed name centre far_net
    set near_net [expr {$far_net eq "VDD" ? "VSS" : "VDD"}]
    set far_column [nearest_column $centre $far_net]
    set near_column [nearest_column $centre $near_net]
    set direction [expr {$far_column > $centre ? 1 : -1}]
    set inst [$block findInst $name]
    set bottom [[$inst getBBox] yMin]
    set top [[$inst getBBox] yMax]

    # Window between the pad straps of the two nets
    set start {}
    set end {}
    dict for {x net} $m9_straps {
      if {$net eq $near_net && abs($x - $near_column) <= $half_pad && ($start eq "" || $x * $direction > $start * $direction)} {
        set start $x
      }
      if {$net eq $far_net && abs($x - $far_column) <= $half_pad && ($end eq "" || $x * $direction < $end * $direction)} {
        set end $x
      }
    }
    if {$start ne ""} {
      set start [expr {$start + $direction * ($half_width + $gap)}]
    }
    if {$start eq "" || $end eq ""} {
      error "$name: no window between the pad straps of $near_net and $far_net"
    }
    set x0 [expr {round(min($start, $end) * $dbu)}]
    set x1 [expr {round(max($start, $end) * $dbu)}]
    puts [format "%s: %s window over M9 from %.3f to %.3f um" $name $far_net [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]

    # Other net's straps stop a gap short of the partition
    set cut_bottom [expr {$bottom - round($gap * $dbu)}]
    set cut_top [expr {$top + round($gap * $dbu)}]
    foreach wire [[$block findNet $near_net] getSWires] {
      foreach shape [$wire getWires] {
        set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {$centre_x < $x0 || $centre_x > $x1 || [$shape yMax] < $cut_bottom || [$shape yMin] > $cut_top} {
          continue
        }
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getTopLayer] getName] eq "M9"} {
            odb::dbSBox_destroy $shape
          }
          continue
        }
        if {[$shape getTechLayer] ne $m9} {
          continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] sx0 sy0 sx1 sy1
        odb::dbSBox_destroy $shape
        if {$sy0 < $cut_bottom} {
          odb::dbSBox_create $wire $m9 $sx0 $sy0 $sx1 $cut_bottom STRIPE
        }
        if {$sy1 > $cut_top} {
          odb::dbSBox_create $wire $m9 $sx0 $cut_top $sx1 $sy1 STRIPE
        }
      }
    }

    # The grid generator made each M9 strap a block pin as well, so the pins
    # are cut to the straps.
    set port [$block findBTerm $near_net]
    foreach bpin [$port getBPins] {
      set boxes {}
      set cut 0
      foreach box [$bpin getBoxes] {
        lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_layer bx0 by0 bx1 by1
        set box_centre [expr {($bx0 + $bx1) / 2}]
        if {$box_layer eq $m9 && $box_centre >= $x0 && $box_centre <= $x1 && $by1 > $cut_bottom && $by0 < $cut_top} {
          set cut 1
          if {$by0 < $cut_bottom} {
            lappend boxes [list $box_layer $bx0 $by0 $bx1 $cut_bottom]
          }
          if {$by1 > $cut_top} {
            lappend boxes [list $box_layer $bx0 $cut_top $bx1 $by1]
          }
        } else {
          lappend boxes [list $box_layer $bx0 $by0 $bx1 $by1]
        }
      }
      if {!$cut} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $port]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }

    # Far-net bars on the M8 tracks, tied down to the far net's M8 straps
    set rows {}
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {![$shape isVia] && [$shape getTechLayer] eq $m8 && [$shape yMin] >= $bottom && [$shape yMax] <= $top} {
            lappend rows [list $net [$shape yMin] [$shape yMax]]
          }
        }
      }
    }
    set supply [$block findNet $far_net]

    # M8 to M9 vias that the far net already has, as boxes
    set existing {}
    foreach other [$supply getSWires] {
      foreach shape [$other getWires] {
        if {[$shape isVia]} {
          set other_via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[$other_via getBottomLayer] eq $m8} {
            lappend existing [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }

    set wire [odb::dbSWire_create $supply ROUTED]
    # Arrays stand the generate rule's cut spacing (0.097 um, rounded up to
    # 0.1 um) apart from each other and from the grid's own arrays where the
    # far net's M9 straps cross its M8 straps. Abutted or overlapping arrays
    # put cuts of two arrays into each other (the seventh pass's GDS: 1,818
    # V8.W.1 and 639 V8.S.1-2 in the windows that sign-off's deck sampled).
    set cut_gap [expr {round(0.1 * $dbu)}]
    set bar_vias 0
    set skipped 0
    foreach row [lsort -unique $rows] {
      lassign $row net y0 y1
      odb::dbSBox_create $wire $m9 $x0 $y0 $x1 $y1 STRIPE
      if {$net ne $far_net} {
        continue
      }
      set via [lindex [feed_via $m8 [expr {round(2 * $half_width * $dbu)}] [expr {$y1 - $y0}]] 0]
      set via_width [[$via getBBox] getDX]
      set via_height [[$via getBBox] getDY]
      set y [expr {($y0 + $y1) / 2}]
      set vy0 [expr {$y - $via_height / 2 - $cut_gap}]
      set vy1 [expr {$y + $via_height / 2 + $cut_gap}]
      for {set x [expr {$x0 + $via_width / 2}]} {$x + $via_width / 2 <= $x1} {incr x [expr {$via_width + $cut_gap}]} {
        set vx0 [expr {$x - $via_width / 2 - $cut_gap}]
        set vx1 [expr {$x + $via_width / 2 + $cut_gap}]
        set clear 1
        foreach box $existing {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $vx1 && $bx1 > $vx0 && $by0 < $vy1 && $by1 > $vy0} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          incr skipped
          continue
        }
        odb::dbSBox_create $wire $via $x $y STRIPE
        lappend existing [list [expr {$x - $via_width / 2}] [expr {$y - $via_height / 2}] [expr {$x + $via_width / 2}] [expr {$y + $via_height / 2}]]
        incr bar_vias
      }
    }
    puts "$name: $bar_vias far-net bar vias, $skipped places left to the grid's own vias"
  }
}
