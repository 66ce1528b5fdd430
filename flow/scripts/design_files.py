#!/usr/bin/env python3
# RTL files of a design description

import argparse
import json
import pathlib

root = pathlib.Path(__file__).resolve().parents[2]
parser = argparse.ArgumentParser(description="Print the RTL files of a design description as absolute paths")
parser.add_argument("design", help="designs/NAME.json")
parser.add_argument("--drop", action="append", default=[], help="leave out files under this folder")
args = parser.parse_args()

files = json.loads(pathlib.Path(args.design).read_text())["files"]
kept = [name for name in files if not any(name.startswith(folder.rstrip("/") + "/") for folder in args.drop)]
print(" ".join(str(root / name) for name in kept))
