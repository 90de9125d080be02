#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_targets.py : area, Vt, channel, outline and I/O ECO budget targets
# ---------------------------------------------------------------------------
# Each level is judged on the latest stage that has written its report. The
# reports of the stages that CI builds (every level's synthesis and the
# partitions' placement) must exist, so a missing one fails. The top's
# floorplan and global route are checked when present, and otherwise listed
# as not found without failing.

import argparse
import ast
import operator
import re
import sys
from pathlib import Path

LEVELS = ("kfp_tile", "kfp_pred", "kfp_top")
INSTANCES = {"kfp_tile": 4, "kfp_pred": 1, "kfp_top": 1}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# The floorplan sizes the core so that the scan-swapped netlist, its port
# buffers and the taps fill exactly the target. Placement then adds repair
# buffers, 1.4 points in both partitions, and the width is rounded up to a
# site. Two points cover that growth, as in check_floorplan.tcl, which also
# holds the flow's own setting to the target.
UTILISATION = {"kfp_tile": 52.0, "kfp_pred": 50.0}
UTILISATION_TOLERANCE = 2.0

SLVT_LIMIT = 25.0
CHANNEL_LIMIT = 12.0
ASPECT = 5.0
ASPECT_TOLERANCE = 0.02

# Cells are reported, not judged, because the plan's 129,000 is an estimate.
# Its ceilings are printed beside each count and do not fail the run.
PLANNED_CELLS = 129_000
CEILINGS = {"kfp_tile": 50_000, "kfp_pred": 40_000, "kfp_top": 18_000}

# The I/O ECO gives the SRS processor 45% and the beam-weight block 50% of
# the 943 ps period outside the block, which the specification and plan
# (Clocking, Budgets) states as 424 ps and 472 ps. The sign-off command's
# locked limits hold the ECO's ports only to 377 ps, so these shares are
# held here.
ROOT = Path(__file__).resolve().parents[1]
ECO_SDC = ROOT / "constraints" / "kfp_top_eco.func.sdc"
ECO_RTL = ROOT / "rtl" / "kfp_top.sv"
ECO_CLOCK = "clk_core"
ECO_PERIOD = 943.0
ECO_BUDGETS = (
    ("SRS ports",          r"srs_\w+",     None,     424.0),
    ("prediction outputs", r"pred_\w+",    "output", 472.0),
    ("pred_tready",        r"pred_tready", "input",  377.0),
)
ECO_TOLERANCE = 0.5

REQUIRED = {
    ("kfp_tile", "synth"), ("kfp_pred", "synth"), ("kfp_top", "synth"),
    ("kfp_tile", "place"), ("kfp_pred", "place"),
}


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# Report readers
# ---------------------------------------------------------------------------
# Reports of 'key value' lines
def read_pairs(path):
    pairs = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ReportError(f"{path}: cannot read '{line}'")
        pairs[fields[0]] = fields[1]
    return pairs


def number(pairs, key, path):
    if key not in pairs:
        raise ReportError(f"{path}: no {key}")
    try:
        return float(pairs[key])
    except ValueError:
        raise ReportError(f"{path}: {key} is '{pairs[key]}'") from None


# Channel boxes of the top's global route
def read_channels(path):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:5] != ["channel", "x0", "y0", "x1", "y1"]:
        raise ReportError(f"{path}: no channel header")
    widths = {}
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "elsewhere":
            continue
        if len(fields) != 8:
            raise ReportError(f"{path}: cannot read '{line}'")
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        except ValueError:
            raise ReportError(f"{path}: cannot read '{line}'") from None
        widths[fields[0]] = min(x1 - x0, y1 - y0)
    if not widths:
        raise ReportError(f"{path}: no channels")
    return widths


# Channel widths of the top's partition table
def read_partition_channels(path):
    widths = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "instance":
            continue
        if fields[0] == "channels:":
            found = re.findall(r"(south|north) ([\d.]+)", line)
            if len(found) != 2:
                raise ReportError(f"{path}: cannot read '{line}'")
            widths.update({name: float(value) for name, value in found})
        elif len(fields) == 7 and fields[0] != "die":
            widths[f"west of {fields[0]}"] = float(fields[6])
    if not widths:
        raise ReportError(f"{path}: no channels")
    return widths


