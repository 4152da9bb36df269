# Abstract and timing views of the routed partition

source [file join [file dirname [info script]] plan.tcl]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}
}
lassign [dict get $corner_files $corner] cell_lib sram_corner

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output and hides hold at the top.
read_liberty $platform_dir/lib/$cell_lib
read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
# Read the routed partition, or the placed one for the top's synthesis
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
if {$stage eq "final"} {
  set view_dir $build_dir/abe_part
  read_db $project_root/build/abe_part/final.odb
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/abe_part/func.sdc
  # Read the extraction scaled to the view's corner
  read_spef $project_root/build/abe_part/[dict get {slow final_slow fast final_fast typ final} $corner].spef
} else {
  set view_dir $build_dir/abe_part_placed
  read_db $project_root/build/abe_part/6_place.odb
  read_sdc $project_root/constraints/abe_part/func.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Keep the ports' driving cells
# These views serve only the top's own stages, which built the signed-off layout with them.
# write_timing_model counts the clock port's driving cell into each clock arc, which makes
# them 71 to 82 ps late at the fast corner and 250 to 293 ps at the slow one. The hand-off
# views leave the driving cells out.

# Write the views
file mkdir $view_dir
write_timing_model -library_name abe_part_$corner -cell_name abe_part $view_dir/abe_part_$corner.lib
puts "views: wrote $view_dir/abe_part_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/abe_part.lef
  puts "views: wrote $view_dir/abe_part.lef"
}
