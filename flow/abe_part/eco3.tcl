# abe_part third ECO: sizing of the last setup misses on the second ECO's extraction
#
# The second ECO's sizing, slew buffers, hold cells and incremental route leave a few
# endpoints short once its result is extracted. This stage only resizes cells on the
# violating paths, with a small margin, so that the partition's ports and their paths, which
# its timing views carry, keep their cells. A resized cell keeps its nets; only cells that
# grow and move are legalized, and only their nets are routed again.

source flow/common/stage.tcl
source flow/common/post_place.tcl
source flow/common/finish.tcl
source flow/common/eco_routes.tcl
source flow/abe_part/settings.tcl
set ::clock_tree_built 1
open_stage build/abe_part/11_eco2.odb constraints/abe_part/func.sdc
free_test_controls
set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Time the routed layout from the second ECO's extraction
read_spef -corner slow build/abe_part/11_eco2_after_slow.spef
read_spef -corner fast build/abe_part/11_eco2_after_fast.spef
report_stage_timing "second ECO, extracted, before the third"

# Note the routed nets, then take out filler and decap
set signatures [eco_net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set fill [eco_take_out_fill]
global_route -start_incremental

# Size the violating paths
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -max_passes 50
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
puts "eco3: [llength $resized] cells resized"
foreach line $resized {
  puts "eco3:   $line"
}
report_stage_timing "after sizing, extracted wires"

# Legalize only what changed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Keep the wires of the nets that the ECO left alone
eco_put_back_decap $fill
eco_drop_changed_wires $signatures
global_route -end_incremental -allow_congestion -congestion_iterations 20

# Route and repair the antennas left
detailed_route -output_drc build/abe_part/12_eco3_drc.rpt -verbose 1
for {set round 0} {$round < 5} {incr round} {
  set violations [check_antennas -report_file build/abe_part/12_eco3_antennas.rpt]
  puts "eco3: $violations antenna violations, round $round"
  if {$violations == 0} break
  eco_clear_decap_at_antennas build/abe_part/12_eco3_antennas.rpt 10
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc build/abe_part/12_eco3_drc.rpt -verbose 1
}

# Fill the rest of the rows
eco_fill_rows
check_placement -verbose
report_decap_share

save_stage build/abe_part/12_eco3.odb

# Time the result from a new extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/abe_part/12_eco3_after.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/common/scale_spef.py build/abe_part/12_eco3_after.spef build/abe_part/12_eco3_after_$corner.spef $factor
  read_spef -corner $corner build/abe_part/12_eco3_after_$corner.spef
}
report_stage_timing "after the third ECO, extracted"
report_check_types -max_slew -max_capacitance -violators