# Die box of the floorplan log (IFP-0100)
def read_die(path):
    for line in path.read_text().splitlines():
        match = re.search(r"Die BBox:\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)\s*\(\s*([\d.]+)\s+([\d.]+)\s*\)", line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            return x1 - x0, y1 - y0
    raise ReportError(f"{path}: no die box")


# ---------------------------------------------------------------------------
# Constraint reader
# ---------------------------------------------------------------------------
# The SDC is run through a small Tcl subset: variables, lists, expr, for,
# foreach, the port queries and the port delays. Other SDC commands are
# passed over without evaluating their words. Any other Tcl command, and any
# word of a port delay that cannot be evaluated, stops the reader, so that a
# delay is never skipped.
class SdcError(Exception):
    pass


class Word:
    def __init__(self, line, parts, expand=False):
        self.line = line
        self.parts = parts
        self.expand = expand


class Ports(frozenset):
    pass


SDC_HELPERS = {"/opt/signoff/sdc.tcl"}
DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay",
               "-network_latency_included", "-source_latency_included"}
DELAY_VALUES = {"-clock", "-reference_pin"}
PASSED_OVER = re.compile(r"(set|create|group|remove|reset)_\w+$")
NAME = re.compile(r"[A-Za-z0-9_]+(::[A-Za-z0-9_]+)*")
ESCAPES = {"n": "\n", "t": "\t", "r": "\r"}
MAX_ITERATIONS = 100_000


# Scripts, commands and words
class TclParser:
    def __init__(self, text, first_line=1):
        self.text = text
        self.first_line = first_line

    def line(self, pos):
        return self.first_line + self.text.count("\n", 0, pos)

    def fail(self, pos, message):
        raise SdcError(f"line {self.line(pos)}: {message}")

    def blank(self, pos, newlines):
        text = self.text
        while pos < len(text):
            if text.startswith("\\\n", pos):
                pos += 2
            elif text[pos] in " \t" or (newlines and text[pos] in "\n;"):
                pos += 1
            else:
                break
        return pos

    def script(self, pos=0, nested=False):
        text = self.text
        commands = []
        while True:
            pos = self.blank(pos, newlines=True)
            if pos >= len(text):
                if nested:
                    self.fail(pos, "missing close bracket")
                return commands, pos
            if nested and text[pos] == "]":
                return commands, pos + 1
            if text[pos] == "#":
                while pos < len(text) and text[pos] != "\n":
                    pos += 2 if text[pos] == "\\" else 1
                continue
            start = pos
            words = []
            while True:
                pos = self.blank(pos, newlines=False)
                if pos >= len(text) or text[pos] in "\n;" or (nested and text[pos] == "]"):
                    break
                word, pos = self.word(pos, nested)
                words.append(word)
            source = " ".join(text[start:pos].split())
            commands.append((self.line(start), words, source))

    def word(self, pos, nested):
        text = self.text
        expand = text.startswith("{*}", pos) and pos + 3 < len(text) and text[pos + 3] not in " \t\n;"
        if expand:
            pos += 3
        line = self.line(pos)
        if text[pos] == "{":
            depth, end = 1, pos + 1
            while end < len(text) and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                self.fail(pos, "missing close brace")
            if end < len(text) and text[end] not in " \t\n;" and not (nested and text[end] == "]"):
                self.fail(end, "extra characters after close brace")
            body = re.sub(r"\\\n[ \t]*", " ", text[pos + 1:end - 1])
            return Word(line, [("text", body)], expand), end
        if text[pos] == '"':
            parts, end = self.parts(pos + 1, '"', nested)
            if end >= len(text):
                self.fail(pos, "missing close quote")
            return Word(line, parts, expand), end + 1
        parts, end = self.parts(pos, None, nested)
        return Word(line, parts, expand), end

    def parts(self, pos, quote, nested):
        text = self.text
        parts, literal = [], ""
        while pos < len(text):
            char = text[pos]
            if quote and char == quote:
                break
            if not quote and (char in " \t\n;" or (nested and char == "]")):
                break
            if char == "\\" and pos + 1 < len(text):
                following = text[pos + 1]
                if following == "\n":
                    literal += " "
                    pos = self.blank(pos + 2, newlines=False)
                    continue
                literal += ESCAPES.get(following, following)
                pos += 2
            elif char == "$":
                braced = text.startswith("${", pos)
                if braced:
                    end = text.find("}", pos)
                    if end < 0:
                        self.fail(pos, "missing close brace of variable")
                    name, pos = text[pos + 2:end], end + 1
                else:
                    match = NAME.match(text, pos + 1)
                    if not match:
                        literal += "$"
                        pos += 1
                        continue
                    name, pos = match.group(), match.end()
                    if text.startswith("(", pos):
                        self.fail(pos, f"array variable {name} is not read")
                if literal:
                    parts.append(("text", literal))
                    literal = ""
                parts.append(("var", name))
            elif char == "[":
                commands, pos = self.script(pos + 1, nested=True)
                if literal:
                    parts.append(("text", literal))
                    literal = ""
                parts.append(("command", commands))
            else:
                literal += char
                pos += 1
        if literal or not parts:
            parts.append(("text", literal))
        return parts, pos


