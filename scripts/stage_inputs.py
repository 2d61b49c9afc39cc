#!/usr/bin/env python3
# ============================================================================
# stage_inputs.py : content hash of a flow stage's inputs
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def label(name):
    """A file's name as hashed: relative to the working folder (the clone)
    when it lies inside it, so that a clone elsewhere hashes the same."""
    path = Path(name)
    if path.is_absolute():
        try:
            return path.relative_to(Path.cwd()).as_posix()
        except ValueError:
            return name
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[])
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(f"value {value}\n".encode())
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage_inputs: missing input {name}")
        digest.update(f"file {label(name)}\n".encode())
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)

    # Rewrite the stamp only when the hash changes, so that make sees a new
    # date exactly when some input's content changed.
    stamp = Path(args.stamp)
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stage_inputs: {stamp} changed")


if __name__ == "__main__":
    main()
