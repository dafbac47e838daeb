#!/usr/bin/env python3
import argparse
import random
import re
import sys

WIDTH = 16
LEAST_WINDOW = 32  # bits compared before a delay counts as seen

# TOP CHAIN MAP
# Each level's chains by their scan_in bit in that level's own listing, and
# the top scan_in bit they reach through the partition's pins.
CHAIN_MAP = {
    "sge_tile": {2 * tile + local: local for tile in range(4) for local in range(2)},
    "sge_merge": {8: 0, 9: 1},
    "sge_top": {bit: bit for bit in range(10, 16)},
}
CLOCKS = {bit: "pclk" if bit == 15 else "clk" for bit in range(WIDTH)}


# LISTINGS
def read_listing(path):
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: expected 'scan_in clock position flop'")
            scan_in, clock, position, flop = fields
            bit = int(re.fullmatch(r"scan_in\[(\d+)\]", scan_in).group(1))
            chains.setdefault(bit, []).append((int(position), clock, flop))
    return chains


def chain_table(listings):
    """Length, clock and flops of each top chain, and the listing faults found."""
    table = {}
    faults = []
    for level, path in listings.items():
        chains = read_listing(path)
        wanted = set(CHAIN_MAP[level].values())
        if set(chains) != wanted:
            faults.append(f"{path}: chains {sorted(chains)}, expected {sorted(wanted)}")
        for top_bit, local_bit in CHAIN_MAP[level].items():
            members = chains.get(local_bit, [])
            positions = [position for position, _, _ in members]
            clocks = sorted({clock for _, clock, _ in members})
            if positions != list(range(1, len(members) + 1)):
                faults.append(f"{path}: scan_in[{local_bit}] positions are not 1 to {len(members)} in order")
            if clocks != [CLOCKS[top_bit]]:
                faults.append(f"{path}: scan_in[{local_bit}] is clocked by {clocks}, expected {CLOCKS[top_bit]}")
            if members and re.search(r"\.meta\b|\.meta\$", members[-1][2]):
                faults.append(f"{path}: scan_in[{local_bit}] ends on the synchronizer stage {members[-1][2]}")
            table[top_bit] = {"level": level, "local": local_bit, "length": len(members),
                              "flops": [flop for _, _, flop in members]}
    missing = sorted(set(range(WIDTH)) - set(table))
    if missing:
        faults.append(f"no listing gives top chains {missing}")
    return table, faults


def listing_arguments(parser):
    for level in CHAIN_MAP:
        parser.add_argument(f"--{level.split('_')[1]}", required=True, metavar="LISTING",
                            help=f"scan chain listing of {level}")


def listings_of(args):
    return {level: getattr(args, level.split("_")[1]) for level in CHAIN_MAP}


# PATTERN
# Every chain gets bits of its own, so that two chains of equal length that
# were swapped at the pins would not pass.
def make_pattern(args):
    table, faults = chain_table(listings_of(args))
    if faults:
        raise SystemExit("\n".join(faults))
    cycles = max(entry["length"] for entry in table.values()) + args.margin
    generator = random.Random(args.seed)
    with open(args.output, "w") as out:
        for _ in range(cycles):
            out.write(f"{generator.getrandbits(WIDTH):0{WIDTH}b}\n")
    print(f"{cycles} cycles, longest chain {cycles - args.margin}, margin {args.margin}")


# CHECK
def columns(path):
    """One string a chain, character j taken from line j of a file of 16-bit words."""
    with open(path) as words:
        lines = [line.strip().lower() for line in words if line.strip()]
    for number, line in enumerate(lines, 1):
        if len(line) != WIDTH:
            raise SystemExit(f"{path}:{number}: expected {WIDTH} bits, got '{line}'")
    return ["".join(line[WIDTH - 1 - bit] for line in lines) for bit in range(WIDTH)]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def observe(sent, seen):
    """Smallest delay and inversion under which seen repeats sent, or None."""
    flipped = invert(sent)
    for delay in range(1, len(seen) - LEAST_WINDOW + 1):
        window = seen[delay:]
        if window == sent[:len(window)]:
            return delay, 0
        if window == flipped[:len(window)]:
            return delay, 1
    return None


