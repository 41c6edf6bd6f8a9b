#!/usr/bin/env python3
"""Setup guard at SS of a level's threshold-voltage swap, in ps.

The recovery's goal keeps the recovered level's worst setup slack at SS,
as sign-off times it, at most 2 ps below the start's. The swap keeps every
path through a swapped cell at the guard in the layout tool's timing, so
the guard is the goal's bound plus an allowance for where the layout tool
reads more slack than sign-off, and never less than the floor that holds
the swap clear of the clock on a start with little slack.

Prints the guard; exits 1 if the configuration has no such goal, or more
than one, so that no swap runs with a guard that was not derived.
"""

import argparse
import sys
import tomllib

FIGURE = "setup_slack_func_SS_ns"


def goal_bound(path):
    """The lower bound of the setup goal at SS in the configuration, in ns."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    bounds = [goal["min"] for goal in config.get("goal", [])
              if goal.get("figure") == FIGURE and "min" in goal]
    if len(bounds) != 1:
        raise ValueError(f"{path}: {len(bounds)} goals on {FIGURE} with a lower bound, one expected")
    return float(bounds[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the recovered level's sign-off configuration")
    parser.add_argument("--allowance", type=float, required=True,
                        help="ps above the goal's bound, for the layout tool reading more slack than sign-off")
    parser.add_argument("--floor", type=float, required=True, help="least guard, in ps")
    args = parser.parse_args()
    try:
        bound_ps = 1000.0 * goal_bound(args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"vt-guard: {error}", file=sys.stderr)
        return 1
    guard = max(args.floor, bound_ps + args.allowance)
    print(f"{guard:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
