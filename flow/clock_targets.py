"""Required clock targets"""

import re
from pathlib import Path

TABLE = Path(__file__).resolve().parent.parent / "constraints" / "clock_targets.tsv"
REFERENCES = TABLE.with_name("reference_clocks.tsv")
HEADER = ["clock", "mhz", "lpf"]
REFERENCE_HEADER = ["port", "mhz"]
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
IGNORED = re.compile(r"^.*ignoring clock constraint.*$", re.M)
TOLERANCE_MHZ = 0.005


class TableError(ValueError):
    pass


def short_name(name):
    """Clock name without the global buffer prefix and the input buffer suffix that nextpnr adds."""
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def table_rows(path, what, header):
    """Numbered rows of a tab-separated table under its header, each field stripped and non-empty."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise TableError(f"{what} {path} cannot be read: {error}")
    if not lines or lines[0].split("\t") != header:
        raise TableError(f"{path}: the first line must be the header {' '.join(header)}")
    count = {2: "two", 3: "three"}.get(len(header), str(len(header)))
    for number, line in enumerate(lines[1:], 2):
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != len(header) or not all(fields):
            raise TableError(f"{path}:{number}: expected {count} tab-separated fields, got '{line}'")
        yield number, fields


def frequency_mhz(path, number, text):
    try:
        frequency = float(text)
    except ValueError:
        frequency = 0.0
    if frequency <= 0:
        raise TableError(f"{path}:{number}: '{text}' is not a frequency in MHz")
    return frequency


def read_table(path=TABLE):
    """Rows of the table as {clock: {"mhz": float, "lpf": (kind, name) or None}}."""
    path = Path(path)
    table, objects = {}, {}
    for number, (clock, mhz, lpf) in table_rows(path, "clock table", HEADER):
        frequency = frequency_mhz(path, number, mhz)
        if lpf == "derived":
            source = None
        else:
            match = re.fullmatch(r"(PORT|NET) (\S+)", lpf)
            if not match:
                raise TableError(f"{path}:{number}: '{lpf}' is neither 'PORT name', 'NET name' nor 'derived'")
            source = (match.group(1), match.group(2))
            if source in objects:
                raise TableError(f"{path}:{number}: {lpf} also sets {objects[source]}")
            objects[source] = clock
        if clock in table:
            raise TableError(f"{path}:{number}: clock {clock} is listed twice")
        table[clock] = {"mhz": frequency, "lpf": source}
    if not table:
        raise TableError(f"{path}: the table lists no clock")
    return table


def read_references(path=REFERENCES):
    """Board reference frequencies as {port: MHz}."""
    path = Path(path)
    references = {}
    for number, (port, mhz) in table_rows(path, "reference table", REFERENCE_HEADER):
        frequency = frequency_mhz(path, number, mhz)
        if port in references:
            raise TableError(f"{path}:{number}: port {port} is listed twice")
        references[port] = frequency
    if not references:
        raise TableError(f"{path}: the table lists no reference")
    return references


def routed_clocks(text):
    """Clock figures of the last timing analysis after routing, or None without one."""
    routed = max(text.rfind("Routing complete"), text.rfind("Router1 time"), text.rfind("Router2 time"))
    if routed < 0:
        return None
    return {match.group(1): {"achieved": float(match.group(2)), "verdict": match.group(3),
                             "target": float(match.group(4))}
            for match in FMAX.finditer(text[routed:])}


def check_clocks(text, table):
    """Failures of a routed log against the table: clocks missed, missing, extra or with another target."""
    failures = [f"nextpnr ignored a constraint: {line.strip()}" for line in IGNORED.findall(text)]
    clocks = routed_clocks(text)
    if clocks is None:
        return failures + ["the log has no timing analysis after routing"]
    if not clocks:
        failures.append("the timing analysis after routing gives no clock")
    for clock, figures in sorted(clocks.items()):
        if clock not in table:
            failures.append(f"clock {clock} is not in the clock table")
            continue
        required = table[clock]["mhz"]
        if abs(figures["target"] - required) > TOLERANCE_MHZ:
            failures.append(f"clock {clock} is timed at {figures['target']:.2f} MHz, "
                            f"the table requires {required:.2f} MHz")
        elif figures["verdict"] != "PASS" or figures["achieved"] < required:
            failures.append(f"clock {clock} reaches {figures['achieved']:.2f} MHz of {required:.2f} MHz")
    for clock in sorted(set(table) - set(clocks)):
        failures.append(f"clock {clock} of the table is not in the timing analysis after routing")
    return failures
