# txf_sc instances in the order of their index
proc partitions_in_order {} {
  set indexed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "txf_sc"} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend indexed [list $index $inst]
    }
  }
  set partitions {}
  foreach pair [lsort -integer -index 0 $indexed] {
    lappend partitions [lindex $pair 1]
  }
  return $partitions
}
