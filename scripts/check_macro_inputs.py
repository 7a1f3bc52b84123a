#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MACRO_PREFIX = "RM_IHPSG13_"

# An asynchronous reset of a flop feeding a macro port can move the address
# while the write enable is still seen high, so such flops must not feed one.
FUNCTIONAL_PINS = re.compile(r"^[AB]_(ADDR|DIN|MEN|WEN|REN)(\[\d+\])?$")
ASYNC_PINS = ("RESET_B", "SET_B")
STATIC_PORTS = {"test_mode", "mbist_mode"}


def read_liberty_directions(paths):
    directions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    pin = None
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match and cell:
                    pin = match.group(2)
                match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                if re.match(r"(ff|latch)\s*\(", text) and cell:
                    sequential.add(cell)
    return directions, sequential


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


class Netlist:
    def __init__(self, text):
        self.widths = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.parse(strip_comments(text))

    def parse(self, text):
        modules = re.findall(r"\bmodule\s+([\\\w$.\[\]]+)", text)
        if len(modules) != 1:
            raise SystemExit(f"error: expected one flat module, found {len(modules)}")
        body = text[text.index("module"):]
        for statement in self.statements(body):
            self.parse_statement(statement)

    @staticmethod
    def statements(body):
        token = []
        escaped = False
        for char in body:
            if escaped and char.isspace():
                escaped = False
            elif char == "\\":
                escaped = True
            if char == ";" and not escaped:
                yield "".join(token).strip()
                token = []
            else:
                token.append(char)

    def parse_statement(self, statement):
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if match:
            kind = match.group(1)
            low = int(match.group(4)) if match.group(2) else None
            high = int(match.group(3)) if match.group(2) else None
            for name in split_top(match.group(5)):
                name = name.strip()
                self.widths[name] = (high, low)
                if kind != "wire":
                    self.ports[name] = kind
            return
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if match:
            left = self.bits(match.group(1))
            right = self.bits(match.group(2))
            if len(left) != len(right):
                raise SystemExit(f"error: unparsed assign: {statement[:80]}")
            self.assigns.extend(zip(left, right))
            return
        match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if match and not statement.startswith(("module", "endmodule")):
            cell, name, connections = match.groups()
            pins = {}
            for connection in split_top(connections):
                pin_match = re.match(r"\.\s*([\w$]+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin_match:
                    raise SystemExit(f"error: unparsed connection in {name}: {connection[:80]}")
                pins[pin_match.group(1)] = pin_match.group(2).strip()
            self.instances.append((cell, name, pins))
            return
        if statement.startswith("module") or statement.startswith("endmodule") or not statement:
            return
        raise SystemExit(f"error: unparsed statement: {statement[:80]}")

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if match:
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            if "x" in digits.lower() or "z" in digits.lower():
                return ["const:x"] * width
            value = int(digits, {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [f"const:{(value >> index) & 1}" for index in reversed(range(width))]
        match = re.match(r"(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        match = re.match(r"(\\\S+|[\w$]+)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{match.group(1)}[{match.group(2)}]"]
        name = expression
        high, low = self.widths.get(name, (None, None))
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expand_pin(pin, width):
    if width == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in reversed(range(width))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    directions, sequential = read_liberty_directions(arguments.liberty)
    netlist = Netlist(open(arguments.netlist).read())

    drivers = {}
    cells = {}
    for cell, name, pins in netlist.instances:
        cells[name] = (cell, pins)
        if cell not in directions:
            raise SystemExit(f"error: cell {cell} of {name} has no Liberty view")
        for pin, expression in pins.items():
            if directions[cell].get(pin) == "output":
                for bit in netlist.bits(expression):
                    drivers[bit] = (name, pin)
    aliases = dict(netlist.assigns)

    def is_tied_high(bit):
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        if bit == "const:1":
            return True
        driver = drivers.get(bit)
        return bool(driver) and cells[driver[0]][0] == "sg13g2_tiehi"

    def is_tied_low(bit):
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        if bit == "const:0":
            return True
        driver = drivers.get(bit)
        return bool(driver) and cells[driver[0]][0] == "sg13g2_tielo"

    def cone_violations(bit):
        found = []
        stack = [bit]
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if bit in aliases:
                stack.append(aliases[bit])
                continue
            if bit.startswith("const:"):
                continue
            base = bit.split("[")[0]
            if base in netlist.ports:
                if base not in STATIC_PORTS:
                    found.append(f"input port {bit}")
                continue
            driver = drivers.get(bit)
            if driver is None:
                found.append(f"undriven net {bit}")
                continue
            name, _ = driver
            cell, pins = cells[name]
            if cell in sequential:
                for async_pin in ASYNC_PINS:
                    if async_pin in pins and not all(is_tied_high(b) for b in netlist.bits(pins[async_pin])):
                        found.append(f"flop {name} ({cell}) with live {async_pin}")
                continue
            if cell.startswith("sg13g2_tie"):
                continue
            for pin, expression in pins.items():
                if directions[cell].get(pin) == "input":
                    stack.extend(netlist.bits(expression))
        return found

    macros = [(cell, name, pins) for cell, name, pins in netlist.instances if cell.startswith(MACRO_PREFIX)]
    if not macros:
        print("error: no SRAM macro in the netlist")
        return 1
    failures = 0
    checked = 0
    read_only = 0
    for cell, name, pins in macros:
        # A port whose write enable is tied low cannot overwrite a word, so it is left out.
        writable = {port for port in "AB" if f"{port}_WEN" in pins
                    and not all(is_tied_low(bit) for bit in netlist.bits(pins[f"{port}_WEN"]))}
        read_only += sum(1 for port in "AB" if f"{port}_WEN" in pins) - len(writable)
        for pin, expression in pins.items():
            if directions[cell].get(pin) != "input" or pin[0] not in writable:
                continue
            for bit_index, bit in enumerate(netlist.bits(expression)):
                if not FUNCTIONAL_PINS.match(pin):
                    continue
                checked += 1
                for problem in cone_violations(bit):
                    failures += 1
                    if failures <= 40:
                        print(f"FAIL {name}/{pin} bit {bit_index}: {problem}")
    print(f"macros {len(macros)}, read-only ports {read_only}, functional input bits {checked}, violations {failures}")
    if checked == 0:
        print("error: no functional macro input found")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
