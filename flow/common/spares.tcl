# Spare gates

# Every input of a cluster, the flops' clocks included, is tied low by the cluster's own tie
# cell, and the outputs stay open. The spares come after the scan stitch and on no clock net,
# so no chain or tree takes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_mix $::env(SPARE_MIX)
set spare_regions $::env(SPARE_REGIONS)
set spare_window [expr {round($::env(SPARE_WINDOW) * $dbu)}]

# Find the registers of a region by their names
proc spare_registers {patterns} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  return $points
}

# Split a region's registers into parts of equal count
# Each cut goes across the longer side of the part's spread, so the parts tile the region in
# both directions. A part gives its registers nearest its middle first, since the middle of a
# spread region can lie among other logic, and the cluster takes the first with room.
proc spare_centres {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  if {$count == 1} {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]
    set ranked [lmap point $points {
      lassign $point px py
      list [expr {hypot($px - $x, $py - $y)}] $px $py
    }]
    return [list [lmap item [lsort -real -index 0 $ranked] { lrange $item 1 2 }]]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  concat [spare_centres [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_centres [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Measure the free row area in a square around a point, in dbu squared
# Cells that overlap after global placement are counted once each, so the figure errs low.
proc spare_free_area {x y side} {
  set block [ord::get_db_block]
  set half [expr {$side / 2}]
  set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  set free 0.0
  foreach row [$block getRows] {
    set free [expr {$free + [spare_overlap [$row getBBox] $window]}]
  }
  foreach inst [$block getInsts] {
    set free [expr {$free - [spare_overlap [$inst getBBox] $window]}]
  }
  return $free
}

# Measure the overlap of a box with a window, in dbu squared
proc spare_overlap {box window} {
  lassign $window x_min y_min x_max y_max
  set dx [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
  set dy [expr {min([$box yMax], $y_max) - max([$box yMin], $y_min)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Look up the cells of a cluster
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set cluster_area [expr {double([$tie_master getWidth]) * [$tie_master getHeight]}]
set cluster_cells 1
foreach {kind number} $spare_mix {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
  if {$master eq "NULL"} {
    error "Spares: the kit has no cell $kind"
  }
  set cluster_area [expr {$cluster_area + $number * double([$master getWidth]) * [$master getHeight]}]
  incr cluster_cells $number
}

# Create the clusters
# A cluster needs twice its own area free around its centre, so that legalization keeps it
# together and the later change has room to route.
set report [open $::env(REPORTS_DIR)/spares.txt w]
set spare_count 0
set cluster_count 0
foreach {region count patterns} $spare_regions {
  set points [spare_registers $patterns]
  if {[llength $points] == 0} {
    error "Spares: region $region finds no registers under $patterns"
  }
  if {[llength $points] < $count} {
    error "Spares: region $region has [llength $points] registers for $count clusters"
  }
  set cluster 0
  foreach candidates [spare_centres $points $count] {
    set prefix spare_${region}_$cluster
    set best ""
    foreach candidate $candidates {
      lassign $candidate x y
      set free [spare_free_area $x $y $spare_window]
      if {$free >= 2 * $cluster_area} {
        set best $candidate
        break
      }
    }
    if {$best eq ""} {
      error [format "Spares: no register of %s has %.0f um2 free within %.0f um; widen SPARE_WINDOW or move the region" \
        $prefix [expr {2 * $cluster_area / $dbu / $dbu}] $::env(SPARE_WINDOW)]
    }
    lassign $best x y
    set free [spare_free_area $x $y $spare_window]

    # Place the tie cell and its net
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    puts $report "${prefix}_tie sky130_fd_sc_hd__conb_1 $region $cluster"

    # Place the gates with every input on the tie net
    # Flops stay free of dont_touch, since the tree builder stops on one that is held. The
    # clock tree's repair hook holds them once the tree stands.
    foreach {kind number} $spare_mix {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          [$inst findITerm [$mterm getName]] connect $low
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
        puts $report "[$inst getName] [$master getName] $region $cluster"
      }
    }

    # Hold the tie net, so that no repair buffers it
    # A held net takes no new pin, so this comes after the gates are joined.
    $low setDoNotTouch 1
    puts [format "Spares: %s, %d cells at (%.1f, %.1f) um, %.0f um2 free within %.0f um" \
      $prefix $cluster_cells [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {$free / $dbu / $dbu}] $::env(SPARE_WINDOW)]
    incr spare_count $cluster_cells
    incr cluster
    incr cluster_count
  }
}
close $report

# Join the new cells to the supplies
global_connect
puts "Spares: $spare_count cells in $cluster_count clusters, listed in $::env(REPORTS_DIR)/spares.txt"
