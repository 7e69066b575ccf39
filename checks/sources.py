#!/usr/bin/env python3
"""Sources check: the feed points in the top's sign-off configuration must be the ones that
the top's grid gives (flow/swizzler/feeds.tcl), net by net and point by point.

usage: checks/sources.py GRID_POINTS CONFIG
GRID_POINTS holds 'sources.NET = [...]' lines as the flow writes them; CONFIG is the sign-off
configuration. The last line is 'PASS sources: ...' or 'FAIL sources: ...'."""
import sys
import tomllib


def fail(message):
    print(f"FAIL sources: {message}")
    sys.exit(1)


def read_points(path, what):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot run: {what} {path} does not read ({error})")
    if what == "configuration":
        table = table.get("power", {})
    sources = table.get("sources")
    if not isinstance(sources, dict) or not sources:
        fail(f"cannot run: {what} {path} has no sources table")
    return sources


def main():
    if len(sys.argv) != 3:
        fail("cannot run: usage: checks/sources.py GRID_POINTS CONFIG")
    grid = read_points(sys.argv[1], "grid points")
    config = read_points(sys.argv[2], "configuration")
    misses = []
    for net in sorted(set(grid) | set(config)):
        want = [tuple(point) for point in grid.get(net, [])]
        have = [tuple(point) for point in config.get(net, [])]
        if not want:
            misses.append(f"{net} is fed in the configuration but has no points in the grid")
            continue
        if not have:
            misses.append(f"{net} has {len(want)} points in the grid and none in the configuration")
            continue
        missing = [p for p in want if p not in have]
        extra = [p for p in have if p not in want]
        if missing or extra:
            example = (missing or extra)[0]
            misses.append(f"{net}: {len(missing)} grid points missing from the configuration, "
                          f"{len(extra)} configured points not in the grid (first {list(example)})")
    if misses:
        fail("; ".join(misses))
    counts = ", ".join(f"{net} {len(grid[net])}" for net in sorted(grid))
    print(f"PASS sources: the configuration feeds the grid's points ({counts})")


main()
