# Global route end

# Route every net again once the repairs are in, and repair antennas on that route
# The flow's repairs add and move cells and route only the changed nets, which left a few gcell
# edges over capacity where a full route found none. Antenna repeaters then change the routes
# again, so the route and the repair alternate until a full route has neither overflow nor an
# antenna violation. Detailed routing must start from such a route. An edge counts as overflow
# when no track is left on it, not when it only uses tracks that the layer adjustments held back.
# The antenna repair keeps 30% below the kit's ratios, because a detailed route can gather more
# metal on one layer than its global route foretells, and the macros' pins carry gate area only
# from their views.
set block [ord::get_db_block]

# Close the horizontal layers over the hardened partitions
# A partition's north pins lie in a row of gcells that is almost all block, where its obstructions
# leave one met5 track between the grid's straps. Nets from the pins then ran along that track
# over the partition, over capacity, where the channel above had room. The gcells over each
# partition, up to the row boundary above its edge, lose their horizontal capacity, and the
# vertical layers still reach the pins. SRAMs are left out, since their side pins are on met3.
proc env_or_empty {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}
set dbu [$block getDbUnitsPerMicron]
set rows_y [[$block getGCellGrid] getGridY]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer getDirection] eq "HORIZONTAL"} {
    lappend layers [$layer getName]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [env_or_empty HARDENED_BLOCKS]} {
    continue
  }
  set box [$inst getBBox]
  set top [$box yMax]
  foreach y $rows_y {
    if {$y >= $top} {
      set top $y
      break
    }
  }
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] $top] { expr {double($value) / $dbu} }]
  foreach layer $layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

set clean 0
for {set round 1} {$round <= 6} {incr round} {
  # Drop the markers of the route before, which a clean route would report again
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }

  # Route every net
  # An edge over the capacity that the layer adjustments leave, while tracks stay free on it,
  # is no overflow: the adjustments only hold tracks back for the detailed router. The router's
  # own summary tells the two apart, so its messages are read as well as printed.
  set report $::env(REPORTS_DIR)/congestion_end_$round.rpt
  file delete -force $report
  with_output_to_variable messages {
    global_route -congestion_iterations 30 -congestion_report_file $report
  }
  puts -nonewline $messages
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    set edges [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  set hard $edges
  set tracks 0
  set summaries [regexp -all -inline -line {GRT-9010\] .*$} $messages]
  if {$edges > 0 && [llength $summaries]
      && [regexp {by (\d+) tracks; all have free tracks} [lindex $summaries end] -> tracks]} {
    set hard 0
  }

  # Check the route after a repair, and repair antennas
  if {$round > 1} {
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
    puts "Global route: round $round, $edges gcell edges over the adjusted capacity, $hard without a free track, $antennas nets over an antenna ratio"
    if {$hard == 0 && $antennas == 0} {
      set clean 1
      break
    }
  } else {
    puts "Global route: round $round, $edges gcell edges over the adjusted capacity, $hard without a free track"
  }
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}
if {!$clean} {
  error "Global route: no round ended without overflow and antenna violations, see $report"
}
if {$edges > 0} {
  puts "Global route: $edges gcell edges go over the adjusted capacity by $tracks tracks in all, each with free tracks, see $report"
}
