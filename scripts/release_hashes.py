#!/usr/bin/env python3
"""Record and compare the sha256 of each release's synthesized netlist and final DEF."""

import argparse
import hashlib
import os
import re
import sys

KINDS = ("netlist", "def")
HEADER = ("# Written by make release-hashes from the files that RELEASE_FILES in the Makefile names;"
          " a recorded line is never rewritten.\n")
DIGEST = re.compile(r"[0-9a-f]{64}")


def parse_releases(entries):
    releases = []
    for entry in entries:
        fields = entry.split(":")
        if len(fields) != 3 or not all(fields):
            raise ValueError(f"'{entry}' is not release:netlist:def")
        releases.append((fields[0], dict(zip(KINDS, fields[1:]))))
    return releases


def read_record(path):
    record = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in KINDS or not DIGEST.fullmatch(fields[2]):
                raise ValueError(f"{path}:{number} is not 'release kind sha256 file'")
            key = (fields[0], fields[1])
            if key in record:
                raise ValueError(f"{path}:{number} records release {key[0]}'s {key[1]} twice")
            record[key] = (fields[2], fields[3])
    return record


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(args, releases, record):
    failed = False
    for release, files in releases:
        path = files[args.kind]
        found = os.path.join(args.root, path)
        recorded = record.get((release, args.kind))
        if recorded is None:
            verdict = "not recorded: make release-hashes"
        elif recorded[1] != path:
            verdict = f"recorded for {recorded[1]}"
        elif not os.path.isfile(found):
            verdict = "missing"
        else:
            built = sha256(found)
            if built == recorded[0]:
                print(f"release {release} {args.kind} {path}: matches {built[:12]}")
                continue
            verdict = f"differs, sha256 {built[:12]} against {recorded[0][:12]} recorded"
        print(f"release {release} {args.kind} {path}: {verdict}")
        failed = True

    # A release dropped from the Makefile must not go unchecked.
    named = {release for release, _ in releases}
    for release, kind in record:
        if kind == args.kind and release not in named:
            print(f"release {release} {kind} {record[(release, kind)][1]}: recorded, but RELEASE_FILES has no such release")
            failed = True
    return 1 if failed else 0


def write(args, releases, record):
    lines = []
    for release, files in releases:
        for kind in KINDS:
            path = files[kind]
            recorded = record.get((release, kind))
            if recorded is not None:
                if recorded[1] != path:
                    print(f"release {release} {kind}: recorded for {recorded[1]}, not {path}")
                    return 1
                print(f"release {release} {kind} {path}: kept {recorded[0][:12]}")
                digest = recorded[0]
            else:
                found = os.path.join(args.root, path)
                if not os.path.isfile(found):
                    print(f"release {release} {kind} {path}: missing")
                    return 1
                digest = sha256(found)
                print(f"release {release} {kind} {path}: recorded {digest[:12]}")
            lines.append(f"{release:<5} {kind:<8} {digest}  {path}\n")

    named = {release for release, _ in releases}
    dropped = sorted({release for release, _ in record if release not in named})
    if dropped:
        print(f"recorded releases that RELEASE_FILES has not: {' '.join(dropped)}")
        return 1
    with open(args.record, "w") as handle:
        handle.write(HEADER)
        handle.writelines(lines)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("check", "write"))
    parser.add_argument("releases", nargs="+", help="release:netlist:def, paths from the project root")
    parser.add_argument("--record", required=True)
    parser.add_argument("--kind", choices=KINDS, help="the files that check compares")
    parser.add_argument("--root", default=".", help="the folder that the paths start from")
    args = parser.parse_args()
    if args.action == "check" and args.kind is None:
        parser.error("check needs --kind")

    try:
        releases = parse_releases(args.releases)
        if os.path.exists(args.record) or args.action == "check":
            record = read_record(args.record)
        else:
            record = {}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return check(args, releases, record) if args.action == "check" else write(args, releases, record)


if __name__ == "__main__":
    sys.exit(main())
