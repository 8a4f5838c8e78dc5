#!/usr/bin/env python3
"""Scan shift simulation of a placed level in Icarus with the ASAP7 cell models."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BUILD_DIR = Path(os.environ.get("BUILD_DIR", "build"))
STDCELL_DIR = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
MACRO_DIR = Path("macros")
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
TOOL_SECONDS = 600

# The stream is a walking one and a walking zero followed by a 16-bit maximal LFSR. Each flop
# is read back at SNAPSHOTS consecutive edges once its chain holds only LFSR bits, and since
# any 16 consecutive LFSR bits occur once a period, no two positions read back alike.
WALK = 32
SNAPSHOTS = 24
TAIL = 2 * WALK + SNAPSHOTS + 8

# Flop outputs get 20 ps, so that data never overtakes a clock that reaches its flops
# through a clock gate a few delta cycles after the ungated ones
CLOCK_TO_Q = "0.02"


class CheckError(Exception):
    pass


class Chain:
    def __init__(self, label, prefix, flops):
        self.label = label
        self.prefix = prefix
        self.flops = flops

    @property
    def inverted(self):
        return self.flops[0][1] ^ self.flops[0][2]


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-3:]
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log}): "
                         + " | ".join(tail))


def read_chain_report(path):
    """Chains by scan bit, each a list of (instance, load_invert, unload_invert) in order"""
    if not path.is_file():
        raise CheckError(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+) (\d+) (\S+) ([01]) ([01])", line.strip())
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(match[1]), int(match[2])
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} "
                             f"follows position {len(flops) - 1}")
        flops.append((match[3], int(match[4]), int(match[5])))
    if not chains:
        raise CheckError(f"{path} lists no chain")

    # SDFH has QN only, so each link inverts once
    for chain, flops in chains.items():
        length = len(flops)
        for position, (name, load, unload) in enumerate(flops):
            if load != position % 2 or unload != (length - position) % 2:
                raise CheckError(f"{path}: chain {chain} position {position} ({name}) has "
                                 f"inversions {load} {unload}, not the QN rule's "
                                 f"{position % 2} {(length - position) % 2}")
    return chains


def rename_clashing_instances(path):
    """Instances named as a net (the flow's fanout buffers) get a suffix, since Verilog has one
    namespace for both"""
    text = path.read_text()
    declared = r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s+)?(\\\S+ |\w+)\s*;"
    nets = set(re.findall(declared, text, re.M))
    renamed = []

    def rename(match):
        name = match[2]
        if name not in nets:
            return match[0]
        plain = name[1:-1] if name.startswith("\\") else name
        renamed.append(plain)
        return f"{match[1]}\\{plain}_cell  ("

    path.write_text(re.sub(r"^( \S+ )(\\\S+ |\w+) \(", rename, text, flags=re.M))
    return renamed


def write_netlist(db, out, full, timeout):
    """Netlist, masters, scan flops and ports of a database, written by scripts/scan_shift.tcl"""
    if not db.is_file():
        raise CheckError(f"no database {db}")
    env = dict(os.environ, SCAN_DB=str(db), SCAN_OUT=str(out), SCAN_CONES="0" if full else "1")
    run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/scan_shift.tcl"],
        Path(f"{out}_netlist.log"), timeout, env)
    renamed = rename_clashing_instances(Path(f"{out}.v"))

    cells = {}
    for line in Path(f"{out}.cells").read_text().splitlines():
        name, signals = line.split()
        cells[name] = int(signals)
    flops = {}
    for line in Path(f"{out}.flops").read_text().splitlines():
        if line.strip():
            name, master = line.rsplit(" ", 1)
            flops[name] = master
    clashing = set(renamed) & set(flops)
    if clashing:
        raise CheckError(f"scan flop {sorted(clashing)[0]} is named as a net")
    ports = [line.split() for line in Path(f"{out}.ports").read_text().splitlines()]
    return cells, flops, ports


def match_flops(chains, flops, where):
    """Every scan flop on one chain, and every listed instance a scan flop"""
    listed = [flop[0] for chain in chains.values() for flop in chain]
    missing = [flop for flop in listed if flop not in flops]
    if missing:
        raise CheckError(f"{len(missing)} listed flops are no scan flops of {where}, "
                         f"first {missing[0]}")
    if len(set(listed)) != len(listed):
        raise CheckError(f"a flop of {where} is listed twice")
    if len(listed) != len(flops):
        raise CheckError(f"{len(flops) - len(listed)} scan flops of {where} are on no chain")


def write_cell_models(masters, path):
    """Models named as the netlist's masters, each from its RVT twin; physical cells are empty"""
    files = sorted(STDCELL_DIR.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not files:
        raise CheckError(f"no RVT cell models in {STDCELL_DIR}")
    modules = {}
    primitives = {}
    for model in files:
        text = model.read_text()
        for match in re.finditer(r"^module (\w+) \(.*?^endmodule", text, re.S | re.M):
            modules[match[1]] = match[0]
        for match in re.finditer(r"^primitive (\w+) \(.*?^endprimitive", text, re.S | re.M):
            primitives[match[1]] = match[0]

    lines = ["// Written by scripts/scan_shift.py from the platform's RVT cell models",
             "`timescale 1ns/10ps", *primitives.values()]
    for master, signals in sorted(masters.items()):
        match = VT_SUFFIX.match(master)
        if not match:
            raise CheckError(f"no model for {master}")
        if signals == 0:
            lines.append(f"module {master} ();\nendmodule")
            continue
        twin = f"{match[1]}_ASAP7_75t_R"
        if twin not in modules:
            raise CheckError(f"no model for {master} ({twin} is not among the RVT models)")
        text = modules[twin].replace(f"module {twin} ", f"module {master} ", 1)
        if "altos_dff" in text:
            text, count = re.subn(r"^(\s*)buf \((QN?),", rf"\1buf #({CLOCK_TO_Q}) (\2,", text,
                                  flags=re.M)
            if count != 1:
                raise CheckError(f"cannot find the output of flop model {twin}")
        lines.append(text)
    path.write_text("\n".join(lines) + "\n")


def port_widths(ports):
    widths = {}
    for name, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, 0)
        width, _ = widths.get(base, (0, direction))
        widths[base] = (max(width, index + 1), direction)
    return widths


def stream_bits(count):
    bits = [1] + [0] * (WALK - 1) + [0] + [1] * (WALK - 1)
    state = 0xACE1
    while len(bits) < count:
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:count]


