# Mending of the violations that a detailed route leaves on a partition
#
# The router works on the whole block for its rounds and then leaves what it
# could not settle. Each mend round takes the router's markers from the
# database, clears the wires of every signal net that a marker names, and of
# the nets that a marker's instance or pin joins, and routes those nets
# again over the wires of all others.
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

proc route_mend {rounds route} {
  set block [ord::get_db_block]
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
    puts [format "route mend %d: %d violations at %d markers; %d nets named, %d of them cleared" \
      $round $violations [llength $markers] [dict size $chosen] $cleared]
    uplevel #0 $route
  }
  return [detailed_route_num_drvs]
}
