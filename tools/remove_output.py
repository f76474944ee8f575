#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r",\s*%s\b" % re.escape(port), "", text[:header_end])
header = re.sub(r"\b%s,\s*" % re.escape(port), "", header)
body = re.sub(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text[header_end:],
              count=1, flags=re.M)
if body == text[header_end:]:
    sys.exit(f"remove_output: no output {port} in {source}")
open(target, "w").write(header + body)
print(f"remove_output: {port} is an inner wire in {target}")
