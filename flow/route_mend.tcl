# Mending of the violations that a detailed route leaves on a partition
#
# The router is deterministic. Routing again only the nets that its markers
# name, over the same wires of every other net, gives back the same
# violations, and a marker between fixed shapes (a cell's pins against the
# supply grid or a neighbour's pins) is mended by no route at all. So each
# round changes the problem around every marker. It clears the wires of the
# signal nets that the markers name and of every signal net with a wire near
# a marker, on its layer or the next, in a window that grows by a micron a
# round. A marker that no wire reaches lies between fixed shapes, and each
# movable cell under it is placed again outside its present box, with new
# guides for its nets. The last round clears every signal wire apart from
# the clock nets' and routes the block in full, as the ECO does.
#
# route_mend runs the route by evaluating the command that its caller gives,
# at the global level, and returns the violations that are left. It stops
# the run with a FAIL line when the router leaves violations but the
# database holds no marker, when a marker cannot be read, and when a move
# leaves a cell in place or the placement illegal.

# The detailed router's markers (its category's source is DRT; the global
# router's congestion markers stay apart), as its report writes them: for
# each, its type, its sources (net:NAME, inst:NAME, iterm:INST/PIN,
# bterm:NAME), its box in microns and its layer. A record that does not read
# so stops the run.
proc route_mend_markers {block file} {
  set text ""
  foreach category [$block getMarkerCategories] {
    if {[$category getSource] ne "DRT"} {
      continue
    }
    $category writeTR $file
    set handle [open $file]
    append text [read $handle] "\n"
    close $handle
  }
  set markers {}
  set number {\s*(-?[0-9.]+)\s*}
  foreach record [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    if {![regexp "^\\s*(\[^\\n\]*)\\n\\s*srcs:(\[^\\n\]*)\\n\\s*bbox = \\($number,$number\\) - \\($number,$number\\)( on Layer (\\S+))?" \
          $record -> type sources x0 y0 x1 y1 -> layer]} {
      puts "FAIL: unread marker record: [string range $record 0 120]"
      exit 1
    }
    lappend markers [list [string trim $type] [string trim $sources] $x0 $y0 $x1 $y1 $layer]
  }
  if {[regexp -all {violation type:} $text] != [llength $markers]} {
    puts "FAIL: [regexp -all {violation type:} $text] marker records but [llength $markers] read"
    exit 1
  }
  return $markers
}

# The nets of one marker source, from its name. The report writes names
# without the escapes that the database keeps before brackets, so a name
# that is not found as written is looked up again with them.
proc route_mend_find {block kind name} {
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $object
}

proc route_mend_nets_of {block source} {
  if {![regexp {^(\w+):(.+)$} $source -> kind name]} {
    return {}
  }
  switch -- $kind {
    net {
      set net [route_mend_find $block Net $name]
      return [expr {$net eq "NULL" ? {} : [list $net]}]
    }
    inst {
      set inst [route_mend_find $block Inst $name]
      if {$inst eq "NULL"} {
        return {}
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
      return $nets
    }
    iterm {
      set cut [string last / $name]
      set inst [route_mend_find $block Inst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        return {}
      }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      return [expr {$iterm eq "NULL" ? {} : [list [$iterm getNet]]}]
    }
    bterm {
      set bterm [route_mend_find $block BTerm $name]
      return [expr {$bterm eq "NULL" ? {} : [list [$bterm getNet]]}]
    }
  }
  return {}
}

proc route_mend_signal {net} {
  return [expr {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}}]
}

# Wire shapes of the signal nets, binned on a grid of `bin` dbu, as lists of
# {net xmin ymin xmax ymax} under each bin's key
proc route_mend_wire_bins {block bin} {
  set bins [dict create]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![route_mend_signal $net]} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [[$shape cget -shape] getBox]
        set level [route_mend_level [$shape cget -layer]]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            dict lappend bins $i,$j [list $net $x0 $y0 $x1 $y1 $level]
          }
        }
      }
    }
  }
  return $bins
}

# Routing level of a layer; a cut layer counts as the metal above it
proc route_mend_level {layer} {
  if {$layer eq "NULL" || $layer eq ""} {
    return 0
  }
  set level [$layer getRoutingLevel]
  if {$level == 0 && [$layer getUpperLayer] ne "NULL"} {
    set level [[$layer getUpperLayer] getRoutingLevel]
  }
  return $level
}

# Signal nets with a wire shape that meets the box {x0 y0 x1 y1} (dbu) on a
# routing level within one of `level`
proc route_mend_nets_in {bins bin box level} {
  lassign $box x0 y0 x1 y1
  set nets [dict create]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach entry [dict get $bins $i,$j] {
        lassign $entry net sx0 sy0 sx1 sy1 shape_level
        if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0 && abs($shape_level - $level) <= 1} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return $nets
}

