# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, a ring on both, block
# pins on TopMetal1, and nothing on TopMetal2

# Strap sizing
# At 75 mW and 1.2 V each rail carries 62.5 mA, and the budget is 2%, or 24 mV.
# The TopMetal1 straps are the block pins. We size them as if the chip fed them
# only at their ends, the worst case: a strap of width w, 1,523 um long at 0.021
# ohm/sq, carries 62.5 mA x P / 2,286 um for a same-net pitch P and drops I R / 8
# at its middle. Keeping that under 12 mV gives P / w < 109. We take w = 4 um at
# P = 150 um, which drops about 4 mV, and leave the rest of the budget to the
# via stacks and rails. A Metal1 rail (0.44 um, 0.31 ohm/um) carries about
# 0.1 uA/um between stacks 150 um apart and drops under 0.1 mV, and each stack of
# 20 ohm cuts carries about 15 uA.
# Over the SRAMs, Metal5 straps of 2 um at a 40 um same-net pitch cross every
# VDD!, VDDARRAY! and VSS! pin at least once, in both orientations. An SRAM
# draws about 4 mA (47.6 uW/MHz at 120 MHz), spread over more than a hundred
# Via4 crossings per net, which drop well under 1 mV.

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 150.0 -offset 40.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 19.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
