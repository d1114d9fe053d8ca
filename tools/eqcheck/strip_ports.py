# ----------------------------------------------------------------------------
# strip_ports.py : turns named output ports of a netlist into wires
# ----------------------------------------------------------------------------

import re
import sys

source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()

module = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(top), text)
if not module:
    sys.exit("strip_ports: no module %s in %s" % (top, source))
header_end = text.index(");", module.end())
header = text[module.end():header_end]
body = text[header_end:]

for port in ports:
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit("strip_ports: %s is no port of %s" % (port, top))
    header = ",".join(part for part in header.split(",") if part.strip() != port)
    body, count = re.subn(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                          r"\1wire \2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit("strip_ports: no output declaration of %s" % port)

open(target, "w").write(text[:module.end()] + header + body)
