# Hit port wires

set block [ord::get_db_block]

# Find the single-input, single-output cell that a net feeds alone
proc repeater_after {net} {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  set signals [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getIoType
  }]
  if {[lsort $signals] ne {INPUT OUTPUT}} {
    return ""
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Take the port buffers and repeaters off each hit
# Each hit pin stands under its partition pin, so the chip's driver reaches the partition over
# a wire of about 30 um. A buffer there only added a second driver on that wire, and the
# partition pads hold on its side. A chain with an odd count of inverters stays.
set removed 0
set kept 0
foreach bterm [$block getBTerms] {
  if {![string match hit_* [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set chain {}
  set inverters 0
  set next [repeater_after $port_net]
  while {$next ne ""} {
    lappend chain $next
    incr inverters [[[get_cells [$next getName]] liberty_cell] is_inverter]
    set next [repeater_after [output_net $next]]
  }
  if {![llength $chain]} {
    continue
  }
  if {$inverters % 2} {
    incr kept
    continue
  }
  set last [output_net [lindex $chain end]]
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  foreach inst $chain {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
if {$kept} {
  error "Hit wires: $kept hits keep an inverting chain"
}
puts "Hit wires: $removed port buffers and repeaters removed"