def check(args):
    table, faults = chain_table(listings_of(args))
    sent = columns(args.pattern)
    seen = columns(args.samples)
    if len(seen[0]) != len(sent[0]) + 1:
        faults.append(f"{args.samples}: {len(seen[0])} samples, expected {len(sent[0]) + 1}")

    failed = set()
    print(f"{'chain':>5}  {'level':<9} {'clock':<5} {'length':>6}  {'seen':>6}  {'inverted':<8} result")
    for bit in range(WIDTH):
        entry = table.get(bit)
        if entry is None:
            failed.add(bit)
            continue
        length = entry["length"]
        parity = length % 2
        expected = invert(sent[bit]) if parity else sent[bit]
        arrived = seen[bit][length:]
        exact = length > 0 and len(arrived) >= LEAST_WINDOW and arrived == expected[:len(arrived)]
        observed = (length, parity) if exact else observe(sent[bit], seen[bit])
        if observed is None:
            unknown = seen[bit].count("x") + seen[bit].count("z")
            result = f"FAIL pattern never seen ({unknown} of {len(seen[bit])} samples unknown)"
            shown = ("-", "-")
        else:
            shown = (str(observed[0]), "yes" if observed[1] else "no")
            result = "ok" if observed == (length, parity) else "FAIL length or inversion differs"
        if result != "ok":
            failed.add(bit)
        print(f"{bit:>5}  {entry['level']:<9} {CLOCKS[bit]:<5} {length:>6}  {shown[0]:>6}  {shown[1]:<8} {result}")

    for fault in faults:
        print(f"FAIL {fault}")
    if args.expect_fail is not None:
        expected = {int(bit) for bit in args.expect_fail.split(",")}
        if faults or failed != expected:
            print(f"SCAN SHIFT expected failures on chains {sorted(expected)}, "
                  f"got {sorted(failed)}{' and listing faults' if faults else ''}")
            return 1
        print(f"SCAN SHIFT FAILS AS EXPECTED on chains {sorted(failed)}")
        return 0
    if faults or failed:
        print(f"SCAN SHIFT FAIL on chains {sorted(failed)}")
        return 1
    print("SCAN SHIFT PASS")
    return 0


# FAULTS
# A copy of a partition netlist with one chain link changed: 'skip' takes the
# flop after the chosen one from the chosen one's SI, so the chain is one
# flop shorter, and 'cut' ties the chosen flop's SI low.
def instance_span(text, flop):
    escaped = re.escape(flop)
    match = re.search(rf"^\s*\w+\s+(\\{escaped} |{escaped}\s)\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"flop {flop} is not in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def scan_input(text, span):
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, *span)
    if not match:
        raise SystemExit(f"no SI connection in '{text[span[0]:span[1]]}'")
    return match


def make_fault(args):
    chains = read_listing(args.chains)
    flops = [flop for _, _, flop in sorted(chains[args.chain])]
    position = args.position or len(flops) // 2
    with open(args.netlist) as netlist:
        text = netlist.read()
    chosen = scan_input(text, instance_span(text, flops[position - 1]))
    if args.kind == "skip":
        target = scan_input(text, instance_span(text, flops[position]))
        source = chosen.group(1)
    else:
        target = chosen
        source = "1'b0"
    text = text[:target.start(1)] + source + text[target.end(1):]
    with open(args.output, "w") as out:
        out.write(text)
    print(f"{args.kind} at scan_in[{args.chain}] position {position} of {len(flops)} ({flops[position - 1]})")


def main():
    parser = argparse.ArgumentParser(description="Scan shift test of the top netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    pattern = commands.add_parser("pattern", help="write the shift pattern, one 16-bit word a cycle")
    listing_arguments(pattern)
    pattern.add_argument("--margin", type=int, default=64)
    pattern.add_argument("--seed", type=int, default=1)
    pattern.add_argument("-o", "--output", required=True)

    compare = commands.add_parser("check", help="compare recorded scan outputs with the pattern")
    listing_arguments(compare)
    compare.add_argument("--pattern", required=True)
    compare.add_argument("--samples", required=True)
    compare.add_argument("--expect-fail", metavar="BITS", help="pass only if exactly these chains fail")

    fault = commands.add_parser("fault", help="copy a netlist with one chain link changed")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--chains", required=True, help="the netlist's chain listing")
    fault.add_argument("--chain", type=int, required=True, help="scan_in bit in that listing")
    fault.add_argument("--position", type=int, help="flop position, 1 first (default the middle)")
    fault.add_argument("--kind", choices=("skip", "cut"), required=True)
    fault.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    if args.command == "pattern":
        make_pattern(args)
    elif args.command == "check":
        sys.exit(check(args))
    else:
        make_fault(args)


if __name__ == "__main__":
    main()
