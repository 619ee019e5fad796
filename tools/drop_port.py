import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# header: drop the port from the port list
header_end = text.index(");")
header = re.sub(r"\s*\\?%s\b\s*,?" % re.escape(port), "", text[:header_end], count=1)
header = re.sub(r",(\s*)$", r"\1", header)
body = text[header_end:]

# declarations and the assigns that drive it
body = re.sub(r"^\s*output\s+(\[[^\]]+\]\s+)?%s\s*;\s*$\n" % re.escape(port), "", body, flags=re.M)
body = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\s*$\n" % re.escape(port), "", body, flags=re.M)
if re.search(r"\b%s\b" % re.escape(port), body):
    sys.exit("%s is still named in the netlist body" % port)

open(target, "w").write(header + body)
