#!/usr/bin/env python3
# Manifest of a level's views

import csv
import hashlib
import os
import re
import sys


def fail(message):
    print(f"views_manifest: FAIL {message}", flush=True)
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: views_manifest.py MANIFEST FILE...")
manifest = sys.argv[1]
folder = os.path.dirname(manifest)
rows = []
for path in sys.argv[2:]:
    if os.path.dirname(path) != folder:
        fail(f"{path} is not in {folder}")
    record = os.path.join(folder, "made", os.path.basename(path))
    for needed in (path, record):
        if not os.path.isfile(needed):
            fail(f"missing {needed}")

    # Take the stage and commit that the file's rule recorded after writing it
    if os.path.getmtime(record) < os.path.getmtime(path):
        fail(f"{path} is newer than its record {record}")
    with open(record) as handle:
        words = handle.read().split()
    if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{7,40}(-dirty)?", words[1]):
        fail(f"{record} holds no stage and commit")
    stage, commit = words

    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    size = os.path.getsize(path)
    if size == 0:
        fail(f"{path} is empty")
    rows.append([os.path.basename(path), stage, commit, digest.hexdigest(), size])
    print(f"views_manifest: {os.path.basename(path)} {stage} {commit} {size} bytes", flush=True)

with open(manifest + ".new", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["file", "stage", "commit", "sha256", "bytes"])
    writer.writerows(rows)
os.replace(manifest + ".new", manifest)
print(f"views_manifest: wrote {manifest} with {len(rows)} files")
