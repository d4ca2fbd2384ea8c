#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_cells.py  Zero-delay Verilog cell models from a Liberty file
# ----------------------------------------------------------------------------
"""Writes a zero-delay Verilog module for each cell of a Liberty library."""

import argparse
import re
import sys


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty reader
# ============================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1].replace("\\\n", "")
    return token


def parse(text):
    tokens = list(tokenize(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LibertyError("unexpected end of file")
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def read_args():
        args = []
        current = []
        while True:
            token = take()
            if token == ")":
                if current:
                    args.append(" ".join(current))
                return args
            if token == ",":
                args.append(" ".join(current))
                current = []
            else:
                current.append(unquote(token))

    def read_body(group):
        while True:
            token = take()
            if token == "}":
                return
            name = token
            separator = take()
            if separator == ":":
                value = []
                while peek() != ";":
                    value.append(unquote(take()))
                take()
                group.attributes[name] = " ".join(value)
            elif separator == "(":
                args = read_args()
                following = peek()
                if following == "{":
                    take()
                    child = Group(name, args)
                    read_body(child)
                    group.groups.append(child)
                else:
                    if following == ";":
                        take()
                    group.attributes.setdefault(name, args)
            else:
                raise LibertyError(f"unexpected '{separator}' after '{name}'")

    name = take()
    if take() != "(":
        raise LibertyError("the file does not start with a library group")
    library = Group(name, read_args())
    if take() != "{":
        raise LibertyError("library group has no body")
    read_body(library)
    return library


# ============================================================================
# Boolean functions
# ============================================================================

EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def expression(text, known):
    """Liberty Boolean function to a fully bracketed Verilog expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced brackets in '{text}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token in known:
            result = token
        else:
            raise LibertyError(f"unknown name '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if index != len(tokens):
        raise LibertyError(f"cannot read function '{text}'")
    return result


# ============================================================================
# Cells
# ============================================================================

def storage(cell, pins):
    """Declarations and processes of the cell's ff, latch and statetable groups."""
    lines = []
    names = set(pins)
    for group in cell.find("ff") + cell.find("latch"):
        names.update(group.args)
    for group in cell.find("statetable"):
        names.update(group.args[1].split())

    for group in cell.find("ff"):
        state, inverse = group.args
        clock = expression(group.get("clocked_on"), names)
        data = expression(group.get("next_state"), names)
        clear = group.get("clear")
        preset = group.get("preset")
        both = group.get("clear_preset_var1")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire clocked_on = {clock};"]
        events = ["posedge clocked_on"]
        branches = []
        if clear:
            lines.append(f"  wire clear = {expression(clear, names)};")
            events.append("posedge clear")
        if preset:
            lines.append(f"  wire preset = {expression(preset, names)};")
            events.append("posedge preset")
        if clear and preset:
            if both not in ("L", "H"):
                raise LibertyError(f"{cell.args[0]}: clear and preset together give '{both}'")
            branches.append(f"if (clear && preset) {state} <= 1'b{1 if both == 'H' else 0};")
        if clear:
            branches.append(f"if (clear) {state} <= 1'b0;")
        if preset:
            branches.append(f"if (preset) {state} <= 1'b1;")
        branches.append(f"{state} <= {data};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))

    for group in cell.find("latch"):
        state, inverse = group.args
        enable = expression(group.get("enable"), names)
        data = expression(group.get("data_in"), names)
        branches = []
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        if group.get("clear"):
            branches.append(f"if ({expression(group.get('clear'), names)}) {state} = 1'b0;")
        if group.get("preset"):
            branches.append(f"if ({expression(group.get('preset'), names)}) {state} = 1'b1;")
        branches.append(f"if ({enable}) {state} = {data};")
        lines.append("  always @(*)")
        lines.append("    " + "\n    else ".join(branches))

    for group in cell.find("statetable"):
        inputs = group.args[0].split()
        states = group.args[1].split()
        if len(states) != 1:
            raise LibertyError(f"{cell.args[0]}: state table with several states")
        state = states[0]
        lines.append(f"  reg {state};")
        branches = []
        for row in unquote(group.get("table")).split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise LibertyError(f"{cell.args[0]}: cannot read table row '{row}'")
            terms = []
            for name, level in zip(inputs + states, fields[0] + fields[1]):
                if level == "L":
                    terms.append(f"~{name}")
                elif level == "H":
                    terms.append(name)
                elif level != "-":
                    raise LibertyError(f"{cell.args[0]}: table level '{level}'")
            condition = " & ".join(terms) if terms else "1'b1"
            following = fields[2][0]
            if following == "N":
                branches.append(f"if ({condition}) begin end")
            elif following in ("L", "H"):
                branches.append(f"if ({condition}) {state} = 1'b{1 if following == 'H' else 0};")
            else:
                raise LibertyError(f"{cell.args[0]}: table result '{following}'")
        lines.append("  always @(*)")
        lines.append("    " + "\n    else ".join(branches))
    return lines, names


def module(cell):
    name = cell.args[0]
    if cell.find("bus"):
        raise LibertyError(f"{name}: bus pins are not modelled")
    ports = [pin for pin in cell.find("pin") if pin.get("direction") in ("input", "output", "inout")]

    body, names = storage(cell, [pin.args[0] for pin in ports])
    lines = [f"module {name} ({', '.join(pin.args[0] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin.get('direction')} {pin.args[0]};")
    lines += body

    for pin in ports:
        pin_name = pin.args[0]
        function = pin.get("function") or pin.get("state_function")
        if pin.get("direction") == "input":
            continue
        if function is None:
            if pin.get("direction") == "inout":
                continue
            raise LibertyError(f"{name}: output {pin_name} has no function")
        value = expression(function, names)
        if pin.get("three_state"):
            value = f"{expression(pin.get('three_state'), names)} ? 1'bz : {value}"
        lines.append(f"  assign {pin_name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("output")
    args = parser.parse_args()

    # A construct that is not modelled stops the script, so that no cell
    # becomes a black box without notice
    try:
        with open(args.liberty) as handle:
            library = parse(handle.read())
        cells = library.find("cell")
        if not cells:
            raise LibertyError("no cells")
        modules = [module(cell) for cell in cells]
    except (OSError, LibertyError) as error:
        sys.exit(f"liberty_cells.py: {args.liberty}: {error}")

    with open(args.output, "w") as handle:
        handle.write(f"// Generated by scripts/power/liberty_cells.py from {args.liberty}\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(modules) + "\n")
    print(f"{len(modules)} cell models in {args.output}")


if __name__ == "__main__":
    main()
