# ------------------------------------------------------------------------------
# gate_netlist.py : flat netlist reader and cell models
# ------------------------------------------------------------------------------

import os
import re

KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")
MODEL_FILES = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, a flat netlist has one")
        self.top = modules[0]
        if re.search(r"^\s*assign\b", text, re.M):
            raise ValueError(f"{path}: assign statements are not read")

        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        self.instances = {}
        body = text[text.index(";") + 1:]
        for master, name, pins in INSTANCE.findall(body):
            if master in ("input", "output", "inout", "wire", "module", "endmodule"):
                continue
            self.instances[name.strip().lstrip("\\")] = (
                master, {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)})
        if not self.instances:
            raise ValueError(f"{path}: no instances found")

    def masters(self):
        return {master for master, _pins in self.instances.values()}


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def model_modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S)}


def write_cell_models(model_dir, masters, path):
    """Write the kit's models of the given cells, renamed to their flavour.

    The kit ships models of the RVT cells only. The other flavours have the
    same functions, so each model is copied under the name that the netlist
    uses. The copy is a run-time file and stays in the build folder.
    """
    texts = {}
    for name in MODEL_FILES:
        with open(os.path.join(model_dir, name)) as handle:
            texts[name] = handle.read()
    modules = {}
    for text in texts.values():
        modules.update(model_modules(text))

    primitives = []
    for text in texts.values():
        primitives += re.findall(r"^`ifdef\s+_udp_def_\w+.*?^`endif\b", text, re.M | re.S)

    wanted = []
    missing = []
    for master in sorted(masters):
        flavour = next((suffix for suffix in FLAVOURS if master.endswith(suffix)), None)
        if flavour is None:
            missing.append(master)
            continue
        source = master[:-len(flavour)] + KIT_SUFFIX
        if source not in modules:
            missing.append(master)
            continue
        wanted.append(modules[source].replace(source, master, 1))

    with open(path, "w") as handle:
        handle.write("// Run-time copy of the kit's cell models, renamed to the netlist's flavours\n")
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(primitives) + "\n")
        handle.write("\n\n".join(wanted) + "\n")
    return missing


def model_files(design, cell_models, project_models, work):
    """Cell models for the netlist, and the project's models of the rest."""
    cells = os.path.join(work, "cells.v")
    missing = write_cell_models(cell_models, design.masters(), cells)
    names = {os.path.splitext(os.path.basename(path))[0]: path for path in project_models}
    unmodelled = sorted(set(missing) - set(names))
    if unmodelled:
        raise ValueError(f"no model for {', '.join(unmodelled)}")
    return [cells] + [names[name] for name in missing]


def output_pins(model_files):
    """Output pins of every module in the given model files."""
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:logic|reg|wire)?\s*(?:\[[^]]*\])?\s*"
                             r"(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)")
    keywords = {"input", "output", "inout", "logic", "reg", "wire"}
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for name, body in model_modules(text).items():
            pins = set()
            for direction, names in declaration.findall(body):
                if direction == "output":
                    pins.update(word for word in re.split(r"\s*,\s*", names) if word not in keywords)
            outputs[name] = pins
    return outputs
