#!/usr/bin/env python3
"""Design description of the patched copy, naming the copy's own RTL, bench and documents."""
import json
import sys

COPIED = ("rtl", "tb", "doc")


def moved(path, copy):
    return f"{copy}/{path}" if path.split("/")[0] in COPIED else path


def main():
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["inc"] = [moved(path, copy) for path in bench["inc"]]
    design["spec"] = moved(design["spec"], copy)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
