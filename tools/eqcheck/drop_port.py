#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
header, body = text.split(");", 1)
header, count = re.subn(r",\s*%s\b|\b%s\s*,\s*" % (port, port), "", header, count=1)
body, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, body, count=1)
if count != 1 or declared != 1:
    sys.exit("%s: no output port %s" % (source, port))
open(target, "w").write(header + ");" + body)
