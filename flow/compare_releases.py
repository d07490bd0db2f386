#!/usr/bin/env python3
"""Table of sign-off's figures of two whole runs, before and after, for a release record."""
import argparse
import json

ROWS = [
    ("setup, func, slow (ns)", "setup_slack_func_slow_1p08V_125C_ns", 3),
    ("setup, func, typical (ns)", "setup_slack_func_typ_1p20V_25C_ns", 3),
    ("setup, func, fast (ns)", "setup_slack_func_fast_1p32V_m40C_ns", 3),
    ("hold, func, slow (ns)", "hold_slack_func_slow_1p08V_125C_ns", 3),
    ("hold, func, typical (ns)", "hold_slack_func_typ_1p20V_25C_ns", 3),
    ("hold, func, fast (ns)", "hold_slack_func_fast_1p32V_m40C_ns", 3),
    ("setup, shift, slow (ns)", "setup_slack_shift_slow_1p08V_125C_ns", 3),
    ("setup, shift, typical (ns)", "setup_slack_shift_typ_1p20V_25C_ns", 3),
    ("setup, shift, fast (ns)", "setup_slack_shift_fast_1p32V_m40C_ns", 3),
    ("hold, shift, slow (ns)", "hold_slack_shift_slow_1p08V_125C_ns", 3),
    ("hold, shift, typical (ns)", "hold_slack_shift_typ_1p20V_25C_ns", 3),
    ("hold, shift, fast (ns)", "hold_slack_shift_fast_1p32V_m40C_ns", 3),
    ("clock arrival clk_core, slow (ns)", "clock_arrival_clk_core_func_slow_1p08V_125C_ns", 3),
    ("clock arrival clk_core, fast (ns)", "clock_arrival_clk_core_func_fast_1p32V_m40C_ns", 3),
    ("clock arrival clk_sys, slow (ns)", "clock_arrival_clk_sys_func_slow_1p08V_125C_ns", 3),
    ("clock arrival lnk_a_clk, slow (ns)", "clock_arrival_lnk_a_clk_func_slow_1p08V_125C_ns", 3),
    ("clock arrival lnk_b_clk, slow (ns)", "clock_arrival_lnk_b_clk_func_slow_1p08V_125C_ns", 3),
    ("clock arrival lnk_c_clk, slow (ns)", "clock_arrival_lnk_c_clk_func_slow_1p08V_125C_ns", 3),
    ("clock arrival lnk_d_clk, slow (ns)", "clock_arrival_lnk_d_clk_func_slow_1p08V_125C_ns", 3),
    ("clock arrival spi_sclk, slow (ns)", "clock_arrival_spi_sclk_func_slow_1p08V_125C_ns", 3),
    ("clock skew, worst (ns)", "clock_skew_ns", 3),
    ("port skew, worst (ns)", "port_skew_ns", 3),
    ("power, total (mW)", "power_mw", 2),
    ("power, clock network (mW)", "clock_power_mw", 2),
    ("power, registers (mW)", "sequential_power_mw", 2),
    ("power, combinational (mW)", "combinational_power_mw", 2),
    ("power, macros (mW)", "macro_power_mw", 2),
    ("power, pads (mW)", "pad_power_mw", 2),
    ("workload energy (nJ)", "workload_energy_nj", 1),
    ("IR drop (%)", "ir_drop_pct", 3),
    ("IR drop (mV)", "ir_drop_mv", 2),
    ("cells at synthesis", "synth_cells", 0),
    ("logic cells", "logic_cells", 0),
    ("placed cells", "placed_cells", 0),
    ("registers", "registers", 0),
    ("cell area (um2)", "cell_area_um2", 0),
    ("utilization (%)", "utilisation_pct", 1),
    ("wire length (um)", "wire_length_um", 0),
    ("vias", "vias", 0),
    ("hit rate (Mhits/s)", "bench_hit_rate_mhits", 2),
    ("dropped hits", "bench_dropped_hits", 0),
    ("forced closes", "bench_forced_closes", 0),
    ("latency, closing to write (cycles)", "bench_latency_max_cycles", 0),
    ("lines covered (%)", "lines_percent", 2),
    ("branches covered (%)", "branches_percent", 2),
    ("mutants caught (%)", "mutants_percent", 1),
    ("control mutants caught (%)", "control_mutants_percent", 1),
]


def value(figures, key, digits):
    if key not in figures:
        return "--"
    number = float(figures[key])
    return f"{number:,.{digits}f}" if digits else f"{number:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="report.json of the earlier whole run")
    parser.add_argument("--after", required=True, help="report.json of the later whole run")
    parser.add_argument("--labels", default="before,after")
    arguments = parser.parse_args()
    before = json.load(open(arguments.before))["figures"]
    after = json.load(open(arguments.after))["figures"]
    labels = arguments.labels.split(",")
    rows = [(name, value(before, key, digits), value(after, key, digits)) for name, key, digits in ROWS]
    widths = [max(len(row[i]) for row in rows + [("figure", *labels)]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("figure", *labels), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


main()
