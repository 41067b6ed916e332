# partition views
# Early delays out of the partitions are derated by 0.87 instead of 0.95. Their views hold the late
# clock-to-output delay alone, and the early delay of the partition's netlist falls to 0.879 of it.
set_timing_derate -early -cell_delay 0.87 [get_cells {g_sc[*].u_sc}]
