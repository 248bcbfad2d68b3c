"""Write a copy of the hand-off views with one planted fault for each rule of the views check."""
import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)

# large views unchanged
for name in ("fno_tile.v", "fno_tile.spef"):
    (target / name).symlink_to((source / name).resolve())

# lef: one pin taken out
lef = (source / "fno_tile.lef").read_text()
lef = re.sub(r"\n  PIN busy\n.*?\n  END busy", "", lef, count=1, flags=re.S)
(target / "fno_tile.lef").write_text(lef)

# corners: the fast model written from the slow corner
shutil.copy(source / "fno_tile_slow.lib", target / "fno_tile_slow.lib")
shutil.copy(source / "fno_tile_slow.lib", target / "fno_tile_fast.lib")

# sdc: the functional clock at a longer period, and scan shift left off in shift mode
func = (source / "fno_tile_func.sdc").read_text().replace("-name clk -period 714.000", "-name clk -period 800.000")
(target / "fno_tile_func.sdc").write_text(func)
shift = (source / "fno_tile_shift.sdc").read_text().replace("set_case_analysis 1 [get_ports {scan_en}]", "set_case_analysis 0 [get_ports {scan_en}]")
(target / "fno_tile_shift.sdc").write_text(shift)

# gds: another top structure name
gds = (source / "fno_tile.gds").read_bytes().replace(b"fno_tile", b"fno_tilX")
(target / "fno_tile.gds").write_bytes(gds)
