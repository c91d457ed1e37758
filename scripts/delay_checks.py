#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# delay_checks.py    Annotation and timing-check verdicts of a delay run
# ---------------------------------------------------------------------------

# A message is on a scan path unless it is one of two accepted kinds: a setup
# or hold check on the functional D input of a chain flop, which the scan
# mux leaves unselected while scan_en is high, and any check of an SRAM
# macro, which is on no chain and which the shift never reads. Everything
# else fails the run: scan data and scan enable inputs, the clock and reset
# of chain flops, lockup latches, clock gates and every other cell. The
# report names no pin, so the pin of a setup or hold message is the one
# whose limit in the SDF equals the reported limit, and a limit shared by
# D and a scan pin counts as the scan pin's.

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

# No byte-code cache is left beside the scripts
sys.dont_write_bytecode = True

from scan_chains import plain, read_netlist

SDF_LINE = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<pick>Min|Typ|Max), scope (?P<scope>\S+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<errors>\d+); "
    r"NTC \(31\.9\) (?P<shifted>\d+) delayed nets shifted on (?P<shifted_on>\d+) instances \(max (?P<ticks>\d+) ticks\), "
    r"(?P<offsets>\d+) check offsets \((?P<looser>\d+) looser than their own limit from sharing\), (?P<infeasible>\d+) infeasible; "
    r"coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<bare>\d+) not, (?P<default_rows>\d+) path rows at default\)$")
TCHK_LINE = re.compile(
    r"^\[tchk\] timing checks \(report-only, unit (?P<unit>\d+)(?P<scale>fs|ps|ns)\): "
    r"(?P<violations>\d+) violation\(s\) on (?P<instances>\d+) instance\(s\)$")
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
PICOSECONDS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0}

SDF_CELL = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)')
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*?)\s*\)\s*$")
SDF_IOPATH = re.compile(r"\(IOPATH\s+(\([a-z]+\s+\S+?\)|\S+)\s+(\S+)\s+(.*)$")
SDF_WIRE = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$")
SDF_CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL)\s+\((posedge|negedge)\s+(\S+?)\)\s+\((?:posedge|negedge)\s+(\S+?)\)\s+\(([^)]*)\)\)")
SDF_VALUE = re.compile(r"\(([-0-9.:]*)\)")


def unescape(name):
    return name.replace("\\", "")


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def edge_pin(text):
    match = re.match(r"\((?:posedge|negedge)\s+(\S+?)\)$", text)
    return match.group(1) if match else text


def picked(text, column):
    fields = text.split(":")
    return fields[column] if len(fields) == 3 else fields[0]


