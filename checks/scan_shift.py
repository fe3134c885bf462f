#!/usr/bin/env python3
"""Scan shift simulation of the final netlists with cell models built from the kit's Liberty.

We trace every chain through the netlist to find its length and its inversion
(SDFH has only QN, so each flop inverts), shift a pattern longer than the
chain through all chains at once in Verilator with scan_en high, and check
that each scan_out returns the pattern after exactly the chain length.
"""

import argparse
import collections
import gzip
import os
import random
import re
import shutil
import signal
import subprocess
import sys

import netlist

STAGES = {
    "flop": (re.compile(r"^SDFH"), "SI", "QN", 1, True),
    "latch": (re.compile(r"^DLL"), "D", "Q", 0, False),
}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PERIOD = 10


class ChainError(Exception):
    pass


def net_name(text):
    return netlist.plain(text.strip()).strip()


class Level:
    """Loads of every net of one flat module, and the length of a block's chain."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.alias = {}
        for lhs, rhs in module["assigns"]:
            self.alias[net_name(lhs)] = net_name(rhs)
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for master, name, pins in module["instances"]:
            for pin, net in pins.items():
                net = self.canonical(net_name(net))
                if master in blocks or pin not in OUTPUTS:
                    self.loads[net].append((master, name, pin))
                if master not in blocks and pin in OUTPUTS:
                    self.drivers[(name, pin)] = net
        self.pins = {name: pins for _master, name, pins in module["instances"]}
        for lhs, rhs in module["assigns"]:
            self.loads[self.canonical(net_name(rhs))].append(("assign", net_name(lhs), ""))

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def output_net(self, name, pin):
        if (name, pin) not in self.drivers:
            raise ChainError(f"{name}/{pin} drives no net")
        return self.drivers[(name, pin)]

    def next_stages(self, net, ports):
        """Chain stages reached from a net through buffers and inverters, with their inversion."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ports:
                found.append(("port", current, None, inverted))
            for master, name, pin in self.loads.get(current, []):
                if master == "assign":
                    queue.append((self.canonical(name), inverted))
                    if name in ports:
                        found.append(("port", name, None, inverted))
                elif master in self.blocks:
                    if pin == "scan_in":
                        found.append(("block", name, master, inverted))
                elif BUFFER.match(master) and pin == "A":
                    queue.append((self.output_net(name, "Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    queue.append((self.output_net(name, "Y"), not inverted))
                else:
                    for kind, (pattern, input_pin, _output, _length, _inverts) in STAGES.items():
                        if pattern.match(master) and pin == input_pin:
                            found.append((kind, name, master, inverted))
        return found

    def trace(self, start, ends):
        """Follow one chain from an input port to one of the output ports in ends."""
        net = self.canonical(start)
        length = 0
        inverted = False
        flops = []
        blocks = []
        while True:
            stages = self.next_stages(net, ends)
            if not stages:
                raise ChainError(f"chain from {start} is broken after {length} flops (net {net} reaches no scan stage)")
            if len(stages) > 1:
                names = ", ".join(stage[1] for stage in stages[:4])
                raise ChainError(f"chain from {start} branches at net {net} ({names})")
            kind, name, master, flipped = stages[0]
            inverted ^= flipped
            if kind == "port":
                return {"start": start, "end": name, "length": length, "inverted": inverted, "flops": flops, "blocks": blocks}
            if kind == "block":
                chain = self.blocks[master]
                length += chain["length"]
                inverted ^= chain["inverted"]
                blocks.append(name)
                net = self.canonical(net_name(self.pins[name]["scan_out"]))
                continue
            _pattern, _input, output, stage_length, inverts = STAGES[kind]
            if kind == "flop":
                if name in flops:
                    raise ChainError(f"chain from {start} loops at {name}")
                flops.append(name)
            length += stage_length
            inverted ^= inverts
            net = self.output_net(name, output)


def pattern_bits(length, seed):
    """Alternating bits, a walking one, a walking zero, then random bits, length bits in all."""
    bits = [i % 2 for i in range(16)]
    bits += [1 if i == 7 else 0 for i in range(24)]
    bits += [0 if i == 11 else 1 for i in range(24)]
    generator = random.Random(seed)
    while len(bits) < length:
        bits.append(generator.randint(0, 1))
    return bits[:length]


def port_bits(directions, name):
    direction, width = directions[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


LIBERTY_RELEASES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                    "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
HAND_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_cells.v")
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
JOBS = 4


def liberty_files(liberty_dir):
    files = []
    for vt in ("L", "R", "SL"):
        for group, release in LIBERTY_RELEASES.items():
            path = os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{release}")
            if not os.path.exists(path):
                raise ChainError(f"missing cell library {path}")
            files.append(path)
    return files


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", stream.read(), re.M))


def write_models(files, out_path, work, timeout):
    """Behavioural models of every L, R and SL cell, built by Yosys from the SS Liberty.

    Yosys builds each cell from its function, ff and latch groups. The clock
    gates are described by a statetable, which Yosys skips, so they come from
    our own models instead.
    """
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    script += f"write_verilog -noattr {out_path}\n"
    with open(os.path.join(work, "models.ys"), "w") as stream:
        stream.write(script)
    run(["yosys", "-q", "-s", "models.ys"], work, os.path.join(work, "models.log"), timeout)
    with open(out_path) as stream:
        built = set(re.findall(r"^module\s+(\w+)", stream.read(), re.M))
    with open(HAND_MODELS) as stream:
        hand = set(re.findall(r"^`SCAN_ICG\((\w+)\)", stream.read(), re.M))
    cells = set()
    for path in files:
        cells |= liberty_cells(path)
    missing = sorted(cells - built - hand)
    if missing:
        raise ChainError(f"no model for {len(missing)} cells of the kit, first {missing[0]}")
    return cells


def write_stubs(modules, cells, out_path):
    """Empty modules for physical-only cells (taps, fillers, decaps), which have no Liberty function."""
    defined = set(cells) | set(modules) | set(SRAMS)
    physical = set()
    for module in modules.values():
        for master, name, pins in module["instances"]:
            if master not in defined:
                if pins:
                    raise ChainError(f"no model for {master} (instance {name})")
                physical.add(master)
    with open(out_path, "w") as stream:
        for master in sorted(physical):
            stream.write(f"module {master};\nendmodule\n")


def sram_models(model_dir, names):
    paths = [os.path.join(model_dir, f"{name}.v") for name in names]
    for path in paths:
        if not os.path.exists(path):
            raise ChainError(f"missing SRAM model {path}")
    return paths


def write_bench(path, top, directions, chains, patterns, cycles):
    inputs = [name for name, (direction, _width) in directions.items() if direction == "input"]
    outputs = [name for name, (direction, _width) in directions.items() if direction == "output"]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for name in inputs + outputs:
        width = directions[name][1]
        kind = "reg" if name in inputs else "wire"
        lines.append(f"  {kind} {'[%d:%d] ' % width if width else ''}{name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in inputs + outputs)});")
    lines.append("  integer cycle, log;")
    for index, bits in enumerate(patterns):
        lines.append(f"  reg [{len(bits) - 1}:0] pattern_{index} = {len(bits)}'b{''.join(str(b) for b in reversed(bits))};")
    lines.append("  initial begin")
    for name in inputs:
        value = "'1" if name.endswith("_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    scan_en = 1'b1;")
    lines.append('    log = $fopen("shift.log", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, chain in enumerate(chains):
        bits = len(patterns[index])
        lines.append(f"      {chain['start']} = cycle < {bits} ? pattern_{index}[cycle] : 1'b0;")
    half = CLOCK_PERIOD // 2
    lines.append(f"      #2 core_clk = 1'b1;")
    lines.append(f"      #{half} core_clk = 1'b0;")
    lines.append(f"      #{CLOCK_PERIOD - half - 2};")
    outs = ", ".join(chain["end"] for chain in chains)
    lines.append(f'      $fwrite(log, "%0d{" %b" * len(chains)}\\n", cycle, {outs});')
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run(command, cwd, log, timeout):
    # Verilator leaves make and the compiler behind on a time-out, so the whole group is killed.
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ChainError(f"{command[0]} timed out after {timeout} s (see {log})")
    if process.returncode:
        with open(log) as stream:
            tail = stream.read()[-2000:]
        raise ChainError(f"{command[0]} failed ({process.returncode}):\n{tail}")


def read_shift_log(path, chains):
    observed = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != len(chains) + 1 or not words[0].isdigit() or any(word not in ("0", "1") for word in words[1:]):
                raise ChainError(f"unparsed simulation line in {path}: {line.strip()}")
            observed[int(words[0])] = words[1:]
    return observed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["bank", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bank-netlist", help="the bank's netlist, for the top")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=21600, help="seconds for each tool run")
    args = parser.parse_args()
    if os.path.exists(args.report):
        os.remove(args.report)
    try:
        lines = check(args)
    except (OSError, subprocess.SubprocessError, netlist.NetlistError, ChainError) as error:
        print(f"FAIL: scan {args.level}: {error}")
        with open(args.report, "w") as stream:
            stream.write(f"FAIL: scan {args.level}: {error}\n")
        return 1
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if lines[-1].startswith("PASS") else 1


def check(args):
    # The simulator runs inside the work folder, so every path is made absolute first.
    args.work = os.path.abspath(args.work)
    args.netlist = os.path.abspath(args.netlist)
    if args.bank_netlist:
        args.bank_netlist = os.path.abspath(args.bank_netlist)
    os.makedirs(args.work, exist_ok=True)

    # chains
    bank_path = args.bank_netlist if args.level == "top" else args.netlist
    if not bank_path:
        raise ChainError("the top needs --bank-netlist")
    bank_modules = netlist.read(bank_path)
    if "pbm_bank" not in bank_modules:
        raise ChainError(f"pbm_bank is not in {bank_path}")
    bank_module = bank_modules["pbm_bank"]
    bank_chain = Level(bank_module, {}).trace("scan_in", {"scan_out"})
    bank_flops = [name for master, name, _pins in bank_module["instances"] if master.startswith("SDFH")]
    if len(set(bank_chain["flops"])) != len(bank_flops):
        raise ChainError(f"{len(bank_flops) - len(bank_chain['flops'])} of the bank's scan flops are on no chain")
    sources = [os.path.abspath(bank_path)]
    if args.level == "bank":
        top, module, chains = "pbm_bank", bank_module, [bank_chain]
        all_flops = bank_flops
    else:
        modules = netlist.read(args.netlist)
        if "pbm_top" not in modules:
            raise ChainError(f"pbm_top is not in {args.netlist}")
        top, module = "pbm_top", modules["pbm_top"]
        level = Level(module, {"pbm_bank": bank_chain})
        chains = []
        for k in range(4):
            chain = level.trace(f"scan_in[{k}]", {f"scan_out[{j}]" for j in range(4)})
            expected = [f"u_bank{2 * k}", f"u_bank{2 * k + 1}"]
            if chain["end"] != f"scan_out[{k}]" or chain["blocks"] != expected:
                raise ChainError(f"chain {k} runs through {chain['blocks']} to {chain['end']}, "
                                 f"where scan_out[{k}] after {expected} is expected")
            chains.append(chain)
        all_flops = [name for master, name, _pins in module["instances"] if master.startswith("SDFH")]
        sources.insert(0, os.path.abspath(args.netlist))
    on_chains = {flop for chain in chains for flop in chain["flops"]}
    off = [flop for flop in all_flops if flop not in on_chains]
    if off:
        raise ChainError(f"{len(off)} scan flops are on no chain, first {off[0]}")

    # models and bench
    netlist_modules = dict(bank_modules)
    if args.level == "top":
        netlist_modules.update(modules)
    models = os.path.join(args.work, "cells.v")
    cells = write_models(liberty_files(args.liberty), models, args.work, args.timeout)
    stubs = os.path.join(args.work, "physical.v")
    write_stubs(netlist_modules, cells, stubs)
    srams = sram_models(args.models, SRAMS)
    patterns = [pattern_bits(chain["length"] + 64, seed=index) for index, chain in enumerate(chains)]
    cycles = max(chain["length"] for chain in chains) + max(len(bits) for bits in patterns) + 2
    bench = os.path.join(args.work, "scan_tb.v")
    write_bench(bench, top, module["directions"], chains, patterns, cycles)

    # compile
    # Verilator's default -Os is replaced by a plain -O2 without -march=native, so every host builds the same code.
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True, check=True, timeout=60).stdout.strip()
    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "-j", str(JOBS), "--top-module", "scan_tb", "--timescale", "1ns/1ps",
         "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
         "--Mdir", build, "-o", "scan_tb",
         "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2",
         bench, HAND_MODELS, models, stubs] + srams + sources,
        args.work, os.path.join(args.work, "compile.log"), args.timeout)

    # simulation
    # Verilator has no unknown value, so we shift twice, from all-zero and from all-one registers,
    # and a bit on which the runs differ counts as unknown. Before the chain is full every bit must differ.
    observed_runs = []
    for fill in (0, 1):
        folder = os.path.join(args.work, f"fill{fill}")
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, "shift.log")
        if os.path.exists(log):
            os.remove(log)
        run([os.path.join(build, "scan_tb"), f"+verilator+rand+reset+{fill}"],
            folder, os.path.join(folder, "simulate.log"), args.timeout)
        observed_runs.append(read_shift_log(log, chains))

    # compare
    observed = {}
    for cycle, zeros in observed_runs[0].items():
        ones = observed_runs[1].get(cycle)
        if ones is None:
            raise ChainError(f"cycle {cycle} is missing from the all-one run")
        observed[cycle] = [a if a == b else "x" for a, b in zip(zeros, ones)]
    if len(observed) != cycles or len(observed_runs[1]) != cycles:
        raise ChainError(f"simulation logged {len(observed)} and {len(observed_runs[1])} of {cycles} cycles")
    lines = [f"scan shift of {args.level} ({', '.join(sources)})",
             f"cell models from {args.liberty} (SS) and {HAND_MODELS}, SRAM models from {args.models}",
             f"simulated with {version} from all-zero and all-one registers, scan_en high, {cycles} shift cycles",
             "", "| chain | from | to | flops | inverts | pattern bits | measured length | result |", "|---|---|---|---|---|---|---|---|"]
    misses = []
    for index, chain in enumerate(chains):
        bits = patterns[index]
        length = chain["length"]
        values = [observed[cycle][index] for cycle in range(cycles)]
        expected = []
        for cycle in range(cycles):
            source = cycle - (length - 1)
            expected.append("x" if source < 0 else str(bits[source] ^ chain["inverted"]) if source < len(bits) else None)
        wrong = [cycle for cycle in range(cycles) if expected[cycle] is not None and values[cycle] != expected[cycle]]
        measured = "none"
        for lag in range(cycles - len(bits) + 1):
            if all(values[lag + i] == str(bits[i] ^ chain["inverted"]) for i in range(len(bits))):
                measured = str(lag + 1)
                break
        result = "intact" if not wrong else f"{len(wrong)} cycles wrong, first {wrong[0]}"
        if wrong:
            misses.append(f"chain {chain['start']}: {result}, measured length {measured}, expected {length}")
        lines.append(f"| {index} | {chain['start']} | {chain['end']} | {length} | {'yes' if chain['inverted'] else 'no'} "
                     f"| {len(bits)} | {measured} | {result} |")
        if chain["blocks"]:
            lines.append(f"|   | through {', '.join(chain['blocks'])} ({bank_chain['length']} flops each) | | | | | | |")
    verdict = "FAIL" if misses else "PASS"
    summary = ", ".join(f"{chain['start']} {chain['length']}" for chain in chains)
    lines += ["", f"{verdict}: scan {args.level}: {len(chains)} chains shift intact ({summary})" if not misses
              else f"FAIL: scan {args.level}: " + "; ".join(misses)]
    return lines


if __name__ == "__main__":
    sys.exit(main())
