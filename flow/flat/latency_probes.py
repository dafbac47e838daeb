#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.M | re.S)

# Wrapper instances of the RTL and the tb's name for each, as in the probe paths
VALUE_MACROS = [("SGE_A_VALUES_0", "u_a_values_0"), ("SGE_A_VALUES_1", "u_a_values_1"),
                ("SGE_B_VALUES_0", "u_b_values_0"), ("SGE_B_VALUES_1", "u_b_values_1"),
                ("SGE_B_VALUES_2", "u_b_values_2"), ("SGE_B_VALUES_3", "u_b_values_3")]
PSUM_MACROS = [(f"SGE_PSUM_{m}", f"u_psum_{m}") for m in range(4)]


def instances(path, module):
    text = open(path).read()
    for name, body in MODULE.findall(text):
        if name == module:
            return [(master, inst.rstrip(), pins) for master, inst, pins in INSTANCE.findall(body)]
    sys.exit(f"{path} has no module {module}")


def escaped(name):
    return name + " " if name.startswith("\\") else name


def macro_instance(found, wrapper):
    matches = [inst for master, inst, _ in found
               if master.startswith("fakeram") and inst.lstrip("\\").startswith(wrapper + ".")]
    if len(matches) != 1:
        sys.exit(f"wrapper {wrapper}: {len(matches)} macro instances in the netlist")
    return matches[0]


def register_bits(found, register, field):
    """Flops of one RTL register, by bit, with the output pin that carries it."""
    bits = {}
    pattern = re.compile(re.escape(f"{register}.{field}") + r"(?:\[(\d+)\])?\$")
    for master, inst, pins in found:
        match = pattern.match(inst.lstrip("\\"))
        if not match:
            continue
        outputs = re.findall(r"\.(QN|Q)\(", pins)
        if len(outputs) != 1:
            sys.exit(f"{inst} ({master}) has no single Q or QN pin")
        bits[int(match.group(1) or 0)] = (inst, outputs[0])
    return bits


def main():
    parser = argparse.ArgumentParser(description="Probe paths of the latency testbench for a netlist run.")
    parser.add_argument("--top", required=True, help="netlist of sge_top")
    parser.add_argument("--tile", required=True, help="netlist of sge_tile")
    parser.add_argument("--drain-register", default="u_drain")
    parser.add_argument("--out-defines", required=True)
    parser.add_argument("--out-probes", required=True)
    args = parser.parse_args()

    top = instances(args.top, "sge_top")
    tile = instances(args.tile, "sge_tile")
    defines = ["// Probe paths for a netlist run, found in the netlists", ""]
    for macro, wrapper in VALUE_MACROS:
        defines.append(f"`define {macro} dut.{escaped(macro_instance(top, wrapper))}.probe")
    for macro, wrapper in PSUM_MACROS:
        defines.append(f"`define {macro} {escaped(macro_instance(tile, wrapper))}.probe")
    defines += ["`define SGE_DRAIN_REGISTER dut.u_latency_drain",
                "`define SGE_DRAIN_REGISTER_VALID beat_valid",
                "`define SGE_DRAIN_REGISTER_DATA beat_data", ""]

    # MACRO PINS
    # Every macro model gets a probe that names its pins as the wrappers do.
    probes = ["module sge_macro_probe #(", "  parameter int ADDRESS_BITS = 8,", "  parameter int DATA_BITS = 128",
              ") (", "  input logic ce_in,", "  input logic we_in,", "  input logic [ADDRESS_BITS-1:0] addr_in,",
              "  input logic [DATA_BITS-1:0] rd_out", ");", "  logic enable;", "  logic write;",
              "  logic [ADDRESS_BITS-1:0] address;", "  logic [DATA_BITS-1:0] read_data;", "  assign enable = ce_in;",
              "  assign write = we_in;", "  assign address = addr_in;", "  assign read_data = rd_out;", "endmodule", ""]
    for master, address_bits, data_bits in (("fakeram_256x128", 8, 128), ("fakeram7_64x256", 6, 256)):
        probes.append(f"bind {master} sge_macro_probe #(.ADDRESS_BITS({address_bits}), .DATA_BITS({data_bits})) "
                      "probe (.ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .rd_out(rd_out));")
    probes.append("")

    # DRAIN REGISTER
    # Its flops sit flat in the top, one instance a bit. A flop with only QN
    # holds the register's value inverted there.
    valid = register_bits(top, args.drain_register, "beat_valid")
    data = register_bits(top, args.drain_register, "beat_data")
    if sorted(valid) != [0] or sorted(data) != list(range(256)):
        sys.exit(f"drain register: {len(valid)} valid and {len(data)} data flops found, 1 and 256 expected")
    probes += ["module sge_drain_probe;", "  logic beat_valid;", "  logic [255:0] beat_data;"]
    inst, pin = valid[0]
    probes.append(f"  assign beat_valid = {'~' if pin == 'QN' else ''}{escaped(inst)}.{pin};")
    for bit in range(256):
        inst, pin = data[bit]
        probes.append(f"  assign beat_data[{bit}] = {'~' if pin == 'QN' else ''}{escaped(inst)}.{pin};")
    probes += ["endmodule", "", "bind sge_top sge_drain_probe u_latency_drain ();", ""]

    open(args.out_defines, "w").write("\n".join(defines))
    open(args.out_probes, "w").write("\n".join(probes))
    print(f"probes for {len(VALUE_MACROS)} value macros, {len(PSUM_MACROS)} partial-tile macros a tile "
          f"and the {1 + len(data)} flops of the drain register")


if __name__ == "__main__":
    main()
