#!/usr/bin/env python3
"""Writes a copy of the testbench whose workload run sets a 1% ingress gap, so that the line the bench variant
script edits no longer reads as in the locked file. Usage: bench_gap_line_changed.py BENCH OUTPUT"""
import pathlib
import sys

text = pathlib.Path(sys.argv[1]).read_text()
start = text.index("    static task automatic test_workload();\n")
line = "      ingress_gap_percent = 0;\n"
at = text.index(line, start)
pathlib.Path(sys.argv[2]).write_text(text[:at] + "      ingress_gap_percent = 1;\n" + text[at + len(line):])
print(f"bench_gap_line_changed: {sys.argv[2]}")
