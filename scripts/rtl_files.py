#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_files.py : RTL file list of one level, packages first
# ---------------------------------------------------------------------------
# Every module lives in rtl/<module>.sv, so the hierarchy is followed by the
# module names that each file mentions. A --box module is listed but not
# entered, as the top keeps the partitions as black boxes.

import argparse
import pathlib
import re
import sys

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
WORD = re.compile(r"\b[A-Za-z_]\w*\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--box", action="append", default=[])
    args = parser.parse_args()

    folder = pathlib.Path(args.rtl)
    modules = {path.stem: path for path in folder.glob("*.sv")}
    if args.top not in modules:
        sys.exit(f"rtl_files: no file for module {args.top} in {folder}")

    packages = []
    order = []
    pending = [args.top]
    while pending:
        name = pending.pop(0)
        if name in order:
            continue
        order.append(name)
        if name in args.box and name != args.top:
            continue
        text = COMMENT.sub("", modules[name].read_text())
        for word in WORD.findall(text):
            if word == name or word not in modules:
                continue
            if word.endswith("_pkg"):
                if word not in packages:
                    packages.append(word)
            elif word not in order:
                pending.append(word)

    # packages may import each other; keep the order in which they were met
    for name in packages + [name for name in order if name not in packages]:
        print(modules[name])


if __name__ == "__main__":
    main()