# Tcl lists
def split_list(value):
    if isinstance(value, Ports):
        raise SdcError("a port collection is used as a list")
    elements, pos = [], 0
    while True:
        while pos < len(value) and value[pos].isspace():
            pos += 1
        if pos >= len(value):
            return elements
        if value[pos] == "{":
            depth, end = 1, pos + 1
            while end < len(value) and depth:
                if value[end] == "\\":
                    end += 1
                elif value[end] in "{}":
                    depth += 1 if value[end] == "{" else -1
                end += 1
            if depth or (end < len(value) and not value[end].isspace()):
                raise SdcError(f"cannot read the list '{value}'")
            elements.append(value[pos + 1:end - 1])
            pos = end
            continue
        quoted = value[pos] == '"'
        element, pos = "", pos + quoted
        while pos < len(value) and (value[pos] != '"' if quoted else not value[pos].isspace()):
            if value[pos] == "\\" and pos + 1 < len(value):
                pos += 1
                element += ESCAPES.get(value[pos], value[pos])
            else:
                element += value[pos]
            pos += 1
        if quoted:
            if pos >= len(value):
                raise SdcError(f"cannot read the list '{value}'")
            pos += 1
        elements.append(element)


def join_list(elements):
    quoted = []
    for element in elements:
        if element == "" or re.search(r"[\s{}\[\]$;\"\\]", element):
            if re.search(r"[{}\\]", element):
                raise SdcError(f"cannot quote the list element '{element}'")
            element = "{" + element + "}"
        quoted.append(element)
    return " ".join(quoted)


def tcl_number(value):
    if isinstance(value, str):
        try:
            return int(value, 0) if re.fullmatch(r"[+-]?(0x[0-9a-fA-F]+|\d+)", value.strip()) else float(value)
        except ValueError:
            pass
    raise SdcError(f"'{value}' is not a number")


# Arithmetic of expr, with Tcl's integer division
OPERATORS = {
    ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Mod: operator.mod,
    ast.Lt: operator.lt, ast.LtE: operator.le, ast.Gt: operator.gt, ast.GtE: operator.ge,
    ast.Eq: operator.eq, ast.NotEq: operator.ne,
}
UNARY = {ast.USub: operator.neg, ast.UAdd: operator.pos, ast.Not: lambda value: int(not value)}
FUNCTIONS = {"abs": abs, "double": float, "int": int, "round": round, "min": min, "max": max}


def arithmetic(node):
    if isinstance(node, ast.Expression):
        return arithmetic(node.body)
    if isinstance(node, ast.Constant) and type(node.value) in (int, float):
        return node.value
    if isinstance(node, ast.UnaryOp) and type(node.op) in UNARY:
        return UNARY[type(node.op)](arithmetic(node.operand))
    if isinstance(node, ast.BinOp) and isinstance(node.op, ast.Div):
        left, right = arithmetic(node.left), arithmetic(node.right)
        return left // right if isinstance(left, int) and isinstance(right, int) else left / right
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](arithmetic(node.left), arithmetic(node.right))
    if isinstance(node, ast.Compare) and len(node.ops) == 1 and type(node.ops[0]) in OPERATORS:
        return int(OPERATORS[type(node.ops[0])](arithmetic(node.left), arithmetic(node.comparators[0])))
    if isinstance(node, ast.BoolOp):
        values = [arithmetic(value) for value in node.values]
        return int(all(values) if isinstance(node.op, ast.And) else any(values))
    if (isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id in FUNCTIONS
            and not node.keywords):
        return FUNCTIONS[node.func.id](*(arithmetic(argument) for argument in node.args))
    raise SdcError("unsupported expression")


