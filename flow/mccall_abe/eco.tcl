# Top-level ECO on the routed database

source [file join [file dirname [info script]] plan.tcl]
read_db $build_dir/6_route.odb
source [file join [file dirname [info script]] libs.tcl]
set ::clock_tree_built 1
read_sdc $project_root/constraints/mccall_abe/func.sdc
source $project_root/flow/common/post_place.tcl
source $project_root/flow/common/finish.tcl
free_test_controls
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
cd $project_root

# Time the routed layout from its extraction
# The SPEF comes from a session of its own, because extraction drops the router's patches
# from the wires in memory. Its capacitance is scaled to the sign-off corners.
read_spef -corner slow $build_dir/7_eco_before_slow.spef
read_spef -corner fast $build_dir/7_eco_before_fast.spef
puts "eco: routed, extracted, before the ECO"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note the routed nets, then take out filler and decap
source $project_root/flow/common/eco_routes.tcl
set signatures [eco_net_signatures]
set fill [eco_take_out_fill]

# Split clock buffers that drive more than eight sinks
# The tree left a few gated roots with 16 loads, over the library's fanout limit. A twin
# of the same buffer next to it takes the loads beyond the first half, by position, and
# the pass repeats while a driver above it goes over in turn.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] <= $limit} continue
      if {![string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} continue
      lappend over [list $driver $loads]
    }
    if {![llength $over]} break
    foreach item $over {
      lassign $item driver loads
      set inst [$driver getInst]
      set input_net [[$inst findITerm A] getNet]
      set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
      set moved [lrange $loads [expr {([llength $loads] + 1) / 2}] end]
      # A buffer over the limit again in a later pass gets a second twin of its own name.
      set name [$inst getName]_twin
      while {[$block findInst $name] ne "NULL"} {
        append name _
      }
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$twin findITerm A] connect $input_net
      [$twin findITerm X] connect $out
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $out
      }
      $twin setLocation {*}[[[lindex $moved 0] getInst] getLocation]
      $twin setPlacementStatus PLACED
      incr split
    }
  }
  puts "eco: $split clock buffers split for fanout"
}
split_clock_fanout 8

# Delay the clock of the earliest port registers
# The output bank's registers behind its clock gates ran up to 0.65 ns after the mean of
# the port registers, over the 0.5 ns allowed at a port, while most of the others sat
# together 0.8 ns before them. A delay cell in front of the early registers on each leaf
# net brings the two groups, and so the mean, together.
set port_registers {}
foreach bank {input output} {
  foreach pattern [dict get $bank_patterns $bank] {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
        lappend port_registers $inst
      }
    }
  }
}
set arrivals {}
foreach inst $port_registers {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lappend arrivals [list $inst $arrival]
}
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
set early [dict create]
foreach item $arrivals {
  lassign $item inst arrival
  if {$arrival < $mean - 0.2} {
    set clock_pin [$inst findITerm CLK]
    dict lappend early [[$clock_pin getNet] getName] $clock_pin
  }
}
# A delay cell drives its leaf's pins through a buffer, since alone it drove up to eight
# clock pins at 228 ps of slew, over the 150 ps limit at the typical corner.
set delayed 0
dict for {net_name pins} $early {
  set net [$block findNet $net_name]
  delay_clock_loads $net $pins sg13g2_buf_4 port_clock_buffer_$delayed
  set buffer [$block findInst port_clock_buffer_$delayed]
  delay_clock_loads $net [list [$buffer findITerm A]] sg13g2_dlygate4sd1_1 port_clock_delay_$delayed
  incr delayed [llength $pins]
}
puts [format "eco: %d port registers, mean clock arrival %.3f ns, %d early ones delayed" \
  [llength $port_registers] $mean $delayed]

# Delay the reset into the core reset synchronizer
# In shift, test_mode bypasses the synchronizer and rst_n reaches its flops directly,
# which missed removal by up to 0.124 ns at the slow corner.
proc delay_data_pin {iterm master_name name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $out
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
}
foreach stage {stage1 stage2} {
  set inst [$block findInst "u_core_reset.${stage}\$_DFF_PN0_"]
  if {$inst eq "NULL"} {
    error "eco: no u_core_reset.$stage flop"
  }
  delay_data_pin [$inst findITerm RESET_B] sg13g2_dlygate4sd3_1 reset_delay_$stage
}

