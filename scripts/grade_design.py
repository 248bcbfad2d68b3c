import json
import os
import sys

# The grade's design description: that of release 1.2, with its RTL files taken from the grade's
# folder and the core clock at the grade's period. Files that only the grade has go in ahead of the
# top. The bench and its runs stay those of release 1.2.
release_json, rtl_dir, period_ns, out_json = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

with open(release_json) as handle:
    design = json.load(handle)

files = []
for path in design["files"]:
    grade_path = os.path.join(rtl_dir, os.path.basename(path))
    if not os.path.isfile(grade_path):
        raise SystemExit("grade_design: {} has no copy in {}".format(path, rtl_dir))
    files.append(grade_path)
added = sorted(os.path.join(rtl_dir, name) for name in os.listdir(rtl_dir)
               if name.endswith(".sv") and os.path.join(rtl_dir, name) not in files)
top = files.pop()
design["files"] = files + added + [top]

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit("grade_design: {} has no single clk entry".format(release_json))
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

with open(out_json, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print("grade_design: {} RTL files, {} of them the grade's own, clk at {} ns, in {}".format(
    len(design["files"]), len(added), period_ns, out_json))
