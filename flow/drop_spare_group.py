import argparse
import re

parser = argparse.ArgumentParser(description="Copy a DEF without the cells of one spare group.")
parser.add_argument("--def", dest="source", required=True)
parser.add_argument("--group", type=int, required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

prefix = f"spare_{arguments.group}_"
text = open(arguments.source).read()
head, rest = text.split("\nCOMPONENTS ", 1)
components, tail = rest.split("\nEND COMPONENTS", 1)
count_line, body = components.split("\n", 1)
entries = re.split(r"(?m)^(?=\s*- )", body)
kept = [entry for entry in entries if not entry.strip().startswith(f"- {prefix}")]
removed = len(entries) - len(kept)
if removed == 0:
    raise SystemExit(f"no cell of spare group {arguments.group} in {arguments.source}")
count = int(count_line.split()[0]) - removed
tail = re.sub(r"\( " + re.escape(prefix) + r"\S+ \S+ \)", "", tail)
with open(arguments.output, "w") as output:
    output.write(f"{head}\nCOMPONENTS {count} ;\n{''.join(kept)}\nEND COMPONENTS{tail}")
print(f"removed {removed} cells of spare group {arguments.group}, {count} components left")
