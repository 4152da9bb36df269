# Bad copies for the physical checks

set check_name bad_inputs
source [file join [file dirname [info script]] common.tcl]
set block [open_level]
set bad_dir $output_dir/bad
file mkdir $bad_dir

# Write the netlist of the good database, for the spare check
if {$level eq "abe_part"} {
  write_verilog $bad_dir/${level}_good.v
  puts "bad_inputs: wrote $bad_dir/${level}_good.v"
}

# Fill the rows with decap, the good case of the decap check
if {$level eq "abe_part"} {
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  write_db $bad_dir/${level}_decap.odb
  puts "bad_inputs: wrote $bad_dir/${level}_decap.odb"
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(decap|fill)_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Move a macro and swap two west pins
if {$level eq "abe_part"} {
  foreach inst [$block getInsts] {
    if {[string match u_snap1* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set moved $inst
    }
  }
  set shift_x 0
  set shift_y 10080
} else {
  set moved [$block findInst u_part3]
  set shift_x 20160
  set shift_y 0
}
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
$moved setPlacementStatus $status
set names [expr {$level eq "abe_part" ? {{bc_data[0]} {bc_data[1]}} : {{s_axis_tdata[5]} {s_axis_tdata[6]}}}]
set shapes {}
foreach name $names {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach name [lreverse $names] shape $shapes {
  lassign $shape old_pin layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  set new_pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $new_pin $layer $x0 $y0 $x1 $y1
  $new_pin setPlacementStatus PLACED
}
foreach shape $shapes {
  odb::dbBPin_destroy [lindex $shape 0]
}
puts "bad_inputs: moved [$moved getName] by [um $shift_x], [um $shift_y] um, swapped $names"

# Remove a spare and loosen another's clock
set spares [lsort [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {[llength $spares]} {
  set nand [lindex [lsearch -all -inline $spares spare_*_nand2*] 0]
  [$block findInst $nand] setDoNotTouch 0
  odb::dbInst_destroy [$block findInst $nand]
  set flop [lindex [lsearch -all -inline $spares spare_*_flop*] 0]
  [$block findInst $flop] setDoNotTouch 0
  [[$block findInst $flop] findITerm CLK] disconnect
  [$block findInst $flop] setDoNotTouch 1
  puts "bad_inputs: removed $nand, disconnected $flop/CLK"
}

# Remove the diode beside an SRAM pin
set removed ""
foreach inst [$block getInsts] {
  if {[string match block_diode_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [[[$iterm getInst] getMaster] getName] ne "abe_part"} {
        set removed [$inst getName]
      }
    }
  }
  if {$removed ne ""} break
}
if {$removed eq ""} {
  puts "bad_inputs: FAIL, no diode beside an SRAM pin to remove"
  exit 1
}
odb::dbInst_destroy [$block findInst $removed]
puts "bad_inputs: removed $removed"

write_db $bad_dir/${level}_bad.odb
puts "bad_inputs: wrote $bad_dir/${level}_bad.odb"
exit 0
