# FULL ROUTE AFTER AN ECO
# On a routed database the router stops on pins that the ECO did not touch, saying that they have no
# access point (DRT-1231). Taking only those nets' wires off let it stop again on another such pin in
# route-3, and in route-5 the second attempt ended with 509 violations. So once the ECO has left nets
# open, every signal wire is taken off and the block is routed again from the guides of the ECO's global
# route, which takes as long as the first detailed route. With no net open, detail_route.tcl writes the
# database as it is and never calls the router.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "detailed route: wires taken off the other $unwired routed nets too"
  detailed_route_once {*}$args
}

source flow/detail_route.tcl
