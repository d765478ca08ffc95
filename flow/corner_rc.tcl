# wire parasitics by corner
# The platform's layer values stand for the kit's nominal extraction rules. Sign-off takes their
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, so the estimates do the same.
source $platform_dir/setRC.tcl
set file [open $platform_dir/setRC.tcl]
set scaled 0
foreach line [split [read $file] \n] {
  if {![regexp {^(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) -resistance (\S+) -capacitance (\S+)} \
      $line -> command resistance capacitance]} continue
  foreach {corner factor} {slow 1.12 fast 0.88} {
    {*}$command -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
  incr scaled
}
close $file
if {$scaled < 6} {
  error "only $scaled wire values found in the platform's setRC.tcl"
}
