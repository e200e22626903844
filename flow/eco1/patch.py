# Revision 1.2 logic on spare cells

import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defwires  # noqa: E402
import logic  # noqa: E402
import plan  # noqa: E402

start = os.environ["ECO1_START"]
out = os.environ["ECO1_OUT"]
functions = logic.read_functions(os.environ["ECO1_LIBERTY"])

db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
prefix = "u_core.u_reg_file."


# Bus bits keep the escaped brackets of the netlist
def net(name):
    found = block.findNet(name)
    if found is None:
        found = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        sys.exit(f"eco1: net {name} not found")
    return found


def flop_of(q_name):
    source = logic.driver(net(q_name))
    if source is None or not logic.is_leaf(source.getInst()):
        sys.exit(f"eco1: {q_name} is not a register output")
    return source.getInst()


# Registers by their RTL names, which synthesis keeps ahead of a '$' suffix
registers = {}
for inst in block.getInsts():
    if "$_" in inst.getName() and logic.is_leaf(inst):
        registers[inst.getName().split("$_")[0].replace("\\", "")] = inst


def register(name):
    if name not in registers:
        sys.exit(f"eco1: register {name} not found")
    return registers[name]


def location(iterm_or_inst):
    inst = iterm_or_inst if isinstance(iterm_or_inst, odb.dbInst) else iterm_or_inst.getInst()
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Find the free spare gates
# A spare is free while every signal input sits on a tie-low net.
spares = []
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_") or name.split("_")[-1] not in ("nand", "nor", "mux", "inv", "buf"):
        continue
    inputs = logic.signal_inputs(inst)
    tied = all(iterm.getNet() is not None and logic.driver(iterm.getNet()) is not None
               and logic.driver(iterm.getNet()).getInst().getMaster().getName() == "sg13g2_tielo"
               for iterm in inputs)
    if tied:
        spares.append(inst)
print(f"eco1: {len(spares)} free spare gates")

# Keep only spares whose pins a via can still reach
# Nothing kept other nets off an unused spare's pins, and a Metal2 route that runs over a pin
# leaves the router no access while every other net keeps its wires (run eco1-dev t3).
os.makedirs(out, exist_ok=True)
odb.write_def(block, f"{out}/start.def")
tech = db.getTech()
layer_widths = defwires.widths(os.environ["ECO1_TECH_LEF"])
via_boxes = {}
for via in list(tech.getVias()) + list(block.getVias()):
    via_boxes[via.getName()] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                for box in via.getBoxes() if box.getTechLayer() is not None]
