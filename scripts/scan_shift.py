#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, connect, pin_net, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class ChainError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_record(path):
    """Chain order as written by the stitching step: CHAIN POSITION NAME or CHAIN NAME, one a line"""
    path = Path(path)
    if not path.is_file():
        raise ChainError(f"missing chain record {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            if position != len(chains.get(chain, [])):
                raise ChainError(f"{path}:{number}: position {position} out of order")
        elif len(fields) == 2 and fields[0].isdigit():
            chain, name = int(fields[0]), fields[1]
        else:
            raise ChainError(f"{path}:{number}: unreadable line {line!r}")
        chains.setdefault(chain, []).append(unescape(name))
    if not chains:
        raise ChainError(f"{path}: no chain")
    return chains


class Tracer:
    def __init__(self, modules, blocks):
        self.modules = modules
        self.blocks = blocks
        self.block_chains = {}

    def next_links(self, module, net):
        """Follow a net through buffers and inverters to the scan inputs that it reaches"""
        found = []
        stack = [(net, 0, [])]
        seen = set()
        while stack:
            net, parity, inverters = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in module.loads.get(net, []):
                if instance == "<port>":
                    match = PORT_BIT.match(pin)
                    if match and match.group(1) == "scan_out":
                        found.append(("out", int(match.group(2)), parity, inverters))
                    continue
                cell = module.instances[instance][0]
                if SCAN_FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", instance, parity, inverters))
                elif cell in self.blocks:
                    match = PORT_BIT.match(pin)
                    if match and match.group(1) == "scan_in":
                        found.append(("block", (instance, int(match.group(2))), parity, inverters))
                elif pin == "A" and (cell == "assign" or BUFFER.match(cell)):
                    output = pin_net(module, instance, "Y")
                    if output is not None:
                        stack.append((output, parity, inverters))
                elif pin == "A" and INVERTER.match(cell):
                    output = pin_net(module, instance, "Y")
                    if output is not None:
                        stack.append((output, parity ^ 1, inverters + [instance]))
        return found

    def clock_root(self, module, net):
        """The input port that a clock pin's net comes from, through buffers, inverters and clock gates"""
        for _ in range(1000):
            driver = module.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "<port>":
                return pin
            cell = module.instances[instance][0]
            if cell == "assign" or BUFFER.match(cell) or INVERTER.match(cell):
                net = pin_net(module, instance, "A")
            elif CLOCK_GATE.match(cell):
                net = pin_net(module, instance, "CLK")
            else:
                return None
        return None

    def trace(self, module, start_port, start_bit):
        """Walk one chain from a scan input to a scan output"""
        net = f"{start_port}[{start_bit}]"
        links = []
        parity = 0
        inverters = 0
        visited = set()
        where = f"{module.name}.{net}"
        while True:
            found = self.next_links(module, net)
            if not found:
                raise ChainError(f"cut: {where} reaches no scan input and no scan output")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ChainError(f"branch: {where} reaches {len(found)} scan inputs ({names})")
            kind, target, path_parity, path_inverters = found[0]
            parity ^= path_parity
            inverters += len(path_inverters)
            if kind == "out":
                return {"links": links, "parity": parity, "inverters": inverters, "out": target}
            if target in visited:
                raise ChainError(f"loop: {where} leads back to {target}")
            visited.add(target)
            if kind == "flop":
                cell = module.instances[target][0]
                clock = self.clock_root(module, pin_net(module, target, "CLK"))
                links.append({"flop": target, "clock": clock, "cell": cell})
                parity ^= 1
                net = pin_net(module, target, "QN")
                where = f"{module.name}.{target}.QN"
                if net is None:
                    raise ChainError(f"cut: {where} is open")
            else:
                instance, chain = target
                block = self.modules[module.instances[instance][0]]
                inner = self.block_chain(block, chain)
                clock = self.clock_root(module, pin_net(module, instance, "core_clk"))
                links.append({"block": instance, "chain": chain, "out": inner["out"], "length": inner["length"],
                              "clock": clock})
                parity ^= inner["parity"]
                inverters += inner["inverters"]
                net = pin_net(module, instance, f"scan_out[{inner['out']}]")
                where = f"{module.name}.{instance}.scan_out[{inner['out']}]"
                if net is None:
                    raise ChainError(f"cut: {where} is open")

    def block_chain(self, block, chain):
        key = (block.name, chain)
        if key not in self.block_chains:
            result = self.trace(block, "scan_in", chain)
            result["length"] = len(result["links"])
            if any(link["clock"] != "core_clk" for link in result["links"]):
                raise ChainError(f"{block.name} chain {chain} has flops on a clock other than core_clk")
            self.block_chains[key] = result
        return self.block_chains[key]


def chain_length(result):
    return sum(link.get("length", 1) for link in result["links"])


def chain_tokens(result, block_chain_counts):
    """The chain as the record lists it: flops by name, and a pass through every chain of a block by its instance"""
    tokens = []
    for link in result["links"]:
        if "flop" in link:
            tokens.append(link["flop"])
        elif tokens and isinstance(tokens[-1], tuple) and tokens[-1][0] == link["block"]:
            tokens[-1][1].append(link["chain"])
        else:
            tokens.append((link["block"], [link["chain"]]))
    named = []
    for token in tokens:
        if isinstance(token, tuple):
            block, chains = token
            whole = chains == list(range(block_chain_counts[block]))
            named.append(block if whole else f"{block} chains {chains}")
        else:
            named.append(token)
    return named


def first_difference(traced, recorded):
    for index, (left, right) in enumerate(zip(traced, recorded)):
        if left != right:
            return f"position {index}: netlist has {left}, record has {right}"
    if len(traced) != len(recorded):
        return f"netlist has {len(traced)} entries, record has {len(recorded)}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST,RECORD")
    parser.add_argument("--clock", action="append", default=[], metavar="CHAIN=PORT",
                        help="clock that a chain must use, or *=PORT for every chain")
    parser.add_argument("--shift-clocks", default="core_clk", help="clock ports in the testbench's order")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--testbench-top", required=True)
    parser.add_argument("--source", action="append", default=[], help="cell models and macro models")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--spare-prefix", help="instance name prefix of spare flops, which stay off the chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    started = time.time()
    if arguments.spare_prefix is not None and not arguments.spare_prefix:
        print(f"scan {arguments.name}: FAIL, an empty spare prefix would leave every flop out")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    def fail(message):
        problems.append(message)
        print(f"scan {arguments.name}: {message}", flush=True)

    # Read the netlists and chain records
    print(f"scan {arguments.name}: reading {arguments.netlist}", flush=True)
    try:
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.netlist} has no module {arguments.top}")
        records = {arguments.top: read_record(arguments.chains)}
        blocks = set()
        block_files = []
        for entry in arguments.block:
            block_name, files = entry.split("=", 1)
            block_netlist, block_record = files.split(",", 1)
            print(f"scan {arguments.name}: reading {block_netlist} for {block_name}", flush=True)
            block_modules = read_netlist(block_netlist)
            if block_name not in block_modules:
                raise NetlistError(f"{block_netlist} has no module {block_name}")
            modules.update(block_modules)
            records[block_name] = read_record(block_record)
            blocks.add(block_name)
            block_files.append(block_netlist)
        for module in modules.values():
            connect(module, modules)
    except (NetlistError, ChainError, OSError) as error:
        fail(str(error))
        print(f"scan {arguments.name}: FAIL")
        return 1
    top = modules[arguments.top]
    ports = top.bits("scan_in")
    if len(ports) != len(top.bits("scan_out")) or not ports:
        fail("scan_in and scan_out differ in width or are missing")
        print(f"scan {arguments.name}: FAIL")
        return 1
    chain_count = len(ports)

    # Trace every chain
    tracer = Tracer(modules, blocks)
    wanted_clocks = dict(entry.split("=", 1) for entry in arguments.clock)
    results = {}
    for chain in range(chain_count):
        try:
            result = tracer.trace(top, "scan_in", chain)
        except ChainError as error:
            fail(f"chain {chain}: {error}")
            continue
        results[chain] = result
        clocks = sorted({str(link["clock"]) for link in result["links"]})
        length = chain_length(result)
        print(f"scan {arguments.name}: chain {chain} traced, {length} flops, {result['inverters']} inverters, "
              f"{'inverting' if result['parity'] else 'non-inverting'}, clock {','.join(clocks)}, "
              f"ends at scan_out[{result['out']}]", flush=True)
        if result["out"] != chain:
            fail(f"chain {chain}: ends at scan_out[{result['out']}]")
        if len(clocks) != 1 or clocks[0] == "None":
            fail(f"chain {chain}: clock roots {clocks}, not exactly one clock port")
        wanted = wanted_clocks.get(str(chain), wanted_clocks.get("*"))
        if wanted and clocks != [wanted]:
            fail(f"chain {chain}: on {','.join(clocks)}, expected {wanted}")
        result["clock"] = clocks[0] if clocks else "None"
        result["length"] = length

    # Compare with the chain records
    recorded_lengths = {}
    for chain in range(chain_count):
        recorded = records[arguments.top].get(chain)
        if recorded is None:
            fail(f"chain {chain}: not in the record {arguments.chains}")
            continue
        length = 0
        for name in recorded:
            if name in top.instances and top.instances[name][0] in blocks:
                cell = top.instances[name][0]
                length += sum(len(flops) for flops in records[cell].values())
            else:
                length += 1
        recorded_lengths[chain] = length
        if chain in results:
            counts = {name: len(records[cell]) for name, (cell, _) in top.instances.items() if cell in blocks}
            difference = first_difference(chain_tokens(results[chain], counts), recorded)
            if difference:
                fail(f"chain {chain}: order differs from the record, {difference}")
    for (block_name, chain), result in sorted(tracer.block_chains.items()):
        difference = first_difference([link["flop"] for link in result["links"]], records[block_name].get(chain, []))
        if difference:
            fail(f"{block_name} chain {chain}: order differs from the record, {difference}")
    # Every scan flop must sit on a chain
    on_chain = {(arguments.top, link["flop"]) for result in results.values() for link in result["links"] if "flop" in link}
    on_chain |= {(block_name, link["flop"]) for (block_name, _), result in tracer.block_chains.items()
                 for link in result["links"]}
    for module_name in [arguments.top] + sorted(blocks):
        module = modules[module_name]
        scan_flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
        spares = {name for name in scan_flops if arguments.spare_prefix and name.startswith(arguments.spare_prefix)}
        scan_flops -= spares
        left_out = sorted(name for name in scan_flops if (module_name, name) not in on_chain)
        other_flops = sorted(name for name, (cell, _) in module.instances.items() if OTHER_FLOP.match(cell))
        print(f"scan {arguments.name}: {module_name} has {len(scan_flops)} scan flops, {len(left_out)} on no chain, "
              f"{len(spares)} spare flops left out, "
              f"and {len(other_flops)} flops without scan{': ' + ', '.join(other_flops[:8]) if other_flops else ''}",
              flush=True)
        if left_out:
            fail(f"{module_name}: {len(left_out)} scan flops on no chain, first {left_out[0]}")

    # Every chain of every block instance must sit on a chain of the top
    passed_through = {(link["block"], link["chain"]) for result in results.values() for link in result["links"]
                      if "block" in link}
    for name, (cell, _) in sorted(top.instances.items()):
        if cell in blocks:
            block_ports = len(modules[cell].bits("scan_in"))
            missing = [chain for chain in range(block_ports) if (name, chain) not in passed_through]
            if missing:
                fail(f"{name}: chains {missing} of {cell} are on no chain of {arguments.top}")
    extra = sorted(set(records[arguments.top]) - set(range(chain_count)))
    if extra:
        fail(f"record has chains {extra} beyond the {chain_count} scan ports")
    if not problems:
        print(f"scan {arguments.name}: every chain matches its record", flush=True)

    # Simulate the shift
    # The lengths come from the record, so that a chain that the netlist shortens or cuts fails here too.
    # The polarity comes from the netlist, or where the chain cannot be traced, from one inversion a flop.
    shift_clocks = arguments.shift_clocks.split(",")
    plusargs = [f"+chains={chain_count}"]
    longest = 1
    for chain in range(chain_count):
        length = recorded_lengths.get(chain) or results.get(chain, {}).get("length") or 1
        if chain in results:
            inverted = results[chain]["parity"]
            clock = results[chain]["clock"]
        else:
            inverted = length % 2
            clock = wanted_clocks.get(str(chain), wanted_clocks.get("*", shift_clocks[0]))
        clock_index = shift_clocks.index(clock) if clock in shift_clocks else 0
        plusargs += [f"+length_{chain}={length}", f"+invert_{chain}={inverted}", f"+clock_{chain}={clock_index}"]
        longest = max(longest, length)
    plusargs.append(f"+cycles={2 * longest + 64}")
    filelist = out / "files.f"
    filelist.write_text("\n".join(str(Path(path).resolve()) for path in
                                  arguments.source + block_files + [arguments.netlist, arguments.testbench]) + "\n")
    log_path = out / "sim.log"
    command = shlex.split(arguments.simulator) + [str(filelist), arguments.testbench_top] + plusargs
    print(f"scan {arguments.name}: simulating {2 * longest + 64} shift cycles, log in {log_path}", flush=True)
    simulated = time.time()
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
        log = run.stdout
        status = run.returncode
    except subprocess.TimeoutExpired as error:
        log = error.stdout or ""
        status = "time-out"
    except OSError as error:
        log = str(error)
        status = "not started"
    log_path.write_text(" ".join(shlex.quote(word) for word in command) + "\n" + (log if isinstance(log, str) else log.decode()))
    simulated = time.time() - simulated

    # Read the testbench's verdict
    passed_chains = set()
    summary = None
    for line in log.splitlines():
        text = line.strip()
        if "scan:" not in text:
            continue
        text = text[text.index("scan:"):]
        if re.fullmatch(r"scan: chain (\d+) PASS", text):
            passed_chains.add(int(text.split()[2]))
        elif re.fullmatch(r"scan: (\d+) chains, (\d+) passed, (\d+) failed", text):
            summary = [int(word) for word in re.findall(r"\d+", text)]
        elif re.fullmatch(r"scan: chain \d+ (length \d+ inverted [01]|(first known at cycle \d+|never known), \d+ of \d+ bits matched"
                          r"|mismatch at cycle \d+: [01xz], expected [01])", text):
            pass
        elif re.fullmatch(r"scan: chain \d+ FAIL", text):
            pass
        else:
            fail(f"simulation: unparsed line {text!r}")
        if "known" in text or "mismatch" in text:
            print(f"scan {arguments.name}: {text[6:]}", flush=True)
    if status != 0:
        fail(f"simulation: exit status {status}")
    if summary is None or summary[0] != chain_count:
        fail("simulation: no summary line for every chain")
    missing = sorted(set(range(chain_count)) - passed_chains)
    if missing:
        fail(f"simulation: chains {missing} did not shift their pattern through")
    else:
        print(f"scan {arguments.name}: every chain shifted its pattern through in {simulated:.0f} s", flush=True)

    # Keep the trace for the record and judge
    (out / "chains.json").write_text(json.dumps({
        "netlist": arguments.netlist,
        "chains": {chain: {key: result[key] for key in ("length", "parity", "inverters", "clock", "out")}
                   for chain, result in results.items()},
        "problems": problems,
    }, indent=1) + "\n")
    lengths = " ".join(str(recorded_lengths.get(chain, results.get(chain, {}).get("length", "?")))
                       for chain in range(chain_count))
    polarities = "".join("I" if results.get(chain, {}).get("parity") else ("N" if chain in results else "?")
                         for chain in range(chain_count))
    verdict = "PASS" if not problems else "FAIL"
    print(f"scan {arguments.name}: {verdict} ({chain_count} chains, lengths {lengths}, polarity {polarities}, "
          f"{time.time() - started:.0f} s)")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
