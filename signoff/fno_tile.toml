include = "signoff/fno_tile.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fno_tile/synth/fno_tile.v"
def = "build/fno_tile/final/fno_tile.def"
gds = "build/fno_tile/final/fno_tile.gds"

# TIMING MODES
[[mode]]
name = "func"
sdc = ["constraints/fno_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fno_tile_shift.sdc"]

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
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"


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
from = ["u_apb_regs.reg_batches", "u_apb_regs.reg_fwd_row_shift", "u_apb_regs.reg_fwd_col_shift", "u_apb_regs.reg_inv_col_shift", "u_apb_regs.reg_inv_row_shift", "u_apb_regs.reg_mix_shift", "u_apb_regs.reg_out_shift"]
reason = "held settings, copied into the core only when it takes the synchronized start request; software changes them only while the tile is idle"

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
# those crossings: VDD at x = 20 + 40k um and VSS at x = 40 + 40k um on each of its straps.
[power]
sources.VDD = [["M8", 20.00, 196.16], ["M8", 60.00, 196.16], ["M8", 100.00, 196.16], ["M8", 140.00, 196.16], ["M8", 180.00, 196.16], ["M8", 220.00, 196.16], ["M8", 260.00, 196.16], ["M8", 20.00, 176.16], ["M8", 60.00, 176.16], ["M8", 100.00, 176.16], ["M8", 140.00, 176.16], ["M8", 180.00, 176.16], ["M8", 220.00, 176.16], ["M8", 260.00, 176.16], ["M8", 20.00, 156.16], ["M8", 60.00, 156.16], ["M8", 100.00, 156.16], ["M8", 140.00, 156.16], ["M8", 180.00, 156.16], ["M8", 220.00, 156.16], ["M8", 260.00, 156.16], ["M8", 20.00, 136.16], ["M8", 60.00, 136.16], ["M8", 100.00, 136.16], ["M8", 140.00, 136.16], ["M8", 180.00, 136.16], ["M8", 220.00, 136.16], ["M8", 260.00, 136.16], ["M8", 20.00, 116.16], ["M8", 60.00, 116.16], ["M8", 100.00, 116.16], ["M8", 140.00, 116.16], ["M8", 180.00, 116.16], ["M8", 220.00, 116.16], ["M8", 260.00, 116.16], ["M8", 20.00, 96.16], ["M8", 60.00, 96.16], ["M8", 100.00, 96.16], ["M8", 140.00, 96.16], ["M8", 180.00, 96.16], ["M8", 220.00, 96.16], ["M8", 260.00, 96.16], ["M8", 20.00, 76.16], ["M8", 60.00, 76.16], ["M8", 100.00, 76.16], ["M8", 140.00, 76.16], ["M8", 180.00, 76.16], ["M8", 220.00, 76.16], ["M8", 260.00, 76.16], ["M8", 20.00, 56.16], ["M8", 60.00, 56.16], ["M8", 100.00, 56.16], ["M8", 140.00, 56.16], ["M8", 180.00, 56.16], ["M8", 220.00, 56.16], ["M8", 260.00, 56.16], ["M8", 20.00, 36.16], ["M8", 60.00, 36.16], ["M8", 100.00, 36.16], ["M8", 140.00, 36.16], ["M8", 180.00, 36.16], ["M8", 220.00, 36.16], ["M8", 260.00, 36.16], ["M8", 20.00, 16.16], ["M8", 60.00, 16.16], ["M8", 100.00, 16.16], ["M8", 140.00, 16.16], ["M8", 180.00, 16.16], ["M8", 220.00, 16.16], ["M8", 260.00, 16.16]]
sources.VSS = [["M8", 40.00, 186.16], ["M8", 80.00, 186.16], ["M8", 120.00, 186.16], ["M8", 160.00, 186.16], ["M8", 200.00, 186.16], ["M8", 240.00, 186.16], ["M8", 280.00, 186.16], ["M8", 40.00, 166.16], ["M8", 80.00, 166.16], ["M8", 120.00, 166.16], ["M8", 160.00, 166.16], ["M8", 200.00, 166.16], ["M8", 240.00, 166.16], ["M8", 280.00, 166.16], ["M8", 40.00, 146.16], ["M8", 80.00, 146.16], ["M8", 120.00, 146.16], ["M8", 160.00, 146.16], ["M8", 200.00, 146.16], ["M8", 240.00, 146.16], ["M8", 280.00, 146.16], ["M8", 40.00, 126.16], ["M8", 80.00, 126.16], ["M8", 120.00, 126.16], ["M8", 160.00, 126.16], ["M8", 200.00, 126.16], ["M8", 240.00, 126.16], ["M8", 280.00, 126.16], ["M8", 40.00, 106.16], ["M8", 80.00, 106.16], ["M8", 120.00, 106.16], ["M8", 160.00, 106.16], ["M8", 200.00, 106.16], ["M8", 240.00, 106.16], ["M8", 280.00, 106.16], ["M8", 40.00, 86.16], ["M8", 80.00, 86.16], ["M8", 120.00, 86.16], ["M8", 160.00, 86.16], ["M8", 200.00, 86.16], ["M8", 240.00, 86.16], ["M8", 280.00, 86.16], ["M8", 40.00, 66.16], ["M8", 80.00, 66.16], ["M8", 120.00, 66.16], ["M8", 160.00, 66.16], ["M8", 200.00, 66.16], ["M8", 240.00, 66.16], ["M8", 280.00, 66.16], ["M8", 40.00, 46.16], ["M8", 80.00, 46.16], ["M8", 120.00, 46.16], ["M8", 160.00, 46.16], ["M8", 200.00, 46.16], ["M8", 240.00, 46.16], ["M8", 280.00, 46.16], ["M8", 40.00, 26.16], ["M8", 80.00, 26.16], ["M8", 120.00, 26.16], ["M8", 160.00, 26.16], ["M8", 200.00, 26.16], ["M8", 240.00, 26.16], ["M8", 280.00, 26.16], ["M8", 40.00, 6.16], ["M8", 80.00, 6.16], ["M8", 120.00, 6.16], ["M8", 160.00, 6.16], ["M8", 200.00, 6.16], ["M8", 240.00, 6.16], ["M8", 280.00, 6.16]]
