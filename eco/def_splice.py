#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_splice.py    Routed changed nets spliced into the patched DEF
# ---------------------------------------------------------------------------

# Every net of the patched DEF keeps its statement, except the changed nets,
# which take theirs from the DEF of the scratch route.

import argparse
import sys


def fail(message):
    print(f"def-splice: FAIL, {message}")
    sys.exit(1)


def net_statements(path):
    """Lines of the DEF, and each regular net's statement by name with its line span."""
    lines = open(path).read().split("\n")
    statements, inside, start = {}, False, None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            inside = False
            continue
        if not inside:
            continue
        if words[:1] == ["-"] and start is None:
            start = number
        if start is not None and line.rstrip().endswith(";"):
            name = lines[start].split()[1]
            statements[name] = (start, number)
            start = None
    return lines, statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    changed = [line.strip() for line in open(arguments.changed) if line.strip()]
    patched, patched_nets = net_statements(arguments.patched)
    routed, routed_nets = net_statements(arguments.routed)
    missing = [name for name in changed if name not in patched_nets or name not in routed_nets]
    if missing:
        fail(f"{len(missing)} changed nets are not regular nets of both DEFs, such as {missing[:3]}")
    unrouted = [name for name in changed
                if "ROUTED" not in " ".join(routed[routed_nets[name][0]:routed_nets[name][1] + 1])]
    if unrouted:
        fail(f"{len(unrouted)} changed nets have no wiring in the scratch route, such as {unrouted[:3]}")

    replaced = {}
    for name in changed:
        first, last = routed_nets[name]
        replaced[patched_nets[name][0]] = (patched_nets[name][1], routed[first:last + 1])
    output, number = [], 0
    while number < len(patched):
        if number in replaced:
            last, statement = replaced[number]
            output += statement
            number = last + 1
        else:
            output.append(patched[number])
            number += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"def-splice: {len(changed)} changed nets spliced into {len(patched_nets)} nets")


if __name__ == "__main__":
    main()
