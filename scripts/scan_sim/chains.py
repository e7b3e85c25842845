#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

from netlist import Design, NetlistError

MAX_FLOPS = 300
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")
PLAIN_FLOPS = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATES = re.compile(r"^ICG")
# The only flops allowed outside the chains are the two stages of a
# synchronizer: reset_sync (stage, rst_n_sync) and sync_2ff (stage, q), whose
# instances are all named u_..._sync in the RTL.
SYNCHRONIZER_FLOPS = re.compile(r"(^|/)u_\w+_sync/(stage|q|rst_n_sync)\$")


class Walker:
    def __init__(self, design):
        self.design = design
        self.clock_roots = {}

    def source(self, stack, bit, hops):
        """The leaf driver of a net bit, following assigns and ports through the hierarchy."""
        while True:
            module_name, _, _ = stack[-1]
            module = self.design.modules[module_name]
            driver = module.drivers.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] == "assign":
                bit = driver[1]
                if bit.startswith("1'b"):
                    return ("constant", bit)
                continue
            if driver[0] == "port":
                if len(stack) == 1:
                    return ("port", bit)
                offset = module.bits(driver[1]).index(bit)
                _, instance, pins = stack.pop()
                hops.append(("leave", path(stack, instance), bit))
                bit = pins[driver[1]][offset]
                if bit.startswith("1'b"):
                    return ("constant", bit)
                continue
            _, cell, instance, pin, offset = driver
            if cell in self.design.modules:
                child = self.design.modules[cell]
                hops.append(("enter", path(stack, instance), child.bits(pin)[offset]))
                stack.append((cell, instance, module.pins[instance]))
                bit = child.bits(pin)[offset]
                continue
            return ("cell", cell, instance, module.pins[instance], pin)

    def clock_root(self, stack, bit):
        key = (tuple(frame[1] for frame in stack), bit)
        if key in self.clock_roots:
            return self.clock_roots[key]
        stack = list(stack)
        for _ in range(10000):
            found = self.source(stack, bit, [])
            if found[0] == "port":
                root = found[1]
                break
            if found[0] != "cell":
                root = f"{found[0]} {found[1]}"
                break
            _, cell, instance, pins, _ = found
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                bit = pins["A"][0]
            elif CLOCK_GATES.match(cell):
                bit = pins["CLK"][0]
            else:
                root = f"{cell} {path(stack, instance)}"
                break
        else:
            root = "loop"
        self.clock_roots[key] = root
        return root

    def chain(self, index):
        stack = [(self.design.top, None, None)]
        bit = f"scan_out[{index}]"
        hops = []
        flops = []
        clocks = {}
        inversion = 0
        error = None
        for _ in range(100000):
            found = self.source(stack, bit, hops)
            if found[0] == "port":
                if found[1] != f"scan_in[{index}]":
                    error = f"reaches {found[1]}"
                break
            if found[0] != "cell":
                error = f"{found[0]} net {found[1]} after {len(flops)} flops"
                break
            _, cell, instance, pins, pin = found
            name = path(stack, instance)
            if SCAN_FLOPS.match(cell):
                if name in flops:
                    error = f"loops at {name}"
                    break
                flops.append(name)
                inversion ^= pin == "QN"
                root = self.clock_root(stack, pins["CLK"][0])
                clocks[root] = clocks.get(root, 0) + 1
                bit = pins["SI"][0]
            elif BUFFERS.match(cell):
                bit = pins["A"][0]
            elif INVERTERS.match(cell):
                inversion ^= 1
                bit = pins["A"][0]
            else:
                error = f"passes through {cell} {name}"
                break
            if bit.startswith("1'b"):
                error = f"tied to {bit} at {name}"
                break
        else:
            error = "no end after 100000 cells"
        flops.reverse()
        hops.reverse()
        return {"chain": index, "length": len(flops), "inversion": int(inversion), "clocks": clocks,
                "hops": hops, "error": error, "flops": flops}


def path(stack, instance):
    names = [frame[1] for frame in stack[1:]] + [instance]
    return "/".join(names)


