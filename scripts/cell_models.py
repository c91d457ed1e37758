#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_models.py    Verilog cell models from Liberty functions
# ---------------------------------------------------------------------------

# Cells that match an --external pattern, the SRAM macros, take models from
# elsewhere. Any other cell without a model from the Liberty is a failure.

import argparse
import fnmatch
import re
import sys

# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.|\\\n)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind):
        found = self.children(kind)
        return found[0] if found else None

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.replace("\\\n", " ")


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def read_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(stream):
            name = stream[position]
            position += 1
            if name == "}":
                return
            if name == ";":
                continue
            following = stream[position]
            if following == ":":
                position += 1
                value = []
                while stream[position] not in (";", "}"):
                    # An attribute without its semicolon ends where the next
                    # statement starts
                    if value and stream[position + 1] in (":", "("):
                        break
                    value.append(stream[position])
                    position += 1
                if stream[position] == ";":
                    position += 1
                group.attributes[name] = unquote(" ".join(value))
            elif following == "(":
                position += 1
                args = []
                depth = 1
                while depth:
                    token = stream[position]
                    position += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if not depth:
                            break
                    if token != ",":
                        args.append(unquote(token))
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"{path}: unexpected '{following}' after '{name}'")

    root = Group("root", [])
    parse_body(root)
    library = root.child("library")
    if library is None:
        raise ValueError(f"{path}: no library group")
    return library


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

