#!/usr/bin/env python3
"""Feed-point check: the sign-off configuration's supply sources must be the
ones that the grid stage wrote for the outline it drew (power_sources.toml).
The configuration holds them as fixed numbers, so an outline that changes
(a new netlist gives a new closure outline) leaves them on straps that are
no longer there. Exits 1 on any difference, on a missing file or on a
configuration without both sources lines."""
import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    if "power" in data:
        data = data["power"]
    found = data.get("sources")
    if not found or set(found) != {"VDD", "VSS"}:
        raise SystemExit(f"check-feeds: {path} gives no VDD and VSS sources")
    return {net: [tuple(point) for point in points] for net, points in found.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_feeds.py CONFIG.toml power_sources.toml")
    config, grid = sys.argv[1:]
    want = sources(grid)
    have = sources(config)
    bad = 0
    for net in ("VDD", "VSS"):
        if have[net] != want[net]:
            missing = sorted(set(want[net]) - set(have[net]))
            extra = sorted(set(have[net]) - set(want[net]))
            print(f"check-feeds: {net}: {len(have[net])} feed points in {config}, "
                  f"{len(want[net])} written by the grid stage; "
                  f"{len(missing)} missing (first {missing[:2]}), {len(extra)} not on the grid (first {extra[:2]})")
            bad += 1
        else:
            print(f"check-feeds: {net}: {len(have[net])} feed points as the grid stage wrote them")
    if bad:
        sys.exit(1)


if __name__ == "__main__":
    main()
