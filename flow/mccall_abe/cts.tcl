# Top-level clock trees

source [file join [file dirname [info script]] plan.tcl]
# Read the Liberty first, so that the tree builder can map its dummy loads to masters (CTS-0118)
source [file join [file dirname [info script]] libs.tcl]
read_db $build_dir/3_place.odb
read_sdc $project_root/constraints/mccall_abe/func.sdc
source $project_root/flow/common/post_place.tcl
source $project_root/flow/common/clock_tree.tcl
free_test_controls
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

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

# Build the register trees
# The library's fanout limit of 8 binds the leaves too.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]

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
estimate_parasitics -placement

# Bring each branch to its lead over the registers
# The SRAMs run about 0.8 ns ahead, which covers their input hold and gives the read path the same time.
# The partitions run ahead by their own insertion delay, so that their registers meet the top's.
# A branch short of its lead delays the registers first, and a branch with too much lead
# gets delay cells of its own in the same round. Each delay cell goes in front of a root,
# so that the roots still drive the long wires.
set targets [dict create sram 0.8 part $part_latency]
for {set round 0} {$round < 20} {incr round} {
  set register_latency [mean_clock_arrival core_clk slow]
  set short 0.0
  set early {}
  dict for {group branch} $branches {
    lassign $branch root branch_net sinks
    set latency 0.0
    foreach sink $sinks {
      set latency [expr {max($latency, [get_property [get_pins $sink] arrival_max_rise])}]
    }
    set lead [expr {$register_latency - $latency}]
    set target [dict get $targets $group]
    puts [format "cts: registers at %.3f ns, %s branch at %.3f ns, lead %.3f ns for %.3f" \
      $register_latency $group $latency $lead $target]
    if {$lead < $target - 0.1} {
      set short [expr {max($short, $target - $lead)}]
    } elseif {$lead > $target + 0.1} {
      lappend early $group [expr {$lead - $target}]
    }
  }
  if {$short > 0} {
    set roots {}
    foreach iterm [$clock_net getITerms] {
      set name [[$iterm getInst] getName]
      if {![$iterm isOutputSignal] && ![string match sram_clock_* $name] && ![string match part_clock_* $name]} {
        lappend roots $iterm
      }
    }
    foreach pin $roots {
      delay_clock_root $pin [delay_cell_for $short] register_clock_delay_${round}_[lsearch $roots $pin]
    }
  } elseif {[llength $early]} {
    foreach {group excess} $early {
      set root [lindex [dict get $branches $group] 0]
      delay_clock_root [$root findITerm A] [delay_cell_for $excess] ${group}_clock_delay_$round
    }
  } else {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Repair timing with the built trees
remove_rebuffer_chains
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect

# Report the trees and timing
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $build_dir/4_cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $build_dir/4_cts_paths.rpt

write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"