def write_testbench(path, top, widths, chains, cycles, work):
    """Other inputs held at 0, scan_out logged at every edge and the flops at the last ones"""
    scan_width = widths["scan_in"][0]
    inputs = [f"    .{base}({width}'b0)," for base, (width, direction) in sorted(widths.items())
              if direction == "INPUT" and base not in ("clk", "scan_en", "scan_in")]
    lines = [
        "// Written by scripts/scan_shift.py",
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "  reg clk = 1'b0;",
        f"  reg [{scan_width - 1}:0] scan_in = {scan_width}'b0;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        f"  reg stream [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {top} dut (",
        *inputs,
        "    .clk(clk),",
        "    .scan_en(1'b1),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out)",
        "  );",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  task snapshot;",
        "    begin",
    ]
    for bit, chain in sorted(chains.items()):
        refs = ", ".join(f"dut.{chain.prefix}\\{name} .QN" for name, _, _ in chain.flops)
        lines.append(f'      $fwrite(log, "S %0d {bit} %b\\n", cycle, {{{refs}}});')
    lines += [
        "    end",
        "  endtask",
        "",
        "  initial begin",
        f'    $readmemb("{work}/stream.mem", stream);',
        f'    log = $fopen("{work}/shift.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      scan_in = {{{scan_width}{{stream[cycle]}}}};",
        "      @(posedge clk);",
        "      #2;",
        '      $fwrite(log, "O %0d %b\\n", cycle, scan_out);',
        f"      if (cycle >= {cycles - SNAPSHOTS}) snapshot;",
        "    end",
        '    $fwrite(log, "E\\n");',
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def read_shift_log(path, cycles, scan_width, chains):
    if not path.is_file():
        raise CheckError(f"the simulation wrote no {path}")
    outputs = {}
    snapshots = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields == ["E"]:
            ended = True
        elif len(fields) == 3 and fields[0] == "O" and len(fields[2]) == scan_width:
            outputs[int(fields[1])] = fields[2]
        elif len(fields) == 4 and fields[0] == "S" and int(fields[2]) in chains \
                and len(fields[3]) == len(chains[int(fields[2])].flops):
            snapshots[(int(fields[1]), int(fields[2]))] = fields[3]
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not ended or sorted(outputs) != list(range(cycles)):
        raise CheckError(f"{path} is incomplete")
    return outputs, snapshots


def judge_chain(bit, chain, stream, outputs, snapshots, scan_width, cycles):
    length = len(chain.flops)
    straight = "".join(str(value) for value in stream)
    flipped = "".join(str(1 - value) for value in stream)
    expected, opposite = (flipped, straight) if chain.inverted else (straight, flipped)
    seen = "".join(outputs[cycle][scan_width - 1 - bit] for cycle in range(cycles))
    problems = []

    # A bit loaded at edge t comes out at edge t + length - 1
    window = seen[length - 1:]
    if window != expected[:len(window)]:
        unknown = window.count("x") + window.count("z")
        wrong = sum(1 for got, want in zip(window, expected) if got != want)
        problems.append(f"{wrong} of {len(window)} bits out wrong ({unknown} X or Z)")
        for delay in range(1, cycles - WALK):
            late = seen[delay - 1:]
            if late == expected[:len(late)]:
                problems.append(f"the stream came out after {delay} edges")
                break
            if late == opposite[:len(late)]:
                problems.append(f"the stream came out inverted after {delay} edges")
                break

    # Flop p holds the bit of edge t - p with the report's inversion, and QN shows its inverse
    missed = set()
    for cycle in range(cycles - SNAPSHOTS, cycles):
        values = snapshots.get((cycle, bit))
        if values is None:
            raise CheckError(f"no snapshot of chain {bit} at edge {cycle}")
        for position, (name, load, _) in enumerate(chain.flops):
            if values[position] != str(stream[cycle - position] ^ load ^ 1):
                missed.add(position)
    if missed:
        first = min(missed)
        problems.append(f"{len(missed)} flops held the wrong bit, first at position {first} "
                        f"({chain.flops[first][0]})")
    return problems


def check(args):
    level = args.level
    work = args.work
    own_chains = read_chain_report(args.report)

    # The top links in the bank's netlist, written side by side with its own
    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(write_netlist, args.db, work / level, args.full, args.timeout)]
        if level == "rob_top":
            bank_chains = read_chain_report(args.bank_report)
            jobs.append(pool.submit(write_netlist, args.bank_db, work / "rob_bank", args.full,
                                    args.timeout))
        results = [job.result() for job in jobs]
    cells, flops, ports = results[0]
    match_flops(own_chains, flops, args.db)
    widths = port_widths(ports)
    if "scan_in" not in widths or "scan_out" not in widths:
        raise CheckError(f"{args.db} has no scan_in or scan_out port")
    scan_width = widths["scan_in"][0]
    sources = [work / f"{level}.v"]
    chains = {bit: Chain(f"chain {bit}", "", flops_of) for bit, flops_of in own_chains.items()}

    # Each bank's chains follow the top's own, in bank order and on the bank's numbers
    if level == "rob_top":
        bank_cells, bank_flops, _ = results[1]
        match_flops(bank_chains, bank_flops, args.bank_db)
        sources.append(work / "rob_bank.v")
        for master, signals in bank_cells.items():
            cells.setdefault(master, signals)
        own = len(own_chains)
        per_bank = len(bank_chains)
        if own + len(BANKS) * per_bank != scan_width or sorted(own_chains) != list(range(own)):
            raise CheckError(f"{own} own chains and {len(BANKS)} x {per_bank} bank chains "
                             f"do not fill {scan_width} scan bits")
        for number, bank in enumerate(BANKS):
            for chain, flops_of in bank_chains.items():
                chains[own + per_bank * number + chain] = \
                    Chain(f"{bank} chain {chain}", f"{bank}.", flops_of)
    elif max(own_chains) >= scan_width:
        raise CheckError(f"chain {max(own_chains)} has no scan_in port")

    macros = [master for master in cells if not VT_SUFFIX.match(master)]
    write_cell_models({master: signals for master, signals in cells.items()
                       if master not in macros}, work / "cells.v")
    for macro in macros:
        if macro == "rob_bank" and level == "rob_top":
            continue
        model = MACRO_DIR / f"{macro}.v"
        if not model.is_file():
            raise CheckError(f"no model for macro {macro}")
        sources.append(model)

    cycles = max(len(chain.flops) for chain in chains.values()) + TAIL
    stream = stream_bits(cycles)
    (work / "stream.mem").write_text("\n".join(str(bit) for bit in stream) + "\n")
    write_testbench(work / "scan_shift_tb.v", level, widths, chains, cycles, work)

    simulation = work / "scan_shift_tb.vvp"
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(simulation),
         str(work / "scan_shift_tb.v"), str(work / "cells.v"), *map(str, sources)],
        work / "iverilog.log", args.timeout)
    (work / "shift.txt").unlink(missing_ok=True)
    run(["vvp", "-n", str(simulation)], work / "vvp.log", args.timeout)
    outputs, snapshots = read_shift_log(work / "shift.txt", cycles, scan_width, chains)

    failing = 0
    for bit, chain in sorted(chains.items()):
        problems = judge_chain(bit, chain, stream, outputs, snapshots, scan_width, cycles)
        verdict = "FAIL: " + "; ".join(problems) if problems else "PASS"
        print(f"scan bit {bit} ({chain.label}): length {len(chain.flops)}, {verdict}")
        failing += bool(problems)
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rob_bank", "rob_top"])
    parser.add_argument("--db", type=Path, help="placed database (default build/LEVEL/5_dplace.odb)")
    parser.add_argument("--report", type=Path, help="chain report (default the level's scan_chains.txt)")
    parser.add_argument("--bank-db", type=Path, help="the bank's database, linked in at the top")
    parser.add_argument("--bank-report", type=Path, help="the bank's chain report")
    parser.add_argument("--work", type=Path, help="work folder (default build/LEVEL/scan_shift)")
    parser.add_argument("--full", action="store_true",
                        help="simulate the whole netlist, not only the shift cones")
    parser.add_argument("--timeout", type=int, default=TOOL_SECONDS, help="seconds for each tool")
    args = parser.parse_args()

    level = args.level
    args.db = args.db or BUILD_DIR / level / "5_dplace.odb"
    args.report = args.report or BUILD_DIR / level / "reports/scan_chains.txt"
    args.bank_db = args.bank_db or BUILD_DIR / "rob_bank/5_dplace.odb"
    args.bank_report = args.bank_report or BUILD_DIR / "rob_bank/reports/scan_chains.txt"
    args.work = args.work or BUILD_DIR / level / "scan_shift"
    args.work.mkdir(parents=True, exist_ok=True)

    name = f"scan_shift_{level}"
    try:
        failing = check(args)
    except CheckError as error:
        print(f"error: {error}")
        print(f"{name}: failing_chains unknown FAIL")
        return 1
    print(f"{name}: failing_chains {failing} {'FAIL' if failing else 'PASS'}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
