# Antenna diodes at the edges of hardened blocks
#
# The abstract of a hardened block (an SRAM, the partition seen from the top, or this level
# seen from the chip) shows the router neither the block's gates nor its wires, so
# check_antennas can pass a net whose long route ends on a gate inside a block. A diode or a
# driver protects a gate only through the metal that joins them: one at the net's far end,
# joined on a higher layer than the wire at the block, protects nothing there. So every such
# gate gets a diode of its own beside it, placed on purpose rather than by a repair that
# follows the route:
#   - beside each input pin of an SRAM;
#   - beside each input port of this level (measured from the nearest point of the core) and
#     each cell input that the port drives;
#   - at the top, beside each cell input that a partition output drives (the partition's
#     inputs have theirs inside it, beside its ports).
# add_block_diodes puts in what is missing and may run again after any change; the caller
# then legalizes and routes. check_block_diodes counts the pins that have none near.

set ::block_diode_master sg13g2_antennanp
# A diode counts as beside a cell's pin within this distance (um), and beside an SRAM pin
# within the SRAM's halo plus this distance.
set ::block_diode_reach 15.0

# Pins that need a diode: a list of {kind name net x y halo_um}, x and y in database units, kind
# one of macro, port and gate
proc block_diode_targets {halo} {
  set block [ord::get_db_block]
  set targets {}
  # Input pins of SRAMs
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "abe_part"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "block_diodes: no shape for pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend targets [list macro "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y $halo]
    }
  }
  # Input ports and the cell inputs that they drive
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getIoType] ne "INPUT"} continue
    # A port's diode is measured from the point of the core nearest to the pin
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend targets [list port [$bterm getName] $net $x $y 0.0]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
          && [[[$iterm getInst] getMaster] getName] ne $::block_diode_master} {
        lassign [$iterm getAvgXY] ok x y
        lappend targets [list gate "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net $x $y 0.0]
      }
    }
  }
  # Cell inputs that a partition output drives
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "abe_part"} continue
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$output isOutputSignal]} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
            && [[[$iterm getInst] getMaster] getName] ne $::block_diode_master} {
          lassign [$iterm getAvgXY] ok x y
          lappend targets [list gate "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net $x $y 0.0]
        }
      }
    }
  }
  return $targets
}

# Centres of the diodes on a net
proc block_diode_centres {net} {
  set centres {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::block_diode_master} {
      set box [$inst getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $centres
}

# Distance in um from a point to the nearest diode on its net, or -1 if the net has none
proc block_diode_distance {net x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set best -1
  foreach centre [block_diode_centres $net] {
    lassign $centre cx cy
    set d [expr {hypot($cx - $x, $cy - $y) / double($units)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Boxes of the macros
proc block_diode_macros {} {
  set ::block_diode_macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::block_diode_macro_boxes [$inst getBBox]
    }
  }
}

# Put each reserved diode back on the net of the pin that it was reserved for
# buffer_ports and the repairs move a net's loads behind a new buffer, reserved diodes
# among them. Each reserved diode carries its pin's name (property block_diode_pin: the
# port's name, or instance/pin).
proc reattach_block_diodes {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst block_diode_pin]
    if {$property eq "NULL"} continue
    set pin [$property getValue]
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set slash [string last / $pin]
      set owner [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$owner eq "NULL"} {
        error "block_diodes: [$inst getName] belongs to $pin, which is not in the design"
      }
      set net [[$owner findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} {
      error "block_diodes: the pin $pin of [$inst getName] is on no net"
    }
    set diode_pin [$inst findITerm A]
    if {[$diode_pin getNet] ne $net} {
      $diode_pin disconnect
      $diode_pin connect $net
      incr moved
    }
  }
  puts "block_diodes: $moved reserved diodes put back on their pins' nets"
  return $moved
}

# Where to put a diode for a pin: outside the halo of a macro that the pin lies on, else at the pin
proc block_diode_spot {x y halo} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set out [expr {round(($halo + 2.0) * $units)}]
  foreach box $::block_diode_macro_boxes {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set edges [list \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $out}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $out}]] \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $out}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $out}] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
    break
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + 2 * $units), [$core xMax] - 2 * $units)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $units), [$core yMax] - 2 * $units)}]
  return [list $x $y]
}

