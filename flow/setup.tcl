set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out/reports
set_thread_count $::env(THREADS)

set corner ss
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# the kit's output pins with timing groups
suppress_message STA 1212
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty $lib
}

proc load_stage {odb} {
  read_db $::out/$odb
  tee -variable ::sdc_messages [list read_sdc $::env(SDC)]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}
