#!/usr/bin/env python3
# Broken copies of a chain list and netlist

import re
import sys
from pathlib import Path


def flop_lines(lines, chain):
    return [number for number, line in enumerate(lines) if re.match(rf"{chain} \d+ (rise|fall) ", line)]


def swap(lines):
    chain = 2
    first, second = flop_lines(lines, chain)[3:5]
    a, b = lines[first].split(), lines[second].split()
    lines[first] = " ".join(a[:2] + b[2:])
    lines[second] = " ".join(b[:2] + a[2:])
    return lines


def drop(lines):
    chain = 5
    last = flop_lines(lines, chain)[-1]
    del lines[last]
    header = next(number for number, line in enumerate(lines) if line.startswith(f"chain {chain} "))
    fields = lines[header].split()
    fields[4] = str(int(fields[4]) - 1)
    lines[header] = " ".join(fields)
    return lines


def ports(lines):
    headers = [number for number, line in enumerate(lines) if line.startswith("chain ")]
    first, second = lines[headers[0]].split(), lines[headers[1]].split()
    first[3], second[3] = second[3], first[3]
    lines[headers[0]], lines[headers[1]] = " ".join(first), " ".join(second)
    return lines


def edge(lines):
    for number, line in enumerate(lines):
        if re.match(r"\d+ \d+ fall ", line):
            lines[number] = line.replace(" fall ", " rise ", 1)
    return lines


def sync(lines):
    """Move a synchronizer first stage to the end of its chain"""
    number = next(number for number, line in enumerate(lines) if re.search(r"[. ]stage1_q\b", line))
    chain = lines[number].split()[0]
    moved = lines.pop(number)
    members = flop_lines(lines, chain)
    lines.insert(members[-1] + 1, moved)
    for position, member in enumerate(flop_lines(lines, chain)):
        fields = lines[member].split()
        fields[1] = str(position)
        lines[member] = " ".join(fields)
    return lines


def cut(netlist, chains):
    """Hold one mid-chain flop out of shift by tying its SCE low"""
    lines = Path(chains).read_text().splitlines()
    name = lines[flop_lines(lines, 4)[2]].split()[3]
    text = Path(netlist).read_text()
    start = text.index(f"\\{name} ")
    end = text.index(";", start)
    cell = re.sub(r"\.SCE\((\\\S+ |[^)]*)\)", ".SCE(1'b0)", text[start:end])
    return text[:start] + cell + text[end:]


def net_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def rewire(text, instance, pin, net):
    start = text.index(f"{net_name(instance)}")
    end = text.index(";", start)
    cell = re.sub(rf"\.{pin}\((\\\S+ |[^)]*)\)", lambda _: f".{pin}({net})", text[start:end])
    return text[:start] + cell + text[end:]


def relink(netlist, chains):
    """Feed one mid-chain flop's SCD from the flop two places before it"""
    lines = Path(chains).read_text().splitlines()
    members = [lines[number].split() for number in flop_lines(lines, 4)]
    return rewire(Path(netlist).read_text(), members[3][3], "SCD", net_name(members[1][4]))


def tail(netlist, chains):
    """Feed the scan-out mux from the flop before the chain's last"""
    lines = Path(chains).read_text().splitlines()
    members = [lines[number].split() for number in flop_lines(lines, 4)]
    text = Path(netlist).read_text()
    pad = re.search(r"u_pad_res_data_4 \(\.c2p\((\\\S+ |[^)]*)\)", text)[1]
    mux = re.search(r"^ *sg13g2_mux2_\w+ (\\\S+ |\S+) \([^;]*\.X\(" + re.escape(pad) + r"\)", text, flags=re.M)[1]
    return rewire(text, mux.strip().lstrip("\\"), "A1", net_name(members[-2][4]))


def main():
    kind, source, target = sys.argv[1:4]
    if kind in ("cut", "relink", "tail"):
        Path(target).write_text({"cut": cut, "relink": relink, "tail": tail}[kind](source, sys.argv[4]))
        return
    lines = Path(source).read_text().splitlines()
    lines = {"swap": swap, "drop": drop, "ports": ports, "edge": edge, "sync": sync}[kind](lines)
    Path(target).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
