import sys


def read_guides(path):
    names, guides = [], {}
    name, lines = None, []
    with open(path) as guide_file:
        for line in guide_file:
            text = line.rstrip("\n")
            if text == "(":
                lines = []
            elif text == ")":
                guides[name] = lines
            elif len(text.split()) == 1:
                name = text
                names.append(name)
            else:
                lines.append(text)
    return names, guides


names, guides = read_guides(sys.argv[1])
_, clock_guides = read_guides(sys.argv[2])
missing = [name for name in clock_guides if name not in guides]
if missing:
    sys.exit(f"merge_guides: {len(missing)} clock nets not in the main route, first {missing[0]}")

with open(sys.argv[3], "w") as merged:
    for name in names:
        lines = clock_guides.get(name, guides[name])
        merged.write(name + "\n(\n" + "".join(line + "\n" for line in lines) + ")\n")
print(f"merge_guides: {len(clock_guides)} of {len(names)} nets take the clock route's guides")
