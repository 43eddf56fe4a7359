#!/usr/bin/env python3
"""Provisional amo_bank abstract"""

import argparse
import re
import sys
from pathlib import Path

# Bank pins on the spine edge, north to south, used when the bank has no pin-order file yet
DEFAULT_NORTH = ["req_valid", "req_data", "req_credit", "rsp_valid", "rsp_data",
                 "rsp_credit", "wake_valid", "wake_data", "wake_credit", "idle"]
DEFAULT_MIDDLE = ["clk"]
DEFAULT_SOUTH = ["rst_n", "bist_start", "bist_done", "bist_fail", "scan_en",
                 "scan_in", "scan_out"]

M4_PITCH = 0.048
M4_OFFSET = 0.012
PIN_TRACKS = 2
PIN_LENGTH = 0.4
PIN_WIDTH = 0.024
EDGE_KEEPOUT = 1.0


def read_constants(package):
    constants = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*(.+?);")
    for line in package.read_text().splitlines():
        match = pattern.search(line)
        if match:
            name, expression = match.groups()
            constants[name] = eval(expression, {}, dict(constants))
    return constants


def read_ports(module, constants):
    ports = []
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(.+?):(.+?)\])?\s*(\w+)")
    for line in module.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        direction, msb, lsb, name = match.groups()
        if msb is None:
            width = None
        else:
            width = eval(msb, {}, dict(constants)) - eval(lsb, {}, dict(constants)) + 1
        ports.append((name, direction, width))
    return ports


def read_order(pins_file, ports):
    # Take each port line in file order, with a bus's bits in the order written
    widths = {name: width for name, _, width in ports}
    order = []
    pattern = re.compile(r"^\s*(\w+)(?:\[(\d+):(\d+)\])?\s*$")
    for line in pins_file.read_text().splitlines():
        match = pattern.match(line)
        if not match or match.group(1) not in widths:
            continue
        name, first, last = match.groups()
        order.append((name, int(first) if first else None, int(last) if last else None))
    return order


def default_order(ports):
    widths = {name: width for name, _, width in ports}
    order = []
    for name in DEFAULT_NORTH + DEFAULT_MIDDLE + DEFAULT_SOUTH:
        if widths[name] is None:
            order.append((name, None, None))
        else:
            order.append((name, widths[name] - 1, 0))
    return order


def snap(value, grid=0.001):
    return round(round(value / grid) * grid, 4)


def track_y(index):
    return snap(M4_OFFSET + index * M4_PITCH)


def place_pins(order, height):
    # Return {bit name: y} with the north group from the top, clk in the middle, the rest from the bottom
    def bits(name, first, last):
        if first is None:
            return [name]
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    names = [name for name, _, _ in order]
    middle = names.index("clk")
    north = [bit for entry in order[:middle] for bit in bits(*entry)]
    south = [bit for entry in order[middle + 1:] for bit in bits(*entry)]

    top_track = int((height - EDGE_KEEPOUT - M4_OFFSET) / M4_PITCH)
    bottom_track = int((EDGE_KEEPOUT - M4_OFFSET) / M4_PITCH) + 1
    middle_track = int((height / 2 - M4_OFFSET) / M4_PITCH)

    positions = {}
    for index, bit in enumerate(north):
        positions[bit] = track_y(top_track - index * PIN_TRACKS)
    for index, bit in enumerate(reversed(south)):
        positions[bit] = track_y(bottom_track + index * PIN_TRACKS)
    positions["clk"] = track_y(middle_track)

    if min(positions[bit] for bit in north) <= positions["clk"] or max(positions[bit] for bit in south) >= positions["clk"]:
        sys.exit("bank_abstract: the pin groups overlap the clock pin, the bank is too short")
    return positions


