#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import os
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
BENCH = os.path.join(PROJECT_ROOT, "tb", "gate", "hde_four_state_tb.sv")
OPEN_RESET_CASE = os.path.join(PROJECT_ROOT, "tests", "cases", "four_state_reset_open.py")


def run_level(level, netlist, lane_netlist, work):
    started = time.time()
    os.makedirs(work, exist_ok=True)
    netlists = [lane_netlist, netlist] if level == "top" else [netlist]
    print(f"four-state reset simulation of {level}: {', '.join(netlists)}", flush=True)
    for path in netlists:
        if not os.path.isfile(path):
            gate.fail(f"missing input {path}")
    # The top has two resets that may act apart: each order from power-up, beside both together
    sequences = ["together", "core_first", "register_first"] if level == "top" else ["together"]
    failed = []
    for sequence in sequences:
        print(f"resets {sequence}", flush=True)
        try:
            models = gate.write_models(os.path.join(work, "models"))
            defines = ["HDE_TOP"] if level == "top" else []
            lines = gate.compile_and_run(models + netlists + [BENCH], "hde_four_state_tb", work,
                                         f"four_state_{sequence}", defines, [f"+resets={sequence}"])
        except gate.NetlistError as error:
            gate.fail(str(error))
        failures = sum(1 for line in lines if line.startswith("FAIL:"))
        passed = "FOUR STATE PASS" in [line.strip() for line in lines]
        if failures or not passed:
            failed.append(sequence)
    elapsed = time.time() - started
    if failed:
        print(f"FAIL: four-state reset simulation of {level}, resets {' and '.join(failed)} ({elapsed:.0f} s)",
              flush=True)
        return 1
    print(f"PASS: four-state reset simulation of {level}, resets {', '.join(sequences)} ({elapsed:.0f} s)", flush=True)
    return 0


def run_test(arguments):
    """The check must fail on a top netlist in which one control output's flop has an open reset pin"""
    work = os.path.join(arguments.work, "four_state_open_reset")
    os.makedirs(work, exist_ok=True)
    broken = os.path.join(work, "hde_top_open_reset.v")
    print(f"writing a top netlist with an open reset pin to {broken}", flush=True)
    result = subprocess.run([sys.executable, OPEN_RESET_CASE, arguments.top_netlist, "hde_top", "s_axil_bvalid",
                             broken], capture_output=True, text=True)
    print(result.stdout + result.stderr, end="", flush=True)
    if result.returncode != 0:
        gate.fail("could not write the netlist with an open reset pin")
    command = [sys.executable, __file__, "top", "--top-netlist", broken, "--lane-netlist", arguments.lane_netlist,
               "--work", work]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "four_state_open_reset.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    fail_lines = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL:")]
    for line in fail_lines[:4]:
        print(f"  {line}")
    if result.returncode == 0 or not any("s_axil_bvalid" in line for line in fail_lines):
        gate.fail("the four-state check did not fail on s_axil_bvalid with its flop's reset pin open")
    print("PASS: the open reset pin failed the four-state check, as planted", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output unknown after reset")
    parser.add_argument("level", choices=["lane", "top", "test"])
    parser.add_argument("--lane-netlist", default=os.environ.get("LANE_NETLIST",
                                                                 os.path.join(LANE_RESULTS, "6_final.v")))
    parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", os.path.join(TOP_RESULTS, "6_final.v")))
    parser.add_argument("--work", default=os.environ.get("GATESIM_DIR", os.path.join(BUILD, "gatesim")))
    arguments = parser.parse_args()
    if arguments.level == "test":
        return run_test(arguments)
    if arguments.level == "lane":
        return run_level("lane", arguments.lane_netlist, None, os.path.join(arguments.work, "four_state_lane"))
    return run_level("top", arguments.top_netlist, arguments.lane_netlist,
                     os.path.join(arguments.work, "four_state_top"))


if __name__ == "__main__":
    sys.exit(main())
