#!/usr/bin/env python3
"""Summary of the hold paths that scripts/hold_cause.tcl reports, by cause."""
import argparse
import collections
import re
import sys

def unit_of(name):
    name = re.sub(r"^u_engine\.", "", name)
    name = re.sub(r"^u_pipe\[\d+\]\.u_slice\.", "", name)
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        lines = block.splitlines()
        launch = capture = None
        hold_delay = 0.0
        arrival = required = slack = None
        section = "launch"
        data = False
        for line in lines:
            numbers = re.findall(r"-?\d+\.\d+", line)
            if "data arrival time" in line and arrival is None and len(numbers) == 1:
                arrival = float(numbers[0])
                section = "capture"
                continue
            if "/CLK (" in line and section == "launch" and not data:
                launch = float(numbers[1])
                data = True
            if data and section == "launch" and re.search(r" hold\d+/Y ", line):
                hold_delay += float(numbers[0])
            if section == "capture" and "/CLK (" in line:
                capture = float(numbers[1])
            if "data required time" in line and required is None:
                required = float(numbers[0])
            if "slack" in line:
                slack = float(numbers[0])
        if None in (launch, capture, arrival, required, slack):
            sys.exit(f"hold_cause: unparsed path to {end}")
        yield dict(start=start, end=end, launch=launch, capture=capture, hold_delay=hold_delay,
                   arrival=arrival, required=required, slack=slack,
                   port="input port" in block.split("\n")[0] or start.startswith(("rret_", "span_", "cin_", "cout_", "ring_", "scan_")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()
    found = list(paths(open(args.report).read()))
    if not found:
        sys.exit("hold_cause: no path in the report")
    functional = [p for p in found if not p["port"]]
    print(f"{len(found)} data pins behind hold buffers, {len(functional)} from a register")
    buckets = collections.Counter()
    pairs = collections.defaultdict(list)
    for p in functional:
        skew = p["capture"] - p["launch"]
        bare = p["slack"] - p["hold_delay"]
        buckets[int(skew // 10) * 10] += 1
        pairs[(unit_of(p["start"]), unit_of(p["end"]))].append((skew, bare, p["hold_delay"]))
    print("capture minus launch clock arrival at FF (ps), register to register:")
    for low in sorted(buckets):
        print(f"  {low:5d} to {low + 10:5d}: {buckets[low]}")
    skews = sorted(p["capture"] - p["launch"] for p in functional)
    print(f"median skew {skews[len(skews) // 2]:.1f} ps")
    print("launching unit -> capturing unit: paths, median skew, median slack without hold buffers, hold buffer delay")
    for key, values in sorted(pairs.items(), key=lambda item: -len(item[1]))[:15]:
        values.sort()
        middle = values[len(values) // 2]
        delay = sum(v[2] for v in values)
        print(f"  {key[0]} -> {key[1]}: {len(values)}, {middle[0]:.1f}, {middle[1]:.1f}, {delay:.0f}")


if __name__ == "__main__":
    main()
