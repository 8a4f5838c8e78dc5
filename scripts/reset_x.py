#!/usr/bin/env python3
"""Four-state reset simulation of rob_top in Icarus: no control output may be X or Z after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

BUILD_DIR = Path(os.environ.get("BUILD_DIR", "build"))
LIB_DIR = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
TESTBENCH = Path("tb/reset_x_tb.sv")
MACROS = [Path("macros/fakeregfile_64x64.v"), Path("macros/fakeregfile_32x46.v")]
NAME = "reset_unknown_outputs"
TOOL_SECONDS = 300


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    return result.returncode


def rtl_files(replacements):
    design = json.loads(Path("design.json").read_text())
    files = [Path(name) for name in design["files"]]
    for original, replacement in replacements.items():
        if original not in files:
            raise CheckError(f"{original} is not in the design's file list")
        files[files.index(original)] = replacement
    for path in files + MACROS + [TESTBENCH]:
        if not path.is_file():
            raise CheckError(f"no file {path}")
    return files


def icarus_errors(log):
    """The first few distinct errors, each with the source line it names"""
    found = []
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"(\S+):(\d+): (?:error|sorry): (.*)", line)
        if not match or "constant selects in always_*" in line:
            continue
        path, number, message = match[1], int(match[2]), match[3]
        try:
            source = Path(path).read_text().splitlines()[number - 1].strip()
        except (OSError, IndexError):
            source = ""
        entry = f"{path}:{number}: {message} [{source}]"
        if entry not in found:
            found.append(entry)
    return found


def convert(files, work, timeout):
    """The RTL as plain Verilog from Yosys, elaborated and with its processes turned into flops
    and muxes. Only unused cells are removed, and no flop is merged or given an initial value,
    so every flop starts X."""
    script = work / "convert.ys"
    converted = work / "rob_top_converted.v"
    libs = [LIB_DIR / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
            LIB_DIR / "fakeregfile_64x64.lib", LIB_DIR / "fakeregfile_32x46.lib"]
    for lib in libs:
        if not lib.is_file():
            raise CheckError(f"no library {lib}")
    script.write_text("\n".join([
        "# Written by scripts/reset_x.py",
        "read_liberty -lib " + " ".join(map(str, libs)),
        "read_slang --threads 1 --top rob_top --no-implicit-memories " + " ".join(map(str, files)),
        "hierarchy -check -top rob_top",
        "proc",
        "chformal -remove",
        "delete t:$print t:$check",
        # Case statements become mux trees, which pass an unknown select on as X
        "pmuxtree",
        "opt_expr -keepdc",
        "opt_merge t:$dff %n",
        "opt_clean",
        f"write_verilog -noattr {converted}",
    ]) + "\n")
    log = work / "convert.log"
    if run(["yosys", "-q", "-l", str(log), str(script)], work / "yosys.out", timeout):
        raise CheckError(f"yosys could not convert the RTL (log {log})")
    return converted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of one file of the design's list")
    parser.add_argument("--route", choices=["auto", "direct", "yosys"], default="auto",
                        help="Icarus on the RTL, on Yosys's conversion, or the first that reads")
    parser.add_argument("--work", type=Path, default=BUILD_DIR / "rob_top/reset_x",
                        help="work folder (default build/rob_top/reset_x)")
    parser.add_argument("--timeout", type=int, default=TOOL_SECONDS, help="seconds for each tool")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        replacements = {}
        for entry in args.replace:
            original, _, replacement = entry.partition("=")
            replacements[Path(original)] = Path(replacement)
        unknown = check(rtl_files(replacements), args.route, args.work, args.timeout)
    except CheckError as error:
        print(f"error: {error}")
        print(f"{NAME}: unknown_samples unknown FAIL")
        return 1
    print(f"{NAME}: unknown_samples {unknown} {'FAIL' if unknown else 'PASS'}")
    return 1 if unknown else 0


def check(files, route, work, timeout):
    simulation = work / "reset_x_tb.vvp"
    common = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(simulation), str(TESTBENCH)]
    common += [str(path) for path in MACROS]
    simulation.unlink(missing_ok=True)

    read = False
    if route in ("auto", "direct"):
        log = work / "iverilog_direct.log"
        read = run(common + [str(path) for path in files], log, timeout) == 0
        if not read:
            errors = icarus_errors(log)
            print(f"note: Icarus cannot read the RTL ({len(errors)} distinct errors, log {log}), first:")
            for entry in errors[:3]:
                print(f"  {entry}")
            if route == "direct":
                raise CheckError("Icarus cannot read the RTL")
    if not read:
        converted = convert(files, work, timeout)
        print(f"note: simulating Yosys's conversion of the RTL, {converted}")
        log = work / "iverilog.log"
        if run(common + [str(converted)], log, timeout):
            errors = icarus_errors(log)
            raise CheckError(f"Icarus cannot read the conversion (log {log}): "
                             + (errors[0] if errors else "no error line"))

    log = work / "vvp.log"
    status = run(["vvp", "-n", str(simulation)], log, timeout)
    if status:
        raise CheckError(f"vvp exited with {status} (log {log})")
    return judge(log)


def judge(log):
    unknown = {}
    figures = {}
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("RESETX "):
            continue
        fields = line.split()[1:]
        if fields[0] == "unknown" and len(fields) == 4:
            unknown[fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[0] in ("samples", "gates") and len(fields) == 2:
            figures[fields[0]] = int(fields[1])
        elif fields[0] == "traffic" and len(fields) == 5:
            figures["traffic"] = [int(field) for field in fields[1:]]
        elif fields == ["done"]:
            done = True
        else:
            raise CheckError(f"{log}: cannot read '{line}'")
    if not done or len(figures) != 3 or not figures["samples"]:
        raise CheckError(f"{log}: the testbench did not finish")

    for signal, (count, cycle) in sorted(unknown.items()):
        print(f"unknown: {signal} X or Z in {count} samples, first at cycle {cycle}")
    dispatched, completed, retired, replies = figures["traffic"]
    print(f"samples {figures['samples']}, traffic: {dispatched} ops dispatched, {completed} "
          f"completed, {retired} retired, {replies} replies")

    # A flop behind a gate with an unknown enable loads as if enabled, which could hide an X
    problems = sum(count for count, _ in unknown.values())
    if figures["gates"]:
        print(f"unknown: clock gate enables X at {figures['gates']} rising edges after reset")
        problems += figures["gates"]
    if not (dispatched and completed and retired and replies):
        raise CheckError("no traffic flowed after reset, so the traffic phase tested nothing")
    return problems


if __name__ == "__main__":
    sys.exit(main())
