import re
import sys

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
removed = set(sys.argv[4:])

text = open(source).read()

# MODULE HEADER
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
if header is None:
    sys.exit(f"drop_ports: no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
missing = removed - set(ports)
if missing:
    sys.exit(f"drop_ports: {source} has no port {', '.join(sorted(missing))}")
kept = ", ".join(port for port in ports if port not in removed)
body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]

# DECLARATIONS
# A removed port's net stays as a plain wire, so its driver remains and reaches no output.
for port in removed:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if not declaration.search(body):
        sys.exit(f"drop_ports: {source} declares no output {port}")
    if wire.search(body):
        body = declaration.sub("", body, count=1)
    else:
        body = declaration.sub(r"\1wire\2" + port + ";", body, count=1)

with open(target, "w") as out:
    out.write(text[:header.start()])
    out.write(f"module {top}({kept});")
    out.write(body)
    out.write(text[body_end:])
