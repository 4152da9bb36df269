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

# Find the clock gate that a register's clock passes
proc clock_gate_of {register} {
  set inst [[ord::get_db_block] findInst $register]
  while {![string match *lgcp* [[$inst getMaster] getName]]} {
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  return $inst
}

# Take out short chains of rebuffer cells
# Earlier repairs left strings of single-fanout buffers on some paths, three buf_1 cells in
# a row on the enable of the peak pick's left clock gate among them. Only cells whose two
# nets both stay within 20 um are taken out: the joined net has no extracted parasitics
# until the new routes, and a long one would then time far too early.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set linked 0
  set span 0
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
      if {$other ne $inst && [string match rebuffer* [$other getName]]} {
        set linked 1
      }
    }
    set span [expr {max($span, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  }
  if {$linked && $span <= 20000} {
    lappend chained [$inst getName]
  }
}
if {[llength $chained]} {
  remove_buffers {*}$chained
}
puts "eco: [llength $chained] chained rebuffer cells taken out"

# Clock the lane select registers earlier
# Their gate sits behind four CTS delay buffers and clocks about 0.7 ns after the peak
# pick's other registers, while their own inputs have over 4 ns of slack. The gate's clock
# pin moves up its branch to the first net at least 0.5 ns earlier. Their scan and data
# outputs then need hold cells on a few paths, which the hold repair adds.
set gate [clock_gate_of {u_peak.lane_select\[0\]$_DFF_PN0_}]
set clock_pin [$gate findITerm CLK]
set arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
set net [$clock_pin getNet]
while 1 {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[get_property [get_pins [$driver getName]/X] arrival_max_rise] <= $arrival - 0.5} break
  set net [[$driver findITerm A] getNet]
}
set old_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $net
puts [format "eco: clock gate %s moved to %s, %.3f ns earlier" [$gate getName] [$net getName] \
  [expr {$arrival - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]]

# Take out the delay buffers that the move leaves driving nothing
# A net with only its driver gets no global route, and detailed routing stops on its pin (DRT-0222).
set removed 0
while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
  set driver [[lindex [$old_net getITerms] 0] getInst]
  if {![string match delaybuf_* [$driver getName]]} break
  set next [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  set old_net $next
  incr removed
}
puts "eco: $removed delay buffers left driving nothing taken out"

# Delay the clock gates of the peak pick's operand registers
# The multiplier operands and the left and right samples capture the paths from the lane
# select and the sums. A delay cell goes in front of each gate, which also gives the
# gate's own enable check the same time.
foreach register {{u_peak.u_multiplier.x_q\[0\]$_DFF_P_} {u_peak.u_multiplier.y_q\[0\]$_DFF_P_}
                  {u_peak.left\[0\]$_DFF_P_} {u_peak.right\[0\]$_DFF_P_}} {
  set gate [clock_gate_of $register]
  set clock_pin [get_pins [$gate getName]/CLK]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$clock_pin net] -load_pins $clock_pin \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name [$gate getName]_clock_delay -net_name [$gate getName]_clock_delay_net
  puts "eco: clock gate [$gate getName] of $register delayed"
}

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

# Repair slew and capacitance on the extracted wires
# The repairs estimate new nets from a global route, and crashed without one
# (GlobalRouter::getPinGridPositions).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -allow_congestion -congestion_iterations 20
repair_design

# Size up the drivers of slow SRAM inputs
# The SRAM inputs allow 0.6 ns of slew, and single buf_1 cells drive up to eight tied
# bit-mask or data pins. A driver is sized up until its SRAM pins are under 0.5 ns, to
# leave room for the new routes.
set sized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin slew_max] <= 0.5} continue
    set driver [get_pins -quiet -of_objects [$pin net] -filter "direction==output"]
    if {$driver eq ""} continue
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$driver_inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family strength]} continue
    foreach stronger {2 4 8 16} {
      if {$stronger > $strength && [[ord::get_db] findMaster $family$stronger] ne "NULL" &&
          [get_property $pin slew_max] > 0.5} {
        replace_cell [$driver instance] $family$stronger
        incr sized
      }
    }
  }
}
puts "eco: $sized SRAM input drivers sized up"

# Repair setup on the extracted wires
# No pin is swapped: a swap drops the extracted parasitics of both nets, and the repair
# then times them as bare pins, about 0.35 ns too early on the worst paths.
# No buffer is removed, as at global route. The margins here and in the skew below cover
# the new routes, which took 0.3 to 0.4 ns from the worst paths of the repairs.
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_pin_swap -setup_margin 0.25

# Delay the clocks of registers that still miss setup
# A register whose outputs have more slack than its inputs gets a delay cell of its own,
# placed at the register and worth about half the difference, at most 0.5 ns in all.
# The hold slack of its data input less 0.12 ns bounds the delay, at 0.6 of it at the
# fast corner. Scan inputs are left to the hold repair. One cell for several registers of a
# leaf drew wires that the repair never saw, and missed setup and hold by 0.5 ns.
set delay_cells {sg13g2_dlygate4sd2_1 0.27 sg13g2_dlygate4sd1_1 0.19 sg13g2_buf_1 0.09}
set skew_margin 0.45
set added 0
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $skew_margin -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[get_name $pin] eq "D"} {
      lappend endpoints $pin [get_property $path slack]
    }
  }
  set moves {}
  foreach {pin slack} $endpoints {
    set inst [$pin instance]
    set shifted [expr {[info exists skew($inst)] ? $skew($inst) : 0.0}]
    set clock [$inst find_pin CLK]
    set output [$inst find_pin Q]
    if {$clock eq "NULL" || $output eq "NULL"} continue
    set out [get_property $output slack_max]
    if {$out eq "INF"} {
      set out 10.0
    }
    set wanted [expr {min($skew_margin - $slack, ($out - $slack) / 2)}]
    set limit [expr {min($out, 0.5 - $shifted)}]
    foreach corner {slow fast} scale {1.0 0.6} {
      set hold [lindex [find_timing_paths -path_delay min -to $pin -corner $corner] 0]
      if {$hold ne ""} {
        set limit [expr {min($limit, ([get_property $hold slack] - 0.12) / $scale)}]
      }
    }
    foreach {cell delay} $delay_cells {
      if {$delay <= $limit && $delay <= $wanted + 0.03} {
        lappend moves $clock $cell
        set skew($inst) [expr {$shifted + $delay}]
        break
      }
    }
  }
  if {![llength $moves]} break
  foreach {clock cell} $moves {
    lassign [[sta::sta_to_db_inst [$clock instance]] getLocation] x y
    insert_buffer -buffer_cell $cell -net [$clock net] -load_pins $clock \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_skew_$added -net_name clock_skew_${added}_net
    incr added
  }
  puts [format "eco: skew round %d, %d delay cells in all, WNS %.3f ns, TNS %.3f ns" $round $added \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# Repair setup again, then hold
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_pin_swap -setup_margin 0.25
repair_timing -hold -hold_margin 0.08
report_stage_timing "repaired, on the extracted wires"

# Give the pins at block edges that the repairs changed their diodes
# Every wire is routed again below, so a diode may push placed cells aside as before global
# routing: the repaired cells are legalized first, and the gates held through the next legalization.
source flow/common/block_diodes.tcl
detailed_placement
add_block_diodes $::macro_halo eco push
detailed_placement
release_block_diode_gates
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
if {$violations > 0} {
  set violations [check_antennas -report_file build/abe_part/10_eco_antennas.rpt]
  puts "eco: $violations antenna violations after the last round"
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
