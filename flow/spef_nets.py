"""Write the part of a SPEF that holds the named nets.

The ECO's passes after its clock pass read the parasitics of the clock nets that the clock pass
changed from a detailed route of that pass's database, over their own input's extraction, in
which those nets have no wires. This keeps the header, name map and ports of the SPEF and the
D_NET sections of the nets named in a file (one odb net name a line), and stops if one of the
named nets has no section.

usage: spef_nets.py <spef in> <net list> <spef out>
"""
import sys


def main(spef_in, net_list, spef_out):
    # Names compare without their escapes: the SPEF escapes dots and brackets, odb brackets only.
    wanted = set(line.strip().replace("\\", "") for line in open(net_list) if line.strip())
    names = {}
    found = set()
    in_map = False
    keep = True
    sections = 0
    with open(spef_in) as source, open(spef_out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if fields[0][1:].isdigit() and len(fields) == 2:
                    names[fields[0]] = fields[1].strip().replace("\\", "")
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_nets: unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1].replace("\\", ""))
                keep = name in wanted
                if keep:
                    found.add(name)
                    sections += 1
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = False
    missing = sorted(wanted - found)
    if missing:
        sys.exit(f"spef_nets: {len(missing)} of {len(wanted)} nets have no section in {spef_in}, "
                 f"first {missing[0]}")
    print(f"spef_nets: {sections} of {len(wanted)} nets written to {spef_out}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
