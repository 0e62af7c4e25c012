# waterfall_tdm constraints for the mode in sdc_mode, or for the flow when it is unset
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# Clocks
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set ring_period 40.0
} else {
  set core_period 8.316
  set ring_period 100.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$sdc_mode eq "func"} {
  # Mission mode: flops capture D, clock gates follow their enables and resets pass the synchronizers.
  set_case_analysis 0 [get_ports scan_en]
  # Mission mode: the reset synchronizers are in the path.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift: every flop loads SCD and every clock gate is held open.
  set_case_analysis 1 [get_ports scan_en]
  # Shift: the reset pins reach the flops directly, bypassing the synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

proc inputs_at {reference delay ports} {
  set_input_delay {*}$reference -max $delay $ports
  set_input_delay {*}$reference -min 0.0 $ports
}
proc outputs_at {reference delay ports} {
  set_output_delay {*}$reference -max $delay $ports
  set_output_delay {*}$reference -min 0.0 $ports
}

if {$sdc_mode eq "shift"} {
  # Tester timing: 40% of the shift period on every functional port
  set channel_delay [expr {0.4 * $core_period}]
  set command_delay $channel_delay
  set frame_delay $channel_delay
  set ring_delay [expr {0.4 * $ring_period}]
  set scan_delay 10.0
} else {
  set channel_delay 3.7
  set command_delay 4.2
  set frame_delay 3.3
  set ring_delay 45.0
  set scan_delay [expr {0.4 * $core_period}]
}

# Channels, west edge
inputs_at $core_clock $channel_delay [get_ports {ch_data[*] ch_valid[*] ch_tp[*]}]

# Fast commands, slow control and throttle, north edge
inputs_at $core_clock $command_delay [get_ports {fc_bcr fc_l1a sc_data[*]}]
outputs_at $core_clock $command_delay [get_ports throttle]

# Frame word, east edge
outputs_at $core_clock $frame_delay [get_ports {frame_data[*] frame_sof frame_valid}]

# Register ring, south edge
inputs_at $ring_clock $ring_delay [get_ports {ring_din ring_shift ring_update}]
outputs_at $ring_clock $ring_delay [get_ports ring_dout]

# Scan ports: chains 0 to 6 run on clk and chain 7 on ring_clk
inputs_at $core_clock $scan_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
outputs_at $core_clock $scan_delay [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
inputs_at $ring_clock $scan_delay [get_ports {scan_in[7]}]
outputs_at $ring_clock $scan_delay [get_ports {scan_out[7]}]

# Test controls, free in the flow so that scan paths and reset bypasses are repaired
if {$sdc_mode eq "flow"} {
  set test_controls [get_ports {scan_en test_mode}]
  # Sign-off holds the test controls by case analysis. In the flow each domain
  # times them against its own clock, so both launches are given. They launch at
  # the clock edge, because test_mode reaches every reset pin and clock-gate enable
  # through the reset bypass, and with 40% of the period outside its tree missed
  # the clock gates by 0.7 ns after repair at the tree.
  set test_delay 0.0
  set_input_delay {*}$core_clock -max $test_delay $test_controls
  set_input_delay {*}$core_clock -min 0.0 $test_controls
  set_input_delay {*}$ring_clock -max $test_delay -add_delay $test_controls
  set_input_delay {*}$ring_clock -min 0.0 -add_delay $test_controls
  # The clk launch of a test control is not the one that ring_clk flops see, and it
  # would otherwise meet them through the crossing bound short by the clock latency.
  set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks ring_clk]
  # Likewise the ring_clk launch is not what clk flops see.
  set_false_path -from [get_clocks ring_clk] -through $test_controls -to [get_clocks clk]
}

# Resets
set reset_inputs [get_ports {rst_n ring_rst_n}]
# The resets are asynchronous to both clocks and are released through their own synchronizers,
# so we bound only the wire and buffer delay to the flops, to one core period.
set_max_delay 8.316 -ignore_clock_latency -from $reset_inputs
# Asynchronous assertion has no hold relation to any clock edge.
set_false_path -hold -from $reset_inputs

# Crossings between clk and ring_clk
# The two clocks are asynchronous. Every crossing is a two-flop synchronizer or a bus that a toggle
# handshake holds stable, so we bound the path to one core period to keep the bus skew small.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from the ring side into the core.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the ring side into the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
