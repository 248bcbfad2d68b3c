import difflib
import os
import sys

# The grade's RTL against the release 1.2 RTL, as one unified diff over both folders. A file that
# only one side has is diffed against nothing.
old_dir, new_dir, out_file = sys.argv[1:4]
names = sorted(set(os.listdir(old_dir)) | set(os.listdir(new_dir)))
names = [name for name in names if name.endswith(".sv")]
if not names:
    raise SystemExit("grade_diff: no RTL file in {} or {}".format(old_dir, new_dir))


def lines(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return handle.readlines()


changed = 0
with open(out_file, "w") as out:
    for name in names:
        old, new = lines(old_dir, name), lines(new_dir, name)
        if old == new:
            continue
        changed += 1
        out.writelines(difflib.unified_diff(old, new, "release_1.2/rtl/" + name, "grade/rtl/" + name))
print("grade_diff: {} of {} files differ, in {}".format(changed, len(names), out_file))
