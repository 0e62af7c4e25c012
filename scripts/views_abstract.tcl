# Abstract and netlists of the final database

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set out $::env(VIEWS_OUT)

# Metal1 to TopMetal1 are blocked over the whole outline, so the chip crosses the
# block on TopMetal2 alone and meets the supply straps from above. The default
# abstract leaves the gaps between our own wires open to the chip's router.
write_abstract_lef -bloat_occupied_layers $out/waterfall_tdm.lef

# Cells without a signal pin carry no devices here (fill), and LVS sees none in the GDS.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    dict set physical [$master getName] 1
  }
}
puts "Netlists leave out [join [lsort [dict keys $physical]] {, }]"
write_verilog -remove_cells [dict keys $physical] $out/waterfall_tdm.v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $out/waterfall_tdm.pg.v
