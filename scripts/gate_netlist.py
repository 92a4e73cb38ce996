"""Read a flat gate-level netlist and the kit's cell functions, and evaluate them in three values."""
import gzip
import itertools
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)
LIBRARY_GROUPS = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
X = "x"


def nets_of(connection):
    """Nets of one pin connection, most significant first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in connection[1:-1].split(",")]
    return [connection] if connection else []


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.path = str(path)
        self.module = MODULE.search(text).group(1)
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.assigns = dict(ASSIGN.findall(text))
        for match in INSTANCE.finditer(text):
            kind, name, body = match.groups()
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.rstrip()
            pins = {pin: connection for pin, connection in PIN.findall(body)}
            self.cells[name] = (kind, pins)

    def base(self, name):
        kind = self.cells[name][0]
        return re.sub(r"_ASAP7_75t_\w+$", "", kind)

    def connect(self, functions):
        """Index drivers and loads of every single-bit net, with each cell pin's direction."""
        for name, (kind, pins) in self.cells.items():
            outputs = functions.outputs(self.base(name)) if functions.known(self.base(name)) else set()
            for pin, connection in pins.items():
                nets = nets_of(connection)
                if len(nets) != 1:
                    continue
                if pin in outputs:
                    self.drivers[nets[0]] = (name, pin)
                else:
                    self.loads.setdefault(nets[0], []).append((name, pin))

    def pin_net(self, name, pin):
        nets = nets_of(self.cells[name][1].get(pin, ""))
        return nets[0] if len(nets) == 1 else None


def _parse_product(text):
    literals = []
    for literal in text.split("*"):
        literal = literal.strip().strip("()").strip()
        literals.append((literal.lstrip("!"), literal.startswith("!")))
    return literals


class Functions:
    """Output functions of the kit's cells, as sums of products from the Liberty files."""

    def __init__(self, platform):
        self.cells = {}
        self.pins = {}
        self.sequential = {}
        self.next_state = {}
        folder = Path(platform) / "lib" / "NLDM"
        for group in LIBRARY_GROUPS:
            matches = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))
            if not matches:
                raise SystemExit(f"gate netlist: no {group} RVT TT Liberty in {folder}")
            self._read(matches[-1])

    def _read(self, path):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\((\w+)_ASAP7_75t_R\)\s*\{", text, re.M):
            base = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs = {}
            inputs = []
            for pin in re.finditer(r"^\s*pin\s*\((\w+)\)\s*\{(.*?)^\s{4}\}", body, re.M | re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            self.pins[base] = (inputs, set(outputs))
            if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M):
                self.sequential[base] = body
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
                if next_state:
                    self.next_state[base] = self._parse(next_state.group(1))
            self.cells[base] = {pin: self._parse(function) for pin, function in outputs.items() if function}

    @staticmethod
    def _parse(function):
        function = function.strip()
        if function in ("0", "1"):
            return int(function)
        return [_parse_product(product) for product in function.split("+")]

    def evaluate_state(self, base, values):
        """Next state of a flop from known inputs."""
        function = self.next_state[base]
        return int(any(all(values[name] != inverted for name, inverted in product) for product in function))

    def known(self, base):
        return base in self.pins

    def outputs(self, base):
        return self.pins[base][1]

    def inputs(self, base):
        return self.pins[base][0]

    def evaluate(self, base, pin, values):
        """Exact value of one output in three values: x wherever both completions differ."""
        function = self.cells[base][pin]
        if isinstance(function, int):
            return function
        unknown = sorted({name for product in function for name, _ in product if values.get(name, X) == X})
        results = set()
        for completion in itertools.product((0, 1), repeat=len(unknown)):
            known = dict(values)
            known.update(zip(unknown, completion))
            results.add(int(any(all(known[name] != inverted for name, inverted in product) for product in function)))
            if len(results) > 1:
                return X
        return results.pop()
