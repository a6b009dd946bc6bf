# Detailed-route pass limits, read by the route and ECO stages only (the
# earlier stages do not depend on them)

# Final revision: the main route ends after pass 44. In run 58 (12 threads)
# its count fell to 4 at pass 43, all within 10 um of (1032, 854), in the
# crossbar cells at the spine's end of quad A's address channel; the
# single-thread passes after it took 8 to 50 minutes each and left 2 at
# pass 53. The ECO stage moves the cells at the markers that are left and
# routes their nets again (flow/vfe/eco.tcl).
if {[info exists ::env(VFE_VARIANT)] && $::env(VFE_VARIANT) eq "final"} {
  set route_end_iteration 45
}

# Routes after the main one (antenna rounds, ECO rounds) start from a routed
# database and touch few nets: the base's ended with no violation within 8
# passes (run 59: antenna round 8, ECO rounds 4 to 6). Markers that are
# still there after this many passes are left to the next ECO round, which
# moves the cells at them, instead of the router's slow passes.
set repair_route_end_iteration 20
