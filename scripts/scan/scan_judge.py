#!/usr/bin/env python3
import argparse
import re
import sys

MAX_CHAIN_LENGTH = 300


def read_trace(path):
    chains = {}
    scan_flops = None
    plain_flops = None
    with open(path) as trace:
        for line in trace:
            line = line.strip()
            match = re.match(r"chain (\d+) flops (\d+) inverting (\d+) end (\S+) hops \{(.*)\}$", line)
            if match:
                hops = match.group(5).split()
                chains[int(match.group(1))] = {
                    "flops": int(match.group(2)),
                    "inverting": int(match.group(3)),
                    "end": match.group(4),
                    "hops": [(hops[i], hops[i + 1], int(hops[i + 2])) for i in range(0, len(hops), 3)],
                }
                continue
            match = re.match(r"chain (\d+) broken (.*)$", line)
            if match:
                chains[int(match.group(1))] = {"broken": match.group(2)}
                continue
            match = re.match(r"scan_flops (\d+) plain_flops (\d+)$", line)
            if match:
                scan_flops = int(match.group(1))
                plain_flops = int(match.group(2))
                continue
            raise ValueError(f"{path}: unparsed line: {line}")
    if scan_flops is None:
        raise ValueError(f"{path}: no flop count")
    return chains, scan_flops, plain_flops


def read_simulation(path):
    measured = {}
    done = None
    with open(path) as log:
        for line in log:
            match = re.match(r"CHAIN (\d+) LENGTH (\d+) POLARITY (\d)$", line.strip())
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                continue
            match = re.match(r"CHAIN (\d+) NONE (.*)$", line.strip())
            if match:
                measured[int(match.group(1))] = match.group(2)
                continue
            match = re.match(r"FLUSH DONE chains (\d+) cycles (\d+)$", line.strip())
            if match:
                done = int(match.group(1))
    return measured, done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("simulation")
    parser.add_argument("trace")
    parser.add_argument("partitions", nargs="*", help="MASTER=TRACE of each hardened block")
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--problems", required=True)
    args = parser.parse_args()

    def fail(reason):
        print(f"FAIL scan_flush {args.level} {reason}")
        sys.exit(1)

    try:
        chains, scan_flops, plain_flops = read_trace(args.trace)
        blocks = {}
        for item in args.partitions:
            master, path = item.split("=", 1)
            blocks[master] = read_trace(path)[0]
        measured, done = read_simulation(args.simulation)
    except (OSError, ValueError) as error:
        fail(str(error))

    if not chains:
        fail("no scan_in ports traced")
    if done != len(chains):
        fail(f"the simulation reported {done} chains of {len(chains)}")

    problems = []
    own_flops = 0
    rows = []
    for index in sorted(chains):
        chain = chains[index]
        result = measured.get(index)
        if not isinstance(result, tuple):
            problems.append(f"chain {index} never showed the pattern ({result or 'no line'})")
        if "broken" in chain:
            problems.append(f"chain {index} netlist trace {chain['broken']}")
            shown = f"{result[0]} {'inverted' if result[1] else 'true'}" if isinstance(result, tuple) else "- -"
            rows.append(f"{index} broken {shown} own")
            continue
        own_flops += chain["flops"]
        flops = chain["flops"]
        inverting = chain["inverting"]
        path = "own"
        for instance, master, sub in chain["hops"]:
            block = blocks.get(master, {}).get(sub)
            if block is None or "broken" in block:
                problems.append(f"chain {index} passes {instance} chain {sub}, which has no good trace")
                block = {"flops": 0, "inverting": 0}
            flops += block["flops"]
            inverting += block["inverting"]
            path = f"{instance}[{sub}]"
        if chain["end"] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {chain['end']}")
        if not isinstance(result, tuple):
            rows.append(f"{index} {flops} - - {path}")
            continue
        length, polarity = result
        rows.append(f"{index} {flops} {length} {'inverted' if polarity else 'true'} {path}")
        if length != flops:
            problems.append(f"chain {index} shifted in {length} cycles, the netlist holds {flops} flops")
        if polarity != inverting % 2:
            problems.append(f"chain {index} polarity {polarity}, the netlist has {inverting} inverting stages")
        if length > MAX_CHAIN_LENGTH:
            problems.append(f"chain {index} has {length} flops, over {MAX_CHAIN_LENGTH}")

    if own_flops != scan_flops:
        problems.append(f"the chains hold {own_flops} of the level's {scan_flops} scan flops")
    if plain_flops:
        problems.append(f"{plain_flops} storage cells have no scan twin")

    with open(args.lengths, "w") as table:
        table.write("chain netlist_flops measured polarity path\n")
        table.write("\n".join(rows) + "\n")

    with open(args.problems, "w") as listing:
        listing.write("".join(f"{problem}\n" for problem in problems))

    if problems:
        fail(f"{len(problems)} problems, first: {problems[0]}")
    lengths = [measured[index][0] for index in chains]
    print(f"PASS scan_flush {args.level} chains={len(chains)} longest={max(lengths)} shortest={min(lengths)}")


if __name__ == "__main__":
    main()
