"""Copy a SPEF file without the nets named in a list (one name a line, as the database spells it).

The routed top's ECO repairs in sessions of one corner each (flow/eco_session.tcl). A session
estimates every net from placement and then reads the route's extraction; a net that an earlier
session changed (a buffer removed or added, a cell moved or resized) must keep its estimate, since
its extracted network no longer matches its pins.

usage: spef_drop.py IN.spef NAMES OUT.spef
"""

import sys


def plain(name):
    """a SPEF name without its escapes, as the database spells it"""
    return name.replace("\\", "")


def main(source, names_file, target):
    with open(names_file) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    index = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, _, name = line.rstrip("\n").partition(" ")
                index[key] = plain(name)
            if line.startswith("*D_NET "):
                token = line.split()[1]
                name = index.get(token, plain(token))
                skipping = name in wanted
                if skipping:
                    dropped += 1
                    wanted.discard(name)
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    # names left over are nets that the route did not have (new buffers' nets)
    print(f"spef_drop: {dropped} nets dropped, {len(wanted)} named nets not in {source}")
    if skipping:
        sys.exit("spef_drop: the file ends inside a dropped net")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