class SdcReader:
    def __init__(self, ports):
        self.ports = ports
        self.variables = {}
        self.periods = {}
        self.delays = {}

    # Words and commands
    def value(self, part, line):
        kind, content = part
        if kind == "text":
            return content
        if kind == "var":
            if content not in self.variables:
                raise SdcError(f"line {line}: no variable {content}")
            return self.variables[content]
        return self.run(content, nested=True)

    def words(self, words):
        values = []
        for word in words:
            pieces = [self.value(part, word.line) for part in word.parts]
            if len(pieces) == 1:
                value = pieces[0]
            elif any(isinstance(piece, Ports) for piece in pieces):
                raise SdcError(f"line {word.line}: a port collection is joined to text")
            else:
                value = "".join(pieces)
            values.extend(split_list(value) if word.expand else [value])
        return values

    def run(self, commands, nested=False):
        result = ""
        for line, words, source in commands:
            if not words:
                continue
            try:
                name = self.words(words[:1])
                if len(name) != 1 or not isinstance(name[0], str):
                    raise SdcError(f"cannot evaluate '{source}'")
                name = name[0]
                handler = getattr(self, "tcl_" + name, None)
                if handler:
                    result = handler(self.words(words[1:]), line)
                elif not nested and PASSED_OVER.match(name):
                    result = ""
                else:
                    raise SdcError(f"cannot evaluate '{source}'")
            except SdcError as error:
                message = str(error)
                raise SdcError(message if message.startswith("line ") else f"line {line}: {message}") from None
        return result

    def script(self, text, line):
        commands, _ = TclParser(text, line).script()
        return self.run(commands)

    def expr(self, arguments, line):
        text = " ".join(str(argument) for argument in arguments)
        commands, _ = TclParser(f"list {text}", line).script()
        substituted = " ".join(str(value) for value in self.words(commands[0][1][1:])) if commands else ""
        substituted = substituted.replace("&&", " and ").replace("||", " or ")
        substituted = re.sub(r"!(?!=)", " not ", substituted)
        try:
            return arithmetic(ast.parse(substituted, mode="eval"))
        except (SyntaxError, TypeError, ZeroDivisionError):
            raise SdcError(f"cannot evaluate expr '{text}'") from None

    # Tcl commands
    def tcl_set(self, arguments, line):
        if len(arguments) == 2:
            self.variables[arguments[0]] = arguments[1]
        elif len(arguments) != 1 or arguments[0] not in self.variables:
            raise SdcError("cannot evaluate set")
        return self.variables[arguments[0]]

    def tcl_lappend(self, arguments, line):
        if not arguments:
            raise SdcError("lappend without a variable")
        name = arguments[0]
        elements = split_list(self.variables.get(name, "")) + [str(value) for value in arguments[1:]]
        self.variables[name] = join_list(elements)
        return self.variables[name]

    def tcl_incr(self, arguments, line):
        if len(arguments) not in (1, 2):
            raise SdcError("cannot evaluate incr")
        step = tcl_number(arguments[1]) if len(arguments) == 2 else 1
        self.variables[arguments[0]] = str(tcl_number(self.variables.get(arguments[0], "0")) + step)
        return self.variables[arguments[0]]

    def tcl_list(self, arguments, line):
        return join_list([str(value) for value in arguments])

    def tcl_expr(self, arguments, line):
        return str(self.expr(arguments, line))

    def tcl_for(self, arguments, line):
        if len(arguments) != 4:
            raise SdcError("cannot evaluate for")
        start, test, step, body = arguments
        self.script(start, line)
        for _ in range(MAX_ITERATIONS):
            if not self.expr([test], line):
                return ""
            self.script(body, line)
            self.script(step, line)
        raise SdcError(f"for runs over {MAX_ITERATIONS:,} times")

    def tcl_foreach(self, arguments, line):
        if len(arguments) != 3:
            raise SdcError("cannot evaluate foreach")
        name, elements, body = arguments
        for element in split_list(elements):
            self.variables[name] = element
            self.script(body, line)
        return ""

    def tcl_source(self, arguments, line):
        if len(arguments) != 1 or arguments[0] not in SDC_HELPERS:
            raise SdcError(f"cannot follow 'source {' '.join(map(str, arguments))}'")
        return ""

    # SDC queries
    def tcl_get_ports(self, arguments, line):
        patterns = [argument for argument in arguments if argument != "-quiet"]
        if len(patterns) != 1 or isinstance(patterns[0], Ports) or patterns[0].startswith("-"):
            raise SdcError("cannot evaluate get_ports")
        return self.match(split_list(patterns[0]))

    def tcl_all_inputs(self, arguments, line):
        return Ports(bit for bit, (direction, _) in self.ports.items() if direction == "input")

    def tcl_all_outputs(self, arguments, line):
        return Ports(bit for bit, (direction, _) in self.ports.items() if direction == "output")

    def tcl_get_clocks(self, arguments, line):
        if len(arguments) != 1 or isinstance(arguments[0], Ports):
            raise SdcError("cannot evaluate get_clocks")
        return arguments[0]

    # The helper returns '-clock CLOCK', with the register nearest the
    # mean arrival as reference pin once the tree is built.
    def tcl_at_mean_arrival(self, arguments, line):
        if len(arguments) != 1:
            raise SdcError("cannot evaluate at_mean_arrival")
        return join_list(["-clock", arguments[0]])

    def match(self, patterns):
        found = set()
        for pattern in patterns:
            expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                 for char in re.sub(r"\\(.)", r"\1", pattern))
            matched = {bit for bit, (_, port) in self.ports.items()
                       if re.fullmatch(expression, bit) or re.fullmatch(expression, port)}
            if not matched:
                raise SdcError(f"no port matches '{pattern}'")
            found |= matched
        return Ports(found)

    # Clocks and port delays
    def tcl_create_clock(self, arguments, line):
        options = self.options(arguments, {"-add"}, {"-name", "-period", "-waveform", "-comment"})
        if "-name" in options and "-period" in options:
            self.periods[options["-name"]] = float(tcl_number(options["-period"]))
        return ""

    def tcl_set_input_delay(self, arguments, line):
        return self.delay("input", arguments, line)

    def tcl_set_output_delay(self, arguments, line):
        return self.delay("output", arguments, line)

    def options(self, arguments, flags, valued):
        options, positional, index = {}, [], 0
        while index < len(arguments):
            argument = arguments[index]
            if isinstance(argument, str) and argument in flags:
                options[argument] = True
            elif isinstance(argument, str) and argument in valued and index + 1 < len(arguments):
                index += 1
                options[argument] = arguments[index]
            elif isinstance(argument, str) and argument.startswith("-") and not re.match(r"-[\d.]", argument):
                raise SdcError(f"option {argument} is not read")
            else:
                positional.append(argument)
            index += 1
        options["positional"] = positional
        return options

    def delay(self, kind, arguments, line):
        options = self.options(arguments, DELAY_FLAGS, DELAY_VALUES)
        if len(options["positional"]) != 2:
            raise SdcError(f"set_{kind}_delay needs a delay and ports")
        value, ports = options["positional"]
        value = float(tcl_number(value))
        if not isinstance(ports, Ports):
            ports = self.match(split_list(ports))
        sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
        for bit in ports:
            for side in sides:
                entries = self.delays.setdefault((kind, bit, side), [])
                if "-add_delay" not in options:
                    entries.clear()
                entries.append((value, options.get("-clock"), line))
        return ""


