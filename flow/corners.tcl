set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

# setup at the slow corner and hold at the fast one, in the same session
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
  foreach lib $::env(LIB_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# after the tree the port budgets count from the registers' mean clock arrival
proc load_stage {odb} {
  read_db $::out/$odb
  set ::clock_tree_built [expr {![string match {[2-6]_*} $odb]}]
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# The port delays count from the register nearest the mean clock arrival (at_mean_arrival), which
# the SDC finds from the arrivals at the moment it is read, and load_stage reads it before any
# parasitics. Sign-off reads its extraction first: on the routed top of the second clean-checkout
# run the flow then read the lane_valid[4] port paths 18.8 ps better in hold at FF and 27.6 ps worse
# in setup at SS than sign-off did (runs/txf_top_route_7.rst). A stage that times port paths sets
# its parasitics, reads the SDC again and sets them once more, as sign-off does, since a load that
# the SDC sets is timed wrongly until the parasitics are set again.
proc constrain_with {args} {
  uplevel #0 $args
  read_sdc $::env(SDC)
  uplevel #0 $args
}
proc read_spef_corners {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
