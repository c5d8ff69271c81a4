#!/usr/bin/env python3
# Planted faults: draw, run and mark

import argparse
import concurrent.futures
import difflib
import fnmatch
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "faults.tsv"
MOVES = ROOT / "tests" / "faults" / "moves.tsv"
BUILD = ROOT / "build" / "faults"
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

COLUMNS = ["id", "kind", "file", "line", "before", "after", "operator", "site", "replacement", "check", "status"]
STATUSES = ["active", "equivalent", "removed-does-not-build", "removed-logic-deleted"]
KINDS = ["rtl", "constraints", "flow"]
CONTEXT_LINES = 3
LINE_RATIO = 0.6
MATCH_RATIO = 0.75

CHECKS = {
    "rtl": "python3 tb/run_case.py ci",
    "constraints": "python3 scripts/check_pins.py && python3 -m pytest -q tests/pins",
    "flow": "python3 scripts/check_flow.py",
}
TIME_LIMITS = {"rtl": 1800, "constraints": 300, "flow": 300}

OPERATORS = {
    "rtl": ["invert_condition", "swap_relational", "swap_plus_minus", "change_literal", "negate_rhs", "zero_rhs",
            "swap_ternary"],
    "constraints": ["change_io_type", "move_locate", "drop_frequency", "halve_frequency"],
    "flow": ["remove_option", "remove_step"],
}


def log(message):
    print(f"plant_faults: {message}", flush=True)


def normalize(text):
    return " ".join(text.split())


# SystemVerilog line operators

