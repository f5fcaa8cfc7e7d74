#!/usr/bin/env python3
# ============================================================================
# clock_targets.py
# Flat clock skew and insertion delay against targets
# ============================================================================
"""Judge the flat clock summary that flat_timing.tcl writes.

Usage: clock_targets.py SUMMARY [--skew-ps 100] [--insertion-ps 600]
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--skew-ps", type=float, default=100.0)
    parser.add_argument("--insertion-ps", type=float, default=600.0)
    args = parser.parse_args()

    try:
        text = open(args.summary).read()
    except OSError as error:
        print(f"clock_targets: FAIL cannot read {args.summary}: {error}")
        return 1

    figures = {}
    for line in text.splitlines():
        match = re.match(r"^(\w+)\s+(-?[0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [key for key in ("skew_ps", "latest_ps", "clock_sinks", "unclocked_sinks") if key not in figures]
    if missing:
        print(f"clock_targets: FAIL no {', '.join(missing)} in {args.summary}")
        return 1

    skew = figures["skew_ps"]
    insertion = figures["latest_ps"]
    print(f"clock_targets: {int(figures['clock_sinks'])} sinks, skew {skew:.1f} ps "
          f"(target {args.skew_ps:.0f}), insertion {insertion:.1f} ps (target {args.insertion_ps:.0f})")
    failed = []
    if figures["unclocked_sinks"] > 0:
        failed.append(f"{int(figures['unclocked_sinks'])} sinks without a clock arrival")
    if skew > args.skew_ps:
        failed.append(f"skew {skew:.1f} ps over {args.skew_ps:.0f}")
    if insertion > args.insertion_ps:
        failed.append(f"insertion {insertion:.1f} ps over {args.insertion_ps:.0f}")
    if failed:
        print("clock_targets: FAIL " + ", ".join(failed))
        return 1
    print("clock_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
