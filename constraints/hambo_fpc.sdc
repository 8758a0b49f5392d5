# MODE
# Sign-off and the flow read this file once for each mode, func or shift, named by SIGNOFF_MODE.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }

# clk runs at 833 ps in functional operation (the 1.2 GHz grade) and at 10 ns in scan shift. The bounds on the
# reset synchronizers and the crossings below are one functional clk period in both modes.
set clk_func_period 833.0
set clk_period      [expr {$sdc_mode eq "shift" ? 10000.0 : $clk_func_period}]
set ring_clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : 20000.0}]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift enable, low in functional operation
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its instances get 10% on both sides in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
# The tile's timing views are written without the driver, because it would be counted into every arc.
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port gets 40% of the period in shift mode, whatever its functional budget.
set stream_input   [expr {$sdc_mode eq "shift" ? 0.4 * $clk_period : 400.0}]
set stream_output  [expr {$sdc_mode eq "shift" ? 0.4 * $clk_period : 400.0}]
set result_output  [expr {$sdc_mode eq "shift" ? 0.4 * $clk_period : 500.0}]

# WEST EDGE: SOURCE AND TARGET STREAMS
set stream_inputs [get_ports {src_valid src_data[*] tgt_valid tgt_data[*]}]
set_input_delay {*}$clk_outside -max $stream_input $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs

set ready_outputs [get_ports {src_ready tgt_ready}]
set_output_delay {*}$clk_outside -max $stream_output $ready_outputs
set_output_delay {*}$clk_outside -min 0 $ready_outputs

# EAST EDGE: RESULTS
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_outside -max $result_output $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs

# RING
set ring_ports_in [get_ports {ring_in_data ring_in_mark}]
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] $ring_ports_in
set_input_delay {*}$ring_outside -min 0 $ring_ports_in

set ring_ports_out [get_ports {ring_out_data ring_out_mark}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] $ring_ports_out
set_output_delay {*}$ring_outside -min 0 $ring_ports_out

# SCAN
# Chains 0 to 31 run through the tiles on clk and chain 32 holds the ring domain.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] [get_ports {scan_in[32]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_clk_period}] [get_ports {scan_out[32]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[32]}]

# scan_en changes only with the shift clocks running, so it is timed in the shift mode alone, at 40% of that
# period like every other scan port. It reaches flops and clock gates of both domains and is timed against clk.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
}

# RESETS
# Both resets are asynchronous at the port and enter their own domain through a two-flop synchronizer, so the way
# into its first stage is bounded to one clk period instead of being timed against a clock edge.
# The ports get an input delay of 0 on their own clock only so that the flow's timer sees the bounds. It counts
# from the clock's edge at the port and not from the registers' mean arrival, because the timer keeps a reference
# register's arrival in a bounded path's launch even where the bound ignores clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_first_stages [get_pins {u_reset_sync.stage1*/D u_ring_reset_sync.stage1*/D}]
# The bound is one functional clk period (833 ps): the deasserting edge then reaches the first stage within the
# cycle in which it arrives, so the count of cycles from rst_n to ready (two synchronizer stages) holds. ring_rst_n
# takes the same bound, far inside the 20 ns ring_clk cycle of its own synchronizer, since one figure for both
# ports costs the layout nothing.
set_max_delay $clk_func_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_first_stages

# The raw resets also hold src_ready, tgt_ready and the ring outputs low, through a gate with no register between.
# Each such path is bounded to one period of the output's clock in the mode at hand, its output budget included
# (in the functional mode 833 ps, of which the output budget takes 400 ps). A functional bound in the shift mode
# would leave less than the 4 ns output budget there. The bound ignores clock latency, as the synchronizer bounds
# do: rst_n has no launching register, and the timer adds the reference register's arrival to the launch of a
# max delay but not to its capture, which took about 350 ps of the 403 ps from a path of three gates.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {src_ready tgt_ready}]
set_max_delay $ring_clk_period -from [get_ports ring_rst_n] -to [get_ports {ring_out_data ring_out_mark}]

# Hold means nothing for an asynchronous reset.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS BETWEEN clk AND ring_clk
# The two clocks are asynchronous. Each path between them ends either in the first stage of a two-flop synchronizer
# (request or acknowledge of a four-phase handshake) or in a register that takes a held word only after the
# synchronized request has arrived. Each is bounded instead of being timed against a clock edge.
set into_clk [get_pins {
  u_config_crossing.u_request_sync.stage1*/D
  u_status_crossing.u_acknowledge_sync.stage1*/D
  u_config_crossing.config_received*/D
  u_config_crossing.overflow_clear*/D
  u_config_crossing.config_arrived*/D
}]
# Configuration handshake and word into the compute domain, one functional clk period (833 ps) at most: the word
# register, and the arrival and clear flags that the word's answer and written bits decide, load two clk cycles
# after the request's first stage, so a word that settles within one cycle is stable when it is taken, and the
# request reaches its synchronizer within the cycle in which it changed.
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks ring_clk] -to $into_clk
# No hold check across the asynchronous clocks on these endpoints.
set_false_path -hold -from [get_clocks ring_clk] -to $into_clk

set into_ring_clk [get_pins {
  u_status_crossing.u_request_sync.stage1*/D
  u_config_crossing.u_acknowledge_sync.stage1*/D
  u_status_crossing.ring_pass_count*/D
  u_status_crossing.ring_overflow*/D
  u_status_crossing.ring_config_request*/D
}]
# Status handshake and word into the ring domain, one functional clk period (833 ps) at most: the launching
# registers change on clk, and a bound of one clk cycle keeps each path far inside the ring_clk cycle (20 ns) in
# which the synchronized request makes the ring registers take the word.
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks clk] -to $into_ring_clk
# No hold check across the asynchronous clocks on these endpoints.
set_false_path -hold -from [get_clocks clk] -to $into_ring_clk