SV_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-F_]+ | \d[\d_]*(?:\.\d+)?)
  | (?P<fill>'[01xXzZ])
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<op><<<=|>>>=|===|!==|<<<|>>>|<<=|>>=|==|!=|<=|>=|&&|\|\||<<|>>|->|\+\+|--|\+=|-=|\+:|-:|::|\*\*|[-+*/%<>=!~&|^?:;,.(){}\[\]\#@'`])
""", re.X)

DECLARATION_WORDS = {
    "input", "output", "inout", "logic", "wire", "reg", "bit", "byte", "int", "integer", "typedef", "module",
    "endmodule", "import", "export", "genvar", "function", "endfunction", "task", "endtask", "package",
    "endpackage", "struct", "enum", "interface", "endinterface", "modport", "`include", "`define", "`timescale",
}
STATEMENT_ENDS = {";", "begin", "end", "else", "endcase", ")", ":", "endgenerate", "generate", "default"}
RELATIONAL = {"==": "!=", "!=": "==", "===": "!==", "!==": "===", "<": "<=", "<=": "<", ">": ">=", ">=": ">"}
OPEN = {"(": ")", "[": "]", "{": "}"}
ZERO = re.compile(r"^(?:'0|0+|\d*'[sS]?[bodhBODH]0+)$")


class Token:
    def __init__(self, kind, text, start, depth):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = start + len(text)
        self.depth = depth


def split_comment(text):
    """Return (code, comment) of one SystemVerilog line."""
    quoted = False
    for index, character in enumerate(text):
        if character == '"' and (index == 0 or text[index - 1] != "\\"):
            quoted = not quoted
        if not quoted and text.startswith("//", index):
            return text[:index], text[index:]
    return text, ""


def sv_tokens(code):
    tokens = []
    depth = 0
    position = 0
    while position < len(code):
        match = SV_TOKEN.match(code, position)
        if not match:
            return None
        kind = match.lastgroup
        text = match.group()
        if kind != "space":
            if kind == "op" and text in OPEN:
                tokens.append(Token(kind, text, position, depth))
                depth += 1
            elif kind == "op" and text in OPEN.values():
                depth -= 1
                tokens.append(Token(kind, text, position, depth))
            else:
                tokens.append(Token(kind, text, position, depth))
        position = match.end()
    return tokens


def matching_close(tokens, index):
    """Index of the token that closes the group opened at tokens[index]."""
    depth = tokens[index].depth
    for later in range(index + 1, len(tokens)):
        if tokens[later].depth == depth and tokens[later].text == OPEN[tokens[index].text]:
            return later
    return None


def splice(code, start, end, text):
    return code[:start] + text + code[end:]


def assignment_index(tokens, continuation):
    """Index of the statement's assignment operator (= or <=) at depth 0, or None."""
    if continuation:
        return None
    for index, token in enumerate(tokens):
        if token.depth == 0 and token.text in ("=", "<="):
            return index
        if token.depth == 0 and token.text == ";":
            return None
    return None


def rtl_mutations(code, continuation):
    """Return {operator: [mutated code, ...]} for one line of RTL code."""
    tokens = sv_tokens(code)
    if not tokens or tokens[0].text in DECLARATION_WORDS or "(*" in code:
        return {}
    assign = assignment_index(tokens, continuation)
    mutations = {name: [] for name in OPERATORS["rtl"]}

    # Invert an if condition
    for index, token in enumerate(tokens[:-1]):
        if token.text == "if" and tokens[index + 1].text == "(":
            close = matching_close(tokens, index + 1)
            if close is not None:
                inner = code[tokens[index + 1].end:tokens[close].start]
                mutations["invert_condition"].append(
                    splice(code, tokens[index + 1].start, tokens[close].end, f"(!({inner}))"))

    # Swap a relational or equality operator, never the nonblocking assignment
    for index, token in enumerate(tokens):
        if token.kind != "op" or token.text not in RELATIONAL:
            continue
        if token.text == "<=" and token.depth == 0 and (assign is None or index <= assign):
            continue
        mutations["swap_relational"].append(splice(code, token.start, token.end, RELATIONAL[token.text]))

    # Swap binary + and -
    for index, token in enumerate(tokens):
        if token.text in ("+", "-") and index > 0:
            previous = tokens[index - 1]
            if previous.kind in ("name", "number", "fill") or previous.text in (")", "]", "}"):
                mutations["swap_plus_minus"].append(
                    splice(code, token.start, token.end, "-" if token.text == "+" else "+"))

    # Change a numeric literal by one
    for index, token in enumerate(tokens):
        if token.kind != "number" or "." in token.text:
            continue
        if index + 1 < len(tokens) and tokens[index + 1].text == "'" and tokens[index + 1].start == token.end:
            continue
        changed = change_literal(token.text)
        if changed is not None:
            mutations["change_literal"].append(splice(code, token.start, token.end, changed))

    # Replace the right-hand side of a one-line statement
    if assign is not None and tokens[-1].text == ";" and tokens[-1].depth == 0 \
            and sum(1 for token in tokens if token.text == ";" and token.depth == 0) == 1 \
            and assign + 1 < len(tokens) - 1:
        start = tokens[assign + 1].start
        end = tokens[-1].start
        right = code[start:end].rstrip()
        end = start + len(right)
        mutations["negate_rhs"].append(splice(code, start, end, f"~({right})"))
        if not ZERO.match(right.replace("_", "")):
            mutations["zero_rhs"].append(splice(code, start, end, "'0"))

    # Swap the branches of a ternary
    for index, token in enumerate(tokens):
        if token.text != "?":
            continue
        swapped = swap_ternary(code, tokens, index)
        if swapped is not None:
            mutations["swap_ternary"].append(swapped)

    return {name: sites for name, sites in mutations.items() if sites}


def change_literal(text):
    clean = text.replace("_", "")
    match = re.fullmatch(r"(\d*)'([sS]?)([bBoOdDhH])([0-9a-fA-F]+)", clean)
    if match:
        width = int(match.group(1)) if match.group(1) else None
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        digits = match.group(4)
        try:
            value = int(digits, base)
        except ValueError:
            return None
        value += 1
        if width is not None and value >= 1 << width:
            value -= 2
        if value < 0:
            return None
        new_digits = format_number(value, base, len(digits), digits != digits.lower())
        return f"{match.group(1)}'{match.group(2)}{match.group(3)}{new_digits}"
    if clean.isdigit():
        return str(int(clean) + 1)
    return None


def format_number(value, base, width, upper):
    if base == 10:
        return str(value)
    digits = ""
    while value:
        digits = "0123456789abcdef"[value % base] + digits
        value //= base
    digits = digits.rjust(width, "0") or "0"
    return digits.upper() if upper else digits


def swap_ternary(code, tokens, question):
    depth = tokens[question].depth
    nested = 0
    colon = None
    for index in range(question + 1, len(tokens)):
        token = tokens[index]
        if token.depth < depth:
            return None
        if token.depth > depth:
            continue
        if token.text == "?":
            nested += 1
        elif token.text == ":":
            if nested == 0:
                colon = index
                break
            nested -= 1
        elif token.text in (";", ","):
            return None
    if colon is None or colon == question + 1:
        return None
    last = None
    for index in range(colon + 1, len(tokens)):
        token = tokens[index]
        if token.depth < depth or (token.depth == depth and token.text in (";", ",")):
            break
        last = index
    else:
        return None
    if last is None:
        return None
    true_start, true_end = tokens[question + 1].start, tokens[colon - 1].end
    false_start, false_end = tokens[colon + 1].start, tokens[last].end
    true_text = code[true_start:true_end]
    false_text = code[false_start:false_end]
    return code[:true_start] + false_text + code[true_end:false_start] + true_text + code[false_end:]


def rtl_line_sites(lines):
    """Yield (line index, {operator: [mutated line, ...]}) for an RTL file."""
    in_block = False
    in_typedef = False
    previous_end = ";"
    for number, text in enumerate(lines):
        if in_block:
            if "*/" in text:
                in_block = False
            continue
        if "/*" in text:
            in_block = "*/" not in text.split("/*", 1)[1]
            continue
        code, comment = split_comment(text)
        if not code.strip():
            continue
        tokens = sv_tokens(code)
        if tokens is None:
            previous_end = ""
            continue
        if tokens and tokens[0].text == "typedef" and "{" in code and "}" not in code:
            in_typedef = True
        continuation = previous_end not in STATEMENT_ENDS
        previous_end = tokens[-1].text if tokens else previous_end
        if in_typedef:
            if "}" in code:
                in_typedef = False
            continue
        mutations = rtl_mutations(code, continuation)
        if mutations:
            indent = text[:len(text) - len(text.lstrip())]
            yield number, {name: [indent + (site.rstrip() + " " + comment if comment else site.rstrip()).strip()
                                  for site in sites] for name, sites in mutations.items()}


# Constraint operators

IO_TYPES = ["LVCMOS33", "LVCMOS25", "LVCMOS18", "LVDS"]


def package_pins():
    """Return {pin: bank} for the package, in a fixed order."""
    database = json.loads(IODB.read_text())
    banks = {(meta["row"], meta["col"], meta["pio"]): meta["bank"] for meta in database["pio_metadata"]}
    pins = {}
    for pin, site in database["packages"][PACKAGE].items():
        bank = banks.get((site["row"], site["col"], site["pio"]))
        if bank is not None:
            pins[pin] = bank
    return dict(sorted(pins.items(), key=lambda item: (re.sub(r"\d", "", item[0]), int(re.sub(r"\D", "", item[0])))))


def constraint_line_sites(lines):
    locate = re.compile(r'^(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(";.*)$')
    iobuf = re.compile(r"^(.*\bIO_TYPE=)(\w+)(.*)$")
    frequency = re.compile(r"^(\s*FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s+MHz\s*;.*)$")
    used = set()
    for text in lines:
        match = locate.match(text)
        if match:
            used.add(match.group(2))
    pins = None
    for number, text in enumerate(lines):
        if text.strip().startswith("#"):
            continue
        mutations = {}
        if match := locate.match(text):
            pins = pins if pins is not None else package_pins()
            bank = pins.get(match.group(2))
            free = [pin for pin, pin_bank in pins.items() if pin_bank != bank and pin not in used]
            mutations["move_locate"] = [(pin, match.group(1) + pin + match.group(3)) for pin in free]
        elif text.strip().startswith("IOBUF") and (match := iobuf.match(text)):
            mutations["change_io_type"] = [(kind, match.group(1) + kind + match.group(3))
                                           for kind in IO_TYPES if kind != match.group(2)]
        elif match := frequency.match(text):
            half = float(match.group(2)) / 2
            half_text = str(int(half)) if half == int(half) else f"{half:g}"
            mutations["drop_frequency"] = [("-", "")]
            mutations["halve_frequency"] = [("-", match.group(1) + half_text + match.group(3))]
        if mutations:
            yield number, mutations


# Flow operators

OPTION_ARITY = {"-v": 1, "--top": 1, "-top": 1, "-json": 1, "-o": 1, "-l": 1, "-c": 1, "-p": 1, "--package": 1,
                "--speed": 1, "--lpf": 1, "--json": 1, "--log": 1, "--seed": 1, "--report": 1, "--pre-pack": 1}
NOT_REQUIRED = {"-q", "-l", "--log", "-s"}


def tcl_words(text):
    """Split a command into top-level words, keeping [...] and {...} groups whole."""
    words = []
    current = ""
    depth = 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += character
    if current:
        words.append(current)
    return words


def flow_options(body, continued_from_above):
    """Return [(option text, remaining words)] for one command line."""
    words = tcl_words(body)
    if not words:
        return []
    options = []
    index = 0
    command_seen = continued_from_above
    while index < len(words):
        word = words[index]
        if word == "\\":
            index += 1
            continue
        if not command_seen and re.match(r"^\w+=", word):
            options.append((index, 1))
            index += 1
            continue
        if not command_seen:
            command_seen = True
            index += 1
            continue
        if word.startswith("-") and len(word) > 1:
            arity = OPTION_ARITY.get(word, 0)
            if word not in NOT_REQUIRED:
                options.append((index, 1 + arity))
            index += 1 + arity
            continue
        index += 1
    result = []
    for start, length in options:
        removed = " ".join(words[start:start + length])
        result.append((removed, " ".join(words[:start] + words[start + length:])))
    return result


def flow_line_sites(lines, makefile):
    """Yield (line index, {operator: [(site, mutated line)]}) for the flow lines of a file."""
    recipe = not makefile
    continued = False
    for number, text in enumerate(lines):
        if makefile:
            if not text.startswith("\t"):
                recipe = bool(re.match(r"^(\$\(BUILD\)/synth/coinc_top\.json|pack)\s*:", text))
                continued = False
                continue
            if not recipe:
                continue
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continued = False
            continue
        indent = text[:len(text) - len(text.lstrip())]
        body = stripped.lstrip("@")
        prefix = stripped[:len(stripped) - len(body)]
        ends_continued = stripped.endswith("\\")
        mutations = {}
        options = flow_options(body, continued)
        if options:
            mutations["remove_option"] = [(removed, indent + prefix + rest) for removed, rest in options]
        if not continued and not ends_continued and not re.match(r"^(echo|puts)\b", body):
            mutations["remove_step"] = [("-", "")]
        continued = ends_continued
        if mutations:
            yield number, mutations


# Eligible files

def eligible_files(kind, root=ROOT):
    if kind == "rtl":
        files = sorted(path.relative_to(root).as_posix() for path in (root / "rtl").rglob("*.sv"))
        return [name for name in files if name != "rtl/lib/secded_pkg.sv"
                and not name.startswith(("rtl/io/", "rtl/top/"))]
    if kind == "constraints":
        return ["constraints/coinc.lpf"]
    return ["flow/synth.tcl", "Makefile"]


def line_sites(kind, name, lines):
    """Yield (line index, {operator: [(site, mutated line)]}) with sites named."""
    if kind == "rtl":
        for number, mutations in rtl_line_sites(lines):
            yield number, {operator: [(str(index), line) for index, line in enumerate(sites)]
                           for operator, sites in mutations.items()}
    elif kind == "constraints":
        yield from constraint_line_sites(lines)
    else:
        yield from flow_line_sites(lines, name == "Makefile")


def mutate(kind, name, lines, number, operator, site):
    """Apply one operator at one site to lines[number]; return the new line or None."""
    for found, mutations in line_sites(kind, name, lines):
        if found == number:
            for site_name, line in mutations.get(operator, []):
                if site_name == site:
                    return line
            return None
    return None


def context(lines, number):
    before = [normalize(line) for line in lines[max(0, number - CONTEXT_LINES):number]]
    after = [normalize(line) for line in lines[number + 1:number + 1 + CONTEXT_LINES]]
    return before, after


# Table

def read_table(path):
    rows = []
    comments = []
    if not path.exists():
        return rows, comments
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip():
            continue
        if text.startswith("#"):
            comments.append(text)
            continue
        fields = text.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{path}:{number}: expected {len(COLUMNS)} fields, found {len(fields)}")
        row = dict(zip(COLUMNS, fields))
        row["before"] = json.loads(row["before"])
        row["after"] = json.loads(row["after"])
        if row["status"] not in STATUSES:
            raise SystemExit(f"{path}:{number}: unknown status {row['status']}")
        rows.append(row)
    return rows, comments


def row_text(row):
    fields = []
    for column in COLUMNS:
        value = row[column]
        if column in ("before", "after"):
            value = json.dumps(value)
        if "\t" in value or "\n" in value:
            raise SystemExit(f"{row['id']}: field {column} holds a tab or a newline")
        fields.append(value)
    return "\t".join(fields)


# Draw

def draw(args):
    rows, _ = read_table(args.table)
    taken = {(row["file"], normalize(row["line"])) for row in rows}
    kinds = [args.kind] if args.kind else KINDS

    # Collect every line that an operator applies to
    candidates = []
    for kind in kinds:
        for name in eligible_files(kind):
            if args.files and not any(fnmatch.fnmatch(name, pattern) for pattern in args.files):
                continue
            path = ROOT / name
            if not path.is_file():
                log(f"eligible file {name} is missing")
                return 1
            lines = path.read_text().splitlines()
            for number, mutations in line_sites(kind, name, lines):
                if (name, normalize(lines[number])) not in taken:
                    candidates.append((kind, name, number, lines, mutations))
    log(f"{len(candidates)} eligible lines in {', '.join(kinds)}")
    if len(candidates) < args.count:
        log(f"only {len(candidates)} lines left to draw from")
        return 1

    # Draw lines, then an operator and a site for each
    generator = random.Random(f"{args.seed}:{args.kind or 'all'}")
    chosen = generator.sample(candidates, args.count)
    next_id = max((int(row["id"][1:]) for row in rows), default=0) + 1
    new_rows = []
    for kind, name, number, lines, mutations in chosen:
        operator = generator.choice(sorted(mutations))
        site, replacement = generator.choice(mutations[operator])
        before, after = context(lines, number)
        new_rows.append({
            "id": f"F{next_id:03d}", "kind": kind, "file": name, "line": normalize(lines[number]),
            "before": before, "after": after, "operator": operator, "site": site,
            "replacement": normalize(replacement), "check": CHECKS[kind], "status": "active",
        })
        log(f"F{next_id:03d} {kind} {name}:{number + 1} {operator} {site}")
        next_id += 1

    # Append, never rewrite
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip() or "unknown"
    header = ""
    if not args.table.exists() or not args.table.read_text().strip():
        header = ("# Planted faults, drawn by scripts/plant_faults.py draw. Rows are only appended, and only\n"
                  "# the status of a row may change later (scripts/plant_faults.py mark).\n"
                  + "\t".join(COLUMNS) + "\n")
    with args.table.open("a") as handle:
        handle.write(header)
        handle.write(f"# draw --seed {args.seed} --count {args.count}"
                     f"{' --kind ' + args.kind if args.kind else ''}"
                     f"{' --files ' + ' '.join(args.files) if args.files else ''} on commit {commit}\n")
        for row in new_rows:
            handle.write(row_text(row) + "\n")
    log(f"appended {len(new_rows)} rows to {args.table}")
    return 0


# Run

def tree_files():
    listing = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                             capture_output=True, text=True, check=True).stdout
    return [name for name in listing.split("\0") if name and name != "build" and not name.startswith("build/")]


def copy_tree(files, target):
    if target.exists():
        shutil.rmtree(target)
    for name in files:
        source = ROOT / name
        if source.is_file():
            destination = target / name
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination)


