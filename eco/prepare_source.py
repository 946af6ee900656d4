#!/usr/bin/env python3
# Point the patched design description at its copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Rewrite the design description of the patched copy")
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project root")
    arguments = parser.parse_args()
    path = os.path.join(arguments.source, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    # Name every file and folder from the project root, where the sign-off command runs
    def inside(name):
        return os.path.join(arguments.source, name)

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]
    design["model"] = inside(design["model"])

    # Read the cases of the copy
    folder = "+case_folder=%s" % inside("tests/cases")
    bench["plusargs"] = ["%s %s" % (entry, folder) for entry in bench["plusargs"]]

    missing = [name for name in design["files"] + bench["files"] + bench["data"] if not os.path.exists(name)]
    if missing:
        print("prepare_source: missing %s" % " ".join(missing))
        return 1
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("prepare_source: %d design files and %d bench runs in %s" % (
        len(design["files"]), len(bench["plusargs"]), arguments.source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
