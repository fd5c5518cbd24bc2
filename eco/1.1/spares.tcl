# Spare gates

# Clusters of spare gates for later metal-only changes, in free sites among the registers
# of the logic that such changes are most likely to touch. Every input is tied low through
# the cluster's own tie cell, the outputs stay open and the flops' clocks are tied too, so no
# spare is on the clock tree or on a scan chain.
set spare_mix {
  inv_2 4  buf_4 2  nand2_2 3  nor2_2 3  a21oi_2 2  o21ai_2 2  a22oi_2 1  mux2_2 2
  dfxtp_2 2  dfrtp_2 1
}
set spare_regions {
  zone    8 {u_zone_path.u_zone_* u_zone_path.g_line*}
  pt      4 {u_zone_path.u_pt_assign.*}
  track   4 {u_zone_path.u_track_out.*}
  control 4 {u_ctl_regs.* u_ctl_port.*}
}

# Find the registers of each region
proc region_registers {patterns} {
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

# Split a region along its longer side and take the middle of each part
proc cluster_centres {points count} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set centres {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $sorted [expr {int($part * $size)}] [expr {int(($part + 1) * $size) - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
    lappend centres [list $x $y]
  }
  return $centres
}

# Create the clusters
set spare_names {}
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
foreach {region count patterns} $spare_regions {
  set points [region_registers $patterns]
  if {[llength $points] < $count} {
    error "Spares: region $region has [llength $points] registers"
  }
  set cluster 0
  foreach centre [cluster_centres $points $count] {
    lassign $centre x y
    set prefix spare_${region}_$cluster
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_names ${prefix}_tie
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
        lappend spare_names [$inst getName]
      }
    }
    incr cluster
  }
}
puts "Spares: [llength $spare_names] cells in [expr {[llength $spare_regions] / 3}] regions"
