#!/usr/bin/env python3
"""Copy of a SPEF file with only the named nets' parasitics.

Usage: spef_keep.py IN.spef KEEP.txt OUT.spef

KEEP.txt names one net a line, as the database names it. Names are
compared without their backslashes, since SPEF escapes characters such as
'.' and '$' that the database leaves bare. The header, the
name map and the ports are copied whole; of the *D_NET sections only those
of the named nets. flow/eco_setup_repair.tcl reads the copy to give back
the extracted parasitics of the nets whose pins a repair left unchanged.
The script stops with an error if the file has no name map or no *D_NET,
if a section does not end, or if it keeps no net.
"""

import sys


def bare(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_keep.py IN.spef KEEP.txt OUT.spef")
    src, keep_file, dst = argv[1:]
    with open(keep_file) as fh:
        keep = {bare(line.strip()) for line in fh if line.strip()}

    names = {}
    kept = dropped = 0
    found = set()
    in_map = False
    seen_map = False
    section = None
    keep_section = False
    with open(src) as fin, open(dst, "w") as fout:
        for line in fin:
            if section is None:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) < 3:
                        sys.exit(f"spef_keep: unparsed line: {line.rstrip()}")
                    net = bare(names.get(fields[1], fields[1]))
                    section = net
                    keep_section = net in keep
                    if keep_section:
                        found.add(net)
                        kept += 1
                    else:
                        dropped += 1
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                    seen_map = True
                elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                    fields = line.split(None, 1)
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        names[fields[0]] = fields[1].strip()
                    else:
                        in_map = False
                elif line.startswith("*PORTS"):
                    in_map = False
                if section is None or keep_section:
                    fout.write(line)
                continue
            if keep_section:
                fout.write(line)
            if line.startswith("*END"):
                section = None
        if section is not None:
            sys.exit(f"spef_keep: section of net {section} does not end")
    if not seen_map:
        sys.exit("spef_keep: no *NAME_MAP")
    if kept + dropped == 0:
        sys.exit("spef_keep: no *D_NET")
    if kept == 0:
        sys.exit("spef_keep: no named net has parasitics in the file")
    print(f"spef_keep: {kept} nets kept, {dropped} left out, "
          f"{len(keep) - len(found)} named nets not in the file")


if __name__ == "__main__":
    main(sys.argv)
