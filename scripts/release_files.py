#!/usr/bin/env python3
"""Released files of the build and their checksums."""
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# the files that build and sign off A0 and B1, with the bench and the model
RELEASED_FOLDERS = ["constraints", "designs", "eco", "flow", "model", "models", "pins", "rtl", "tb", "tools"]
RELEASED_FILES = ["design.json"]
RELEASED_PATTERNS = ["signoff/*.toml"]


def released_paths(root, commit):
    print(f"release-files: listing the released files of {commit}")
    listed = subprocess.run(["git", "-C", str(root), "ls-tree", "-r", "--name-only", commit],
                            check=True, capture_output=True, text=True).stdout.split()
    paths = []
    for path in listed:
        folder = path.split("/", 1)[0]
        if path.endswith(".rst"):
            continue
        if folder in RELEASED_FOLDERS or path in RELEASED_FILES or any(Path(path).match(p) for p in RELEASED_PATTERNS):
            paths.append(path)
    return sorted(paths)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def release_name(listing):
    return Path(listing).name.removesuffix(".sha256")


def write_list(root, commit, out):
    paths = released_paths(root, commit)
    with open(out, "w") as handle:
        handle.write(f"# Checksums of the files of release {release_name(out)} ({commit}) that build and sign off A0 and B1.\n")
        handle.write("# Written by scripts/release_files.py --write; check with --check.\n")
        for path in paths:
            blob = subprocess.run(["git", "-C", str(root), "show", f"{commit}:{path}"],
                                  check=True, capture_output=True).stdout
            handle.write(f"{hashlib.sha256(blob).hexdigest()}  {path}\n")
    print(f"release-files: {len(paths)} files listed in {out}")


def check_list(root, listing):
    entries = []
    for number, line in enumerate(Path(listing).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("  ", 1)
        if len(fields) != 2 or len(fields[0]) != 64:
            print(f"release-files: FAIL line {number} of {listing} cannot be read: {line!r}")
            return False
        entries.append(fields)
    if not entries:
        print(f"release-files: FAIL {listing} lists no file")
        return False
    changed = 0
    for expected, path in entries:
        file = Path(root) / path
        if not file.is_file():
            print(f"release-files: FAIL {path} is missing")
            changed += 1
        elif digest(file) != expected:
            print(f"release-files: FAIL {path} differs from release {release_name(listing)}")
            changed += 1
    if changed:
        print(f"release-files: FAIL {changed} of {len(entries)} released files are missing or changed")
        return False
    print(f"release-files: PASS {len(entries)} released files unchanged")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--list", default="release/1.1.sha256")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="COMMIT")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if args.write:
        write_list(Path(args.root), args.write, args.list)
        return 0
    return 0 if check_list(args.root, args.list) else 1


if __name__ == "__main__":
    sys.exit(main())
