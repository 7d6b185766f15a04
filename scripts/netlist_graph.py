"""Gate-level netlist reader shared by the ECO scripts: instances, their pins and nets, and
each net's driver and loads, with pin directions from the Liberty files given."""
import re


def liberty_outputs(paths):
    """Output pin names of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                    outputs[cell].add(re.sub(r'\[.*', '', pin))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
        for master, name, body in pattern.findall(text):
            if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            name = name.lstrip('\\')
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', body.strip(), re.S):
                pins[pin] = net.strip().lstrip('\\').strip()
            self.cells[name] = (master, pins)
            outs = outputs.get(master, set())
            for pin, net in pins.items():
                if not net:
                    continue
                if re.sub(r'\d+$', '', pin) in outs or pin in outs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = outputs

    def is_sequential(self, name):
        master = self.cells[name][0]
        return ('df' in master or 'lgcp' in master or 'dll' in master or 'dlh' in master
                or master.startswith('RM_'))

    def register_name(self, name):
        return re.sub(r'\$.*', '', name)

    def cone(self, net):
        """Combinational cells in the fan-in of a net, and the registers, macros and ports it starts from."""
        cells = set()
        support = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                support.add(current)
                continue
            name = source[0]
            if self.is_sequential(name):
                support.add(self.register_name(name))
                continue
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if pin not in self.outputs.get(master, set()):
                    stack.append(input_net)
        return cells, support

    def endpoints(self):
        """Every register and clock gate input pin that takes logic: (endpoint, net)."""
        for name, (master, pins) in self.cells.items():
            if not self.is_sequential(name) or master.startswith('RM_'):
                continue
            for pin, net in pins.items():
                if pin in ('D', 'GATE', 'SCD', 'SCE', 'RESET_B', 'SET_B'):
                    yield f'{self.register_name(name)}/{pin}', net
