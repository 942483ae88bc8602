"""Copy of a netlist with some output ports turned into wires."""
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit(f"remove_port: no module {top} in {source}")
for port in sys.argv[4:]:
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"remove_port: {top} has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                          lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port: no output declaration of {port}")
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    print(f"remove_port: {port} is a wire now")
open(target, "w").write(text)
