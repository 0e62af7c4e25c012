# Workload power estimate of a stage's database at typical, by group and unit
# Environment: POWER_DB, POWER_ACTIVITY (pin activities of a workload run), POWER_REPORT,
# POWER_PARASITICS (placement or a SPEF file of the typical corner), POWER_KIT (optional
# folder with lib/ and setRC.tcl of the updated kit; the installed kit otherwise)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(POWER_KIT)] && $::env(POWER_KIT) ne ""} {
  set platform $::env(POWER_KIT)
}
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty ${sram}_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
source $platform/setRC.tcl

set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Activities are matched by name. Registers, clock gates and most logic keep their
# names from synthesis to the final database, so an activity file of another stage
# or run of the same RTL still fits them. Cells that it does not name (new buffers)
# get the activity that the timer propagates.
if {![file exists $::env(POWER_ACTIVITY)]} {
  utl::error FLW 601 "no activity file $::env(POWER_ACTIVITY)"
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Gate copies
# A copy of a clock gate is named after its gate with a region and an index,
# and an activity file of a netlist without the copy names only the gate. Left
# to the timer, a copy's gated clock would toggle with clk, so it takes its
# gate's activities.
set copied 0
foreach inst [get_cells -hierarchical *] {
  if {![string match *lgcp* [get_property $inst ref_name]]} continue
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![regexp {^(.*)_(west|east|north|south|ring)_[0-9]+$} $name -> gate]} continue
  foreach pin {GCLK GATE} {
    if {![info exists ::so::activity($gate.$pin)]} continue
    sta::set_power_pin_activity [get_pins "[get_full_name $inst]/$pin"] {*}$::so::activity($gate.$pin)
    incr copied
  }
}
utl::info FLW 603 "$copied pins of gate copies take their gate's activities"

# Groups as sign-off's power check draws them: registers, then the cells that
# drive a clock, then macros and the rest
set group [dict create]
foreach inst [all_registers -cells] {
  dict set group [get_full_name $inst] sequential
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set group [get_full_name [$pin instance]] clock
  }
}

set report [open $::env(POWER_REPORT) w]
puts $report "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set annotated 0
set pins 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set kind combinational
  if {[dict exists $group [get_full_name $inst]]} {
    set kind [dict get $group [get_full_name $inst]]
  }
  if {[string match RM_IHPSG13_* $cell]} {
    set kind macro
  }
  puts $report [join [list $name $cell $kind {*}$power] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
close $report

# Clock nets, with the part of their load that the register clock pins make up
set nets [open $::env(POWER_REPORT).clock_nets w]
puts $nets "net\tdriver\tregister_pins\tregister_pin_f\tpin_f\twire_f"
set scene [sta::cmd_scene]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {![llength [get_property $pin clocks]]} continue
  set net [$pin net]
  if {$net eq "NULL"} continue
  set registers 0
  set register_cap 0.0
  foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
    if {[get_property $load is_register_clock]} {
      incr registers
      set register_cap [expr {$register_cap + [[$load liberty_port] capacitance $scene max]}]
    }
  }
  puts $nets [join [list [string map {\\ {}} [get_full_name $net]] [string map {\\ {}} [get_full_name [$pin instance]]] \
    $registers $register_cap [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]] \t]
}
close $nets
utl::info FLW 602 "activity given on $annotated of $pins pins"
report_power
