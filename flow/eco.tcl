# Timing ECO on the routed database
# Environment: ECO_BASE (results of the routed variant), ECO_PARASITICS (sign-off's
# SPEF of that variant), ECO_RESULTS (output folder), ECO_SETUP_MARGIN, ECO_HOLD_MARGIN

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_BASE)/6_final.odb
source $platform/setRC.tcl
# Sign-off times setup on maximum RC, the extraction rules' capacitance times
# 1.12, and hold on minimum RC, times 0.88. Nets that repair changes are
# estimated from their global routes with the flow's layer values, which are
# nominal, so those values are scaled the same way for each corner. Without
# it the release run of b83d11e read +0.012 ns at the end of repair and sign-off
# -0.496 ns on the same path.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
    set_layer_rc -corner fast -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 0.88}]
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc -$kind -corner slow -resistance $resistance -capacitance [expr {$capacitance * 1.12}]
    set_wire_rc -$kind -corner fast -resistance $resistance -capacitance [expr {$capacitance * 0.88}]
  }
}
close $rc_file
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/fastroute.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The antenna diodes of the routed base push some nets over Liberty's fanout of
# 8, and repair_design splits them with its smallest buffer. One such buf_1
# drove 600 um of routed wire, 339.5 fF against its 300 fF, since the split
# net is judged on its global route. The ECO therefore starts at drive 2.
set_dont_use sg13g2_buf_1

set block [ord::get_db_block]

# Net signatures, to find the nets that the repair touches
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend items [$bterm getName]
  }
  lsort $items
}
proc signal_nets {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set found [$net getName] [net_signature $net]
  }
  return $found
}

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [signal_nets $block]

# Repair against sign-off's parasitics
# The flow's own extraction reads 0.4 ns better than sign-off's maximum RC on the
# packer loop's long nets, so repair reads sign-off's SPEF of each corner. The
# database's guides miss the diodes of the last antenna rounds, so global routing
# runs afresh here, and the routed wires stay as they are. Nets that repair
# changes are estimated from these routes.
global_route
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
# The port budgets count from the register nearest the mean clock arrival, so
# the constraints are read once sign-off's parasitics are in, as sign-off
# reads them. Each mode is timed under its own case analysis, shift first, so
# that repair starts in func.
set ::clock_tree_built 1
source flow/eco_modes.tcl
timing_mode shift
# Output loads reach the parasitic networks only when these are read again
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
timing_figures "ECO start"
timing_mode func
timing_figures "ECO start"
global_route -start_incremental
source flow/buffer_chains.tcl
utl::info FLW 761 "[remove_idle_buffer_chains $block] buffers of idle chains taken out"
timing_figures "ECO chains out"
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Buffers stay, so that the enable buffers placed by location in
# flow/clock_trunk.tcl are not taken back on paths with slack to spare; no pins
# are swapped, since the SPEF does not follow a swap (flow/eco_modes.tcl)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_shift $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
timing_figures "ECO repaired"
timing_mode shift
timing_figures "ECO repaired"

# SRAM read data buffers
# Placement left a few B_DOUT capture flops up to 345 um from their pin, which
# broke the macro's 64 fF output limit at slow, and repair_design left those
# nets as they were. Each such net gets a buffer beside the pin, on the corridor
# side. Moving the flop there instead failed where the corridor was full, since
# legalization pushed it along the corridor or across the macro. The buffers go
# in after repair, which stops with EST-0104 on nets that were changed under it,
# and they cost about 0.1 ns of the 0.89 ns that these paths keep at slow.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
      set side_y [expr {[$outline yMin] - 8 * $dbu}]
    } else {
      set side_y [expr {[$outline yMax] + 4 * $dbu}]
    }
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set box [$load getBBox]
      if {abs([$box xMin] - $pin_x) + abs([$box yMin] - $side_y) > 150 * $dbu} {
        set far 1
      }
    }
    if {!$far} continue
    set buffer [odb::dbInst_create $block $buffer_master "sram_read_buffer_$pin_buffers"]
    set pin_net [odb::dbNet_create $block "sram_read_pin_$pin_buffers"]
    set load_net [odb::dbNet_create $block "sram_read_$pin_buffers"]
    foreach load [$net getITerms] {
      $load disconnect
      if {$load eq $iterm} {
        $load connect $pin_net
      } else {
        $load connect $load_net
      }
    }
    odb::dbNet_destroy $net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $load_net
    $buffer setLocation $pin_x $side_y
    $buffer setPlacementStatus PLACED
    incr pin_buffers
  }
}
utl::info FLW 704 "$pin_buffers SRAM read data nets buffered at the pin"

# Only new and resized cells move in legalization
set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 701 "[dict size $movable] new or resized cells legalized"

# Rip up every net whose pins changed, then route them again
set after [signal_nets $block]
set ripped 0
dict for {name signature} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr ripped
}

# Nets that the router left with a violation are routed again too
set drc_report [string map {/results/ /reports/} $::env(ECO_BASE)]/5_route_drc.rpt
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 707 "$name routed again for a violation in $drc_report"
      incr ripped
    }
  }
  close $report
}
source flow/route_access.tcl
incr ripped [take_up_access_nets $block]
utl::info FLW 702 "$ripped nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -or_seed 7 -verbose 1]
detailed_route_noting {*}$route_args

# Antennas on the rerouted nets
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas]} break
  repair_antennas
  detailed_route_noting {*}$route_args
}
if {[check_antennas]} {
  utl::warn FLW 703 "antenna violations remain after the ECO"
}

# Fill, supplies and result
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# Port net names
# The scan port buffers of an earlier scan_stitch.tcl left each scan_in port on a
# new net, while the net that kept the port's name fed the chain, so the
# written netlist drove an input port from a buffer. Such names are swapped
# back, which changes no wire.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other eq "NULL"} continue
  $other rename "[$net getName]_load"
  $net rename $name
  incr renamed
}
utl::info FLW 706 "$renamed port nets given their port's name"
write_db $::env(ECO_RESULTS)/6_1_fill.odb
