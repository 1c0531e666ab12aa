# kf_pairing, functional mode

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Peak ports, south edge
# Peaks arrive from the top's register slices in the south corridor, and
# ready goes back to the same slices. 175 ps covers the slice's
# clock-to-output and the corridor wire, or the wire and the slice's setup.
set peak_in [get_ports {peak_*_valid peak_*_done peak_*_data*}]
set_input_delay {*}$outside -max 175 $peak_in
set_input_delay {*}$outside -min 0 $peak_in
set peak_ready [get_ports {peak_*_ready*}]
set_output_delay {*}$outside -max 175 $peak_ready
set_output_delay {*}$outside -min 0 $peak_ready

# Pairing parameters, reset and status, south edge
# These come from registers of the register file and control, one hop away
# in the south corridor. The reset is one register at the top for all five
# partitions, so it gets 200 ps for the wire across the die.
set parameters [get_ports {cfg_radius* cfg_tolerance* cfg_min_dcurv*}]
set_input_delay {*}$outside -max 175 $parameters
set_input_delay {*}$outside -min 0 $parameters
set_input_delay {*}$outside -max 200 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]
set_output_delay {*}$outside -max 175 [get_ports pairing_empty]
set_output_delay {*}$outside -min 0 [get_ports pairing_empty]

# Candidates, east edge
# The top registers the candidates once more in the strip east of this
# partition.
set candidates [get_ports {cand_*}]
set_output_delay {*}$outside -max 175 $candidates
set_output_delay {*}$outside -min 0 $candidates

# Scan, south edge
# Scan ports take 40% of the period, as at the top.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 277 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max 277 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