def trace(arguments):
    design = Design(arguments.netlist, arguments.cells, arguments.top)
    top = design.modules[design.top]
    width = len(top.bits("scan_out"))
    if width != len(top.bits("scan_in")):
        raise NetlistError("scan_in and scan_out differ in width")
    walker = Walker(design)
    chains = [walker.chain(index) for index in range(width)]
    scan_flops = [name for cell, name, _ in design.cells() if SCAN_FLOPS.match(cell)]
    plain_flops = [name for cell, name, _ in design.cells() if PLAIN_FLOPS.match(cell)]
    stitched = {flop for chain in chains for flop in chain["flops"]}
    shared = sum(len(chain["flops"]) for chain in chains) - len(stitched)
    result = {"top": design.top, "chains": chains, "scan_flops": len(scan_flops),
              "unstitched": sorted(set(scan_flops) - stitched), "shared": shared, "plain_flops": sorted(plain_flops),
              "partition": arguments.partition}
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)
    lengths = [chain["length"] for chain in chains]
    print(f"traced {width} chains of {min(lengths)} to {max(lengths)} flops, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} flops and latches without scan")


def patterns(chains, cycles):
    """Per chain, a marker (0xA5 and the chain number) followed by pseudo-random bits."""
    result = []
    for chain in range(chains):
        generator = random.Random(7919 * chain + 1)
        marker = [(0xA5 >> bit) & 1 for bit in range(7, -1, -1)] + [(chain >> bit) & 1 for bit in range(7, -1, -1)]
        result.append(marker + [generator.getrandbits(1) for _ in range(cycles - len(marker))])
    return result


def stimulus(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    width = len(traced["chains"])
    longest = max([MAX_FLOPS] + [chain["length"] for chain in traced["chains"]])
    cycles = longest + arguments.margin
    bits = patterns(width, cycles)
    with open(arguments.out, "w") as handle:
        handle.write(f"// {width} chains, {cycles} shifts\n")
        for cycle in range(cycles):
            word = sum(bits[chain][cycle] << chain for chain in range(width))
            handle.write(f"{word:0{(width + 3) // 4}x}\n")
    with open(arguments.out + ".cycles", "w") as handle:
        handle.write(f"{cycles}\n")


def read_words(file_name, width):
    words = []
    with open(file_name) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]+", line):
                raise ValueError(f"{file_name}: unreadable line {line!r}")
            words.append(int(line, 16))
    return [[(word >> chain) & 1 for word in words] for chain in range(width)]


def find_lag(sent, seen, minimum_overlap):
    """The shift count and polarity at which seen repeats sent, or None."""
    for lag in range(1, len(seen) - minimum_overlap):
        for inversion in (0, 1):
            if all(seen[shift] == sent[shift - lag] ^ inversion for shift in range(lag, len(seen))):
                return lag, inversion
    return None


def check(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    chains = traced["chains"]
    width = len(chains)
    sent = read_words(arguments.stimulus, width)
    cycles = len(sent[0])
    # the response holds scan_out after each shift; with a leading unknown it
    # is indexed by the shift count, and a chain of L flops then shows the bit
    # sent L shifts earlier
    seen = [[None] + bits for bits in read_words(arguments.response, width)]
    if len(seen[0]) != cycles + 1:
        print(f"{arguments.name}: FAIL, the response holds {len(seen[0]) - 1} shifts against {cycles} sent")
        sys.exit(1)

    partition = None
    if traced.get("partition"):
        prefix, chains_per_partition, count = traced["partition"].split(":")
        partition = (prefix, int(chains_per_partition), int(count))

    rows = []
    failures = []
    for chain in chains:
        index = chain["chain"]
        problems = []
        if chain["error"]:
            problems.append(f"trace {chain['error']}")
        if chain["length"] > MAX_FLOPS:
            problems.append(f"{chain['length']} flops, over {MAX_FLOPS}")
        if chain["length"] == 0:
            problems.append("no flops")
        if len(chain["clocks"]) > 1:
            problems.append("clocks " + ", ".join(f"{root} x{count}" for root, count in chain["clocks"].items()))
        if partition and index < partition[1] * partition[2]:
            instance = f"{partition[0]}{index // partition[1]}"
            inner = index % partition[1]
            expected = [["leave", instance, f"scan_in[{inner}]"], ["enter", instance, f"scan_out[{inner}]"]]
            if chain["hops"] != expected:
                problems.append(f"not chain {inner} of {instance} passed through")
            elif any(not flop.startswith(instance + "/") for flop in chain["flops"]):
                problems.append(f"holds flops outside {instance}")
        measured = find_lag(sent[index], seen[index], arguments.overlap)
        if measured is None:
            problems.append("pattern not returned" + carried(sent, seen[index], index, arguments.overlap))
            lag_text = "-"
            inversion_text = "-"
        else:
            lag, inversion = measured
            lag_text = str(lag)
            inversion_text = "yes" if inversion else "no"
            if lag != chain["length"]:
                problems.append(f"returned after {lag} shifts against {chain['length']} flops")
            if inversion != chain["inversion"]:
                problems.append("inversion differs from the netlist")
        clock = ",".join(chain["clocks"]) or "-"
        verdict = "FAIL" if problems else "pass"
        rows.append((index, chain["length"], lag_text, inversion_text, clock, verdict, "; ".join(problems)))
        if problems:
            failures.append(index)

    other = []
    if traced["unstitched"]:
        other.append(f"{len(traced['unstitched'])} scan flops on no chain, first {traced['unstitched'][0]}")
    if traced["shared"]:
        other.append(f"{traced['shared']} flops on two chains")
    outside = [flop for flop in traced["plain_flops"] if not SYNCHRONIZER_FLOPS.search(flop)]
    if outside:
        other.append(f"{len(outside)} flops without scan that are no synchronizer's, first {outside[0]}")

    lengths = [chain["length"] for chain in chains]
    lines = ["chain  flops  shifts  inverted  clock     result", ]
    for index, length, lag, inversion, clock, verdict, problem in rows:
        lines.append(f"{index:5d}  {length:5d}  {lag:>6}  {inversion:>8}  {clock:8}  {verdict}"
                     + (f"  {problem}" if problem else ""))
    lines.extend(f"FAIL {text}" for text in other)
    lines.extend(f"without scan{'' if SYNCHRONIZER_FLOPS.search(flop) else ', no synchronizer'}: {flop}"
                 for flop in traced["plain_flops"])
    failed = ", ".join(str(index) for index in failures)
    summary = (f"{arguments.name}: {'FAIL' if failures or other else 'PASS'}, {width} chains of "
               f"{min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all), "
               f"{sum(chain['inversion'] for chain in chains)} inverting, {len(traced['plain_flops'])} flops "
               f"without scan ({len(outside)} of them no synchronizer's), {cycles} shifts, "
               f"{width - len(failures)} pass, {len(failures)} fail" + (f" (chains {failed})" if failures else ""))
    lines.append(summary)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:-1]:
        if " FAIL" in line or line.startswith("FAIL"):
            print(line)
    print(summary)
    sys.exit(1 if failures or other else 0)


