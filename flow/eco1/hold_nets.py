# Scratch DEF with every untouched net held as special wiring
#
# The router of the scratch session then sees those nets as fixed shapes and routes only the
# nets that the ECO changed. A regular wire ends half its width past each point unless the DEF
# gives an extension, while a special wire ends at its points, so each point gets its extension
# written out. A patch (RECT) keeps its box.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defwires  # noqa: E402

tech_lef, design_in, changed_list, design_out, guides_in, guides_out = sys.argv[1:7]
changed = set(open(changed_list).read().split())
layer_widths = defwires.widths(tech_lef)


# Write one net's regular wiring as special wiring
def special_routing(entry):
    wires = []
    rects = []
    for path in defwires.paths(entry, layer_widths):
        width = layer_widths[path["layer"]]
        items = []
        for kind, value in path["items"]:
            if kind == "point":
                x, y, extension = value
                items.append(f"( {x} {y} {width // 2 if extension is None else extension} )")
            elif kind == "via":
                items.append(value[0])
            else:
                rects.append(f"+ RECT {path['layer']} ( {value[0]} {value[1]} ) ( {value[2]} {value[3]} )")
        if len(items) > 1:
            wires.append(f"{path['layer']} {width} " + " ".join(items))
    routing = ("\n      + ROUTED " + "\n      NEW ".join(wires)) if wires else ""
    return routing + "".join("\n      " + rect for rect in rects)


text = open(design_in).read()
nets = defwires.entries(text)
held = []
kept = []
for name, entry in nets.items():
    routed = entry.find("+ ROUTED")
    if name in changed or routed < 0:
        kept.append(entry)
        continue
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", entry[:routed]).rstrip()
    held.append(head + special_routing(entry) + " ;")

unrouted = [entry.split()[1] for entry in kept if entry.split()[1] not in changed and entry.count("( ") > 1]
special_begin, special_end = defwires.section(text, "SPECIALNETS")
nets_begin, nets_end = defwires.section(text, "NETS")
if not special_end < nets_begin:
    sys.exit("hold_nets: NETS must follow SPECIALNETS")
specials = text[special_begin:special_end]
count = int(re.match(r"\nSPECIALNETS (\d+)", specials).group(1))
specials = re.sub(r"^\nSPECIALNETS \d+ ;", f"\nSPECIALNETS {count + len(held)} ;", specials)
with open(design_out, "w") as result:
    result.write(text[:special_begin] + specials + "".join("\n" + entry.strip("\n") for entry in held)
                 + text[special_end:nets_begin] + f"\nNETS {len(kept)} ;" + "".join(kept) + text[nets_end:])

# Keep the global routes of the changed nets
# They come from a global route of the whole patched design, which sees the other nets' demand
# where the scratch session would not (its router took the held wires for free space).
kept_guides = []
taking = False
for line in open(guides_in):
    fields = line.split()
    if len(fields) == 1 and fields[0] not in ("(", ")"):
        taking = fields[0] in changed
    if taking:
        kept_guides.append(line)
with open(guides_out, "w") as result:
    result.writelines(kept_guides)
print(f"hold_nets: {len(held)} nets held as special wiring, {len(kept)} left to route")
print(f"hold_nets: {len(unrouted)} unrouted nets with several pins outside the change "
      + " ".join(sorted(unrouted)[:10]))
