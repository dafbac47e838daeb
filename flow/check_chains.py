#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import sys

from check_floorplan import FLOW, chain_ports, check_scan, check_spare, lef_files, read_def, read_lef_sizes, read_settings


class Results:
    """Outcomes by check name, written as one line a check once all have run."""

    def __init__(self):
        self.outcomes = {}

    def check(self, name, ok, detail):
        self.outcomes.setdefault(name, []).append((ok, detail))

    def failed(self):
        return [name for name, outcomes in self.outcomes.items() if not all(ok for ok, _ in outcomes)]

    def write(self):
        for name, outcomes in self.outcomes.items():
            faults = [detail for ok, detail in outcomes if not ok]
            for detail in faults:
                print(f"FAIL {name}: {detail}")
            if not faults:
                print(f"PASS {name}: {len(outcomes)} checked")


def read_listing(path):
    """Chains of a listing by scan_in port: its clock and its flops in order."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit():
            raise ValueError(f"{path}:{number}: expected 'scan_in clock position flop', got '{line.strip()}'")
        scan_in, clock, position, flop = fields
        listed_clock, order = chains.setdefault(scan_in, (clock, []))
        if clock != listed_clock or int(position) != len(order) + 1:
            raise ValueError(f"{path}:{number}: {scan_in} expects clock {listed_clock} and position "
                             f"{len(order) + 1}, got '{line.strip()}'")
        order.append(flop)
    return chains


def difference(traced, listed):
    for position, (found, expected) in enumerate(zip(traced, listed), 1):
        if found != expected:
            return f"position {position} holds {found} in the DEF and {expected} in the listing"
    return f"{len(traced)} flops in the DEF and {len(listed)} in the listing"


def check_listing(chains, traced, listing, report):
    """Every chain as traced in the DEF equals the listing's, flop for flop."""
    ports = {scan_in: clock for clock, inputs in chains.items() for scan_in in inputs}
    extra = sorted(set(listing) - set(ports))
    report.check("chain as listed", not extra, f"the listing has chains on {extra}, which the setup does not name")
    for scan_in, clock in ports.items():
        listed_clock, listed = listing.get(scan_in, (None, []))
        order = traced[scan_in]
        if listed_clock is None:
            report.check("chain as listed", False, f"{scan_in} is not in the listing")
        elif listed_clock != clock:
            report.check("chain as listed", False, f"{scan_in} is listed on {listed_clock}, the setup puts it on {clock}")
        elif order is None:
            report.check("chain as listed", False, f"{scan_in} has no chain to compare in the DEF")
        else:
            report.check("chain as listed", order == listed, f"{scan_in}: {difference(order, listed)}")


def check_balance(chains, traced, clocks, report):
    """A clock's chains differ by one flop at most and hold exactly its flops."""
    for clock, inputs in chains.items():
        lengths = {scan_in: len(traced[scan_in]) for scan_in in inputs if traced[scan_in] is not None}
        if len(lengths) > 1:
            report.check("chain balance", max(lengths.values()) - min(lengths.values()) <= 1,
                         f"{clock} chains of {min(lengths.values())} to {max(lengths.values())} flops ({lengths})")
        held = {flop for scan_in in inputs for flop in traced[scan_in] or []}
        own = {flop for flop, source in clocks.items() if source == clock}
        foreign, absent = sorted(held - own), sorted(own - held)
        wrong = ([f"hold {len(foreign)} flops of other clocks, such as {foreign[:3]}"] if foreign else []) + \
            ([f"leave out {len(absent)} {clock} flops, such as {absent[:3]}"] if absent else [])
        report.check("chain domain", not wrong, f"the {clock} chains {' and '.join(wrong)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, metavar="DEF")
    parser.add_argument("--listing", required=True, help="chain listing: scan_in, clock, position and flop a line")
    parser.add_argument("--setup", help="settings with scan_chains (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--hold-buffers", action="store_true",
                        help="a synchronizer's stages may have hold buffers between them")
    args = parser.parse_args()

    setup = args.setup or os.path.join(FLOW, args.level, "setup.tcl")
    lefs = lef_files("", [])
    for path in [args.def_path, args.listing, setup] + lefs:
        if not os.path.exists(path):
            print(f"FAIL input: {path} is missing")
            return 1
    try:
        listing = read_listing(args.listing)
    except ValueError as error:
        print(f"FAIL input: {error}")
        return 1
    settings = read_settings(setup)
    chains = chain_ports(settings["scan_chains"])
    design = read_def(args.def_path)

    # Only the set of tied spare flops is used here. The spare checks' own
    # findings are dropped, because the floorplan check reports them.
    with contextlib.redirect_stdout(io.StringIO()):
        tied = check_spare(design, read_lef_sizes(lefs), Results())

    report = Results()
    traced, clocks = check_scan(design, settings, design["components"], report, tied, args.hold_buffers)
    check_listing(chains, traced, listing, report)
    check_balance(chains, traced, clocks, report)

    label = f"{args.level} {os.path.basename(args.def_path)}"
    lengths = [f"{scan_in} {clock} {len(traced[scan_in]) if traced[scan_in] is not None else 'broken'}"
               for clock, inputs in chains.items() for scan_in in inputs]
    print(f"{label}: {', '.join(lengths)}")
    report.write()
    failed = report.failed()
    print(f"{label}: {len(report.outcomes) - len(failed)} checks passed, {len(failed)} failed")
    print(f"CHAINS {'FAIL' if failed else 'PASS'} {label}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
