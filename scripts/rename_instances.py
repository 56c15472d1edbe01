# -----------------------------------------------------------------------------
# rename_instances.py : instance names of a netlist copy for a proof
# -----------------------------------------------------------------------------

# Run as: python3 scripts/rename_instances.py NAMES NETLIST
# NAMES holds one 'OLD NEW' pair a line, as the metal-only ECO stage writes
# them: the spare flops that act as new registers keep their names in the
# layout, and the copy of the netlist that the equivalence check reads takes
# the RTL's names, which its register matching needs. NETLIST is rewritten in place.
# Each old name must name exactly one cell, and no new name may be in use;
# otherwise nothing is written and the exit status is 1.
import re
import sys


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    names_file, netlist_file = sys.argv[1:3]
    pairs = []
    with open(names_file) as names:
        for line in names:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"rename_instances: line '{line.strip()}' of {names_file} is not OLD NEW")
            pairs.append(fields)
    if not pairs:
        sys.exit(f"rename_instances: {names_file} names no cell")

    with open(netlist_file) as netlist:
        text = netlist.read()

    # A cell line: master, instance name, opening parenthesis
    for old, new in pairs:
        cell = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)" + re.escape(escaped(old)) + r"(\s*\()", re.M)
        found = len(cell.findall(text))
        if found != 1:
            sys.exit(f"rename_instances: {old} names {found} cells of {netlist_file}, not 1")
        taken = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+" + re.escape(escaped(new)) + r"\s*\(", re.M)
        if taken.search(text):
            sys.exit(f"rename_instances: {new} is already a cell of {netlist_file}")
        text = cell.sub(lambda match: match.group(1) + escaped(new) + match.group(2), text)

    with open(netlist_file, "w") as netlist:
        netlist.write(text)
    print(f"rename_instances: {len(pairs)} cells of {netlist_file} renamed")


main()