# Put a diode beside each pin that has none near; the caller legalizes and routes
# Each new diode is FIRM on a site of its own. With mode push (before routing) only fixed
# cells and the gates that need diodes keep it off, so it takes the site beside its pin and
# legalization moves the other placed cells there aside; with mode fit (on a routed layout, where the ECO moves no other cell)
# it takes the nearest site that no cell holds.
proc add_block_diodes {halo label {mode push}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::block_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  set unplaced 0
  set far 0.0
  block_diode_macros
  reattach_block_diodes
  set rows [block_diode_rows]
  block_diode_spans [expr {$mode eq "push" ? {FIRM FIXED LOCKED COVER} : {PLACED FIRM FIXED LOCKED COVER}}]
  set targets [block_diode_targets $halo]
  # In push mode the gates keep their sites, so that each diode goes beside its gate and
  # not onto it, and they stay FIRM until release_block_diode_gates, so that the
  # legalization that follows moves other cells and not them.
  set ::block_diode_held {}
  if {$mode eq "push"} {
    foreach target $targets {
      lassign $target kind name
      if {$kind ne "gate"} continue
      set gate [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      set box [$gate getBBox]
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
        dict lappend ::block_diode_spans $y [list [$box xMin] [$box xMax]]
      }
      if {[$gate getPlacementStatus] eq "PLACED"} {
        $gate setPlacementStatus FIRM
        lappend ::block_diode_held $gate
      }
    }
  }
  foreach target $targets {
    lassign $target kind name net x y pin_halo
    set d [block_diode_distance $net $x $y]
    if {$d >= 0 && $d <= $pin_halo + $::block_diode_reach} continue
    lassign [block_diode_spot $x $y $pin_halo] sx sy
    set spot [block_diode_free_site $rows $sx $sy $width $height 1.0]
    if {$spot eq ""} {
      # Left to the check, which lists the pin
      puts "block_diodes: no free site within 100 um for the diode of $name"
      incr unplaced
      continue
    }
    lassign $spot px py orient
    set inst_name block_diode_${label}_$added
    while {[$block findInst $inst_name] ne "NULL"} {
      append inst_name _
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    [$inst findITerm A] connect $net
    odb::dbStringProperty_create $inst block_diode_pin $name
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    dict lappend ::block_diode_spans $py [list $px [expr {$px + $width}]]
    set far [expr {max($far, hypot($px + $width / 2 - $x, $py + $height / 2 - $y) / double($units) - $pin_halo)}]
    incr added
  }
  global_connect
  puts [format "block_diodes: %d diodes added for %d pins at block edges (%s, %s), the farthest %.1f um beyond the halo, %d without a free site" \
    $added [llength $targets] $label $mode $far $unplaced]
  return $added
}

# Let the gates held by add_block_diodes move again, once the caller has legalized
proc release_block_diode_gates {} {
  foreach gate [lsort -unique $::block_diode_held] {
    $gate setPlacementStatus PLACED
  }
  puts "block_diodes: [llength [lsort -unique $::block_diode_held]] gates released"
  set ::block_diode_held {}
}

# Rows as {y x0 x1 site_width orientation}
proc block_diode_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  return $rows
}

