# Parasitics of a final layout

# Extract parasitics
# The kit gives one set of nominal extraction rules. The corners' files take its capacitance
# at 1.12 and 0.88 times, as sign-off does.
proc write_corner_parasitics {level} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef build/$level/final.spef
  exec python3 flow/common/scale_spef.py build/$level/final.spef build/$level/final_slow.spef 1.12
  exec python3 flow/common/scale_spef.py build/$level/final.spef build/$level/final_fast.spef 0.88
  puts "finish: wrote build/$level/final_slow.spef and final_fast.spef"
}
