#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

LINKS = "abcd"
SCAN_INPUTS = ["lnk_a_data[0]", "lnk_a_data[1]", "lnk_b_data[0]", "lnk_b_data[1]",
               "lnk_c_data[0]", "lnk_c_data[1]", "lnk_d_data[0]", "lnk_d_data[1]"]
BOARD_CLOCKS = ["clk_core", "lnk_a_clk", "lnk_b_clk", "lnk_c_clk", "lnk_d_clk", "clk_sys", "spi_sclk"]
SECTIONS = ["clocks", "link_inputs", "output_link", "spi", "scan_timeplate", "scan_chains", "scan_lockups",
            "scan_ports", "supplies", "ir_drop", "sources"]
LAYOUT_SECTIONS = ["scan_chains", "scan_lockups"]
GRADE_MARK = "\x00grade\x00"
BUFFERS = re.compile(r"^sg13g2_(buf_|dlygate|inv_)")


class Missing(Exception):
    pass


class Reports:
    def __init__(self, signoff):
        self.signoff = Path(signoff)
        self.read = []

    def path(self, *parts):
        return self.note(self.signoff.joinpath(*parts))

    def note(self, path):
        path = Path(path)
        if not path.is_file():
            raise Missing(f"{path}: no such report")
        if path not in self.read:
            self.read.append(path)
        return path


# CONSTRAINTS
def sdc_statements(path):
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def object_names(text):
    return [name for group in re.findall(r"\{([^}]*)\}", text) for name in group.split()]


def read_sdc(path):
    constraints = {"clocks": {}, "setup_uncertainty": {}, "hold_uncertainty": {}, "input": {}, "output": {}}
    for line in sdc_statements(path):
        words = line.split()
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            period = float(words[words.index("-period") + 1])
            waveform = re.search(r"-waveform \{([\d.\s]+)\}", line)
            edges = [float(value) for value in waveform.group(1).split()] if waveform else [0.0, period / 2]
            ports = object_names(line.split("get_ports", 1)[1]) if "get_ports" in line else []
            constraints["clocks"][name] = {"period": period, "edges": edges, "ports": ports}
        elif words[0] == "create_generated_clock":
            name = words[words.index("-name") + 1]
            master = object_names(line.split("-master_clock", 1)[1])[0]
            ports = object_names(line.rsplit("get_ports", 1)[1])
            constraints["clocks"][name] = {"master": master, "invert": "-invert" in words, "ports": ports}
        elif words[0] == "set_clock_uncertainty":
            kind = "setup_uncertainty" if "-setup" in words else "hold_uncertainty"
            constraints[kind][words[-1]] = float(words[2])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = object_names(line.split("get_clocks", 1)[1])[0]
            fall = "-clock_fall" in words
            kinds = [kind for kind in ("min", "max") if f"-{kind}" in words] or ["min", "max"]
            table = constraints["input" if words[0] == "set_input_delay" else "output"]
            for port in object_names(line.rsplit("get_ports", 1)[1]):
                for kind in kinds:
                    table.setdefault(port, {})[kind] = (value, clock, fall)
    return constraints


def one_delay(constraints, direction, ports, path):
    values = set()
    for port in ports:
        delays = constraints[direction].get(port)
        if not delays or "min" not in delays or "max" not in delays:
            raise Missing(f"{path}: no {direction} delay on {port}")
        values.add((delays["min"], delays["max"]))
    if len(values) != 1:
        raise Missing(f"{path}: the ports {ports[0]} .. {ports[-1]} have {len(values)} different {direction} delays")
    return values.pop()


# SLACKS
def read_slacks(path):
    slacks = []
    with open(path) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            slacks.append({"side": fields[1], "role": fields[2], "slack": float(fields[4]),
                           "end": fields[5], "start": fields[6]})
    return slacks


def worst(slacks, path, roles, start=None, end=None, what=""):
    found = [entry for entry in slacks if entry["role"] in roles
             and (start is None or re.fullmatch(start, entry["start"]))
             and (end is None or re.fullmatch(end, entry["end"]))]
    if not found:
        raise Missing(f"{path}: no {' or '.join(roles)} slack {what}".rstrip())
    return min(found, key=lambda entry: entry["slack"])


def output_pin(master):
    return "Y" if master.startswith("sg13g2_inv_") else "X"


def port_of(entry):
    if entry["role"].startswith("output") or "/" not in entry["end"]:
        return entry["end"]
    return entry["start"]


