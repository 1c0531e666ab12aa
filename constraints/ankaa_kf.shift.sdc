# ankaa_kf, scan shift mode

# Clocks
# Both clocks run at the shift rate, still without a phase relation.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift
# scan_en is held high for the whole shift, which selects SI at every flop,
# opens every clock gate and blocks the SRAM writes in the partitions.
set_case_analysis 1 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Ports
# Every port takes 40% of the shift period, APB against pclk and the rest
# against clk.
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set core_inputs [get_ports {stub_* daq_in* scan_en scan_in*}]
set core_outputs [get_ports {cand_* daq_out* scan_out*}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Asynchronous resets
# As in function, rst_n and presetn go straight into their synchronizers.
set core_reset_sync [get_cells {u_core_reset.u_sync.meta*}]
set apb_reset_syncs [get_cells {u_apb_reset.u_sync.meta* u_apb.u_reset_sync.meta*}]
# rst_n reaches its synchronizer within one core clock period
set_max_delay -ignore_clock_latency 693 -from [get_ports rst_n] -to $core_reset_sync
# rst_n has no hold to check, since its synchronizer settles it
set_false_path -hold -from [get_ports rst_n]
# presetn reaches its two synchronizers within one core clock period
set_max_delay -ignore_clock_latency 693 -from [get_ports presetn] -to $apb_reset_syncs
# presetn has no hold to check, since its synchronizers settle it
set_false_path -hold -from [get_ports presetn]

# APB handshake between pclk and clk
# As in function, the request and response words are held while their flags
# cross through synchronizers.
set apb_request [get_cells {u_apb.request*}]
set apb_response [get_cells {u_apb.u_acknowledge_sync.meta* u_apb.prdata* u_apb.pslverr*}]
# The request word reaches the clk side within one core clock period
set_max_delay -ignore_clock_latency 693 -from $apb_request -to [get_clocks clk]
# The request word has no hold to check across the crossing
set_false_path -hold -from $apb_request -to [get_clocks clk]
# The response reaches the APB slave within one core clock period
set_max_delay -ignore_clock_latency 693 -from [get_clocks clk] -to $apb_response
# The response has no hold to check across the crossing
set_false_path -hold -from [get_clocks clk] -to $apb_response
