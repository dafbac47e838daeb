"""Repair counts from laypnr's stage logs, by neutral keys."""
import re

LINE = re.compile(r"^\[(?:INFO|WARNING) (RSZ-\d+)\] (.*)$")

# code: key, pattern of the count (None counts the message), last report only
MESSAGES = {
    "RSZ-0034": ("slew", r"Found (\d+) slew", False),
    "RSZ-0035": ("fanout", r"Found (\d+) fanout", False),
    "RSZ-0036": ("capacitance", r"Found (\d+) cap", False),
    "RSZ-0037": ("long_wires", r"Found (\d+) long wires", False),
    "RSZ-9914": ("near_limits", r"(\d+) nets meet their limits", False),
    "RSZ-9972": ("into_blocks", r"Found (\d+) net", False),
    "RSZ-0038": ("design_buffers", r"Inserted (\d+) buffers", False),
    "RSZ-0040": ("setup_buffers", r"Inserted (\d+) buffers", False),
    "RSZ-0059": ("removed_buffers", r"Removed (\d+) buffers", False),
    "RSZ-0032": ("hold_buffers", r"Inserted (\d+) hold buffers", False),
    "RSZ-0508": ("buffer_cap", None, False),
    "RSZ-9976": ("neighbour_pins", r"(\d+) pin\(s\) have such", True),
}


def repair_counts(lines):
    counts = {}
    for line in lines:
        match = LINE.match(line.strip())
        if not match or match.group(1) not in MESSAGES:
            continue
        key, pattern, last = MESSAGES[match.group(1)]
        if pattern is None:
            counts[key] = counts.get(key, 0) + 1
            continue
        found = re.search(pattern, match.group(2))
        if not found:
            continue
        counts[key] = int(found.group(1)) if last else counts.get(key, 0) + int(found.group(1))
    return counts
