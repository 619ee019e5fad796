import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# header: drop the port from the port list
header_end = text.index(");")
header = re.sub(r"\s*\\?%s\b\s*,?" % re.escape(port), "", text[:header_end], count=1)
header = re.sub(r",(\s*)$", r"\1", header)
body = text[header_end:]

# the declaration becomes a wire of another name, so that the port's buffers drive nothing that is compared
declaration = re.search(r"^\s*output\s+(\[[^\]]+\]\s+)?%s\s*;\s*$\n" % re.escape(port), body, flags=re.M)
if not declaration:
    sys.exit("%s has no output declaration in the netlist" % port)
unread = port + "_unread"
if re.search(r"\b%s\b" % re.escape(unread), body):
    sys.exit("%s is already a name in the netlist" % unread)
body = body[:declaration.start()] + "\n wire %s%s;\n" % (declaration.group(1) or "", unread) + body[declaration.end():]
body = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\s*$\n" % re.escape(port), "", body, flags=re.M)
body = re.sub(r"\b%s\b" % re.escape(port), unread, body)

open(target, "w").write(header + body)
