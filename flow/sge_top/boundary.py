#!/usr/bin/env python3
"""The top's boundary stage: rounds of port pads until each corner's timing model stands within release 1.4's arcs.

Each round writes the model of the current database as the hand-off writes it (the finish stage and the view of
that corner, in a folder of their own), lists the tables that stand past release 1.4's arcs, and pads those ports'
paths in a session of that corner (boundary.tcl). The slow corner goes first, as its session also guards setup;
the fast corner then pads what it still lacks. A last pair of models of both corners is judged and reported. The
stage's inputs and the layout commands come from the environment that make gives every layout stage.
"""
import argparse
import os
import shlex
import shutil
import subprocess
import sys

FLOW = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ARCS = os.path.join(FLOW, "handoff", "model_arcs.py")


def run(command, log, **extra):
    env = dict(os.environ, **extra)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    if status:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.exit(f"boundary: {' '.join(command[-1:])} failed ({status}), see {log}\n{''.join(tail)}")


def write_models(pnr, database, folder, corners):
    """The finish stage and each corner's view of a database, in a folder of their own."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copyfile(database, os.path.join(folder, "eco.odb"))
    run(pnr + [os.path.join(FLOW, "common", "finish.tcl")], os.path.join(folder, "finish.log"), BUILD_DIR=folder)
    for corner in corners:
        run(pnr + [os.path.join(FLOW, "common", "abstract.tcl")], os.path.join(folder, f"abstract_{corner}.log"),
            BUILD_DIR=folder, CORNER=corner.upper())


def list_pads(args, folder, corner, above):
    out = os.path.join(folder, f"pads_{corner}.tsv")
    result = subprocess.run([sys.executable, ARCS, "pads", "--table", args.table, "--corner", corner,
                             "--model", os.path.join(folder, f"sge_top_{corner}.lib"), "--above", str(above),
                             "--below", str(args.below), "-o", out], capture_output=True, text=True)
    print(result.stdout.strip(), flush=True)
    if result.returncode:
        sys.exit(f"boundary: the pad list of {folder} failed\n{result.stderr}")
    with open(out) as handle:
        rows = [line for line in handle if line.strip() and not line.startswith(("#", "pin\t"))]
    return out, len(rows)


def session(pnr, folder, corner, mode, out, **extra):
    """A session of boundary.tcl on the database and wires of a model folder, at one corner."""
    log = os.path.join(folder, f"{mode}.log")
    run(pnr + [os.path.join(FLOW, "sge_top", "boundary.tcl")], log, CORNER=corner.upper(), BOUNDARY_MODE=mode,
        BOUNDARY_IN=os.path.join(folder, "final.odb"), BOUNDARY_OUT=out, BOUNDARY_WORK=folder, BUILD_DIR=folder,
        **extra)
    with open(log) as handle:
        print("".join(line for line in handle if line.startswith("boundary:")).strip(), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the layout command and its options")
    parser.add_argument("--table", required=True, help="release 1.4's arcs")
    parser.add_argument("--rounds", type=int, default=3, help="most pad rounds a corner")
    parser.add_argument("--above", type=float, default=0.3, help="ps past an arc that a table may stand unpadded")
    parser.add_argument("--below", type=float, default=0.5, help="ps inside its arc that a padded table aims for")
    parser.add_argument("--heavy", type=float, default=5.0, help="fF of an input pin that gets a buffer at the port")
    parser.add_argument("--limit", type=float, default=1.0, help="ps past an arc that the boundary allows")
    args = parser.parse_args()

    build = os.environ["BUILD_DIR"]
    work = os.path.join(build, "boundary_stage")
    os.makedirs(work, exist_ok=True)
    pnr = shlex.split(args.pnr)
    current = os.path.join(build, "eco.odb")

    # Buffers at the input ports that the slow model gives a heavy pin
    folder = os.path.join(work, "ports")
    write_models(pnr, current, folder, ["ss"])
    heavy = os.path.join(folder, "heavy.tsv")
    result = subprocess.run([sys.executable, ARCS, "heavy", "--table", args.table, "--model",
                             os.path.join(folder, "sge_top_ss.lib"), "--above", str(args.heavy), "-o", heavy],
                            capture_output=True, text=True)
    print(result.stdout.strip(), flush=True)
    if result.returncode:
        sys.exit(f"boundary: the list of heavy pins failed\n{result.stdout}{result.stderr}")
    with open(heavy) as handle:
        count = sum(1 for line in handle if line.strip() and not line.startswith(("#", "pin\t")))
    if count:
        buffered = os.path.join(work, "ports.odb")
        session(pnr, folder, "ss", "ports", buffered, BOUNDARY_PORTS=heavy)
        current = buffered

    for corner in ("ss", "ff"):
        for round_ in range(1, args.rounds + 1):
            folder = os.path.join(work, f"{corner}{round_}")
            write_models(pnr, current, folder, [corner])
            pads, count = list_pads(args, folder, corner, args.above)
            if not count:
                break
            padded = os.path.join(work, f"{corner}{round_}.odb")
            session(pnr, folder, corner, "pads", padded, BOUNDARY_PADS=pads)
            current = padded

    # The models of the stage's result, both corners, against the boundary's own limit
    folder = os.path.join(work, "final")
    write_models(pnr, current, folder, ["ss", "ff"])
    past = sum(list_pads(args, folder, corner, args.limit)[1] for corner in ("ss", "ff"))
    print(f"boundary: {past} tables past release 1.4's arcs by more than {args.limit:g} ps after the stage")
    with open(os.path.join(folder, "finish.log")) as handle:
        figures = [line.strip() for line in handle if line.startswith(("worst slack", "tns"))]
    if len(figures) != 3:
        sys.exit(f"boundary: no worst slack in {folder}/finish.log")
    print("boundary: after the stage, on the router's extraction: " + ", ".join(figures))
    shutil.copyfile(current, os.path.join(build, "boundary.odb"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
