# Mending of the violations that a detailed route leaves on a partition
#
# The router works on the whole block for its rounds and then leaves what it
# could not settle. Each mend round takes the router's markers from the
# database, clears the wires of every signal net that a marker names, and of
# the nets that a marker's instance or port joins, and routes those nets again
# over the wires of all others. From the second round on, the nets whose
# guides reach into a marker's box, grown by one micron more each round, lose
# their wires too, so that the router has room where the named nets alone
# found none. The clock nets keep their wires unless a marker names them.
#
# route_mend runs the route by evaluating the command that its caller gives,
# at the global level, and returns the violations that are left. It stops
# the run with a FAIL line when the router leaves violations but the
# database holds no marker, or when the markers name no net that can be
# routed again.

# The detailed router's markers (its category's source is DRT; the global
# router's congestion markers stay apart), as its report writes them: for
# each, its sources (net:NAME, inst:NAME, iterm:INST/PIN, bterm:NAME) and its
# box in microns. A record that does not read so stops the run.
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
    if {![regexp "^\\s*(\[^\\n\]*)\\n\\s*srcs:(\[^\\n\]*)\\n\\s*bbox = \\($number,$number\\) - \\($number,$number\\)" \
          $record -> type sources x0 y0 x1 y1]} {
      puts "FAIL: unread marker record: [string range $record 0 120]"
      exit 1
    }
    lappend markers [list [string trim $type] [string trim $sources] $x0 $y0 $x1 $y1]
  }
  if {[regexp -all {violation type:} $text] != [llength $markers]} {
    puts "FAIL: [regexp -all {violation type:} $text] marker records but [llength $markers] read"
    exit 1
  }
  return $markers
}

# The nets of one marker source, from its name
proc route_mend_nets_of {block source} {
  if {![regexp {^(\w+):(.+)$} $source -> kind name]} {
    return {}
  }
  switch -- $kind {
    net {
      set net [$block findNet $name]
      return [expr {$net eq "NULL" ? {} : [list $net]}]
    }
    inst {
      set inst [$block findInst $name]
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
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        return {}
      }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      return [expr {$iterm eq "NULL" ? {} : [list [$iterm getNet]]}]
    }
    bterm {
      set bterm [$block findBTerm $name]
      return [expr {$bterm eq "NULL" ? {} : [list [$bterm getNet]]}]
    }
  }
  return {}
}

proc route_mend_signal {net} {
  return [expr {$net ne "NULL" && $net ne "" && [$net getSigType] ni {POWER GROUND}}]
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
      puts "route mend $round: marker sources without a net: [lrange [lsort -unique $unmatched] 0 9]"
    }
    set named [dict size $chosen]
    set halo [expr {($round - 1) * $dbu}]
    if {$halo > 0} {
      set boxes {}
      foreach marker $markers {
        lassign [lrange $marker 2 5] x0 y0 x1 y1
        lappend boxes [list [expr {round($x0 * $dbu) - $halo}] [expr {round($y0 * $dbu) - $halo}] \
          [expr {round($x1 * $dbu) + $halo}] [expr {round($y1 * $dbu) + $halo}]]
      }
      foreach net [$block getNets] {
        if {[dict exists $chosen [$net getName]] || ![route_mend_signal $net] ||
            [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
          continue
        }
        foreach guide [$net getGuides] {
          set g [$guide getBox]
          set hit 0
          foreach b $boxes {
            lassign $b x0 y0 x1 y1
            if {[$g xMin] <= $x1 && [$g xMax] >= $x0 && [$g yMin] <= $y1 && [$g yMax] >= $y0} {
              set hit 1
              break
            }
          }
          if {$hit} {
            dict set chosen [$net getName] $net
            break
          }
        }
      }
    }
    if {![dict size $chosen]} {
      puts "FAIL: the router's $violations violations name no signal net to route again"
      exit 1
    }
    set cleared 0
    dict for {name net} $chosen {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts [format "route mend %d: %d violations at %d markers; %d nets named, %d within %.1f um of a marker; %d nets cleared" \
      $round $violations [llength $markers] $named [expr {[dict size $chosen] - $named}] \
      [expr {double($halo) / $dbu}] $cleared]
    uplevel #0 $route
  }
  return [detailed_route_num_drvs]
}
