# abe_part final views

source flow/common/stage.tcl
source flow/common/post_place.tcl
source flow/common/finish.tcl
source flow/common/parasitics.tcl
source flow/abe_part/settings.tcl
set ::clock_tree_built 1
open_stage build/abe_part/12_eco3.odb constraints/abe_part/func.sdc

# Add metal fill
density_fill -rules flow/common/fill.json

# Write the views ahead of extraction, which drops the router's patches
write_final abe_part

# Time the extracted layout
write_corner_parasitics abe_part
read_spef -corner slow build/abe_part/final_slow.spef
read_spef -corner fast build/abe_part/final_fast.spef
report_stage_timing "final, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_decap_share

# Record the registers' insertion delay for the top's tree
set latency [format %.3f [mean_clock_arrival core_clk slow]]
set latency_file [open build/abe_part/clock_latency.txt w]
puts $latency_file $latency
close $latency_file
puts "final: registers at $latency ns behind the clock pin"

