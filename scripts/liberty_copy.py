"""Shared part of the hand-off's Liberty copies: arguments, reading, writing.

A copier gives an edit that takes a library's path and lines and returns the
edited lines and a note, or raises LibertyEditError. Each copy keeps the
source's file name (without .gz) in the folder given by --out and is written
through a temporary file, so that a failed run leaves no partial copy.
"""

import argparse
import gzip
import os


class LibertyEditError(Exception):
    pass


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read().split("\n")


def copy_libraries(description, tag, edit, argv=None):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    for path in args.libraries:
        try:
            lines, note = edit(path, read_lines(path))
        except LibertyEditError as error:
            print(f"FAIL {tag}: {path} {error}")
            return 1
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        target = os.path.join(args.out, name)
        with open(target + ".tmp", "w") as out:
            out.write("\n".join(lines))
        os.replace(target + ".tmp", target)
        print(f"{tag}: {target}, {note}")
    return 0
