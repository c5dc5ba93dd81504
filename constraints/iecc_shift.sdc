# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The scan flops' SE pins are held high, not scan_en itself. OpenSTA passes
# no rising edge through an ICG whose SE is held at 1, so a constant on
# scan_en would leave every flop behind a clock gate unclocked. The gates'
# test enables are timed from scan_en instead.
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"] ;# shift mode: every scan flop takes SI

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256 */fakeram_256x64}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival reg_clk]

# clk: scan chains 0 to 6, scheduler and PHY-side ports
set core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] sch_req_valid sch_req_write sch_req_addr[*] sch_wdata_valid sch_wdata_data[*] sch_wdata_mask[*] sch_rdata_ready phy_cmd_ready phy_wdata_ready phy_rdata_valid phy_rdata_data[*]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] sch_req_ready sch_wdata_ready sch_rdata_valid sch_rdata_data[*] sch_rdata_error[*] phy_cmd_valid phy_cmd_write phy_cmd_addr[*] phy_wdata_valid phy_wdata_data[*] phy_wdata_mask[*] phy_rdata_ready}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk: scan chain 7 and register port
set bus_inputs [get_ports {scan_in[7] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set bus_outputs [get_ports {scan_out[7] reg_ack reg_rdata[*] reg_error reg_irq}]
set_input_delay {*}$bus -max 2500 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 2500 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# The tester holds both resets released while it shifts, as it holds
# scan_en. Without this, the core reset bound of 0.909 ns left no room for
# the 2.5 ns output budget on the valid and ready outputs that rst_n gates.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}] ;# shift mode

# The two clocks stay asynchronous in shift mode, and the chains never cross
# between them. Crossings that start at a register keep the bound of the
# core period. The paths from scan_en to the two clock gates of reg_clk
# start at a port and are timed at the shift period instead, because the
# 2.5 ns input delay alone exceeds that bound.
set core_registers [all_registers -clock clk]
set bus_registers [all_registers -clock reg_clk]
set_max_delay 909 -ignore_clock_latency -from $core_registers -to [get_clocks reg_clk] ;# synchronized crossing
set_max_delay 909 -ignore_clock_latency -from $bus_registers -to [get_clocks clk] ;# synchronized crossing
set_false_path -hold -from $core_registers -to [get_clocks reg_clk] ;# synchronized crossing
set_false_path -hold -from $bus_registers -to [get_clocks clk] ;# synchronized crossing
