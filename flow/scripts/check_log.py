#!/usr/bin/env python3
"""Fail on tool messages that the flow treats as errors."""
import re
import sys

# unmatched SDC objects, unreadable constraints and tool errors
PATTERNS = [
    re.compile(r"\[WARNING STA-\d+\].*(not found|no matches|matched no|not a valid|no valid)", re.I),
    re.compile(r"\[WARNING STA-\d+\].*(unknown|ignored)", re.I),
    re.compile(r"^\s*Warning: .*(not found|no matches)", re.I),
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"^Error:", re.I),
]

# STA-1111: the platform's RVT fast view of XOR, XNOR and HA cells splits
# their arcs differently from the slow view. It names library arcs, not
# design objects.
EXEMPT = [re.compile(r"\[WARNING STA-1111\] cell \S+ \S+ -> \S+ timing group")]

failures = []
for path in sys.argv[1:]:
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if any(p.search(line) for p in PATTERNS) and not any(e.search(line) for e in EXEMPT):
                failures.append(f"{path}:{number}: {line.rstrip()}")

if failures:
    print("\n".join(failures))
    sys.exit(f"check_log.py: {len(failures)} message(s) treated as errors")
