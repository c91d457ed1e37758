#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_windows.py    Traffic and idle stretches of a bench waveform
# ---------------------------------------------------------------------------

import argparse
import sys

PORTS = ("hit", "seed", "seg")
SIGNALS = ["clk_core", "rst_core_n"] + [f"{port}_{end}" for port in PORTS for end in ("valid", "ready")]


def fail(message):
    sys.exit(f"power_windows: FAIL, {message}")


def read_vcd(path):
    """Transfer times by port, clk_core rising edges, end time (ps)."""
    codes = {}
    values = {}
    transfers = {port: [] for port in PORTS}
    edges = []
    time = 0
    in_header = True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$var":
                    if len(words) < 5:
                        fail(f"unparsed line in {path}: {line.strip()}")
                    codes[words[3]] = words[4]
                elif words[0] == "$enddefinitions":
                    in_header = False
                    missing = sorted(set(SIGNALS) - set(codes.values()))
                    if missing:
                        fail(f"{path} has no {', '.join(missing)}")
                    values = {name: "x" for name in codes.values()}
                continue
            token = words[0]
            if token.startswith("#"):
                time = int(token[1:])
            elif token[0] in "01xzXZ" and len(words) == 1:
                name = codes.get(token[1:])
                if name is None:
                    continue
                if name == "clk_core" and token[0] == "1" and values[name] == "0":
                    edges.append(time)
                    if values["rst_core_n"] == "1":
                        for port in PORTS:
                            if values[f"{port}_valid"] == "1" and values[f"{port}_ready"] == "1":
                                transfers[port].append(time)
                values[name] = token[0].lower()
            elif token.startswith("$") or token[0] in "bBrR":
                continue
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    if in_header:
        fail(f"{path} ends in its header")
    return transfers, edges, time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--timescale-ps", type=float, default=1.0, help="picoseconds per VCD time unit")
    parser.add_argument("--idle-margin-ns", type=float, default=1000.0,
                        help="idle stretch starts this long after the last transfer and ends this long before the end")
    args = parser.parse_args()

    transfers, edges, end = read_vcd(args.vcd)
    scale = args.timescale_ps / 1000.0
    every = sorted(t for times in transfers.values() for t in times)
    if not every:
        fail(f"no transfer on the hit, seed or segment ports in {args.vcd}")
    for port in PORTS:
        times = transfers[port]
        if not times:
            fail(f"no {port} transfer in {args.vcd}")
        print(f"{port}: {len(times)} transfers, first {times[0] * scale:.1f} ns, last {times[-1] * scale:.1f} ns")

    # The longest stretch without any transfer inside the traffic
    gaps = [(b - a, a, b) for a, b in zip(every, every[1:])]
    longest = max(gaps)
    print(f"traffic: {every[0] * scale:.1f} to {every[-1] * scale:.1f} ns, {len(every)} transfers, "
          f"longest gap {longest[0] * scale:.1f} ns from {longest[1] * scale:.1f} ns")

    start = every[-1] * scale + args.idle_margin_ns
    stop = end * scale - args.idle_margin_ns
    cycles = sum(1 for t in edges if start <= t * scale <= stop)
    if stop <= start or cycles == 0:
        fail(f"no idle stretch after the last transfer at {every[-1] * scale:.1f} ns (end {end * scale:.1f} ns)")
    print(f"idle: {start:.1f} to {stop:.1f} ns, {cycles} clk_core edges, no transfer; end of run {end * scale:.1f} ns")


if __name__ == "__main__":
    main()
