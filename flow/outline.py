import hashlib
import os

FLOW = os.path.dirname(os.path.abspath(__file__))

# RELEASE 1.1 OUTLINE
# Die size and the origin and orientation of every macro and partition, as
# placed in release 1.1's final DEF, in um.
RELEASE_1_1 = {
    "sge_tile": {
        "die": (117.504, 141.48),
        "origins": {
            "u_psum_0.u_ram": (0.0, 94.656, "FN"),
            "u_psum_1.u_ram": (0.0, 46.8, "FN"),
            "u_psum_2.u_ram": (84.254, 94.656, "N"),
            "u_psum_3.u_ram": (84.254, 46.8, "N"),
        },
    },
    "sge_merge": {
        "die": (70.848, 57.24),
        "origins": {
            "u_a_indexes.u_ram": (0.0, 15.216, "FN"),
            "u_a_pointers.u_ram": (26.514, 15.216, "N"),
            "u_b_indexes.u_ram": (35.964, 15.216, "FN"),
            "u_b_pointers.u_ram": (62.478, 15.216, "N"),
        },
    },
    "sge_top": {
        "die": (692.928, 150.12),
        "origins": {
            "u_tile_0": (205.632, 8.64, "N"),
            "u_tile_1": (326.592, 8.64, "N"),
            "u_tile_2": (447.552, 8.64, "N"),
            "u_tile_3": (568.512, 8.64, "N"),
            "u_merge": (131.328, 8.64, "N"),
            "u_a_values_0.u_ram": (24.624, 66.096, "N"),
            "u_a_values_1.u_ram": (42.444, 66.096, "FN"),
            "u_b_values_0.u_ram": (83.808, 66.096, "N"),
            "u_b_values_1.u_ram": (101.628, 66.096, "FN"),
            "u_b_values_2.u_ram": (142.992, 66.096, "N"),
            "u_b_values_3.u_ram": (160.812, 66.096, "FN"),
        },
    },
}


def read_pin_table(level):
    path = os.path.join(FLOW, level, "pins_1_1.txt")
    pins = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        name, layer, *box = line.split()
        if len(box) != 4:
            raise ValueError(f"{path}: line not understood: {line.strip()}")
        pins[name] = (layer, tuple(int(value) for value in box))
    return pins


def check_outline(level, design, report):
    """Die, origins and pins equal release 1.1's."""
    expected = RELEASE_1_1[level]
    die = design["die"]
    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    report.check("outline of release 1.1", size == expected["die"] and die[:2] == (0, 0),
                 f"die {size} against {expected['die']}")
    moved = []
    for name, (x, y, orient) in expected["origins"].items():
        component = design["components"].get(name)
        if component is None:
            moved.append(f"{name} missing")
        elif (round(component["x"], 3), round(component["y"], 3), component["orient"]) != (x, y, orient):
            moved.append(f"{name} at {component['x']}, {component['y']} {component['orient']}")
    report.check("origins of release 1.1", not moved, f"{len(moved)} differ, such as {moved[:3]}")

    table = read_pin_table(level)
    units = design["units"]
    differ = []
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name in sorted(set(table) | set(signal)):
        if name not in table or name not in signal:
            differ.append(f"{name} only in {'the table' if name in table else 'the layout'}")
            continue
        pin = signal[name]
        box = tuple(round(value * units) for value in pin["box"])
        if (pin["layer"], box) != table[name]:
            differ.append(f"{name} {pin['layer']} {box} against {table[name]}")
    report.check("pins of release 1.1", not differ, f"{len(differ)} of {len(table)} differ, such as {differ[:2]}")


def check_abstract(build, report):
    """The top's abstracts against release 1.1's recorded checksums."""
    path = os.path.join(FLOW, "release_1_1.sha256")
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        digest, name = line.split()
        built = os.path.join(build, name)
        if not os.path.exists(built):
            report.check("abstract of release 1.1", False, f"{name} is missing")
            continue
        found = hashlib.sha256(open(built, "rb").read()).hexdigest()
        report.check("abstract of release 1.1", found == digest, f"{name} differs from release 1.1's")


def main():
    import argparse
    import sys
    sys.path.insert(0, FLOW)
    from check_floorplan import Report
    parser = argparse.ArgumentParser(description="The top's abstracts against release 1.1's checksums")
    parser.add_argument("--build", default="build")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    report = Report()
    check_abstract(args.build, report)
    if args.expect_fail:
        print(f"ABSTRACT CASE {'refused as expected' if report.failures else 'not refused'}")
        return 0 if report.failures else 1
    print(f"ABSTRACT {'FAIL' if report.failures else 'PASS'}: {report.passed} equal to release 1.1's")
    return 1 if report.failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
