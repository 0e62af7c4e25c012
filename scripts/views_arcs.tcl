# Port arcs of the block at one corner, from the flat database or from its timing model
# Environment: VIEWS_CORNER, VIEWS_ARCS (output), and either VIEWS_DB, VIEWS_LIBS,
# VIEWS_SPEF and VIEWS_OCV (optional output) for the flat database, or VIEWS_MODEL
# and VIEWS_WRAPPER for the model

set flat [expr {![info exists ::env(VIEWS_MODEL)]}]
if {$flat} {
  foreach library [dict get $::env(VIEWS_LIBS) $::env(VIEWS_CORNER)] {
    read_liberty $library
  }
  read_db $::env(VIEWS_DB)
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design views_top
}

# Mission-mode constraints without driving cells, as the model was written
set sdc_mode func
source constraints/views.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$flat} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEWS_SPEF)] 1]
  read_spef $::env(VIEWS_SPEF)
  sta::set_path_divider /
}

set inputs {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]] || [get_name $port] in {VDD VSS}} continue
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
  lappend inputs $port
}
set outputs [all_outputs]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock $outputs
}
set_clock_uncertainty 0 [all_clocks]

# Each port against one clock at a time, launched at its rising edge. An input's
# setup is the period less the setup slack and its hold the negative hold slack,
# which are the model's constraints when uncertainty and derates are zero. An
# output's delay is its arrival.
proc write_arcs {file} {
  upvar #0 inputs inputs outputs outputs
  set out [open $file w]
  puts $out "kind\tport\tclock\tedge\tns"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [expr {[$clock period] * 1e9}]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
          if {[$end is_path_delay] && [$end target_clk] ne "NULL"} {
            # The resets' bound ends on a register's check, which the model keeps as a
            # setup or hold arc of data delay and check against the clock latency.
            set data [expr {[$end data_arrival_time] * 1e9}]
            set latency [expr {[$end target_clk_delay] * 1e9}]
            set check [expr {[$end margin] * 1e9}]
            if {[$end min_max] eq "max"} {
              puts $out [format "setup\t%s\t%s\t%s\t%.5f" [get_name $port] $name $edge [expr {$data - $latency + $check}]]
            } else {
              puts $out [format "hold\t%s\t%s\t%s\t%.5f" [get_name $port] $name $edge [expr {$latency - $data + $check}]]
            }
            continue
          }
          if {![$end is_check]} continue
          set slack [expr {[$end slack] * 1e9}]
          if {[$end min_max] eq "max"} {
            puts $out [format "setup\t%s\t%s\t%s\t%.5f" [get_name $port] $name $edge [expr {$period - $slack}]]
          } else {
            puts $out [format "hold\t%s\t%s\t%s\t%.5f" [get_name $port] $name $edge [expr {-$slack}]]
          }
        }
      }
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
          set kind [expr {[$end min_max] eq "max" ? "late" : "early"}]
          puts $out [format "%s\t%s\t%s\t%s\t%.5f" $kind [get_name $port] $name $edge [expr {[$end data_arrival_time] * 1e9}]]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  puts $out "end\t\t\t\t0"
  close $out
}

# The flat arcs with the SDC's derates show what the model leaves to the chip.
if {$flat && [info exists ::env(VIEWS_OCV)]} {
  write_arcs $::env(VIEWS_OCV)
}

# The model is written without derates.
unset_timing_derate
write_arcs $::env(VIEWS_ARCS)
