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
#   - beside each input port of this level and each cell input that the port drives;
#   - at the top, beside each cell input that a partition output drives (the partition's
#     inputs have theirs inside it, beside its ports).
# add_block_diodes puts in what is missing and may run again after any change; the caller
# then legalizes and routes. check_block_diodes counts the pins that have none near.

set ::block_diode_master sg13g2_antennanp
# A diode counts as beside a cell's pin within this distance (um), and beside an SRAM pin
# within the SRAM's halo plus this distance.
set ::block_diode_reach 12.0
# A diode is put in only where none lies within this distance (um) beyond the halo.
set ::block_diode_reuse 4.0

# Pins that need a diode: a list of {name net x y halo_um}, x and y in database units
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
      lappend targets [list "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y $halo]
    }
  }
  # Input ports and the cell inputs that they drive
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getIoType] ne "INPUT"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend targets [list [$bterm getName] $net \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0.0]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
          && [[[$iterm getInst] getMaster] getName] ne $::block_diode_master} {
        lassign [$iterm getAvgXY] ok x y
        lappend targets [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net $x $y 0.0]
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
          lappend targets [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $net $x $y 0.0]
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
proc add_block_diodes {halo label} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::block_diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  set ::block_diode_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::block_diode_macro_boxes [$inst getBBox]
    }
  }
  set targets [block_diode_targets $halo]
  foreach target $targets {
    lassign $target name net x y pin_halo
    set d [block_diode_distance $net $x $y]
    if {$d >= 0 && $d <= $pin_halo + $::block_diode_reuse + 2.0} continue
    lassign [block_diode_spot $x $y $pin_halo] sx sy
    set inst_name block_diode_${label}_$added
    while {[$block findInst $inst_name] ne "NULL"} {
      append inst_name _
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {$sx - $width / 2}] [expr {$sy - $height / 2}]
    $inst setPlacementStatus PLACED
    incr added
  }
  global_connect
  puts "block_diodes: $added diodes added for [llength $targets] pins at block edges ($label)"
  return $added
}

# Count the pins without a diode beside them; print each miss and return their number
proc check_block_diodes {halo} {
  set targets [block_diode_targets $halo]
  set misses 0
  set worst 0.0
  set kinds [dict create]
  foreach target $targets {
    lassign $target name net x y pin_halo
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
