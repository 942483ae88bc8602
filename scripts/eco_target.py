#!/usr/bin/env python3
# ECO target netlist

import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Netlist:
    def __init__(self, path):
        self.ports = {}        # name -> (direction, msb, lsb or None)
        self.port_order = []
        self.vectors = {}      # wire name -> (msb, lsb)
        self.instances = {}    # name -> [cell, {pin: [bits]}]
        self.order = []
        self.assigns = []
        self.top = None
        self.parse(path)

    def tokens(self, path):
        text = open(path).read()
        for token in TOKEN.findall(text):
            if token.startswith("/*") or token.startswith("//"):
                continue
            yield token[1:] if token.startswith("\\") else token

    def parse(self, path):
        tokens = list(self.tokens(path))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        while tokens[position] != "module":
            position += 1
        take()
        self.top = take()
        while take() != ";":
            pass
        while position < len(tokens):
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if tokens[position] == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                while True:
                    name = take()
                    if word == "wire":
                        if msb is not None:
                            self.vectors[name] = (msb, lsb)
                    else:
                        self.ports[name] = (word, msb, lsb)
                        self.port_order.append(name)
                        if msb is not None:
                            self.vectors[name] = (msb, lsb)
                    if take() == ";":
                        break
            elif word == "assign":
                left, position = self.expression(tokens, position)
                assert take() == "="
                right, position = self.expression(tokens, position)
                assert take() == ";"
                self.assigns.append((left, right))
            else:
                cell = word
                name = take()
                assert take() == "(", f"unparsed instance {cell} {name}"
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        take()
                        continue
                    assert take() == "."
                    pin = take()
                    assert take() == "("
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = self.expression(tokens, position)
                    assert take() == ")"
                    pins[pin] = bits
                take()
                assert take() == ";"
                self.instances[name] = [cell, pins]
                self.order.append(name)

    def expression(self, tokens, position):
        if tokens[position] == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits += part
            return bits, position + 1
        token = tokens[position]
        position += 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(width)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))], position
        if tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
            return [f"{token}[{msb}]"], position + 3
        if token in self.vectors:
            msb, lsb = self.vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [token], position

    def connections(self):
        loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    loads[bit].append((name, pin, index))
        return loads

    def write(self, path, vectors):
        def reference(bit):
            if bit.startswith("1'b"):
                return bit
            match = BIT.match(bit)
            if match and match.group(1) in vectors:
                return f"{identifier(match.group(1))}[{match.group(2)}]"
            return identifier(bit)

        used = set()
        for cell, pins in self.instances.values():
            for bits in pins.values():
                used.update(bits)
        with open(path, "w") as out:
            out.write(f"// ECO target netlist, written by scripts/eco_target.py\n")
            out.write(f"module {self.top} ({', '.join(identifier(port) for port in self.port_order)});\n")
            for port in self.port_order:
                direction, msb, lsb = self.ports[port]
                size = f" [{msb}:{lsb}]" if msb is not None else ""
                out.write(f"  {direction}{size} {identifier(port)};\n")
            for name, (msb, lsb) in sorted(vectors.items()):
                if name not in self.ports:
                    out.write(f"  wire [{msb}:{lsb}] {identifier(name)};\n")
            for bit in sorted(used):
                match = BIT.match(bit)
                if bit.startswith("1'b") or (match and match.group(1) in vectors) or bit in self.ports:
                    continue
                out.write(f"  wire {identifier(bit)};\n")
            for name in self.order:
                cell, pins = self.instances[name]
                parts = []
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        parts.append(f".{pin}({reference(bits[0])})")
                    else:
                        parts.append(f".{pin}({{{', '.join(reference(bit) for bit in bits)}}})")
                out.write(f"  {cell} {identifier(name)} ({', '.join(parts)});\n")
            out.write("endmodule\n")


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def is_flop(cell):
    return cell.startswith(("SDFH", "DFFHQN", "DFFASRHQN", "DFFLQN", "DFFHQ", "SDFL"))


MACRO_OUTPUTS = {"psum_valid", "psum_data", "scan_out", "rd_out", "rdata_out"}
CELL_OUTPUTS = {"QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"}


def is_cell(cell):
    return "_ASAP7_" in cell


def is_output(cell, pin):
    return pin in CELL_OUTPUTS if is_cell(cell) else pin in MACRO_OUTPUTS


def drivers(netlist):
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if is_output(cell, pin):
                for index, bit in enumerate(bits):
                    result[bit] = (name, pin, index)
    return result


def expand(netlist, port):
    direction, msb, lsb = netlist.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def is_port(netlist, bit):
    match = BIT.match(bit)
    return bit in netlist.ports or (match is not None and match.group(1) in netlist.ports)


