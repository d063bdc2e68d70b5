#!/usr/bin/env python3
"""Netlist checks of the carry inverter fold, the dropped carry outs and the shifted carry heads, on the carry_chains case."""
import argparse
import copy
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import carry_outs  # noqa: E402
import join  # noqa: E402

ROLE = "u_role."
OPERANDS = {"A0": 1, "B0": 2, "A1": 1, "B1": 2}


def load(path):
    design = json.load(open(path))
    return design, design["modules"]["carry_top"]


def save(design, path):
    with open(path, "w") as handle:
        json.dump(design, handle)


def readers(top):
    """Input ports reading each net, and the nets that leave through a module port."""
    loads = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((name, port))
    port_bits = {bit for port in top["ports"].values() for bit in port["bits"] if isinstance(bit, int)}
    return loads, port_bits


def is_role(name):
    return name.startswith(ROLE)


# Expected fold, from the rule rather than from the fold's own code

def lut_function(cell):
    """Varying pin and the LUT's output for it at 0 and 1, or None without exactly one varying pin."""
    pins = {pin: cell["connections"][pin][0] for pin in "ABCD"}
    varying = [pin for pin, bit in pins.items() if isinstance(bit, int)]
    if len(varying) != 1:
        return None
    init = int(cell["parameters"]["INIT"], 2)
    outputs = []
    for value in (0, 1):
        index = sum((value if pin == varying[0] else int(pins[pin] == "1")) << position
                    for position, pin in enumerate("ABCD"))
        outputs.append((init >> index) & 1)
    return varying[0], tuple(outputs)


def flip_operand(table, port):
    """INIT string of a carry half that reads the given operand inverted."""
    value = int(table, 2)
    mask = OPERANDS[port]
    return format(sum(((value >> (index ^ mask)) & 1) << index for index in range(16)), "016b")


def expected_fold(top):
    """Copy of the module folded by the rule, and the LUTs it removes, split by kind."""
    cells = top["cells"]
    loads, port_bits = readers(top)
    folded = copy.deepcopy(top)
    removed = {"inverter": [], "buffer": []}
    for name, cell in cells.items():
        if cell["type"] != "LUT4" or not is_role(name):
            continue
        function = lut_function(cell)
        output = cell["connections"]["Z"][0]
        users = loads.get(output, [])
        if function is None or output in port_bits or not users:
            continue
        if not all(cells[user]["type"] == "CCU2C" and is_role(user) and port in OPERANDS for user, port in users):
            continue
        pin, outputs = function
        if outputs[0] == outputs[1]:
            continue
        kind = "inverter" if outputs == (1, 0) else "buffer"
        for user, port in users:
            carry = folded["cells"][user]
            carry["connections"][port] = [cell["connections"][pin][0]]
            if kind == "inverter":
                key = "INIT" + port[1]
                carry["parameters"][key] = flip_operand(carry["parameters"][key], port)
        del folded["cells"][name]
        removed[kind].append(name)
    return folded, removed


def differences(expected, actual):
    """Names of the cells that differ between two modules, and whether anything else does."""
    names = sorted(set(expected["cells"]) | set(actual["cells"]))
    cells = [name for name in names if expected["cells"].get(name) != actual["cells"].get(name)]
    rest = {key for key in set(expected) | set(actual) if key != "cells" and expected.get(key) != actual.get(key)}
    return cells, sorted(rest)


# Probe cells on a copy of the netlist, one for each case the fold must leave alone and a buffer

