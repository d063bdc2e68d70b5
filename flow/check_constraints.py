#!/usr/bin/env python3
"""Check the LPF against the top-level ports and the pin and bank plan."""
import argparse
import json
import os
import re
import shutil
import sys

BANK_STANDARDS = {0: {"LVCMOS33"}, 1: {"LVCMOS33"}, 4: {"LVCMOS33"},
                  2: {"LVCMOS25", "LVDS"}, 3: {"LVDS"}, 6: {"LVDS"}, 7: {"LVCMOS25", "LVDS"}}
# The board carries 16 lanes, two bit clocks and two frame clocks, and fans nothing out
ADC_PAIRS = 20
PORT_BANKS = [(r"adc_l_(dco|fco|data)", {6}), (r"adc_r_(dco|fco|data)", {3}),
              (r"adc_l_", {7}), (r"adc_r_", {2}), (r"(trigger_in|sync_in|trigger_out)$", {7}),
              (r"(sdram_|rgmii_|phy_|clk25)", {0, 1}), (r"(monitor_|leds)", {4})]
CLOCKS = {"clk25": 25.0, "adc_l_dco": 280.0, "adc_r_dco": 280.0, "adc_l_fco": 40.0,
          "adc_r_fco": 40.0, "rgmii_rxc": 125.0, "proc_clk": 80.0, "capl_clk": 140.0,
          "capr_clk": 140.0, "rx_clk": 125.0, "sys_clk": 125.0}


def top_ports(path):
    ports = []
    text = open(path).read()
    header = text[text.index("(", text.index(")")):text.index(");")]
    for match in re.finditer(r"(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [f"{name}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/shell/dgtz_top.sv")
    parser.add_argument("--lpf", default="constraints/dgtz.lpf")
    ecppack = shutil.which("ecppack")
    database = os.environ.get("TRELLIS_DB") or (
        os.path.join(os.path.dirname(ecppack), "..", "share", "trellis", "database") if ecppack else "")
    parser.add_argument("--iodb", default=os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json"))
    args = parser.parse_args()

    errors = []
    locate, iobuf, frequency = {}, {}, {}
    for number, line in enumerate(open(args.lpf), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if match := re.match(r'LOCATE COMP "([^"]+)" SITE "(\w+)";$', line):
            locate[match.group(1)] = match.group(2)
        elif match := re.match(r'IOBUF PORT "([^"]+)" (.*);$', line):
            iobuf[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
        elif match := re.match(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHZ;$', line):
            frequency[match.group(2)] = float(match.group(3))
        else:
            errors.append(f"{args.lpf}:{number}: line not understood: {line}")

    iodb = json.load(open(args.iodb))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    package = iodb["packages"]["CABGA756"]

    ports = top_ports(args.top)
    if len(ports) < 100:
        errors.append(f"only {len(ports)} top-level port bits found in {args.top}")
    for port in ports:
        if port not in locate:
            errors.append(f"{port}: no pin")
            continue
        if port not in iobuf or "IO_TYPE" not in iobuf[port]:
            errors.append(f"{port}: no I/O standard")
            continue
        pin = package.get(locate[port])
        if pin is None:
            errors.append(f"{port}: pin {locate[port]} is not in the package")
            continue
        bank = meta[(pin["row"], pin["col"], pin["pio"])]["bank"]
        standard = iobuf[port]["IO_TYPE"]
        if standard not in BANK_STANDARDS.get(bank, set()):
            errors.append(f"{port}: {standard} in bank {bank}")
        for pattern, banks in PORT_BANKS:
            if re.match(pattern, port):
                if bank not in banks:
                    errors.append(f"{port}: bank {bank}, plan has {sorted(banks)}")
                break
        if standard == "LVDS" and pin["pio"] not in ("A", "C"):
            errors.append(f"{port}: LVDS on complement pin {pin['pio']}")
    pairs = [port for port in ports if port.startswith("adc_") and iobuf.get(port, {}).get("IO_TYPE") == "LVDS"]
    if len(pairs) != ADC_PAIRS:
        errors.append(f"{len(pairs)} ADC input pairs, the board has {ADC_PAIRS}")
    extra = set(locate) - set(ports)
    if extra:
        errors.append(f"pins for unknown ports: {sorted(extra)[:5]}")
    used = list(locate.values())
    if len(used) != len(set(used)):
        errors.append("a pin is used twice")
    for clock, mhz in CLOCKS.items():
        if frequency.get(clock) != mhz:
            errors.append(f"{clock}: frequency {frequency.get(clock)} MHz, plan has {mhz}")

    for error in errors:
        print("constraint error: " + error)
    print(f"constraints: {len(ports)} port bits, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
