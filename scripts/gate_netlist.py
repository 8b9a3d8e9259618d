import os
import re
import signal
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The final netlist is the ECO variant of the flow (flow/eco.tcl).
RESULTS = ROOT / "build/flow/results/asap7/kudus_hrs/eco"
OWN_MODELS = Path(__file__).resolve().parent / "sequential_cells.v"
MACRO_MODELS = ROOT / "models"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.ports = {}          # name -> direction, one entry a bit
        self.wires = set()
        self.instances = {}      # name -> (master, {pin: net or list of nets})
        self.assigns = []        # (target, source)
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        if tokens.count("module") != 1:
            raise NetlistError(f"{path} is not one flat module")
        start = 0
        for position, token in enumerate(tokens):
            if token == ";":
                self._statement(tokens[start:position])
                start = position + 1
        if [token for token in tokens[start:] if token != "endmodule"]:
            raise NetlistError(f"unparsed text at the end: {' '.join(tokens[start:start + 8])}")
        if not self.instances:
            raise NetlistError(f"no instances in {path}")

    def _statement(self, words):
        if words and words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] == "module":
            return
        if words[0] == "wire":
            self.wires.update(_name(word) for word in words[1:] if word not in ",[:]" and not word.isdigit())
            return
        if words[0] in ("input", "output", "inout"):
            self._declaration(words)
        elif words[0] == "assign":
            target, rest = _net(words, 1)
            if rest >= len(words) or words[rest] != "=":
                raise NetlistError(f"unparsed assignment: {' '.join(words)}")
            source, rest = _net(words, rest + 1)
            self.assigns.append((target, source))
        elif len(words) > 3 and words[2] == "(":
            self._instance(words)
        else:
            raise NetlistError(f"unparsed statement: {' '.join(words[:12])}")

    def _declaration(self, words):
        direction = words[0]
        position = 1
        width = None
        if words[position] == "[":
            msb, lsb = int(words[position + 1]), int(words[position + 3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            position += 5
        for name in words[position:]:
            if name == ",":
                continue
            if width is None:
                self.ports[name] = direction
            else:
                for bit in width:
                    self.ports[f"{name}[{bit}]"] = direction

    def _instance(self, words):
        master, name = words[0], _name(words[1])
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise NetlistError(f"unparsed connection in {name}: {' '.join(words[position:position + 6])}")
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                pins[pin] = None
            elif words[position] == "{":
                bits = []
                position += 1
                while words[position] != "}":
                    if words[position] == ",":
                        position += 1
                        continue
                    net, position = _net(words, position)
                    bits.append(net)
                pins[pin] = bits
                position += 1
            else:
                pins[pin], position = _net(words, position)
            if words[position] != ")":
                raise NetlistError(f"unparsed connection {pin} in {name}")
            position += 1
        self.instances[name] = (master, pins)

    # The flow's scan-enable inverters are named like their output nets, which Verilog does not
    # allow in one scope. The copy that is simulated gives those instances other names.
    def write_simulation_copy(self, source, target):
        nets = self.wires | set(self.ports)
        clashes = {name for name in self.instances if name in nets}
        statement = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\S+)(\s*\(.*)$")
        with open(source) as lines, open(target, "w") as copy:
            for line in lines:
                match = statement.match(line)
                if match and _name(match.group(2)) in clashes:
                    line = f"{match.group(1)}{match.group(2)}_cell{match.group(3)}\n"
                copy.write(line)
        return len(clashes)


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _net(words, position):
    net = _name(words[position])
    position += 1
    if position + 2 < len(words) and words[position] == "[" and words[position + 2] == "]":
        net += f"[{words[position + 1]}]"
        position += 3
    return net, position


# CELL MODELS
def kit_modules():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    modules = {}
    for path in sorted(folder.glob("*.v")):
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", path.read_text(), flags=re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise NetlistError(f"no cell models in {folder}")
    return modules


def defined_modules(path):
    names = set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    names |= set(re.findall(r"^`\w+\((\w+)\)", Path(path).read_text(), flags=re.M))
    return names


# Every master without an own or macro model gets the kit's RVT model under its own name. The
# files to compile are returned.
def write_cell_models(masters, path):
    own = defined_modules(OWN_MODELS)
    macros = {}
    for model in MACRO_MODELS.glob("*.v"):
        for name in defined_modules(model):
            macros[name] = model
    kit = kit_modules()
    texts = []
    missing = []
    for master in sorted(masters):
        if master in own or master in macros:
            continue
        kit_name = re.sub(r"_ASAP7_75t_(L|SL|R|SRAM)$", "_ASAP7_75t_R", master)
        # The kit's sequential models are built on UDP tables, which Verilator cannot run. Their
        # outputs also change in the same step as the clock tree's buffers, which races without
        # delays, so only the own models serve for flops and clock gates.
        if kit_name not in kit or "altos_" in kit[kit_name]:
            missing.append(master)
            continue
        texts.append(re.sub(r"^module\s+\w+", f"module {master}", kit[kit_name]))
    if missing:
        raise NetlistError(f"no model for {' '.join(missing)}")
    Path(path).write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(texts) + "\n")
    used_macros = sorted({str(macros[master]) for master in masters if master in macros})
    return [str(OWN_MODELS), *used_macros, str(path)]


# A time-out ends the whole process group, so that no compiler is left running.
def run(command, log, deadline):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise NetlistError(f"{Path(command[0]).name} timed out, see {log}")
    if process.returncode != 0:
        raise NetlistError(f"{Path(command[0]).name} failed ({process.returncode}), see {log}")
