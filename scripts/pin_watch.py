#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_watch.py    Watch module for D and SCD of lockup-fed flops
# ---------------------------------------------------------------------------

# The module is a second top of a routed BIST run. It writes, to the file
# that +pin_watch names, a header with the count of watched flops and a line
# for each change of their D or SCD, in ps. The SDF can give both pins one
# limit, and the times tell bist_checks.py which of them a message is on.

import argparse
import sys

sys.dont_write_bytecode = True

from bist_checks import Structure, lockup_fed_flops
from cell_models import read_liberty
from scan_chains import cell_kinds, read_netlist

MODULE = "bist_pin_watch"


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the netlist's top in the bench")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        structure = Structure(read_netlist(options.netlist), cell_kinds(read_liberty(options.liberty)))
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"pin-watch: FAIL, cannot read the inputs: {error}")
        return 1
    flops = sorted(lockup_fed_flops(structure))

    lines = [
        "`timescale 1ps/1ps",
        f"module {MODULE};",
        "  integer out = 0;",
        "  string  path;",
        "",
        "  initial begin",
        '    if (!$value$plusargs("pin_watch=%s", path)) $fatal(1, "pin watch: no +pin_watch file");',
        '    out = $fopen(path, "w");',
        '    if (out == 0) $fatal(1, "pin watch: cannot open %s", path);',
        f'    $fdisplay(out, "pin watch: {len(flops)} flops");',
        "  end",
        "",
    ]
    for name in flops:
        for pin in ("D", "SCD"):
            net = f"{options.scope}.{escaped(name)}.{pin}"
            lines.append(f'  always @({net}) if (out) $fdisplay(out, "%0.3f {name} {pin}", $realtime);')
    lines.append("endmodule")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin-watch: {len(flops)} flops fed by a lockup latch watched"
          + (f" ({', '.join(flops)})" if flops else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
