# abe_part ECO on the routed database

source flow/common/stage.tcl
source flow/common/post_place.tcl
source flow/common/finish.tcl
source flow/abe_part/settings.tcl
set ::clock_tree_built 1
open_stage build/abe_part/9_route.odb constraints/abe_part/func.sdc
free_test_controls
set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Time the routed layout from its extraction
# The SPEF comes from a session of its own, because extraction drops the router's patches
# from the wires in memory. Its capacitance is scaled to the sign-off corners.
read_spef -corner slow build/abe_part/10_eco_before_slow.spef
read_spef -corner fast build/abe_part/10_eco_before_fast.spef
report_stage_timing "routed, extracted, before the ECO"

# Take out filler and decap
# The repairs need the empty row space, and decap goes back in before the new routes.
set removed 0
foreach inst [$block getInsts] {
  if {[string match {sg13g2_fill_*} [[$inst getMaster] getName]] ||
      [string match {sg13g2_decap_*} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed filler and decap cells taken out"

# Repair slew, capacitance, setup and hold on the extracted wires
# The repairs estimate new nets from a global route, and crashed without one
# (GlobalRouter::getPinGridPositions). No buffer is removed, as at global route.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -allow_congestion -congestion_iterations 20
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# Drop every signal wire and route again from new guides
# The router cannot read back its own routed wires here: they stop it with DRT-1010
# (a non-orthogonal wire) on nets that the ECO never touched.
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "eco: wires of $dropped nets dropped"
global_route -allow_congestion -congestion_iterations 20
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Put decap back ahead of the new routes
insert_decap
global_connect

# Route and repair the antennas left
# Each repair round routes the new diodes' nets again.
detailed_route -output_drc build/abe_part/10_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file build/abe_part/10_eco_antennas.rpt]
  puts "eco: $violations antenna violations, round $round"
  if {$violations == 0} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc build/abe_part/10_eco_drc.rpt -verbose 1
}

# Fill the rest of the rows
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_decap_share

save_stage build/abe_part/10_eco.odb

# Time the result from a new extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/abe_part/10_eco_after.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/common/scale_spef.py build/abe_part/10_eco_after.spef build/abe_part/10_eco_after_$corner.spef $factor
  read_spef -corner $corner build/abe_part/10_eco_after_$corner.spef
}
report_stage_timing "after the ECO, extracted"
