# Signal nets with two pins or more and no wire, for the routing stage
# (flow/route.tcl, flow/route_final.tcl). Kept out of flow/common.tcl, which
# every stage reads, so that a change here reruns only the routing stage.
proc open_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}
