"""The ECO revision's before-and-after table, in reStructuredText, from the
`make eco-headroom` output of both revisions and their hold-buffer checks.
Every figure must be found: a missing or unparsed line fails."""

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
KIT_CORNER = {"slow": "SS", "fast": "FF"}
PATTERNS = {
    "setup": re.compile(r"^(func|shift) (slow|fast) setup: (-?[\d.]+) ps$"),
    "hold": re.compile(r"^(func|shift) (slow|fast) hold: (-?[\d.]+) ps at the constraints' uncertainty, "
                       r"(-?[\d.]+) ps at 10 ps, (\d+) endpoints below zero at 10 ps$"),
    "slew": re.compile(r"^(func|shift) (slow|fast) slew: (\d+) pins over 75 ps in all, "
                       r"(\d+) data input pins over 75 ps, worst data input pin (-?[\d.]+) ps$"),
    "room": re.compile(r"^(func|shift) (slow|fast) room: "),
}
HOLD_BUFFERS = re.compile(r"^(PASS|FAIL) hold buffers: ([\d.]+)% of cell area, limit ([\d.]+)%$")


def read_headroom(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            for kind, pattern in PATTERNS.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise ValueError(f"{path}: unparsed line: {line}")
            if kind == "room":
                continue
            mode, corner, *values = match.groups()
            figures[(kind, mode, corner)] = values
    for kind in ("setup", "hold", "slew"):
        for mode in MODES:
            for corner in CORNERS:
                if (kind, mode, corner) not in figures:
                    raise ValueError(f"{path}: no {kind} figure for {mode} at {corner}")
    return figures


def read_hold_buffers(path):
    with open(path) as lines:
        for line in lines:
            match = HOLD_BUFFERS.match(line.strip())
            if match:
                return f"{float(match.group(2)):.2f}% (limit {match.group(3)}%)"
    raise ValueError(f"{path}: no hold-buffer share")


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_headroom")
    parser.add_argument("eco_headroom")
    parser.add_argument("base_hold_buffers")
    parser.add_argument("eco_hold_buffers")
    args = parser.parse_args()
    try:
        before = read_headroom(args.base_headroom)
        after = read_headroom(args.eco_headroom)
        buffers = (read_hold_buffers(args.base_hold_buffers), read_hold_buffers(args.eco_hold_buffers))
    except (OSError, ValueError) as error:
        print(f"eco table: {error}", file=sys.stderr)
        return 1
    rows = [("Mode", "Corner", "Figure", "Base (binner)", "ECO (binner_eco)")]
    for mode in MODES:
        for corner in CORNERS:
            where = (mode, KIT_CORNER[corner])
            for name, kind, index, unit in (
                    ("setup WNS", "setup", 0, " ps"),
                    ("hold WNS at 10 ps", "hold", 1, " ps"),
                    ("hold endpoints < 0 at 10 ps", "hold", 2, ""),
                    ("worst data input slew", "slew", 2, " ps"),
                    ("data input pins > 75 ps", "slew", 1, ""),
                    ("all pins > 75 ps (timer)", "slew", 0, "")):
                rows.append(where + (name, before[(kind, mode, corner)][index] + unit,
                                     after[(kind, mode, corner)][index] + unit))
    rows.append(("--", "--", "hold-buffer share of cell area") + buffers)
    print(".. Written by `make eco-compare` (scripts/eco_table.py) from `make eco-headroom`")
    print("   on each revision's final database with its own sign-off run's parasitics")
    print("   and constraints, and from each revision's hold-buffer check.")
    print()
    print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
