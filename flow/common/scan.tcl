# Scan insertion

# Swap every flop for its scan twin
# The swap keeps each flop's name and place. SCE joins scan_en here and SCD waits for stitching.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_net [[$block findBTerm scan_en] getNet]
  set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master] || [string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] scan_swap_twin]
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# Return the clock port that reaches a clock pin
# The walk passes clock gates and buffers, so it serves before and after the tree is built.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    set input ""
    foreach name {CLK A} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# List the scan flops of one clock port
proc scan_flops {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
    if {[scan_clock_root [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

# Return the centre of an instance or pin box
proc scan_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by nearest neighbour from a start point
# A synchronizer's first stage is always followed by its second, so its output feeds nothing else
# and no chain ends on it.
proc scan_order {flops start} {
  set followers [dict create]
  set second {}
  foreach inst $flops {
    if {![string match *stage1* [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    foreach other [$net getITerms] {
      set next [$other getInst]
      if {[[$other getMTerm] getName] eq "D" && $next in $flops} {
        dict set followers $inst $next
        lappend second $next
      }
    }
  }
  set points [dict create]
  foreach inst $flops {
    if {$inst in $second} continue
    dict set points $inst [scan_centre [$inst getBBox]]
  }
  set order {}
  lassign $start x y
  while {[dict size $points]} {
    set best ""
    set best_distance 0
    dict for {inst point} $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    if {[dict exists $followers $best]} {
      lappend order [dict get $followers $best]
    }
    lassign [dict get $points $best] x y
    dict unset points $best
  }
  return $order
}

# Split flops into bands by height, one per chain
proc scan_bands {flops count} {
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [scan_centre [$inst getBBox]] 1]}]]
  set bands {}
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  for {set i 0} {$i < $count} {incr i} {
    lappend bands [lmap pair [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] {lindex $pair 0}]
  }
  return $bands
}

# Return the net of an output pin, making one if it has none
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_net_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Drop a net's tie cells that drive nothing else
# A tie that also drives cell inputs stays, since buffer removal can merge a tied scan_out
# placeholder with other constant inputs on one net.
proc scan_drop_ties {net} {
  set ties {}
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]]} {
    return
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Drive a chain's scan_out port from a net
proc scan_drive_port {port_name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    scan_drop_ties $old
  }
  $port connect $net
}

# Stitch one segment from a source net through ordered flops
# Return the net of the last flop's output.
proc scan_stitch {source_net flops} {
  set net $source_net
  foreach inst $flops {
    set pin [$inst findITerm SCD]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
      scan_drop_ties $old
    }
    $pin connect $net
    set net [scan_output_net [$inst findITerm Q]]
  }
  return $net
}

# Insert a lockup latch behind a segment's last output
# The latch passes data while the launching clock is low, so the next segment's flops
# see the value for half a cycle longer, whatever their clock skew.
proc scan_lockup {name data_net clock_net location} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set out [odb::dbNet_create $block ${name}_out]
  [$latch findITerm Q] connect $out
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $out
}

# Write the chains for the shift simulation and the checks
proc scan_write_chains {file chains} {
  set channel [open $file w]
  set index 0
  foreach chain $chains {
    puts $channel "chain $index length [llength $chain] : [join [lmap inst $chain {string map {\\ {}} [$inst getName]}]]"
    incr index
  }
  close $channel
}
