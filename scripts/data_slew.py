"""The ECO revision's data-net slew check: no input pin of a data net over
75 ps in either mode at either corner, read from one revision's
`make eco-headroom` output. It stands in for signoff's slew items of the
revision, whose timer holds the frozen clock trunk to the data-path limit
too. A missing or unparsed figure fails."""

import argparse
import sys

from eco_table import CORNERS, KIT_CORNER, MODES, read_headroom

LIMIT_PS = 75.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("headroom", help="`make eco-headroom` output of one revision")
    args = parser.parse_args()
    try:
        figures = read_headroom(args.headroom)
    except (OSError, ValueError) as error:
        print(f"FAIL data slew: {error}")
        return 1
    failed = False
    for mode in MODES:
        for corner in CORNERS:
            _, over, worst = figures[("slew", mode, corner)]
            over, worst = int(over), float(worst)
            verdict = "PASS" if over == 0 and worst <= LIMIT_PS else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} data slew: {mode} {KIT_CORNER[corner]}: {over} data input pins over "
                  f"{LIMIT_PS:.0f} ps, worst {worst:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