# The resynthesized netlist has neither the layout's scan chains nor its port buffers, and a layout that
# takes it on as it stands loses both (9,919 registers turned back into plain flops and 3,852 buffers
# removed on a trial). The target is that netlist with the layout's scan structure and port buffers put
# back, so that only the changed logic differs from the routed database.
def main(new_path, layout_path, out_path):
    print(f"eco_target: reading {new_path}")
    new = Netlist(new_path)
    print(f"eco_target: reading {layout_path}")
    layout = Netlist(layout_path)
    print(f"eco_target: {len(new.instances)} cells in the new netlist, {len(layout.instances)} in the layout")
    if set(new.ports) != set(layout.ports):
        raise SystemExit("eco_target: FAIL the new netlist's ports differ from the layout's")
    layout_driver = drivers(layout)
    layout_loads = layout.connections()
    new_driver = drivers(new)
    new_loads = new.connections()

    # Find the pins that only the layout's scan chains use
    scan_pins = []
    for name, (cell, pins) in layout.instances.items():
        if is_flop(cell):
            scan_pins += [(name, pin) for pin in ("SI", "SE") if pin in pins]
        elif not is_cell(cell) and "scan_in" in pins:
            scan_pins.append((name, "scan_in"))
    scan_outputs = [bit for port in layout.port_order if port.startswith("scan_out") for bit in expand(layout, port)]

    # Copy the layout's gates behind them, back to registers, blocks and ports
    kept = {}
    translated = {}

    def translate(bit):
        if bit.startswith("1'b") or is_port(layout, bit):
            return bit
        if bit in translated:
            return translated[bit]
        if bit not in layout_driver:
            raise SystemExit(f"eco_target: FAIL the layout's net {bit} has no driver")
        name, pin, index = layout_driver[bit]
        cell = layout.instances[name][0]
        if is_flop(cell) or not is_cell(cell) or cell.startswith("ICG"):
            if name not in new.instances:
                raise SystemExit(f"eco_target: FAIL {name} drives the scan net {bit} but is not in the new netlist")
            bits = new.instances[name][1].setdefault(pin, [])
            if not bits:
                bits.append(f"eco_scan_q${name}")
            translated[bit] = bits[index]
        else:
            translated[bit] = f"eco_scan${bit}"
            copy_gate(name)
        return translated[bit]

    def copy_gate(name):
        if name in kept:
            return
        cell, pins = layout.instances[name]
        copy = {}
        kept[name] = [cell, copy]

        for pin, bits in pins.items():
            if is_output(cell, pin):
                copy[pin] = [bit if is_port(layout, bit) else f"eco_scan${bit}" for bit in bits]
                for bit, target in zip(bits, copy[pin]):
                    translated[bit] = target
        for pin, bits in pins.items():
            if not is_output(cell, pin):
                copy[pin] = [translate(bit) for bit in bits]

    for name, pin in scan_pins:
        if name not in new.instances:
            raise SystemExit(f"eco_target: FAIL the layout's {name} is not in the new netlist")
        new.instances[name][1][pin] = [translate(bit) for bit in layout.instances[name][1][pin]]
    for bit in scan_outputs:
        if bit not in layout_driver:
            raise SystemExit(f"eco_target: FAIL nothing drives {bit} in the layout")
        copy_gate(layout_driver[bit][0])
    print(f"eco_target: {len(scan_pins)} scan pins and {len(scan_outputs)} scan outputs, behind {len(kept)} gates of the layout")

    # Take the scan outputs off the new netlist's ties
    for bit in scan_outputs:
        if bit in new_driver:
            name, pin, index = new_driver[bit]
            new.instances[name][1][pin][index] = f"eco_unused${bit}"
    for name in list(new.instances):
        cell, pins = new.instances[name]
        if cell.startswith("TIE") and all(bit.startswith("eco_unused$") for pin, bits in pins.items() for bit in bits):
            del new.instances[name]
            new.order.remove(name)
    # A gate of the layout whose name synthesis gave to another gate takes a name of its own
    renamed = 0
    for name, entry in kept.items():
        if name in new.instances:
            name = f"eco_scan_cell${name}"
            renamed += 1
        new.instances[name] = entry
        new.order.append(name)
    print(f"eco_target: {renamed} of them renamed, their names being taken in the new netlist")

    # Sweep the new netlist's gates that the layout's scan wiring left without loads
    loads = new.connections()
    swept = 0
    while True:
        dead = []
        for name, (cell, pins) in new.instances.items():
            if not is_cell(cell) or is_flop(cell) or cell.startswith("ICG"):
                continue
            outputs = [bit for pin, bits in pins.items() if is_output(cell, pin) for bit in bits]
            if outputs and all(not is_port(new, bit) and all(load[1] in CELL_OUTPUTS or is_output(new.instances[load[0]][0], load[1]) for load in loads.get(bit, [])) for bit in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del new.instances[name]
            new.order.remove(name)
        swept += len(dead)
        loads = new.connections()
    print(f"eco_target: swept {swept} gates without loads")

    # Give the registers the layout's cells
    swapped = 0
    for name, (cell, pins) in layout.instances.items():
        if is_flop(cell) and name in new.instances and new.instances[name][0] != cell:
            new.instances[name][0] = cell
            swapped += 1
    print(f"eco_target: {swapped} registers take the layout's cell")

    # Put the port buffers back
    buffers = 0
    for port in layout.port_order:
        direction = layout.ports[port][0]
        for bit in expand(layout, port):
            if direction == "output":
                buffer = layout_driver.get(bit, (None,))[0]
            else:
                buffer = next((name for name, pin, index in layout_loads.get(bit, []) if pin == "A" and layout.instances[name][0].startswith("BUF")), None)
            if buffer is None or buffer in new.instances or not layout.instances[buffer][0].startswith("BUF"):
                continue
            cell = layout.instances[buffer][0]
            inner = f"eco_port${bit}"
            if direction == "output":
                if bit not in new_driver:
                    continue
                name, pin, index = new_driver[bit]
                new.instances[name][1][pin][index] = inner
                new.instances[buffer] = [cell, {"A": [inner], "Y": [bit]}]
            else:
                new.instances[buffer] = [cell, {"A": [bit], "Y": [inner]}]
            for load_name, load_pin, load_index in new_loads.get(bit, []):
                if load_name in new.instances and new.instances[load_name][1].get(load_pin, [])[load_index:load_index + 1] == [bit]:
                    new.instances[load_name][1][load_pin][load_index] = inner
            new.order.append(buffer)
            buffers += 1
    print(f"eco_target: {buffers} port buffers put back")

    new.write(out_path, new.vectors)
    print(f"eco_target: wrote {out_path} with {len(new.instances)} cells")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: eco_target.py NEW_NETLIST LAYOUT_NETLIST TARGET")
    main(*sys.argv[1:])
