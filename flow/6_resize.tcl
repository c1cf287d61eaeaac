set input_db 5_scan_chains.odb
source flow/load.tcl
set_dont_use $delay_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs -buffer_cell $buffer_master
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_functional_setup
repair_tie_fanout -separation 5 $tie_master/HI
repair_tie_fanout -separation 5 $tie_master/LO

global_connect
estimate_parasitics -placement
report_design_area
file delete $report_dir/6_resize_functional.rpt
report_functional_setup $report_dir/6_resize_functional.rpt
write_db $build_dir/6_resize.odb
