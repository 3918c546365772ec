# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {noc_req_valid noc_req_addr[*] noc_req_tag[*] noc_rsp_credit}]
set_load 5 [get_ports {elem_valid[*] elem_data[*]}]
set_load 10 [get_ports {idx_ready}]
set_load 10 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_load 5 [get_ports {scan_out[*]}]

# SLEW
# The lanes' timing views carry no max_transition on their pins, so nets into the lanes were left without repeaters
# (846 ps at u_lane7/scan_in[2] in runs/R012). The design limit is the kit cells' own 320 ps. It binds where no
# Liberty limit does, at the lane pins and the ports, in the flow and in both sign-off modes.
set_max_transition 320 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival aclk]

# clk: NoC request and response
set noc_inputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_tag[*] noc_rsp_data[*]}]
set_input_delay {*}$core -max 420 $noc_inputs
set_input_delay {*}$core -min 0 $noc_inputs
set noc_outputs [get_ports {noc_req_valid noc_req_addr[*] noc_req_tag[*] noc_rsp_credit}]
set_output_delay {*}$core -max 420 $noc_outputs
set_output_delay {*}$core -min 0 $noc_outputs

# clk: index stream
set index_inputs [get_ports {idx_valid idx_lane[*] idx_data[*]}]
set_input_delay {*}$core -max 590 $index_inputs
set_input_delay {*}$core -min 0 $index_inputs
set_output_delay {*}$core -max 590 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# clk: elements
set_input_delay {*}$core -max 530 [get_ports {elem_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {elem_ready[*]}]
set element_outputs [get_ports {elem_valid[*] elem_data[*]}]
set_output_delay {*}$core -max 530 $element_outputs
set_output_delay {*}$core -min 0 $element_outputs

# aclk: AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$fabric -max 1290 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$fabric -max 1290 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# clk: scan
# The scan ports pass through the top to the lanes' scan pins without a register. The lane takes 700 ps outside its
# pins, of which the wire from the west edge to the farthest lane needs about 400 ps, so the ports get 300 ps.
# The top's aclk chain is timed from these clk budgets too, since both clocks rise together in every mode.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 300 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and aresetn are asynchronous at the pin, and each drives only the first stage of its pfu_sync. One core clock
# period bounds the wire from the west-edge pin to that stage, which keeps both synchronizers beside their pins.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n aresetn}]
# The reset pins have no clock, so hold from them is meaningless; the synchronizer takes the arrival at either edge.
set_false_path -hold -from [get_ports {rst_n aresetn}]