def picked_negative(text, column):
    values = (picked(value, column) for value in SDF_VALUE.findall(text))
    return [float(value) for value in values if value.startswith("-")]


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_models(paths):
    """Per module: its specify paths as (source, destination) pins, and
    whether its specify block holds any path or check."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            block = re.search(r"\bspecify\b(.*?)\bendspecify\b", match.group(2), re.S)
            body = block.group(1) if block else ""
            paths = []
            for row in re.finditer(r"\(\s*(?:(?:posedge|negedge)\s+)?(\w+)(?:\[[^\]]*\])?\s*[*=]>\s*\(?\s*(\w+)", body):
                paths.append((row.group(1), row.group(2)))
            timed = bool(paths) or bool(re.search(r"\$\w+\s*\(", body))
            models[match.group(1)] = {"paths": paths, "timed": timed}
    return models


def read_sdf(path, pick):
    """Cells, IOPATH pairs and check limits by instance, and the wires."""
    column = {"min": 0, "typ": 1, "max": 2}[pick]
    cells = 0
    iopaths = defaultdict(set)
    limits = defaultdict(list)
    wires = []
    negative = []
    instance = None
    with open(path) as handle:
        for line in handle:
            if SDF_CELL.match(line):
                cells += 1
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = SDF_IOPATH.search(line)
            if match:
                iopaths[instance].add((edge_pin(match.group(1)), base(match.group(2))))
                negative += picked_negative(match.group(3), column)
                continue
            match = SDF_WIRE.match(line)
            if match:
                wires.append((unescape(match.group(1)), unescape(match.group(2))))
                negative += picked_negative(match.group(3), column)
                continue
            match = SDF_CHECK.match(line)
            if match:
                kind, _, pin, _, triple = match.groups()
                value = picked(triple, column)
                if value:
                    limits[instance].append((kind, base(pin), round(float(value) * 1000)))
    return cells, iopaths, limits, wires, negative


def read_chains(path):
    """Stages of the traced chains: name -> (kind, chain)."""
    stages = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+)$", line.strip())
            if match:
                chain = int(match.group(1))
                continue
            fields = line.split()
            if chain is not None and len(fields) == 5 and fields[0].isdigit():
                stages[fields[4]] = (fields[1], chain)
    return stages


def read_def_masters(path, names):
    masters = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-" and unescape(fields[1]) in names:
                    masters[unescape(fields[1])] = fields[2]
    return masters


# ---------------------------------------------------------------------------
# Timing-check messages
# ---------------------------------------------------------------------------

def read_messages(log, report, fail):
    """Rows of the timing-check report and the picoseconds of its time unit,
    or None where the summary line or the report is missing."""
    summaries = [line for line in log if line.startswith("[tchk]")]
    if len(summaries) != 1 or not TCHK_LINE.match(summaries[0]):
        fail(f"no single [tchk] summary line in the log ({len(summaries)} found)")
        return None
    tchk = TCHK_LINE.match(summaries[0])
    scale = int(tchk.group("unit")) * PICOSECONDS[tchk.group("scale")]
    try:
        with open(report) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no timing-check report: {error}")
        return None
    if not lines or lines[0].split("\t") != REPORT_HEADER:
        fail(f"the timing-check report {report} has no header line")
        return None

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(REPORT_HEADER) or not all(re.fullmatch(r"-?\d+", fields[index]) for index in (0, 4, 5, 6, 7)) \
           or not re.fullmatch(r"\$\w+", fields[3]):
            fail(f"unparsed timing-check line {number}: {line}")
            continue
        rows.append(dict(zip(REPORT_HEADER, fields)))
    if len(rows) != int(tchk.group("violations")) \
       or len({row["instance"] for row in rows}) != int(tchk.group("instances")):
        fail(f"the report holds {len(rows)} messages on {len({row['instance'] for row in rows})} instances, "
             f"the simulator counts {tchk.group('violations')} on {tchk.group('instances')}")
    return rows, scale


def limit_pins(limits, name, check, limit):
    """Pins of an instance whose limit in the SDF for a check ($setup or
    $hold) equals the reported one, in ps."""
    return sorted({pin for kind, pin, value in limits.get(name, []) if kind == check[1:].upper() and value == limit})


# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--pick", choices=["min", "typ", "max"], required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--physical", required=True, help="cells that the netlist leaves out, as glob patterns")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("models", nargs="+")
    options = parser.parse_args()

    failures = []
    record = []

    def say(text):
        print(f"{options.name}: {text}")
        record.append(text)

    # The record keeps every failure, the screen the first few
    def fail(text):
        failures.append(text)
        record.append(f"FAIL {text}")
        if len(failures) <= 20:
            print(f"{options.name}: FAIL {text}")
        elif len(failures) == 21:
            print(f"{options.name}: further failures only in {options.record}")

    def finish():
        verdict = "PASS" if not failures else f"FAIL, {len(failures)} failures"
        say(verdict)
        with open(options.record, "w") as handle:
            handle.write("\n".join(record) + "\n")
        sys.exit(1 if failures else 0)

    try:
        with open(options.log) as handle:
            log = handle.read().splitlines()
        models = read_models(options.models)
        netlist = read_netlist(options.netlist)
        cells, iopaths, limits, wires, negative = read_sdf(options.sdf, options.pick)
        stages = read_chains(options.chains)
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the inputs: {error}")
        finish()
    masters = {plain(name): master for name, (master, _) in netlist.instances.items()}

    # -----------------------------------------------------------------------
    # Annotation
    # -----------------------------------------------------------------------

    summaries = [line for line in log if line.startswith("[sdf]")]
    if len(summaries) != 1:
        fail(f"{len(summaries)} [sdf] summary lines in the log, expected one")
        finish()
    match = SDF_LINE.match(summaries[0])
    if not match:
        fail(f"unparsed [sdf] summary: {summaries[0]}")
        finish()
    sdf = {key: (value if key in ("file", "pick", "scope") else int(value)) for key, value in match.groupdict().items()}

    if sdf["scope"] != options.scope:
        fail(f"the SDF went onto {sdf['scope']}, not the bench's own instance {options.scope}")
    if sdf["pick"].lower() != options.pick:
        fail(f"the simulator took the {sdf['pick']} delays, expected {options.pick}")
    if sdf["matched"] != sdf["cells"] or sdf["cells"] != cells or sdf["not_found"] or sdf["mismatch"]:
        fail(f"cells {sdf['matched']} of {sdf['cells']} matched ({cells} in the SDF), "
             f"{sdf['not_found']} not found, {sdf['mismatch']} CELLTYPE mismatches")
    for total, applied, label in (("iopath", "iopath_applied", "IOPATH"), ("checks", "checks_applied", "TIMINGCHECK")):
        if sdf[total] != sdf[applied]:
            fail(f"{label} {sdf[applied]} of {sdf[total]} applied")
    if sdf["errors"] or sdf["skipped"]:
        fail(f"{sdf['errors']} SDF parse errors, {sdf['skipped']} skipped constructs")

    # Every instance that the models time, against the simulator's count
    untimed = Counter(master for master in masters.values() if master in models and not models[master]["timed"])
    missing = sorted({master for master in masters.values() if master not in models})
    if missing:
        fail(f"no model for {', '.join(missing)}")
    timed = len(masters) - sum(untimed.values())
    if sdf["annotatable"] != timed:
        fail(f"the simulator counts {sdf['annotatable']} annotatable instances, the netlist has {timed} "
             f"with timing ({len(masters)} less {sum(untimed.values())} without)")
    if sdf["bare"] or sdf["full"] + sdf["partial"] != sdf["annotatable"]:
        fail(f"{sdf['full']} of {sdf['annotatable']} instances fully annotated, "
             f"{sdf['partial']} partial, {sdf['bare']} not at all")

    # Model paths that the SDF gives no delay, by instance
    defaults = {}
    for name, master in masters.items():
        rows = [row for row in models.get(master, {"paths": []})["paths"] if row not in iopaths.get(name, set())]
        if rows:
            defaults[name] = rows
    default_rows = sum(len(rows) for rows in defaults.values())
    if len(defaults) != sdf["partial"] or default_rows != sdf["default_rows"]:
        fail(f"the simulator counts {sdf['partial']} partial instances with {sdf['default_rows']} path rows at "
             f"default, the models and the SDF give {len(defaults)} with {default_rows}")
    not_macros = [name for name in defaults if not masters[name].startswith("RM_")]
    if not_macros:
        fail(f"{len(not_macros)} cells other than SRAM macros keep a path at its default delay, "
             f"such as {', '.join(not_macros[:3])}")

    # Wires onto cells that the netlist leaves out
    absent = set()
    applied_wires = 0
    for source, sink in wires:
        ends = [end.rsplit("/", 1)[0] for end in (source, sink) if "/" in end]
        gone = [end for end in ends if end not in masters]
        absent.update(gone)
        applied_wires += not gone
    absent_masters = read_def_masters(options.def_file, absent) if absent else {}
    patterns = options.physical.split()
    unknown = sorted(name for name in absent
                     if not any(fnmatch.fnmatch(absent_masters.get(name, ""), pattern) for pattern in patterns))
    if unknown:
        fail(f"{len(unknown)} instances of the SDF are missing from the netlist and are no physical cells, "
             f"such as {', '.join(unknown[:3])}")
    if sdf["wires_applied"] != applied_wires or sdf["unresolved"] != len(wires) - applied_wires \
       or sdf["wires"] != len(wires):
        fail(f"INTERCONNECT {sdf['wires_applied']} of {sdf['wires']} applied and {sdf['unresolved']} unresolved, "
             f"the SDF has {len(wires)} of which {len(wires) - applied_wires} end on cells the netlist leaves out")

    # Negative-limit checks that share a delayed net
    macros = sorted(name for name, master in masters.items() if master.startswith("RM_"))
    if sdf["looser"]:
        fail(f"{sdf['looser']} check offsets are looser than their own limit")
    if sdf["infeasible"] > len(macros):
        fail(f"{sdf['infeasible']} infeasible negative-limit checks, more than the {len(macros)} SRAM macros")
    if sdf["clamped"] > len(negative):
        fail(f"{sdf['clamped']} negative delays clamped, the SDF has {len(negative)}")

    say(f"annotation: cells {sdf['matched']}/{sdf['cells']} matched on {sdf['scope']}, "
        f"{sdf['full']} of {sdf['annotatable']} timed instances fully annotated, {sdf['partial']} partial, "
        f"{sdf['bare']} not; IOPATH {sdf['iopath_applied']}/{sdf['iopath']}, "
        f"TIMINGCHECK {sdf['checks_applied']}/{sdf['checks']}, "
        f"INTERCONNECT {sdf['wires_applied']}/{sdf['wires']}")
    say(f"netlist: {len(masters)} instances, {sum(untimed.values())} without timing in their models "
        f"({', '.join(f'{count} {master}' for master, count in sorted(untimed.items()))}), "
        f"which the simulator leaves out of its {sdf['annotatable']} annotatable instances")
    if defaults:
        rows = Counter(f"{source} to {destination}" for name in defaults for source, destination in defaults[name])
        say(f"partial: {len(defaults)} SRAM macros keep {default_rows} model paths at the default delay "
            f"({', '.join(f'{count} x {row}' for row, count in sorted(rows.items()))}), for which their Liberty "
            f"has no arc; the shift does not read the macros")
    if absent:
        kinds = Counter(absent_masters.get(name, "?") for name in absent)
        say(f"unresolved: {len(wires) - applied_wires} INTERCONNECT entries end on {len(absent)} cells that the "
            f"netlist leaves out ({', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))})")
    if sdf["infeasible"]:
        say(f"infeasible: {sdf['infeasible']} negative-limit check sets cannot share their delayed clock, "
            f"at most one for each of the {len(macros)} SRAM macros, whose negative data setup limits cause it")
    if sdf["clamped"]:
        say(f"clamped: {sdf['clamped']} negative cell or wire delays set to zero, "
            f"the most negative {min(negative):.3f} ns")

    # -----------------------------------------------------------------------
    # Timing-check messages
    # -----------------------------------------------------------------------

    messages = read_messages(log, options.report, fail)
    if messages is None:
        finish()
    rows, scale = messages

    accepted = defaultdict(list)
    failing = defaultdict(list)
    for row in rows:
        when = f"{row['check']} at {int(row['t']) * scale / 1000:.3f} ns"
        prefix = options.scope + "."
        name = row["instance"][len(prefix):] if row["instance"].startswith(prefix) else None
        master = masters.get(name)
        if master is None:
            failing[row["instance"]].append((when, "not an instance of the netlist under the bench's dut"))
            continue
        if master != row["cell"]:
            failing[name].append((when, f"reported as {row['cell']}, the netlist has {master}"))
            continue
        if master.startswith("RM_"):
            accepted[name].append((when, "SRAM macro, on no chain; the shift does not read it"))
            continue
        kind = stages.get(name, ("", None))[0]
        if kind == "latch":
            failing[name].append((when, "lockup latch of a chain"))
            continue
        if kind != "flop":
            failing[name].append((when, f"{master} is on the chains' clock or is no stage of a chain"))
            continue
        if row["check"] not in ("$setup", "$hold"):
            failing[name].append((when, "clock or reset of a chain flop"))
            continue
        limit = round(int(row["limit"]) * scale)
        pins = limit_pins(limits, name, row["check"], limit)
        if not pins:
            failing[name].append((when, f"limit {limit} ps matches no {row['check'][1:]} limit of the SDF"))
        elif pins == ["D"]:
            accepted[name].append((when, "functional D input, unselected while scan_en is high"))
        else:
            failing[name].append((when, f"{' or '.join(pins)} of a chain flop, limit {limit} ps, "
                                        f"short by {round(int(row['short_by']) * scale)} ps"))

    for name, entries in sorted(failing.items()):
        for when, reason in entries:
            fail(f"timing check {when} on {name}: {reason}")
    for name, entries in sorted(accepted.items()):
        for reason, group in Counter(reason for _, reason in entries).items():
            first = next(when for when, text in entries if text == reason)
            say(f"accepted: {name}: {group} messages, the first {first}: {reason}")
    if not accepted:
        say("accepted: none")
    say(f"timing checks: {len(rows)} messages, {sum(map(len, accepted.values()))} accepted on "
        f"{len(accepted)} instances, {sum(map(len, failing.values()))} on a scan path or unexplained")
    finish()


if __name__ == "__main__":
    main()
