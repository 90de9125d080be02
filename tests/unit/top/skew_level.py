#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# skew_level.py : delay a level into some registers of a unit
# ---------------------------------------------------------------------------
"""Write a copy of an RTL unit in which one input reaches some registers late.

The copy models the wire delay of an asynchronous level that several flops
sample: registers named late see the input DELAY ps after the others. Every
always_ff block that assigns both groups is split into two copies, each
driving its own group and sending the other group's assignments to unused
variables, and every combinational signal that depends on the input gets a
late twin. A design in which a single flop samples the level behaves the same
in the copy as in the original.
"""

import argparse
import re
import sys

WORD = r"[A-Za-z_][A-Za-z0-9_]*"


def fail(message):
    print(f"skew_level: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def find_end(text, start):
    """Index after the 'end' that closes the 'begin' at or after start."""
    depth = 0
    for match in re.compile(r"\b(begin|end|case|endcase)\b").finditer(text, start):
        word = match.group(1)
        if word in ("begin", "case"):
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return match.end()
    fail("unbalanced begin and end")
    return None


def blocks(text, keyword):
    """(start, end) of every block that opens with keyword."""
    found = []
    for match in re.finditer(rf"\b{keyword}\b", text):
        found.append((match.start(), find_end(text, match.start())))
    return found


def assigns(text):
    """(start, end) of every continuous assignment."""
    return [(m.start(), m.end()) for m in re.finditer(r"\bassign\b[^;]*;", text)]


def targets(block):
    """Names assigned in a block, blocking or nonblocking."""
    names = set()
    for match in re.finditer(rf"^\s*({WORD})\s*(\[[^\]]*\])?\s*(<=|=)(?!=)", block, re.M):
        names.add(match.group(1))
    if block.lstrip().startswith("assign"):
        match = re.match(rf"\s*assign\s+({WORD})", block)
        names.add(match.group(1))
    names.discard("if")
    return names


def reads(block, names):
    return {name for name in names if re.search(rf"\b{name}\b", block)}


def rename(block, mapping, lhs_only=None):
    """Rename words; lhs_only maps names renamed only where assigned."""
    for old, new in mapping.items():
        block = re.sub(rf"\b{old}\b", new, block)
    for old, new in (lhs_only or {}).items():
        block = re.sub(rf"^(\s*){old}(\s*(\[[^\]]*\])?\s*<=)", rf"\g<1>{new}\g<2>", block, flags=re.M)
    return block


def declaration(text, name):
    """Type of a declared name, as written before it."""
    pattern = rf"(?:input|output)?\s*((?:logic|{WORD})\s*(?:\[[^\]]*\]\s*)*){name}\s*[,;)]"
    match = re.search(pattern, text)
    if not match:
        fail(f"no declaration of {name}")
    kind = match.group(1).strip()
    if kind in ("input", "output"):
        fail(f"cannot read the type of {name}")
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--level", required=True, help="input that reaches some registers late")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--late", help="registers that see the level late, comma separated")
    group.add_argument("--early", help="registers that see the level on time; all others see it late")
    parser.add_argument("--delay", type=int, default=40, help="delay in ps")
    args = parser.parse_args()

    text = open(args.source).read()
    level = args.level
    if not re.search(rf"\binput\s+logic\s+{level}\b", text):
        fail(f"{level} is not an input of {args.source}")

    # combinational signals that depend on the level
    comb = blocks(text, "always_comb") + assigns(text)
    dependent = {level}
    changed = True
    while changed:
        changed = False
        for start, end in comb:
            block = text[start:end]
            if reads(block, dependent) and not targets(block) <= dependent:
                dependent |= targets(block)
                changed = True
    late_name = {name: f"{name}__late" for name in dependent}

    # registers that depend on it
    sequential = blocks(text, "always_ff")
    registers = set()
    for start, end in sequential:
        block = text[start:end]
        if reads(block, dependent):
            registers |= targets(block)
    if not registers:
        fail(f"no register depends on {level}")
    if args.late:
        late = set(args.late.split(","))
    else:
        late = registers - set(args.early.split(","))
    listed = late if args.late else set(args.early.split(","))
    missing = listed - registers
    if missing:
        fail(f"not registers that depend on {level}: {', '.join(sorted(missing))}")
    if not late or late == registers and args.late is None and not args.early:
        fail("no register in the late group")

    # rewrite from the end, so that earlier offsets stay valid
    declarations = [f"  logic {level}__late;", f"  assign #({args.delay}) {level}__late = {level};"]
    edits = []
    for start, end in comb:
        block = text[start:end]
        if reads(block, dependent):
            edits.append((end, end, "\n\n  " + rename(block, late_name)))
    for start, end in sequential:
        block = text[start:end]
        if not reads(block, dependent):
            continue
        assigned = targets(block)
        early_part = assigned - late
        late_part = assigned & late
        if not late_part:
            continue
        if not early_part:
            edits.append((start, end, rename(block, late_name)))
            continue
        to_unused_early = {name: f"{name}__unused_early" for name in late_part}
        to_unused_late = {name: f"{name}__unused_late" for name in early_part}
        early_copy = rename(block, {}, to_unused_early)
        late_copy = rename(rename(block, {}, to_unused_late), late_name)
        edits.append((start, end, early_copy + "\n\n  " + late_copy))
        for name in late_part:
            declarations.append(f"  {declaration(text, name)} {name}__unused_early;")
        for name in early_part:
            declarations.append(f"  {declaration(text, name)} {name}__unused_late;")
    for name in sorted(dependent - {level}):
        declarations.append(f"  {declaration(text, name)} {name}__late;")

    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]

    # declarations ahead of the first process, after the types
    first = re.search(r"^\s*(always_ff|always_comb|assign)\b", text, re.M).start()
    text = text[:first] + "\n" + "\n".join(declarations) + "\n" + text[first:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"skew_level: {args.source}: {level} late by {args.delay} ps into "
          f"{', '.join(sorted(late))}; on time into {', '.join(sorted(registers - late)) or 'none'}")


if __name__ == "__main__":
    main()
