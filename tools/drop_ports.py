#!/usr/bin/env python3
import re
import sys


# A scan-stitched netlist is compared with RTL whose scan outputs are tied
# off, so those outputs become plain wires here and leave the reference too.
def drop_ports(text, top, ports):
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("drop_ports: no module %s" % top)
    end = text.index(");", start.end())
    header = text[start.end():end]
    for port in ports:
        header, count = re.subn(r"\s*\b%s\b\s*,?" % re.escape(port), "", header, count=1)
        if not count:
            sys.exit("drop_ports: %s has no port %s" % (top, port))
    header = re.sub(r",\s*$", "", header)
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s[^;]*\b%s\s*;)" % re.escape(port), r"\1wire\2", body,
                              count=1, flags=re.M)
        if not count:
            sys.exit("drop_ports: no output declaration of %s" % port)
    return text[:start.end()] + header + body + text[body_end:]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST TOP PORT...")
    path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(path) as netlist:
        text = netlist.read()
    with open(path, "w") as netlist:
        netlist.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
