source grade/flow/settings.tcl

# REPAIR MARGINS
# Each repair pads setup and hold by the sign-off's kept 5 ps plus the spread measured at its stage
# on release 2.0: the 99th percentile of the flow's slack less the sign-off's, over the endpoints
# that the flow read within 20 ps of its worst at that stage (doc/plan.rst, release 2.1). On global
# routes the flow read setup 3.5 ps under the sign-off, so that margin is under 5 ps.
set tree_setup_margin 7.3
set tree_hold_margin 9.7
set route_setup_margin 1.5
set route_hold_margin 8.4
set eco_setup_margin 6.1
set eco_hold_margin 6.8

# SCAN ORDER
# Links longer than this are listed by the scan stage.
set scan_link_report 60
