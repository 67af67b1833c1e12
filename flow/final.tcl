# Fill and final views of the routed block

read_db $::env(BUILD)/eco/$::env(LEVEL).odb
source flow/setup.tcl

# Full rows
filler_placement $FILL_CELLS
global_connect
check_placement

# The wires are extracted before the constraints are read, so that the
# port budgets of the final timing count from the mean clock arrival on
# extracted wires, as in sign-off and in the flat timing.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]

set final $build/final
file mkdir $final
write_db $final/$level.odb
write_def $final/$level.def
write_verilog $final/$level.v
write_verilog -include_pwr_gnd $final/${level}_power.v
write_sdc $final/$level.sdc

# Checks and timing on extracted wires
wiring_faults > $final/wiring.rpt
drt::check_drc -output_file $final/drc.rpt
write_spef $final/$level.spef
source flow/reports.tcl
stage_reports $final