def locate(row, root):
    """Return (file, line index, how) for the row's line in a tree, or an error text."""
    names = [row["file"]] + [name for name in eligible_files(row["kind"], root) if name != row["file"]]
    wanted = normalize(row["line"])
    wanted_context = "\n".join(row["before"] + row["after"])
    contents = {}
    for name in names:
        path = root / name
        if path.is_file():
            contents[name] = path.read_text().splitlines()

    def context_ratio(lines, number):
        before, after = context(lines, number)
        return difflib.SequenceMatcher(None, wanted_context, "\n".join(before + after)).ratio()

    # Exact text first, in the recorded file before any other
    for name in names:
        if name not in contents:
            continue
        lines = contents[name]
        exact = [number for number, line in enumerate(lines) if normalize(line) == wanted]
        if exact:
            best = max(exact, key=lambda number: context_ratio(lines, number))
            return name, best, "exact" if name == row["file"] else f"exact, moved to {name}"

    # Then the closest line, judged on its text and its context
    best = None
    for name, lines in contents.items():
        for number, line in enumerate(lines):
            line_ratio = difflib.SequenceMatcher(None, wanted, normalize(line)).ratio()
            if line_ratio < LINE_RATIO:
                continue
            score = (line_ratio + context_ratio(lines, number)) / 2
            if best is None or score > best[0]:
                best = (score, name, number)
    if best and best[0] >= MATCH_RATIO:
        return best[1], best[2], f"closest, ratio {best[0]:.2f}"

    # Last, a move recorded by hand for a line rewritten beyond recognition
    moved = read_moves().get(row["id"])
    if moved and (root / moved[0]).is_file():
        lines = (root / moved[0]).read_text().splitlines()
        exact = [number for number, line in enumerate(lines) if normalize(line) == moved[1]]
        if len(exact) == 1:
            return moved[0], exact[0], "recorded move"
        return None, None, f"line not found (recorded move matches {len(exact)} lines)"
    return None, None, "line not found"


