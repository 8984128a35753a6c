# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Match the signal layers' capacitance to sign-off's extraction
# The platform's values come from small designs and give Metal5 0.086 fF/um.
# A least-squares fit of sign-off's extraction of run 4 over 26,537 routed nets
# gives 0.181 fF/um there at nominal RC (Metal2 0.146, Metal3 0.186, Metal4 0.143),
# so global routing took Metal5 detours of 1 mm for a fifth of their load. The
# slow and fast corners scale the nominal values by 1.12 and 0.88, as sign-off's
# extraction does. Resistances stay the platform's, which agree with the
# extraction within 25%. Clock wires take the signal wires' fitted value too, where
# the platform gives 0.145 fF/um at every corner, so that the tree is balanced
# with the load it will see. Their resistance is that of Metal4 and Metal5,
# which carry the routed trees: with the platform's 2.49 ohm/um the estimate put
# run 8's registers 0.26 ns late at the fast corner (up to 0.56 ns) against its
# extraction, and hold was repaired for skew that the routed tree did not have.
# At 0.70 ohm/um the mean error was -0.012 ns with a spread of 0.013 ns.
set signal_resistance {Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
set signal_capacitance {Metal2 1.46E-04 Metal3 1.86E-04 Metal4 1.43E-04 Metal5 1.81E-04}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer capacitance} $signal_capacitance {
    set_layer_rc -corner $corner -layer $layer -resistance [dict get $signal_resistance $layer] \
      -capacitance [expr {$scale * $capacitance}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {$scale * 1.71E-04}]
  set_wire_rc -corner $corner -clock -resistance 7.0E-04 -capacitance [expr {$scale * 1.71E-04}]
}
