#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py  Four-state reset simulation of a level's RTL in Icarus
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"XCHECK FAIL: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Known control outputs after reset, from an unknown start")
    parser.add_argument("--design", required=True, help="design file with the RTL list")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--top", required=True, help="testbench module")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", help="sed script that faults one RTL file of a copy")
    parser.add_argument("--fault-file", help="RTL file that the sed script edits")
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")

    # An older Icarus found first on the path is refused, since the check
    # was set up on version 13.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        return fail(f"Icarus Verilog 13 or later needed, found {version.splitlines()[0] if version else 'nothing'}")

    # RTL list and models
    try:
        with open(options.design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"cannot read the RTL list of {options.design}: {error}")
    for path in files + options.model + [options.testbench]:
        if not os.path.isfile(path):
            return fail(f"missing file {path}")
    os.makedirs(options.out, exist_ok=True)

    # Faulted copy of the RTL
    if options.fault:
        if options.fault_file not in files:
            return fail(f"{options.fault_file} is not in {options.design}")
        copy = os.path.join(options.out, "faulted")
        shutil.rmtree(copy, ignore_errors=True)
        for path in files:
            os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
            shutil.copyfile(path, os.path.join(copy, path))
        target = os.path.join(copy, options.fault_file)
        result = subprocess.run(["sed", "-i", "-f", options.fault, target])
        if result.returncode != 0:
            return fail(f"sed failed on {target}")
        with open(options.fault_file) as original, open(target) as faulted:
            if original.read() == faulted.read():
                return fail(f"{options.fault} left {options.fault_file} unchanged")
        print(f"fault: {options.fault} applied to a copy of {options.fault_file}")
        files = [os.path.join(copy, path) for path in files]

    # Compile and run
    image = os.path.join(options.out, "xcheck.vvp")
    log = os.path.join(options.out, "xcheck.log")
    command = ["iverilog", "-g2012", "-Wall", "-Wno-timescale",
               "-s", options.top, "-o", image] + options.model + files + [options.testbench]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=options.timeout)
            if result.returncode == 0:
                result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"timed out after {options.timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    print("\n".join(lines))
    print(f"run: {time.time() - start:.1f} s")
    if result.returncode != 0:
        return fail(f"{os.path.basename(result.args[0])} exited with status {result.returncode}, see {log}")
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if len(verdicts) != 1:
        return fail(f"{len(verdicts)} verdicts from the testbench, see {log}")
    return 0 if verdicts[0].startswith("XCHECK PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
