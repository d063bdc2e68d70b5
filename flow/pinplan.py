#!/usr/bin/env python3
"""Generate the pin and bank plan (LPF) for the LFE5U-85F CABGA756 from the Trellis database."""
import argparse
import json
import os
import shutil
import sys

PACKAGE = "CABGA756"
DEVICE = "LFE5U-85F"

# Fixed clock and PLL input pins of the plan
FIXED = {
    "adc_l_dco": "PCLKT6_0",
    "adc_l_fco": "LLC_GPLL0T_IN",
    "adc_r_dco": "PCLKT3_0",
    "adc_r_fco": "LRC_GPLL0T_IN",
    "clk25": "URC_GPLL1T_IN",
    "rgmii_rxc": "PCLKT1_0",
}


def find_database(explicit):
    # The database is installed beside ecppack unless TRELLIS_DB names it
    ecppack = shutil.which("ecppack")
    beside = os.path.join(os.path.dirname(ecppack), "..", "share", "trellis", "database") if ecppack else None
    candidates = [explicit, os.environ.get("TRELLIS_DB"), beside]
    for path in candidates:
        if path and os.path.exists(os.path.join(path, "ECP5", DEVICE, "iodb.json")):
            return os.path.join(path, "ECP5", DEVICE, "iodb.json")
    sys.exit("pinplan: Trellis database not found (set TRELLIS_DB)")


