# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set flow_sdc constraints/fno_tile_func.sdc

# FLOORPLAN
set core_utilization 0.63
set die_aspect 1.4
# Eight rows between core and die leave room for the port buffers and the pin wires.
set core_margin 2.16
set west_pin_layer M4
set south_pin_layer M5
set tap_distance 25

# MACROS
# No row comes within 2.16 um of a macro (eight rows, forty sites), so no cell abuts the macros'
# M4 pins or their obstruction, and the router has room beside each pin for its via up to M5.
set macro_halo 2.16
# In front of its pins a macro needs free core for the register or select beside each pin and
# for the hold buffers that the SRAMs' 50 ps hold asks for, about five an input: 1,300 of them,
# some 115 um2, on the 84 um face of a 256x256 macro. 10.8 um (200 sites) holds both at low density.
set macro_pin_channel 10.8
# Macros that stand side by side or stacked keep at least 0.2 um apart, on the placement grid,
# because each macro's obstruction fills its outline on M1 to M4 and touching outlines break the
# spacing rules there.
set macro_gap 0.2
# The two banks of a 2x2 block stand two macro steps apart. The channel between them gives the buses
# that cross a block M2 and M4 tracks beside M6, and parts the pins that met at the junction, where
# the pin faces went over their capacity on global routes. One step left the mixed buffer's channel
# full where it meets the outer pin faces, up to 2 tracks over at 6 gcell edges.
set block_channel 4.32
# The global router's gcells are 0.57 um squares counted from the die's origin.
set gcell_size 0.57

# POWER
set rail_width 0.018
set mesh_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
# The two rails' M6 straps stand half a pitch apart. Side by side they took all but one track of a
# gcell row on M6, the only horizontal layer over the macros, and buses that cross a macro column
# overflowed there.
set mesh_m6 {width 0.288 spacing 2.412 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 1.0 pitch 20.0 offset 2.0}
# Supply pins: each rail has an M8 strap every 10 um, at the layer's greatest width of 2 um. The chip
# feeds them only where its M9 straps cross them, every 40 um, so a macro at the west edge draws
# its current up to 33 um along them.
set strap_m8 {width 2.0 spacing 3.0 pitch 10.0 offset 3.8}

# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, the corners that sign-off judges.
set corners {slow SS fast FF}

# PLACEMENT
set place_density 0.70
# DFFHQx4 has no scan twin. The weak xp and x1p cells stay out to ease routing.
set dont_use_cells {DFFHQx4_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}
# M1 holds the cells' pins and rails, so signals route on M2 to M7, within the M1 to M7 allowed.
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Sign-off allows 60 ps at the typical corner on every clock pin. The trees are built to 55 ps at
# the slow corner, which leaves room for the routed wires.
set clock_slew 55
# The SRAM branch leads the register clock by at least 45 ps at the fast corner. The tree stage
# keeps 10 ps more, because the lead on the routed layout came out from 4 ps under to 8 ps over the
# tree stage's figure.
set sram_lead_fast 55
# Delay cells for the lead, by rising delay in front of a tree's root.
set clock_delay_cells {BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set hold_margin 10
# In shift mode the apb_pclk registers take their clock this far ahead of the clk registers at the
# fast corner. The scan inputs are budgeted against clk, so a chain that starts at an APB flip-flop
# meets hold there without delay cells, which its one-period functional budget could not carry. The
# hold delay of the crossings then goes on the paths from apb_pclk to clk, which have a whole core
# period in the functional mode. The lead came out about 7 ps shorter once routed.
set apb_lead_fast 55

# ROUTING
# Global routing leaves a quarter of each layer's tracks to the detailed router, but less on M2 and
# M4, which reach the 256x256 pin faces and went over a 25% reserve there, and none on M6. Over the
# macro blocks M6 serves only the buses that cross them, and the global router counts the gcells of
# the pin faces on M6 alone. With 10% kept on M6, one of them came out a track short after repair.
set route_adjustment {M2-M7 0.25 M2 0.15 M4 0.15 M6 0.0}
set extraction_rules $platform_dir/rcx_patterns.rules

# ECO
# After routing, SLVT cells with slack go back to LVT until 22% of the cells are SLVT, three points
# under the 25% limit. Every path through a changed cell keeps 15 ps of setup slack at the slow
# corner, and its output slew stays under 250 ps there. A buffer that ended at 326 ps against the
# libraries' 320 ps limit in sign-off had read under the limit in the flow's own extraction.
set slvt_target 22.0
# Shift-mode hold across the clocks is met with this buffer at the APB flip-flops' outputs, to a
# margin that lets apb_pclk reach the tile's pin up to 40 ps before clk. The tester's two clock
# channels and the chip's two trees must keep within that, so the margin is wide, and the paths
# have a core period in the functional mode to take the delay.
set crossing_delay_cell BUFx2_ASAP7_75t_R
set shift_hold_margin 40
set vt_recovery_margin 15
set vt_recovery_slew 250

# FILL
# Decap cells take every gap that they fit, largest first, and plain fillers the rest. A gap takes
# the threshold flavour of its neighbours, so every flavour is listed.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SCAN
set scan_chain_count 16
set scan_balance 0.10
set lockup_cell DLLx1_ASAP7_75t_L