# FORMATTING
def ns(value):
    return f"{value:.2f}"


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def literal(name):
    return f"``{name}``"


def short(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def frequency(period):
    value = 1000.0 / period
    return f"{value:.1f}".rstrip("0").rstrip(".") + " MHz"


# SECTIONS
class Sheet:
    def __init__(self, args, grade, signoff, limits):
        self.reports = Reports(signoff)
        self.build = args.build
        self.run = args.run
        self.grade = grade
        self.limits = limits
        self.args = args
        self.warnings = []
        self.corners = self.find_corners()
        self.sdc = {}
        self.slacks = {}

    def find_corners(self):
        folder = self.reports.signoff / "timing" / "func"
        if not folder.is_dir():
            raise Missing(f"{folder}: no timing reports")
        corners = {}
        for role in ("slow", "typ", "fast"):
            names = sorted(entry.name for entry in folder.iterdir() if entry.name.startswith(role))
            if len(names) != 1:
                raise Missing(f"{folder}: {len(names)} corners named {role}*")
            corners[role] = names[0]
        return corners

    def label(self, *parts):
        return f"run {self.run} ({self.build}), {GRADE_MARK}, " + ", ".join(parts)

    def constraints(self, mode, role="slow"):
        key = (mode, role)
        if key not in self.sdc:
            path = self.reports.path("timing", mode, self.corners[role], "effective.sdc")
            self.sdc[key] = (read_sdc(path), path)
        return self.sdc[key]

    def slack_table(self, mode, role):
        key = (mode, role)
        if key not in self.slacks:
            path = self.reports.path("timing", mode, self.corners[role], "sta.tsv")
            self.slacks[key] = (read_slacks(path), path)
        return self.slacks[key]

    def report(self):
        if not hasattr(self, "_report"):
            path = self.reports.path("report.json")
            self._report = json.loads(path.read_text())
        return self._report

    def check_item(self, check, name):
        items = self.report().get("checks", {}).get(check, {}).get("items", [])
        for item in items:
            if item["name"] == name:
                return item["text"]
        raise Missing(f"{self.reports.signoff / 'report.json'}: no item {check}:{name}")

    # CLOCKS
    def clocks(self):
        func, func_path = self.constraints("func")
        shift, shift_path = self.constraints("shift")
        rows = []
        for mode, constraints, path in (("func", func, func_path), ("shift", shift, shift_path)):
            wanted = BOARD_CLOCKS + ["out_clk"] if mode == "func" else ["clk_core"]
            for name in wanted:
                clock = constraints["clocks"].get(name)
                if clock is None:
                    raise Missing(f"{path}: no clock {name}")
                if name not in constraints["setup_uncertainty"] or name not in constraints["hold_uncertainty"]:
                    raise Missing(f"{path}: no setup and hold uncertainty on {name}")
                if "master" in clock:
                    master = constraints["clocks"][clock["master"]]
                    period = master["period"]
                    duty = f"that of {literal(clock['master'])}"
                    source = f"{literal(clock['master'])} inverted, out at {literal(clock['ports'][0])}"
                else:
                    period = clock["period"]
                    high = clock["edges"][1] - clock["edges"][0]
                    duty = f"{100 * high / period:.0f}%"
                    source = literal(clock["ports"][0])
                rows.append([literal(name), mode, source, frequency(period), short(period), duty,
                             short(constraints["setup_uncertainty"][name]), short(constraints["hold_uncertainty"][name])])
        header = ["clock", "mode", "pad", "frequency", "period (ns)", "duty cycle",
                  "setup uncertainty (ns)", "hold uncertainty (ns)"]
        return table(f"Clocks as constrained, {self.label('both modes')}", header, rows, [12, 7, 20, 11, 10, 12, 14, 14])

    # LINK INPUTS
    def link_inputs(self):
        func, path = self.constraints("func")
        rows = []
        budgets = set()
        for link in LINKS:
            ports = [f"lnk_{link}_data[{bit}]" for bit in range(8)] + [f"lnk_{link}_frame"]
            (low, clock, _), (high, clock_max, _) = one_delay(func, "input", ports, path)
            clock_name = f"lnk_{link}_clk"
            if clock != clock_name or clock_max != clock_name:
                raise Missing(f"{path}: link {link} inputs are not constrained against {clock_name}")
            period = func["clocks"][clock_name]["period"]
            budgets.add((period - high, low, high, period))
            pattern = rf"lnk_{link}_(data\[\d\]|frame)"
            for role in ("slow", "fast"):
                slacks, slack_path = self.slack_table("func", role)
                setup = worst(slacks, slack_path, ["setup"], start=pattern, what=f"from the link {link} inputs")
                hold = worst(slacks, slack_path, ["hold"], start=pattern, what=f"from the link {link} inputs")
                before = period - high - setup["slack"]
                after = low - hold["slack"]
                rows.append([link.upper(), self.corners[role], ns(setup["slack"]), ns(hold["slack"]),
                             ns(before), ns(after), f"{literal(setup['start'])}, {literal(hold['start'])}"])
        if len(budgets) != 1:
            raise Missing(f"{path}: the four links have different input budgets")
        before, low, high, period = budgets.pop()
        lines = [
            f"The constraints of this run give every link input a window from {short(before)} ns before to "
            f"{short(low)} ns after the rising edge of its clock at the pads (input delay {short(high)} ns max and "
            f"{short(low)} ns min, period {short(period)} ns).",
            "",
        ]
        header = ["link", "corner", "setup margin (ns)", "hold margin (ns)", "needed before the edge (ns)",
                  "needed after the edge (ns)", "worst ports (setup, hold)"]
        lines += table(f"Link inputs at the pads, {self.label('func mode')}", header, rows, [6, 16, 11, 11, 13, 13, 30])
        return lines

    # OUTPUT LINK
    def output_link(self):
        func, path = self.constraints("func")
        ports = [f"out_data[{bit}]" for bit in range(16)] + ["out_frame"]
        (low, clock, _), (high, _, _) = one_delay(func, "output", ports, path)
        if clock != "out_clk":
            raise Missing(f"{path}: the output link is not constrained against out_clk")
        load = self.load()
        rows = []
        for role in ("slow", "fast"):
            slacks, slack_path = self.slack_table("func", role)
            pattern = r"out_data\[\d+\]|out_frame"
            setup = worst(slacks, slack_path, ["output setup"], end=pattern, what="at the output link")
            hold = worst(slacks, slack_path, ["output hold"], end=pattern, what="at the output link")
            before = high + setup["slack"]
            after = -low + hold["slack"]
            rows.append([self.corners[role], f"{ns(setup['slack'])} ({literal(setup['end'])})",
                         f"{ns(hold['slack'])} ({literal(hold['end'])})", ns(before), ns(after), ns(before + after)])
        lines = [
            f"The FPGA needs {short(high)} ns of setup and {short(-low)} ns of hold against the rising edge of "
            f"``out_clk`` at the pins, with {load} on every output (output delay {short(high)} ns max and "
            f"{short(low)} ns min).",
            "",
        ]
        header = ["corner", "setup margin (ns)", "hold margin (ns)", "valid before out_clk (ns)",
                  "valid after out_clk (ns)", "valid window (ns)"]
        lines += table(f"Output link at the pins, {self.label('func mode')}", header, rows, [16, 20, 20, 14, 14, 14])
        return lines

    def load(self):
        limits = tomllib.loads(self.reports.note(self.limits).read_text())
        for port in limits.get("timing", {}).get("port", []):
            if "load_ff" in port and port.get("name") == "*":
                return f"{port['load_ff'] / 1000:g} pF"
        raise Missing(f"{self.limits}: no load_ff for every port")

    # SPI
    def spi(self):
        func, path = self.constraints("func")
        clock = func["clocks"].get("spi_sclk")
        if clock is None:
            raise Missing(f"{path}: no clock spi_sclk")
        period = clock["period"]
        half = period / 2
        (in_low, in_clock, in_fall), (in_high, _, in_fall_max) = one_delay(func, "input", ["spi_mosi", "spi_cs_n"], path)
        (out_low, out_clock, out_fall), (out_high, _, _) = one_delay(func, "output", ["spi_miso"], path)
        if in_clock != "spi_sclk" or not (in_fall and in_fall_max):
            raise Missing(f"{path}: spi_mosi and spi_cs_n are not budgeted against the falling edge of spi_sclk")
        if out_clock != "spi_sclk" or out_fall:
            raise Missing(f"{path}: spi_miso is not budgeted against the rising edge of spi_sclk")
        setup_uncertainty = func["setup_uncertainty"]["spi_sclk"]
        hold_uncertainty = func["hold_uncertainty"]["spi_sclk"]

        # In mode 0 both directions launch on the falling edge and are sampled on the next
        # rising edge, so the hold check of spi_miso is against the rising edge half a period
        # before its launch. Times below count from the falling edge at the pad.
        columns = {}
        for role in ("slow", "fast"):
            slacks, slack_path = self.slack_table("func", role)
            mosi = worst(slacks, slack_path, ["setup"], start="spi_mosi", what="from spi_mosi")
            release = worst(slacks, slack_path, ["recovery"], start="spi_cs_n", what="from spi_cs_n")
            removal = worst(slacks, slack_path, ["removal"], start="spi_cs_n", what="from spi_cs_n")
            miso_setup = worst(slacks, slack_path, ["output setup"], end="spi_miso", what="at spi_miso")
            miso_hold = worst(slacks, slack_path, ["output hold"], end="spi_miso", what="at spi_miso")
            columns[role] = [
                ns(mosi["slack"]),
                ns(in_high + mosi["slack"]),
                ns(release["slack"]),
                ns(removal["slack"]),
                ns(miso_setup["slack"]),
                ns(period - out_high - setup_uncertainty - miso_setup["slack"] - half),
                ns(miso_hold["slack"]),
                ns(miso_hold["slack"] + hold_uncertainty - out_low - half),
            ]
        items = [
            "``spi_mosi`` setup margin",
            "``spi_mosi`` latest change after the falling edge",
            "``spi_cs_n`` recovery margin (its fall before the next clock edge)",
            "``spi_cs_n`` removal margin (its fall after the clock edge before it)",
            "``spi_miso`` setup margin at the host",
            "``spi_miso`` valid after the falling edge, at most",
            "``spi_miso`` hold margin at the host",
            "``spi_miso`` held after the falling edge, at least",
        ]
        rows = [[item, columns["slow"][index], columns["fast"][index]] for index, item in enumerate(items)]
        lines = [
            f"SPI is mode 0 up to {frequency(period)} (period {short(period)} ns). The constraints of this run let "
            f"the host change ``spi_mosi`` and ``spi_cs_n`` from {short(in_low)} to {short(in_high)} ns after the "
            f"falling edge of ``spi_sclk`` at the pad, and the host samples ``spi_miso`` on the rising edge with "
            f"{short(out_high)} ns of setup and {short(out_low)} ns of hold. Every figure includes the constraints' "
            f"clock uncertainty ({short(setup_uncertainty)} ns setup, {short(hold_uncertainty)} ns hold).",
            "",
        ]
        header = ["figure (ns)", self.corners["slow"], self.corners["fast"]]
        lines += table(f"SPI at the pads, {self.label('func mode')}", header, rows, [50, 25, 25])
        return lines

    # SCAN
    def scan_timeplate(self):
        limits = tomllib.loads(self.reports.note(self.limits).read_text())
        plate_period = plate_inputs = plate_outputs = None
        for clock in limits.get("timing", {}).get("clock", []):
            if "shift" in clock.get("modes", []):
                plate_period = clock["period_ns"]
        for port in limits.get("timing", {}).get("port", []):
            if port.get("name") == "*" and port.get("modes") == ["shift"]:
                plate_inputs = port.get("input_ns")
                plate_outputs = port.get("output_ns")
        if plate_period is None or plate_inputs is None or plate_outputs is None:
            raise Missing(f"{self.limits}: no shift-mode clock period and port budgets")

        shift, path = self.constraints("shift")
        clock = shift["clocks"].get("clk_core")
        if clock is None:
            raise Missing(f"{path}: no clock clk_core")
        def budgets(delays):
            return {(delay.get("min", (None,))[0], delay.get("max", (None,))[0]) for delay in delays}

        inputs = budgets(delay for port, delay in shift["input"].items() if port != "rst_n")
        outputs = budgets(shift["output"].values())
        if len(inputs) != 1 or len(outputs) != 1:
            raise Missing(f"{path}: the tester inputs or outputs do not share one budget")
        run_inputs = inputs.pop()
        run_outputs = outputs.pop()
        if None in run_inputs + run_outputs:
            raise Missing(f"{path}: a tester input or output has no min or no max delay")
        period = clock["period"]

        def window(values):
            return f"{ns(values[0])} to {ns(values[1])}"

        rows = [
            ["cycle (ns)", ns(plate_period), ns(period)],
            ["clock pulse at ``clk_core`` (ns)", f"{ns(0)} to {ns(plate_period / 2)}", window(clock["edges"])],
            ["inputs change (ns after the rising edge)", window(plate_inputs), window(run_inputs)],
            ["outputs valid from (ns after the rising edge)", ns(plate_period - plate_outputs[1]),
             ns(period - run_outputs[1])],
            ["outputs held until (ns after the next rising edge)", ns(plate_outputs[0]), ns(run_outputs[0])],
        ]
        lines = table(f"Tester timeplate, and the constraints of {self.label('shift mode')}",
                      ["item", "timeplate", "constraints of this run"], rows, [46, 27, 27])
        same = (period == plate_period and tuple(run_inputs) == tuple(plate_inputs)
                and tuple(run_outputs) == tuple(plate_outputs))
        if not same:
            message = (f"run {self.run} was timed at the {self.grade} MHz grade with a shift-mode budget other than "
                       "the timeplate, so its scan margins below are against its own constraints")
            self.warnings.append(message)
            lines += ["", f"Note that {message}."]
        return lines

    def chains(self):
        if hasattr(self, "_chains"):
            return self._chains

        # The trace of the routed netlist gives each chain's length and shift cycles, and the
        # layout that sign-off read gives its pads and latches.
        trace = self.reports.note(self.args.scan_trace)
        chains = {}
        for line in trace.read_text().splitlines():
            match = re.match(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s*$", line)
            if match:
                chains[int(match.group(1))] = {"pad": match.group(2), "flops": int(match.group(3)),
                                               "cycles": int(match.group(4)), "lockups": int(match.group(5)),
                                               "last": match.group(7)}
        if sorted(chains) != list(range(len(SCAN_INPUTS))):
            raise Missing(f"{trace}: chains {sorted(chains)}, not 0 to {len(SCAN_INPUTS) - 1}")

        layout = self.layout()
        for number, chain in chains.items():
            if chain["last"] not in layout["masters"]:
                raise Missing(f"{trace}: the last flip-flop of chain {number} is not in {self.def_path}, "
                              "so the trace is of another layout")
            chain["in"] = self.net_port(f"u_pad_{chain['pad']}")
            chain["out"] = self.trace_to_pad(f"u_scan_out_mux_{number}")
            latches = [name for name in layout["masters"] if re.fullmatch(rf"scan_lockup_{number}_\d+", name)]
            chain["latches"] = sorted(latches, key=lambda name: int(name.rsplit("_", 1)[1]))
            if len(chain["latches"]) != chain["lockups"]:
                raise Missing(f"{self.def_path}: {len(chain['latches'])} lockup latches on chain {number}, "
                              f"the trace in {trace} found {chain['lockups']}")
        self._chains = chains
        return chains

    def scan_chains(self):
        rows = []
        for number, chain in sorted(self.chains().items()):
            rows.append([str(number), literal(chain["in"]), literal(chain["out"]), str(chain["flops"]),
                         str(chain["cycles"]), str(len(chain["latches"]))])
        header = ["chain", "scan-in", "scan-out", "flip-flops", "shift cycles", "lockup latches"]
        lines = table(f"Scan chains, {self.label('routed layout')}", header, rows, [10, 20, 20, 16, 16, 18])
        longer = [str(number) for number, chain in sorted(self.chains().items()) if chain["cycles"] != chain["flops"]]
        if longer:
            lines += ["", f"Chain {', '.join(longer)} needs more shift cycles than it has flip-flops, because it "
                      "passes a falling-edge flip-flop between lockup latches."]
        return lines

    def scan_lockups(self):
        rows = []
        for number, chain in sorted(self.chains().items()):
            for latch in chain["latches"]:
                before = self.trace_back(latch, "D")
                after = self.trace_forward(latch, "Q")
                rows.append([literal(latch), str(number), literal(before), literal(after)])
        header = ["latch", "chain", "after the flip-flop", "before the flip-flop"]
        return table(f"Lockup latches, {self.label('routed layout')}", header, rows, [22, 8, 35, 35])

    def scan_ports(self):
        inputs = r"(lnk_|spi_|clk_sys|scan_en|scan_mode).*"
        groups = [
            ("tester inputs, setup and hold", ["setup"], ["hold"], inputs, None),
            ("``rst_n``, recovery", ["recovery"], None, r"rst_n", None),
            ("scan-out, ``out_data[7:0]``", ["output setup"], ["output hold"], None, r"out_data\[[0-7]\]"),
            ("other outputs", ["output setup", "setup"], ["output hold"], None,
             r"out_data\[(8|9|1[0-5])\]|out_frame|out_clk|spi_miso|irq"),
        ]
        rows = []
        for title, setup_roles, hold_roles, start, end in groups:
            row = [title]
            for role in ("slow", "fast"):
                slacks, path = self.slack_table("shift", role)
                setup = worst(slacks, path, setup_roles, start=start, end=end, what=f"for {title}")
                row.append(f"{ns(setup['slack'])} ({literal(port_of(setup))})")
                if hold_roles:
                    hold = worst(slacks, path, hold_roles, start=start, end=end, what=f"for {title}")
                    row.append(f"{ns(hold['slack'])} ({literal(port_of(hold))})")
                else:
                    row.append("not a hold check")
            rows.append(row)
        header = ["ports", f"setup, {self.corners['slow']}", f"hold, {self.corners['slow']}",
                  f"setup, {self.corners['fast']}", f"hold, {self.corners['fast']}"]
        return table(f"Scan margins at the pads in ns, worst port in parentheses, {self.label('shift mode')}",
                     header, rows, [20, 20, 20, 20, 20])

    # LAYOUT
    def layout(self):
        if hasattr(self, "_layout"):
            return self._layout
        self.def_path = self.reports.note(self.args.layout)
        masters = {}
        die = None
        units = None
        pins = {}
        nets = {}
        section = None
        statement = []
        with open(self.def_path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                if line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section is None:
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    statement = [stripped]
                elif statement:
                    statement.append(stripped)
                if not statement or not (stripped.endswith(";") or " + " in stripped or stripped.startswith("+")):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    words = text.split()
                    masters[words[1].replace("\\", "")] = words[2]
                else:
                    head = text.split(" + ")[0]
                    net = head.split()[1].replace("\\", "")
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        instance = instance.replace("\\", "")
                        nets.setdefault(net, []).append((instance, pin))
                        pins[(instance, pin)] = net
        figures = self.report().get("figures", {})
        if die is None or units is None or "die_width_um" not in figures:
            raise Missing(f"{self.def_path}: no UNITS or DIEAREA, or no die figure in the sign-off report")
        width = (die[2] - die[0]) / units
        if abs(width - figures["die_width_um"]) > 0.01:
            raise Missing(f"{self.def_path}: a die of {width} um, where sign-off measured "
                          f"{figures['die_width_um']} um, so it is not the layout that was signed off")
        self._layout = {"masters": masters, "pins": pins, "nets": nets}
        return self._layout

    def net_port(self, pad):
        layout = self.layout()
        net = layout["pins"].get((pad, "pad"))
        if net is None or not any(instance == "PIN" for instance, _ in layout["nets"].get(net, [])):
            raise Missing(f"{self.def_path}: {pad} drives no port")
        return net

    def trace_to_pad(self, instance):
        layout = self.layout()
        pin = "X"
        for _ in range(20):
            net = layout["pins"].get((instance, pin))
            if net is None:
                break
            loads = [(name, load) for name, load in layout["nets"][net] if (name, load) != (instance, pin)]
            if len(loads) != 1:
                break
            instance, load = loads[0]
            if instance.startswith("u_pad_") and load == "c2p":
                return self.net_port(instance)
            if not BUFFERS.match(layout["masters"].get(instance, "")):
                break
            pin = output_pin(layout["masters"][instance])
        raise Missing(f"{self.def_path}: {instance} reaches no output pad through buffers alone")

    def trace_back(self, instance, pin):
        layout = self.layout()
        for _ in range(20):
            net = layout["pins"].get((instance, pin))
            drivers = [(name, out) for name, out in layout["nets"].get(net, []) if out in ("Q", "X", "Y")]
            if len(drivers) != 1:
                break
            instance, out = drivers[0]
            if not BUFFERS.match(layout["masters"].get(instance, "")):
                return instance
            pin = "A"
        raise Missing(f"{self.def_path}: no single driver found before {instance}/{pin}")

    def trace_forward(self, instance, pin):
        layout = self.layout()
        for _ in range(20):
            net = layout["pins"].get((instance, pin))
            loads = [(name, load) for name, load in layout["nets"].get(net, []) if (name, load) != (instance, pin)]
            scan = [(name, load) for name, load in loads if load == "SCD"]
            if len(scan) == 1:
                return scan[0][0]
            buffers = [(name, load) for name, load in loads if BUFFERS.match(layout["masters"].get(name, ""))]
            if len(buffers) != 1:
                break
            instance = buffers[0][0]
            pin = output_pin(layout["masters"][instance])
        raise Missing(f"{self.def_path}: no scan input found after {instance}/{pin}")

    # SUPPLIES
    def ir_log(self, net):
        path = self.reports.path("ir", f"{net}.log")
        text = path.read_text()
        power = re.search(r"Total power\s*:\s*([\d.eE+-]+) W", text)
        volts = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+) V", text)
        if not power or not volts:
            raise Missing(f"{path}: no total power or supply voltage")
        return float(power.group(1)), float(volts.group(1))

    def supplies(self):
        total_text = self.check_item("power", "total")
        match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total_text)
        if not match:
            raise Missing(f"{self.reports.signoff / 'report.json'}: cannot read the power item '{total_text}'")
        total, workload, mode, corner = float(match.group(1)), match.group(2), match.group(3), match.group(4)

        core_watts, core_volts = self.ir_log("VDD")
        monitor_watts, monitor_volts = self.ir_log("AVDD")

        instances = self.reports.path("power", "instances.tsv")
        signal_pads = analog_pads = 0.0
        counted = 0
        with open(instances) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 6 or not fields[1].startswith("sg13g2_IOPad"):
                    continue
                if fields[1] == "sg13g2_IOPadAnalog":
                    analog_pads += float(fields[5])
                elif re.match(r"sg13g2_IOPad(In|Out|InOut|TriOut)", fields[1]):
                    signal_pads += float(fields[5])
                    counted += 1
        if counted == 0:
            raise Missing(f"{instances}: no signal pads")
        io_volts = self.io_voltage()

        parts = core_watts + monitor_watts + signal_pads + analog_pads
        if abs(parts * 1000 - total) > 0.01 * total:
            raise Missing(f"the supplies add up to {parts * 1000:.2f} mW, the power check gives {total:.2f} mW")

        rows = [
            ["``VDD`` (core)", f"{core_volts:.2f}", f"{core_watts * 1000:.2f}", f"{core_watts / core_volts * 1000:.2f}",
             "cells and SRAMs"],
            ["``IOVDD`` (I/O)", f"{io_volts:.2f}", f"{signal_pads * 1000:.2f}", f"{signal_pads / io_volts * 1000:.2f}",
             f"{counted} signal pads, each output into its load; an upper bound, since part of each pad's "
             "internal power is drawn from ``VDD``"],
            ["``AVDD`` (monitor)", f"{monitor_volts:.2f}", f"{monitor_watts * 1000:.2f}",
             f"{monitor_watts / monitor_volts * 1000:.2f}", "the monitor's Liberty view, an estimate"],
        ]
        lines = table(f"Supply currents at the sustained workload ({workload}), {self.label(f'{mode} mode', corner)}",
                      ["supply", "voltage (V)", "power (mW)", "current (mA)", "drawn by"], rows, [18, 12, 12, 12, 46])
        lines += [
            "",
            f"The power check gives {total:.2f} mW in all. Of that, {analog_pads * 1000:.2f} mW is switching power "
            "that it counts on the two analog pads, which carry only the monitor's supply, so it is left out of "
            "the table above.",
        ]
        return lines

    def io_voltage(self):
        script = self.reports.path("power", "power.tcl")
        libraries = re.findall(r'"([^"]*sg13g2_io[^"]*\.lib)"', script.read_text())
        if len(libraries) != 1:
            raise Missing(f"{script}: {len(libraries)} I/O libraries read for power")
        liberty = self.reports.note(libraries[0])
        match = re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([\d.]+)\s*\)", liberty.read_text())
        if not match:
            raise Missing(f"{liberty}: no iovdd voltage")
        return float(match.group(1))

    def ir_drop(self):
        rows = []
        for net in ("VDD", "VSS", "AVDD", "AVSS"):
            text = self.check_item("ir", f"drop/{net}")
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text)
            if not match:
                raise Missing(f"{self.reports.signoff / 'report.json'}: cannot read the item ir:drop/{net} '{text}'")
            rows.append([literal(net), f"{float(match.group(3)):.2f}", f"{float(match.group(1)):.3f}",
                         f"{match.group(2)}%", f"{literal(match.group(4))} at ({match.group(5)}, {match.group(6)})"])
        return table(f"Static IR drop at the sustained workload, {self.label('typical corner')}",
                     ["net", "drop (mV)", "drop (%)", "limit of the check", "worst point (um)"], rows, [10, 12, 12, 16, 50])

    def layout_digest(self):
        inputs = self.report().get("inputs", {})
        digests = {value for name, value in inputs.items() if name.endswith("gds/chervil_ctp.odb")}
        if len(digests) != 1:
            raise Missing(f"{self.reports.signoff / 'report.json'}: no single layout database among its inputs")
        return digests.pop()


