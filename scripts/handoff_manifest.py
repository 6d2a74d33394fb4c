#!/usr/bin/env python3

import argparse
import hashlib
import os
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit(f"handoff_manifest: no commit: {head.stderr.strip()}")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    if changed.returncode != 0:
        sys.exit(f"handoff_manifest: git status failed: {changed.stderr.strip()}")
    return head.stdout.strip() + (" with local changes" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--readback", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    folder = Path(args.out).parent
    rows = []
    for name in args.files:
        path = folder / name
        if not path.is_file():
            sys.exit(f"handoff_manifest: {path} is missing")
        if path.stat().st_size == 0:
            sys.exit(f"handoff_manifest: {path} is empty")
        rows.append((name, path.stat().st_size, sha256(path)))
    for report in args.readback:
        if not Path(report).is_file() or Path(report).stat().st_size == 0:
            sys.exit(f"handoff_manifest: read-back report {report} is missing or empty")

    width = max(len(name) for name, _, _ in rows)
    lines = [
        f"level     {args.level}",
        f"commit    {commit()}",
        f"database  {args.database}",
        f"read back {' '.join(os.path.relpath(report, folder) for report in args.readback)}",
        "",
        f"{'file':<{width}}  {'bytes':>11}  sha256",
    ]
    lines += [f"{name:<{width}}  {size:>11}  {digest}" for name, size, digest in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
