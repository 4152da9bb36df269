# abe_part global route

source flow/common/stage.tcl
source flow/common/post_place.tcl
source flow/abe_part/settings.tcl
set ::clock_tree_built 1
open_stage build/abe_part/7_cts.odb constraints/abe_part/func.sdc
free_test_controls
set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Split the nets that the tree and its repairs drew across the macros
source flow/abe_part/channels.tcl
split_at_mouths late_mouth
detailed_placement

# Derate the layers
# Metal2 keeps half its tracks for pin access. Metal3 gives up only 15%, because the
# channels need its horizontal tracks: at 0.65 and 0.3 the first route overflowed 1,399
# times, most of it channel nets dropped through the macros, and at 0.5 and 0.15 384 times.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route
# Twenty rounds of rip-up settle what can be settled, and the rest shows in the region count.
global_route -allow_congestion -congestion_iterations 20 -verbose
estimate_parasitics -global_routing
report_stage_timing "global route before repair, slow corner"

# Repair slew, capacitance and fanout with routed wires
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 20

# Repair setup and hold with routed wires
# No buffer is removed here, since removing one with global routes present crashed
# OpenROAD (segmentation fault in GlobalRouter::removeNet).
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# Put a diode beside each SRAM input, each input port and each gate that a port drives
# The repaired cells are legalized first, so that the gates have their sites.
source flow/common/block_diodes.tcl
detailed_placement
add_block_diodes $::macro_halo groute
detailed_placement
release_block_diode_gates
check_placement -verbose

# Route again from scratch
# The report and the guides then come from one complete route, not from patches around the repaired nets.
global_route -allow_congestion -congestion_iterations 20 -verbose -congestion_report_file build/abe_part/8_groute_congestion.rpt

# Count the overflow by region
# Every gcell short of capacity on some layer goes to the first region that holds its centre.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_snap([0-3])} [$inst getName] -> index]} {
    dict set macros $index [$inst getBBox]
  }
}
proc region_of {x y} {
  global macros
  set halo [expr {round($::macro_halo * 1000)}]
  dict for {index box} $macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return "over macro $index"
    }
  }
  set west [expr {[[dict get $macros 0] xMin] - $halo}]
  foreach {lower upper name} {0 1 lower 2 3 upper} {
    if {$y > [[dict get $macros $lower] yMax] && $y < [[dict get $macros $upper] yMin] && $x >= $west} {
      return [expr {$x < $west + 100000 ? "$name channel mouth" : "$name channel"}]
    }
  }
  return [expr {$x >= $west ? "outer strips" : "west of the macros"}]
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [[ord::get_db] getTech]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
set tally [dict create]
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set overflow 0
    foreach layer $layers {
      set overflow [expr {$overflow + max(0, int([$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]))}]
    }
    if {$overflow == 0} continue
    set x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
    set y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
    set region [region_of $x $y]
    dict incr tally "$region cells"
    dict incr tally "$region overflow" $overflow
  }
}
set total 0
dict for {key value} $tally {
  if {[string match "* overflow" $key]} {
    incr total $value
  }
}
puts "groute: overflow $total, by region"
foreach region {"west of the macros" "lower channel mouth" "lower channel" "upper channel mouth" "upper channel"
                "over macro 0" "over macro 1" "over macro 2" "over macro 3" "outer strips"} {
  if {![dict exists $tally "$region cells"]} continue
  puts [format "groute:   %-20s %5d gcells, overflow %5d" $region \
    [dict get $tally "$region cells"] [dict get $tally "$region overflow"]]
}

# Report area and timing
lassign [plan_utilization $::macro_halo] utilization cell_area free_area
puts [format "groute: utilization %.1f%% (%.0f um2 of cells over %.0f um2 outside macros and halos)" \
  $utilization $cell_area $free_area]
report_design_area
estimate_parasitics -global_routing
report_stage_timing "global route, slow corner"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
save_stage build/abe_part/8_groute.odb

# Draw the congestion map
set picture [file normalize build/abe_part/8_groute_congestion.png]
file delete $picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 560 -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
  -display_option {{Heat Maps/Routing Congestion} true} $picture
if {![file exists $picture]} {
  puts "groute: FAIL, no congestion picture written"
  exit 1
}
puts "groute: wrote $picture"
