# Detailed routing of an ECO, again after DRT-1231
# The router can stop with DRT-1231 on a macro pin whose net the ECO did not
# touch. On the release database of a9acf8c it was g_channel[0]'s SRAM pin
# B_DIN[31], on a tie net that kept its wire, and the route went through once
# that wire was taken up. The router names the pin only in its messages, which
# are therefore captured as well as printed. The wires of the named pins' nets
# are taken up and the route runs again, at most three more times.
proc detailed_route_again {args} {
  set block [ord::get_db_block]
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt >= 3} {
      error $message
    }
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    set taken 0
    foreach pin [lsort -unique $pins] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    if {$taken == 0} {
      error $message
    }
    utl::warn FLW 709 "DRT-1231 on [join [lsort -unique $pins] {, }]: $taken nets taken up, routing again"
  }
}