def load_pins(iodb_path):
    iodb = json.load(open(iodb_path))
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = []
    for name, loc in iodb["packages"][PACKAGE].items():
        info = meta.get((loc["row"], loc["col"], loc["pio"]), {})
        pins.append({"pin": name, "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
                     "bank": info.get("bank"), "function": info.get("function", "")})
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins = load_pins(find_database(args.database))
    by_function = {p["function"]: p for p in pins if p["function"]}
    used = set()
    assignment = []

    def take(port, pin, io_type, extra=""):
        if pin["pin"] in used:
            sys.exit(f"pinplan: pin {pin['pin']} assigned twice")
        used.add(pin["pin"])
        assignment.append((port, pin, io_type, extra))

    def plain(bank, order):
        return sorted((p for p in pins if p["bank"] == bank and not p["function"]
                       and p["pin"] not in used), key=order)

    def true_pairs(bank, rows):
        # C/D pairs, true pin C, on the given rows, top to bottom
        result = []
        for row in rows:
            true = [p for p in pins if p["bank"] == bank and p["row"] == row and p["pio"] == "C"]
            comp = [p for p in pins if p["bank"] == bank and p["row"] == row and p["pio"] == "D"]
            if true and comp and not true[0]["function"] and not comp[0]["function"]:
                result.append(true[0])
        return result

    # ADC pairs, banks 6 and 3: DCO, eight lanes on C/D pairs between the DCO and FCO rows,
    # and FCO on the PLL input. ADC L's FCO feeds only the processing PLL.
    lane_rows = [53, 56, 59, 62, 65, 68, 71, 74]
    lvds_in = "IO_TYPE=LVDS DIFFRESISTOR=100"
    for side, bank in (("l", 6), ("r", 3)):
        take(f"adc_{side}_dco", by_function[FIXED[f"adc_{side}_dco"]], lvds_in)
        lanes = true_pairs(bank, lane_rows)
        if len(lanes) < 8:
            sys.exit(f"pinplan: bank {bank} has only {len(lanes)} free lane pairs")
        for index, pin in enumerate(lanes):
            take(f"adc_{side}_data[{index}]", pin, lvds_in)
        take(f"adc_{side}_fco", by_function[FIXED[f"adc_{side}_fco"]], lvds_in)

    # Trigger pairs, bank 7: trigger-out on a true LVDS A/B pair
    bank7 = {(p["row"], p["pio"]): p for p in pins if p["bank"] == 7}
    take("trigger_out", bank7[(38, "A")], "IO_TYPE=LVDS")
    take("trigger_in", bank7[(38, "C")], lvds_in)
    take("sync_in", bank7[(32, "C")], lvds_in)
    for p in (bank7[(38, "B")], bank7[(38, "D")], bank7[(32, "D")]):
        used.add(p["pin"])

    # ADC set-up, banks 7 and 2 at 2.5 V
    setup = ["spi_csn", "spi_sclk", "spi_sdio", "reset", "powerdown"]
    for side, bank in (("l", 7), ("r", 2)):
        free = plain(bank, lambda p: (p["row"], p["pio"]))
        for name, pin in zip(setup, free):
            take(f"adc_{side}_{name}", pin, "IO_TYPE=LVCMOS25")

    # Oscillator and RGMII receive clock
    take("clk25", by_function[FIXED["clk25"]], "IO_TYPE=LVCMOS33")
    take("rgmii_rxc", by_function[FIXED["rgmii_rxc"]], "IO_TYPE=LVCMOS33")

    # SDRAM, bank 0 first, then bank 1 from the left
    sdram = (["sdram_clk", "sdram_cke", "sdram_csn", "sdram_rasn", "sdram_casn", "sdram_wen"]
             + [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_a[{i}]" for i in range(13)]
             + [f"sdram_dqm[{i}]" for i in range(4)] + [f"sdram_dq[{i}]" for i in range(32)])
    top = plain(0, lambda p: (p["col"], p["pio"])) + plain(1, lambda p: (p["col"], p["pio"]))
    fast_out = "IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8"
    for name, pin in zip(sdram, top):
        take(name, pin, fast_out)

    # RGMII transmit and PHY management, bank 1 from the right
    rgmii = (["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)]
             + ["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)]
             + ["phy_mdc", "phy_mdio", "phy_resetn"])
    free = plain(1, lambda p: (-p["col"], p["pio"]))
    for name, pin in zip(rgmii, free):
        io = fast_out if name.startswith("rgmii_t") else "IO_TYPE=LVCMOS33"
        take(name, pin, io)

    # Monitor and indicators, bank 4
    free = plain(4, lambda p: (p["col"], p["pio"]))
    for name, pin in zip(["monitor_scl", "monitor_sda"] + [f"leds[{i}]" for i in range(4)], free):
        take(name, pin, "IO_TYPE=LVCMOS33 PULLMODE=UP" if name.startswith("monitor") else "IO_TYPE=LVCMOS33")

    with open(args.output, "w") as lpf:
        lpf.write("# Pin and bank plan, generated by flow/pinplan.py from the Trellis database; do not edit\n")
        lpf.write("\n")
        lpf.write("# Clocks\n")
        lpf.write('FREQUENCY PORT "clk25" 25 MHZ;\n')
        lpf.write('FREQUENCY PORT "adc_l_dco" 280 MHZ;\n')
        lpf.write('FREQUENCY PORT "adc_r_dco" 280 MHZ;\n')
        lpf.write('FREQUENCY PORT "adc_l_fco" 40 MHZ;\n')
        lpf.write('FREQUENCY PORT "adc_r_fco" 40 MHZ;\n')
        lpf.write('FREQUENCY PORT "rgmii_rxc" 125 MHZ;\n')
        # The processing clock leaves its switch through a LUT and the capture clocks leave
        # CLKDIVF, where nextpnr derives no constraint, so these nets are named here
        lpf.write('FREQUENCY NET "proc_clk" 80 MHZ;\n')
        lpf.write('FREQUENCY NET "capl_clk" 140 MHZ;\n')
        lpf.write('FREQUENCY NET "capr_clk" 140 MHZ;\n')
        lpf.write('FREQUENCY NET "rx_clk" 125 MHZ;\n')
        lpf.write('FREQUENCY NET "sys_clk" 125 MHZ;\n\n')
        lpf.write("# Ports: pin, bank and I/O standard\n")
        for port, pin, io_type, _ in assignment:
            lpf.write(f'LOCATE COMP "{port}" SITE "{pin["pin"]}";  # bank {pin["bank"]}\n')
            lpf.write(f'IOBUF PORT "{port}" {io_type};\n')


if __name__ == "__main__":
    main()
