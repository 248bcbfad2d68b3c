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
# In shift mode the APB write ports into the APB registers bind hold. Their budget counts from a
# register at the mean clock arrival, which the flow and the sign-off pick apart, so the flow read
# these paths up to 4.2 ps better (the largest difference after the ECO), and that is the spread.
set eco_shift_hold_margin 9.2

# RECOVERY
# The recovery stage works on the routed layout with the flow's extraction, so its guards are the
# routed stage's: 5 ps plus the routed spread. The paths into the SRAMs' inputs (write data,
# address, enables) read up to 9.0 ps better in the flow than in the sign-off on release 2.0, the
# largest difference of any class, so their setup keeps that much more.
set recover_setup_guard 6.1
set recover_hold_guard 6.8
set sram_extra 9.0
# SLVT cells are tried in groups of this size, sorted by slack, and a group that breaks a guard is
# split in halves.
set group_size 256

# SCAN ORDER
# Links longer than this are listed by the scan stage.
set scan_link_report 60
