import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HANDOFF = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("sge_tile", "sge_merge", "sge_top")
CORNERS = ("SS", "FF")


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unbalanced braces in the Liberty file")


def model_ports(text):
    """(name, direction, width or None) of each port of the model's cell"""
    widths = {}
    for match in re.finditer(r'type\s*\("?(\w+)"?\)\s*\{([^}]*)\}', text):
        high = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        low = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        widths[match.group(1)] = (int(high.group(1)), int(low.group(1)))
    cell = re.search(r'cell\s*\("?sge_top"?\)\s*\{', text)
    if not cell:
        raise ValueError("the Liberty file has no cell sge_top")
    body = text[cell.end():block_end(text, cell.start()) - 1]
    ports = []
    at = 0
    while True:
        match = re.compile(r'\b(bus|pin)\s*\("?([\w\[\]]+)"?\)\s*\{').search(body, at)
        if not match:
            break
        group = body[match.end():block_end(body, match.start()) - 1]
        direction = re.search(r"direction\s*:\s*(\w+)", group).group(1)
        width = None
        if match.group(1) == "bus":
            width = widths[re.search(r'bus_type\s*:\s*"?(\w+)', group).group(1)]
        ports.append((match.group(2), direction, width))
        at = block_end(body, match.start())
    return ports


def write_wrapper(text, path):
    """A module with the model's ports around one instance of it"""
    ports = model_ports(text)
    lines = [f"module sge_top_model ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else '[%d:%d] ' % width}{name};")
    lines.append(f"  sge_top u_engine ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def damage(text, port, shift):
    """The Liberty text with the setup tables of one pin moved by shift ps"""
    match = re.search(r'\bpin\s*\("?%s"?\)\s*\{' % re.escape(port), text)
    if not match:
        raise ValueError(f"the model has no pin {port}")
    end = block_end(text, match.start())
    pin = text[match.start():end]
    moved = 0

    def shift_row(row):
        return '"' + ",".join(f"{float(number) + shift:.2f}" for number in row.group(1).split(",")) + '"'

    def shift_table(table):
        return re.sub(r'"([^"]*)"', shift_row, table.group(0))

    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin):
        group = pin[timing.start():block_end(pin, timing.start())]
        if not re.search(r"timing_type\s*:\s*setup_rising", group):
            continue
        pin = pin.replace(group, re.sub(r"values\s*\([^)]*\)", shift_table, group))
        moved += 1
    if not moved:
        raise ValueError(f"{port} has no setup arc")
    return text[:match.start()] + pin + text[end:]


