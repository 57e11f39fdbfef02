#!/usr/bin/env python3
"""Dates each source file by the build that first saw its present content.

A fresh checkout gives every file a new date, which would make the flow redo
every stage. The build folder keeps a table of each file's content hash and
the time at which that content was first seen. A file whose hash is in the
table gets that time back, and a new or changed file gets the present time,
so only the stages behind changed content are redone.

    restamp.py BUILD_DIR          restamp every tracked source file
    restamp.py BUILD_DIR --seed   record the present dates, for a build made
                                  before the table existed
"""
import fcntl
import hashlib
import os
import subprocess
import sys
import time

SOURCES = ["Makefile", "constraints", "designs", "flow", "model", "rtl", "scripts", "sim", "tb"]


def main():
    build = sys.argv[1]
    seed = "--seed" in sys.argv[2:]
    os.makedirs(build, exist_ok=True)
    table = os.path.join(build, "source_dates.tsv")
    # Outside a git checkout the dates stay as they are, and every stage is
    # redone.
    try:
        listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard", "--"]
                                 + SOURCES, check=True, capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        print("restamp.py: no git listing (%s); dates left as they are" % error, file=sys.stderr)
        return
    paths = sorted(p for p in listing.decode().split("\0") if p and os.path.isfile(p))

    with open(table + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        known = {}
        if os.path.exists(table):
            with open(table) as file:
                for line in file:
                    path, digest, stamp = line.rstrip("\n").split("\t")
                    known[path] = (digest, float(stamp))

        now = time.time()
        changed = 0
        for path in paths:
            with open(path, "rb") as file:
                digest = hashlib.sha256(file.read()).hexdigest()
            if seed:
                stamp = os.stat(path).st_mtime
            elif path in known and known[path][0] == digest:
                stamp = known[path][1]
            else:
                stamp = now
                changed += 1
            known[path] = (digest, stamp)
            os.utime(path, (stamp, stamp))

        with open(table + ".new", "w") as file:
            for path in sorted(known):
                file.write("%s\t%s\t%.3f\n" % (path, known[path][0], known[path][1]))
        os.replace(table + ".new", table)
    print("restamp.py: %d source files, %d new or changed" % (len(paths), changed), file=sys.stderr)


if __name__ == "__main__":
    main()
