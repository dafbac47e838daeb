#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LIBERTY
# Only what a zero-delay model needs: pin directions and functions, and the
# ff, latch and statetable groups of each cell.
def read_liberty(path, wanted):
    cells = {}
    stack = []
    cell = None
    target = None
    with open_text(path) as text:
        for line in text:
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "other": []} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    target = None
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        target = cell["pins"].setdefault(name, {})
                    elif kind == "ff":
                        target = cell["ff"] = {"state": name.replace(" ", "").split(",")}
                    elif kind in ("latch", "statetable", "ff_bank", "latch_bank"):
                        cell["other"].append(kind)
                        target = None
                    else:
                        target = None
                if "}" in line[match.end():]:
                    stack.pop()
                continue
            if target is not None and len(stack) == 3:
                match = ATTRIBUTE.match(line)
                if match:
                    target[match.group(1)] = match.group(2).strip()
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
            if len(stack) < 3:
                target = None
    return cells


# EXPRESSIONS
def to_verilog(expression):
    text = expression.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z_(!]", text) or "'" in text:
        raise ValueError(f"unsupported function '{expression}'")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(expression, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise ValueError(f"{cell}: unsupported control '{expression}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), "~" * (len(match.group(1))) + match.group(2)


# MODELS
def combinational(name, cell):
    inputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    for pin in outputs:
        lines.append(f"  assign {pin} = {to_verilog(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return lines


def sequential(name, cell):
    ff = cell["ff"]
    state, complement = ff["state"]
    inputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "input"]
    outputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "output"]
    clock, _ = edge(ff["clocked_on"], name)
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    lines.append(f"  reg {state};")
    lines.append(f"  wire {complement} = ~{state};")

    # Asynchronous controls in the order the library gives them priority
    controls = []
    if "clear" in ff:
        controls.append((edge(ff["clear"], name), "1'b0"))
    if "preset" in ff:
        controls.append((edge(ff["preset"], name), "1'b1"))
    if len(controls) == 2 and ff.get("clear_preset_var1", "L") == "H":
        controls.reverse()
    events = [clock] + [event for (event, _), _ in controls]
    lines.append(f"  always @({' or '.join(events)})")
    keyword = "if"
    for (_, active), value in controls:
        lines.append(f"    {keyword} ({active}) {state} <= {value};")
        keyword = "else if"
    body = f"{state} <= {to_verilog(ff['next_state'])};"
    lines.append(f"    else {body}" if controls else f"    {body}")
    for pin in outputs:
        lines.append(f"  assign {pin} = {to_verilog(cell['pins'][pin]['function'])};")
    lines.append("endmodule")
    return lines


# The library gives a clock gate no function, so every size gets the same
# latch-and-AND model: the latch is open while the clock is low.
def clock_gate(name):
    return [f"module {name} (GCLK, ENA, SE, CLK);",
            "  input ENA, SE, CLK;",
            "  output GCLK;",
            "  reg enable_latched;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK) enable_latched <= ENA | SE;",
            "  assign GCLK = CLK & enable_latched;",
            "endmodule"]


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of the library cells that netlists use.")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, plain or gzip")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="hand-written model that takes precedence")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = set()
    defined = set()
    for path in args.netlist:
        with open(path) as text:
            content = text.read()
        used.update(master for master, _ in INSTANCE.findall(content))
        defined.update(MODULE.findall(content))
    for path in args.model:
        with open(path) as text:
            defined.update(MODULE.findall(text.read()))
    used -= defined | {"module", "input", "output", "inout", "wire", "assign"}

    cells = {}
    for path in args.lib:
        cells.update(read_liberty(path, used - set(cells)))

    lines = ["`timescale 1ns/1ps", ""]
    failed = []
    for name in sorted(cells):
        cell = cells[name]
        try:
            if name.startswith("ICG"):
                lines += clock_gate(name)
                lines.append("")
                continue
            if cell["other"]:
                raise ValueError(f"{name}: {', '.join(cell['other'])} has no generated model")
            lines += sequential(name, cell) if cell["ff"] else combinational(name, cell)
            lines.append("")
        except (KeyError, ValueError) as error:
            failed.append(str(error))
    unknown = sorted(name for name in used - set(cells) if name.endswith(tuple("_ASAP7_75t_" + vt for vt in "L SL R".split())))
    failed += [f"{name}: in no library given" for name in unknown]
    if failed:
        print("\n".join(failed), file=sys.stderr)
        sys.exit(1)

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(cells)} cell models in {args.output}")


if __name__ == "__main__":
    main()
