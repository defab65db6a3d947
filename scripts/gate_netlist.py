import os
import re
import shlex
import subprocess
import sys
import traceback
from dataclasses import dataclass, field

# exit codes of the gate-level checks
PASSED = 0
FAILED = 1
BROKEN = 2

OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L"}
TIME_LIMIT = 900


@dataclass
class Port:
    direction: str
    name: str
    msb: int
    lsb: int
    vector: bool

    @property
    def width(self):
        return abs(self.msb - self.lsb) + 1


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    start: int
    end: int


@dataclass
class Module:
    name: str
    path: str
    text: str
    ports: list = field(default_factory=list)
    instances: list = field(default_factory=list)

    def port(self, name):
        for port in self.ports:
            if port.name == name:
                return port
        fail(f"{self.path}: module {self.name} has no port {name}")


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(BROKEN)


def read_module(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error}")
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        fail(f"{path}: no module found")
    module = Module(header.group(1), path, text)
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
    for match in declaration.finditer(text):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            module.ports.append(Port(direction, name, 0, 0, False))
        else:
            module.ports.append(Port(direction, name, int(msb), int(lsb), True))
    if not module.ports:
        fail(f"{path}: module {module.name} has no ports")

    # one statement per instance, escaped names end at a space
    body_start = text.index(";", header.end()) + 1
    body_end = text.rindex("endmodule")
    instance = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    position = body_start
    for statement in text[body_start:body_end].split(";"):
        start = position
        position += len(statement) + 1
        match = instance.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {name: value.strip() for name, value in pin.findall(match.group(3))}
        module.instances.append(Instance(match.group(1), match.group(2), pins, start, position - 1))
    return module


def instantiate(module, connections, indent="    "):
    lines = [f"{indent}{module.name} u_{module.name} ("]
    items = []
    for port in module.ports:
        value = connections.get(port.name, "")
        items.append(f"{indent}    .{port.name} ({value})")
    lines.append(",\n".join(items))
    lines.append(f"{indent});")
    return "\n".join(lines)


def constant(port, bit):
    return f"1'b{bit}" if port.width == 1 else f"{{{port.width}{{1'b{bit}}}}}"


def cell_models(kit_folder, run_folder):
    # the kit models only the RVT cells, so the LVT and SLVT cells are renamed copies of them
    sources = sorted(
        os.path.join(kit_folder, name)
        for name in os.listdir(kit_folder)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v")
    )
    if not sources:
        fail(f"no cell models in {kit_folder}")
    folder = os.path.join(run_folder, "cells")
    os.makedirs(folder, exist_ok=True)
    models = list(sources)
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for threshold in ("L", "SL"):
            target = os.path.join(folder, os.path.basename(source).replace(".v", f"_{threshold}.v"))
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            models.append(target)
    return models


def drivers_and_loads(module):
    drivers = {}
    loads = {}
    for instance in module.instances:
        for name, net in instance.pins.items():
            if name in OUTPUT_PINS:
                drivers[net] = (instance, name)
            else:
                loads.setdefault(net, []).append((instance, name))
    return drivers, loads


def is_buffer(instance):
    return instance.cell.startswith("BUF")


# the scan flop or scan output after a scan flop, through buffers or the cells that through accepts
def scan_successor(instance, loads, through=is_buffer):
    found = []
    pending = [instance.pins["QN"]]
    while pending:
        net = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(net)
        for load, name in loads.get(net, []):
            if load.cell.startswith("SDF") and name == "SI":
                found.append(load)
            elif through(load) and name == "A":
                pending.append(load.pins["Y"])
    return found


# the scan input of the flop before this one, None for the first flop of a chain
def scan_predecessor_input(instance, drivers, through=is_buffer):
    net = instance.pins["SI"]
    while net in drivers:
        driver, _ = drivers[net]
        if driver.cell.startswith("SDF"):
            return driver.pins["SI"]
        if not through(driver):
            return None
        net = driver.pins["A"]
    return None


def scan_chain_of(instance, loads, through=is_buffer):
    current = instance
    for _ in range(1_000_000):
        following = scan_successor(current, loads, through)
        if len(following) != 1:
            return None
        if isinstance(following[0], str):
            return int(re.search(r"\d+", following[0]).group())
        current = following[0]
    return None


# Several changes to one text must be made from its end, because each moves the text behind it.
def reconnect(text, instance, pin, value):
    statement = text[instance.start:instance.end]
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        fail(f"pin {pin} of {instance.name} not found")
    return text[:instance.start] + changed + text[instance.end:]


# each database's netlist, written into the run folder so that checks running side by side share no file
def export_netlists(command, databases, run_folder):
    folder = os.path.join(run_folder, "netlists")
    os.makedirs(folder, exist_ok=True)
    netlists = []
    for database in databases:
        level = os.path.basename(os.path.dirname(os.path.abspath(database)))
        netlist = os.path.join(folder, f"{level}.v")
        log_path = os.path.join(folder, f"{level}.log")
        environment = dict(os.environ, DATABASE=database, NETLIST=netlist)
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(shlex.split(command), env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=TIME_LIMIT)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"the netlist of {database} was not written: {error}")
        if result.returncode != 0 or not os.path.isfile(netlist):
            fail(f"the netlist of {database} was not written, see {log_path}")
        netlists.append(netlist)
    return netlists


def run_bench(command, top, sources, run_folder, log_path):
    file_list = os.path.abspath(os.path.join(run_folder, "sources.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(source) for source in sources) + "\n")
    words = [word.format(top=top, files=file_list) for word in shlex.split(command)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(words, cwd=run_folder, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulator did not run to its end: {error}")
    with open(log_path) as log:
        text = log.read()
    return result.returncode, text


# a pass needs both a clean exit and the bench's passing result line
def verdict(status, log_text, log_path):
    lines = [line for line in log_text.splitlines() if line.startswith("RESULT ")]
    if len(lines) != 1:
        print(f"{log_path}: the bench ended without a result line (exit status {status})")
        return BROKEN
    print(lines[0])
    if lines[0].startswith("RESULT PASS") and status == 0:
        return PASSED
    if lines[0].startswith("RESULT FAIL") and status != 0:
        return FAILED
    print(f"{log_path}: result line and exit status {status} disagree")
    return BROKEN


# an exception ends the run as BROKEN, never as a failed check
def run(main):
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = BROKEN
    sys.exit(status)
