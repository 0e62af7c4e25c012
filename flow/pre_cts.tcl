# SRAM clock pins off the tree

# The SRAMs are clocked about 0.7 ns ahead of their corridor registers to cover
# the macro's input hold. We take their clock pins off clk here, so that the tree
# builder does not balance them with the flops, and post_cts.tcl hangs them on
# an earlier point of the finished register tree.
source [file join $::env(WATERFALL_FLOW_DIR) scan_trace.tcl]

set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 501 "[$inst getName]/$pin is not connected before the tree"
    }
    set clock [root_port $iterm]
    if {$clock ne "clk"} {
      utl::error FLW 502 "[$inst getName]/$pin is clocked from '$clock', not clk"
    }
    $iterm disconnect
    incr detached
  }
}
if {$detached != 16} {
  utl::error FLW 503 "detached $detached SRAM clock pins, expected 16"
}
utl::info FLW 504 "detached $detached SRAM clock pins from clk for the tree"