# Bits of the RTL top's ports, each with its direction and port name
def read_rtl_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    header = re.search(rf"\bmodule\s+{module}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ReportError(f"{path.name}: no port list of {module}")
    ports, direction, ranges = {}, None, ""
    for declaration in header.group(2).split(","):
        declaration = " ".join(declaration.split())
        match = re.fullmatch(r"(?:(input|output|inout) (?:(?:logic|wire|reg|var) )?(?:signed )?"
                             r"((?:\[\s*\d+\s*:\s*\d+\s*\] ?)*))?(\w+)", declaration)
        if not match or (match.group(1) is None and direction is None):
            raise ReportError(f"{path.name}: cannot read port '{declaration}'")
        if match.group(1):
            direction, ranges = match.group(1), match.group(2) or ""
        name = match.group(3)
        dimensions = re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", ranges)
        if len(dimensions) > 1:
            raise ReportError(f"{path.name}: port {name} has more than one dimension")
        if dimensions:
            high, low = (int(value) for value in dimensions[0])
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = (direction, name)
        else:
            ports[name] = (direction, name)
    return ports


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, level, source, measured, limit, result):
        self.rows.append((target, level, source, measured, limit, result))

    def print(self):
        header = ("Target", "Level", "Source", "Measured", "Limit", "Result")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(6)]
        for row in [header] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


