# Antenna diodes at the edges of hardened blocks
# Every SRAM input pin, input port, cell input that a port drives and, at the top, cell
# input that a partition output drives must have a diode on its net beside it (flow
# procedure check_block_diodes). The SRAMs' halo comes from the level's floorplan settings.

set check_name diodes
source [file join [file dirname [info script]] common.tcl]
set block [open_level]
source flow/common/block_diodes.tcl
if {$level eq "abe_part"} {
  source flow/abe_part/settings.tcl
  set halo $::macro_halo
} else {
  set channel [open flow/mccall_abe/plan.tcl]
  set plan [read $channel]
  close $channel
  if {![regexp {\nset sram_halo ([0-9.]+)} $plan -> halo]} {
    puts "diodes: FAIL, no sram_halo in flow/mccall_abe/plan.tcl"
    exit 1
  }
}
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::block_diode_master} {
    incr diodes
  }
}
puts "diodes: $diodes $::block_diode_master cells in $database"
set misses [check_block_diodes $halo]
verdict [expr {$misses == 0}] "every pin at a block edge has a diode within the halo plus $::block_diode_reach um ($misses without)"
finish
