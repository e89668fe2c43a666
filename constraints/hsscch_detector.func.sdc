# HS-SCCH detector, functional mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off
# Hold the scan enable and chain inputs low, so that only functional paths are timed.
# The chain outputs are gated by the enable and so stay low too; shift is its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in[*]]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank RAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Soft-bit ports
set soft_inputs [get_ports {soft*_valid soft*_data[*] soft*_code[*] soft*_part}]
set_input_delay {*}$core_outside -max 625 $soft_inputs
set_input_delay {*}$core_outside -min 0 $soft_inputs
set_output_delay {*}$core_outside -max 625 [get_ports soft*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports soft*_ready]

# Result port
set_input_delay {*}$core_outside -max 560 [get_ports result_ready]
set_input_delay {*}$core_outside -min 0 [get_ports result_ready]
set_output_delay {*}$core_outside -max 560 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {result_valid result_data[*]}]

# Slot strobe
set_input_delay {*}$core_outside -max 500 [get_ports slot_strobe]
set_input_delay {*}$core_outside -min 0 [get_ports slot_strobe]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Resets
# Both resets assert asynchronously and reach only the clear pins of their synchronizers,
# so their wires are bounded to one core cycle instead of timed against a clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register-port crossings
# core_clk and reg_clk are asynchronous in every mode. Requests, acknowledges and the core's
# synchronized reset enter two-flop synchronizers, and the snapshot and status words are captured
# only once their request has passed one, so these wires are bounded to one core cycle with no
# hold check.
set reg_to_core [get_pins {
  u_config_sync.u_snapshot_request_sync.stage1_reg*/D
  u_config_sync.u_status_ack_sync.stage1_reg*/D
  u_config_sync.snapshot_capture*/D
}]
set core_to_reg [get_pins {
  u_config_sync.u_snapshot_ack_sync.stage1_reg*/D
  u_config_sync.u_resend_sync.stage1_reg*/D
  u_config_sync.u_status_request_sync.stage1_reg*/D
  u_config_sync.u_core_rst_n_sync.stage1_reg*/D
  u_config_sync.status_capture*/D
}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to $reg_to_core
set_false_path -hold -from [get_clocks reg_clk] -to $reg_to_core
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_reg
set_false_path -hold -from [get_clocks core_clk] -to $core_to_reg
