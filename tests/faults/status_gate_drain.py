#!/usr/bin/env python3
"""Plant a fault in the window's status gate: a drain's end no longer opens it."""
import sys

path = sys.argv[1]
text = open(path).read()
wrong = text.replace("| drain_take[l] | drain_done[l] | ~rst_n;", "| drain_take[l] | ~rst_n;", 1)
if wrong == text:
    sys.exit(f"{path}: the status gate's enable was not found")
open(path, "w").write(wrong)
