# Buffer chains that do no work, taken out before a timing pass repairs
#
# The tree stage's setup repair can leave a chain of buffers in series on one
# net, each driving only the next, between a driver and a load that lie close
# together. On the routed base of WINDOW_DEPTH 9 (run route_base_7) three such
# chains of 15, 18 and 22 buffers sat on channel 5's admission logic, their
# drivers and loads 29 to 151 um apart, and the 22 buffers of one of them made
# 2.78 ns of the worst path of the timing rounds. A chain of three or more
# signal buffers is taken out when its driver and the farthest load of its last
# buffer are closer than chain_span_per_buffer um for each buffer in it, so
# that repeaters along a long wire stay. Clock nets, do-not-touch cells and
# chains with a hold buffer in them are left alone: the kit update's hold repair
# builds chains of buf cells as delay, once the delay cells are withdrawn. The
# repair that follows buffers the net again where it needs it. Only the ECO's
# first pass (flow/eco.tcl) takes chains out: in the timing rounds, a removal
# after the incremental global route stopped with GRT-0703 (run eco_base_4),
# and the rounds of that run built no chain of their own.

set chain_span_per_buffer 100.0
set chain_shortest 3

proc buffer_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_plain_buffer {inst} {
  set master [$inst getMaster]
  expr {[string match sg13g2_buf_* [$master getName]] && ![$inst isDoNotTouch]}
}

# The one load of a buffer's output net when that load is a plain buffer, else NULL
proc chain_next {inst} {
  set net [buffer_output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_plain_buffer [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return NULL
}

# Names of the buffers in chains that do no work
proc idle_buffer_chains {block} {
  global chain_span_per_buffer chain_shortest
  set dbu [$block getDbUnitsPerMicron]
  set next [dict create]
  set followers [dict create]
  foreach inst [$block getInsts] {
    if {![is_plain_buffer $inst]} continue
    set following [chain_next $inst]
    if {$following eq "NULL"} continue
    dict set next [$inst getName] $following
    dict set followers [$following getName] 1
  }
  set found {}
  dict for {head following} $next {
    if {[dict exists $followers $head]} continue
    set first [$block findInst $head]
    set input [buffer_input_iterm $first]
    if {$input eq "NULL"} continue
    set input_net [$input getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] ne "SIGNAL"} continue
    set driver NULL
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} continue
    set chain [list $first]
    set last $first
    while {[dict exists $next [$last getName]]} {
      set last [dict get $next [$last getName]]
      lappend chain $last
    }
    if {[llength $chain] < $chain_shortest} continue
    # Hold repair's buffers (named hold) are delay on purpose
    set hold 0
    foreach inst $chain {
      if {[string match hold* [$inst getName]]} {
        set hold 1
      }
    }
    if {$hold} continue
    set output_net [buffer_output_net $last]
    if {$output_net eq "NULL" || [$output_net getSigType] ne "SIGNAL" || [llength [$output_net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} continue
    set from [$driver getBBox]
    set span 0.0
    foreach load $loads {
      set to [$load getBBox]
      set distance [expr {double(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / $dbu}]
      if {$distance > $span} {
        set span $distance
      }
    }
    if {$span >= $chain_span_per_buffer * [llength $chain]} continue
    utl::info FLW 760 [format "buffer chain of %d from %s: driver and farthest load %.0f um apart" \
      [llength $chain] [$first getName] $span]
    foreach inst $chain {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Takes the idle chains out; returns how many buffers went
proc remove_idle_buffer_chains {block} {
  set names [idle_buffer_chains $block]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
