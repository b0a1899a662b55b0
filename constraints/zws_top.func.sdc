# Functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Through-bus clock
create_clock -name clk_rrb -period 1250 [get_ports clk_rrb]
set_clock_uncertainty -setup 35 [get_clocks clk_rrb]
set_clock_uncertainty -hold 8 [get_clocks clk_rrb]

# Register port clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Hold scan shift and the reset bypass off, because both serve only the shift mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x34 */fakeram7_256x32}]

# West edge: commands, append data and completions
set core_clock [at_mean_arrival clk_core]
set west_inputs [get_ports -filter "direction == input" {cmd_* s_axis_* cpl_*}]
set west_outputs [get_ports -filter "direction == output" {cmd_* s_axis_* cpl_*}]
set_input_delay {*}$core_clock -max 470 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 470 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# East edge: AXI4 master and flash scheduler
set east_inputs [get_ports -filter "direction == input" {m_axi_* prog_*}]
set east_outputs [get_ports -filter "direction == output" {m_axi_* prog_*}]
set_input_delay {*}$core_clock -max 590 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 590 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# South and north edges: read-return through-bus
set rrb_clock [at_mean_arrival clk_rrb]
set_input_delay {*}$rrb_clock -max 625 [get_ports rrb_in_*]
set_input_delay {*}$rrb_clock -min 0 [get_ports rrb_in_*]
set_output_delay {*}$rrb_clock -max 625 [get_ports rrb_out_*]
set_output_delay {*}$rrb_clock -min 0 [get_ports rrb_out_*]

# North edge: register port
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_clock -max 4000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 4000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Resets are asserted asynchronously and reach only their synchronizers, so bound the wire to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_rrb_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rrb_n rst_reg_n}]

# Register port and core exchange data through a request/acknowledge handshake with two-flop synchronizers, so the held data needs only a one-core-period bound
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Scan inputs are static in this mode and reach only the first flop of each chain
set_input_delay {*}$core_clock -max 0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]

# Chains of every clock start at these inputs, so bound them as asynchronous inputs to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# Scan outputs are observed only in shift
set_output_delay {*}$core_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]
