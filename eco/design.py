"""Writes an ECO level's design description from its base's.

The RTL, testbench and model paths are moved to the patched copy, and the runs
listed in the tests file, if any, are added to the bench's own.
"""
import json
import sys

base_path, source_dir, tests_path = sys.argv[1:4]

with open(base_path) as file:
    design = json.load(file)


def moved(path):
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return f"{source_dir}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(tests_path) as file:
    tests = [line.strip() for line in file if line.strip() and not line.startswith("#")]
design["bench"]["plusargs"] += tests

json.dump(design, sys.stdout, indent=1)
print()
