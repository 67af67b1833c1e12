# mipg_enc, functional mode (ps, fF)

# Clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in this mode: the SE pins of the flops and clock gates stay
# low, and the shift paths are timed in the shift mode instead.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging SRAMs come with a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads at the outline
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Both sides of the boundary are registered, so the top and the block each
# take half of the cycle.
set block_inputs [get_ports {rst clk_en scan_in[*] in_valid in_tag[*] in_pair[*] in_half in_data[*] in_addr[*] in_id[*]
    wr_ready code_ready}]
set block_outputs [get_ports {scan_out[*] in_ready wr_valid wr_addr[*] wr_data[*] code_valid code_id[*] code_value[*] idle quiet}]
set_input_delay {*}$core -max 340 $block_inputs
set_input_delay {*}$core -min 0 $block_inputs
set_output_delay {*}$core -max 340 $block_outputs
set_output_delay {*}$core -min 0 $block_outputs
