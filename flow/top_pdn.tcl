# Top power grid and bump sources
source [file join [file dirname [info script]] top_load.tcl]

load_design $out/2_1_floorplan.odb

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
# and M9 over the whole die. M9 straps run under the bump columns, VDD
# under VDD bumps and VSS under VSS bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
set m9_width [dict get $m9_strap width]
foreach shift [dict get $m9_strap offsets] {
  add_pdn_stripe -grid core -layer M9 -width $m9_width \
    -spacing [expr {$half_pitch - $m9_width}] -pitch $bump_pitch \
    -offset [expr {$bump_origin + $shift - $edge_margin}]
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

pdngen

# Distance from the farthest point of a span to the nearest via on it
proc via_reach {low high vias} {
  set vias [lsort -integer $vias]
  if {![llength $vias]} {
    return [expr {$high - $low}]
  }
  set reach [expr {max([lindex $vias 0] - $low, $high - [lindex $vias end])}]
  foreach left [lrange $vias 0 end-1] right [lrange $vias 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  return $reach
}

# Rails tied to the straps
# Every point of an M2 rail must lie within one M5 strap pitch of a via
# stack to M5.
set stack_reach [expr {int([dict get $m5_strap pitch] * $dbu)}]
foreach net {VDD VSS} {
  set stacks [dict create]
  set rails {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend stacks [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M2"} {
        lappend rails [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  set loose 0
  foreach rail $rails {
    lassign $rail x0 x1 y
    set xs {}
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    set reach [via_reach $x0 $x1 $xs]
    if {$reach > $stack_reach} {
      puts [format "%s rail at y %.3f, x %.3f to %.3f: %d via stacks, a point %.1f um from the nearest" \
        $net [expr {double($y) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [llength $xs] \
        [expr {double($reach) / $dbu}]]
      incr loose
    }
  }
  puts "$net: [llength $rails] M2 rails, $loose further than [dict get $m5_strap pitch] um from a via stack"
  if {$loose} {
    error "$loose $net rails are loosely tied to the M5 straps"
  }
}

# Partitions tied to the M7 straps
# A partition draws its current through its M6 supply pins, so every point
# of them must lie within one M7 strap pitch of a via up to the top's grid.
# The grid generator drops a strap without a message where a fixed pin
# stands too close to it, and this is where that shows.
set strap_reach [expr {int([dict get $m7_strap pitch] * $dbu)}]
set partitions 0
set loose 0
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        lappend vias [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {mdu_port_ns mdu_port_ew}} {
      continue
    }
    set pins 0
    set far 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] ne "M6"} {
          continue
        }
        set xs {}
        foreach via $vias {
          lassign $via x y
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            lappend xs $x
          }
        }
        set reach [via_reach [$rect xMin] [$rect xMax] $xs]
        if {$reach > $strap_reach} {
          puts [format "%s %s pin at y %.3f, x %.3f to %.3f: %d vias to M7, a point %.1f um from the nearest" \
            [$inst getName] $net [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}] [expr {double([$rect xMin]) / $dbu}] \
            [expr {double([$rect xMax]) / $dbu}] [llength $xs] [expr {double($reach) / $dbu}]]
          incr far
        }
        incr pins
      }
    }
    puts "[$inst getName] $net: $pins M6 pins, $far further than [dict get $m7_strap pitch] um from a via to M7"
    if {!$pins} {
      error "[$inst getName] has no M6 $net pins"
    }
    incr partitions
    incr loose $far
  }
}
if {$partitions != 8} {
  error "found $partitions partition supplies, expected 8"
}
if {$loose} {
  error "$loose partition supply pins are loosely tied to the M7 straps"
}

# Pins clear of straps
# A strap on a pin's track within a partition's depth of the die edge would
# block the straight wire that leaves the pin, so every such pin is an error.
set reach [[[$block findInst u_port_ym] getBBox] yMax]
set clearance [expr {int(0.072 * $dbu)}]
set strap_length [expr {2 * $dbu}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < $strap_length} {
        continue
      }
      lappend straps [list [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set blocked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x0 [expr {[$box xMin] - $clearance}]
      set y0 [expr {[$box yMin] - $clearance}]
      set x1 [expr {[$box xMax] + $clearance}]
      set y1 [expr {[$box yMax] + $clearance}]
      if {[$layer getDirection] eq "VERTICAL"} {
        set y0 [expr {$y0 - $reach}]
        set y1 [expr {$y1 + $reach}]
      } else {
        set x0 [expr {$x0 - $reach}]
        set x1 [expr {$x1 + $reach}]
      }
      foreach strap $straps {
        lassign $strap strap_layer sx0 sy0 sx1 sy1
        if {$strap_layer eq $layer && $sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
          puts "pin [$bterm getName] is blocked by a [$layer getName] strap at $sx0 $sy0 $sx1 $sy1"
          incr blocked
          break
        }
      }
    }
  }
}
if {$blocked} {
  error "$blocked pins are blocked by the grid"
}

# Bump sources
# Each bump feeds the grid at points along the M9 straps under its pad, as
# its pad and via array do, rather than at one point.
set m9 [[ord::get_db_tech] findLayer M9]
set half_pad [expr {$bump_pad / 2}]
set sources [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump net x y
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
  if {$found != [llength [dict get $m9_strap offsets]]} {
    error "bump $net at $x $y sits over $found M9 straps of its net"
  }
}

set handle [open $out/bumps.toml w]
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

write_db $out/2_2_pdn.odb