# Repair slew, capacitance, setup and hold on the extracted wires
# Slew gets a margin, since the diodes that antenna repair adds later load the same long
# nets. The first repair runs on the extraction alone: after global_route the repairs
# read the global route's estimate, which had the broadcast nets at 388 fF where they
# extracted at 740 to 799 fF, and the previous ECO found none of them over the limit.
# The repairs after global_route estimate the nets that the ECO adds.
repair_design -slew_margin 15 -cap_margin 10
set_global_routing_layer_adjustment Metal2-Metal5 0.2
global_route -allow_congestion -congestion_iterations 30
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
set before_hold [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin 0.05

# Move the new hold buffers to their loads
# repair_timing sets a hold buffer beside the driver. On a partition's output that left
# a delay cell driving a 1.3 mm route at 2.76 ns of slew. A buffer whose loads lie
# within 100 um now sits at their centre, and the stronger driver takes the long route.
set old_names [dict create]
foreach name $before_hold {
  dict set old_names $name 1
}
set reach [dbu 100]
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {[dict exists $old_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "" || $out eq "NULL"} continue
    set xs {}
    set ys {}
    set to_block 0
    foreach load [$out getITerms] {
      if {[$load getInst] eq $inst} continue
      if {[[[$load getInst] getMaster] isBlock]} {
        set to_block 1
      }
      lassign [$load getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs] || $to_block || [llength [$out getBTerms]]} continue
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set cx [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
    set cy [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    lassign [$inst getLocation] x y
    if {$spread < $reach && abs($cx - $x) + abs($cy - $y) > $reach} {
      $inst setLocation $cx $cy
      incr moved
    }
  }
}
puts "eco: $moved new buffers moved to their loads"

# Mend the hold misses that the repair left
# repair_timing leaves a few endpoints (RSZ-0064), such as the output bank's scan inputs.
estimate_parasitics -global_routing
set mended 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.02] {
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
  delay_data_pin $iterm sg13g2_dlygate4sd1_1 hold_delay_$mended
  incr mended
}
puts "eco: $mended hold endpoints given a delay cell"

# Give the pins at block edges that the repairs changed their diodes
source $project_root/flow/common/block_diodes.tcl
add_block_diodes $sram_halo eco fit
detailed_placement
check_placement -verbose

# Keep the wires of the nets that the ECO left alone
# The full re-route of the first ECO moved long nets that the repairs had timed on their
# old wires, and lost 0.6 ns of setup. Only new nets and those whose pins changed or moved
# are routed again now, from a global route of the whole design.
eco_put_back_decap $fill
eco_drop_changed_wires $signatures
eco_drop_violating_wires $build_dir/9_route_drc.rpt

# Route globally with 14% of every layer held back
# The kept wires take their real tracks, so the route stage's 20% reserve counts the
# channels twice. At 20% this route ended with overflow (the router itself proposed 14%),
# and the antenna repair's incremental route then stopped the next detailed route with
# DRT-0352 (input route guides are congested).
set_global_routing_layer_adjustment Metal2-Metal5 0.14
global_route -allow_congestion -congestion_iterations 30 -verbose

# Route and repair the antennas left
detailed_route -output_drc $build_dir/7_eco_drc.rpt -verbose 1 -droute_end_iter 30
for {set round 0} {$round < 5} {incr round} {
  set violations [check_antennas -report_file $build_dir/7_eco_antennas.rpt]
  puts "eco: $violations antenna violations, round $round"
  if {$violations == 0} break
  eco_clear_decap_at_antennas $build_dir/7_eco_antennas.rpt 10
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $build_dir/7_eco_drc.rpt -verbose 1 -droute_end_iter 30
}

# Fill the rest of the rows
eco_fill_rows
check_placement -verbose
report_decap_share

write_db $build_dir/7_eco.odb
puts "eco: wrote $build_dir/7_eco.odb"
