#!/usr/bin/env python3
# =============================================================================
# clock_correlation.py     Tree stage clock arrival against the routed clock
# =============================================================================
"""Usage: clock_correlation.py BUILD_LEVEL_DIR

Joins the slow-corner clock arrivals that the flow writes at the tree stage
(cts/clock_arrivals.txt, placement estimates), on the routed database
before the clock ECO (clock_eco/clock_arrivals_routed.txt) and after it
(clock_eco/clock_arrivals.txt), and lists them by sink group. Fails on a
missing or empty file, an unparsed line or a group with no common sink.
"""

import sys
from pathlib import Path

FILES = [
    ("tree", "cts/clock_arrivals.txt"),
    ("routed", "clock_eco/clock_arrivals_routed.txt"),
    ("trimmed", "clock_eco/clock_arrivals.txt"),
]


def read_arrivals(path):
    if not path.is_file():
        raise SystemExit(f"clock_correlation: {path} not found")
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"{path}:{number}: expected 'pin arrival', read '{line}'")
        try:
            arrivals[fields[0]] = float(fields[1])
        except ValueError:
            raise SystemExit(f"{path}:{number}: arrival '{fields[1]}' is not a number")
    if not arrivals:
        raise SystemExit(f"{path}: no clock pin")
    return arrivals


def read_branch(path):
    pins = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[2] != "ns":
            raise SystemExit(f"{path}:{number}: expected 'pin arrival ns', read '{line}'")
        pins.add(fields[0])
    if not pins:
        raise SystemExit(f"{path}: no register")
    return pins


def group_of(pin, branches):
    for tag, pins in branches.items():
        if pin in pins:
            return f"{tag.replace('_', ' ')} branch"
    instance, _, port = pin.rpartition("/")
    if port == "clk" and instance.startswith("u_lane"):
        return "lane clock pins"
    if instance.endswith("u_sram") and port.endswith("CLK"):
        return "SRAM taps"
    if instance.startswith("u_filter.read_data"):
        return "filter bank read registers"
    return "registers"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    level = Path(sys.argv[1])
    data = {name: read_arrivals(level / path) for name, path in FILES}
    branches = {path.stem.removeprefix("early_ports_"): read_branch(path)
                for path in sorted((level / "cts").glob("early_ports_*.txt"))}

    common = set(data["tree"]) & set(data["routed"]) & set(data["trimmed"])
    if not common:
        raise SystemExit("clock_correlation: no clock pin in all three files")
    groups = {}
    for pin in sorted(common):
        groups.setdefault(group_of(pin, branches), []).append(pin)

    print(f"Clock arrival by sink group, slow corner, ns ({level})")
    print(f"{'group':28s} {'sinks':>6s} {'tree':>15s} {'routed':>15s} {'offset':>7s} "
          f"{'off min':>8s} {'off max':>8s} {'trimmed':>15s}")
    for group in sorted(groups):
        pins = groups[group]
        tree = [data["tree"][pin] for pin in pins]
        routed = [data["routed"][pin] for pin in pins]
        trimmed = [data["trimmed"][pin] for pin in pins]
        offsets = [r - t for r, t in zip(routed, tree)]
        print(f"{group:28s} {len(pins):6d} {min(tree):6.3f} to {max(tree):5.3f} "
              f"{min(routed):6.3f} to {max(routed):5.3f} {sum(offsets) / len(offsets):+7.3f} "
              f"{min(offsets):+8.3f} {max(offsets):+8.3f} {min(trimmed):6.3f} to {max(trimmed):5.3f}")
    dropped = sum(len(set(values)) for values in data.values()) - 3 * len(common)
    if dropped:
        print(f"{dropped} pin entries not in all three files (cells renamed or removed) left out")


if __name__ == "__main__":
    main()
