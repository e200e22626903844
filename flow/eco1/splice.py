# Splice the scratch session's wiring of the changed nets into the patched DEF

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defwires  # noqa: E402

patched_path, scratch_path, changed_list, start_path, out_path = sys.argv[1:6]
changed = set(open(changed_list).read().split())


section = defwires.section
entries = defwires.entries


def vias(text):
    if "\nVIAS " not in text:
        return {}
    return entries(text, "VIAS")


patched = open(patched_path).read()
scratch = open(scratch_path).read()
start = open(start_path).read()
patched_nets = entries(patched, "NETS")
scratch_nets = entries(scratch, "NETS")

# Take each changed net's wiring from the scratch session
for name in sorted(changed):
    if name not in scratch_nets:
        sys.exit(f"splice: {name} is not in the scratch result")
    if "+ ROUTED" not in scratch_nets[name] and scratch_nets[name].count("( ") > 1:
        sys.exit(f"splice: {name} was not routed in the scratch session")

# Add the vias that the scratch router generated
old_vias = vias(patched)
new_vias = {name: body for name, body in vias(scratch).items() if name not in old_vias}
for name, body in vias(scratch).items():
    if name in old_vias and " ".join(old_vias[name].split()) != " ".join(body.split()):
        sys.exit(f"splice: via {name} differs between the patched DEF and the scratch result")

begin, end = section(patched, "NETS")
head = patched[:begin]
body = patched[begin:end]
tail = patched[end:]
for name in sorted(changed):
    old = patched_nets[name]
    if old not in body:
        sys.exit(f"splice: {name} not found in the patched NETS section")
    body = body.replace(old, scratch_nets[name], 1)
if new_vias:
    via_begin, via_end = section(head, "VIAS")
    count = len(old_vias) + len(new_vias)
    via_text = re.sub(r"^\nVIAS \d+ ;", f"\nVIAS {count} ;", head[via_begin:via_end])
    head = head[:via_begin] + via_text + "".join(new_vias.values()) + head[via_end:]
with open(out_path, "w") as result:
    result.write(head + body + tail)

# Count the nets whose wiring differs from the start
start_nets = entries(start, "NETS")
final_nets = entries(head + body + tail, "NETS")


def wiring(entry):
    return " ".join(entry[entry.find("+ ROUTED"):].split()) if "+ ROUTED" in entry else ""


rerouted = sorted(name for name in final_nets if wiring(final_nets[name]) != wiring(start_nets.get(name, "")))
outside = [name for name in rerouted if name not in changed]
print(f"splice: {len(new_vias)} vias added, {len(changed)} nets changed, {len(rerouted)} rerouted")
if outside:
    print(f"splice: {len(outside)} rerouted nets outside the change: {' '.join(outside[:10])}")
    sys.exit(1)

# Write the changed nets alone, without their pins, for the layout picture
final_text = head + body + tail
header = final_text[:final_text.index("\nDIEAREA")]
die = re.search(r"\nDIEAREA .*?;", final_text).group(0)
via_begin, via_end = section(final_text, "VIAS")
changed_text = []
for name in sorted(changed):
    entry = final_nets[name]
    routed = entry.find("+ ROUTED")
    if routed >= 0:
        changed_text.append(f"\n    - {name}\n      " + entry[routed:].strip())
with open(os.path.join(os.path.dirname(out_path), "changed.def"), "w") as result:
    result.write(header + die + final_text[via_begin:via_end] + "\nEND VIAS"
                 + f"\nNETS {len(changed_text)} ;" + "".join(changed_text) + "\nEND NETS\nEND DESIGN\n")
