import importlib.util
import sys
from pathlib import Path

# The hand-off views check of the 1.40 GHz tile, with the 1.60 GHz grade's functional clk period.
if len(sys.argv) != 2:
    sys.exit("usage: grade_check_views.py VIEW_DIR")
spec = importlib.util.spec_from_file_location("check_views", Path(__file__).with_name("check_views.py"))
check_views = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_views)
check_views.PERIODS["func"]["clk"] = 625.0
check_views.main(Path(sys.argv[1]))
for line in check_views.failures:
    print(line)
print(f"views check: {'all passed' if not check_views.failures else f'{len(check_views.failures)} failed'}")
sys.exit(1 if check_views.failures else 0)
