# ----------------------------------------------------------------------------
# parasitics.tcl  Wire estimates that foretell sign-off extraction
# ----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
source $platform_dir/setRC.tcl

# Via resistance
# The technology LEF gives the cut layers no resistance, so extraction read
# them as zero while the estimates used the platform's values. Sign-off
# extracts with these, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Estimates from the extraction rules
# With the platform's layer values alone, the estimate put 80 ps on the
# 27 fF wire into a record macro's write data where extraction found 35, so
# hold repair after the tree saw 48 ps of slack and sign-off 1.5.
source $::env(WIRE_ESTIMATES_HOOK)

# Hold into the SRAMs
# Their timing views are typical only, so their inputs are repaired to
# 10 ps more hold slack than the rest: the flow's clock uncertainty at their
# clock pins is the constraint's 8 ps plus 10.
if {[llength [info commands get_cells]] && [llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]} {
  set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
}
