# Placement of the top's own cells

source [file join [file dirname [info script]] plan.tcl]
set part_view_dir $build_dir/abe_part_placed
read_db $build_dir/2_4_pdn.odb
source [file join [file dirname [info script]] libs.tcl]
read_sdc $project_root/constraints/mccall_abe/func.sdc
source $project_root/flow/common/post_place.tcl
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Strip the synthesis buffers before placement
remove_buffers

# Seat the record SRAMs' pin registers at their pins
# The DOUT registers must sit at the pins, since the read leaves about 1.3 ns
# of the cycle, and the pin registers drive the macro from next to it. They
# stay fixed through global placement and are released to legalization.
set block [ord::get_db_block]
set core_y0 [[$block getCoreArea] yMin]
set row_height 3780
set halo [dbu $sram_halo]
set seated [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
  set pin_x {}
  set pin_y {}
  set macro_box {}
  set drives_macro 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # Leave out tie and broadcast nets, which reach many pins
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {![$master isBlock] || [$master getName] ne $sram_master} continue
      if {[[$other getMTerm] getName] in {A_CLK A_BIST_CLK A_DLY}} continue
      set box [$other getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set macro_box [[$other getInst] getBBox]
      if {[$iterm isOutputSignal]} {
        set drives_macro 1
      }
    }
  }
  if {![llength $pin_x]} continue
  set x [expr {int([tcl::mathop::+ {*}$pin_x] / [llength $pin_x])}]
  set y [expr {int([tcl::mathop::+ {*}$pin_y] / [llength $pin_y])}]
  set depth [expr {$drives_macro ? 2 : 0}]
  if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
    set row [expr {$core_y0 + (([$macro_box yMin] - $halo - $core_y0) / $row_height) * $row_height}]
    set y [expr {$row - (1 + $depth) * $row_height}]
  } else {
    set row [expr {$core_y0 + (([$macro_box yMax] + $halo + $row_height - 1 - $core_y0) / $row_height) * $row_height}]
    set y [expr {$row + $depth * $row_height}]
  }
  $inst setLocation [expr {$x - $x % 480}] $y
  $inst setPlacementStatus FIRM
  lappend seated $inst
}
puts "place: [llength $seated] record SRAM pin registers seated"

# Place globally, timing driven, inside the bank regions
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach inst $seated {
  $inst setPlacementStatus PLACED
}

# Keep cells out of the vertical channel's end islands
# They lie off every path to the east partitions' pins, and repair buffers legalized into
# them turned their nets into millimetre detours. Their rows stay for the channel straps'
# rails. The blockages come after global placement, which counted them into the fixed
# area of every bank region.
set north_box [[$block findInst u_part0] getBBox]
set south_box [[$block findInst u_part1] getBBox]
set channel_east [[[$block findInst u_part2] getBBox] xMin]
odb::dbBlockage_create $block [$north_box xMax] [expr {[$north_box yMax] - [dbu $island_length]}] $channel_east [$north_box yMax]
odb::dbBlockage_create $block [$south_box xMax] [$south_box yMin] $channel_east [expr {[$south_box yMin] + [dbu $island_length]}]

# Keep cells out of the 20 um next to the west pair at the channel mouth
# The mouth's bank regions end there, and the routes to the west pair's pins need
# the room where they cross the east-bound bus.
set midline [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
set strip_east [expr {[$south_box xMin] - [dbu $sram_halo]}]
odb::dbBlockage_create $block [expr {$strip_east - [dbu 20.0]}] [expr {$midline - [dbu 140.0]}] \
  [$south_box xMin] [expr {$midline + [dbu 140.0]}]

# Stitch the four core chains through a top segment and the partitions in turn
# Each top segment is one band of the core flops by height. A lockup latch on the
# launching side's clock sits at every join into a partition, since the partitions'
# trees run later than the top's.
source $project_root/flow/common/scan.tcl

# Gate a chain join with the scan enable
# Outside shift the gate holds the next segment's scan input low, as the RTL ties it.
proc scan_gate {name data_net scan_en_net location} {
  set block [ord::get_db_block]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_2] $name]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $scan_en_net
  set out [odb::dbNet_create $block ${name}_out]
  [$gate findITerm X] connect $out
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED
  return $out
}

