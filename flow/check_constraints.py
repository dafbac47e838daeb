#!/usr/bin/env python3
import argparse
import difflib
import os
import sys
import tomllib

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
LEVELS = ["sge_tile", "sge_merge", "sge_top"]

# The reference files are release 1.4's constraints as committed at 7348f79
# (git show 7348f79:constraints/LEVEL.sdc), kept as plain copies because CI
# checks out the tree without its history.
REFERENCE = os.path.join(ROOT, "constraints", "release_1_4")
CURRENT = os.path.join(ROOT, "constraints")


class Unparsed(Exception):
    pass


def normalize(text):
    return " ".join(text.split())


# READING
# One entry per command, in file order. A line that leaves a brace open opens
# a block, and its lines are read as commands of their own, so that the
# closing brace and the opener stay in the sequence. Commands are split at
# semicolons, and a comment after one is dropped.
def split_line(text, number, blocks):
    commands = []
    nesting = []
    start = 0
    word_start = True
    index = 0
    while index < len(text):
        char = text[index]
        top = nesting[-1] if nesting else None
        if char == "\\":
            index += 2
            word_start = False
            continue
        if top == "{":
            if char == "{":
                nesting.append("{")
            elif char == "}":
                nesting.pop()
        elif top == '"':
            if char == "[":
                nesting.append("[")
            elif char == '"':
                nesting.pop()
        elif char == "{" and word_start:
            nesting.append("{")
        elif char == '"' and word_start:
            nesting.append('"')
        elif char == "[":
            nesting.append("[")
        elif char == "]":
            if top != "[":
                raise Unparsed(f"line {number}: ] without [")
            nesting.pop()
        elif char == "}":
            if top is not None:
                raise Unparsed(f"line {number}: }} inside a command substitution")
            if not blocks:
                raise Unparsed(f"line {number}: }} without {{")
            blocks.pop()
        elif char == ";" and not nesting:
            commands.append(text[start:index])
            start = index + 1
            if text[start:].lstrip().startswith("#"):
                start = len(text)
                break
        word_start = char.isspace() or (char in "[;" and top != "{")
        index += 1
    if any(open_char != "{" for open_char in nesting):
        raise Unparsed(f"line {number}: unclosed {nesting[-1]}")
    commands.append(text[start:])
    commands = [normalize(command) for command in commands if command.strip()]
    if nesting and commands:
        blocks.extend([commands[-1]] * len(nesting))
    return commands


def read_commands(path):
    """(line, command, enclosing block) for each command of a Tcl file."""
    with open(path, "rb") as stream:
        data = stream.read()
    try:
        text = data.decode("utf-8")
    except UnicodeDecodeError as error:
        raise Unparsed(f"not UTF-8 ({error.reason} at byte {error.start})")
    if "\0" in text:
        raise Unparsed("holds a NUL byte")

    # Continuations
    logical = []
    pending = None
    for number, line in enumerate(text.splitlines(), 1):
        backslashes = len(line) - len(line.rstrip("\\"))
        continued = backslashes % 2 == 1
        if continued:
            line = line[:-1]
        if pending:
            pending[1] = pending[1] + " " + line.lstrip()
        else:
            pending = [number, line]
        if not continued:
            logical.append(tuple(pending))
            pending = None
    if pending:
        raise Unparsed(f"line {pending[0]}: continued past the end of the file")

    commands = []
    blocks = []
    for number, line in logical:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        block = blocks[-1] if blocks else None
        for command in split_line(line, number, blocks):
            commands.append((number, command, block))
    if blocks:
        raise Unparsed(f"the block of '{blocks[-1]}' is never closed")
    return commands


# COMPARISON
def word_change(before, after):
    old, new = before.split(), after.split()
    parts = []
    for tag, i1, i2, j1, j2 in difflib.SequenceMatcher(None, old, new, autojunk=False).get_opcodes():
        if tag != "equal":
            parts.append(f"{' '.join(old[i1:i2]) or 'nothing'} -> {' '.join(new[j1:j2]) or 'nothing'}")
    return ", ".join(parts)


def where(block):
    return f" (in the block of '{block}')" if block else ""


