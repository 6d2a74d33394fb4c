#!/usr/bin/env python3

import sys
import tomllib
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_sdc.py signoff/LEVEL.toml MODE OUT.sdc")
    config, mode, out = sys.argv[1:]
    with open(config, "rb") as handle:
        modes = {entry["name"]: entry["sdc"] for entry in tomllib.load(handle).get("mode", [])}
    if mode not in modes:
        sys.exit(f"handoff_sdc: {config} has no mode {mode} (modes: {', '.join(modes) or 'none'})")

    level = Path(config).stem
    parts = [f"# {level}, {mode} mode: written by scripts/handoff_sdc.py from {' and '.join(modes[mode])}\n"]
    for path in modes[mode]:
        text = Path(path).read_text()
        if not text.strip():
            sys.exit(f"handoff_sdc: {path} is empty")
        parts.append(f"\n# {path}\n{text}")
    Path(out).write_text("".join(parts))


if __name__ == "__main__":
    main()
