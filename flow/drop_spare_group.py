import argparse
import re

parser = argparse.ArgumentParser(description="Copy a DEF without the cells of one spare group.")
parser.add_argument("--def", dest="source", required=True)
choice = parser.add_mutually_exclusive_group(required=True)
choice.add_argument("--group", type=int)
choice.add_argument("--near-used", metavar="LIST", help="used-spares list; the unused group nearest a used one goes")
parser.add_argument("--spares", metavar="TABLE", help="spare table of the base layout, for --near-used")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Group choice
# A group centre is taken as the middle of its cells' origins, which is close enough to rank
# the groups by distance.
group = arguments.group
if arguments.near_used:
    if not arguments.spares:
        parser.error("--near-used needs --spares")
    origins = {}
    group_of = {}
    with open(arguments.spares) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["group", "instance", "master", "x", "y", "orient"]:
            raise SystemExit(f"{arguments.spares} is not a spare table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            number, name = int(fields[0]), fields[1]
            group_of[name] = number
            origins.setdefault(number, []).append((float(fields[3]), float(fields[4])))
    centres = {}
    for number, points in origins.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        centres[number] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    used = set()
    with open(arguments.near_used) as listing:
        if listing.readline().rstrip("\n") != "instance\tpin\tnet":
            raise SystemExit(f"{arguments.near_used} does not begin with the header instance, pin, net")
        for line in listing:
            name = line.split("\t")[0].strip()
            if not name:
                continue
            if name not in group_of:
                raise SystemExit(f"{arguments.near_used} lists {name}, which is not in {arguments.spares}")
            used.add(group_of[name])
    if not used:
        raise SystemExit(f"{arguments.near_used} lists no used spare")
    unused = [number for number in centres if number not in used]
    if not unused:
        raise SystemExit("every spare group is used")

    def distance(number):
        x, y = centres[number]
        return min(abs(x - centres[other][0]) + abs(y - centres[other][1]) for other in used)

    group = min(unused, key=lambda number: (distance(number), number))
    print(f"used groups {' '.join(map(str, sorted(used)))}, nearest unused group {group} "
          f"at {distance(group):.1f} um")

prefix = f"spare_{group}_"
text = open(arguments.source).read()
head, rest = text.split("\nCOMPONENTS ", 1)
components, tail = rest.split("\nEND COMPONENTS", 1)
count_line, body = components.split("\n", 1)
entries = re.split(r"(?m)^(?=\s*- )", body)
kept = [entry for entry in entries if not entry.strip().startswith(f"- {prefix}")]
removed = len(entries) - len(kept)
if removed == 0:
    raise SystemExit(f"no cell of spare group {group} in {arguments.source}")
count = int(count_line.split()[0]) - removed
tail = re.sub(r"\( " + re.escape(prefix) + r"\S+ \S+ \)", "", tail)
with open(arguments.output, "w") as output:
    output.write(f"{head}\nCOMPONENTS {count} ;\n{''.join(kept)}\nEND COMPONENTS{tail}")
print(f"removed {removed} cells of spare group {group}, {count} components left")
