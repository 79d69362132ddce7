# ROUTER RESTARTS
# On a routed database the router can stop on a pin that the ECO did not touch, saying that it has no
# access point (DRT-1231). That pin's net then loses its wires too, and the router starts again.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route_once {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt == 5 || ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> cell pin]} {
      error $message
    }
    set net [[[$block findInst $cell] findITerm $pin] getNet]
    odb::dbWire_destroy [$net getWire]
    puts "detailed route: no access point on $cell/$pin, wires taken off [$net getName], attempt [expr {$attempt + 1}]"
  }
}

source flow/detail_route.tcl
