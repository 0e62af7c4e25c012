# CI checks on a placed database, with one SDC per session
# Environment: CHECK_DB, CHECK_SDC, CHECK_LAYOUT (1 adds the macro and supply checks)
# flow_ci_check.sh reads the marked sections of the log and fails on any warning there.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Constraints that match nothing warn while they are read
puts "CHECK SDC BEGIN"
read_sdc $::env(CHECK_SDC)
puts "CHECK SDC END"

# Unconstrained endpoints, unclocked registers and loops
puts "CHECK SETUP BEGIN"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
puts "CHECK SETUP END"

if {!$::env(CHECK_LAYOUT)} {
  exit
}
set failures 0
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# Macros fixed, on the manufacturing grid, inside the core and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "CHECK FAIL: macro $name is not fixed ([$inst getPlacementStatus])"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "CHECK FAIL: macro $name at $x $y is off the $grid dbu grid"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL: macro $name lies outside the core"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CHECK FAIL: macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  puts "CHECK FAIL: no macros found"
  incr failures
}

# Every supply pin on a supply net of its own kind
set supply_pins 0
set loose_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose_pins]} {
  puts "CHECK FAIL: [llength $loose_pins] supply pins on no supply net of their kind: [lrange $loose_pins 0 9]"
  incr failures
}

# Every supply net reaches the SRAM pins through the grid. Standard cells sit
# off their rows until detailed placement, so this session unplaces them and
# leaves their rails to the legal placement.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "CHECK FAIL: supply net [$net getName]: $message"
    incr failures
  }
}

puts "CHECK LAYOUT: [llength $macros] macros, $supply_pins supply pins, $failures failures"
if {$failures} {
  exit 1
}