set clock_net [[$block findBTerm clk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set part_chains [dict create]
set part_file [open $project_root/build/abe_part/scan_chains.txt]
foreach line [split [read $part_file] "\n"] {
  if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
    dict set part_chains $index $length
  }
}
close $part_file
set chain_lines {}

# Seat each join beside the scan input it drives
# The joins into the east partitions go to the junction island, the nearest rows to their
# pins. From the strip, a join into u_part3 took two wires along the horizontal channel,
# and one of them crossed u_part0 at global route.
set latch_x [expr {[[[$block findInst u_part1] getBBox] xMin] - 40000}]
set junction_x [expr {[[[$block findInst u_part3] getBBox] xMin] - 40000}]
set junction_y [expr {[[[$block findInst u_part3] getBBox] yMax] + 20000}]
set junction_columns [dict create u_part2 [expr {$junction_x - 20000}] u_part3 $junction_x]

# End the chains north of the channel mouth, on their way to the north pins
set end_y [expr {[[[$block findInst u_part0] getBBox] yMin] + 60000}]
set index 0
foreach band [scan_bands [scan_flops clk] 4] {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  set order [scan_order $band [scan_centre [[lindex [$in_port getBPins] 0] getBBox]]]
  set net [scan_stitch $in_net $order]
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    # The RTL ties the partition's scan input low: take the tie off
    set pin [[$block findInst $part] findITerm "scan_in\[$index\]"]
    set tie_net [$pin getNet]
    if {$tie_net ne "NULL"} {
      $pin disconnect
      scan_drop_ties $tie_net
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    if {[dict exists $junction_columns $part]} {
      set location [list [dict get $junction_columns $part] [expr {$junction_y + 8000 * $index}]]
    } else {
      set location [list $latch_x $pin_y]
    }
    set out [scan_lockup scan_lockup_${part}_$index $net $clock_net $location]
    $pin connect [scan_gate scan_gate_${part}_$index $out $scan_en_net $location]
    set out_pin [[$block findInst $part] findITerm "scan_out\[$index\]"]
    set net [$out_pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${part}_$index]
      $out_pin connect $net
    }
  }

  # End the chain in a top flop
  # From the last partition's scan_out pin to the north pins is about 3 mm, which with
  # the partition's own half period missed the port's budget by 0.57 ns at global route.
  set last_pin [[$block findInst u_part3] findITerm "scan_out\[$index\]"]
  set end_net [odb::dbNet_create $block scan_end_${index}_in]
  $last_pin disconnect
  $last_pin connect $end_net
  set end_flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] scan_end_$index]
  set end_tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_end_${index}_tie]
  set end_reset [odb::dbNet_create $block scan_end_${index}_reset]
  [$end_tie findITerm L_HI] connect $end_reset
  [$end_flop findITerm RESET_B] connect $end_reset
  [$end_flop findITerm D] connect $end_net
  [$end_flop findITerm SCD] connect $end_net
  [$end_flop findITerm SCE] connect $scan_en_net
  [$end_flop findITerm CLK] connect $clock_net
  [$end_flop findITerm Q] connect $net
  foreach inst [list $end_flop $end_tie] {
    $inst setLocation [expr {$latch_x - 20000}] [expr {$end_y + 8000 * $index}]
    $inst setPlacementStatus PLACED
  }
  set length [expr {[llength $order] + 4 * [dict get $part_chains $index] + 1}]
  set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
  lappend chain_lines "chain $index length $length : [join $names] u_part0:chain$index u_part1:chain$index u_part2:chain$index u_part3:chain$index scan_end_$index"
  incr index
}

# Stitch the APB chain
set apb_flops [scan_flops pclk]
set in_net [[$block findBTerm "scan_in\[4\]"] getNet]
set order [scan_order $apb_flops [scan_centre [[lindex [[$block findBTerm "scan_in\[4\]"] getBPins] 0] getBBox]]]
scan_drive_port "scan_out\[4\]" [scan_stitch $in_net $order]
lappend chain_lines "chain 4 length [llength $order] : [join [lmap inst $order {string map {\\ {}} [$inst getName]}]]"
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file [join $chain_lines "\n"]
close $chain_file
puts "place: scan chains of [join [lmap line $chain_lines {lindex $line 3}] {, }] flops"

