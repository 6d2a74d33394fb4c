#!/usr/bin/env python3

import sys
import tomllib
from pathlib import Path

GRADE_TABLE = "constraints/grades.tcl"
GRADE_SOURCE = f"source {GRADE_TABLE}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_sdc.py signoff/CONFIG.toml MODE OUT.sdc")
    config, mode, out = sys.argv[1:]
    with open(config, "rb") as handle:
        modes = {entry["name"]: entry for entry in tomllib.load(handle).get("mode", [])}
    if mode not in modes:
        sys.exit(f"handoff_sdc: {config} has no mode {mode} (modes: {', '.join(modes) or 'none'})")
    grade = modes[mode].get("vars", {}).get("GRADE")
    if grade not in ("mission", "fast"):
        sys.exit(f"handoff_sdc: mode {mode} of {config} names no grade (vars GRADE)")

    # the package stands alone, so the grade table is written in where an SDC sources it
    sources = modes[mode]["sdc"]
    parts = [f"# {Path(config).stem}, {mode} mode, {grade} grade: written by scripts/handoff_sdc.py "
             f"from {' and '.join(sources)}\n"]
    table = Path(GRADE_TABLE).read_text()
    inlined = 0
    for path in sources:
        text = Path(path).read_text()
        if not text.strip():
            sys.exit(f"handoff_sdc: {path} is empty")
        lines = []
        for line in text.splitlines(keepends=True):
            if line.strip() == GRADE_SOURCE:
                lines.append(f"# {GRADE_TABLE}, {grade} grade\nset ::GRADE {grade}\n{table}# end of {GRADE_TABLE}\n")
                inlined += 1
            else:
                lines.append(line)
        parts.append(f"\n# {path}\n{''.join(lines)}")
    if inlined == 0:
        sys.exit(f"handoff_sdc: no SDC of mode {mode} in {config} sources {GRADE_TABLE}")
    Path(out).write_text("".join(parts))


if __name__ == "__main__":
    main()
