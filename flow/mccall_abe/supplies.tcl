# Connect the supplies of every cell
# global_connect skips cells marked do-not-touch (ODB-0383), such as the broadcast forks,
# so the mark is lifted for the call and set again after it.
proc connect_supplies {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins on no net"
  }
  puts "supplies: every supply pin on its net, [llength $kept] do-not-touch cells included"
}
