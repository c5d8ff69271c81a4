#!/usr/bin/env python3
"""Verilator configuration that opens the upset targets to VPI"""

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
END = re.compile(r"^\s*endmodule\b", re.M)
DECLARATION = re.compile(r"^\s*(?:\(\*[^*]*\*\)\s*)?(?:(?:input|output)\s+)?(?:logic|reg|bit)\b"
                         r"(?:\s+signed)?((?:\s*\[[^\]]+\])*)\s*([^;()]*?);", re.M)
NAME = re.compile(r"^\s*(\w+)\s*((?:\[[^\]]+\]\s*)+)?(?:=.*)?$", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_names(text):
    depth, part, parts = 0, "", []
    for character in text:
        if character in "[({":
            depth += 1
        elif character in "])}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(part)
            part = ""
        else:
            part += character
    parts.append(part)
    return parts


def state_arrays(body):
    """Unpacked arrays that an always_ff block writes"""
    found = []
    for match in DECLARATION.finditer(body):
        for part in split_names(match.group(2)):
            name = NAME.match(part)
            if not name or not name.group(2):
                continue
            written = re.search(r"\b%s\b(?:\s*\[[^;]*?\])*\s*<=" % re.escape(name.group(1)), body)
            if written:
                found.append(name.group(1))
    return found


def main(paths):
    lines = ["`verilator_config",
             'public_flat_rw -module "*" -var "copy?"',
             'public_flat_rw -module "*" -var "chain?"',
             'public_flat_rw -module "tmr_lutram" -var "stage?"']
    total = 0
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for start in MODULE.finditer(text):
            end = END.search(text, start.end())
            body = text[start.end():end.start() if end else len(text)]
            for array in state_arrays(body):
                lines.append(f'public_flat_rw -module "{start.group(1)}" -var "{array}"')
                total += 1
    print("\n".join(lines))
    print(f"public_state: {total} state arrays opened to VPI", file=sys.stderr)
    return 0 if total else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
