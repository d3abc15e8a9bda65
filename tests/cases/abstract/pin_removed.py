#!/usr/bin/env python3
"""Breaks the abstract: the pin byp_kill[2] left out."""
import re
import sys

text = open(sys.argv[1]).read()
pin = re.search(r"^  PIN byp_kill\[2\]\n.*?^  END byp_kill\[2\]\n", text, re.M | re.S)
if not pin:
    sys.exit(f"pin_removed: no pin byp_kill[2] in {sys.argv[1]}")
open(sys.argv[2], "w").write(text[:pin.start()] + text[pin.end():])
print(f"pin_removed: {sys.argv[2]}")
