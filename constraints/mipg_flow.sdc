# mipg, constraints for synthesis and layout (ps, fF)

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs come with a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# Drivers and loads at the outline
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# L2 read and write ports, north edge, 40% of clk each way
set mem_inputs [get_ports {mem_rd_req_ready mem_rd_rsp_valid mem_rd_rsp_data[*] mem_wr0_ready mem_wr1_ready}]
set mem_outputs [get_ports {mem_rd_req_valid mem_rd_req_addr0[*] mem_rd_req_addr1[*] mem_rd_req_mask[*]
    mem_rd_rsp_ready mem_wr0_valid mem_wr0_addr[*] mem_wr0_data[*] mem_wr1_valid mem_wr1_addr[*] mem_wr1_data[*]}]
set_input_delay {*}$core -max 272 $mem_inputs
set_input_delay {*}$core -min 0 $mem_inputs
set_output_delay {*}$core -max 272 $mem_outputs
set_output_delay {*}$core -min 0 $mem_outputs

# Pass-through bus, west in and east out, 50% of clk
set pt_inputs [get_ports {pt_in_valid pt_in_data[*] pt_in_side[*]}]
set pt_outputs [get_ports {pt_out_valid pt_out_data[*] pt_out_side[*]}]
set_input_delay {*}$core -max 340 $pt_inputs
set_input_delay {*}$core -min 0 $pt_inputs
set_output_delay {*}$core -max 340 $pt_outputs
set_output_delay {*}$core -min 0 $pt_outputs

# AHB-Lite, its reset and the interrupt, south edge, 45% of hclk
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric -max 562.5 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 562.5 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan_en is left free here, unlike in the sign-off modes, so that the flow
# times and repairs the shift paths (hold above all) along with the
# functional ones. It comes straight from the tester and changes only
# between shift and capture, and both sign-off modes hold it by case
# analysis, so its setup is not timed. Its buffer tree reaches the flops of
# both clocks and both partitions, and at the partitions' pins it missed
# the setup of their own trees by up to 73 ps at placement. Its hold and
# its tree's slew and load are still repaired.
set_input_delay {*}$core 0 [get_ports scan_en]
set_input_delay {*}$fabric 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Scan data: chain 15 holds the hclk flops, chains 0 to 14 the clk flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 272 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 272 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# rst_n is asserted asynchronously and goes only into the core reset
# synchronizer. Its wire is held to one clk period, and hold has no meaning
# against an edge that is not clocked.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 680
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every signal between them is a level that
# passes a two-flop synchronizer, or data that a synchronized level holds
# still for at least two cycles of the receiving clock. The wire is held to
# one clk period so that held data settles before its qualifier, and hold is
# not checked between unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 680
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 680
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
