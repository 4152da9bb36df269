# Macro clock branches

# Find the latest clock arrival at a branch's macro pins
# A group is a whole branch (sram, part), whose delay goes in front of its root, or one
# partition (u_part0 to u_part3), whose delay goes in front of its leaf buffer.
proc branch_leaves {group} {
  set block [ord::get_db_block]
  if {[string match u_part* $group]} {
    return [list [[$block findInst ${group}_clock_buffer] findITerm A]]
  }
  set leaves {}
  foreach leaf [[[[$block findInst ${group}_clock_root] findITerm X] getNet] getITerms] {
    if {![$leaf isOutputSignal]} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

proc branch_latency {group} {
  set latency 0.0
  foreach leaf [branch_leaves $group] {
    foreach sink [[[[$leaf getInst] findITerm X] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      set latency [expr {max($latency, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latency
}

proc branch_delay_pin {group} {
  set block [ord::get_db_block]
  if {[string match u_part* $group]} {
    return [[$block findInst ${group}_clock_buffer] findITerm A]
  }
  return [[$block findInst ${group}_clock_root] findITerm A]
}

# Choose a chain of delay cells for a latency gap
# The delays are those of each cell in front of a root or leaf buffer at the slow corner,
# about as the Liberty gives them; a buffer serves the gaps of about 0.1 ns between the
# partitions' leaves. The last cell goes in only if it brings the gap closer to
# zero. One cell a round, as the loop first had, overshot gaps of 0.4 to 0.6 ns by up to
# 0.4 ns, and the loop then delayed the registers and the branches in turn, up to 6.4 ns
# of register latency at the global route.
proc delay_chain {gap} {
  set delays {sg13g2_buf_4 0.10 sg13g2_dlygate4sd1_1 0.35 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.73}
  set chain {}
  while {$gap >= 0.73} {
    lappend chain sg13g2_dlygate4sd3_1
    set gap [expr {$gap - 0.73}]
  }
  set best ""
  set best_error $gap
  foreach {master delay} $delays {
    if {abs($gap - $delay) < $best_error} {
      set best $master
      set best_error [expr {abs($gap - $delay)}]
    }
  }
  if {$best ne ""} {
    lappend chain $best
  }
  return $chain
}

# Bring each branch to its lead over the registers on routed parasitics
# The same loop as at the tree, run again on the global route, since the tree's
# wire estimate does not know which layers the millimetre-long branch wires get.
proc balance_clock_branches {targets tag} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set registers_delayed 0
  for {set round 0} {$round < 10} {incr round} {
    set register_latency [mean_clock_arrival core_clk slow]
    set short 0.0
    set early {}
    dict for {group target} $targets {
      set lead [expr {$register_latency - [branch_latency $group]}]
      puts [format "balance: registers at %.3f ns, %s branch lead %.3f ns for %.3f" $register_latency $group $lead $target]
      if {$lead < $target - 0.1} {
        set short [expr {max($short, $target - $lead)}]
      } elseif {$lead > $target + 0.1} {
        lappend early $group [expr {$lead - $target}]
      }
    }
    if {$short == 0 && ![llength $early]} {
      return
    }

    # Delay the registers, or else the early branches
    # The registers are delayed at most twice a call, each time by a chain for the whole
    # shortfall. The partition branch's latency moved by up to 0.4 ns from one global
    # route to the next, and a loop that answered each move piled delay on the registers.
    set added 0
    if {$short > 0 && $registers_delayed < 2} {
      incr registers_delayed
      set roots {}
      foreach iterm [$clock_net getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] && ![string match sram_clock_* $name] && ![string match part_clock_* $name]} {
          lappend roots $iterm
        }
      }
      foreach pin $roots {
        set index 0
        foreach master [delay_chain $short] {
          delay_clock_root $pin $master register_clock_delay_${tag}_${round}_[lsearch $roots $pin]_$index
          incr index
          incr added
        }
      }
    } else {
      foreach {group excess} $early {
        set index 0
        foreach master [delay_chain $excess] {
          delay_clock_root [branch_delay_pin $group] $master ${group}_clock_delay_${tag}_${round}_$index
          incr index
          incr added
        }
      }
    }
    if {$added == 0} {
      puts "balance: no delay cell brings the branches closer"
      return
    }
    # Route again and estimate from the new route
    # A repair after these edits stopped with EST-0104 (inconsistent parasitics) unless the
    # placement estimate ran once in between.
    detailed_placement
    global_route -allow_congestion -congestion_iterations 30
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    log_time balance "round $round"
  }
  puts "balance: branches not within 0.1 ns after 10 rounds"
}
