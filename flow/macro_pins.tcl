# Neighbours of macro pins whose nets are routed again
# In an ECO the router keeps the wires of untouched nets, and beside an SRAM
# pin of a rerouted net they can cover every access point of that pin. The
# release run of a9acf8c stopped with DRT-1231 on g_channel[0]'s B_DIN[31] that
# way, and it stayed so with new cells kept out of the rows along the macro.
# The wires of nets on pins within 20 um of such a pin, on the same macro, are
# therefore taken up too.
proc rip_macro_neighbours {block} {
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {20 * $dbu}]
  set taken 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins $iterm
    }
    foreach iterm $pins {
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set box [$iterm getBBox]
      foreach other $pins {
        set wire [[$other getNet] getWire]
        if {$wire eq "NULL"} continue
        set other_box [$other getBBox]
        if {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin]) > $near} continue
        odb::dbWire_destroy $wire
        incr taken
      }
    }
  }
  return $taken
}