# GRADES
def read_table(lines):
    """The text before and after the one table of a block, and the table's title, widths and rows."""
    starts = [index for index, line in enumerate(lines) if line.startswith(".. list-table:: ")]
    if len(starts) != 1 or not lines[starts[0] + 2].startswith("   :widths: "):
        return None
    start = starts[0]
    rows = []
    index = start + 4
    while index < len(lines) and lines[index].startswith(("   * - ", "     - ")):
        if lines[index].startswith("   * - "):
            rows.append([])
        rows[-1].append(lines[index][7:])
        index += 1
    widths = [int(value) for value in lines[start + 2].split()[1:]]
    return lines[:start], lines[start][len(".. list-table:: "):], widths, rows, lines[index:]


def unmark(lines, grade):
    return [line.replace(GRADE_MARK, grade) for line in lines]


def merge_grades(sheets, blocks):
    """One block for all grades. Rows that differ are given once for each grade, in a table with a
    grade column. Where the text around the tables differs, each grade keeps its own block."""
    if all(block == blocks[0] for block in blocks):
        return unmark(blocks[0], "both grades")
    tables = [read_table(block) for block in blocks]

    def frame(parsed):
        before, title, widths, rows, after = parsed
        return before, title, widths, rows[0], len(rows), after

    if None in tables or any(frame(parsed) != frame(tables[0]) for parsed in tables):
        lines = []
        for sheet, block in zip(sheets, blocks):
            lines += unmark(block, f"{sheet.grade} MHz grade") + [""]
        return lines[:-1]
    before, title, widths, rows, after = tables[0]
    merged = []
    for index in range(1, len(rows)):
        versions = [parsed[3][index] for parsed in tables]
        if all(version == versions[0] for version in versions):
            merged.append(["both"] + versions[0])
        else:
            merged += [[f"{sheet.grade} MHz"] + version for sheet, version in zip(sheets, versions)]
    lines = before + table(title, ["grade"] + rows[0], merged, [8] + widths) + after
    return unmark(lines, "both grades")


