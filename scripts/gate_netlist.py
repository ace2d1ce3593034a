"""Reader for the flat gate-level netlist that OpenROAD's write_verilog gives."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Netlist:
    """Instances as {name: (cell, {pin: net})}, with a bus pin's bits as PIN[i].

    Names keep their escape, so a net is named exactly as in the file. Nets joined
    by an assign statement are one net, under the port's name where there is one.
    """

    def __init__(self, path):
        self.instances = {}
        self.aliases = {}
        self.ports = set()
        with open(path) as handle:
            self.tokens = [t for t in TOKEN.findall(handle.read()) if not t.startswith(("//", "/*"))]
        self._parse()
        del self.tokens

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def _expect(self, index, text, context):
        if self.tokens[index] != text:
            raise NetlistError(f"expected '{text}' {context}, found '{self.tokens[index]}'")

    # A net, a bit of a bus or a constant, and the index after it
    def _reference(self, start):
        tokens = self.tokens
        name = tokens[start]
        end = start + 1
        if tokens[end] == "[":
            close = tokens.index("]", end)
            name += "".join(tokens[end:close + 1])
            end = close + 1
        return name, end

    def _declaration(self, position):
        tokens = self.tokens
        end = tokens.index(";", position)
        if tokens[position] in ("input", "output", "inout"):
            names = [t for t in tokens[position + 1:end] if t != ","]
            if names[0] == "[":
                close = tokens.index("]", position)
                high, low = int(tokens[position + 2]), int(tokens[close - 1])
                for name in [t for t in tokens[close + 1:end] if t != ","]:
                    self.ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                self.ports.update(names)
        return end + 1

    def _assign(self, position):
        left, after = self._reference(position + 1)
        self._expect(after, "=", f"in the assign to {left}")
        right, after = self._reference(after + 1)
        self._expect(after, ";", f"after the assign to {left}")
        if left in self.ports:
            self.aliases[right] = left
        else:
            self.aliases[left] = right
        return after + 1

    def _instance(self, position):
        tokens = self.tokens
        cell, name = tokens[position], tokens[position + 1]
        self._expect(position + 2, "(", f"after {cell} {name}")
        pins = {}
        index = position + 3
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            self._expect(index, ".", f"in the connections of {name}")
            pin = tokens[index + 1]
            self._expect(index + 2, "(", f"at {name}/{pin}")
            index += 3
            if tokens[index] == "{":
                # Bits of a bus pin, most significant first
                bits = []
                index += 1
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    net, index = self._reference(index)
                    bits.append(net)
                index += 1
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            elif tokens[index] != ")":
                net, index = self._reference(index)
                pins[pin] = net
            self._expect(index, ")", f"at the end of {name}/{pin}")
            index += 1
        self._expect(index + 1, ";", f"at the end of {name}")
        self.instances[name] = (cell, pins)
        return index + 2

    def _parse(self):
        tokens = self.tokens
        position = 0
        modules = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                position += 1
            elif token in DECLARATIONS:
                position = self._declaration(position)
            elif token == "assign":
                position = self._assign(position)
            else:
                position = self._instance(position)
        if modules != 1:
            raise NetlistError(f"expected one flat module, found {modules}")
