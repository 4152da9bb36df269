# Top-level global route

source [file join [file dirname [info script]] plan.tcl]
read_db $build_dir/4_cts.odb
source [file join [file dirname [info script]] libs.tcl]
set ::clock_tree_built 1
read_sdc $project_root/constraints/mccall_abe/func.sdc
source $project_root/flow/common/post_place.tcl
free_test_controls
source [file join [file dirname [info script]] rc.tcl]
set block [ord::get_db_block]

# Find the array from the partitions
set part0 [$block findInst u_part0]
set part1 [$block findInst u_part1]
set part2 [$block findInst u_part2]
set part3 [$block findInst u_part3]
set array_west [microns [[$part1 getBBox] xMin]]
set array_south [microns [[$part1 getBBox] yMin]]
set array_east [microns [[$part2 getBBox] xMax]]
set array_north [microns [[$part0 getBBox] yMax]]

# Keep signals out of the supply margins around the array
# The router otherwise takes part of the broadcast bus around the partitions
# through the margins, several millimetres long, instead of along the channel.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_east [microns [$die xMax]]
set die_north [microns [$die yMax]]
set margins [list [list $array_west 0 $die_east $array_south] \
  [list $array_west $array_north $die_east $die_north] \
  [list $array_east $array_south $die_east $array_north]]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  foreach margin $margins {
    lassign $margin x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# Take the tree's non-default rules off
# With them, the router that can't clear an overflow drops one net's rule at a time and
# runs all its rip-up rounds again (GRT-0273): the first route of this stage ran for over
# 50 minutes that way. The route stage routes the clock without them too.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route on Metal2 to Metal5 with 20% of every layer held back
# The channels hold no cells, so no pin access needs a larger reserve there. At
# 30% the router spilled the east pair's result nets over u_part1 instead.
set_routing_layers -signal Metal2-Metal5
# Thirty rounds of rip-up, since the router looped for over 50 minutes on this
# placement's crossings at the SRAMs' ends, and the detailed route takes what is left.
set_global_routing_layer_adjustment Metal2-Metal5 0.2
global_route -allow_congestion -congestion_iterations 30 -verbose

# Balance the macro branches on the routed wires
source $project_root/flow/common/clock_tree.tcl
source [file join [file dirname [info script]] branches.tcl]
set latency_file [open $project_root/build/abe_part/clock_latency.txt]
set part_latency [string trim [read $latency_file]]
close $latency_file
estimate_parasitics -global_routing
balance_clock_branches [dict create sram 0.8 u_part0 $part_latency u_part1 $part_latency \
  u_part2 $part_latency u_part3 $part_latency] groute

# Repair with routed parasitics
# Placement estimates miss the detours along the channels, so weak drivers on
# long routed wires show up only here. The margins cover the detailed route, whose
# extracted nets reached 28% over the capacitance limit (broadcast registers, 766.9 fF
# against 600) where the global route had met it, and the antenna diodes added after.
estimate_parasitics -global_routing
puts "groute: before repair"
report_worst_slack -max
report_tns -max
repair_design -cap_margin 30 -slew_margin 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 30

# Route again from scratch for the congestion figures
# The timing repairs follow on this route, which the detailed route takes. A route from
# scratch after them moved the partition branch, and hold fell about 0.08 ns below the repair's.
file delete -force $build_dir/5_groute_congestion.rpt
global_route -congestion_report_file $build_dir/5_groute_congestion.rpt -allow_congestion -congestion_iterations 30 -verbose

# Repair timing on the final route, with 0.2 ns to spare
# The estimate reads long nets short: on the partition's layout the extracted wire
# capacitance at the slow corner was 1.18 times the global route's estimate (median) for
# nets estimated at 50 to 100 fF and 1.27 times for 100 to 200 fF, up to twice for a tenth
# of them, and the top's detailed route lost about 1 ns on such nets. No rebuffer chain is
# removed here, since removing a buffer with global routes present crashed OpenROAD in
# the partition (segmentation fault in GlobalRouter::removeNet).
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
global_route -start_incremental

# Put a diode beside each SRAM input, each input port and each gate that a partition output drives
# The repaired cells are legalized first, so that the gates have their sites.
source $project_root/flow/common/block_diodes.tcl
detailed_placement
add_block_diodes $sram_halo groute
detailed_placement
release_block_diode_gates
global_route -end_incremental -allow_congestion -congestion_iterations 30
check_placement -verbose

# Find the channels from the partitions
set horizontal [list [microns [[$part1 getBBox] xMin]] [microns [[$part1 getBBox] yMax]] \
  [microns [[$part2 getBBox] xMax]] [microns [[$part0 getBBox] yMin]]]
set vertical [list [microns [[$part0 getBBox] xMax]] [microns [[$part1 getBBox] yMin]] \
  [microns [[$part2 getBBox] xMin]] [microns [[$part0 getBBox] yMax]]]

# Count the nets that cross a cut line of a channel on each layer of its direction
proc cut_usage {channel direction position layers} {
  global block
  lassign $channel x0 y0 x1 y1
  set usage {}
  foreach layer $layers {
    dict set usage $layer 0
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set crossing {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      set box [$guide getBox]
      if {$direction eq "horizontal"} {
        set hit [expr {[microns [$box xMin]] < $position && [microns [$box xMax]] > $position \
          && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1}]
      } else {
        set hit [expr {[microns [$box yMin]] < $position && [microns [$box yMax]] > $position \
          && [microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1}]
      }
      if {$hit} {
        dict set crossing $layer 1
      }
    }
    foreach layer [dict keys $crossing] {
      dict incr usage $layer
    }
  }
  return $usage
}

# Count the raw tracks of a layer across a channel
proc channel_tracks {channel direction layer} {
  lassign $channel x0 y0 x1 y1
  set pitch [expr {$layer in {Metal2 Metal4} ? 0.48 : 0.42}]
  set span [expr {$direction eq "horizontal" ? $y1 - $y0 : $x1 - $x0}]
  return [expr {int(floor($span / $pitch))}]
}

# Count the overflow markers inside a box
proc channel_overflow {channel report} {
  lassign $channel x0 y0 x1 y1
  set count 0
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match ax ay bx by} [regexp -all -inline {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    set cx [expr {($ax + $bx) / 2}]
    set cy [expr {($ay + $by) / 2}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      incr count
    }
  }
  return $count
}

# Report the usage along each channel
set report [open $build_dir/5_groute_channels.rpt w]
set midline [expr {([lindex $horizontal 1] + [lindex $horizontal 3]) / 2}]
set channels [dict create \
  horizontal [list $horizontal horizontal {Metal3 Metal5} \
    [list [expr {[lindex $horizontal 0] + 20}] [expr {[lindex $horizontal 0] + 400}] \
      [expr {[lindex $horizontal 0] + 800}] [expr {[lindex $vertical 0] - 20}] [expr {[lindex $vertical 2] + 20}]]] \
  vertical [list $vertical vertical {Metal2 Metal4} \
    [list [expr {$midline - 300}] [expr {$midline - 150}] [expr {$midline - 60}] \
      [expr {$midline + 60}] [expr {$midline + 150}] [expr {$midline + 300}]]]]
dict for {name entry} $channels {
  lassign $entry box direction layers positions
  set raw 0
  foreach layer $layers {
    incr raw [channel_tracks $box $direction $layer]
  }
  set worst 0
  foreach position $positions {
    set usage [cut_usage $box $direction $position $layers]
    set used [tcl::mathop::+ {*}[dict values $usage]]
    set worst [expr {max($worst, $used)}]
    set line [format "%-10s cut at %8.1f um: %4d of %4d raw tracks (%5.1f%%) %s" $name $position $used $raw \
      [expr {100.0 * $used / $raw}] $usage]
    puts $report $line
    puts "groute: $line"
  }
  set overflow [channel_overflow $box $build_dir/5_groute_congestion.rpt]
  set line [format "%-10s width %.2f um, worst cut %d of %d raw tracks (%.1f%%), overflow markers %d" $name \
    [expr {$direction eq "horizontal" ? [lindex $box 3] - [lindex $box 1] : [lindex $box 2] - [lindex $box 0]}] \
    $worst $raw [expr {100.0 * $worst / $raw}] $overflow]
  puts $report $line
  puts "groute: $line"
}
set total [channel_overflow [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] $build_dir/5_groute_congestion.rpt]
puts $report "overflow markers in the whole die: $total"
puts "groute: overflow markers in the whole die: $total"
close $report

# Report timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} > $build_dir/5_groute_paths.rpt

# Connect the supplies of the new cells
global_connect

write_db $build_dir/5_groute.odb
puts "groute: wrote $build_dir/5_groute.odb"
if {$total > 0} {
  puts "groute: WARNING, the global route overflows in $total places, left to the detailed route"
}
