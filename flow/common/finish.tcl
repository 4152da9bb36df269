# Routing and finishing steps shared by both levels

# Insert decap in the empty rows
# Decap takes every gap of seven sites or more (sg13g2_decap_8), ahead of detailed routing.
# The gaps left, up to six sites, keep room for antenna diodes after routing and then take filler.
# filler_placement stops on a gap that its cells cannot fill, so filler goes in with the decap
# and comes out again at once.
proc insert_decap {} {
  filler_placement {sg13g2_decap_8 sg13g2_fill_2 sg13g2_fill_1}
  set count 0
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} {
      incr count
    } elseif {[string match sg13g2_fill_* $master]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "finish: $count decap cells placed, $removed filler cells taken out again"
}

# Report the decap share of the empty row space
# The empty space is the rows' area less every standard cell but decap and filler.
proc report_decap_share {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] / 1000.0 * [$box dy] / 1000.0}]
  }
  set cell_area 0.0
  set decap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    set name [$master getName]
    if {[string match sg13g2_decap_* $name]} {
      set decap_area [expr {$decap_area + $area}]
    } elseif {![string match sg13g2_fill_* $name]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set empty [expr {$row_area - $cell_area}]
  puts [format "finish: decap %.0f um2 in %.0f um2 of empty rows, %.1f%%" $decap_area $empty \
    [expr {100.0 * $decap_area / $empty}]]
}

# Route in detail and repair antennas
# The router stops after 30 rounds. The top's route on the signed-off partition was down to
# one violation (a Metal5 short between two broadcast forks at the horizontal channel's
# mouth) at its 21st round and kept it through every later round, at up to 7 minutes a
# round; the partition's routes end within 7. The ECO routes the nets that the report
# names again, from new guides.
proc route_detail {level threads} {
  set report build/$level/9_route_drc.rpt
  detailed_route -output_drc $report \
    -verbose 1 -drc_report_iter_step 10 -droute_end_iter 30
  set violations [check_antennas -report_file build/$level/9_route_antennas.rpt]
  puts "finish: $violations antenna violations after detailed routing"
  if {$violations > 0 && [repair_antennas sg13g2_antennanp -iterations 1]} {
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
    set violations [check_antennas -report_file build/$level/9_route_antennas.rpt]
    puts "finish: $violations antenna violations after a second repair"
  }
}

# Write a level's final views
# The netlist leaves out filler and decap, which carry no logic. Spares and antenna diodes stay.
proc write_final {level} {
  set dir build/$level
  write_db $dir/final.odb
  write_def $dir/final.def
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $dir/final.v
  puts "finish: wrote $dir/final.odb, final.def and final.v"
}

# Extract parasitics
# The kit gives one set of extraction rules, so both corners take the same SPEF.
proc write_parasitics {level} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef build/$level/final_slow.spef
  file copy -force build/$level/final_slow.spef build/$level/final_fast.spef
  puts "finish: wrote build/$level/final_slow.spef and final_fast.spef"
}
