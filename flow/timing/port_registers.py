#!/usr/bin/env python3
import argparse
import sys


def read_arrivals(path):
    mean = None
    count = 0
    registers = {}
    delayed = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "mean":
            mean, count = float(fields[1]), int(fields[2])
        elif fields[0] == "register":
            name = fields[1].removesuffix("/CLK")
            sides = registers.get(name, ([], None))[0]
            registers[name] = (sides + [fields[2]], float(fields[3]))
        elif fields[0] == "delayed":
            delayed = (fields[1].removesuffix("/CLK"), float(fields[2]), float(fields[3]), float(fields[4]))
    return mean, count, registers, delayed


def write_report(path, mean, count, registers, limit):
    rows = []
    for name, (sides, arrival) in sorted(registers.items()):
        side = "both" if len(sides) > 1 else sides[0]
        rows.append((name, side, arrival - mean))
    worst = max(rows, key=lambda row: abs(row[2]))
    width = max(len(row[0]) for row in rows)
    with open(path, "w") as file:
        file.write(f"{'register':{width}s}  side  offset_ps\n")
        for name, side, offset in rows:
            file.write(f"{name:{width}s}  {side:4s}  {offset:+9.2f}\n")
        file.write(f"mean {mean:.2f} ps, late rising arrival at {count} clock pins of clk\n")
        file.write(f"largest offset {worst[2]:+.2f} ps at {worst[0]} ({worst[1]}), limit {limit:.1f} ps either way\n")
    return worst, sum(1 for row in rows if abs(row[2]) > limit), len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="the timing session's arrivals")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=10.0, help="largest offset from the mean, ps")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the delayed register moved by its delay and the check fails")
    args = parser.parse_args()

    mean, count, registers, delayed = read_arrivals(args.arrivals)
    if mean is None or not registers:
        print(f"PORT REGISTERS FAIL: {args.arrivals} holds no mean or no port register")
        return 1
    worst, over, total = write_report(args.out, mean, count, registers, args.limit)
    passed = over == 0
    print(f"{total} port registers, mean {mean:.2f} ps over {count} clock pins, "
          f"largest offset {abs(worst[2]):.2f} ps at {worst[0]}, {over} over {args.limit:.1f} ps")

    if not args.expect_fail:
        print(f"PORT REGISTERS {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    # The case counts only if its delay really reached the pin.
    if delayed is None:
        print("PORT REGISTERS CASE not refused as expected: no register was delayed")
        return 1
    name, delay, before, after = delayed
    moved = after - before
    print(f"{name} delayed by {delay:.1f} ps: late arrival {before:.2f} to {after:.2f} ps, moved {moved:.2f} ps")
    refused = not passed and worst[0] == name and abs(moved - delay) < 0.1
    print(f"PORT REGISTERS CASE {'refused as expected' if refused else 'not refused as expected'}")
    return 0 if refused else 1


if __name__ == "__main__":
    sys.exit(main())
