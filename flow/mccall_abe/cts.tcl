# Top-level clock trees

source [file join [file dirname [info script]] plan.tcl]
# Read the Liberty first, so that the tree builder can map its dummy loads to masters (CTS-0118)
source [file join [file dirname [info script]] libs.tcl]
read_db $build_dir/3_place.odb
read_sdc $project_root/constraints/mccall_abe/func.sdc
source $project_root/flow/common/post_place.tcl
source $project_root/flow/common/clock_tree.tcl
free_test_controls
source [file join [file dirname [info script]] rc.tcl]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
log_time cts "database read"

# Read the partition's own insertion delay
set latency_file [open $project_root/build/abe_part/clock_latency.txt]
set part_latency [string trim [read $latency_file]]
close $latency_file
puts "cts: partition registers run $part_latency ns behind the partition's clock pin"

# Take the macros' clock pins off the register tree
# The SRAMs and the partitions each get an early branch once the register tree is built.
set macro_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  dict lappend macro_pins $inst [[$iterm getMTerm] getName]
  $iterm disconnect
}
puts "cts: [dict size $macro_pins] macros taken off the register tree"

# Split the wide clock gates
source [file join [file dirname [info script]] clock_gates.tcl]
split_clock_gates sg13g2_slgcp_1 128
detailed_placement
log_time cts "clock gates split"

# Build the register trees
# The library's fanout limit of 8 binds the leaves too.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]
log_time cts "register trees built"

# Feed the SRAMs and the partitions from branches of their own
# Each branch has a root next to the clock port and a leaf buffer at every macro.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set branches [dict create]
foreach group {sram part} {
  set net [odb::dbNet_create $block ${group}_clock]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${group}_clock_root]
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $net
  $root setLocation [expr {[$port_box xMax] + 20000}] [$port_box yMin]
  $root setPlacementStatus PLACED
  dict set branches $group [list $root $net {}]
}
dict for {inst pins} $macro_pins {
  set group [expr {[[$inst getMaster] getName] eq $partition_master ? "part" : "sram"}]
  lassign [dict get $branches $group] root branch_net sinks
  set leaf_net [odb::dbNet_create $block [$inst getName]_clock]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [$inst getName]_clock_buffer]
  [$leaf findITerm A] connect $branch_net
  [$leaf findITerm X] connect $leaf_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $leaf_net
    lappend sinks [$inst getName]/$pin
  }
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  $leaf setLocation [expr {[$box xMin] - 20000}] [$box yMin]
  $leaf setPlacementStatus PLACED
  dict set branches $group [list $root $branch_net $sinks]
}
detailed_placement

# Time the trees with the port budgets counted from them
set ::clock_tree_built 1
read_sdc $project_root/constraints/mccall_abe/func.sdc
free_test_controls

# Repair slew and take out rebuffer chains before the global route
# Removing a buffer under a global route crashed OpenROAD (GlobalRouter::removeNet).
estimate_parasitics -placement
remove_rebuffer_chains
repair_design
detailed_placement
log_time cts "branches added, design repaired"

# Bring each branch to its lead over the registers
# The SRAMs run about 0.8 ns ahead, which covers their input hold and gives the read path the same time.
# The partitions run ahead by their own insertion delay, so that their registers meet the top's.
# The branches are timed on a global route, because the placement estimate put the
# partitions' millimetre-long branch wires 1 ns later than the route's Metal4 and Metal5 did.
source [file join [file dirname [info script]] branches.tcl]

# Take the tree's non-default rules off
# A balance round's global route stopped with GRT-0183 (heap underflow in the 3D maze
# route) on a clock net with its rule on. The later stages route the clock without them too.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_global_routing_layer_adjustment Metal2-Metal5 0.2
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing
log_time cts "first global route"
balance_clock_branches [dict create sram 0.8 u_part0 $part_latency u_part1 $part_latency \
  u_part2 $part_latency u_part3 $part_latency] cts
log_time cts "branches balanced"

# Repair timing with the built trees
repair_timing -setup -repair_tns 100
log_time cts "setup repaired"
repair_timing -hold -hold_margin 0.05
log_time cts "hold repaired"
detailed_placement
check_placement -verbose
global_connect

# Report the trees and timing
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $build_dir/4_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $build_dir/4_cts_paths.rpt

log_time cts "reported"
write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"
