# MODE
# Sign-off and the flow read this file once for each mode, func or shift, named by SIGNOFF_MODE.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }

# clk runs at 833 ps in functional operation (the 1.2 GHz grade) and at 10 ns in scan shift.
set clk_func_period 833.0
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : $clk_func_period}]

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift enable, low in functional operation
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# The timing views are written without the driver, because it would be counted into every arc.
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Both sides of every spine port are registered. The top launches into the tile 300 ps after its clock and captures
# what the tile drives 300 ps before the next edge (see the constraints notes). Shift gives every port 40%.
set spine_input  [expr {$sdc_mode eq "shift" ? 0.4 * $clk_period : 300.0}]
set spine_output [expr {$sdc_mode eq "shift" ? 0.4 * $clk_period : 300.0}]

# SPINE INPUTS
set spine_inputs [get_ports {rst_n src_load src_valid src_x[*] src_y[*] src_z[*] src_mass[*] tgt_valid tgt_x[*] tgt_y[*] tgt_z[*] pass_start cfg_softening[*] cfg_scale_acc[*] cfg_scale_pot[*]}]
set_input_delay {*}$clk_outside -max $spine_input $spine_inputs

# A column register of the top drives every spine input, so the data cannot change before its clock to output and
# the wire. Each group's -min is the earliest change that the routed cluster showed at FF, less 10 ps, in both
# modes (see the constraints notes). It rests on the top as built and must be measured again (make port-budget)
# when the top's column registers or clock tree change.
set_input_delay {*}$clk_outside -min 5 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports {src_load src_valid src_x[*] src_y[*] src_z[*] src_mass[*]}]
set_input_delay {*}$clk_outside -min 6 [get_ports {tgt_valid tgt_x[*] tgt_y[*] tgt_z[*]}]
set_input_delay {*}$clk_outside -min 8 [get_ports pass_start]
set_input_delay {*}$clk_outside -min 2 [get_ports {cfg_softening[*] cfg_scale_acc[*] cfg_scale_pot[*]}]

# SPINE OUTPUTS
set spine_outputs [get_ports {term_valid term_ax[*] term_ay[*] term_az[*] term_pot[*]}]
set_output_delay {*}$clk_outside -max $spine_output $spine_outputs
set_output_delay {*}$clk_outside -min 0 $spine_outputs

# SCAN
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# scan_en changes only with the shift clock running, so it is timed in the shift mode alone, at 40% of that
# period like every other scan port.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
}
