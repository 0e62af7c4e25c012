# Every register and clock gate keeps a driven clock pin
#
# Sourced by the tree hooks after each change to the clock network, and run
# alone on a database as openroad -exit flow/clock_pins.tcl with CLOCK_PINS_DB set.
# The tree builder once dropped one of two clock gates that stood on the same
# site of one tap net and left its clock pin unconnected; timing then leaves
# that gate's registers unclocked without a word.

proc check_clock_pins {where} {
  set block [ord::get_db_block]
  set open {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    incr checked
    set net [$pin getNet]
    set driven 0
    if {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        set driven 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      lappend open [$inst getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 541 "$where: [llength $open] of $checked clock pins have no driver, such as [lrange $open 0 4]"
  }
  utl::info FLW 542 "$where: all $checked clock pins of registers and clock gates are driven"
}

if {[info exists ::env(CLOCK_PINS_DB)]} {
  read_db $::env(CLOCK_PINS_DB)
  check_clock_pins [file tail $::env(CLOCK_PINS_DB)]
}
