#!/usr/bin/env python3
"""Manifest of the hand-off files: size, checksum, and the run and commit that made them."""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    parser.add_argument("--root", required=True, help="the hand-off folder; paths are listed from it")
    parser.add_argument("--run", required=True, help="the run's number, as in runs/runs.csv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", help="the release that the files make up, for a release after 1.0")
    arguments = parser.parse_args()

    if not arguments.run.strip():
        print("manifest: name the run, for example make handoff HANDOFF_RUN=022")
        return 1
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                            capture_output=True, text=True)
    if commit.returncode != 0 or not commit.stdout.strip():
        print("manifest: git describe failed: " + commit.stderr.strip())
        return 1
    commit = commit.stdout.strip()

    rows = []
    for path in arguments.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"manifest: {path} is missing or empty")
            return 1
        rows.append((os.path.relpath(path, arguments.root), os.path.getsize(path), sha256(path)))

    width = max(len(row[0]) for row in rows)
    with open(arguments.out, "w") as out:
        release = f"release {arguments.release}, " if arguments.release else ""
        out.write(f"# Mudstone-LDC hand-off, {release}run {arguments.run}, commit {commit}\n")
        out.write("# Made by scripts/handoff_manifest.py. Sizes in bytes, checksums SHA-256.\n\n")
        out.write(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  run  commit\n")
        for name, size, digest in sorted(rows):
            out.write(f"{name:<{width}}  {size:>11}  {digest}  {arguments.run}  {commit}\n")
    print(f"wrote {arguments.out}: {len(rows)} files, run {arguments.run}, commit {commit}")
    if commit.endswith("-dirty"):
        print("manifest: the checkout has uncommitted changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
