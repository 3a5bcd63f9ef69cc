#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
import time

PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
# keep the repository free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(PROJECT_ROOT, "tb", "gate"))
import gate_netlist as gate  # noqa: E402

BUILD = os.path.join(PROJECT_ROOT, "build")
LANE_RESULTS = os.path.join(BUILD, "hde_lane", "results", "ihp-sg13g2", "hde_lane", "base")
TOP_RESULTS = os.path.join(BUILD, "hde_top", "results", "ihp-sg13g2", "hde_top", "base")
BENCH = os.path.join(PROJECT_ROOT, "tb", "gate", "hde_scan_tb.sv")
BROKEN_CASE = os.path.join(PROJECT_ROOT, "tests", "cases", "scan_broken_chain.py")
RESET_CASE = os.path.join(PROJECT_ROOT, "tests", "cases", "scan_reset_from_chain.py")
LOCKUP_CASE = os.path.join(PROJECT_ROOT, "tests", "cases", "scan_lockup_missing.py")
HOLD_CASE = os.path.join(PROJECT_ROOT, "tests", "cases", "scan_bist_hold_bypass.py")
# instance name prefixes of the map input stage and relay, whose resets the BIST hold must not reach in test_mode
HOLD_TARGETS = "u_map_input. u_map_relay"
LANE_PORTS = 2
TOP_PORTS = 10
HEADER = "# chain port_index position kind instance domain"


