#!/usr/bin/env python3
"""Breaks views_check: the setup arc of ld_value[17] made 20 ps longer in a copy of the models."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = text.index('pin("ld_value[17]")')
arc = text.index("timing_type : setup_rising;", pin)
match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)').search(text, arc)
value = float(match.group(1))
text = text[:match.start(1)] + f"{value + 20.0:.5f}" + text[match.end(1):]
open(target, "w").write(text)
print(f"edited_arc: ld_value[17] setup {value:.3f} -> {value + 20.0:.3f} ps in {target}")
