# Shared tie cells, SRAM clock pins off clk, then our own trunk, and the tree
# builder below its taps
source [file join $::env(WATERFALL_FLOW_DIR) tie_share.tcl]

# The SRAMs are clocked about 0.7 ns ahead of their corridor registers to cover
# the macro's input hold, so they must not be balanced with the flops. Their clock
# pins come off clk here and go onto buffers of their own in clock_trunk.tcl.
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

source [file join $::env(WATERFALL_FLOW_DIR) clock_pins.tcl]
source [file join $::env(WATERFALL_FLOW_DIR) clock_trunk.tcl]

# Tree builder arguments
# With -clk_nets the builder leaves the trunk alone, and builds a tree below a
# clock gate only where the gate's output is listed. The core clock's gates
# drive leaves of our own, so only the ring clock's gates are listed. The stock
# arguments are repeated, since CTS_ARGS replaces them.
set tree_nets $::clock_tap_nets
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"} {
      lappend tree_nets [$gated getName]
      break
    }
  }
}
# Tree buffers
# Left to infer its buffers, the builder took buf_16 for every level, 2,380 of
# them with 3.8 registers each on average, and they drew 21.2 mW of the 24.0 mW
# clock network at the workload (release 1.2). A leaf of up to 8 registers and
# 50 um needs no more than buf_4, and the levels above it buf_8.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $tree_nets " "]]
utl::info FLW 505 "tree builder below [llength $tree_nets] nets"
