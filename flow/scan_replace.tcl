# Scan flops

# scan_replace crashes on IHP once the power grid exists, so flops are swapped
# here, right after the floorplan. Stitching waits for global placement.
scan_replace

set scan_flops 0
set plain_flops {}
foreach register [all_registers -edge_triggered -cells] {
  set master [[sta::sta_to_db_inst $register] getMaster]
  if {[$master isBlock]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } else {
    lappend plain_flops [get_full_name $register]
  }
}
utl::info FLW 301 "$scan_flops scan flops, [llength $plain_flops] flops without scan"
if {[llength $plain_flops]} {
  utl::error FLW 302 "flops left without scan: [lrange $plain_flops 0 9]"
}
