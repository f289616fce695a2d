#!/usr/bin/env python3
"""Design descriptions of speed grade C0, written from the released ones."""
import argparse
import json
import sys
from pathlib import Path

PERIOD_NS = 0.833
RELEASED = {"rbs_slice": "designs/rbs_slice.json", "rbs_pack": "designs/rbs_pack.json", "rbs_top": "design.json"}


def c0_file(path, copies):
    # A module that C0 changes is read from its copy in rtl/c0.
    name = Path(path).name
    if path.startswith("rtl/") and name in copies:
        return f"rtl/c0/{name}"
    return path


def c0_design(root, level, released):
    design = json.loads((root / released).read_text())
    copies = {path.name for path in (root / "rtl" / "c0").glob("*.sv")}
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS
    design["files"] = [c0_file(path, copies) for path in design["files"]]
    design["bench"]["files"] = [c0_file(path, copies) for path in design["bench"]["files"]]
    design["flow"]["config"] = f"flow/{level}_c0/config.mk"
    design["flow"]["sdc"] = [f"constraints/{level}_c0.func.sdc"]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--check", action="store_true", help="fail where a written file differs")
    args = parser.parse_args()
    root = Path(args.root)
    stale = 0
    for level, released in RELEASED.items():
        target = root / "designs" / f"{level}_c0.json"
        text = c0_design(root, level, released)
        if args.check:
            if not target.is_file() or target.read_text() != text:
                print(f"c0-designs: FAIL {target} is not what the released {released} and rtl/c0 give")
                stale += 1
            else:
                print(f"c0-designs: PASS {target}")
        else:
            target.write_text(text)
            print(f"c0-designs: wrote {target}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
