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

# POWER
set rail_width 0.018
set mesh_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set mesh_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 1.0 pitch 20.0 offset 2.0}
# Supply pins: each rail has an M8 strap every 20 um, half the 40 um limit.
set strap_m8 {width 1.6 spacing 8.4 pitch 20.0 offset 4.0}

# PLACEMENT
set place_density 0.70
# M1 holds the cells' pins and rails, so signals route on M2 to M7, within the M1 to M7 allowed.
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_chain_count 16
set scan_balance 0.10
set lockup_cell DLLx1_ASAP7_75t_L
