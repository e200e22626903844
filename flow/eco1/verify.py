# Revision 1.2's next states on the patched database, by simulation against the start
#
# Each DROP_COUNT field must count one per event and stop at 0xFFFF, ID bits 0 and 1 must load
# 0 and 1 at address 0, and both read bits must equal release 1.1's everywhere else. Random
# states on every leaf of each cone are drawn, with address 0 made common, and each count with
# at most two bits clear is drawn twice with either enable. No rewired cell may reach any other
# register.

import argparse
import os
import random
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import logic  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--states", type=int, default=4096)
arguments = parser.parse_args()
functions = logic.read_functions(arguments.liberty)
prefix = "u_core.u_reg_file."
failures = 0


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def report(passed, text):
    global failures
    print(f"verify: {'PASS' if passed else 'FAIL'} {text}")
    failures += 0 if passed else 1


def net(block, name):
    found = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        sys.exit(f"verify: net {name} not found")
    return found


def registers(block):
    found = {}
    for inst in block.getInsts():
        if "$_" in inst.getName() and logic.is_leaf(inst):
            found[inst.getName().split("$_")[0].replace("\\", "")] = inst
    return found


start = load(arguments.start)
patched = load(arguments.patched)
start_registers = registers(start)
patched_registers = registers(patched)
rng = random.Random(17)
width = arguments.states
mask = (1 << width) - 1


def word(density=0.5):
    if density == 0.5:
        return rng.getrandbits(width)
    return sum(1 << bit for bit in range(width) if rng.random() < density)


# Count each field from random states, most of them at or next to 0xFFFF
for field, enable_name in (("segment_drop_count_q", "segment_drop_q"), ("sweep_drop_count_q", "sweep_dropped_q")):
    simulator = logic.Simulator(patched, functions, width=width)
    # All ones, then every count with one or two bits clear, then random counts
    near = [0xFFFF] + [0xFFFF ^ (1 << bit) for bit in range(16)]
    near += [0xFFFF ^ (1 << low) ^ (1 << high) for low in range(16) for high in range(low + 1, 16)]
    counts = [near[index // 2 % len(near)] if index % 2 == 0 and index // 2 < 2 * len(near)
              else rng.getrandbits(16) for index in range(width)]
    values = {net(patched, prefix + enable_name).getName(): word()}
    for bit in range(16):
        values[net(patched, f"{prefix}{field}[{bit}]").getName()] = sum(
            1 << index for index, count in enumerate(counts) if count >> bit & 1)
    memo = {}
    data = [patched_registers[f"{prefix}{field}[{bit}]"].findITerm("D").getNet() for bit in range(16)]
    try:
        next_words = [simulator.value(wire, values, memo) for wire in data]
    except KeyError as error:
        report(False, f"{field}: its next state reads more than its bits and enable ({error})")
        continue
    enable = values[net(patched, prefix + enable_name).getName()]
    wrong = []
    for index, count in enumerate(counts):
        expected = count if (not enable >> index & 1 or count == 0xFFFF) else count + 1
        got = sum((next_words[bit] >> index & 1) << bit for bit in range(16))
        if got != expected:
            wrong.append(f"{count:#06x} to {got:#06x}")
    report(not wrong, f"{field}: counts one per event and stops at 0xFFFF in {width} states"
           + (f", but goes {', '.join(wrong[:3])}" if wrong else ""))

# Compare each read bit with release 1.1's next state
address = [f"{prefix}read_addr_q[{bit}]" for bit in range(7)]
for bit, id_bit in ((0, 0), (1, 1)):
    old_data = start_registers[f"{prefix}rd_data[{bit}]"].findITerm("D").getNet()
    new_data = patched_registers[f"{prefix}rd_data[{bit}]"].findITerm("D").getNet()
    _, old_leaves, _ = logic.cone([old_data])
    _, new_leaves, _ = logic.cone([new_data])
    values = {name: word() for name in old_leaves | new_leaves}
    zero = word(0.25)
    address_names = [net(start, name).getName() for name in address]
    for name in address_names:
        values[name] = values.get(name, word()) & ~zero & mask
    any_bit = 0
    for name in address_names:
        any_bit |= values[name]
    at_zero = ~any_bit & mask & values[net(start, prefix + "read_strobe_q").getName()]
    old = logic.Simulator(start, functions, width=width).value(old_data, values, {})
    new = logic.Simulator(patched, functions, width=width).value(new_data, values, {})
    expected = (old & ~at_zero) | (at_zero if id_bit else 0)
    report(new == expected, f"rd_data[{bit}]: loads {id_bit} at address 0 and release 1.1's value elsewhere, "
           f"{bin(new ^ expected).count('1')} of {width} states differ")

# Every rewired gate feeds only the registers that the revision changes
changed_registers = {f"{prefix}{field}[{bit}]" for field in ("segment_drop_count_q", "sweep_drop_count_q")
                     for bit in range(16)} | {f"{prefix}rd_data[0]", f"{prefix}rd_data[1]"}
rewired = []
for inst in start.getInsts():
    other = patched.findInst(inst.getName())
    if other is None:
        report(False, f"{inst.getName()} is missing from the patched database")
        continue
    for iterm in inst.getITerms():
        partner = other.findITerm(iterm.getMTerm().getName())
        old_name = iterm.getNet().getName() if iterm.getNet() else None
        new_name = partner.getNet().getName() if partner.getNet() else None
        if old_name != new_name:
            rewired.append(other)
            break
reached = set()
stack = [iterm.getNet() for inst in rewired for iterm in inst.getITerms()
         if logic.is_output(iterm) and iterm.getNet() is not None]
seen = set()
while stack:
    wire = stack.pop()
    if wire.getName() in seen:
        continue
    seen.add(wire.getName())
    for iterm in logic.loads(wire):
        inst = iterm.getInst()
        if logic.is_leaf(inst):
            reached.add(inst.getName().split("$_")[0].replace("\\", ""))
        else:
            stack.extend(out.getNet() for out in inst.getITerms() if logic.is_output(out) and out.getNet() is not None)
outside = sorted(reached - changed_registers)
report(not outside, f"{len(rewired)} rewired cells reach {len(reached)} registers, none outside the change"
       if not outside else f"rewired cells reach {len(outside)} other registers: {' '.join(outside[:5])}")

print(f"verify: {'every item passed' if failures == 0 else f'{failures} items failed'}")
sys.exit(1 if failures else 0)
