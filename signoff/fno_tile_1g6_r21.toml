include = "signoff/fno_tile_1g6.limits.toml"
name = "fno_tile_1g6_r21"
design = "build/fno_tile_1g6/design.json"
patience = 3

[files]
synth = "build/fno_tile_1g6/synth/fno_tile.v"
def = "build/fno_tile_1g6_r21/final/fno_tile.def"
gds = "build/fno_tile_1g6_r21/final/fno_tile.gds"

# RELEASE 2.0 LAYOUT
[frozen]
start = "build/fno_tile_1g6/final/fno_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 takes the place of release 2.0 in the tile array, so it keeps that release's ports, pin shapes, pin order and outline"

# TIMING MODES
[[mode]]
name = "func"
sdc = ["constraints/release_2.0/fno_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_2.0/fno_tile_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan, stitched after global placement and stitched again on the clock tree"


# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from APB flip-flops to core flip-flops"

[[allow]]
what = "constant_output"
names = ["apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 12, so these read bits are zero by the register map"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 12, so the upper write bytes and their strobes are ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.start_request", "u_tile_ctrl.start_acknowledge", "u_tile_ctrl.busy", "u_tile_ctrl.act_tlast_error", "u_tile_ctrl.wgt_tlast_error", "u_tile_ctrl.res_tlast_error"]
reason = "the start request and acknowledge and the status bits, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_tile_ctrl.core_ready"]
reason = "the core's ready bit follows the core reset and reaches the APB side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_batches", "u_apb_regs.held_fwd_row_shift", "u_apb_regs.held_fwd_col_shift", "u_apb_regs.held_inv_col_shift", "u_apb_regs.held_inv_row_shift", "u_apb_regs.held_mix_shift", "u_apb_regs.held_out_shift"]
reason = "the settings of the accepted start, loaded on the APB side when the start is accepted and copied into the core only when it takes the synchronized start request; no start is accepted again until that handshake has ended, so they hold still from the request's rise until the core's copy"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.held", "u_core_reset_sync.meta"]
reason = "the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_presetn"]
to = ["u_apb_reset_sync.held", "u_apb_reset_sync.meta"]
reason = "the APB reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "apb_presetn"]
reason = "each reset asserts asynchronously through the clear of its synchronizer's last flop, which drives the synchronous resets and the port gates of its whole domain; it releases on a clock edge, so only the assertion is asynchronous, and every flop it reaches is then held in reset for the minimum length"