def write_lef(path, width, height, ports, positions, strap_pitch, strap_width):
    directions = {name: direction for name, direction, _ in ports}
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO amo_bank", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN amo_bank 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y ;"]

    for bit, y in positions.items():
        direction = directions[bit.split("[")[0]].upper()
        lines += [f"  PIN {bit}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;",
                  "    PORT", "      LAYER M4 ;",
                  f"        RECT {width - PIN_LENGTH:.3f} {y - PIN_WIDTH / 2:.3f} "
                  f"{width:.3f} {y + PIN_WIDTH / 2:.3f} ;",
                  "    END", f"  END {bit}"]

    # Alternate VDD and VSS straps across the bank on M5
    for net, use, start in (("VDD", "POWER", strap_pitch / 4), ("VSS", "GROUND", 3 * strap_pitch / 4)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M5 ;"]
        x = start
        while x + strap_width / 2 < width - 2 * EDGE_KEEPOUT:
            lines.append(f"        RECT {x - strap_width / 2:.3f} 0.000 {x + strap_width / 2:.3f} {height:.3f} ;")
            x += strap_pitch
        lines += ["    END", f"  END {net}"]

    # Leave a strip along the spine edge open on M4 for pin access
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT 0.000 0.000 {width - 2 * PIN_LENGTH:.3f} {height:.3f} ;"]
    lines += ["  END", "END amo_bank", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, width, height, ports, setup, clock_to_output):
    lines = ["library (amo_bank) {",
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;',
             '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;',
             "  capacitive_load_unit (1, ff) ;",
             "  nom_process : 1 ;",
             "  nom_temperature : 100 ;",
             "  nom_voltage : 0.63 ;",
             "  input_threshold_pct_rise : 50 ;",
             "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;",
             "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 10 ;",
             "  slew_lower_threshold_pct_fall : 10 ;",
             "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_upper_threshold_pct_fall : 90 ;",
             "  default_max_transition : 320 ;"]

    for name, _, bus_width in ports:
        if bus_width is not None:
            lines += [f"  type ({name}_type) {{", "    base_type : array ;", "    data_type : bit ;",
                      f"    bit_width : {bus_width} ;", f"    bit_from : {bus_width - 1} ;",
                      "    bit_to : 0 ;", "    downto : true ;", "  }"]

    lines += ["  cell (amo_bank) {", f"    area : {width * height:.3f} ;", "    interface_timing : true ;"]

    for name, direction, bus_width in ports:
        if bus_width is None:
            lines.append(f"    pin ({name}) {{")
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : {name}_type ;"]
        lines.append(f"      direction : {direction} ;")
        if name == "clk":
            lines += ["      clock : true ;", "      capacitance : 2.0 ;"]
        elif direction == "input":
            lines.append("      capacitance : 1.0 ;")
            for kind, value in (("setup_rising", setup), ("hold_rising", 0)):
                lines += ["      timing () {", '        related_pin : "clk" ;',
                          f"        timing_type : {kind} ;",
                          f'        rise_constraint (scalar) {{ values ("{value}") ; }}',
                          f'        fall_constraint (scalar) {{ values ("{value}") ; }}',
                          "      }"]
        else:
            lines += ["      max_capacitance : 80.0 ;", "      timing () {", '        related_pin : "clk" ;',
                      "        timing_type : rising_edge ;", "        timing_sense : non_unate ;",
                      f'        cell_rise (scalar) {{ values ("{clock_to_output}") ; }}',
                      f'        cell_fall (scalar) {{ values ("{clock_to_output}") ; }}',
                      '        rise_transition (scalar) { values ("20") ; }',
                      '        fall_transition (scalar) { values ("20") ; }',
                      "      }"]
        lines.append("    }")

    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", type=Path, default=Path("rtl/amo_pkg.sv"))
    parser.add_argument("--rtl", type=Path, default=Path("rtl/amo_bank.sv"))
    parser.add_argument("--pins", type=Path, default=Path("flow/pins/amo_bank.pins"))
    # Default outline from the bank's first floorplan
    parser.add_argument("--width", type=float, default=83.376)
    parser.add_argument("--height", type=float, default=108.27)
    parser.add_argument("--setup", type=float, default=400)
    parser.add_argument("--clock-to-output", type=float, default=400)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--lib", type=Path, required=True)
    args = parser.parse_args()

    constants = read_constants(args.package)
    ports = read_ports(args.rtl, constants)
    names = [name for name, _, _ in ports]
    print(f"bank_abstract: {len(names)} ports, {sum(width or 1 for _, _, width in ports)} pins in {args.rtl}")

    if args.pins.exists():
        order = read_order(args.pins, ports)
        print(f"bank_abstract: pin order from {args.pins}")
    else:
        order = default_order(ports)
        print("bank_abstract: no bank pin-order file, using the default order")
    missing = sorted(set(names) - {name for name, _, _ in order})
    if missing or "clk" not in names:
        sys.exit(f"bank_abstract: ports without a place in the order: {' '.join(missing)}")

    positions = place_pins(order, args.height)
    if len(positions) != sum(width or 1 for _, _, width in ports):
        sys.exit("bank_abstract: the pin order does not cover every bit")
    args.lef.parent.mkdir(parents=True, exist_ok=True)
    write_lef(args.lef, args.width, args.height, ports, positions, strap_pitch=10.8, strap_width=0.24)
    print(f"bank_abstract: wrote {args.lef} ({args.width} x {args.height} um)")
    write_liberty(args.lib, args.width, args.height, ports, args.setup, args.clock_to_output)
    print(f"bank_abstract: wrote {args.lib} (setup {args.setup} ps, clock to output {args.clock_to_output} ps)")


if __name__ == "__main__":
    main()