bucket = 10 * dbu
metal2 = {}
start_text = open(f"{out}/start.def").read()
for name, entry in defwires.entries(start_text).items():
    if name.startswith("spare_"):
        continue
    for layer, left, bottom, right, top in defwires.boxes(entry, layer_widths, via_boxes):
        if layer != "Metal2":
            continue
        for column in range(left // bucket, right // bucket + 1):
            for row in range(bottom // bucket, top // bucket + 1):
                metal2.setdefault((column, row), []).append((left, bottom, right, top))
landing = [box[1:] for box in via_boxes["Via1_YY"] if box[0] == "Metal2"][0]
clearance = 0.26 * dbu


def clear(x, y):
    left, bottom, right, top = x + landing[0], y + landing[1], x + landing[2], y + landing[3]
    for box in metal2.get((x // bucket, y // bucket), []):
        gap_x = max(box[0] - right, left - box[2], 0)
        gap_y = max(box[1] - top, bottom - box[3], 0)
        if math.hypot(gap_x, gap_y) < clearance:
            return False
    return True


def reachable(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found = False
        for layer, rect in iterm.getGeometries():
            if layer.getName() != "Metal1":
                continue
            for x in range(-(-rect.xMin() // 480) * 480, rect.xMax() + 1, 480):
                for y in range(-(-rect.yMin() // 420) * 420, rect.yMax() + 1, 420):
                    if clear(x, y):
                        found = True
                        break
                if found:
                    break
            if found:
                break
        if not found:
            return False
    return True


blocked = [inst.getName() for inst in spares if not reachable(inst)]
spares = [inst for inst in spares if inst.getName() not in blocked]
print(f"eco1: {len(blocked)} spares left out, a pin under other nets' Metal2: {' '.join(sorted(blocked)[:12])}")

used = []
changed = set()
created = 0


def take_spare(kinds, target):
    best = None
    for inst in spares:
        if inst.getName().split("_")[-1] not in kinds:
            continue
        x, y = location(inst)
        distance = abs(x - target[0]) + abs(y - target[1])
        if best is None or distance < best[0]:
            best = (distance, inst)
    if best is None:
        sys.exit(f"eco1: no free spare of {kinds}")
    spares.remove(best[1])
    used.append(best[1])
    return best[1]


def new_net(name):
    global created
    made = odb.dbNet_create(block, name)
    if made is None:
        sys.exit(f"eco1: cannot create net {name}")
    created += 1
    changed.add(name)
    return made


def connect(inst, pin, target):
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        changed.add(old.getName())
        iterm.disconnect()
    iterm.connect(target)
    changed.add(target.getName())


# Signals of the new logic carry a polarity: P is the product itself, N its complement
class Signal:
    def __init__(self, wire, polarity, where):
        self.wire = wire
        self.polarity = polarity
        self.where = where


# Wire one two-input product on a given spare
def product(first, second, name, inst):
    spares.remove(inst)
    used.append(inst)
    kind = inst.getName().split("_")[-1]
    output = new_net(name)
    inst.setDoNotTouch(False)
    if kind == "nand":
        connect(inst, "A", first.wire)
        connect(inst, "B", second.wire)
        connect(inst, "Y", output)
        polarity = "N"
    elif kind == "nor":
        connect(inst, "A", first.wire)
        connect(inst, "B", second.wire)
        connect(inst, "Y", output)
        polarity = "P"
    elif first.polarity == second.polarity == "P":
        # S ? A1 : 0 with A0 left on its tie
        connect(inst, "S", first.wire)
        connect(inst, "A1", second.wire)
        connect(inst, "X", output)
        polarity = "P"
    elif first.polarity == second.polarity == "N":
        # S ? S : A0 is the OR of the complements
        connect(inst, "S", first.wire)
        connect(inst, "A1", first.wire)
        connect(inst, "A0", second.wire)
        connect(inst, "X", output)
        polarity = "N"
    else:
        plain, complement = (first, second) if first.polarity == "P" else (second, first)
        # S ? 0 : A0 with A1 left on its tie
        connect(inst, "S", complement.wire)
        connect(inst, "A0", plain.wire)
        connect(inst, "X", output)
        polarity = "P"
    inst.setDoNotTouch(True)
    return Signal(output, polarity, location(inst))


# Saturate each drop counter at 0xFFFF
# ABC folded the enable into the bottom of the increment's carry chain, so every carry term
# carries the enable. The all-ones term is therefore built apart from the chain, on spares, and
# the gated enable replaces the raw one at the chain's inputs, which avoids a loop.
counters = [("segment_drop_count_q", "segment_drop_q"), ("sweep_drop_count_q", "sweep_dropped_q")]
found = []
for field, enable_name in counters:
    bits = [net(f"{prefix}{field}[{bit}]") for bit in range(16)]
    enable = net(prefix + enable_name)
    flops = [flop_of(bit.getName()) for bit in bits]
    data = [flop.findITerm("D").getNet() for flop in flops]
    gates, leaves, _ = logic.cone(data)
    expected = {bit.getName() for bit in bits} | {enable.getName()}
    if leaves != expected:
        sys.exit(f"eco1: {field} cone reads {sorted(leaves - expected)} besides its bits and enable")
    enable_loads = [iterm for iterm in logic.loads(enable) if iterm.getInst().getName() in gates]
    if not enable_loads:
        sys.exit(f"eco1: {enable.getName()} feeds nothing in the {field} cone")
    print(f"eco1: {field}: {len(gates)} gates, enable feeds {', '.join(map(logic.pin_name, enable_loads))}")
    found.append((field, bits, flops, enable, enable_loads))

# Find the ID address decode
# The read value's cone holds a net that is true exactly at address 0 and its complement.
address = [net(f"{prefix}read_addr_q[{bit}]") for bit in range(7)]
read_flops = [register(f"{prefix}rd_data[{bit}]") for bit in range(2)]
simulator = logic.Simulator(block, functions, width=128)
address_values = {}
for bit, wire in enumerate(address):
    address_values[wire.getName()] = sum(1 << value for value in range(128) if value >> bit & 1)
decode = {}
for flop in read_flops:
    _, _, nets = logic.cone([flop.findITerm("D").getNet()])
    for name in nets:
        _, cone_leaves, _ = logic.cone([net(name)])
        if not cone_leaves or not cone_leaves <= set(address_values):
            continue
        word = simulator.value(net(name), address_values, {})
        if word == 1:
            decode.setdefault("is_id", name)
        elif word == simulator.mask ^ 1:
            decode.setdefault("not_id", name)
if set(decode) != {"is_id", "not_id"}:
    sys.exit(f"eco1: ID decode not found ({decode})")
is_id = net(decode["is_id"])
not_id = net(decode["not_id"])
print(f"eco1: ID decode {is_id.getName()}, complement {not_id.getName()}")


# Drop the ID term from bit 0
# The complement of the decode enters an AND-type input of bit 0's cone. Tying that input to a
# sibling input of the same gate removes the term without a spare.
bit0_gates, _, _ = logic.cone([read_flops[0].findITerm("D").getNet()])
candidates = [iterm for iterm in logic.loads(not_id) if iterm.getInst().getName() in bit0_gates]
if len(candidates) != 1:
    sys.exit(f"eco1: bit 0 reads the ID decode at {list(map(logic.pin_name, candidates))}")
term = candidates[0]
gate = term.getInst()
if gate.getMaster().getName() not in ("sg13g2_nand2_1", "sg13g2_nand3_1", "sg13g2_nand4_1",
                                        "sg13g2_and2_1", "sg13g2_and3_1", "sg13g2_and4_1"):
    sys.exit(f"eco1: {logic.pin_name(term)} is not an AND-type input")
sibling = [iterm for iterm in logic.signal_inputs(gate) if iterm.getMTerm().getName() != term.getMTerm().getName()][0]
print(f"eco1: bit 0 drops the ID term at {logic.pin_name(term)}, tied to {sibling.getNet().getName()}")

# Add the ID term to bit 1
# The term goes into the first input of bit 1's cone whose OR with the decode sets the read
# value at address 0 and nowhere else, found by simulation.
bit1_data = read_flops[1].findITerm("D").getNet()
bit1_gates, bit1_leaves, _ = logic.cone([bit1_data])
tester = logic.Simulator(block, functions, width=4096, seed=3)
values = {name: tester.random_word() for name in bit1_leaves | set(address_values)}
zero = tester.random_word(0.25)
for wire in address:
    values[wire.getName()] &= ~zero & tester.mask
old_bit1 = tester.value(bit1_data, values, {})
identity = tester.value(is_id, values, {})
strobe = tester.value(net(prefix + "read_strobe_q"), values, {})
wanted = old_bit1 | (identity & strobe)
passing = []
for gate_name in sorted(bit1_gates):
    inst = block.findInst(gate_name)
    for iterm in logic.signal_inputs(inst):
        probe = tester.value(iterm.getNet(), values, {}) | identity
        override = (inst.getName(), iterm.getMTerm().getName(), probe)
        if tester.value(bit1_data, values, {}, override) == wanted:
            passing.append(iterm)
decode_at = location(logic.driver(is_id))
insertion = min(passing, key=lambda iterm: math.dist(location(iterm), decode_at)) if passing else None
if insertion is None:
    sys.exit("eco1: no input of bit 1's cone takes the ID term")
print(f"eco1: bit 1 takes the ID term at {logic.pin_name(insertion)} ({insertion.getNet().getName()})")

# Place the ID term's MUX first, next to its input and the decode
id_mux = take_spare(("mux",), centre([location(insertion), location(logic.driver(is_id))]))

# Plan both all-ones trees on the free spares
pool = [spare for spare in spares if spare.getName().split("_")[-1] in plan.KINDS]
geometry = []
for field, bits, flops, enable, enable_loads in found:
    bit_pins = [[location(iterm) for iterm in bit.getITerms()] for bit in bits]
    kept = [iterm for iterm in enable.getITerms() if iterm not in enable_loads]
    geometry.append(plan.Counter([location(flop) for flop in flops], bit_pins,
                                 [location(iterm) for iterm in kept], [location(iterm) for iterm in enable_loads]))
state, length = plan.plan(geometry, [(spare.getName().split("_")[-1], location(spare)) for spare in pool])
print(f"eco1: the new logic adds {length:.0f} um of half-perimeter wire")

# Build each tree and gate its enable
for (field, bits, flops, enable, enable_loads), (order, nodes, gate_index) in zip(found, state):
    signals = {position: Signal(bits[order[position - 16]], "P", location(flops[order[position - 16]]))
               for position in range(16, 32)}
    for node in range(15, 0, -1):
        signals[node] = product(signals[2 * node], signals[2 * node + 1], f"eco1_{field}_ones_{node}", pool[nodes[node]])
    ones = signals[1]
    mux = pool[gate_index]
    spares.remove(mux)
    used.append(mux)
    gated = new_net(f"eco1_{field}_enable")
    mux.setDoNotTouch(False)
    if ones.polarity == "P":
        connect(mux, "S", ones.wire)
        connect(mux, "A0", enable)
    else:
        connect(mux, "S", enable)
        connect(mux, "A1", ones.wire)
    connect(mux, "X", gated)
    mux.setDoNotTouch(True)
    for iterm in enable_loads:
        connect(iterm.getInst(), iterm.getMTerm().getName(), gated)

# Make both read-value edits
connect(gate, term.getMTerm().getName(), sibling.getNet())
old_term = insertion.getNet()
mux = id_mux
with_id = new_net("eco1_read_value_1_id")
mux.setDoNotTouch(False)
connect(mux, "S", is_id)
connect(mux, "A1", is_id)
connect(mux, "A0", old_term)
connect(mux, "X", with_id)
mux.setDoNotTouch(True)
connect(insertion.getInst(), insertion.getMTerm().getName(), with_id)

# Remove the changed nets' wires and record them
# A net that only gains a pin is routed again too: the router tears up and replaces the old wire
# of such a net anyway (run eco1-dev t4).
changed_nets = sorted(changed)
for name in changed_nets:
    wire = net(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
with open(f"{out}/changed_nets.txt", "w") as listing:
    listing.write("\n".join(changed_nets) + "\n")
with open(f"{out}/spares_used.txt", "w") as listing:
    for inst in used:
        x, y = location(inst)
        listing.write(f"{inst.getName()} {inst.getMaster().getName()} {x:.2f} {y:.2f} "
                      + " ".join(f"{iterm.getMTerm().getName()}={iterm.getNet().getName()}"
                                 for iterm in inst.getITerms() if iterm.getNet() is not None
                                 and iterm.getSigType() not in ('POWER', 'GROUND')) + "\n")
print(f"eco1: {len(used)} spare gates used, {created} nets created, {len(changed_nets)} nets changed")
odb.write_db(db, f"{out}/patched.odb")
odb.write_def(block, f"{out}/patched.def")
