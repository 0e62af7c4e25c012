# Nets whose pins lost their access points in an ECO's detailed route
# The router can stop with DRT-1231 on a macro pin whose net the ECO did not
# touch. On the release database of a9acf8c it was g_channel[0]'s SRAM pin
# B_DIN[31], on a tie net that kept its wire. Routing again in the same session
# ran through but left 441 shorts and spacing violations from the stopped
# route. So the stage instead writes the nets of the pins that the router names
# to ROUTE_ACCESS_NETS and stops, and flow/route_again.sh runs it once more,
# taking those nets' wires up before the route. The router names the pins only
# in its messages, which are therefore captured as well as printed.

proc take_up_access_nets {block} {
  if {![info exists ::env(ROUTE_ACCESS_NETS)] || ![file exists $::env(ROUTE_ACCESS_NETS)]} {
    return 0
  }
  set file [open $::env(ROUTE_ACCESS_NETS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set taken 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 751 "net $name of $::env(ROUTE_ACCESS_NETS) not found"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr taken
  }
  utl::info FLW 752 "$taken nets taken up for pins that lost their access points"
  return $taken
}

proc detailed_route_noting {args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $message] || ![info exists ::env(ROUTE_ACCESS_NETS)]} {
    error $message
  }
  set block [ord::get_db_block]
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend nets [[$iterm getNet] getName]
  }
  if {$nets eq {}} {
    error $message
  }
  set file [open $::env(ROUTE_ACCESS_NETS) a]
  puts $file [join [lsort -unique $nets] \n]
  close $file
  utl::error FLW 750 "DRT-1231 on the nets [join [lsort -unique $nets] {, }], written to $::env(ROUTE_ACCESS_NETS) for the next run"
}
