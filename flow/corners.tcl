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
