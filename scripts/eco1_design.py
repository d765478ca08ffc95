#!/usr/bin/env python3
"""Writes the design description of a patched copy: the sources and bench files of design.json
taken from the copy, and the copy's own list of bench runs."""

import json
import sys


def main():
    source, copy, runs = sys.argv[1:4]
    design = json.load(open(source))

    def moved(path):
        return "%s/%s" % (copy, path) if path.startswith(("rtl/", "tb/")) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    listed = [line.strip() for line in open(runs) if line.strip() and not line.startswith("#")]
    if not listed:
        sys.exit("no bench runs in %s" % runs)
    design["bench"]["plusargs"] = listed
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
