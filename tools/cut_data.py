#!/usr/bin/env python3
# Feed the data pins of named registers from new input ports

import re
import sys

source, target = sys.argv[1:3]
registers = sys.argv[3:]
text = open(source).read()
header_end = text.index(";", text.index("module"))
header = text[:header_end]
body = text[header_end:]
ports = []
for index, register in enumerate(registers):
    port = f"eco_cut_{index}"
    pattern = re.compile(r"(\\" + re.escape(register) + r"\s+\((?:[^;]*?))\.D\(([^()]*)\)", re.S)
    body, count = pattern.subn(lambda m: m.group(1) + f".D({port})", body, count=1)
    if count != 1:
        sys.exit(f"cut_data: no register {register} with a D pin in {source}")
    ports.append(port)
    print(f"cut_data: {register} D now comes from input {port}")
header = header.rstrip().rstrip(")") + "".join(f",\n    {p}" for p in ports) + ")"
body = body.replace(";", ";\n" + "".join(f"  input {p};\n" for p in ports), 1)
open(target, "w").write(header + body)