def compare(level, reference, current, report):
    old = [command for _, command, _ in reference]
    new = [command for _, command, _ in current]
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    hunks = [(list(range(i1, i2)), list(range(j1, j2)))
             for tag, i1, i2, j1, j2 in matcher.get_opcodes() if tag != "equal"]

    # Moves, a command removed in one place and added in another
    pending_added = {j: new[j] for _, added in hunks for j in added}
    moved = set()
    for removed, _ in hunks:
        for i in removed:
            target = next((j for j, command in pending_added.items() if command == old[i]), None)
            if target is None:
                continue
            del pending_added[target]
            moved.update({("old", i), ("new", target)})
            old_line, _, old_block = reference[i]
            line, command, block = current[target]
            report.fail(level, f"moved: {command}",
                        f"moved from release 1.4's line {old_line}{where(old_block)} "
                        f"to line {line}{where(block)}: {command}")

    for removed, added in hunks:
        removed = [i for i in removed if ("old", i) not in moved]
        added = [j for j in added if ("new", j) not in moved]
        for i, j in zip(removed, added):
            old_line, before, block = reference[i]
            line, after, _ = current[j]
            report.fail(level, f"changed: {before} -> {after}",
                        f"changed at line {line} (release 1.4's line {old_line}){where(block)}: "
                        f"{before} -> {after} ({word_change(before, after)})")
        for i in removed[len(added):]:
            line, command, block = reference[i]
            report.fail(level, f"removed: {command}",
                        f"removed release 1.4's line {line}{where(block)}: {command}")
        for j in added[len(removed):]:
            line, command, block = current[j]
            report.fail(level, f"added: {command}", f"added at line {line}{where(block)}: {command}")


class Report:
    def __init__(self):
        self.failures = []
        self.counts = {}

    def fail(self, level, name, detail):
        self.failures.append(name)
        self.counts[level] = self.counts.get(level, 0) + 1
        print(f"{level}: FAIL {detail}")


def check_level(level, reference_path, current_path, report):
    commands = {}
    for side, path in (("reference", reference_path), ("current", current_path)):
        if not os.path.isfile(path):
            report.fail(level, f"missing: {side}", f"{path} is missing")
            continue
        try:
            commands[side] = read_commands(path)
        except Unparsed as error:
            report.fail(level, f"unparsed: {side}", f"{path} cannot be read: {error}")
    if len(commands) == 2:
        compare(level, commands["reference"], commands["current"], report)
    failed = report.counts.get(level, 0)
    sizes = [str(len(commands[side])) if side in commands else "no" for side in ("current", "reference")]
    print(f"{level}: {sizes[0]} commands against release 1.4's {sizes[1]}, "
          f"failures {failed}, {'FAIL' if failed else 'PASS'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", choices=LEVELS, help="a level to check (default every level)")
    parser.add_argument("--current", default=CURRENT, help="folder of the constraints to check")
    parser.add_argument("--reference", default=REFERENCE, help="folder of release 1.4's constraints")
    parser.add_argument("--case", help="a folder with case.toml, for a known bad input")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the case fails exactly the differences that case.toml expects")
    args = parser.parse_args()
    if args.expect_fail and not args.case:
        parser.error("--expect-fail needs --case")

    if args.case:
        try:
            with open(os.path.join(args.case, "case.toml"), "rb") as stream:
                case = tomllib.load(stream)
            levels = [case["level"]]
            paths = {case["level"]: os.path.join(args.case, case["sdc"])}
            expected = set(normalize(name) for name in case["expect"])
        except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
            print(f"FAIL case {args.case}: {error}")
            print("CONSTRAINTS CASE not refused as expected")
            return 1
    else:
        levels = args.level or LEVELS
        paths = {level: os.path.join(args.current, f"{level}.sdc") for level in levels}

    report = Report()
    for level in levels:
        check_level(level, os.path.join(args.reference, f"{level}.sdc"), paths[level], report)

    if args.expect_fail:
        found = set(report.failures)
        for name in sorted(expected - found):
            print(f"MISSED {name}")
        for name in sorted(found - expected):
            print(f"UNEXPECTED {name}")
        refused = found == expected and len(found) > 0
        print(f"CONSTRAINTS CASE {'refused' if refused else 'not refused'} as expected")
        return 0 if refused else 1
    if report.failures:
        print(f"CONSTRAINTS FAIL: failures {len(report.failures)} against release 1.4's constraints")
        return 1
    print("CONSTRAINTS PASS: every level's constraints equal to release 1.4's, command by command")
    return 0


if __name__ == "__main__":
    sys.exit(main())
