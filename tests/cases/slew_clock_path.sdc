create_clock -name clk -period 8.316 [get_ports clk]
# A clock-path slew limit without a check of its own
set_max_transition 0.5 \
  -clock_path [all_clocks]
