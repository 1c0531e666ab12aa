# ankaa_kf, functional mode

# Clocks
# pclk comes from the board controller and has no phase relation to clk.
create_clock -name clk -period 693 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Function
# scan_en is held low in function. Its tree to every scan flop and clock
# gate is timed in the shift mode, at the shift clock.
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {cand_* prdata* pready pslverr scan_out*}]
set_load 20 [get_ports daq_out*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Stub streams, west edge
set stubs [get_ports {stub_*}]
set_input_delay {*}$core_outside -max 277 $stubs
set_input_delay {*}$core_outside -min 0 $stubs

# Readout bus, west in and east out
set_input_delay {*}$core_outside -max 347 [get_ports daq_in*]
set_input_delay {*}$core_outside -min 0 [get_ports daq_in*]
set_output_delay {*}$core_outside -max 347 [get_ports daq_out*]
set_output_delay {*}$core_outside -min 0 [get_ports daq_out*]

# Candidates, east edge
set candidates [get_ports {cand_*}]
set_output_delay {*}$core_outside -max 312 $candidates
set_output_delay {*}$core_outside -min 0 $candidates

# APB, south edge
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan, south edge
# 40% of the core clock's period
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_outside -max 277.2 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 277.2 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Asynchronous resets, south edge
# rst_n and presetn have no timing to any clock and go straight into their
# synchronizers.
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
# The request flag crosses into clk through its synchronizer, and the
# request's write flag, address and data are held from before it rises until
# after the acknowledge, so the register file samples them without one. The
# acknowledge crosses back through its synchronizer, and the response is held
# the same way while the slave samples it.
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

# Scan lockup latches
# Chain 15 passes from clk into the APB slave's pclk flops through
# scan_lockup_pclk and back through scan_lockup_clk. Only shift uses these
# paths.
set into_apb [get_cells scan_lockup_pclk]
set from_apb [get_cells scan_lockup_clk]
# In function the way into the pclk flops is bounded like the other crossings
set_max_delay -ignore_clock_latency 693 -from $into_apb -to [get_clocks pclk]
# and has no hold to check
set_false_path -hold -from $into_apb -to [get_clocks pclk]
# The way back to clk is bounded the same way
set_max_delay -ignore_clock_latency 693 -from $from_apb -to [get_clocks clk]
# and has no hold to check either
set_false_path -hold -from $from_apb -to [get_clocks clk]
