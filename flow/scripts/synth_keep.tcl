#-------------------------------------------------------------------------------
# synth_keep.tcl  Keep synchronizer modules out of flattening
#-------------------------------------------------------------------------------
# The synchronizer stages must stay plain flops, so their modules, parameter
# variants included, keep a boundary and the scan replacement finds their
# instances in the netlist.
set modules [split [string trim [tee -q -s result.string select -list-mod =*]]]
foreach name $modules {
  foreach module $::env(SCAN_EXCLUDE_MODULES) {
    if {[regexp "(^|\\\\)${module}(\\\\|\$)" $name]} {
      setattr -mod -set keep_hierarchy 1 =$name
      puts "Keeping the hierarchy of $name"
    }
  }
}
