#!/usr/bin/env python3
"""The hand-off's shift models time every scan pin at every corner."""
import argparse
import re
import sys

from compare_models import read_model

SCAN_CHAINS = 16


def arcs_by_pin(path):
    tables, _ = read_model(path)
    arcs = {}
    for (pin, related, kind, table), values in tables.items():
        if kind and values:
            arcs.setdefault(pin, set()).add((related, kind.split()[0]))
    return arcs


def check(path):
    """Return the faults of one shift model, an empty list when it passes."""
    arcs = arcs_by_pin(path)
    faults = []
    for chain in range(SCAN_CHAINS):
        clock = "pclk" if chain == SCAN_CHAINS - 1 else "clk"
        scan_in = f"scan_in[{chain}]"
        for kind in ("setup_rising", "hold_rising"):
            if (clock, kind) not in arcs.get(scan_in, set()):
                faults.append(f"{scan_in} has no {kind} arc to {clock}")
        scan_out = f"scan_out[{chain}]"
        if (clock, "rising_edge") not in arcs.get(scan_out, set()):
            faults.append(f"{scan_out} has no clock-to-output arc from {clock}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="shift models, one a corner")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if every model fails")
    args = parser.parse_args()

    failed = 0
    for path in args.models:
        if not re.search(r"_shift_(ss|tt|ff)\.lib$", path) and not args.expect_fail:
            print(f"{path}: not a shift model")
            return 1
        faults = check(path)
        for fault in faults[:5]:
            print(f"{path}: {fault}")
        if len(faults) > 5:
            print(f"{path}: {len(faults) - 5} more faults")
        print(f"{path}: {'FAIL' if faults else 'pass'}, {SCAN_CHAINS} chains")
        failed += bool(faults)

    if args.expect_fail:
        print("SHIFT MODELS FAIL AS EXPECTED" if failed == len(args.models) else "SHIFT MODELS: a bad model passed")
        return 0 if failed == len(args.models) else 1
    print("SHIFT MODELS PASS" if not failed else "SHIFT MODELS FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
