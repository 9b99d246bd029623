#!/usr/bin/env python3
# ============================================================================
# source_dates.py - dates of the source files by their content
# ============================================================================
#
# usage: source_dates.py REPO_DIR RECORD
#
# The flow's stages (OpenROAD-flow-scripts and the project's Makefiles) are
# redone when an input is newer than their result. A new checkout dates
# every file at the checkout, so a kept build/ would be redone from
# synthesis although no input changed. RECORD lists each tracked file's
# SHA-256 and the date it was first seen with that content. A file whose
# content equals the recorded one gets the recorded date back; a file that
# is new or changed keeps its own date, which is then recorded. A stage is
# so redone when the content of an input changes, not its date.
#
# Files that git does not track (build products, the flow's installation)
# keep their dates, and so does every file of a folder that is no git work
# tree (a note says so). Exits 1 when REPO_DIR is no folder, the file list
# or the record cannot be read.

import hashlib
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: source_dates.py REPO_DIR RECORD", file=sys.stderr)
        return 2
    repo, record = sys.argv[1], sys.argv[2]
    if not os.path.isdir(repo):
        print(f"source_dates: {repo} is not a folder", file=sys.stderr)
        return 1
    inside = subprocess.run(["git", "-C", repo, "rev-parse", "--is-inside-work-tree"],
                            capture_output=True)
    if inside.returncode != 0:
        print(f"source_dates: {repo} is no git work tree; the files keep "
              "their own dates", file=sys.stderr)
        return 0
    try:
        listing = subprocess.run(["git", "-C", repo, "ls-files", "-z"],
                                 capture_output=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"source_dates: cannot list the tracked files of {repo}: {error}",
              file=sys.stderr)
        return 1

    old = {}
    if os.path.exists(record):
        with open(record, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                parts = line.rstrip("\n").split(" ", 2)
                if len(parts) != 3 or not parts[1].isdigit():
                    print(f"source_dates: {record} line {number} is not "
                          "'SHA256 NANOSECONDS PATH'", file=sys.stderr)
                    return 1
                old[parts[2]] = (parts[0], int(parts[1]))

    rows = []
    restored = 0
    for name in sorted(p.decode() for p in listing.split(b"\0") if p):
        path = os.path.join(repo, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        stat = os.stat(path)
        date = stat.st_mtime_ns
        if name in old and old[name][0] == digest:
            date = old[name][1]
            if stat.st_mtime_ns != date:
                os.utime(path, ns=(stat.st_atime_ns, date))
                restored += 1
        rows.append(f"{digest} {date} {name}\n")

    os.makedirs(os.path.dirname(os.path.abspath(record)), exist_ok=True)
    temporary = f"{record}.{os.getpid()}.new"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.writelines(rows)
    os.replace(temporary, record)
    if restored:
        print(f"source_dates: {restored} of {len(rows)} files given the date "
              "recorded with their content", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
