# abe_part placement

source flow/common/stage.tcl
source flow/common/post_place.tcl
source flow/abe_part/settings.tcl
open_stage build/abe_part/5_pdn.odb constraints/abe_part/func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# Find the snapshot macros
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_snap([0-3])} [$inst getName] -> index]} {
    dict set macros $index [$inst getBBox]
  }
}

# Give each macro's pin registers to the channel that its pins face
# The database keeps the netlist's escaped brackets, as in snap_din\[64\].
proc channel_macro {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_read\.g_macro\[([0-3])\]\.(data_q|transfer_q)} $name -> index]} {
    return $index
  }
  if {[regexp {^u_access\.g_macro\[([0-3])\]\.} $name -> index]} {
    return $index
  }
  if {[regexp {^snap_din\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 64}]
  }
  if {[regexp {^snap_addr\[(\d+)\]} $name -> bit]} {
    return [expr {$bit / 8}]
  }
  return -1
}

# Seat the pin registers at their macro pins
# A register that reaches no macro pin (the transfer registers) goes to its channel's west mouth.
# They stay fixed through global placement, and the logic between them follows them into the channels.
set halo [expr {round($::macro_halo * 1000)}]
set row_height 3780
set core_y0 [[$block getCoreArea] yMin]
proc row_floor {y} {
  global row_height core_y0
  return [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
}
set seated [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set index [channel_macro [$inst getName]]
  if {$index < 0} continue
  set macro [dict get $macros $index]
  set pin_x {}
  set drives_macro 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set box [$other getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$iterm isOutputSignal]} {
          set drives_macro 1
        }
      }
    }
  }
  set facing_north [expr {$index % 2 == 0}]
  set depth [expr {$drives_macro ? 2 : 0}]
  if {[llength $pin_x]} {
    set x [expr {int([tcl::mathop::+ {*}$pin_x] / [llength $pin_x])}]
  } else {
    set x [expr {[$macro xMin] + $halo}]
    set depth 6
  }
  if {$facing_north} {
    set y [expr {[row_floor [expr {[$macro yMax] + $halo + $row_height - 1}]] + $depth * $row_height}]
  } else {
    set y [expr {[row_floor [expr {[$macro yMin] - $halo}]] - (1 + $depth) * $row_height}]
  }
  $inst setLocation [expr {$x - $x % 480}] $y
  $inst setPlacementStatus FIRM
  lappend seated $inst
}
puts "place: [llength $seated] pin registers seated in the two channels"

# Reserve a diode's site beside each SRAM input and each input port (block_diodes.tcl)
# The input registers are seated after this, so that the ports' diodes take the sites at the edge.
source flow/common/block_diodes.tcl
reserve_block_diodes $::macro_halo

# Seat the input registers at their ports
set core_x0 [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![string match {in_*} [$inst getName]]} continue
  set pin_y {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $pin_y]} continue
  $inst setLocation $core_x0 [row_floor [lindex $pin_y 0]]
  $inst setPlacementStatus FIRM
  lappend seated $inst
}
puts "place: [llength $seated] registers seated in all"

# Place globally
global_placement -timing_driven -routability_driven -density $::place_density

# Release the seated registers to legalization
foreach inst $seated {
  $inst setPlacementStatus PLACED
}

# Stitch four scan chains by location
# Each chain takes one band of the flops by height, from its scan_in port to its scan_out port.
# Within a band the chain visits the west part first and then each channel and outer strip
# once, since a chain that wove in and out of a channel took a track through it each time.
source flow/common/scan.tcl
source flow/abe_part/channels.tcl
set chains {}
set index 0
foreach band [scan_bands [scan_flops clk] 4] {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$index]
    $in_port connect $in_net
  }
  set groups [dict create west {} south {} lower {} upper {} north {}]
  foreach inst $band {
    dict lappend groups [channel_area {*}[scan_centre [$inst getBBox]]] $inst
  }
  set order {}
  set start [scan_centre [[lindex [$in_port getBPins] 0] getBBox]]
  dict for {area members} $groups {
    if {![llength $members]} continue
    set part [scan_order $members $start]
    set order [concat $order $part]
    set start [scan_centre [[lindex $part end] getBBox]]
  }
  scan_drive_port "scan_out\[$index\]" [scan_stitch $in_net $order]
  lappend chains $order
  incr index
}
scan_write_chains build/abe_part/scan_chains.txt $chains
puts "place: scan chains of [join [lmap chain $chains {llength $chain}] {, }] flops"

# Share the tie cells among nearby pins
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# Buffer the ports
# The test controls are freed first, since buffer_ports and the repairs skip nets under case analysis.
# The timing-driven placer keeps them under case analysis, because its buffering of scan_en fails (RSZ-2008).
free_test_controls
buffer_ports -buffer_cell sg13g2_buf_4
reattach_block_diodes

# Add the spare-cell clusters
source flow/common/spares.tcl
spare_insert 0.02 $::macro_halo

# Split the nets that reach a channel or an outer strip from elsewhere
split_at_mouths mouth

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup
# Fanout repair alone strings weak buffers behind the lanes' broadcast register, about 2 ns of the multiplier path.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
remove_rebuffer_chains
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report area and timing
lassign [plan_utilization $::macro_halo] utilization cell_area free_area
puts [format "place: utilization %.1f%% (%.0f um2 of cells over %.0f um2 outside macros and halos)" \
  $utilization $cell_area $free_area]
report_design_area
estimate_parasitics -placement
report_stage_timing "placement, slow corner, ideal clocks"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Connect the supplies of the new buffers
global_connect

save_stage build/abe_part/6_place.odb