def add_probes(top):
    cells = top["cells"]
    next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))

    def new_net():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def lut(name, init, source, output):
        cells[name] = {
            "hide_name": 0, "type": "LUT4", "parameters": {"INIT": init}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": [source], "Z": [output]},
        }

    def flop_operands(prefix):
        """Carry operands read straight from a flip-flop, in netlist order."""
        drivers = {cell["connections"]["Q"][0]: name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"}
        for name, cell in cells.items():
            if cell["type"] == "CCU2C" and name.startswith(prefix):
                for port in OPERANDS:
                    bit = cell["connections"][port][0]
                    if isinstance(bit, int) and bit in drivers:
                        yield name, port, bit

    operands = iter(list(flop_operands(ROLE)))

    # Buffer in front of an operand, to go without a table change
    carry, port, source = next(operands)
    output = new_net()
    lut(ROLE + "probe_buffer", "1111111100000000", source, output)
    cells[carry]["connections"][port] = [output]
    buffer = (carry, port, source)

    # Constant LUT on an operand
    carry, port, _ = next(operands)
    output = new_net()
    lut(ROLE + "probe_constant", "1111111111111111", "1", output)
    cells[carry]["connections"][port] = [output]

    # Inverter whose output also leaves through a module port
    carry, port, source = next(operands)
    output = new_net()
    lut(ROLE + "probe_port", "0000000011111111", source, output)
    cells[carry]["connections"][port] = [output]
    top["ports"]["probe_port"] = {"direction": "output", "bits": [output]}

    # Inverter that also feeds a LUT
    carry, port, source = next(operands)
    output = new_net()
    lut(ROLE + "probe_lut_load", "0000000011111111", source, output)
    cells[carry]["connections"][port] = [output]
    lut(ROLE + "probe_reader", "0000000011111111", output, new_net())

    # Inverter on a carry input that is not an operand
    _, _, source = next(operands)
    carry = next(name for name, cell in cells.items() if cell["type"] == "CCU2C" and is_role(name)
                 and cell["connections"]["C0"][0] in ("0", "1"))
    output = new_net()
    lut(ROLE + "probe_c_input", "0000000011111111", source, output)
    cells[carry]["connections"]["C0"] = [output]

    # Role inverter in front of a shell carry cell
    carry, port, source = next(iter(list(flop_operands("u_shell."))))
    output = new_net()
    lut(ROLE + "probe_shell_carry", "0000000011111111", source, output)
    cells[carry]["connections"][port] = [output]

    # Shell inverter in front of a role carry cell
    carry, port, source = next(operands)
    output = new_net()
    lut("u_shell.probe_role_carry", "0000000011111111", source, output)
    cells[carry]["connections"][port] = [output]

    kept = ["probe_constant", "probe_port", "probe_lut_load", "probe_reader", "probe_c_input", "probe_shell_carry"]
    return buffer, [ROLE + name for name in kept] + ["u_shell.probe_role_carry"]


def fold_check(args):
    design, top = load(args.source)
    failures = []

    # Fold of the synthesized netlist against the rule
    expected, removed = expected_fold(top)
    folded_design = copy.deepcopy(design)
    folded = folded_design["modules"]["carry_top"]
    count = join.fold_carry_inverters(folded)
    cells, rest = differences(expected, folded)
    if cells or rest:
        failures.append(f"fold differs from the rule in {len(cells)} cells ({', '.join(cells[:3])}) "
                        f"and in {rest or 'nothing else'}")
    total = len(removed["inverter"]) + len(removed["buffer"])
    if count != total:
        failures.append(f"fold returned {count}, the rule removes {total}")
    if not removed["inverter"]:
        failures.append("the case has no role inverter to fold")
    changed_shell = [name for name in set(top["cells"]) | set(folded["cells"])
                     if not is_role(name) and top["cells"].get(name) != folded["cells"].get(name)]
    if changed_shell:
        failures.append(f"{len(changed_shell)} shell cells changed, first {sorted(changed_shell)[0]}")
    tables = sum(1 for name, cell in folded["cells"].items() if cell["type"] == "CCU2C"
                 and cell["parameters"] != top["cells"][name]["parameters"])
    print(f"fold: {count} role LUTs removed ({len(removed['inverter'])} inverters, {len(removed['buffer'])} buffers), "
          f"{tables} carry cells with new tables, shell cells unchanged")
    save(folded_design, args.folded)

    # Fold that takes the inverters out but keeps the old tables
    planted_design = copy.deepcopy(folded_design)
    planted = planted_design["modules"]["carry_top"]
    for name, cell in planted["cells"].items():
        if cell["type"] == "CCU2C":
            cell["parameters"] = copy.deepcopy(top["cells"][name]["parameters"])
    save(planted_design, args.planted)
    cells, _ = differences(expected, planted)
    if cells:
        print(f"planted: {tables} carry cells keep their old tables, refused by the rule in {len(cells)} cells")
    else:
        failures.append("the planted fold passed the comparison with the rule")

    # Probes: a buffer that must go, and LUTs that must stay
    probe_design = copy.deepcopy(design)
    probe_top = probe_design["modules"]["carry_top"]
    buffer, kept = add_probes(probe_top)
    expected_probe, removed_probe = expected_fold(probe_top)
    before = copy.deepcopy(probe_top)
    probe_count = join.fold_carry_inverters(probe_top)
    cells, rest = differences(expected_probe, probe_top)
    if cells or rest:
        failures.append(f"probe fold differs from the rule in {', '.join(cells[:3]) or rest}")
    if probe_count != total + 1:
        failures.append(f"probe fold removed {probe_count} LUTs, expected {total + 1} with the buffer")
    carry, port, source = buffer
    if ROLE + "probe_buffer" in probe_top["cells"]:
        failures.append("the buffer probe was not folded")
    elif probe_top["cells"][carry]["connections"][port] != [source]:
        failures.append(f"the buffer's carry cell {carry} {port} does not read the buffer's input")
    elif probe_top["cells"][carry]["parameters"] != before["cells"][carry]["parameters"]:
        failures.append(f"folding the buffer changed the tables of {carry}")
    left = [name for name in kept if name not in probe_top["cells"]]
    if left:
        failures.append(f"folded LUTs that must stay: {' '.join(left)}")
    print(f"probes: buffer folded without a table change, {len(kept) - len(left)} of {len(kept)} "
          "other LUTs kept (constant, port load, LUT load, C input, shell carry cell, shell LUT)")

    for failure in failures:
        print("FAIL carry-fold: " + failure)
    return 1 if failures else 0


def unread_carry_outs(top):
    loads, port_bits = readers(top)
    unread = {}
    for name, cell in top["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        carry = cell["connections"]["COUT"]
        if len(carry) == 1 and isinstance(carry[0], int) and carry[0] not in loads and carry[0] not in port_bits:
            unread[name] = carry[0]
    return unread


def outs_errors(top, dropped, reported):
    """What is wrong with a copy that should lack exactly the unread role carry outs."""
    unread = {name for name in unread_carry_outs(top) if is_role(name)}
    errors = []
    if reported != len(unread):
        errors.append(f"reported {reported}, the netlist has {len(unread)} unread role carry outs")
    restored = copy.deepcopy(dropped)
    for name, cell in restored["cells"].items():
        if name in unread:
            if cell["connections"]["COUT"] != ["x"]:
                errors.append(f"unread carry out of {name} still connected")
            cell["connections"]["COUT"] = top["cells"][name]["connections"]["COUT"]
    cells, rest = differences(top, restored)
    if cells:
        shell = [name for name in cells if not is_role(name)]
        errors.append(f"{len(cells)} other cells changed ({len(shell)} shell), first {cells[0]}")
    if rest:
        errors.append(f"module changed beyond its cells: {' '.join(rest)}")
    return errors


def outs_check(args):
    design, top = load(args.source)
    dropped_design, dropped = load(args.dropped)
    failures = []

    unread = unread_carry_outs(top)
    role_unread = sorted(name for name in unread if is_role(name))
    loads, _ = readers(top)
    role_read = sorted(name for name, cell in top["cells"].items() if cell["type"] == "CCU2C" and is_role(name)
                       and name not in unread and isinstance(cell["connections"]["COUT"][0], int))
    role_results = [name for name in role_read
                    if any(port != "CIN" for _, port in loads.get(top["cells"][name]["connections"]["COUT"][0], []))]
    shell_unread = sorted(name for name in unread if not is_role(name))
    print(f"netlist: {len(role_unread)} role carry outs unread, {len(role_read)} read "
          f"({len(role_results)} as a result), "
          f"{len(shell_unread)} shell carry outs unread")
    if not role_unread or not role_results or not shell_unread:
        failures.append("the case needs unread and read role carry outs and unread shell ones")

    match = re.fullmatch(r"(\d+) unread role carry outs left unconnected", args.printed.strip())
    if not match:
        failures.append(f"cannot read the count in {args.printed.strip()!r}")
        reported = -1
    else:
        reported = int(match.group(1))
    second = args.dropped + ".drop"
    returned = carry_outs.drop(args.source, second)
    if returned != reported or json.load(open(second)) != dropped_design:
        failures.append(f"drop() returned {returned} or wrote another netlist than the script ({reported})")
    errors = outs_errors(top, dropped, reported)
    failures += errors
    if not errors:
        print(f"dropped: {reported} role carry outs, read carry outs and shell cells unchanged")

    # Planted copies that the same comparison must refuse
    planted = []
    read_dropped = copy.deepcopy(dropped)
    read_dropped["cells"][role_results[0]]["connections"]["COUT"] = ["x"]
    planted.append(("a role carry out read as a result dropped", read_dropped, reported))
    shell_dropped = copy.deepcopy(dropped)
    shell_dropped["cells"][shell_unread[0]]["connections"]["COUT"] = ["x"]
    planted.append(("an unread shell carry out dropped", shell_dropped, reported))
    one_kept = copy.deepcopy(dropped)
    one_kept["cells"][role_unread[0]]["connections"]["COUT"] = top["cells"][role_unread[0]]["connections"]["COUT"]
    planted.append(("an unread role carry out kept", one_kept, reported))
    for label, copy_top, count in planted:
        errors = outs_errors(top, copy_top, count)
        if errors:
            print(f"planted, {label}: refused ({errors[0]})")
        else:
            failures.append(f"planted copy with {label} passed")

    for failure in failures:
        print("FAIL carry-outs: " + failure)
    return 1 if failures else 0


def heads_check(args):
    """Started chains: counts, untouched cells, freed carry ins and planted wrong starts."""
    failures = []
    design, top = load(args.source)
    original = copy.deepcopy(top)
    shifted, started = join.start_carry_chains(top)
    save(design, args.shifted)
    changed = sorted(name for name, cell in top["cells"].items()
                     if name in original["cells"] and cell != original["cells"][name])
    added = sorted(name for name in top["cells"] if name not in original["cells"])
    print(f"started: {shifted} role chains shifted behind a tied half, {started} with a bit 0 carry, "
          f"{len(changed)} carry cells changed, {len(added)} sum LUTs added")
    if shifted == 0 or started == 0:
        failures.append("the case needs chains of both kinds")
    if any(not is_role(name) or top["cells"][name]["type"] != "CCU2C" for name in changed):
        failures.append("a cell other than a role carry cell changed")
    if len(added) != started or any(not is_role(name) or top["cells"][name]["type"] != "LUT4" for name in added):
        failures.append(f"{len(added)} cells added for {started} chains started in place")

    # Every shifted chain starts with a tied half
    tied = [name for name in changed if all(top["cells"][name]["connections"][pin + "0"] == ["1"] for pin in "ABCD")]
    if len(tied) != shifted:
        failures.append(f"{len(tied)} chains start with a tied half, {shifted} were shifted")

    # Planted: every tied half gives the other constant, and every added sum is inverted
    planted = copy.deepcopy(design)
    planted_cells = planted["modules"]["carry_top"]["cells"]
    for name in tied:
        planted_cells[name]["parameters"]["INIT0"] = format(int(planted_cells[name]["parameters"]["INIT0"], 2) ^ 8, "016b")
    save(planted, args.planted)
    planted_sum = copy.deepcopy(design)
    for name in added:
        cell = planted_sum["modules"]["carry_top"]["cells"][name]
        cell["parameters"]["INIT"] = format(int(cell["parameters"]["INIT"], 2) ^ 0xFFFF, "016b")
    save(planted_sum, args.planted_sum)

    # Freed carry ins only, since yosys refuses the unconnected carry outs of nextpnr's copy
    save(design, args.freed)
    freed = carry_outs.free_carry_ins(args.freed)
    print(f"freed: {freed} carry ins left unconnected")
    if freed != shifted + started:
        failures.append(f"{freed} carry ins freed for {shifted + started} started chains")
    unstarted = args.freed + ".unstarted"
    carry_outs.drop(args.source, unstarted)
    if carry_outs.free_carry_ins(unstarted):
        failures.append("carry ins freed on chains that were not started")

    for failure in failures:
        print("FAIL carry-heads: " + failure)
    return 1 if failures else 0

def comb_sites(args):
    """TRELLIS_COMB count of a nextpnr log's utilisation section."""
    try:
        lines = open(args.log, errors="replace").read().splitlines()
        start = lines.index("Info: Device utilisation:") + 1
    except (OSError, ValueError):
        sys.exit(f"no device utilisation section in {args.log}")
    for line in lines[start:]:
        if not line.strip():
            break
        match = re.fullmatch(r"Info:\s+TRELLIS_COMB:\s+(\d+)/\s*\d+\s+\d+%", line)
        if match:
            print(match.group(1))
            return 0
    sys.exit(f"no TRELLIS_COMB row in {args.log}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fold = commands.add_parser("fold")
    fold.add_argument("source")
    fold.add_argument("folded")
    fold.add_argument("planted")
    fold.set_defaults(run=fold_check)
    outs = commands.add_parser("outs")
    outs.add_argument("source")
    outs.add_argument("dropped")
    outs.add_argument("printed", help="the line carry_outs.py printed")
    outs.set_defaults(run=outs_check)
    heads = commands.add_parser("heads")
    heads.add_argument("source")
    heads.add_argument("shifted")
    heads.add_argument("planted")
    heads.add_argument("planted_sum")
    heads.add_argument("freed")
    heads.set_defaults(run=heads_check)
    comb = commands.add_parser("comb")
    comb.add_argument("log")
    comb.set_defaults(run=comb_sites)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
