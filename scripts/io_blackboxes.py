#!/usr/bin/env python3
import re
import sys

# The I/O buffer and I/O register cells live in techmap files of yosys, which
# read_slang and Verilator cannot take, so their port lists are copied into
# empty blackboxes.
for path in sys.argv[1:]:
    source = open(path).read()
    modules = re.findall(r"module\s+(\w+)\s*(\([^;]*\));", source)
    if not modules:
        sys.exit(f"{path}: no cell module found")
    for name, ports in modules:
        print(f"(* blackbox *)\nmodule {name} {re.sub(r'[(][*][^*]*[*][)]', '', ports)};\nendmodule\n")
