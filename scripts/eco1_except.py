#!/usr/bin/env python3
"""Keeps the exceptions of the frozen check equal to what the patch stage did.

The patch stage lists every cell that it added and removed. The frozen check of the ECO's sign-off
configuration must except exactly the registers added to the clock tree, the clock leaf buffers and
the cells of release 1.1 that the patch removed (antenna diodes are physical cells and not listed).
'check' fails when the configuration's list differs from the report; 'print' writes the list.
"""

import re
import sys


def from_report(path):
    added_registers = []
    added_leaves = []
    removed = []
    section = None
    for line in open(path):
        if line.startswith("added cells:"):
            section = "added"
            continue
        if line.startswith("removed cells:"):
            section = "removed"
            continue
        fields = line.split()
        if len(fields) < 2 or section is None:
            continue
        name, master = fields[0].replace("\\", ""), fields[1]
        if section == "added" and master.startswith("sg13g2_sdfrbpq"):
            added_registers.append(name)
        elif section == "added" and re.match(r"eco1_clock_leaf_\d+$", name):
            added_leaves.append(name)
        elif section == "removed" and not master.startswith("sg13g2_antenna"):
            removed.append(name)
    if not added_registers or not removed:
        sys.exit("%s lists no added registers or no removed cells" % path)
    return sorted(added_registers) + sorted(added_leaves) + sorted(removed)


def from_configuration(path):
    text = open(path).read()
    match = re.search(r"^\[frozen\]\n(.*?)(?:^\[|\Z)", text, re.M | re.S)
    if not match:
        sys.exit("no [frozen] table in %s" % path)
    block = re.search(r"^except\s*=\s*\[\s*$(.*?)^\]", match.group(1), re.M | re.S)
    if not block:
        return []
    return re.findall(r'"([^"]*)"', block.group(1))


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("check", "print"):
        sys.exit("usage: eco1_except.py check|print PATCH_REPORT CONFIGURATION")
    mode, report, configuration = sys.argv[1:]
    wanted = from_report(report)
    if mode == "print":
        print("except = [")
        for index in range(0, len(wanted), 4):
            print("  " + " ".join('"%s",' % name for name in wanted[index:index + 4]))
        print("]")
        return
    listed = from_configuration(configuration)
    missing = sorted(set(wanted) - set(listed))
    extra = sorted(set(listed) - set(wanted))
    for name in missing:
        print("not excepted: %s" % name)
    for name in extra:
        print("excepted but not changed: %s" % name)
    if missing or extra or len(listed) != len(set(listed)):
        sys.exit("the frozen exceptions of %s differ from %s (%d listed, %d changed)" % (configuration, report, len(listed), len(wanted)))
    print("frozen exceptions: %d names, equal to the patch report" % len(listed))


if __name__ == "__main__":
    main()
