import re
import sys

# Usage: remove_port.py NETLIST OUT PORT. The port leaves the module header and becomes a wire.
netlist, out, port = sys.argv[1:4]
text = open(netlist).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{netlist} has no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
declaration = re.compile(rf"^(\s*)output(\s+(\[[^\]]*\]\s+)?){re.escape(port)};\n", re.M)
if not declaration.search(text):
    sys.exit(f"no output declaration of {port}")
if re.search(rf"^\s*wire(\s+\[[^\]]*\])?\s+{re.escape(port)};", text, re.M):
    text = declaration.sub("", text, count=1)
else:
    text = declaration.sub(rf"\1wire\2{port};\n", text, count=1)
open(out, "w").write(text)