# Spans that the cells of the given placement states and the hard placement blockages hold
# in each row, by row height
proc block_diode_spans {states} {
  set block [ord::get_db_block]
  set height [[[ord::get_db] findMaster $::block_diode_master] getHeight]
  set ::block_diode_spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni $states} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend ::block_diode_spans $y [list [$box xMin] [$box xMax]]
    }
  }
  set rows_y {}
  foreach row [$block getRows] {
    lappend rows_y [[$row getBBox] yMin]
  }
  set rows_y [lsort -unique -integer $rows_y]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach y $rows_y {
      if {$y < [$box yMax] && $y + $height > [$box yMin]} {
        dict lappend ::block_diode_spans $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Count the pins without a diode beside them; print each miss and return their number
proc check_block_diodes {halo} {
  set targets [block_diode_targets $halo]
  set misses 0
  set worst 0.0
  set kinds [dict create]
  foreach target $targets {
    lassign $target kind name net x y pin_halo
    set d [block_diode_distance $net $x $y]
    set reach [expr {$pin_halo + $::block_diode_reach}]
    if {$d < 0 || $d > $reach} {
      puts [format "block_diodes: MISS %s on net %s: nearest diode %s" $name [$net getName] \
        [expr {$d < 0 ? "none" : [format "%.1f um away, reach %.1f um" $d $reach]}]]
      incr misses
    } elseif {$d - $pin_halo > $worst} {
      set worst [expr {$d - $pin_halo}]
    }
  }
  puts [format "block_diodes: %d pins at block edges, %d without a diode beside them, farthest diode %.1f um beyond the halo" \
    [llength $targets] $misses $worst]
  return $misses
}

# Reserve sites for the diodes of the SRAM inputs and the input ports before global placement
# The rows beside the SRAM pins are full once the cells are placed, so each of these diodes
# takes the nearest free site first, with the cells already seated (the SRAMs' pin
# registers) kept clear, and stays FIRM, so that placement and every legalization after it
# work round it. An SRAM pin's
# diode aims at the second row outside the halo, between the pin registers' rows (the
# first and the third), and keeps to its row before it takes another.
proc reserve_block_diodes {halo} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::block_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set core [$block getCoreArea]
  set core_y0 [$core yMin]
  set halo_dbu [expr {round($halo * $units)}]
  # Keep clear of every cell already placed
  set rows [block_diode_rows]
  block_diode_spans {PLACED FIRM FIXED LOCKED COVER}
  block_diode_macros
  # Clock pins wait for the tree: a diode on a clock net stops the tree builder's latency
  # balancing (a segmentation fault in LatencyBalancer::buildGraph), so the SRAMs' clock
  # pins and the clock ports get theirs after it, from add_block_diodes.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set reserved 0
  set far 0.0
  foreach target [lsort -integer -index 3 [block_diode_targets $halo]] {
    lassign $target kind name net x y pin_halo
    if {$kind eq "gate" || $name in $clock_ports || [regexp {/A(_BIST)?_CLK$} $name]} continue
    set d [block_diode_distance $net $x $y]
    if {$d >= 0 && $d <= $pin_halo + 2.0} continue
    # Aim point and the weight of a row change against a move along the row
    set weight 1.0
    lassign [block_diode_spot $x $y $pin_halo] sx sy
    if {$kind eq "macro"} {
      set weight 4.0
      foreach box $::block_diode_macro_boxes {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {$y - [$box yMin] < [$box yMax] - $y} {
          set row_y [expr {$core_y0 + (([$box yMin] - $halo_dbu - $core_y0) / $height) * $height - 2 * $height}]
        } else {
          set row_y [expr {$core_y0 + (([$box yMax] + $halo_dbu + $height - 1 - $core_y0) / $height) * $height + $height}]
        }
        set sy [expr {$row_y + $height / 2}]
      }
    }
    set spot [block_diode_free_site $rows $sx $sy $width $height $weight]
    if {$spot eq ""} {
      error "block_diodes: no free site for the diode of $name"
    }
    lassign $spot px py orient
    set inst_name block_diode_reserved_$reserved
    set inst [odb::dbInst_create $block $master $inst_name]
    [$inst findITerm A] connect $net
    odb::dbStringProperty_create $inst block_diode_pin $name
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    dict lappend ::block_diode_spans $py [list $px [expr {$px + $width}]]
    set far [expr {max($far, hypot($px + $width / 2 - $x, $py + $height / 2 - $y) / double($units) - $pin_halo)}]
    incr reserved
  }
  global_connect
  puts [format "block_diodes: %d diodes reserved beside SRAM inputs and input ports, the farthest %.1f um beyond the halo" \
    $reserved $far]
  return $reserved
}

# Nearest free site for a cell of the given size to a point, as {x y orientation}, or "" if none
# within 100 um. The orientation is the row's, so that the cell's rails meet the row's.
proc block_diode_free_site {rows sx sy width height weight} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost [expr {100.0 * $units}]
  set order {}
  foreach row $rows {
    lappend order [list [expr {abs([lindex $row 0] + $height / 2 - $sy)}] $row]
  }
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry dy row
    if {$weight * $dy >= $best_cost} break
    lassign $row y x0 x1 site orient
    if {$x1 - $x0 < $width} continue
    set spans [expr {[dict exists $::block_diode_spans $y] ? [dict get $::block_diode_spans $y] : {}}]
    set start [expr {$x0 + (max(min($sx - $width / 2, $x1 - $width), $x0) - $x0) / $site * $site}]
    # Search right, then left, jumping over the spans that overlap
    foreach direction {1 -1} {
      set x $start
      while {$x >= $x0 && $x + $width <= $x1} {
        set hit ""
        foreach span $spans {
          if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
            set hit $span
            break
          }
        }
        if {$hit eq ""} {
          set cost [expr {abs($x + $width / 2 - $sx) + $weight * $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $orient]
          }
          break
        }
        if {$direction > 0} {
          set x [expr {$x0 + ([lindex $hit 1] - $x0 + $site - 1) / $site * $site}]
        } else {
          set x [expr {$x0 + ([lindex $hit 0] - $width - $x0) / $site * $site}]
          if {[lindex $hit 0] - $width < $x0} break
        }
        if {abs($x + $width / 2 - $sx) + $weight * $dy >= $best_cost} break
      }
    }
  }
  return $best
}