# Share the tie cells among nearby pins
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# Seat the ties of the partitions' inputs at their pins
# share_ties sets a tie at the middle of its loads' cells, which for a partition is its
# centre. Legalization then took the east partitions' part_id ties into the strip, and
# their nets crossed a west partition at global route.
set seated_ties 0
foreach inst [$block getInsts] {
  if {![string match tie_sg13g2_tie* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach load [$net getITerms] {
      if {![[[$load getInst] getMaster] isBlock]} continue
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr seated_ties
}
puts "place: $seated_ties ties seated at partition pins"

# Fork the broadcast bus at the channel mouth
# A broadcast register drove all four partitions, about 2.2 mm of route, and its extracted
# net reached 799 fF against the flop's 600 fF limit at the slow corner, where the global
# route had estimated 388 fF. The wires along the channel extract at up to twice the
# estimate. The register now drives the west pair, and a buffer beside it the east pair.
set fork_master [[ord::get_db] findMaster sg13g2_buf_4]
set forks 0
foreach iterm [[$block findInst u_part2] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || $net eq $clock_net} continue
  set east {}
  set west 0
  set driver ""
  foreach other [$net getITerms] {
    set name [[$other getInst] getName]
    if {$name in {u_part2 u_part3}} {
      lappend east $other
    } elseif {$name in {u_part0 u_part1}} {
      incr west
    } elseif {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$west != 2 || [llength $east] != 2 || $driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
  set fork [odb::dbInst_create $block $fork_master broadcast_fork_$forks]
  set fork_net [odb::dbNet_create $block broadcast_fork_${forks}_out]
  foreach pin $east {
    $pin disconnect
    $pin connect $fork_net
  }
  [$fork findITerm A] connect $net
  [$fork findITerm X] connect $fork_net
  $fork setLocation {*}[$driver getLocation]
  $fork setPlacementStatus PLACED
  $fork setDoNotTouch 1
  incr forks
}
puts "place: $forks broadcast nets forked to the east pair"

# Put antenna diodes on the nets into and out of the partitions
# The partition's abstract has no gate area, so the router can't see the antenna on these nets.
# A diode for a partition input sits at the net's driver, since the channels next to the east
# partitions' pins have no rows. A partition output gets one beside each gate that it drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach part {u_part0 u_part1 u_part2 u_part3} {
  foreach iterm [[$block findInst $part] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net} continue
    if {[$iterm isInputSignal]} {
      set places {}
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
          lappend places [scan_centre [[$driver getInst] getBBox]]
        }
      }
      foreach port [$net getBTerms] {
        lappend places [scan_centre [[lindex [$port getBPins] 0] getBBox]]
      }
    } else {
      set places {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend places [scan_centre [[$load getInst] getBBox]]
        }
      }
    }
    foreach place $places {
      set inst [odb::dbInst_create $block $diode antenna_$diodes]
      [$inst findITerm A] connect $net
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "place: $diodes antenna diodes at the partitions' pins and loads"

# Buffer the ports and repair slew, capacitance and fanout
# The test controls are freed first, since buffer_ports and the repairs skip nets under case analysis.
free_test_controls
buffer_ports
repair_design

# Legalize, keeping the database for diagnosis if that fails
if {[catch {detailed_placement} message]} {
  write_db $build_dir/3_place_failed.odb
  error "place: detailed placement failed, wrote $build_dir/3_place_failed.odb: $message"
}
optimize_mirroring

# Add the spare-cell clusters once the cells are legal
source $project_root/flow/common/spares.tcl

# Move a cluster to the nearest point on a row
# Outside the strip only the channel islands have rows, and a cluster set down
# elsewhere would be legalized far from the cells it serves.
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [expr {max([$box xMin], [$box xMax] - 20000)}] [$box yMax]
}]
proc spare_free_point {x y boxes y_min y_max} {
  set best {}
  set best_distance 0
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Use one cell of each kind in a cluster
# The top's cells are spread thinly over the strip and the channel islands, so the
# 200 um reach needs about 60 clusters, and clusters of two of each kind would come
# to more than 4% of the instances.
spare_insert 0.02 $sram_halo 1
detailed_placement


# Repair setup with placement parasitics and legalize the changes
estimate_parasitics -placement
repair_timing -setup -max_passes 10
remove_rebuffer_chains
repair_design
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $build_dir/3_place_paths.rpt

# Connect the supplies of the new cells, the do-not-touch broadcast forks included
source [file join [file dirname [info script]] supplies.tcl]
connect_supplies

write_db $build_dir/3_place.odb
puts "place: wrote $build_dir/3_place.odb"
