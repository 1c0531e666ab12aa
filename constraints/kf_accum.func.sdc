# kf_accum, functional mode

# Core clock
create_clock -name clk -period 693 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Function
# scan_en is held low in function. Its tree to every scan flop and clock
# gate is timed in the shift mode, at the shift clock.
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it is derated by 10% rather than 5%
set sram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast, north edge
# The top drives bc_* from its last broadcast register, which stands in the
# north corridor beside this edge. 175 ps covers its clock-to-output and the
# corridor wire, and leaves the rest of the period to the input stage here.
set broadcast [get_ports {bc_*}]
set_input_delay {*}$outside -max 175 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Peak ports, south edge
# Peaks are registered in the south corridor next to this edge, and ready
# comes back from a register of the same corridor stage.
set peak_out [get_ports {peak_*_valid peak_*_done peak_*_data*}]
set_output_delay {*}$outside -max 175 $peak_out
set_output_delay {*}$outside -min 0 $peak_out
set peak_in [get_ports {peak_*_ready}]
set_input_delay {*}$outside -max 175 $peak_in
set_input_delay {*}$outside -min 0 $peak_in

# Configuration bus, reset and status, south edge
# These come from and go to the register file and control in the south
# corridor, one register away, so they get the same 175 ps as the peaks.
# The reset is one register at the top for all five partitions, so it gets
# 200 ps for the wire across the die. part_id is tied off beside its pins,
# where nothing switches, and keeps 50 ps.
set control_in [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 175 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_input_delay {*}$outside -max 200 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]
set_input_delay {*}$outside -max 50 [get_ports part_id*]
set_input_delay {*}$outside -min 0 [get_ports part_id*]
set control_out [get_ports {cfg_rdata* accum_busy accum_empty}]
set_output_delay {*}$outside -max 175 $control_out
set_output_delay {*}$outside -min 0 $control_out

# Scan, south edge
# Scan ports take 40% of the period, as at the top.
set scan_in_ports [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 277 $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set scan_out_ports [get_ports {scan_out*}]
set_output_delay {*}$outside -max 277 $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
