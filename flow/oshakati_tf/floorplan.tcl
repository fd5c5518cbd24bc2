# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Find the macros by master, in name order
foreach inst [$block getInsts] {
  lappend by_master([[$inst getMaster] getName]) $inst
}
foreach name [array names by_master] {
  set by_master($name) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $by_master($name)]
}
set partitions $by_master(seg_finder)
set coordinate_tables $by_master(sky130_sram_1kbyte_1rw1r_32x256_8)
set pt_tables $by_master(sky130_sram_1kbyte_1rw1r_8x1024_8)

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-22s %-4s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

# Find the lowest bottom edge at or above a height that puts an SRAM's top edge 0.8 um above a
# multiple of 6.9 um, where its pins routed cleanly
proc sram_bottom {lowest height} {
  expr {ceil(($lowest + $height - 0.8) / 6.9) * 6.9 + 0.8 - $height}
}

# Place the partitions in a row along the south edge, station 1 in the west
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set x $core_left
set y [expr {$core_bottom + $::env(HIT_STRIP)}]
foreach inst $partitions {
  place_at $inst $x $y R0
  set x [expr {$x + $partition_width + $::env(PARTITION_CHANNEL)}]
}
set partition_top [expr {$y + $partition_height}]

# Place the coordinate tables in two columns over the outer partitions
# Port 1 reads out of the top edge, so the lower table of a column stands upright and the upper one
# is mirrored to face it across the gap that holds both capture banks. The east column is mirrored
# again, so that the port 1 address pins face the zone logic in the middle.
lassign [size_of [lindex $coordinate_tables 0]] coordinate_width coordinate_height
set spacing $::env(MACRO_SPACING)
set lower [sram_bottom [expr {$partition_top + $spacing}] $coordinate_height]
set upper [sram_bottom [expr {$lower + $coordinate_height + $spacing}] $coordinate_height]
lassign $coordinate_tables west_lower west_upper east_upper east_lower
set east_x [expr {$core_right - $coordinate_width}]
place_at $west_lower $core_left $lower R0
place_at $west_upper $core_left $upper MX
place_at $east_lower $east_x $lower MY
place_at $east_upper $east_x $upper R180

# Place the pT tables in a row along the north edge, upright, reading out towards the track strip
lassign [size_of [lindex $pt_tables 0]] pt_width pt_height
set count [llength $pt_tables]
set row_width [expr {$count * $pt_width + ($count - 1) * $spacing}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set x [expr {$core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]
set y [sram_bottom [expr {$upper + $coordinate_height + $spacing}] $pt_height]
foreach inst $pt_tables {
  place_at $inst $x $y R0
  set x [expr {$x + $pt_width + $spacing}]
}

# Cut the rows round the macros
# Rows shorter than 14 um would get no tap, so they are dropped. The side halo is half a partition
# channel or more, so the channels stay plain.
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Keep the placer out of the channels between SRAMs side by side
# Cells there would choke the routes into the pins at the channel mouths. The blockage is soft, so
# that legalization and repair can still put address drivers there.
set srams [concat $coordinate_tables $pt_tables]
foreach a $srams {
  foreach b $srams {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMax] > [$box_b xMin] || [$box_b xMin] - [$box_a xMax] > 2 * $spacing * $dbu} {
      continue
    }
    set bottom [expr {max([$box_a yMin], [$box_b yMin])}]
    set top [expr {min([$box_a yMax], [$box_b yMax])}]
    if {$top <= $bottom} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [$box_a xMax] $bottom [$box_b xMin] $top]
    $blockage setSoft
    puts [format "Floorplan: soft blockage between %s and %s" [$a getName] [$b getName]]
  }
}

# Keep a routing strip free of cells under the pT tables
# The tables' write port pins face south, and the shared read address runs east and west under
# the row to the tables' read pins. With the pT logic packed up to the halo, global routing
# overflowed met3 there. The rows are cut, so that neither taps nor repair can fill the strip.
set strip [expr {round($::env(PT_ROUTE_STRIP) * $dbu)}]
set row_left [tcl::mathfunc::min {*}[lmap inst $pt_tables {[$inst getBBox] xMin}]]
set row_right [tcl::mathfunc::max {*}[lmap inst $pt_tables {[$inst getBBox] xMax}]]
set strip_top [tcl::mathfunc::min {*}[lmap inst $pt_tables {[$inst getBBox] yMin}]]
set strip_bottom [expr {$strip_top - $strip}]
set min_width [expr {round(14 * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_bottom || [$box yMin] >= $strip_top || [$box xMax] <= $row_left || [$box xMin] >= $row_right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  incr cut

  # Keep the parts beside the strip that are long enough for a tap
  set left_sites [expr {($row_left - $origin_x) / $site_width}]
  if {$left_sites * $site_width >= $min_width} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
  }
  set east_x [expr {$origin_x + (($row_right - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {($row_end - $east_x) / $site_width}]
  if {$right_sites * $site_width >= $min_width} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $right_sites $site_width
  }
}
puts [format "Floorplan: %d rows cut for a routing strip of %.1f um under the pT tables" $cut $::env(PT_ROUTE_STRIP)]

# Thin out the cells in a band under the strip
# The read data of every table's write port runs along the bottom of the pT row to the control
# read-back, which the control pins on the west edge pull under the west pT table. A partial
# blockage leaves routing room between the cells there. It serves global placement alone and is
# removed after it, since DEF readers take no blockage that is both soft and partial.
set band [expr {round($::env(PT_SPARSE_BAND) * $dbu)}]
set sparse [odb::dbBlockage_create $block $row_left [expr {$strip_bottom - $band}] $row_right $strip_bottom]
$sparse setSoft
$sparse setMaxDensity $::env(PT_SPARSE_DENSITY)
puts [format "Floorplan: cells held to %s%% in a band of %.1f um under the strip" $::env(PT_SPARSE_DENSITY) $::env(PT_SPARSE_BAND)]