def run(pnr, script, env, log):
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(pnr) + [script], env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        with open(log) as file:
            sys.stdout.write("".join(file.readlines()[-20:]))
        raise SystemExit(f"{os.path.basename(script)} failed, see {log}")
    return time.time() - start


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            group, check, kind, value = line.split()
            figures[(group, check)] = (kind, None if value == "none" else float(value))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top", help="folder of the top's final layout and views, if not BUILD/sge_top (an ECO's)")
    parser.add_argument("--pnr", required=True, help="the router's command line")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--sdc", default="constraints/sge_top.sdc")
    parser.add_argument("--out", required=True, help="folder for the sessions and the report")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--damage", metavar="PIN", help="move the setup arcs of PIN in a copy of the SS model")
    parser.add_argument("--shift", type=float, default=50.0, help="ps, for --damage")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the damaged setup check at SS is the one that fails")
    args = parser.parse_args()

    folders = {level: os.path.join(args.build, level) for level in LEVELS}
    if args.top:
        folders["sge_top"] = args.top
    inputs = {f"{level}.{kind}": os.path.join(folders[level], f"final.{kind}")
              for level in LEVELS for kind in ("v", "spef")}
    inputs.update({corner: os.path.join(folders["sge_top"], f"sge_top_{corner.lower()}.lib") for corner in CORNERS})
    inputs["abstract"] = os.path.join(folders["sge_top"], "sge_top.lef")
    missing = [path for path in inputs.values() if not os.path.isfile(path)]
    if missing:
        print(f"model check inputs missing: {' '.join(missing)}")
        return 1
    os.makedirs(args.out, exist_ok=True)

    lines = [f"{'corner':6s} {'group':14s} {'check':5s} {'figure':15s} {'flat':>9s} {'model':>9s} {'model-flat':>10s}"]
    failures = set()
    checked = 0
    started = time.time()
    for corner in CORNERS:
        model = inputs[corner]
        with open(model) as file:
            text = file.read()
        if args.damage and corner == "SS":
            text = damage(text, args.damage, args.shift)
            model = os.path.join(args.out, os.path.basename(model))
            with open(model, "w") as file:
                file.write(text)
        wrapper = os.path.join(args.out, f"wrapper_{corner}.v")
        write_wrapper(text, wrapper)

        common = dict(os.environ, THREADS=str(args.threads), SDC=args.sdc, SDC_MODE="func", CORNER=corner,
                      REFERENCE=os.path.join(args.out, f"reference_{corner}.txt"))
        flat = dict(common, OUT_DIR=os.path.join(args.out, "flat"), CLOCK_TREE="1",
                    FIGURES=os.path.join(args.out, f"flat_{corner}.tsv"))
        for level in LEVELS:
            flat[f"NETLIST_{level}"] = inputs[f"{level}.v"]
            flat[f"SPEF_{level}"] = inputs[f"{level}.spef"]
        flat_time = run(args.pnr, os.path.join(HANDOFF, "model_flat.tcl"), flat,
                        os.path.join(args.out, f"flat_{corner}.log"))
        wrapped = dict(common, ABSTRACT=inputs["abstract"], MODEL=model, WRAPPER=wrapper,
                       FIGURES=os.path.join(args.out, f"model_{corner}.tsv"))
        model_time = run(args.pnr, os.path.join(HANDOFF, "model_wrapper.tcl"), wrapped,
                         os.path.join(args.out, f"model_{corner}.log"))

        flat_figures = read_figures(flat["FIGURES"])
        model_figures = read_figures(wrapped["FIGURES"])
        if set(flat_figures) != set(model_figures):
            print(f"{corner}: the two sessions give different groups or checks")
            return 1
        for (group, check), (kind, flat_value) in flat_figures.items():
            model_value = model_figures[(group, check)][1]
            checked += 1
            row = f"{corner:6s} {group:14s} {check:5s} {kind:15s} "
            if flat_value is None or model_value is None:
                figures = " ".join(f"{'no path' if value is None else f'{value:.2f}':>9s}"
                                   for value in (flat_value, model_value))
                agreed = flat_value is None and model_value is None
                lines.append(row + figures + ("" if agreed else f"{'':10s}  FAIL"))
                if not agreed:
                    failures.add((corner, group, check))
                continue
            difference = model_value - flat_value
            verdict = ""
            if abs(difference) > args.tolerance:
                failures.add((corner, group, check))
                verdict = "  FAIL"
            lines.append(row + f"{flat_value:9.2f} {model_value:9.2f} {difference:10.2f}{verdict}")
        lines.append(f"{corner}: flat session {flat_time:.0f} s, model session {model_time:.0f} s")

    lines.append(f"tolerance {args.tolerance:g} ps, {time.time() - started:.0f} s in all")
    if args.expect_fail:
        expected = {("SS", args.damage, "setup")}
        refused = failures == expected
        lines.append(f"damaged model ({args.damage} setup {args.shift:+g} ps at SS) "
                     f"{'refused as expected' if refused else 'not refused as expected'}")
        status = 0 if refused else 1
    else:
        lines.append(f"{checked - len(failures)} passed, {len(failures)} failed")
        lines.append(f"MODEL CHECK {'FAIL' if failures else 'PASS'}")
        status = 1 if failures else 0
    print("\n".join(lines))
    with open(os.path.join(args.out, "check_model.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