# POWER
# The chip's M9 straps cross the tile's M8 supply straps every 40 um, so the drop is fed only at
# those crossings: VDD at x = 20 + 40k um and VSS at x = 40 + 40k um on each of its straps, which
# lie every 10 um (VDD at y = 10.96 + 10k um, VSS at y = 5.96 + 10k um).
[power]
sources.VDD = [["M8", 20.00, 200.96], ["M8", 60.00, 200.96], ["M8", 100.00, 200.96], ["M8", 140.00, 200.96], ["M8", 180.00, 200.96], ["M8", 220.00, 200.96], ["M8", 260.00, 200.96], ["M8", 20.00, 190.96], ["M8", 60.00, 190.96], ["M8", 100.00, 190.96], ["M8", 140.00, 190.96], ["M8", 180.00, 190.96], ["M8", 220.00, 190.96], ["M8", 260.00, 190.96], ["M8", 20.00, 180.96], ["M8", 60.00, 180.96], ["M8", 100.00, 180.96], ["M8", 140.00, 180.96], ["M8", 180.00, 180.96], ["M8", 220.00, 180.96], ["M8", 260.00, 180.96], ["M8", 20.00, 170.96], ["M8", 60.00, 170.96], ["M8", 100.00, 170.96], ["M8", 140.00, 170.96], ["M8", 180.00, 170.96], ["M8", 220.00, 170.96], ["M8", 260.00, 170.96], ["M8", 20.00, 160.96], ["M8", 60.00, 160.96], ["M8", 100.00, 160.96], ["M8", 140.00, 160.96], ["M8", 180.00, 160.96], ["M8", 220.00, 160.96], ["M8", 260.00, 160.96], ["M8", 20.00, 150.96], ["M8", 60.00, 150.96], ["M8", 100.00, 150.96], ["M8", 140.00, 150.96], ["M8", 180.00, 150.96], ["M8", 220.00, 150.96], ["M8", 260.00, 150.96], ["M8", 20.00, 140.96], ["M8", 60.00, 140.96], ["M8", 100.00, 140.96], ["M8", 140.00, 140.96], ["M8", 180.00, 140.96], ["M8", 220.00, 140.96], ["M8", 260.00, 140.96], ["M8", 20.00, 130.96], ["M8", 60.00, 130.96], ["M8", 100.00, 130.96], ["M8", 140.00, 130.96], ["M8", 180.00, 130.96], ["M8", 220.00, 130.96], ["M8", 260.00, 130.96], ["M8", 20.00, 120.96], ["M8", 60.00, 120.96], ["M8", 100.00, 120.96], ["M8", 140.00, 120.96], ["M8", 180.00, 120.96], ["M8", 220.00, 120.96], ["M8", 260.00, 120.96], ["M8", 20.00, 110.96], ["M8", 60.00, 110.96], ["M8", 100.00, 110.96], ["M8", 140.00, 110.96], ["M8", 180.00, 110.96], ["M8", 220.00, 110.96], ["M8", 260.00, 110.96], ["M8", 20.00, 100.96], ["M8", 60.00, 100.96], ["M8", 100.00, 100.96], ["M8", 140.00, 100.96], ["M8", 180.00, 100.96], ["M8", 220.00, 100.96], ["M8", 260.00, 100.96], ["M8", 20.00, 90.96], ["M8", 60.00, 90.96], ["M8", 100.00, 90.96], ["M8", 140.00, 90.96], ["M8", 180.00, 90.96], ["M8", 220.00, 90.96], ["M8", 260.00, 90.96], ["M8", 20.00, 80.96], ["M8", 60.00, 80.96], ["M8", 100.00, 80.96], ["M8", 140.00, 80.96], ["M8", 180.00, 80.96], ["M8", 220.00, 80.96], ["M8", 260.00, 80.96], ["M8", 20.00, 70.96], ["M8", 60.00, 70.96], ["M8", 100.00, 70.96], ["M8", 140.00, 70.96], ["M8", 180.00, 70.96], ["M8", 220.00, 70.96], ["M8", 260.00, 70.96], ["M8", 20.00, 60.96], ["M8", 60.00, 60.96], ["M8", 100.00, 60.96], ["M8", 140.00, 60.96], ["M8", 180.00, 60.96], ["M8", 220.00, 60.96], ["M8", 260.00, 60.96], ["M8", 20.00, 50.96], ["M8", 60.00, 50.96], ["M8", 100.00, 50.96], ["M8", 140.00, 50.96], ["M8", 180.00, 50.96], ["M8", 220.00, 50.96], ["M8", 260.00, 50.96], ["M8", 20.00, 40.96], ["M8", 60.00, 40.96], ["M8", 100.00, 40.96], ["M8", 140.00, 40.96], ["M8", 180.00, 40.96], ["M8", 220.00, 40.96], ["M8", 260.00, 40.96], ["M8", 20.00, 30.96], ["M8", 60.00, 30.96], ["M8", 100.00, 30.96], ["M8", 140.00, 30.96], ["M8", 180.00, 30.96], ["M8", 220.00, 30.96], ["M8", 260.00, 30.96], ["M8", 20.00, 20.96], ["M8", 60.00, 20.96], ["M8", 100.00, 20.96], ["M8", 140.00, 20.96], ["M8", 180.00, 20.96], ["M8", 220.00, 20.96], ["M8", 260.00, 20.96], ["M8", 20.00, 10.96], ["M8", 60.00, 10.96], ["M8", 100.00, 10.96], ["M8", 140.00, 10.96], ["M8", 180.00, 10.96], ["M8", 220.00, 10.96], ["M8", 260.00, 10.96]]
sources.VSS = [["M8", 40.00, 195.96], ["M8", 80.00, 195.96], ["M8", 120.00, 195.96], ["M8", 160.00, 195.96], ["M8", 200.00, 195.96], ["M8", 240.00, 195.96], ["M8", 280.00, 195.96], ["M8", 40.00, 185.96], ["M8", 80.00, 185.96], ["M8", 120.00, 185.96], ["M8", 160.00, 185.96], ["M8", 200.00, 185.96], ["M8", 240.00, 185.96], ["M8", 280.00, 185.96], ["M8", 40.00, 175.96], ["M8", 80.00, 175.96], ["M8", 120.00, 175.96], ["M8", 160.00, 175.96], ["M8", 200.00, 175.96], ["M8", 240.00, 175.96], ["M8", 280.00, 175.96], ["M8", 40.00, 165.96], ["M8", 80.00, 165.96], ["M8", 120.00, 165.96], ["M8", 160.00, 165.96], ["M8", 200.00, 165.96], ["M8", 240.00, 165.96], ["M8", 280.00, 165.96], ["M8", 40.00, 155.96], ["M8", 80.00, 155.96], ["M8", 120.00, 155.96], ["M8", 160.00, 155.96], ["M8", 200.00, 155.96], ["M8", 240.00, 155.96], ["M8", 280.00, 155.96], ["M8", 40.00, 145.96], ["M8", 80.00, 145.96], ["M8", 120.00, 145.96], ["M8", 160.00, 145.96], ["M8", 200.00, 145.96], ["M8", 240.00, 145.96], ["M8", 280.00, 145.96], ["M8", 40.00, 135.96], ["M8", 80.00, 135.96], ["M8", 120.00, 135.96], ["M8", 160.00, 135.96], ["M8", 200.00, 135.96], ["M8", 240.00, 135.96], ["M8", 280.00, 135.96], ["M8", 40.00, 125.96], ["M8", 80.00, 125.96], ["M8", 120.00, 125.96], ["M8", 160.00, 125.96], ["M8", 200.00, 125.96], ["M8", 240.00, 125.96], ["M8", 280.00, 125.96], ["M8", 40.00, 115.96], ["M8", 80.00, 115.96], ["M8", 120.00, 115.96], ["M8", 160.00, 115.96], ["M8", 200.00, 115.96], ["M8", 240.00, 115.96], ["M8", 280.00, 115.96], ["M8", 40.00, 105.96], ["M8", 80.00, 105.96], ["M8", 120.00, 105.96], ["M8", 160.00, 105.96], ["M8", 200.00, 105.96], ["M8", 240.00, 105.96], ["M8", 280.00, 105.96], ["M8", 40.00, 95.96], ["M8", 80.00, 95.96], ["M8", 120.00, 95.96], ["M8", 160.00, 95.96], ["M8", 200.00, 95.96], ["M8", 240.00, 95.96], ["M8", 280.00, 95.96], ["M8", 40.00, 85.96], ["M8", 80.00, 85.96], ["M8", 120.00, 85.96], ["M8", 160.00, 85.96], ["M8", 200.00, 85.96], ["M8", 240.00, 85.96], ["M8", 280.00, 85.96], ["M8", 40.00, 75.96], ["M8", 80.00, 75.96], ["M8", 120.00, 75.96], ["M8", 160.00, 75.96], ["M8", 200.00, 75.96], ["M8", 240.00, 75.96], ["M8", 280.00, 75.96], ["M8", 40.00, 65.96], ["M8", 80.00, 65.96], ["M8", 120.00, 65.96], ["M8", 160.00, 65.96], ["M8", 200.00, 65.96], ["M8", 240.00, 65.96], ["M8", 280.00, 65.96], ["M8", 40.00, 55.96], ["M8", 80.00, 55.96], ["M8", 120.00, 55.96], ["M8", 160.00, 55.96], ["M8", 200.00, 55.96], ["M8", 240.00, 55.96], ["M8", 280.00, 55.96], ["M8", 40.00, 45.96], ["M8", 80.00, 45.96], ["M8", 120.00, 45.96], ["M8", 160.00, 45.96], ["M8", 200.00, 45.96], ["M8", 240.00, 45.96], ["M8", 280.00, 45.96], ["M8", 40.00, 35.96], ["M8", 80.00, 35.96], ["M8", 120.00, 35.96], ["M8", 160.00, 35.96], ["M8", 200.00, 35.96], ["M8", 240.00, 35.96], ["M8", 280.00, 35.96], ["M8", 40.00, 25.96], ["M8", 80.00, 25.96], ["M8", 120.00, 25.96], ["M8", 160.00, 25.96], ["M8", 200.00, 25.96], ["M8", 240.00, 25.96], ["M8", 280.00, 25.96], ["M8", 40.00, 15.96], ["M8", 80.00, 15.96], ["M8", 120.00, 15.96], ["M8", 160.00, 15.96], ["M8", 200.00, 15.96], ["M8", 240.00, 15.96], ["M8", 280.00, 15.96], ["M8", 40.00, 5.96], ["M8", 80.00, 5.96], ["M8", 120.00, 5.96], ["M8", 160.00, 5.96], ["M8", 200.00, 5.96], ["M8", 240.00, 5.96], ["M8", 280.00, 5.96]]
