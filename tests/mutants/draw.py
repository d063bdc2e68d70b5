#!/usr/bin/env python3
"""Draw planted-bug rows for the mutation table: a line, a fault operator and the checks that must catch it."""
import argparse
import csv
import fnmatch
import os
import random
import re
import subprocess
import sys

FIELDS = ["id", "file", "line", "before", "after", "operator", "mutated", "checks", "status", "note"]

# Files that may be drawn, and the CI checks that build and exercise them. Only unit tests and
# the constraint check are named, so the whole table runs in a few minutes.
POOLS = {
    "rtl": [
        ("rtl/common/sync_bit.sv", ["unit-common", "unit-event-fifo", "unit-control"]),
        ("rtl/common/reset_sync.sv", ["unit-common", "unit-event-fifo", "unit-control"]),
        ("rtl/common/pulse_sync.sv", ["unit-common"]),
        ("rtl/common/async_fifo.sv", ["unit-common", "unit-event-fifo"]),
        ("rtl/shell/event_fifo.sv", ["unit-event-fifo"]),
        ("rtl/shell/clock_reset.sv", ["unit-control"]),
        ("rtl/shell/control.sv", ["unit-control"]),
        ("rtl/shell/control/*.sv", ["unit-control"]),
        ("rtl/shell/proc_shell.sv", ["unit-proc-shell"]),
        ("rtl/shell/proc/*.sv", ["unit-proc-shell"]),
        ("rtl/shell/sdram_ctrl.sv", ["unit-sdram", "unit-event-buffer"]),
        ("rtl/shell/memory/sdram_io.sv", ["unit-sdram", "unit-event-buffer"]),
        ("rtl/shell/memory/buffer_ram.sv", ["unit-event-buffer"]),
        ("rtl/shell/event_buffer.sv", ["unit-event-buffer"]),
        ("rtl/shell/eth_subsystem.sv", ["unit-eth"]),
        ("rtl/shell/eth/*.sv", ["unit-eth"]),
    ],
    "role_b": [
        ("rtl/role_b/*.sv", ["unit-role-b"]),
    ],
    "merge": [
        ("rtl/role_b/pulse_merge.sv", ["unit-role-b"]),
    ],
    "charge": [
        ("rtl/role_b/pulse_charge.sv", ["unit-role-b"]),
    ],
    "settings": [
        ("constraints/dgtz.lpf", ["constraints"]),
        ("flow/lint.vlt", ["lint-verilator"]),
    ],
}


def code_and_comment(line, marker):
    index = line.find(marker)
    if index < 0:
        return line, ""
    return line[:index], line[index:]


def outside_brackets(text):
    """Character positions of text that are not inside [...]."""
    depth, keep = 0, []
    for character in text:
        if character == "[":
            depth += 1
        keep.append(depth == 0)
        if character == "]":
            depth = max(depth - 1, 0)
    return keep


def in_string(code, position):
    return code[:position].count('"') % 2 == 1