def read_chains(path):
    """Chains of a stitching report, by scan port index, each a list of (kind, instance)"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise gate.NetlistError(f"cannot read the stitching report: {error}")
    if not lines or lines[0].strip() != HEADER:
        raise gate.NetlistError(f"{path}: first line is not '{HEADER}'")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[3] not in ("flop", "latch") or not all(
                field.isdigit() for field in fields[:3]):
            raise gate.NetlistError(f"{path}:{number}: line not understood: {line}")
        # the report writes the instance name with Tcl escapes before brackets
        chains.setdefault(int(fields[1]), []).append((fields[3], fields[4].replace("\\", "")))
    if not chains:
        raise gate.NetlistError(f"{path}: no chain elements")
    return chains


class Design:
    """One netlist level, or the top with its lane netlist"""

    def __init__(self, netlist, lane_netlist=None):
        self.directions = gate.cell_pin_directions()
        self.modules = {}
        if lane_netlist:
            lane_modules = gate.read_netlist(lane_netlist)
            if "hde_lane" not in lane_modules:
                raise gate.NetlistError(f"no module hde_lane in {lane_netlist}")
            self.modules.update(lane_modules)
            gate.add_module_directions(self.directions, lane_modules["hde_lane"])
        modules = gate.read_netlist(netlist)
        self.top = "hde_lane" if lane_netlist is None else "hde_top"
        if self.top not in modules:
            raise gate.NetlistError(f"no module {self.top} in {netlist}")
        if lane_netlist and "hde_lane" in modules:
            raise gate.NetlistError(f"{netlist} defines hde_lane itself")
        self.modules.update(modules)
        self.drivers = {name: gate.drivers(module, self.directions) for name, module in self.modules.items()}
        self.aliases = {name: dict(module.assigns) for name, module in self.modules.items()}
        self.input_bits = {}

        # lane instances of the top, with their pins bit by bit
        self.lanes = {}
        if lane_netlist:
            top = self.modules["hde_top"]
            for name, (cell, pins) in sorted(top.instances.items()):
                if cell == "hde_lane":
                    self.lanes[name] = gate.bus_bits(top, pins, self.modules["hde_lane"])
            if sorted(self.lanes) != [f"u_lane{index}" for index in range(4)]:
                raise gate.NetlistError(f"lane instances are {sorted(self.lanes)}, not u_lane0 to u_lane3")

            # lane outputs drive top nets bit by bit
            lane_outputs = self.modules["hde_lane"].port_bits("output")
            for name, bits in self.lanes.items():
                for pin, net in bits.items():
                    if pin in lane_outputs and net is not None:
                        self.drivers["hde_top"][net] = (name, pin)

    def is_input(self, module_name, net):
        if module_name not in self.input_bits:
            self.input_bits[module_name] = set(self.modules[module_name].port_bits("input"))
        return net in self.input_bits[module_name]

    def trace_back(self, module_name, net, lane, through_clock_gates):
        """The port behind a net through buffers, inverters and (for clocks) clock gates, and its inversion"""
        inverted = False
        for step in range(200):
            net = self.aliases[module_name].get(net, net)
            if self.is_input(module_name, net):
                if module_name == self.top:
                    return net, inverted, None
                if lane is None:
                    raise gate.NetlistError(f"net {net} of {module_name} outside a lane instance")
                net = self.lanes[lane].get(net)
                module_name = self.top
                lane = None
                continue
            driver = self.drivers[module_name].get(net)
            if driver is None:
                raise gate.NetlistError(f"net {net} in {module_name} has no driver")
            instance, pin = driver
            cell, pins = self.modules[module_name].instances[instance]
            if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = pins["A"]
            elif cell.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = pins["A"]
            elif through_clock_gates and cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
                net = pins["CLK"]
            else:
                return None, inverted, (instance, cell, pin)
        raise gate.NetlistError(f"no port found behind net {net}")


def scan_source(design, module_name, net):
    """What drives a scan data net inside one module, through buffers and delay cells: a port or an instance pin"""
    inverted = False
    for step in range(200):
        net = design.aliases[module_name].get(net, net)
        if design.is_input(module_name, net):
            return ("port", net), inverted
        driver = design.drivers[module_name].get(net)
        if driver is None:
            return ("undriven", net), inverted
        instance, pin = driver
        cell, pins = design.modules[module_name].instances[instance]
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"]
        elif cell.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = pins["A"]
        else:
            return ("pin", instance, pin), inverted
    return ("loop", net), inverted


def describe(source):
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    return f"{source[0]} {source[1]}"


def check_links(design, module_name, chain, port):
    """Each element's scan input comes from the element before it, the first's from scan_in, scan_out from the last"""
    problems = []
    expected = ("port", f"scan_in[{port}]")
    for kind, instance in chain:
        cell, pins = design.modules[module_name].instances[instance]
        data_pin = "SCD" if kind == "flop" else "D"
        source, inverted = scan_source(design, module_name, pins.get(data_pin))
        if source != expected or inverted:
            problems.append(f"chain {port} of {module_name}: {instance}/{data_pin} is driven from "
                            f"{'the inverse of ' if inverted else ''}{describe(source)}, not from {describe(expected)}")
        expected = ("pin", instance, "Q")
    source, inverted = scan_source(design, module_name, f"scan_out[{port}]")
    if source != expected or inverted:
        problems.append(f"chain {port} of {module_name}: scan_out[{port}] is driven from "
                        f"{'the inverse of ' if inverted else ''}{describe(source)}, not from {describe(expected)}")
    return problems


def element_delays(design, chain, lane, prefix, problems):
    """Cycle delay of each element from the chain's input, for one stimulus clock on every clock port"""
    module = design.modules["hde_lane" if lane else design.top]
    edge = 0
    elements = []
    # the last flop with its clock port, and the lockup latch after it, if any
    previous_flop = None
    latch = None
    for kind, instance in chain:
        if instance not in module.instances:
            raise gate.NetlistError(f"chain element {instance} is not in the {module.name} netlist")
        cell, pins = module.instances[instance]
        cell_pins = design.directions.get(cell, {})
        if kind == "flop" and "SCD" not in cell_pins:
            raise gate.NetlistError(f"chain flop {instance} is a {cell}, not a scan flop")
        if kind == "latch" and "GATE_N" not in cell_pins:
            raise gate.NetlistError(f"lockup latch {instance} is a {cell}, not a low-gate latch")
        clock_pin = "CLK" if kind == "flop" else "GATE_N"
        port, inverted, stop = design.trace_back(module.name, pins.get(clock_pin), lane, True)
        if port is None:
            raise gate.NetlistError(f"clock of {instance} passes through {stop[1]} {stop[0]}")

        # Where a chain passes from one clock's flops to another's, a latch that is open while the earlier clock is
        # low must stand between them, or the later flop may take the earlier flop's new bit at the same edge.
        if kind == "latch":
            latch = (instance, port, inverted)
        else:
            if previous_flop is not None and previous_flop[1] != port:
                if latch is None:
                    problems.append(f"{prefix}{previous_flop[0]} ({previous_flop[1]}) to {prefix}{instance} ({port}) "
                                    f"with no lockup latch between them")
                elif latch[1] != previous_flop[1] or latch[2]:
                    problems.append(f"lockup latch {prefix}{latch[0]} is open while {latch[1]} is "
                                    f"{'high' if latch[2] else 'low'}, not while {previous_flop[1]} is low")
            previous_flop = (instance, port)
            latch = None

        # Edges are counted in half cycles: falling edges even, rising edges odd, the input changing after edge 0.
        # A flop updates at its next capturing edge. A lockup latch is open in the low phase of its gate clock
        # and passes a change at once when open, or at the edge that opens it.
        if kind == "flop":
            parity = 0 if inverted else 1
            edge += 1
            if edge % 2 != parity:
                edge += 1
        else:
            open_parity = 1 if inverted else 0
            if edge % 2 != open_parity:
                edge += 1
        elements.append((prefix + gate.verilog_name(instance), edge // 2 + 1, f"{prefix}{instance}"))
    return elements


def reset_pins(design, module_name, prefix):
    # every asynchronous reset or set pin of a flop or latch
    pins = []
    for instance, (cell, connections) in sorted(design.modules[module_name].instances.items()):
        for pin in ("RESET_B", "SET_B"):
            if pin in design.directions.get(cell, {}):
                pins.append(f"{prefix}{gate.verilog_name(instance)}.{pin}")
    return pins


def unchained_scan_flops(design, module_name, chains):
    listed = {instance for chain in chains.values() for kind, instance in chain}
    missing = []
    for instance, (cell, connections) in design.modules[module_name].instances.items():
        if "SCD" in design.directions.get(cell, {}) and instance not in listed:
            missing.append(instance)
    return missing


def lane_port_map(design, lane):
    """Top scan port index of each lane chain, from the scan_in and scan_out connections"""
    mapping = {}
    pins = design.lanes[lane]
    for index in range(LANE_PORTS):
        port, inverted, stop = design.trace_back("hde_top", pins[f"scan_in[{index}]"], None, False)
        match = re.fullmatch(r"scan_in\[(\d+)\]", port or "")
        if not match or inverted:
            raise gate.NetlistError(f"{lane} scan_in[{index}] is not driven from a top scan_in port")
        top_index = int(match.group(1))
        out_net = f"scan_out[{top_index}]"
        port, inverted, stop = design.trace_back("hde_top", out_net, None, False)
        if stop is None or stop[0] != lane or stop[2] != f"scan_out[{index}]" or inverted:
            raise gate.NetlistError(f"top scan_out[{top_index}] is not driven from {lane} scan_out[{index}]")
        mapping[index] = top_index
    return mapping


def write_include(path, sources, ports, chain_delays, elements, resets, cycles):
    lines = [f"// Generated by scripts/scan_shift.py from {', '.join(sources)}; do not edit", ""]
    lines.append(f"localparam int ELEMENTS = {len(elements)};")
    lines.append(f"localparam int RESET_PINS = {len(resets)};")
    lines.append(f"localparam int CYCLES = {cycles};")
    lines.append("int chain_delay [PORTS];")
    lines.append("int element_port [ELEMENTS];")
    lines.append("int element_delay [ELEMENTS];")
    lines.append("wire [ELEMENTS-1:0] element_q;")
    lines.append("wire [RESET_PINS-1:0] reset_pin;")
    lines.append("initial begin")
    for port in range(ports):
        lines.append(f"  chain_delay[{port}] = {chain_delays[port]};")
    for index, (port, reference, delay, name) in enumerate(elements):
        lines.append(f"  element_port[{index}] = {port};")
        lines.append(f"  element_delay[{index}] = {delay};")
    lines.append("end")
    for index, (port, reference, delay, name) in enumerate(elements):
        lines.append(f"assign element_q[{index}] = {reference}.Q;")
    for index, reference in enumerate(resets):
        lines.append(f"assign reset_pin[{index}] = {reference};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_level(level, netlist, chains_path, lane_netlist, lane_chains_path, work, extra, seed):
    started = time.time()
    os.makedirs(work, exist_ok=True)
    print(f"scan shift of {level}: netlist {netlist}", flush=True)
    for path in [netlist, chains_path] + ([lane_netlist, lane_chains_path] if level == "top" else []):
        if not os.path.isfile(path):
            gate.fail(f"missing input {path}")

    try:
        design = Design(netlist, lane_netlist if level == "top" else None)
        elements = []
        chain_delays = {}
        chain_lengths = {}

        # chains of the level itself
        chains = read_chains(chains_path)
        ports = TOP_PORTS if level == "top" else LANE_PORTS
        own_ports = sorted(chains)
        missing = unchained_scan_flops(design, design.top, chains)
        if missing:
            raise gate.NetlistError(f"{len(missing)} scan flops of {design.top} are in no chain, such as {missing[0]}")
        problems = []
        for port in own_ports:
            if port >= ports:
                raise gate.NetlistError(f"chain on scan port {port}, but the level has {ports} ports")
            problems += check_links(design, design.top, chains[port], port)
            delays = element_delays(design, chains[port], None, "dut.", problems)
            elements += [(port, reference, delay, name) for reference, delay, name in delays]
            chain_delays[port] = delays[-1][1]
            chain_lengths[port] = sum(1 for kind, instance in chains[port] if kind == "flop")
        resets = reset_pins(design, design.top, "dut.")

        # the lanes' chains, on the top ports that reach them
        if level == "top":
            lane_chains = read_chains(lane_chains_path)
            if sorted(lane_chains) != list(range(LANE_PORTS)):
                raise gate.NetlistError(f"lane chains on ports {sorted(lane_chains)}, not 0 and 1")
            missing = unchained_scan_flops(design, "hde_lane", lane_chains)
            if missing:
                raise gate.NetlistError(f"{len(missing)} scan flops of hde_lane are in no chain, such as {missing[0]}")
            for index in range(LANE_PORTS):
                problems += check_links(design, "hde_lane", lane_chains[index], index)
            for lane in sorted(design.lanes):
                mapping = lane_port_map(design, lane)
                print(f"  {lane}: lane chains 0, 1 on top scan ports {mapping[0]}, {mapping[1]}", flush=True)
                for index in range(LANE_PORTS):
                    port = mapping[index]
                    if port in chain_delays:
                        raise gate.NetlistError(f"top scan port {port} reaches two chains")
                    delays = element_delays(design, lane_chains[index], lane, f"dut.{lane}.", problems)
                    elements += [(port, reference, delay, name) for reference, delay, name in delays]
                    chain_delays[port] = delays[-1][1]
                    chain_lengths[port] = sum(1 for kind, instance in lane_chains[index] if kind == "flop")
                resets += reset_pins(design, "hde_lane", f"dut.{lane}.")
        if sorted(chain_delays) != list(range(ports)):
            raise gate.NetlistError(f"chains on scan ports {sorted(chain_delays)}, expected 0 to {ports - 1}")
    except gate.NetlistError as error:
        gate.fail(str(error))

    # every link of every chain, and a lockup latch at each change of clock
    for problem in problems:
        print(f"FAIL: {problem}", flush=True)
    print(f"  chain links and lockup latches: {len(problems)} problems", flush=True)

    for port in range(ports):
        print(f"  chain {port}: {chain_lengths[port]} flops in the report, expected delay {chain_delays[port]} cycles",
              flush=True)
        if chain_delays[port] != chain_lengths[port]:
            print(f"  note: chain {port} delay differs from its flop count (negative-edge flops)", flush=True)
    cycles = max(chain_delays.values()) + extra
    sources = [netlist, chains_path] + ([lane_netlist, lane_chains_path] if level == "top" else [])
    write_include(os.path.join(work, "scan_elements.svh"), sources, ports, chain_delays, elements, resets, cycles)
    print(f"  {len(elements)} chain elements, {len(resets)} reset pins watched, {cycles} shift cycles", flush=True)

    # name the element or pin of a failure
    def annotate(line):
        match = re.match(r"FAIL: element (\d+) ", line)
        if match:
            return line + f" ({elements[int(match.group(1))][3]})"
        match = re.match(r"FAIL: reset pin (\d+) ", line)
        if match:
            return line + f" ({resets[int(match.group(1))]})"
        return line

    # compile with the kit's cells, the project's SRAM models and the netlists
    try:
        models = gate.write_models(os.path.join(work, "models"))
        netlists = [lane_netlist, netlist] if level == "top" else [netlist]
        defines = ["HDE_TOP"] if level == "top" else []
        lines = gate.compile_and_run(models + netlists + [BENCH], "hde_scan_tb", work, "scan_shift", defines,
                                     [f"+seed={seed}"], annotate=annotate)
    except gate.NetlistError as error:
        gate.fail(str(error))
    failures = sum(1 for line in lines if line.startswith("FAIL:"))
    passed = "SCAN SHIFT PASS" in [line.strip() for line in lines]
    elapsed = time.time() - started
    if failures or not passed or problems:
        print(f"FAIL: scan shift of {level} ({elapsed:.0f} s)", flush=True)
        return 1
    print(f"PASS: scan shift of {level}, {ports} chains, {len(elements)} elements, {cycles} cycles ({elapsed:.0f} s)",
          flush=True)
    return 0


def run_case(arguments, case, name, expect, level="lane", case_arguments=(), names=()):
    """The check must fail on a netlist that the case script breaks, with a line that holds expect and one of names"""
    work = os.path.join(arguments.work, f"scan_{name}")
    os.makedirs(work, exist_ok=True)
    what = name.replace("_", " ")
    if level == "lane":
        broken = os.path.join(work, f"hde_lane_{name}.v")
        inputs = [arguments.lane_netlist, arguments.lane_chains, broken]
        command = [sys.executable, __file__, "lane", "--lane-netlist", broken, "--lane-chains", arguments.lane_chains]
    else:
        broken = os.path.join(work, f"hde_top_{name}.v")
        broken_chains = os.path.join(work, f"scan_chains_{name}.txt")
        inputs = [arguments.top_netlist, arguments.top_chains, broken, broken_chains]
        command = [sys.executable, __file__, "top", "--top-netlist", broken, "--top-chains", broken_chains,
                   "--lane-netlist", arguments.lane_netlist, "--lane-chains", arguments.lane_chains]
    print(f"writing a {level} netlist with a {what} to {broken}", flush=True)
    result = subprocess.run([sys.executable, case] + inputs + list(case_arguments), capture_output=True, text=True)
    print(result.stdout + result.stderr, end="", flush=True)
    if result.returncode != 0:
        gate.fail(f"could not write the netlist with a {what}")
    command += ["--work", work, "--extra", str(arguments.extra)]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, f"scan_shift_{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    fail_lines = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL:")]
    for line in fail_lines[:6]:
        print(f"  {line}")
    caught = [line for line in fail_lines if expect in line and (not names or any(text in line for text in names))]
    if result.returncode == 0 or not caught:
        gate.fail(f"the scan shift did not fail on the {what} with '{expect}'"
                  + (f" naming one of {', '.join(names)}" if names else ""))
    print(f"the {what} failed the scan shift, as planted: {caught[0]}", flush=True)


def run_test(arguments):
    run_case(arguments, BROKEN_CASE, "broken_chain", "FAIL: element")
    run_case(arguments, RESET_CASE, "reset_from_chain", "FAIL: reset pin")
    run_case(arguments, LOCKUP_CASE, "lockup_missing", "with no lockup latch", "top")
    targets = arguments.hold_targets.split()
    run_case(arguments, HOLD_CASE, "bist_hold_bypass", "FAIL: reset pin", "top", targets, targets)
    print("PASS: every bad netlist failed the scan shift", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("level", choices=["lane", "top", "test"])
    parser.add_argument("--lane-netlist", default=os.environ.get("LANE_NETLIST",
                                                                 os.path.join(LANE_RESULTS, "6_final.v")))
    parser.add_argument("--lane-chains", default=os.environ.get("LANE_CHAINS",
                                                                os.path.join(LANE_RESULTS, "scan_chains.txt")))
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", os.path.join(TOP_RESULTS, "6_final.v")))
    parser.add_argument("--top-chains", default=os.environ.get("TOP_CHAINS",
                                                               os.path.join(TOP_RESULTS, "scan_chains.txt")))
    parser.add_argument("--work", default=os.environ.get("GATESIM_DIR", os.path.join(BUILD, "gatesim")))
    parser.add_argument("--extra", type=int, default=200, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold-targets", default=os.environ.get("HOLD_TARGETS", HOLD_TARGETS),
                        help="instance name prefixes whose resets the BIST hold case takes from the hold flop")
    arguments = parser.parse_args()
    if arguments.extra < 40:
        gate.fail("--extra must be at least 40, so that every element is checked")
    if arguments.level == "test":
        return run_test(arguments)
    if arguments.level == "lane":
        return run_level("lane", arguments.lane_netlist, arguments.lane_chains, None, None,
                         os.path.join(arguments.work, "scan_lane"), arguments.extra, arguments.seed)
    return run_level("top", arguments.top_netlist, arguments.top_chains, arguments.lane_netlist,
                     arguments.lane_chains, os.path.join(arguments.work, "scan_top"), arguments.extra, arguments.seed)


if __name__ == "__main__":
    sys.exit(main())