# Cells and SLVT share of a level at its latest stage
def level_counts(build, level, table):
    for stage, name in (("place", "summary.txt"), ("synth", "cells.rpt")):
        path = build / level / stage / name
        if not path.is_file():
            if (level, stage) in REQUIRED:
                table.add("report", level, f"{stage}/{name}", "missing", "required in CI", "FAIL")
                return None
            continue
        try:
            pairs = read_pairs(path)
            cells = number(pairs, "cells", path)
            share = number(pairs, "slvt_pct", path)
        except ReportError as error:
            table.add("report", level, f"{stage}/{name}", str(error), "readable", "FAIL")
            return None
        return stage, f"{stage}/{name}", pairs, path, int(cells), share
    table.add("report", level, "place, synth", "not found", "-", "not found")
    return None


# Port delays of the I/O ECO against their shares. The ports are taken from
# the RTL top, not from the SDC's patterns, so that a bit the patterns miss
# is found. The max delays are the budgets. The min delays only set the hold
# relation, so they are listed and not judged.
def eco_budgets(path, table):
    source = path.name
    try:
        ports = read_rtl_ports(ECO_RTL, "kfp_top")
        reader = SdcReader(ports)
        commands, _ = TclParser(path.read_text()).script()
        reader.run(commands)
    except (OSError, ReportError, SdcError) as error:
        table.add("ECO budget", "kfp_top", source, str(error), "readable", "FAIL")
        return

    period = reader.periods.get(ECO_CLOCK)
    measured = f"{ECO_CLOCK} {period:g} ps" if period is not None else f"no {ECO_CLOCK}"
    result = "pass" if period is not None and abs(period - ECO_PERIOD) <= ECO_TOLERANCE else "FAIL"
    table.add("ECO period", "kfp_top", source, measured, f"{ECO_PERIOD:g} ps", result)

    for label, pattern, direction, budget in ECO_BUDGETS:
        limit = f"{budget:g} +- {ECO_TOLERANCE:g} ps"
        bits = [bit for bit, (side, port) in ports.items()
                if re.fullmatch(pattern, port) and direction in (None, side)]
        if not bits:
            table.add("ECO budget", "kfp_top", source, f"{label}: none in the RTL", limit, "FAIL")
            continue

        groups, minimums, failed = {}, set(), False
        for bit in bits:
            side = ports[bit][0]
            entries = reader.delays.get((side, bit, "max"), [])
            good = bool(entries) and all(abs(value - budget) <= ECO_TOLERANCE and clock == ECO_CLOCK
                                         for value, clock, _ in entries)
            found = ", ".join(f"{value:g} ps" + ("" if clock == ECO_CLOCK else f" on {clock or 'no clock'}")
                              for value, clock, _ in entries) or f"no {side} delay"
            groups.setdefault((good, found), []).append(bit)
            minimums.update(value for value, _, _ in reader.delays.get((side, bit, "min"), []))
            failed |= not good

        parts = []
        for (good, found), members in groups.items():
            part = f"{found} on {len(members)} of {len(bits)}"
            if not good:
                shown = ", ".join(members[:3]) + (f" and {len(members) - 3} more" if len(members) > 3 else "")
                part += f" ({shown})"
            parts.append(part)
        if not minimums:
            parts.append("no min")
        elif len(minimums) == 1:
            parts.append(f"min {min(minimums):g} ps")
        else:
            parts.append(f"min {min(minimums):g} to {max(minimums):g} ps")
        table.add("ECO budget", "kfp_top", source, f"{label} {'; '.join(parts[:-1])}, {parts[-1]}", limit,
                  "FAIL" if failed else "pass")


