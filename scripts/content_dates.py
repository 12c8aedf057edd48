#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# content_dates.py  Source dates that change only with content
# ----------------------------------------------------------------------------
"""Give every tracked source file the date of its last content change.

Make redoes a stage when an input is newer than its output. A fresh checkout,
a branch switch or a copy gives unchanged files new dates, so every stage
would run again. This script keeps a record of each tracked file's hash and
date in the build folder: a file whose hash is recorded gets the recorded date
back, and a file with new content is recorded with its present date.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="record file in the build folder")
    parser.add_argument("--root", default=".")
    options = parser.parse_args()

    record = {}
    if os.path.exists(options.record):
        with open(options.record) as stream:
            record = json.load(stream)

    restored = changed = 0
    for name in tracked_files(options.root):
        path = os.path.join(options.root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        digest = file_hash(path)
        entry = record.get(name)
        if entry and entry["hash"] == digest:
            if os.stat(path).st_mtime_ns != entry["mtime_ns"]:
                os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
                restored += 1
        else:
            record[name] = {"hash": digest, "mtime_ns": os.stat(path).st_mtime_ns}
            changed += 1

    os.makedirs(os.path.dirname(os.path.abspath(options.record)), exist_ok=True)
    with open(options.record + ".new", "w") as stream:
        json.dump(record, stream, indent=0, sort_keys=True)
    os.replace(options.record + ".new", options.record)
    print(f"content dates: {restored} restored, {changed} recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
