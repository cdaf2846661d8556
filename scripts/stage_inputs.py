#!/usr/bin/env python3
"""Records the digests of a flow stage's inputs, and clears the stage's outputs when one of them changes."""
import argparse
import hashlib
import os
import sys


def digest(data):
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="file that holds the digests of the last run's inputs")
    parser.add_argument("inputs", nargs="*", help="input files")
    parser.add_argument("--value", action="append", default=[], metavar="NAME=TEXT",
                        help="a setting or tool version that the stage depends on")
    parser.add_argument("--remove", action="append", default=[], metavar="FILE",
                        help="output of the stage, removed when an input changed")
    args = parser.parse_intermixed_args()

    lines = []
    for path in args.inputs:
        try:
            with open(path, "rb") as handle:
                lines.append(f"{digest(handle.read())}  {path}")
        except OSError as error:
            sys.exit(f"{args.record}: cannot read input {path}: {error.strerror}")
    for value in args.value:
        name, _, text = value.partition("=")
        if not name or not text:
            sys.exit(f"{args.record}: value '{value}' is empty or has no name")
        lines.append(f"{digest(text.encode())}  ={name}")
    content = "\n".join(lines) + "\n"

    previous = ""
    if os.path.exists(args.record):
        with open(args.record) as handle:
            previous = handle.read()
    if content == previous:
        return 0

    old = set(previous.splitlines())
    changed = [line.split("  ", 1)[1] for line in lines if line not in old]
    stage = os.path.basename(args.record).rsplit(".", 1)[0]
    if previous:
        print(f"{stage}: changed {', '.join(changed) or 'input list'}, so the stage runs again")
    for path in args.remove:
        if os.path.exists(path):
            os.remove(path)
    # rewritten only on a change, so that make can take the record's date as the date of the last change
    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    with open(args.record + ".new", "w") as handle:
        handle.write(content)
    os.replace(args.record + ".new", args.record)
    return 0


if __name__ == "__main__":
    sys.exit(main())
