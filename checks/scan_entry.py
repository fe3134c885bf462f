#!/usr/bin/env python3
"""Proof that the banks ignore scan_in while scan_en is low.

The top's func constraints drop the setup check on every bank's scan_in pin.
That holds only if scan_in reaches nothing but the SI pin of scan flops whose
SE pin is scan_en itself, so that with scan_en low the flop takes D. We walk
the final netlists: in the bank, from the scan_in port forward and from each
SE pin back, through non-inverting buffers only; at the top, from each bank's
scan_en pin back to the scan_en port.
"""

import argparse
import collections
import re
import sys

import netlist

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7")


class EntryError(Exception):
    pass


class Nets:
    def __init__(self, module):
        self.alias = {}
        for left, right in module["assigns"]:
            self.alias[netlist.plain(left)] = netlist.plain(right)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, pins in module["instances"]:
            for pin, net in pins.items():
                if not net:
                    continue
                net = self.canonical(net)
                if pin in OUTPUTS:
                    self.driver[net] = (master, name, pin)
                else:
                    self.loads[net].append((master, name, pin, pins))

    def canonical(self, net):
        net = netlist.plain(net.strip())
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def forward(self, net):
        """Loads of net, seen through non-inverting buffers."""
        result = []
        for master, name, pin, pins in self.loads[self.canonical(net)]:
            if BUFFER.match(master):
                result.extend(self.forward(pins["Y"]))
            else:
                result.append((master, name, pin, pins))
        return result

    def source(self, net):
        """The port or output pin that drives net, seen back through non-inverting buffers."""
        net = self.canonical(net)
        while net in self.driver:
            master, name, pin = self.driver[net]
            if not BUFFER.match(master):
                return f"{name}/{pin} ({master})"
            pins = next(p for m, n, p in self.instances if n == name)
            net = self.canonical(pins["A"])
        return net

    def bind(self, module):
        self.instances = module["instances"]
        return self


def check_bank(path):
    modules = netlist.read(path)
    if "pbm_bank" not in modules:
        raise EntryError(f"pbm_bank is not in {path}")
    nets = Nets(modules["pbm_bank"]).bind(modules["pbm_bank"])
    loads = nets.forward("scan_in")
    if not loads:
        raise EntryError("the bank's scan_in drives nothing")
    lines = []
    for master, name, pin, pins in loads:
        if not SCAN_FLOP.match(master) or pin != "SI":
            raise EntryError(f"scan_in reaches {name}/{pin} ({master}), not the SI pin of a scan flop")
        enable = nets.source(pins.get("SE", ""))
        if enable != "scan_en":
            raise EntryError(f"{name}/SE comes from {enable}, not from the scan_en port through buffers")
        lines.append(f"bank: scan_in reaches only {name}/SI, whose SE is the scan_en port through buffers")
    return lines


def check_top(path):
    modules = netlist.read(path)
    if "pbm_top" not in modules:
        raise EntryError(f"pbm_top is not in {path}")
    module = modules["pbm_top"]
    nets = Nets(module).bind(module)
    lines = []
    banks = [(name, pins) for master, name, pins in module["instances"] if master == "pbm_bank"]
    if len(banks) != 8:
        raise EntryError(f"{len(banks)} banks in the top, not 8")
    for name, pins in sorted(banks):
        enable = nets.source(pins.get("scan_en", ""))
        if enable != "scan_en":
            raise EntryError(f"{name}/scan_en comes from {enable}, not from the scan_en port through buffers")
        lines.append(f"top: {name}/scan_en is the scan_en port through buffers")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        lines = check_bank(args.bank_netlist) + check_top(args.top_netlist)
        lines.append("PASS: scan entry: with scan_en low every bank's first scan flop takes D, never scan_in")
    except (OSError, netlist.NetlistError, EntryError, KeyError, StopIteration) as error:
        lines = [f"FAIL: scan entry: {error!r}"]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if lines[-1].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
