# abe_part second ECO, on the routed result of the first, with its routes kept
#
# The first ECO's repairs time their new nets without wires, and its full re-route loses
# some of what they gained. This stage sizes cells on the extracted wires: a resized cell
# keeps its nets, so their extracted parasitics stay valid, and only the nets of cells that
# change or move are routed again.

source flow/common/stage.tcl
source flow/common/post_place.tcl
source flow/common/finish.tcl
source flow/common/eco_routes.tcl
source flow/abe_part/settings.tcl
set ::clock_tree_built 1
open_stage build/abe_part/10_eco.odb constraints/abe_part/func.sdc
free_test_controls
set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Time the routed layout from its extraction, scaled to the sign-off corners
read_spef -corner slow build/abe_part/11_eco2_before_slow.spef
read_spef -corner fast build/abe_part/11_eco2_before_fast.spef
report_stage_timing "first ECO, extracted, before the second"
report_check_types -max_slew -max_capacitance -violators

# Note the routed nets, then take out filler and decap
set signatures [eco_net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set fill [eco_take_out_fill]

# Open the global router for incremental work
# Sizing with the router closed crashed OpenROAD (GlobalRouter::addDirtyNet in swapMaster).
# The extracted parasitics stay in use.
global_route -start_incremental

# Size on the extracted wires
# No buffering, cloning or pin swap: each of those makes nets without parasitics.
repair_timing -setup -setup_margin 0.08 -repair_tns 100 -skip_pin_swap -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -max_passes 50

# Size up the drivers still over the slew limit
# A stronger driver keeps the net and its extraction. Each driver is sized up a step at a
# time until its net's pins are 15% under their limits, because the driver's own net is
# routed again. Sized just under the limit, an SRAM's BIST enable came back at 0.82 ns
# against 0.60 ns.
proc slew_pins {} {
  report_check_types -max_slew -violators > build/abe_part/11_eco2_slew.rpt
  set channel [open build/abe_part/11_eco2_slew.rpt]
  set report [read $channel]
  close $channel
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)/(\S+)\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> inst_name term_name limit]} {
      lappend pins [list $inst_name $term_name $limit]
    }
  }
  return $pins
}
set resized_slew 0
set drivers [dict create]
foreach pin [slew_pins] {
  lassign $pin inst_name term_name limit
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco2: slew report names $inst_name, which is not in the design"
  }
  set net [[$inst findITerm $term_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend drivers [[$iterm getInst] getName] $pin
    }
  }
}
set buffered_slew 0
dict for {name pins} $drivers {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  set sized 0
  if {[regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master_name -> base drive]} {
    foreach stronger {2 4 8 16} {
      if {$stronger <= $drive} continue
      set master [[ord::get_db] findMaster ${base}_$stronger]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      set sized 1
      set fast_enough 1
      foreach pin $pins {
        lassign $pin inst_name term_name limit
        # Only the instance's name is escaped: a macro's pin keeps its bus index, as in A_BM[24].
        set sta_pin [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$term_name"]
        if {[get_property $sta_pin slew_max] > 0.85 * $limit} {
          set fast_enough 0
        }
      }
      if {$fast_enough} break
    }
  }
  if {$sized} {
    incr resized_slew
    continue
  }
  # A gate with no stronger size, such as the o21ai_1 that drove a mouth buffer's
  # net at 2.73 ns, gets a buffer beside it to drive the routed net.
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set routed [$iterm getNet]
    set short [odb::dbNet_create $block slew_buffer_${buffered_slew}_in]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] slew_buffer_$buffered_slew]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $routed
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr buffered_slew
  }
}
puts "eco2: of the drivers over the slew limit, $resized_slew sized up and $buffered_slew given a buffer"

# Delay the clocks of the endpoints that sizing left short
# No size of their cells closes these paths, and what their registers launch has slack to
# spare. A delay cell goes in front of the register's clock pin, or the clock gate's where the
# miss is at its enable, if every path launched there keeps 0.05 ns over the cell's delay and
# the hold of the pins it clocks keeps 0.03 ns over the cell's delay at the fast corner. Only
# the clock pin's own short net is routed again.
set skew_cells {sg13g2_buf_1 0.09 0.05 sg13g2_dlygate4sd1_1 0.19 0.12}
set short {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                -slack_max 0.0 -sort_by_slack] {
  lappend short [get_full_name [get_property $path endpoint]]
}
set skewed 0
foreach endpoint $short {
  set pin [get_pins $endpoint]
  set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set cell_name [get_full_name [$pin instance]]
  switch -- [get_name $pin] {
    D {
      set launching [get_cells $cell_name]
    }
    GATE {
      set launching [get_cells [get_fanout -from [get_pins $cell_name/GCLK] -flat -endpoints_only -only_cells]]
    }
    default {
      continue
    }
  }
  set clock [get_pins $cell_name/CLK]
  set outputs [find_timing_paths -from $launching -path_delay max -sort_by_slack -group_path_count 1]
  set out [expr {[llength $outputs] ? [get_property [lindex $outputs 0] slack] : 10.0}]
  set inputs [get_pins -of_objects $launching -filter "direction==input"]
  set holds [find_timing_paths -to $inputs -path_delay min -corner fast -sort_by_slack -group_path_count 1]
  set hold [expr {[llength $holds] ? [get_property [lindex $holds 0] slack] : 10.0}]
  foreach {master delay fast_delay} $skew_cells {
    if {$delay + $slack < 0.0} continue
    if {$out - $delay < 0.05 || $hold - $fast_delay < 0.03} break
    lassign [[sta::sta_to_db_inst [get_cells $cell_name]] getLocation] x y
    insert_buffer -buffer_cell $master -net [get_nets -of_objects $clock] -load_pins $clock \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name last_skew_$skewed -net_name last_skew_${skewed}_net
    puts [format "eco2: %s in front of %s (setup %.3f ns, launched %.3f ns, hold %.3f ns)" \
      $master [get_full_name $clock] $slack $out $hold]
    incr skewed
    break
  }
}
puts "eco2: $skewed delay cells in front of clock pins"

# Repair hold at the fast corner on the same wires
repair_timing -hold -hold_margin 0.05 -skip_pin_swap
report_stage_timing "after sizing, extracted wires"
report_check_types -max_slew -max_capacitance -violators

# Give the pins at block edges that the repairs changed their diodes
source flow/common/block_diodes.tcl
add_block_diodes $::macro_halo eco2 fit

# Legalize only what changed
# Unchanged cells are locked, so that only resized and new cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr changed
  }
}
puts "eco2: $changed resized or new cells to legalize"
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
detailed_route -output_drc build/abe_part/11_eco2_drc.rpt -verbose 1
for {set round 0} {$round < 5} {incr round} {
  set violations [check_antennas -report_file build/abe_part/11_eco2_antennas.rpt]
  puts "eco2: $violations antenna violations, round $round"
  if {$violations == 0} break
  eco_clear_decap_at_antennas build/abe_part/11_eco2_antennas.rpt 10
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc build/abe_part/11_eco2_drc.rpt -verbose 1
}

# Fill the rest of the rows
eco_fill_rows
check_placement -verbose
report_decap_share

save_stage build/abe_part/11_eco2.odb

# Time the result from a new extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/abe_part/11_eco2_after.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 flow/common/scale_spef.py build/abe_part/11_eco2_after.spef build/abe_part/11_eco2_after_$corner.spef $factor
  read_spef -corner $corner build/abe_part/11_eco2_after_$corner.spef
}
report_stage_timing "after the second ECO, extracted"
report_check_types -max_slew -max_capacitance -violators