def read_moves(path=None):
    """Return {id: (file, line)}, the latest recorded move of each row."""
    path = path or MOVES
    moves = {}
    if not path.exists():
        return moves
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if fields[0] == "id":
            continue
        if len(fields) != 4:
            raise SystemExit(f"{path}:{number}: expected 4 fields, found {len(fields)}")
        moves[fields[0]] = (fields[1], normalize(fields[2]))
    return moves


def plant(row, root):
    """Apply the row's fault in a copied tree; return (ok, how)."""
    name, number, how = locate(row, root)
    if name is None:
        return False, how
    path = root / name
    lines = path.read_text().splitlines()
    replacement = mutate(row["kind"], name, lines, number, row["operator"], row["site"])
    if replacement is None:
        return False, f"{how}: {row['operator']} {row['site']} no longer applies to '{normalize(lines[number])}'"
    if how == "exact" and normalize(replacement) != row["replacement"]:
        return False, f"{how}: operator gives '{normalize(replacement)}', table holds '{row['replacement']}'"
    if replacement:
        lines[number] = replacement
    else:
        del lines[number]
    path.write_text("\n".join(lines) + "\n")
    return True, f"{name}:{number + 1} ({how})"


def run_job(job, build_jobs):
    """Build and check one tree; return (outcome, wall seconds, summary line)."""
    folder, kind, check = job["folder"], job["kind"], job["check"]
    began = time.time()
    output_path = folder / "check.log"
    environment = dict(os.environ, TMPDIR="/tmp", PYTHONDONTWRITEBYTECODE="1")
    environment.pop("PYTHONPATH", None)

    # Give every tree its own build folder, because the checks honour a BUILD inherited from the calling make
    environment["BUILD"] = str(folder / "build")
    # A planted fault is caught by its first failing case, so the testbench runner stops there. The
    # clean tree runs every case.
    if job["row"] is not None:
        environment["RUN_CASE_STOP_AT_FAILURE"] = "1"
    else:
        environment.pop("RUN_CASE_STOP_AT_FAILURE", None)
    with output_path.open("w") as output:
        try:
            # Build the testbench first, so that a fault that does not build is told apart. The folder is
            # given, because a BUILD set on the calling make's command line reaches this make too.
            if kind == "rtl":
                result = subprocess.run(["make", "-s", "-C", "tb/core", "CORE=real", f"JOBS={build_jobs}",
                                         f"BUILD={folder / 'build' / 'tb'}"],
                                        cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, env=environment, timeout=TIME_LIMITS[kind])
                if result.returncode != 0:
                    return "not built", time.time() - began, "testbench build failed"
            remaining = TIME_LIMITS[kind] - (time.time() - began)
            result = subprocess.run(["bash", "-c", check], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, env=environment, timeout=max(remaining, 1))
        except subprocess.TimeoutExpired:
            return "time-out", time.time() - began, f"no result within {TIME_LIMITS[kind]} s"
    wall = time.time() - began
    text = [line.strip() for line in output_path.read_text(errors="replace").splitlines() if line.strip()]
    summary = text[-1] if text else "no output"
    if result.returncode != 0:
        for pattern in (r"\bFAULT\b", r"^FAIL\b|\bFAILED\b|^E\s", r"%Error|\berror\b"):
            reasons = [line for line in text if re.search(pattern, line)]
            if reasons:
                summary = reasons[0]
                break
    return ("failed" if result.returncode != 0 else "passed"), wall, summary[:100]


