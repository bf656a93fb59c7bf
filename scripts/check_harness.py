# ----------------------------------------------------------------------------
# check_harness.py  Slice bench harness against the top's RTL
# ----------------------------------------------------------------------------

import argparse
import difflib
import re
import sys

# The slice's bench wires the top's modules around the slices in a harness
# that must stay equal to clct_top.sv, apart from its name and its own
# section of assertions, which runs to the next ruled title.
parser = argparse.ArgumentParser(description="Compare the slice bench harness with the top's RTL")
parser.add_argument("rtl")
parser.add_argument("harness")
arguments = parser.parse_args()


def body(path, module, cut=None):
    text = open(path).read()
    match = re.search(rf"^module {module} \(", text, flags=re.M)
    if match is None:
        sys.exit(f"FAIL: no module {module} in {path}")
    lines = text[match.end():].splitlines()
    if cut is not None:
        marks = [index for index, line in enumerate(lines) if line.strip() == cut]
        if len(marks) != 1:
            sys.exit(f"FAIL: '{cut}' appears {len(marks)} times in {path}")
        start = marks[0] - 1
        ruled = [index for index, line in enumerate(lines) if index > marks[0] + 1 and line.strip().startswith("// ====")]
        end = ruled[0] - 1 if ruled else len(lines) - 1
        lines = lines[:start - 1] + lines[end:]
    return lines


rtl = body(arguments.rtl, "clct_top")
harness = body(arguments.harness, "clct_slice_harness", cut="// Slice port assertions")
difference = list(difflib.unified_diff(rtl, harness, arguments.rtl, arguments.harness, lineterm=""))
if difference:
    print("\n".join(difference[:40]))
    sys.exit("HARNESS FAIL: the harness differs from the top's RTL")
print(f"HARNESS PASS: {len(rtl)} lines of clct_top equal in the harness")
