# Wire parasitics for the estimates of the top's stages from the clock tree on
# The platform's values (setRC.tcl) give Metal2 and Metal3 2.54e-3 and 1.54e-3 kohm/um,
# Metal4 and Metal5 0.63e-3 and 0.68e-3, while the extraction rules give the four layers
# the same resistance (0.44 ohm/um at minimum width). The partitions' clock branch runs
# 2.7 mm, along the channels, and its global-route estimate moved by up to 0.44 ns from
# one route to the next as the router moved its channel run between Metal3 and Metal5;
# the extraction does not see such a change. One resistance for the four layers, with
# Metal5 at Metal4's capacitance, was fitted to the extraction of the earlier routed top
# (its global route against its detailed route, slow corner): 0.8e-3 kohm/um put the
# partitions' clock pins within 0.08 ns of the extraction (2.22 to 2.49 ns against 2.19 to
# 2.56) and the registers' mean within 0.03 ns (4.725 against 4.695), where the platform's
# values put the east pins 0.33 ns early. Run record "Top closure on the signed-off
# partition", section "Wire parasitics".
source $platform_dir/setRC.tcl
foreach {layer capacitance} {Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 1.66454E-04} {
  set_layer_rc -layer $layer -resistance 8.0E-04 -capacitance $capacitance
}