def run(args):
    rows, _ = read_table(args.table)
    problems = []

    # The table must hold enough active faults of the right kinds
    active = [row for row in rows if row["status"] == "active"]
    if len(active) < 3:
        problems.append(f"only {len(active)} active faults, at least 3 are required")
    if not any(row["kind"] in ("constraints", "flow") for row in active):
        problems.append("no active fault in the constraints or the flow")
    selected = [row for row in active if not args.ids or row["id"] in args.ids]
    unknown = set(args.ids or []) - {row["id"] for row in rows}
    if unknown:
        problems.append(f"unknown ids {', '.join(sorted(unknown))}")
    log(f"{len(rows)} rows, {len(active)} active, {len(selected)} to run")

    # Copy the tree once per fault and once per kind without a fault
    files = tree_files()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    jobs = []
    for kind in sorted({row["kind"] for row in selected}):
        folder = build / f"baseline-{kind}"
        copy_tree(files, folder)
        jobs.append({"name": f"baseline-{kind}", "folder": folder, "kind": kind, "check": CHECKS[kind],
                     "row": None})
    results = {}
    for row in selected:
        folder = build / row["id"]
        copy_tree(files, folder)
        planted, how = plant(row, folder)
        log(f"{row['id']}: {'planted at ' if planted else ''}{how}")
        if planted:
            jobs.append({"name": row["id"], "folder": folder, "kind": row["kind"], "check": row["check"],
                         "row": row, "where": how})
        else:
            results[row["id"]] = ("line not found" if how == "line not found" else "not planted", 0.0,
                                  "" if how == "line not found" else how)

    # Run every tree at once; the Verilator builds share the processors
    heavy = sum(1 for job in jobs if job["kind"] == "rtl")
    build_jobs = max(2, (os.cpu_count() or 4) // max(heavy, 1))
    log(f"running {len(jobs)} trees in parallel, {heavy} testbench builds with -j {build_jobs}")
    began = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(len(jobs), 1)) as pool:
        futures = {pool.submit(run_job, job, build_jobs): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            outcome, wall, summary = future.result()
            results[job["name"]] = (outcome, wall, summary)
            log(f"{job['name']}: check {outcome} after {wall:.0f} s ({summary})")
    log(f"all trees done in {time.time() - began:.0f} s")

    # Judge each fault against its clean tree
    print()
    print(f"{'Id':20} {'Kind':11} {'Operator':16} {'Where':44} {'Result':22} {'Wall':>6}  Check output")
    for job in [job for job in jobs if job["row"] is None]:
        outcome, wall, summary = results[job["name"]]
        verdict = "clean" if outcome == "passed" else f"CHECK UNUSABLE ({outcome})"
        if outcome != "passed":
            problems.append(f"{job['name']}: the check {outcome} without a fault: {summary}")
        print(f"{job['name']:20} {job['kind']:11} {'-':16} {'-':44} {verdict:22} {wall:6.0f}  {summary}")
    for row in selected:
        outcome, wall, summary = results[row["id"]]
        baseline = results.get(f"baseline-{row['kind']}", ("missing",))[0]
        where = next((job["where"] for job in jobs if job["row"] is row), "-")
        if outcome == "failed" and baseline == "passed":
            verdict = "caught"
        elif outcome == "failed":
            verdict = "UNJUDGED (no baseline)"
            problems.append(f"{row['id']}: check failed, but it also fails without a fault")
        elif outcome == "passed":
            verdict = "MISSED"
            problems.append(f"{row['id']}: {row['operator']} in {row['file']} was not caught by '{row['check']}'")
        else:
            verdict = outcome.upper()
            problems.append(f"{row['id']}: {outcome}{': ' + summary if summary else ''}")
        print(f"{row['id']:20} {row['kind']:11} {row['operator']:16} {where[:44]:44} {verdict:22} {wall:6.0f}  "
              f"{summary}")
    print()

    if problems:
        for problem in problems:
            log(f"FAIL {problem}")
        return 1
    log(f"PASS all {len(selected)} planted faults caught")
    return 0


def mark(args):
    rows, _ = read_table(args.table)
    if args.id not in {row["id"] for row in rows}:
        log(f"no row {args.id}")
        return 1
    lines = args.table.read_text().splitlines()
    for index, text in enumerate(lines):
        fields = text.split("\t")
        if fields[0] == args.id and len(fields) == len(COLUMNS):
            log(f"{args.id}: {fields[-1]} -> {args.status}")
            fields[-1] = args.status
            lines[index] = "\t".join(fields)
    args.table.write_text("\n".join(lines) + "\n")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Draw planted faults, run them in copies of the tree, mark them")
    parser.add_argument("--table", type=Path, default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="append randomly drawn faults to the table")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--kind", choices=KINDS)
    draw_parser.add_argument("--files", nargs="+", help="draw only from files matching these patterns")
    run_parser = commands.add_parser("run", help="plant each active fault in a copy and require its check to fail")
    run_parser.add_argument("--ids", nargs="+")
    run_parser.add_argument("--build", type=Path, default=BUILD)
    mark_parser = commands.add_parser("mark", help="change the status of one row")
    mark_parser.add_argument("id")
    mark_parser.add_argument("status", choices=STATUSES)
    args = parser.parse_args(argv)
    args.table = args.table.resolve()
    return {"draw": draw, "run": run, "mark": mark}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
