import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith('\\') else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ';':
            yield statement
            statement = []
        elif token in ('endmodule', 'endcelldefine'):
            statement = []
        else:
            statement.append(token)


def net_name(parts):
    # A bit of a bus, or a plain or escaped name. A concatenation or a part
    # select gives None: no scan or clock net is wired that way.
    if len(parts) == 1:
        return parts[0]
    if len(parts) == 4 and parts[1] == '[' and parts[3] == ']' and parts[2].isdigit():
        return f'{parts[0]}[{parts[2]}]'
    return None


# CELL MODELS
def output_pins(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for statement in statements(Path(path).read_text(errors='replace')):
            if 'module' in statement:
                module = statement[statement.index('module') + 1]
                outputs[module] = set()
            elif module and statement and statement[0] == 'output':
                outputs[module].update(word for word in statement[1:] if re.fullmatch(r'[A-Za-z_]\w*', word))
    return outputs


# NETLIST
class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.assigns = {}
        self.inputs = set()
        self.outputs = set()
        self.top = None
        for statement in statements(Path(path).read_text()):
            if not statement:
                continue
            head = statement[0]
            if head == 'module':
                self.top = self.top or statement[1]
                continue
            if head in ('wire', 'inout', 'supply0', 'supply1'):
                continue
            if head == 'input':
                self.inputs.update(self.declared(statement))
            elif head == 'output':
                self.outputs.update(self.declared(statement))
            elif head == 'assign':
                equals = statement.index('=')
                target = net_name(statement[1:equals])
                source = net_name(statement[equals + 1:])
                if target and source:
                    self.assigns[target] = source
            else:
                self.instance(statement, outputs)

    @staticmethod
    def declared(statement):
        width = 1
        words = statement[1:]
        if words and words[0] == '[':
            width = abs(int(words[1]) - int(words[3])) + 1
            low = min(int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ',':
                continue
            if width == 1:
                yield word
            else:
                yield from (f'{word}[{bit}]' for bit in range(low, low + width))

    def instance(self, statement, outputs):
        cell, name = statement[0], statement[1]
        if name == '#':
            depth, index = 0, 2
            while True:
                depth += {'(': 1, ')': -1}.get(statement[index], 0)
                index += 1
                if depth == 0:
                    break
            name = statement[index]
            statement = statement[:2] + statement[index:]
        self.cells[name] = cell
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == '.':
                pin = statement[index + 1]
                depth, start = 0, index + 2
                end = start
                while True:
                    depth += {'(': 1, ')': -1}.get(statement[end], 0)
                    end += 1
                    if depth == 0:
                        break
                net = net_name(statement[start + 1:end - 1])
                pins[pin] = net
                if net and pin in outputs.get(cell, ()):
                    self.drivers[net] = (name, pin)
                index = end
            else:
                index += 1
        self.pins[name] = pins

    def source(self, net):
        # The net behind a chain of assigns.
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def port_bits(self, port):
        bits = [net for net in self.inputs | self.outputs if re.fullmatch(rf'{re.escape(port)}\[\d+\]', net)]
        return sorted(bits, key=lambda net: int(net[len(port) + 1:-1]))
