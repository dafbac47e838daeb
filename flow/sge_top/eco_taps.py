#!/usr/bin/env python3
"""Functions of the decode nets that the release 1.3 ECO taps, by simulation.

Each tap's cone in the start netlist must reach no source but the address
ports apb_paddr[11:2]. The netlist is then simulated over all 1,024 values
of those ten bits at once, with each cell's function from the kit's
Liberty, and each tap must equal its term on every one of them.
"""
import argparse
import glob
import gzip
import os
import re
import sys

LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
ADDRESS_BITS = range(2, 12)
PATTERNS = 1 << len(ADDRESS_BITS)
MASK = (1 << PATTERNS) - 1
SEQUENTIAL = ("SDF", "DFF", "ICG", "TIE", "DHL", "DLL")

# Taps of the ECO script and the terms they must carry, over the port
# address bits apb_paddr[11:2]
TAPS = {
    "unmapped": "u_regs.u_apb._0291_",
    "word_0_or_1": "u_regs.u_apb._0301_",
}


def cell_functions():
    functions = {}
    paths = glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_TT_nldm_*.lib*"))
    if not paths:
        sys.exit(f"taps: no Liberty in {LIBERTY}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body)
            functions[cell] = dict(pins)
    return functions


def as_python(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', text)


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);"
    for match in re.finditer(pattern, text):
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        sys.exit(f"taps: no instance read from {path}")
    return instances


class Simulation:
    def __init__(self, instances, functions):
        self.values = {}
        self.drivers = {}
        self.functions = functions
        for name, (cell, pins) in instances.items():
            function = functions.get(cell)
            if function and not cell.startswith(SEQUENTIAL) and all(pin in pins for pin in function):
                for pin in function:
                    self.drivers[pins[pin]] = (cell, pins)

    def support(self, net):
        sources, seen, todo = set(), set(), [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.drivers:
                sources.add(net)
                continue
            cell, pins = self.drivers[net]
            todo += [other for pin, other in pins.items() if pin not in self.functions[cell]]
        return sources

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.drivers:
                raise KeyError(f"{top} is a source outside the address")
                stack.pop()
                continue
            cell, pins = self.drivers[top]
            function = self.functions[cell]
            inputs = [net for pin, net in pins.items() if pin not in function]
            waiting = [net for net in inputs if net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            v = {pin: self.values[net] for pin, net in pins.items() if pin not in function}
            for pin, expression in function.items():
                self.values[pins[pin]] = eval(as_python(expression)) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the start netlist of the top")
    parser.add_argument("--swap", action="append", default=[], help="TAP:NET, a wrong tap for the failing case")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if some tap fails")
    parser.add_argument("-o", "--out", help="report")
    args = parser.parse_args()

    taps = dict(TAPS)
    for entry in args.swap:
        tap, net = entry.split(":", 1)
        taps[tap] = net
    instances = read_netlist(args.netlist)
    simulation = Simulation(instances, cell_functions())

    # Every value of the ten address bits, one a pattern
    address = {}
    for index, bit in enumerate(ADDRESS_BITS):
        address[bit] = sum(1 << pattern for pattern in range(PATTERNS) if pattern >> index & 1)
        simulation.values[f"apb_paddr[{bit}]"] = address[bit]
    high = 0
    for bit in range(6, 12):
        high |= address[bit]
    terms = {
        "unmapped": high | (address[5] & address[4]),
        "word_0_or_1": ~(high | address[5] | address[4] | address[3]) & MASK,
    }

    lines = []
    failed = 0
    for tap, net in sorted(taps.items()):
        if net not in simulation.drivers:
            lines.append(f"FAIL {tap}: {net} has no combinational driver")
            failed += 1
            continue
        outside = sorted(simulation.support(net) - set(simulation.values))
        if outside:
            lines.append(f"FAIL {tap}: {net} depends on more than the address, such as {outside[:3]}")
            failed += 1
            continue
        same = simulation.value(net) == terms[tap]
        failed += not same
        lines.append(f"{'PASS' if same else 'FAIL'} {tap}: {net} {'equals' if same else 'differs from'} its term over the"
                     f" {PATTERNS} address values")
    verdict = "TAPS FAIL" if failed else "TAPS PASS"
    lines.append(verdict)
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.expect_fail:
        print("wrong tap refused as expected" if failed else "wrong tap NOT refused")
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