# Liberty precedence, loosest first: + |, then * & and juxtaposition, then ^,
# then the prefix ! and postfix '
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def verilog_expression(text, names):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}' at '{text[position:]}'")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    cursor = 0

    def peek():
        return items[cursor] if cursor < len(items) else None

    def take():
        nonlocal cursor
        cursor += 1
        return items[cursor - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def starts_operand(item):
        return item is not None and (item in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", item))

    def parse_and():
        factors = [parse_xor()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        factors = [parse_unary()]
        while peek() == "^":
            take()
            factors.append(parse_unary())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def parse_unary():
        item = take() if peek() is not None else None
        if item == "!":
            operand = "~" + parse_unary()
        elif item == "(":
            operand = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif item in ("0", "1"):
            operand = "1'b" + item
        elif item is not None and re.match(r"[A-Za-z_]", item):
            if item not in names:
                raise ValueError(f"function '{text}' names unknown pin '{item}'")
            operand = item
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            operand = "~" + operand
        return operand

    result = parse_or()
    if cursor != len(items):
        raise ValueError(f"trailing text in function '{text}'")
    return result


# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

def model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.children("pin") if pin.value("direction") in ("input", "output", "inout")]
    inputs = [pin.args[0] for pin in pins if pin.value("direction") == "input"]
    outputs = [pin for pin in pins if pin.value("direction") != "input"]
    lines = []
    ports = ", ".join([f"input wire {pin}" for pin in inputs] + [f"output wire {pin.args[0]}" for pin in outputs])
    lines.append(f"module {name} ({ports});")

    storage = cell.child("ff") or cell.child("latch")
    gating = cell.value("clock_gating_integrated_cell")
    names = set(inputs)

    if storage is not None:
        state, state_n = storage.args[:2]
        names |= {state, state_n}
        clear = storage.value("clear")
        preset = storage.value("preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_n} = ~{state};")
        if clear:
            lines.append(f"  wire clear = {verilog_expression(clear, names)};")
        if preset:
            lines.append(f"  wire preset = {verilog_expression(preset, names)};")
        if storage.kind == "ff":
            lines.append(f"  wire clocked = {verilog_expression(storage.value('clocked_on'), names)};")
            lines.append(f"  wire next_state = {verilog_expression(storage.value('next_state'), names)};")
            events = ["posedge clocked"] + (["posedge clear"] if clear else []) + (["posedge preset"] if preset else [])
            lines.append(f"  always @({' or '.join(events)})")
            chain = ""
            if clear:
                lines.append(f"    if (clear) {state} <= 1'b0;")
                chain = "else "
            if preset:
                lines.append(f"    {chain}if (preset) {state} <= 1'b1;")
                chain = "else "
            lines.append(f"    {chain}{state} <= next_state;")
        else:
            lines.append(f"  wire enable = {verilog_expression(storage.value('enable'), names)};")
            lines.append(f"  wire data_in = {verilog_expression(storage.value('data_in'), names)};")
            lines.append("  always @*")
            chain = ""
            if clear:
                lines.append(f"    if (clear) {state} <= 1'b0;")
                chain = "else "
            if preset:
                lines.append(f"    {chain}if (preset) {state} <= 1'b1;")
                chain = "else "
            lines.append(f"    {chain}if (enable) {state} <= data_in;")
    elif gating is not None:
        role = {}
        for pin in cell.children("pin"):
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if unquote(str(pin.value(attribute, "false"))) == "true":
                    role[attribute] = pin.args[0]
        clock = role.get("clock_gate_clock_pin")
        enable = role.get("clock_gate_enable_pin")
        test = role.get("clock_gate_test_pin")
        out = role.get("clock_gate_out_pin")
        if not (clock and enable and out):
            raise ValueError(f"{name}: clock gate without clock, enable or output pin")
        # The enable is latched while the clock is low, and a test pin
        # before the latch (precontrol) or after it (postcontrol) forces it on
        if gating in ("latch_posedge", "latch_posedge_precontrol"):
            latched = f"{enable} | {test}" if test and gating.endswith("precontrol") else enable
            lines.append("  reg enable_latched;")
            lines.append(f"  always @* if (!{clock}) enable_latched <= {latched};")
            lines.append(f"  assign {out} = {clock} & enable_latched;")
        elif gating == "latch_posedge_postcontrol":
            lines.append("  reg enable_latched;")
            lines.append(f"  always @* if (!{clock}) enable_latched <= {enable};")
            lines.append(f"  assign {out} = {clock} & (enable_latched | {test});")
        else:
            raise ValueError(f"{name}: clock gate kind '{gating}' is not modelled")
        outputs = [pin for pin in outputs if pin.args[0] != out]
    elif cell.child("statetable") is not None:
        raise ValueError(f"{name}: state table without a clock gate is not modelled")

    for pin in outputs:
        function = pin.value("function")
        if function is None:
            raise ValueError(f"{name}: output {pin.args[0]} has no function")
        if pin.value("three_state") is not None:
            enable = verilog_expression(pin.value("three_state"), names)
            lines.append(f"  assign {pin.args[0]} = {enable} ? 1'bz : {verilog_expression(function, names)};")
        else:
            lines.append(f"  assign {pin.args[0]} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Netlist cells
# ---------------------------------------------------------------------------

def used_cells(path):
    with open(path) as handle:
        text = handle.read()
    defined = set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
    # An instance line starts with the master name, then the instance name
    # (plain or escaped) and the opening parenthesis of its connections
    masters = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    return sorted(masters - defined - keywords)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--external", action="append", default=[])
    options = parser.parse_args()

    try:
        library = read_liberty(options.liberty)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"cell_models: cannot read the Liberty: {error}")
    cells = {cell.args[0]: cell for cell in library.children("cell")}

    try:
        needed = used_cells(options.netlist)
    except OSError as error:
        sys.exit(f"cell_models: cannot read the netlist: {error}")
    if not needed:
        sys.exit("cell_models: the netlist instantiates no cells")

    texts = []
    external = []
    failures = []
    for name in needed:
        if any(fnmatch.fnmatch(name, pattern) for pattern in options.external):
            external.append(name)
            continue
        if name not in cells:
            failures.append(f"{name}: not in the Liberty")
            continue
        try:
            texts.append(model(cells[name]))
        except ValueError as error:
            failures.append(str(error))

    for failure in failures:
        print(f"cell_models: {failure}")
    if failures:
        sys.exit(f"cell_models: {len(failures)} cells without a model")

    with open(options.output, "w") as handle:
        handle.write("// Generated from the Liberty functions of the kit's cells\n\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n".join(texts))
    print(f"cell_models: {len(texts)} cells modelled from the Liberty, {len(external)} left to other models "
          f"({' '.join(external) or 'none'})")


if __name__ == "__main__":
    main()
