import json
import os
import sys

# The ECO's design description: the patched copy's design.json, with each RTL and bench file that the
# copy holds named by its path in the copy. Case data and the rest stay at the project's root.
source_json, out_json = sys.argv[1], sys.argv[2]
source_dir = os.path.dirname(source_json)

with open(source_json) as handle:
    design = json.load(handle)


def in_copy(path):
    copied = os.path.join(source_dir, path)
    if not os.path.isfile(copied):
        raise SystemExit("eco_design: {} is not in {}".format(path, source_dir))
    return copied


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]

with open(out_json, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
print("eco_design: {} RTL files and {} bench runs in {}".format(len(design["files"]), len(design["bench"]["plusargs"]), out_json))