def main():
    parser = argparse.ArgumentParser(description="Flow reports against the plan's targets.")
    parser.add_argument("--build", default="build", help="build folder (default: build)")
    parser.add_argument("--eco-sdc", type=Path, default=ECO_SDC,
                        help="functional SDC of the I/O ECO (default: constraints/kfp_top_eco.func.sdc)")
    args = parser.parse_args()
    build = Path(args.build)
    table = Table()

    # Utilisation, SLVT share and cells of each level
    counts = {}
    for level in LEVELS:
        found = level_counts(build, level, table)
        if found is None:
            continue
        stage, source, pairs, path, cells, share = found
        counts[level] = (stage, cells, share)

        if level in UTILISATION:
            target = UTILISATION[level]
            limit = f"{target:.1f} +- {UTILISATION_TOLERANCE:.1f}%"
            if stage != "place":
                table.add("utilisation", level, source, "not placed", limit, "FAIL")
            else:
                try:
                    measured = number(pairs, "utilisation_pct", path)
                    result = "pass" if abs(measured - target) <= UTILISATION_TOLERANCE else "FAIL"
                    table.add("utilisation", level, source, f"{measured:.1f}%", limit, result)
                except ReportError as error:
                    table.add("utilisation", level, source, str(error), limit, "FAIL")

        result = "pass" if share <= SLVT_LIMIT else "FAIL"
        table.add("SLVT share", level, source, f"{share:.1f}% of {cells:,}", f"<= {SLVT_LIMIT:.0f}%", result)

    # Whole design, each tile counted four times. A level that is not placed
    # counts its synthesized cells, which placement only adds to, so the
    # ratio is then a lower bound.
    if counts:
        total = sum(INSTANCES[level] * cells for level, (_, cells, _) in counts.items())
        fast = sum(INSTANCES[level] * cells * share / 100 for level, (_, cells, share) in counts.items())
        stages = ", ".join(f"{level[4:]} {stage}" for level, (stage, _, _) in counts.items())
        missing = [level for level in LEVELS if level not in counts]
        without = f" (without {', '.join(missing)})" if missing else ""
        result = "pass" if 100 * fast / total <= SLVT_LIMIT else "FAIL"
        table.add("SLVT share", "design", stages, f"{100 * fast / total:.1f}% of {total:,}{without}",
                  f"<= {SLVT_LIMIT:.0f}%", result)

        for level, (stage, cells, _) in counts.items():
            over = "over ceiling" if cells > CEILINGS[level] else "report"
            table.add("cells", level, stage, f"{cells:,}", f"ceiling {CEILINGS[level]:,}", over)
        ceiling = sum(INSTANCES[level] * CEILINGS[level] for level in LEVELS)
        measured = f"{total:,} = {total / PLANNED_CELLS:.2f} x plan{without}"
        over = "over ceiling" if total > ceiling else "report"
        table.add("cells", "design", stages, measured,
                  f"{ceiling / PLANNED_CELLS:.2f} x {PLANNED_CELLS:,}", over)

    # Channels of the top, from global route or else the floorplan
    channels = None
    for stage, name, reader in (("global_route", "channels.txt", read_channels),
                                ("floorplan", "partitions.txt", read_partition_channels)):
        path = build / "kfp_top" / stage / name
        if path.is_file():
            try:
                channels = (f"{stage}/{name}", reader(path))
            except ReportError as error:
                table.add("channel width", "kfp_top", f"{stage}/{name}", str(error), "readable", "FAIL")
                channels = ()
            break
    if channels is None:
        table.add("channel width", "kfp_top", "global_route, floorplan", "not found", "-", "not found")
    elif channels:
        source, widths = channels
        for name, width in widths.items():
            result = "pass" if 0 < width <= CHANNEL_LIMIT + 5e-4 else "FAIL"
            table.add("channel width", "kfp_top", source, f"{name} {width:.3f} um",
                      f"<= {CHANNEL_LIMIT:.0f} um", result)

    # Outline of the top
    path = build / "kfp_top" / "floorplan" / "floorplan.log"
    limit = f"{ASPECT:.0f}:1 +- {100 * ASPECT_TOLERANCE:.0f}%"
    if not path.is_file():
        table.add("aspect ratio", "kfp_top", "floorplan/floorplan.log", "not found", limit, "not found")
    else:
        try:
            width, height = read_die(path)
            ratio = width / height
            result = "pass" if abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE else "FAIL"
            table.add("aspect ratio", "kfp_top", "floorplan/floorplan.log",
                      f"{ratio:.3f}:1 ({width:.3f} x {height:.3f})", limit, result)
        except ReportError as error:
            table.add("aspect ratio", "kfp_top", "floorplan/floorplan.log", str(error), limit, "FAIL")

    # Port budgets of the I/O ECO
    eco_budgets(args.eco_sdc, table)

    table.print()
    results = [row[5] for row in table.rows]
    passed = results.count("pass")
    failed = results.count("FAIL")
    print(f"check_targets: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
