#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one scan chain broken, to show that the flush test fails.

Modes:
  swap   swap the SCD nets of the flops at positions P and P+D of the chain: the flops between
         them close into a loop and the chain becomes D flops shorter.
  stuck  join the SCD of the flop at position P to its own Q: the flop holds its bit and the
         rest of the chain shifts a constant.
"""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^(\d+) (\d+) (flop|lockup) (\S+)$")
# A net in a pin connection: an escaped identifier (ends at white space) or a plain name
NET = r"(\\\S+\s|[^()\s]+)"


def fail(message):
    print(f"break_chain: {message}", file=sys.stderr)
    sys.exit(1)


def chain_flops(chains_path, chain):
    flops = []
    for number, line in enumerate(chains_path.read_text().splitlines(), 1):
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"{chains_path}:{number}: unparsed line: {line!r}")
        if int(match[1]) == chain and match[3] == "flop":
            flops.append(match[4].replace("\\", ""))
    if not flops:
        fail(f"chain {chain} has no flops in {chains_path}")
    return flops


def instance_span(text, name):
    """Start and end offsets of the instance statement named name (netlist spelling)."""
    token = re.escape("\\" + name) + r"\s" if re.search(r"[^\w$]", name) else re.escape(name) + r"\s"
    matches = [m for m in re.finditer(r"^\s*\w+\s+" + token + r"\s*\(", text, re.M)]
    if len(matches) != 1:
        fail(f"instance {name}: {len(matches)} statements found in the netlist, expected 1")
    start = matches[0].start()
    end = text.index(");", start) + 2
    return start, end


def pin_net(statement, pin, name):
    matches = list(re.finditer(r"\." + pin + r"\(" + NET + r"\)", statement))
    if len(matches) != 1:
        fail(f"instance {name}: pin {pin} not found once")
    return matches[0]


def replace_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    match = pin_net(statement, pin, name)
    old = match[1]
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:], old


def read_pin(text, name, pin):
    start, end = instance_span(text, name)
    return pin_net(text[start:end], pin, name)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--mode", choices=["swap", "stuck"], default="swap")
    parser.add_argument("--position", type=int, help="flop position; default the middle of the chain")
    parser.add_argument("--distance", type=int, default=5, help="swap: distance D to the second flop")
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    position = len(flops) // 2 if args.position is None else args.position
    text = args.netlist.read_text()

    if args.mode == "swap":
        other = position + args.distance
        if not 0 <= position < other < len(flops):
            fail(f"positions {position} and {other} outside chain {args.chain} (0..{len(flops) - 1})")
        first_net = read_pin(text, flops[position], "SCD")
        second_net = read_pin(text, flops[other], "SCD")
        text, _ = replace_pin(text, flops[position], "SCD", second_net)
        text, _ = replace_pin(text, flops[other], "SCD", first_net)
        print(f"chain {args.chain}: SCD of position {position} ({flops[position]}) and position {other} "
              f"({flops[other]}) swapped; expected chain length {len(flops) - args.distance} instead of {len(flops)}")
    else:
        if not 0 <= position < len(flops):
            fail(f"position {position} outside chain {args.chain} (0..{len(flops) - 1})")
        own_q = read_pin(text, flops[position], "Q")
        text, old = replace_pin(text, flops[position], "SCD", own_q)
        print(f"chain {args.chain}: SCD of position {position} ({flops[position]}) moved from {old.strip()} "
              f"to its own Q {own_q.strip()}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"written: {args.output}")


if __name__ == "__main__":
    main()
