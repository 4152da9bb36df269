# Clock gate cloning

# Split every clock gate with more than max_sinks registers into clones by location
# A gate that clocks a wide register spread over the strip sits far up its tree: the
# solver's position register (1,152 flops) had its gate 2.3 ns ahead of its flops, and the
# gate's enable, which comes from the record SRAM's data, missed the gating check by 2 ns.
# Each clone drives one band of the registers, so its tree is short and its gate late.
# The clones share the enable and test-enable nets of the original.
proc split_clock_gates {master_name max_sinks} {
  set block [ord::get_db_block]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} continue
    incr gates

    # Cut the sinks into bands of columns, each band into groups
    set groups [expr {int(ceil(double($count) / $max_sinks))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil(double($count) / $columns))}]
    set by_x [lsort -integer -index 1 $sinks]
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
      set band [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
      set by_y [lsort -integer -index 2 $band]
      for {set start 0} {$start < [llength $by_y]} {incr start $max_sinks} {
        set group [lrange $by_y $start [expr {$start + $max_sinks - 1}]]
        if {$index == 0} {
          set clone $inst
          set net $gclk
        } else {
          set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
          foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
          }
          set net [odb::dbNet_create $block [$gclk getName]_clone_$index]
          $net setSigType CLOCK
          [$clone findITerm GCLK] connect $net
          foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
          }
          incr clones
        }

        # Put the gate at the register nearest its group's centre, which is on a row
        set x 0
        set y 0
        foreach member $group {
          incr x [lindex $member 1]
          incr y [lindex $member 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set nearest [lindex $group 0]
        foreach member $group {
          if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <
              abs([lindex $nearest 1] - $x) + abs([lindex $nearest 2] - $y)} {
            set nearest $member
          }
        }
        $clone setLocation [lindex $nearest 1] [lindex $nearest 2]
        $clone setPlacementStatus PLACED
        incr index
      }
    }
  }
  global_connect
  puts "clock_gates: $gates gates over $max_sinks registers split by $clones clones"
}