def write_blocks(sheets):
    digests = {sheet.layout_digest() for sheet in sheets}
    if len(digests) != 1:
        raise Missing("the sign-off runs of the grades read different layout databases")
    blocks = {}
    for name in SECTIONS[:-1]:
        if name in LAYOUT_SECTIONS:
            blocks[name] = unmark(getattr(sheets[0], name)(), "both grades")
        else:
            blocks[name] = merge_grades(sheets, [getattr(sheet, name)() for sheet in sheets])
    read = []
    for sheet in sheets:
        read += [path for path in sheet.reports.read if path not in read]
    blocks["sources"] = ["The figures above were read from these files:", ""] + [f"- ``{path}``" for path in read]
    return blocks


# DOCUMENT
def fill(document, blocks):
    lines = document.splitlines()
    result = []
    index = 0
    seen = []
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\.\. generated begin: (\w+)\s*$", line)
        if not match:
            result.append(line)
            index += 1
            continue
        name = match.group(1)
        end = f".. generated end: {name}"
        try:
            stop = lines.index(end, index + 1)
        except ValueError:
            raise Missing(f"no line '{end}' in the document")
        if name not in blocks:
            raise Missing(f"the document asks for a table '{name}' that this script does not make")
        result += [line, ""] + blocks[name] + ["", end]
        seen.append(name)
        index = stop + 1
    for name in blocks:
        if name not in seen:
            raise Missing(f"the document has no place for the table '{name}'")
    return "\n".join(result) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("MHZ", "SIGNOFF", "LIMITS"),
                        help="a speed grade, its sign-off run and its limits; the first grade's run gives the layout")
    parser.add_argument("--run", required=True)
    parser.add_argument("--scan-trace", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        sheets = [Sheet(args, grade, signoff, limits) for grade, signoff, limits in args.grade]
        blocks = write_blocks(sheets)
        document = fill(Path(args.doc).read_text(), blocks)
    except (Missing, OSError) as error:
        print(f"board_timing: {error}", file=sys.stderr)
        print("board_timing: FAIL", file=sys.stderr)
        return 1

    out = Path(args.out or args.doc)
    temporary = out.with_name(out.name + ".new")
    temporary.write_text(document)
    os.replace(temporary, out)
    for sheet in sheets:
        for warning in sheet.warnings:
            print(f"board_timing: note: {warning}")
    grades = " and ".join(f"{sheet.grade} MHz" for sheet in sheets)
    print(f"board_timing: {len(blocks)} tables from run {args.run} at {grades} written to {out}, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
