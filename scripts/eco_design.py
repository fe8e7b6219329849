#!/usr/bin/env python3
"""Design file of a patched source copy"""

import argparse
import json
import os

# Point the bench, and the RTL unless told otherwise, at the copy
parser = argparse.ArgumentParser()
parser.add_argument("design", help="the copy's design file")
parser.add_argument("copy", help="folder of the patched copy")
parser.add_argument("--rtl", help="folder of the RTL to take instead of the copy's")
args = parser.parse_args()
design = json.load(open(args.design))
rtl = args.rtl or os.path.join(args.copy, "rtl")
design["files"] = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
design["bench"]["files"] = [os.path.join(args.copy, name) for name in design["bench"]["files"]]
print(json.dumps(design, indent=2))
