# All-ones trees on spare gates

import math
import random

# A tree of 15 two-input products in heap order: node 1 is the root, node i has children 2i and
# 2i + 1, and positions 16 to 31 are the counter's bits. A NAND takes two true products and gives
# the complement, a NOR takes two complements and gives the product, and a MUX takes any pair.
KINDS = ("nand", "nor", "mux")


def polarities(kinds):
    polarity = {position: "P" for position in range(16, 32)}
    for node in range(15, 0, -1):
        first, second = polarity[2 * node], polarity[2 * node + 1]
        kind = kinds[node]
        if kind == "nand":
            if first != "P" or second != "P":
                return None
            polarity[node] = "N"
        elif kind == "nor":
            if first != "N" or second != "N":
                return None
            polarity[node] = "P"
        else:
            polarity[node] = first if first == second else "P"
    return polarity


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def span(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


class Counter:
    def __init__(self, bits, bit_pins, enable_pins, chain_pins):
        self.bits = bits              # location of each bit's register
        self.bit_pins = bit_pins      # the pins that each bit's net already has
        self.enable_pins = enable_pins  # the raw enable's driver and the loads it keeps
        self.chain_pins = chain_pins  # the chain inputs that take the gated enable


# Wire length that the new logic adds, as half-perimeters of the nets that it touches
def cost(counters, state, spares):
    total = 0.0
    for counter, (order, nodes, gate) in zip(counters, state):
        where = {node: spares[nodes[node]][1] for node in range(1, 16)}
        for position in range(16, 32):
            bit = order[position - 16]
            pins = counter.bit_pins[bit]
            total += span(pins + [where[position // 2]]) - span(pins)
        for node in range(2, 16):
            total += distance(where[node], where[node // 2])
        gate_at = spares[gate][1]
        total += distance(where[1], gate_at)
        total += span(counter.enable_pins + [gate_at]) + span(counter.chain_pins + [gate_at])
    return total


def valid(state, spares):
    for order, nodes, gate in state:
        if polarities({node: spares[nodes[node]][0] for node in range(1, 16)}) is None:
            return False
        if spares[gate][0] != "mux":
            return False
    return True


# Anneal the bit order and the spare of each node, from a seeded greedy start
def plan(counters, spares, steps=60000, seed=5):
    rng = random.Random(seed)
    free = list(range(len(spares)))
    state = []
    for counter in counters:
        middle = (sum(point[0] for point in counter.bits) / 16, sum(point[1] for point in counter.bits) / 16)
        order = sorted(range(16), key=lambda bit: (counter.bits[bit][0], counter.bits[bit][1]))
        nodes = {}
        for node in range(15, 0, -1):
            level = int(math.log2(node))
            wanted = "nand" if level in (3, 1) else "nor"
            choices = [index for index in free if spares[index][0] == wanted]
            best = min(choices, key=lambda index: distance(spares[index][1], middle))
            nodes[node] = best
            free.remove(best)
        choices = [index for index in free if spares[index][0] == "mux"]
        gate = min(choices, key=lambda index: distance(spares[index][1], middle))
        free.remove(gate)
        state.append([order, nodes, gate])
    if not valid(state, spares):
        raise RuntimeError("the greedy start is not a valid tree")
    current = cost(counters, state, spares)
    print(f"eco1: the greedy trees add {current:.0f} um of half-perimeter wire")
    best_cost, best_state = current, copy_state(state)
    temperature = 200.0
    for step in range(steps):
        temperature = 200.0 * (1 - step / steps) + 0.5
        trial = copy_state(state)
        trial_free = list(free)
        move = rng.random()
        which = rng.randrange(len(trial))
        order, nodes, gate = trial[which]
        if move < 0.35:
            first, second = rng.sample(range(16), 2)
            order[first], order[second] = order[second], order[first]
        elif move < 0.7:
            node = rng.randrange(1, 16)
            pick = rng.randrange(len(trial_free))
            nodes[node], trial_free[pick] = trial_free[pick], nodes[node]
        elif move < 0.85:
            other = trial[rng.randrange(len(trial))]
            node, other_node = rng.randrange(1, 16), rng.randrange(1, 16)
            nodes[node], other[1][other_node] = other[1][other_node], nodes[node]
        else:
            pick = rng.randrange(len(trial_free))
            trial[which][2], trial_free[pick] = trial_free[pick], trial[which][2]
        if not valid(trial, spares):
            continue
        trial_cost = cost(counters, trial, spares)
        if trial_cost < current or rng.random() < math.exp((current - trial_cost) / temperature):
            state, free, current = trial, trial_free, trial_cost
            if current < best_cost:
                best_cost, best_state = current, copy_state(state)
    return best_state, best_cost


def copy_state(state):
    return [[list(order), dict(nodes), gate] for order, nodes, gate in state]
