# ----------------------------------------------------------------
# rauma_src.sdc
# Clocks, port budgets and crossings of every mode
# ----------------------------------------------------------------

# The mode file sets core_period, ctrl_period and tck_period and holds
# test_mode and scan_en by case analysis before it sources this file.

# ---------------------------------------------------------------- clocks

create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_ctrl -period $ctrl_period [get_ports ctrl_clk]
create_clock -name tck      -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl

# An interface's budget never falls below 40% of its clock's period, which
# is what binds in shift mode.
proc port_budget {ns period} {
    expr {max($ns, 0.4 * $period)}
}

set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]
set tck_clock  [at_mean_arrival tck]

# ---------------------------------------------------------------- clk_core: strobe

set budget [port_budget 4.2 $core_period]
set_input_delay {*}$core_clock -max $budget [get_ports strobe]
set_input_delay {*}$core_clock -min 0.0     [get_ports strobe]

# ---------------------------------------------------------------- clk_core: requests and fills

set budget [port_budget 4.6 $core_period]
set fabric_inputs  [get_ports {req_ready fill_tvalid fill_tdata[*] fill_tlast fill_tuser[*]}]
set fabric_outputs [get_ports {req_valid req_track[*] req_block[*] req_tag[*] fill_tready}]
set_input_delay  {*}$core_clock -max $budget $fabric_inputs
set_input_delay  {*}$core_clock -min 0.0     $fabric_inputs
set_output_delay {*}$core_clock -max $budget $fabric_outputs
set_output_delay {*}$core_clock -min 0.0     $fabric_outputs

# ---------------------------------------------------------------- clk_core: output slot

set budget [port_budget 3.7 $core_period]
set slot_outputs [get_ports {out_valid out_beat[*] out_data[*]}]
set_output_delay {*}$core_clock -max $budget $slot_outputs
set_output_delay {*}$core_clock -min 0.0     $slot_outputs

# ---------------------------------------------------------------- clk_ctrl: register file

set budget [port_budget 8.3 $ctrl_period]
set host_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                             s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                             s_axil_rready}]
set host_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay  {*}$ctrl_clock -max $budget $host_inputs
set_input_delay  {*}$ctrl_clock -min 0.0     $host_inputs
set_output_delay {*}$ctrl_clock -max $budget $host_outputs
set_output_delay {*}$ctrl_clock -min 0.0     $host_outputs

# ---------------------------------------------------------------- tck: test access port

set budget [port_budget 20.0 $tck_period]
set_input_delay  {*}$tck_clock -max $budget [get_ports {tms tdi}]
set_input_delay  {*}$tck_clock -min 0.0     [get_ports {tms tdi}]
set_output_delay {*}$tck_clock -max $budget [get_ports tdo]
set_output_delay {*}$tck_clock -min 0.0     [get_ports tdo]

# ---------------------------------------------------------------- scan and test controls

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  [get_ports [format {scan_in[%d]} $chain]]
    lappend core_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set ctrl_scan_in  [get_ports {scan_in[16]}]
set ctrl_scan_out [get_ports {scan_out[16]}]

set budget [expr {0.4 * $core_period}]
set_input_delay  {*}$core_clock -max $budget $core_scan_in
set_input_delay  {*}$core_clock -min 0.0     $core_scan_in
set_output_delay {*}$core_clock -max $budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0     $core_scan_out
set_input_delay  {*}$core_clock -max $budget [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_clock -min 0.0     [get_ports {scan_en test_mode}]

set budget [expr {0.4 * $ctrl_period}]
set_input_delay  {*}$ctrl_clock -max $budget $ctrl_scan_in
set_input_delay  {*}$ctrl_clock -min 0.0     $ctrl_scan_in
set_output_delay {*}$ctrl_clock -max $budget $ctrl_scan_out
set_output_delay {*}$ctrl_clock -min 0.0     $ctrl_scan_out

# ---------------------------------------------------------------- asynchronous resets

set crossing_bound 9.259

set reset_inputs [get_ports {rst_n ctrl_rst_n trst_n}]

# Every reset is asserted asynchronously and released through a two-flop
# reset synchronizer, so only its arrival within one core period is bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ---------------------------------------------------------------- clock crossings

# clk_ctrl and clk_core have no fixed phase. Every transfer between them is a
# handshake through two-flop synchronizers, so the data path is bound to one
# core period and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]

# tck is asynchronous to clk_core. The BIST start and status cross through
# two-flop synchronizers, so the same bound applies.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
