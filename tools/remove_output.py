#!/usr/bin/env python3
# Drop an output port from a flat netlist, keeping its net as a wire

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(";", text.index("module"))
header = text[:header_end]
header = re.sub(r",\s*" + re.escape(port) + r"\b", "", header)
header = re.sub(r"\(\s*" + re.escape(port) + r"\s*,\s*", "(", header)
body = text[header_end:]
body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"\1wire\2 " + port + ";", body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"remove_output: no output {port} in {source}")
open(target, "w").write(header + body)
print(f"remove_output: {port} is a plain wire in {target}")
