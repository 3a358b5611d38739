#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: scan shift simulation of a gate netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
OWN_MODELS = os.path.join(ROOT, "tests", "scan_shift_cells.v")
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"


class ScanError(Exception):
    pass


def run(command, log_name, timeout):
    with open(log_name, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise ScanError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise ScanError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_name}")
    if result.returncode != 0:
        raise ScanError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_name}")


def read_chains(file_name):
    chains = {}
    with open(file_name) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ScanError(f"{file_name}:{number}: unreadable line: {line.strip()}")
            chains[int(fields[0])] = int(fields[1])
    if not chains:
        raise ScanError(f"{file_name} lists no chain")
    return chains


# ============================================================================
# Cell models
# ============================================================================

def cell_models(work, liberty, timeout):
    models = os.path.join(work, "cells.v")
    if not os.path.exists(models) or os.path.getmtime(models) < os.path.getmtime(liberty):
        script = f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {liberty}; " \
                 f"write_verilog -noattr {models}"
        run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), timeout)
    return models


def defined_modules(file_name):
    with open(file_name) as file:
        return set(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))


# Cells with no model, such as taps and decaps, must have no connections;
# they get empty modules.
def physical_cells(work, netlists, defined):
    instance = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
    empty = set()
    for netlist in netlists:
        with open(netlist) as file:
            for master, name, pins in instance.findall(file.read()):
                if master in defined or master in ("module", "input", "output", "wire", "assign"):
                    continue
                if pins.strip():
                    raise ScanError(f"no model for {master} ({name} in {netlist})")
                empty.add(master)
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as file:
        for master in sorted(empty):
            file.write(f"module {master}; endmodule\n")
    return stubs


# ============================================================================
# Build and run
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a gate netlist")
    parser.add_argument("--level", required=True, choices=["mstg_site", "mstg_top"])
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--work", required=True, help="folder for models, build and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        for file_name in [args.chains, TESTBENCH, OWN_MODELS] + args.netlists:
            if not os.path.isfile(file_name):
                raise ScanError(f"{file_name} is missing")
        if "PDK_ROOT" not in os.environ:
            raise ScanError("PDK_ROOT is not set")
        liberty = os.path.join(os.environ["PDK_ROOT"], LIBERTY)
        if not os.path.isfile(liberty):
            raise ScanError(f"{liberty} is missing")
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} not found")
        chains = read_chains(args.chains)
        os.makedirs(args.work, exist_ok=True)

        start = time.time()
        models = cell_models(args.work, liberty, args.timeout)
        defined = defined_modules(models) | defined_modules(OWN_MODELS)
        for netlist in args.netlists:
            defined |= defined_modules(netlist)
        physical = physical_cells(args.work, args.netlists, defined)

        # Models and netlists need no lint; warnings go to the build log.
        binary = os.path.join(args.work, "obj", "scan_shift")
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                   "-CFLAGS", "-O1", "-Mdir", os.path.join(args.work, "obj"), "-o", "scan_shift"]
        if args.level == "mstg_top":
            command.append("-DSCAN_TOP")
        command += [TESTBENCH, models, OWN_MODELS, physical] + args.netlists
        run(command, os.path.join(args.work, "build.log"), args.timeout)
        built = time.time()

        run_log = os.path.join(args.work, "run.log")
        run([binary, f"+chains={os.path.abspath(args.chains)}", "+verilator+seed+7", "+verilator+rand+reset+2"],
            run_log, args.timeout)
        finished = time.time()
    except (ScanError, OSError) as error:
        print(f"SCAN ERROR: {error}")
        print("scan shift: FAIL")
        return 2

    # Every chain once, then the verdict
    results = {}
    verdict = None
    with open(run_log) as file:
        for line in file:
            line = line.rstrip()
            found = re.match(r"^(PASS|FAIL) chain (\d+):", line)
            if found:
                print(line)
                results.setdefault(int(found.group(2)), []).append(found.group(1))
            elif line.startswith("SCAN "):
                print(line)
                if line.startswith(("SCAN PASS", "SCAN FAIL")):
                    verdict = line.split()[1].rstrip(":")
    problems = []
    for chain in sorted(chains):
        if len(results.get(chain, [])) != 1:
            problems.append(f"chain {chain} has {len(results.get(chain, []))} result lines")
    if verdict is None:
        problems.append("no verdict line")
    for problem in problems:
        print(f"SCAN ERROR: {problem}")
    print(f"build {built - start:.0f} s, shift {finished - built:.0f} s")
    passed = not problems and verdict == "PASS" and all(results[chain] == ["PASS"] for chain in chains)
    print(f"scan shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