def condition_span(code):
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    start = match.end()
    depth = 1
    for index in range(start, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return start, index
    return None


# Operators on SystemVerilog lines: each returns every mutated code text it can make

def invert_condition(code):
    span = condition_span(code)
    if not span:
        return []
    start, end = span
    return [code[:start] + "!(" + code[start:end] + ")" + code[end:]]


def swap_comparison(code):
    results = []
    swaps = [(r"(?<![=!<>])==(?!=)", "!="), (r"!=(?!=)", "=="), (r">=", ">"), (r"(?<![-=>])>(?![=>])", ">="),
             (r" < ", " <= ")]
    for pattern, replacement in swaps:
        for match in re.finditer(pattern, code):
            if not in_string(code, match.start()):
                results.append(code[:match.start()] + replacement + code[match.end():])
    return results


def change_constant(code):
    results = []
    keep = outside_brackets(code)
    for match in re.finditer(r"\b(\d+)'([dhb])([0-9a-fA-F_]+)\b", code):
        if not keep[match.start()] or in_string(code, match.start()):
            continue
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        radix = {"d": 10, "h": 16, "b": 2}[base]
        value = int(digits, radix)
        for new in (value + 1, value - 1):
            if 0 <= new < (1 << width):
                text = {"d": str(new), "h": format(new, "x"), "b": format(new, "b")}[base]
                results.append(code[:match.start()] + f"{width}'{base}{text}" + code[match.end():])
    for match in re.finditer(r"(?<!['\w.$])(\d+)(?!['\w.])", code):
        if not keep[match.start()] or in_string(code, match.start()) or code[:match.start()].rstrip().endswith("#"):
            continue
        value = int(match.group(1))
        for new in (value + 1, value - 1):
            if new >= 0:
                results.append(code[:match.start()] + str(new) + code[match.end():])
    return results


def swap_operands(code):
    results = []
    operand = r"[A-Za-z_]\w*(?:\[[^\]]*\])?"
    for match in re.finditer(rf"({operand})\s*-\s*({operand})", code):
        if in_string(code, match.start()):
            continue
        results.append(code[:match.start()] + f"{match.group(2)} - {match.group(1)}" + code[match.end():])
    for match in re.finditer(r"\{([^{},]+),\s*([^{},]+)\}", code):
        first, second = match.group(1).strip(), match.group(2).strip()
        if first != second:
            results.append(code[:match.start()] + "{" + f"{second}, {first}" + "}" + code[match.end():])
    return results


def stick_enable(code):
    span = condition_span(code)
    if not span:
        return []
    start, end = span
    if re.search(r"rst|reset", code[start:end]):
        return []
    return [code[:start] + "1'b1" + code[end:]]


def drop_reset_term(code):
    results = []
    term = r"[A-Za-z_]\w*(?:rst|reset)\w*(?:\[[^\]]*\])?"
    for match in re.finditer(rf"\s*\|\|?\s*{term}", code):
        results.append(code[:match.start()] + code[match.end():])
    for match in re.finditer(rf"{term}\s*\|\|?\s*", code):
        results.append(code[:match.start()] + code[match.end():])
    match = re.search(r"\s+or\s+posedge\s+\w*(rst|reset)\w*", code)
    if match:
        results.append(code[:match.start()] + code[match.end():])
    return results


SV_OPERATORS = {
    "invert_condition": invert_condition,
    "swap_comparison": swap_comparison,
    "change_constant": change_constant,
    "swap_operands": swap_operands,
    "stick_enable": stick_enable,
    "drop_reset_term": drop_reset_term,
}


# Operators on LPF lines

def change_frequency(code, lines):
    match = re.search(r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([\d.]+)( MHZ;)", code)
    if not match:
        return []
    value = float(match.group(2))
    results = []
    for new in (value * 2, value / 2):
        text = f"{new:g}"
        results.append(code[:match.start(2)] + text + code[match.end(2):])
    return results


def change_io_standard(code, lines):
    match = re.search(r"IO_TYPE=(\w+)", code)
    if not match:
        return []
    other = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}.get(match.group(1))
    if not other:
        return []
    return [code[:match.start(1)] + other + code[match.end(1):]]


def change_pin(code, lines):
    match = re.search(r"LOCATE COMP \"[^\"]+\" SITE \"(\w+)\";", code)
    if not match:
        return []
    bank = re.search(r"# bank (\d+)", code)
    results = []
    for other in lines:
        found = re.search(r"LOCATE COMP \"[^\"]+\" SITE \"(\w+)\";\s*# bank (\d+)", other)
        if found and bank and found.group(2) != bank.group(1):
            results.append(code[:match.start(1)] + found.group(1) + code[match.end(1):])
    return results


LPF_OPERATORS = {
    "change_frequency": change_frequency,
    "change_io_standard": change_io_standard,
    "change_pin": change_pin,
}


# Operators on Verilator configuration lines

def drop_waiver(code, lines):
    if not re.match(r"\s*lint_off\b", code):
        return []
    return [code.replace("lint_off", "lint_on", 1)]


VLT_OPERATORS = {
    "drop_waiver": drop_waiver,
}


def tracked_files():
    output = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout
    return output.split()


def pool_files(category, tracked):
    chosen = []
    for pattern, checks in POOLS[category]:
        for path in sorted(tracked):
            if fnmatch.fnmatch(path, pattern) and "/" not in path[len(os.path.dirname(pattern)) + 1:]:
                chosen.append((path, checks))
    return chosen


def candidate_lines(path):
    """(line number, text, operator name, mutations) for every line an operator applies to."""
    lines = open(path).read().splitlines()
    lpf = path.endswith(".lpf")
    vlt = path.endswith(".vlt")
    formal = False
    candidates = []
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if stripped.startswith("`ifdef FORMAL"):
            formal = True
        if formal:
            if stripped.startswith("`endif"):
                formal = False
            continue
        code, comment = code_and_comment(text, "#" if lpf else "//")
        if not code.strip() or code.strip().startswith(("import", "parameter", "localparam", "module", "input", "output", "(*")):
            continue
        operators = LPF_OPERATORS if lpf else VLT_OPERATORS if vlt else SV_OPERATORS
        for name, operator in operators.items():
            mutations = operator(code, lines) if lpf or vlt else operator(code)
            mutations = [mutation + comment for mutation in mutations if mutation != code]
            if mutations:
                candidates.append((number, text, name, mutations))
    return lines, candidates


def neighbour(lines, index, step):
    index += step
    while 0 <= index < len(lines):
        if lines[index].strip():
            return lines[index].strip()
        index += step
    return ""


def unique_anchor(lines, index):
    """The runner finds a line by its text, and by its neighbours when the text repeats."""
    anchor = (lines[index].strip(), neighbour(lines, index, -1), neighbour(lines, index, 1))
    same = [other for other, text in enumerate(lines) if text.strip() == anchor[0]]
    return sum((lines[other].strip(), neighbour(lines, other, -1), neighbour(lines, other, 1)) == anchor
               for other in same) == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/mutants/table.csv")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=0, help="rows to draw from the RTL")
    parser.add_argument("--role-b", type=int, default=0, help="rows to draw from image B's role and merge")
    parser.add_argument("--merge", type=int, default=0, help="rows to draw from image B's event-list merge")
    parser.add_argument("--charge", type=int, default=0, help="rows to draw from image B's gate charges")
    parser.add_argument("--settings", type=int, default=0, help="rows to draw from constraints and flow settings")
    parser.add_argument("--checks", default="tests/checks.list")
    args = parser.parse_args()

    known_checks = set()
    for line in open(args.checks):
        line = line.split("#", 1)[0].strip()
        if line and line != "---":
            known_checks.add(line.split()[0])
    for category in POOLS:
        for pattern, checks in POOLS[category]:
            missing = set(checks) - known_checks
            if missing:
                sys.exit(f"draw: checks {sorted(missing)} for {pattern} are not in {args.checks}")

    rows = []
    if os.path.exists(args.table):
        rows = list(csv.DictReader(open(args.table, newline="")))
    taken = {(row["file"], row["line"].strip()) for row in rows}
    tracked = tracked_files()

    # Each new row has its own generator, so a later draw never changes an earlier one
    for category, count in (("rtl", args.rtl), ("role_b", args.role_b), ("merge", args.merge),
                            ("charge", args.charge), ("settings", args.settings)):
        files = pool_files(category, tracked)
        pool = []
        for path, checks in files:
            lines, candidates = candidate_lines(path)
            for number, text, name, mutations in candidates:
                if unique_anchor(lines, number - 1):
                    pool.append((path, checks, lines, number, name, mutations))
        for _ in range(count):
            row_id = len(rows) + 1
            generator = random.Random(f"{args.seed}:{row_id}")
            choices = [entry for entry in pool if (entry[0], entry[2][entry[3] - 1].strip()) not in taken]
            if not choices:
                sys.exit(f"draw: no {category} line left to draw")

            # Operator first, so the rare ones are drawn as often as constant changes
            name = generator.choice(sorted({entry[4] for entry in choices}))
            path, checks, lines, number, _, mutations = generator.choice(
                [entry for entry in choices if entry[4] == name])
            mutated = generator.choice(mutations)
            text = lines[number - 1]
            rows.append({"id": str(row_id), "file": path, "line": text.strip(),
                         "before": neighbour(lines, number - 1, -1), "after": neighbour(lines, number - 1, 1),
                         "operator": name, "mutated": mutated.strip(), "checks": " ".join(checks),
                         "status": "active", "note": f"drawn at line {number} with seed {args.seed}"})
            taken.add((path, text.strip()))
            print(f"row {row_id}: {path}:{number} {name}: {mutated.strip()}")

    os.makedirs(os.path.dirname(args.table) or ".", exist_ok=True)
    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
