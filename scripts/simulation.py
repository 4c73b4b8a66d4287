# ----------------------------------------------------------------------
# simulation.py
# Netlist reading and simulator runs for the checks
# ----------------------------------------------------------------------
import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "sim" / "fakeregfile_128x64.sv"
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVORS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
def kit_model_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("error: FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not folder.is_dir():
        raise SystemExit(f"error: no cell models in {folder}")
    return folder


def cell_models(work, output_delay_ns=None):
    """Run-time copies of the kit's models, one set for each threshold flavor."""
    source = kit_model_folder()
    names = sorted(p.name for p in source.glob("asap7sc7p5t_*.v")) + ["empty.v"]
    target = Path(work) / "cells"
    target.mkdir(parents=True, exist_ok=True)
    files = []
    for flavor in FLAVORS:
        for name in names:
            text = (source / name).read_text()
            if flavor != KIT_SUFFIX:
                text = text.replace(KIT_SUFFIX, flavor)
            if output_delay_ns is not None and "_SEQ_" in name:
                text = re.sub(r"\bbuf \((QN?), ",
                              rf"buf #({output_delay_ns}) (\1, ", text)
            path = target / f"{flavor.strip('_')}_{name}"
            path.write_text(text)
            files.append(path)
    return files


def cell_outputs():
    """Output pins of every kit cell, from its model."""
    outputs = {}
    for path in kit_model_folder().glob("asap7sc7p5t_*.v"):
        module = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                for flavor in FLAVORS:
                    outputs[module.replace(KIT_SUFFIX, flavor)] = set()
                continue
            found = re.match(r"\s*output\s+(.*);", line)
            if found and module:
                pins = {pin.strip() for pin in found.group(1).split(",")}
                for flavor in FLAVORS:
                    outputs[module.replace(KIT_SUFFIX, flavor)] |= pins
    return outputs


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------
def plain_name(name):
    """An instance or net name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def reference(name):
    """A name as a hierarchical reference may write it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []
        self.unresolved = []


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _ansi_ports(module, header):
    """Ports declared in the module header, as RTL writes them."""
    header = header.strip()
    if header.startswith("#"):
        depth = 0
        for position, character in enumerate(header):
            depth += {"(": 1, ")": -1}.get(character, 0)
            if character == ")" and depth == 0:
                header = header[position + 1:]
                break
    if not re.search(r"\b(input|output|inout)\b", header):
        return
    body = header.strip()[1:-1]
    direction, width = None, None
    for item in body.split(","):
        found = re.match(r"\s*(input|output|inout)?\s*(?:wire|logic|reg|var)?\s*(?:logic)?\s*"
                         r"(\[[^\]]*\])?\s*(\w+)\s*$", item)
        if not found:
            module.unresolved.append(item.strip())
            continue
        if found.group(1):
            direction = found.group(1)
            width = None
        if found.group(2):
            bounds = re.fullmatch(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", found.group(2))
            if bounds:
                width = (int(bounds.group(1)), int(bounds.group(2)))
            else:
                width = None
                module.unresolved.append(item.strip())
        name = found.group(3)
        module.ports.append(name)
        module.directions[name] = direction
        module.widths[name] = width


def read_netlist(paths):
    modules = {}
    module = None
    for path in paths:
        text = _strip_comments(Path(path).read_text())
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            while statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            head = re.match(r"module\s+(\\\S+|\w+)", statement)
            if head:
                module = Module(plain_name(head.group(1)))
                modules[module.name] = module
                _ansi_ports(module, statement[head.end():])
                continue
            if module is None:
                continue
            declaration = re.match(
                r"(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?"
                r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", statement, re.S)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = plain_name(name)
                    module.ports.append(name)
                    module.directions[name] = direction
                    module.widths[name] = (int(msb), int(lsb)) if msb else None
                continue
            if re.match(r"(wire|reg|logic|supply0|supply1|tri)\b", statement):
                continue
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                module.assigns.append((left.strip(), right.strip()))
                continue
            instance = re.match(
                r"(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+\s|\w+)\s*\((.*)\)\s*$",
                statement, re.S)
            if instance:
                cell, name, body = instance.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)",
                                           body.strip(), re.S):
                    pins[pin] = net
                module.instances[plain_name(name)] = (plain_name(cell), pins)
    return modules


def net_key(expression):
    """One bit of a connection as a net name, or None for a constant."""
    expression = expression.strip()
    if not expression or re.match(r"\d*'[bhdo]", expression) or expression[0] == "{":
        return None
    if expression.startswith("\\"):
        found = re.match(r"\\(\S+)\s*(\[\d+\])?", expression)
        return found.group(1) + (found.group(2) or "")
    return re.sub(r"\s+", "", expression)


# ----------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------
def simulator_command(top, file_list, plusargs=()):
    """The command comes from SIMULATOR, with {top} and {filelist} filled in, plusargs last."""
    template = os.environ.get("SIMULATOR")
    if not template:
        raise SystemExit("error: SIMULATOR is not set (see tools/checks.mk)")
    words = []
    for word in shlex.split(template):
        words.append(word.replace("{top}", top).replace("{filelist}", str(file_list)))
    return words + list(plusargs)


def run_simulator(work, top, files, log_name, timeout_s=3600, plusargs=()):
    work = Path(work)
    file_list = (work / f"{log_name}.f").resolve()
    file_list.write_text("".join(f"{Path(f).resolve()}\n" for f in files))
    command = simulator_command(top, file_list, plusargs)
    log = work / f"{log_name}.log"
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True,
                                timeout=timeout_s)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(f"{command}\n{error}\n")
        return 1, ""
    log.write_text(" ".join(command) + "\n" + result.stdout)
    return result.returncode, result.stdout


def port_declarations(module, clocked=()):
    """Bench signals for every port of the design, inputs held at 0."""
    lines = []
    for name in module.ports:
        width = module.widths.get(name)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if module.directions[name] == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    return "\n".join(lines)
