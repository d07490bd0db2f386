#!/usr/bin/env python3
import argparse
import re
import sys

LINKS = [f"lnk_{link}_data_{bit}" for link in "abcd" for bit in (0, 1)]
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "p2c"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as file:
        text = file.read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name = match.group(1), clean(match.group(2))
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers


def trace(cells, drivers, net, through_inverters=True):
    """Walks back from a net through buffers, returning its driver and the inversion."""
    inverted = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, net, inverted
        master, pins = cells[driver]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins["A"]
        elif through_inverters and master.startswith("sg13g2_inv"):
            net = pins["A"]
            inverted ^= 1
        else:
            return driver, net, inverted
    return None, net, inverted


def clock_root(cells, drivers, net):
    """Walks back from a clock pin through the tree and its gates to a clock mux or pad."""
    inverted = 0
    for _ in range(128):
        driver, net, step = trace(cells, drivers, net)
        inverted ^= step
        if driver is None:
            return net, inverted
        master, pins = cells[driver]
        if "gcp" not in master:
            return driver, inverted
        net = pins["CLK"]
    return net, inverted


def shift_cycles(elements):
    """Counts the shift cycles from a scan input to the chain's output.

    Time runs in half periods from the falling edge that launches the input (0), so rising
    edges are odd. A flop takes data at its next edge. A latch passes it at once while open,
    else when it next opens, and a latch that closes on the launching edge holds the old value.
    """
    time = 0
    for kind, inverted in elements:
        if kind == "flop":
            time += 1 if time % 2 == inverted else 2
        elif time % 2 != inverted:
            time += 1
    return (time + 1) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include", help="write the chain table for the testbench here")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    flops = {name for name, (master, _) in cells.items() if master.startswith("sg13g2_sdf")}
    faults = []

    # SCAN ENABLE
    enable_pad = cells.get("u_pad_scan_en")
    if enable_pad is None:
        sys.exit("scan_shift: no u_pad_scan_en in the netlist")
    enable_net = enable_pad[1]["p2c"]
    for flop in sorted(flops):
        driver, net, inverted = trace(cells, drivers, cells[flop][1].get("SCE", ""))
        if driver != "u_pad_scan_en" or inverted:
            faults.append(f"{flop}: SCE is not scan_en")

    # CHAINS
    chains = []
    seen = {}
    for chain, link in enumerate(LINKS):
        mux = cells.get(f"u_scan_out_mux_{chain}")
        if mux is None:
            sys.exit(f"scan_shift: no u_scan_out_mux_{chain} in the netlist")
        net = mux[1].get("A1", "")
        order = []
        elements = []
        lockups = 0
        parity = 0
        start = None
        while True:
            driver, net, inverted = trace(cells, drivers, net)
            parity ^= inverted
            if driver is None:
                faults.append(f"chain {chain}: stops at undriven net {net} after {len(order)} flops")
                break
            master, pins = cells[driver]
            if master.startswith("sg13g2_sdf"):
                if driver in seen:
                    faults.append(f"chain {chain}: {driver} is on chain {seen[driver]} too")
                    break
                seen[driver] = chain
                order.append(driver)
                kind, clock, net = "flop", pins.get("CLK", ""), pins.get("SCD", "")
            elif master.startswith("sg13g2_dll"):
                lockups += 1
                kind, clock, net = "latch", pins.get("GATE_N", ""), pins.get("D", "")
            elif master == "sg13g2_IOPadIn":
                start = driver
                break
            else:
                faults.append(f"chain {chain}: stops at {driver} ({master}) after {len(order)} flops")
                break
            root, clock_inverted = clock_root(cells, drivers, clock)
            if root != "u_pad_clk_core" and not root.startswith("u_clk_mux_"):
                faults.append(f"chain {chain}: {driver} is clocked from {root}, not from clk_core")
            elements.append((kind, clock_inverted))
        elements.reverse()
        order.reverse()
        if start is not None and start != f"u_pad_{link}":
            faults.append(f"chain {chain}: starts at {start}, not at u_pad_{link}")
        if order and "stage1_reg" in order[-1]:
            faults.append(f"chain {chain}: ends on the synchronizer's first stage {order[-1]}")
        chains.append((link, order, lockups, parity, shift_cycles(elements)))

    # FIRST STAGES
    # A first stage must shift only into its own second stage.
    successor = {}
    for _, order, _, _, _ in chains:
        for first, second in zip(order, order[1:]):
            successor[first] = second
    for flop in flops:
        if "stage1_reg" in flop and flop in successor:
            if successor[flop] != flop.replace("stage1_reg", "stage2_reg"):
                faults.append(f"{flop}: shifts into {successor[flop]}")

    missing = flops - set(seen)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")

    print(f"{'chain':>5}  {'scan in':<14} {'flops':>6} {'cycles':>6} {'lockups':>7} {'inverted':>8}  last flop")
    for chain, (link, order, lockups, parity, cycles) in enumerate(chains):
        last = order[-1] if order else "-"
        print(f"{chain:>5}  {link:<14} {len(order):>6} {cycles:>6} {lockups:>7} {parity:>8}  {last}")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if len(faults) > 20:
        print(f"fault: {len(faults) - 20} more")

    # The testbench shifts each chain by its cycle count, which differs from its flop count
    # where a chain passes through a falling-edge flop.
    if args.include:
        with open(args.include, "w") as file:
            cycles = ", ".join(str(item[4]) for item in chains)
            inverted = ", ".join(str(item[3]) for item in chains)
            file.write(f"localparam int CHAIN_CYCLES [8] = '{{{cycles}}};\n")
            file.write(f"localparam bit CHAIN_INVERTED [8] = '{{{inverted}}};\n")
            file.write(f"localparam int FLOPS = {sum(len(item[1]) for item in chains)};\n")
            file.write(f"localparam int LOCKUPS = {sum(item[2] for item in chains)};\n")

    total = sum(len(item[1]) for item in chains)
    lockups = sum(item[2] for item in chains)
    status = "FAIL" if faults else "PASS"
    print(f"scan_trace: {len(chains)} chains, {total:,} of {len(flops):,} flops, "
          f"{lockups} lockup latches, {len(faults)} faults, {status}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