def carried(sent, seen, index, overlap):
    """Names another chain whose pattern arrived here instead."""
    for other in range(len(sent)):
        if other != index:
            found = find_lag(sent[other], seen, overlap)
            if found:
                return f" (carries chain {other}'s pattern after {found[0]} shifts)"
    return ""


def break_chains(arguments):
    """A copy of a netlist with one flop's SI moved to another chain and one flop's SE tied low."""
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    with open(arguments.netlist) as handle:
        text = handle.read()

    def middle(index):
        flops = chains[index]["flops"]
        return flops[len(flops) // 2]

    def statement(flop):
        found = re.search(r"\s\\?" + re.escape(flop) + r"\s+\(", text)
        if found is None:
            raise NetlistError(f"{flop} is not an instance of {arguments.netlist}")
        return found.start(), text.index(";", found.start()) + 1

    target = middle(arguments.rewire)
    source = middle(arguments.rewire_from)
    start, end = statement(source)
    output = re.search(r"\.QN\(([^()]*)\)", text[start:end]).group(1).strip()
    start, end = statement(target)
    rewired = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({output} )", text[start:end])
    text = text[:start] + rewired + text[end:]

    target = middle(arguments.stuck)
    start, end = statement(target)
    stuck = re.sub(r"\.SE\([^()]*\)", lambda match: ".SE(1'b0)", text[start:end])
    text = text[:start] + stuck + text[end:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.rewire}: SI of {middle(arguments.rewire)} moved to chain {arguments.rewire_from}")
    print(f"chain {arguments.stuck}: SE of {target} tied low")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("--netlist", nargs="+", required=True)
    command.add_argument("--cells", nargs="+", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--partition", default="", help="PREFIX:CHAINS:COUNT of passed-through partitions")
    command.add_argument("--out", required=True)

    command = commands.add_parser("stimulus")
    command.add_argument("--chains", required=True)
    command.add_argument("--margin", type=int, default=100)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    command.add_argument("--name", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--stimulus", required=True)
    command.add_argument("--response", required=True)
    command.add_argument("--overlap", type=int, default=64)
    command.add_argument("--report", required=True)

    command = commands.add_parser("break")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--rewire", type=int, required=True)
    command.add_argument("--rewire-from", type=int, required=True)
    command.add_argument("--stuck", type=int, required=True)
    command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        {"trace": trace, "stimulus": stimulus, "check": check, "break": break_chains}[arguments.command](arguments)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"{getattr(arguments, 'name', 'scan chains')}: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
