import argparse
import sys

parser = argparse.ArgumentParser(description="Compare a macro's pins in a LEF with the pins that a level was built against.")
parser.add_argument("lef")
parser.add_argument("macro")
parser.add_argument("built", help="pin, layer and rectangle table written from the level's database")
args = parser.parse_args()


def rectangle(values):
    return tuple(round(float(value), 3) for value in values)


in_lef = set()
macro = pin = layer = None
with open(args.lef) as lef:
    for line in lef:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "END" and words[1:2] == [macro]:
            macro = None
        elif macro == args.macro and words[0] == "PIN":
            pin = words[1]
        elif macro == args.macro and pin and words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif macro == args.macro and pin and words[0] == "LAYER":
            layer = words[1]
        elif macro == args.macro and pin and words[0] == "RECT":
            in_lef.add((pin, layer) + rectangle(words[1:5]))

built = set()
with open(args.built) as table:
    for line in table:
        fields = line.split()
        built.add((fields[0], fields[1]) + rectangle(fields[2:6]))

if not in_lef:
    sys.exit(f"{args.lef} has no pins of {args.macro}")
missing = sorted(built - in_lef)
added = sorted(in_lef - built)
for shape in missing[:10]:
    print(f"built against, not in {args.lef}: {' '.join(map(str, shape))}")
for shape in added[:10]:
    print(f"in {args.lef}, not built against: {' '.join(map(str, shape))}")
if missing or added:
    sys.exit(f"{args.macro}: {len(missing)} pin shapes gone and {len(added)} new since {args.built} was built")
print(f"{args.macro}: {len(built)} pin shapes in {args.lef} as built")