# Cells binned as the wire shapes are, and the cells whose box meets a box
proc route_mend_cell_bins {block bin} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins $i,$j [list $inst $x0 $y0 $x1 $y1]
      }
    }
  }
  return $bins
}

proc route_mend_cells_in {bins bin box} {
  lassign $box x0 y0 x1 y1
  set cells [dict create]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach entry [dict get $bins $i,$j] {
        lassign $entry inst sx0 sy0 sx1 sy1
        if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  return $cells
}

# Standard cells that the mend may move: placed, not fixed, not a tap or
# filler, and on no clock net, since a clock pin's new wire moves its
# registers' clock
proc route_mend_movable {inst} {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Each cell in `cells` is placed again outside its present box: a placement
# blockage covers the box while the detailed placer legalizes it, with every
# other cell locked. The global router then gives its nets new guides.
proc route_mend_move {block cells} {
  global_route -start_incremental
  set blockages {}
  set moving [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set moving [$inst getName] [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  utl::teeStringBegin
  set illegal [catch {check_placement -verbose} message]
  utl::teeStringEnd
  if {$illegal} {
    puts "FAIL: placement after the route mend's moves is not legal: $message"
    exit 1
  }
  foreach inst $cells {
    if {[$inst getLocation] eq [dict get $moving [$inst getName]]} {
      puts "FAIL: the route mend could not move [$inst getName]"
      exit 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[route_mend_signal $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}

# What a round clears and moves: the signal nets that the markers name, the
# signal nets with a wire within `window` dbu of a marker, and the movable
# cells under each marker that no wire reaches. Returns the chosen nets and
# cells (dicts by name) and the count of markers that no wire reaches.
proc route_mend_plan {block markers window} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {2 * $dbu}]
  set chosen [dict create]
  set unmatched {}
  foreach marker $markers {
    foreach source [lindex $marker 1] {
      set nets [route_mend_nets_of $block $source]
      if {![llength $nets]} {
        lappend unmatched $source
      }
      foreach net $nets {
        if {[route_mend_signal $net]} {
          dict set chosen [$net getName] $net
        }
      }
    }
  }
  if {[llength $unmatched]} {
    puts "route mend: marker sources without a net: [lrange [lsort -unique $unmatched] 0 9]"
  }
  set wires [route_mend_wire_bins $block $bin]
  set cells [route_mend_cell_bins $block $bin]
  set fixed 0
  set movers [dict create]
  foreach marker $markers {
    lassign $marker type sources x0 y0 x1 y1 layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      puts "FAIL: marker on unknown layer '$layer_name': $marker"
      exit 1
    }
    set level [route_mend_level $layer]
    set bx0 [expr {round($x0 * $dbu)}]
    set by0 [expr {round($y0 * $dbu)}]
    set bx1 [expr {round($x1 * $dbu)}]
    set by1 [expr {round($y1 * $dbu)}]
    if {![dict size [route_mend_nets_in $wires $bin [list $bx0 $by0 $bx1 $by1] $level]]} {
      incr fixed
      dict for {name inst} [route_mend_cells_in $cells $bin [list $bx0 $by0 $bx1 $by1]] {
        if {[route_mend_movable $inst]} {
          dict set movers $name $inst
        }
      }
    }
    set chosen [dict merge $chosen [route_mend_nets_in $wires $bin \
      [list [expr {$bx0 - $window}] [expr {$by0 - $window}] [expr {$bx1 + $window}] [expr {$by1 + $window}]] $level]]
  }
  return [list $chosen $movers $fixed]
}

proc route_mend {rounds route} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [detailed_route_num_drvs]
    if {$violations == 0} {
      return 0
    }
    set markers [route_mend_markers $block $::out/reports/route_mend_markers.rpt]
    if {![llength $markers]} {
      puts "FAIL: the router leaves $violations violations and the database holds no marker of them"
      exit 1
    }
    set window [expr {($round - 1) * $dbu}]
    lassign [route_mend_plan $block $markers $window] chosen movers fixed
    if {$round == $rounds} {
      foreach net [$block getNets] {
        if {[route_mend_signal $net] && [$net getSigType] ne "CLOCK"} {
          dict set chosen [$net getName] $net
        }
      }
      set reach "every signal net but the clock nets"
    } else {
      set reach [format "window %.1f um" [expr {$window / double($dbu)}]]
    }
    puts [format "route mend %d: %d violations at %d markers, %d of them reached by no wire; %d cells moved, %d nets cleared (%s)" \
      $round $violations [llength $markers] $fixed [dict size $movers] [dict size $chosen] $reach]
    if {[dict size $movers]} {
      route_mend_move $block [dict values $movers]
    }
    dict for {name net} $chosen {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    uplevel #0 $route
  }
  return [detailed_route_num_drvs]
}
