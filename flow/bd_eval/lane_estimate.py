#!/usr/bin/env python3
"""Estimate abstract of the QR lane (box LEF and Liberty), for the top's floorplan before the lane has its own."""

import argparse
import pathlib

WIDTH = 86.400
HEIGHT = 105.030
PIN_PITCH = 0.192
PIN_DEPTH = 0.240

# supply straps as the lane's own grid draws them on M5
STRAP_WIDTH = 0.120
STRAP_SPACING = 0.072
STRAP_PITCH = 2.976
STRAP_OFFSET = 1.500

# slow-corner figures (ps); typical and fast are scaled from them
INSERTION = 180.0
CLOCK_TO_OUT = 95.0
INPUT_SETUP = 45.0
INPUT_HOLD = 12.0
RESET_GATE = 60.0
SCALE = {"slow": 1.0, "typical": 0.70, "fast": 0.55}


def buses():
    """Lane ports in the order of the lane's module header: (name, direction, width)."""
    return [
        ("core_clk", "input", 1),
        ("core_rst_n", "input", 1),
        ("ld_valid", "input", 1),
        ("ld_ready", "output", 1),
        ("ld_last", "input", 1),
        ("ld_data", "input", 128),
        ("res_valid", "output", 1),
        ("res_ready", "input", 1),
        ("res_data", "output", 128),
        ("test_mode", "input", 1),
        ("scan_en", "input", 1),
        ("scan_in", "input", 8),
        ("scan_out", "output", 8),
    ]


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def pin_places():
    """West-edge y of every signal pin: clock mid-edge, load bus north of it, result bus south."""
    middle = HEIGHT / 2
    places = {"core_clk": middle}

    y = middle + 3 * PIN_PITCH
    for name in ["ld_valid", "ld_last", "ld_ready"] + bits("ld_data", 128):
        places[name] = y
        y += PIN_PITCH
    y += PIN_PITCH
    for name in ["core_rst_n", "test_mode", "scan_en"] + bits("scan_in", 8):
        places[name] = y
        y += PIN_PITCH

    y = middle - 3 * PIN_PITCH
    for name in ["res_valid", "res_ready"] + bits("res_data", 128):
        places[name] = y
        y -= PIN_PITCH
    y -= PIN_PITCH
    for name in bits("scan_out", 8):
        places[name] = y
        y -= PIN_PITCH

    # pins sit on the M4 tracks (0.012 um plus multiples of 0.048 um)
    places = {name: 0.012 + round((y - 0.012) / 0.048) * 0.048 for name, y in places.items()}
    if min(places.values()) < 1.0 or max(places.values()) > HEIGHT - 1.0:
        raise SystemExit("lane pins do not fit the west edge")
    return places


