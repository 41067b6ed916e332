source flow/txf_sc/eco_names.tcl

# the frozen partition with only its clashing net names changed, which the frozen check reads
read_db $::env(START_DB)
puts "nets renamed: [rename_clashing_nets]"
write_db $::env(OUT)/0_start.odb
