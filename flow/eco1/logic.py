# Netlist queries and cone simulation

import random
import re

import odb

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|dfrbp|sdfbbp|slgcp|lgcp)")


# Read each cell's output functions from Liberty
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                functions[cell] = {}
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if found and cell and pin:
                functions[cell][pin] = parse_function(found.group(1))
    return functions


# Turn a Liberty function into a nested tuple
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&", "^"):
            operator = take()
            node = ("xor" if operator == "^" else "and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed Liberty function {text}")
    return tree


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def is_output(iterm):
    return iterm.getIoType() == "OUTPUT"


def driver(net):
    for iterm in net.getITerms():
        if is_output(iterm):
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if not is_output(iterm)]


def is_leaf(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isPad() or SEQUENTIAL.match(master.getName()) is not None


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if not is_output(iterm) and iterm.getSigType() not in ("POWER", "GROUND")]


# Combinational cone behind a set of nets, as the nets and gates it holds
def cone(nets):
    gates = set()
    seen = set()
    leaves = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver(net)
        if source is None or is_leaf(source.getInst()):
            leaves.add(net.getName())
            continue
        gates.add(source.getInst().getName())
        for iterm in signal_inputs(source.getInst()):
            if iterm.getNet() is not None:
                stack.append(iterm.getNet())
    return gates, leaves, seen


# Simulate nets over random leaf values, bit-parallel in Python integers
class Simulator:
    def __init__(self, block, functions, width=4096, seed=1):
        self.block = block
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)

    def random_word(self, density=0.5):
        if density == 0.5:
            return self.random.getrandbits(self.width)
        word = 0
        for bit in range(self.width):
            if self.random.random() < density:
                word |= 1 << bit
        return word

    # An override gives one input pin (instance and pin name) its own value
    def value(self, net, leaves, memo, override=None):
        name = net.getName()
        if name in memo:
            return memo[name]
        if name in leaves:
            memo[name] = leaves[name]
            return memo[name]
        source = driver(net)
        if source is None or is_leaf(source.getInst()):
            raise KeyError(f"leaf {name} has no value")
        inst = source.getInst()
        function = self.functions[inst.getMaster().getName()][source.getMTerm().getName()]
        values = {}
        for iterm in signal_inputs(inst):
            pin = iterm.getMTerm().getName()
            if override is not None and override[:2] == (inst.getName(), pin):
                values[pin] = override[2]
            else:
                values[pin] = self.value(iterm.getNet(), leaves, memo, override)
        memo[name] = evaluate(function, values, self.mask)
        return memo[name]
