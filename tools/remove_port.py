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
text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s+)?){re.escape(port)};", rf"\1wire\2{port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no output declaration of {port}")
open(out, "w").write(text)
