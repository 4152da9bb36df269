# Top-level detailed route

source [file join [file dirname [info script]] plan.tcl]
read_db $build_dir/5_groute.odb
source [file join [file dirname [info script]] libs.tcl]
set ::clock_tree_built 1
read_sdc $project_root/constraints/mccall_abe/func.sdc
source $project_root/flow/common/post_place.tcl
source $project_root/flow/common/finish.tcl
free_test_controls
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Take the clock tree's non-default rules off
# Antenna repair stopped on a clock net with GRT-0183 (heap underflow in the maze router) while they were on.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rules taken off $ndr_nets nets"

# Repair antennas on the global route
set_global_routing_layer_adjustment Metal2-Metal5 0.2
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Place decap ahead of detailed routing
insert_decap
global_connect

# Route
cd $project_root
route_detail mccall_abe [ord::thread_count]

# Fill the rest of the rows
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_decap_share

write_db $build_dir/6_route.odb
puts "route: wrote $build_dir/6_route.odb"