def write_lef(path):
    directions = {}
    for name, direction, width in buses():
        for bit in bits(name, width):
            directions[bit] = direction
    places = pin_places()

    lines = [
        "# Estimate abstract of qr_lane, written by flow/bd_eval/lane_estimate.py",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO qr_lane",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN qr_lane 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, direction, width in buses():
        for bit in bits(name, width):
            y = places[bit]
            use = "CLOCK" if bit == "core_clk" else "SIGNAL"
            lines += [
                f"  PIN {bit}",
                f"    DIRECTION {directions[bit].upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                "      LAYER M4 ;",
                f"        RECT 0.000 {y - 0.012:.3f} {PIN_DEPTH:.3f} {y + 0.012:.3f} ;",
                "    END",
                f"  END {bit}",
            ]

    for net, use, shift in (("VDD", "POWER", 0.0), ("VSS", "GROUND", STRAP_WIDTH + STRAP_SPACING)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        x = STRAP_OFFSET + shift
        while x + STRAP_WIDTH < WIDTH - 0.5:
            lines.append(f"        RECT {x:.3f} 0.000 {x + STRAP_WIDTH:.3f} {HEIGHT:.3f} ;")
            x += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    # Everything up to M5 is the lane's own; the west edge keeps a pin strip free on M4.
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT {PIN_DEPTH + 0.048:.3f} 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", "END qr_lane", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, corner):
    k = SCALE[corner]
    insertion = INSERTION * k
    clock_to_out = (INSERTION + CLOCK_TO_OUT) * k
    setup = (INPUT_SETUP - INSERTION) * k
    hold = (INPUT_HOLD + INSERTION) * k
    reset_gate = RESET_GATE * k
    voltage = {"slow": 0.63, "typical": 0.70, "fast": 0.77}[corner]
    temperature = {"slow": 100, "typical": 25, "fast": 0}[corner]

    out = [
        f"/* Estimate timing view of qr_lane, {corner} corner, written by flow/bd_eval/lane_estimate.py */",
        f"library (qr_lane_estimate_{corner}) {{",
        "  technology (cmos) ;",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1 ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  default_max_transition : 320 ;",
        "  lu_table_template (load_table) {",
        "    variable_1 : total_output_net_capacitance ;",
        '    index_1 ("1, 40") ;',
        "  }",
    ]
    for name, _, width in buses():
        if width > 1:
            out += [
                f"  type ({name}_bus) {{",
                "    base_type : array ;",
                "    data_type : bit ;",
                f"    bit_width : {width} ;",
                f"    bit_from : {width - 1} ;",
                "    bit_to : 0 ;",
                "    downto : true ;",
                "  }",
            ]
    out += [
        "  cell (qr_lane) {",
        f"    area : {WIDTH * HEIGHT:.2f} ;",
        "    interface_timing : true ;",
    ]

    def output_timing(related, delay, kind_of_arc):
        slope = 0.9 * k
        return [
            "        timing () {",
            f'          related_pin : "{related}" ;',
            f"          timing_type : {kind_of_arc} ;",
            "          timing_sense : "
            + ("positive_unate ;" if kind_of_arc == "combinational" else "non_unate ;"),
            *(f"          {kind} (load_table) {{ values (\"{delay:.1f}, {delay + 39 * slope:.1f}\") ; }}"
              for kind in ("cell_rise", "cell_fall")),
            *(f"          {kind} (load_table) {{ values (\"{18 * k:.1f}, {60 * k:.1f}\") ; }}"
              for kind in ("rise_transition", "fall_transition")),
            "        }",
        ]

    def input_timing():
        return [
            "        timing () {",
            '          related_pin : "core_clk" ;',
            "          timing_type : setup_rising ;",
            f'          rise_constraint (scalar) {{ values ("{setup:.1f}") ; }}',
            f'          fall_constraint (scalar) {{ values ("{setup:.1f}") ; }}',
            "        }",
            "        timing () {",
            '          related_pin : "core_clk" ;',
            "          timing_type : hold_rising ;",
            f'          rise_constraint (scalar) {{ values ("{hold:.1f}") ; }}',
            f'          fall_constraint (scalar) {{ values ("{hold:.1f}") ; }}',
            "        }",
        ]

    for name, direction, width in buses():
        if width > 1:
            out += [f"    bus ({name}) {{", f"      bus_type : {name}_bus ;", f"      direction : {direction} ;"]
        else:
            out += [f"    pin ({name}) {{", f"      direction : {direction} ;"]
        if name == "core_clk":
            out += [
                "      clock : true ;",
                "      capacitance : 2.0 ;",
                "      timing () {",
                '        related_pin : "core_clk" ;',
                "        timing_type : max_clock_tree_path ;",
                "        timing_sense : positive_unate ;",
                f'        cell_rise (scalar) {{ values ("{insertion:.1f}") ; }}',
                f'        cell_fall (scalar) {{ values ("{insertion:.1f}") ; }}',
                "      }",
                "      timing () {",
                '        related_pin : "core_clk" ;',
                "        timing_type : min_clock_tree_path ;",
                "        timing_sense : positive_unate ;",
                f'        cell_rise (scalar) {{ values ("{0.9 * insertion:.1f}") ; }}',
                f'        cell_fall (scalar) {{ values ("{0.9 * insertion:.1f}") ; }}',
                "      }",
            ]
        elif name == "core_rst_n":
            out += ["      capacitance : 1.0 ;"]
        elif direction == "input":
            out += ["      capacitance : 0.8 ;"]
            out += input_timing()
        else:
            out += ["      max_capacitance : 40 ;"]
            out += output_timing("core_clk", clock_to_out, "rising_edge")
            if name in ("ld_ready", "res_valid"):
                out += output_timing("core_rst_n", reset_gate, "combinational")
        out.append("    }")
    out += ["  }", "}", ""]
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path, help="folder for qr_lane.lef and qr_lane_CORNER.lib")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "qr_lane.lef")
    for corner in SCALE:
        write_liberty(args.out / f"qr_lane_{corner}.lib", corner)
    print(f"qr_lane estimate {WIDTH:.3f} x {HEIGHT:.3f} um, insertion {INSERTION:.0f} ps at slow -> {args.out}")


if __name__ == "__main__":
    main()
