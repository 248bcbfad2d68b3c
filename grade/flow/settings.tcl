source flow/settings.tcl

# CONSTRAINTS
set flow_sdc constraints/release_2.0/fno_tile_func.sdc
set shift_sdc constraints/release_2.0/fno_tile_shift.sdc

# REPAIR
# Setup is repaired to this margin on the placed tree and on global routes. Without it the routed
# slack came out at 2 ps, and sign-off's extraction read 3 ps under the flow's in the 1.40 GHz
# release.
set setup_margin 10
# Detailed routing starts only if setup on global routes is no worse than this. The first routed
# grade gained 3 ps from global routes to extraction, so a run that is further off is judged and
# mended at global route.
set route_setup_floor -10

# THRESHOLD VOLTAGE
# Repairs may use SLVT only while the share stays under this ceiling, and SLVT cells with slack go
# back to LVT when a repair ends above it. It stays two points under the 25% limit at every stage,
# because the 1.40 GHz repair on global routes rose 3.9 points in one step.
set slvt_ceiling 23.0
set slvt_cells {*_ASAP7_75t_SL}

# CLOCK TREE
# In shift mode the APB registers take clk through the test clock select, behind a tree of about
# 110 sinks against some 16,000 on clk's. The select's clk input is tapped from the register tree
# and delayed so that their mean arrival comes this far ahead of the clk registers at the fast
# corner. The lead evens out the two directions' shortest paths: the status bits from clk registers
# into the first stages of the APB synchronizers want the APB clock early, and the start request
# into the core's synchronizer wants it late. With 10 ps the first missed hold by 18 to 21 ps and
# the second by 3 ps, before the tap.
set apb_lead_fast 18
# The SRAM lead trades the read paths, which gain it, against the write paths, which lose it. On
# the first routed grade, with 46 ps at the fast corner (about 87 ps at the slow one), the worst
# write (weight stage write data) had 51 ps of setup at the slow corner and the worst read (mode
# buffer read into the broadcast register) 76 ps, while the logic's worst path had 2 ps. Neither
# side binds, so the lead is set by the clock report's floor of 45 ps at the fast corner, which
# the routed lead missed by only 1 ps when the tree was built to 50 ps. It came out 4 ps under the
# tree stage's figure, as in the 1.40 GHz flow, whose 55 ps is kept.
set sram_lead_fast 55

# TEST CLOCK SELECT
# The select's kit cells, by name.
set select_prefix u_apb_clock_select
set select_cells {u_test_clock u_mode_n u_func_clock u_select}
