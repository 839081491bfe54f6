#!/usr/bin/env python3
# ============================================================================
# rtl_sim_equiv.py : miter of the RTL against the synthesized netlist
# ============================================================================
# Run inside yosys (yosys -y), with its settings in EQUIV_* variables.

import glob
import os
import re
import sys

from pyosys import libyosys as ys


class EquivError(Exception):
    pass


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        raise EquivError(f"{name} is not set")
    return value


def run(design, command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString("\\" + text)


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
# Flattening leaves alias connections between wires, so every bit is reduced
# to one representative before drivers are looked up.
class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(self.key(a), self.key(b))

    @staticmethod
    def key(bit):
        if bit.wire is None:
            return ("const", str(bit.data))
        return (bit.wire.name.str(), bit.offset)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, bit):
        return self.find(self.key(bit))


def single_bit(cell, port):
    signal = cell.getPort(ys.IdString(port))
    if signal.size() != 1:
        raise EquivError(f"{cell.name.str()}.{port} is {signal.size()} bits wide")
    return signal.bits()[0]


def new_bit(module, label):
    return ys.SigSpec(module.addWire(ys.IdString(f"$equiv${label}"), 1))


# ----------------------------------------------------------------------------
# Clock gates and clock domains
# ----------------------------------------------------------------------------
# Every register behind a clock gate gets a hold multiplexer whose select is
# the gate's enable ORed with its test enable, ANDed down a chain of gates.
# The gate's latch passes the enable while the clock is low, so the value
# before the rising edge counts, as the multiplexer has it. clk_axi
# registers also need axi_tick, which the simulator raises at every other
# clk_core edge, because both clocks share one AIGER step.
GATE_CELL  = "\\ICGx1_ASAP7_75t_L"
MACRO_CELL = "\\fakeram_256x128"
FLOP_PINS  = {"$dff": ("\\CLK", "\\D", "\\Q"), "$_DFF_P_": ("\\C", "\\D", "\\Q")}


def ungate(module, label):
    nets  = Nets(module)
    ports = {port: nets.net(ys.SigBit(module.wire(name(port)), 0)) for port in ("clk_core", "clk_axi")}
    tick  = module.addWire(name("axi_tick"), 1)
    tick.port_input = True
    module.fixup_ports()

    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() == GATE_CELL:
            gates[nets.net(single_bit(cell, "\\GCLK"))] = cell

    enables = {}
    count   = 0

    def enable_of(clock):
        nonlocal count
        if clock in enables:
            return enables[clock]
        if clock == ports["clk_core"]:
            enables[clock] = ("clk_core", None)
        elif clock == ports["clk_axi"]:
            enables[clock] = ("clk_axi", ys.SigSpec(tick))
        elif clock in gates:
            gate = gates[clock]
            root, upper = enable_of(nets.net(single_bit(gate, "\\CLK")))
            count += 1
            either = new_bit(module, f"gate_enable_{count}")
            module.addOr(ys.IdString(f"$equiv$gate_or_{count}"),
                         gate.getPort(ys.IdString("\\ENA")), gate.getPort(ys.IdString("\\SE")), either)
            if upper is not None:
                both = new_bit(module, f"gate_chain_{count}")
                module.addAnd(ys.IdString(f"$equiv$gate_and_{count}"), upper, either, both)
                either = both
            enables[clock] = (root, either)
        else:
            raise EquivError(f"{label}: a clock comes from neither clock port nor a clock gate ({clock[0]})")
        return enables[clock]

    flops = axi = 0
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind == GATE_CELL or kind == MACRO_CELL:
            continue
        if kind not in FLOP_PINS:
            if cell.is_builtin_ff() or "latch" in kind.lower():
                raise EquivError(f"{label}: {cell.name.str()} is a {kind}, which the miter does not model")
            continue
        if kind == "$dff" and not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
            raise EquivError(f"{label}: {cell.name.str()} is clocked on the falling edge")
        clock_pin, data_pin, output_pin = (ys.IdString(pin) for pin in FLOP_PINS[kind])
        root, enable = enable_of(nets.net(single_bit(cell, clock_pin.str())))
        width  = cell.getPort(output_pin).size()
        flops += width
        axi   += width if root == "clk_axi" else 0
        cell.setPort(clock_pin, ys.SigSpec(module.wire(name(root))))
        if enable is None:
            continue
        held = ys.SigSpec(module.addWire(ys.IdString(f"$equiv$held_{flops}"), width))
        module.addMux(ys.IdString(f"$equiv$hold_{flops}"), cell.getPort(output_pin), cell.getPort(data_pin), enable, held)
        cell.setPort(data_pin, held)

    for gate in gates.values():
        module.remove(gate)
    print(f"rtl_sim_equiv: {label}: {flops} register bits, {axi} on clk_axi, "
          f"{len(gates)} clock gates replaced by hold multiplexers")
    return flops


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is cut out. Its read data becomes an input that both designs
# share, and its other pins become outputs that are compared.
def cut_macros(design, module, label):
    nets   = Nets(module)
    clock  = nets.net(ys.SigBit(module.wire(name("clk_core")), 0))
    macros = []
    for cell in list(module.cells_.values()):
        if cell.type.str() != MACRO_CELL:
            continue
        if nets.net(single_bit(cell, "\\clk")) != clock:
            raise EquivError(f"{label}: {cell.name.str()} is not clocked by clk_core")
        prefix = "macro_" + re.sub(r"[^A-Za-z0-9]+", "_", cell.name.str().lstrip("\\")).strip("_")
        kind   = design.module(cell.type)
        for port, signal in cell.connections().items():
            pin = port.str().lstrip("\\")
            if pin == "clk":
                continue
            wire = module.addWire(name(f"{prefix}_{pin}"), signal.size())
            if kind.wire(port).port_output:
                wire.port_input = True
                module.connect(signal, ys.SigSpec(wire))
            else:
                wire.port_output = True
                module.connect(ys.SigSpec(wire), signal)
        module.remove(cell)
        macros.append(prefix)
    module.fixup_ports()
    print(f"rtl_sim_equiv: {label}: {len(macros)} macros cut at their pins")
    return sorted(macros)


# ----------------------------------------------------------------------------
# Undriven bits
# ----------------------------------------------------------------------------
# A memory read past the last entry of an array that is not a power of two
# long is undefined in the RTL and is taken as 0. Any other undriven bit
# fails the check.
def undriven(module, label):
    nets   = Nets(module)
    driven = set()
    used   = {}
    for wire in module.wires_.values():
        if wire.port_input:
            for offset in range(wire.width):
                driven.add(nets.net(ys.SigBit(wire, offset)))
        if wire.port_output:
            for offset in range(wire.width):
                used.setdefault(nets.net(ys.SigBit(wire, offset)), wire.name.str())
    for cell in module.cells_.values():
        for port, signal in cell.connections().items():
            for bit in signal.bits():
                net = nets.net(bit)
                if cell.output(port):
                    driven.add(net)
                elif bit.wire is not None:
                    used.setdefault(net, bit.wire.name.str())
    missing = [wire for net, wire in used.items() if net[0] != "const" and net not in driven]
    other   = sorted({wire for wire in missing if not wire.startswith("$memory")})
    if other:
        raise EquivError(f"{label}: {len(other)} undriven wires, first {other[0]}")
    if missing:
        print(f"rtl_sim_equiv: {label}: {len(missing)} undriven bits, all of memory reads past the last entry, taken as 0")
    else:
        print(f"rtl_sim_equiv: {label}: no undriven bits")


def leftover_cells(module, label):
    left = sorted({cell.type.str() for cell in module.cells_.values() if not cell.type.str().startswith("$")})
    if left:
        raise EquivError(f"{label}: cells without a model: {' '.join(left)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    rtl     = setting("EQUIV_RTL").split()
    netlist = setting("EQUIV_NETLIST")
    library = setting("EQUIV_LIBS")
    aiger   = setting("EQUIV_AIGER")
    banks   = os.environ.get("EQUIV_BANKS", "")
    patch   = os.environ.get("EQUIV_PATCH", "")

    for path in rtl + [netlist] + ([patch] if patch else []):
        if not os.path.isfile(path):
            raise EquivError(f"{path} is missing")

    cells = {}
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("LVT", "SLVT"):
            found = glob.glob(f"{library}/asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")
            if len(found) != 1:
                raise EquivError(f"{library}: expected one {family} {flavour} TT library, found {len(found)}")
            cells[family, flavour] = found[0]
    macro_lib = f"{library}/fakeram_256x128.lib"
    if not os.path.isfile(macro_lib):
        raise EquivError(f"{macro_lib} is missing")

    design = ys.Design()

    # RTL
    run(design, f"read_liberty -lib {macro_lib}")
    run(design, f"read_liberty -lib {cells['SEQ', 'LVT']}")
    parameters = f"-G BANKS={banks} " if banks else ""
    run(design, "read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top ccp_slice "
                + parameters + " ".join(rtl))
    run(design, "hierarchy -check -top ccp_slice")
    run(design, "proc")
    run(design, "flatten")
    run(design, "memory_map")
    run(design, "opt_clean")
    run(design, "rename ccp_slice gold")

    # Synthesized netlist, cells from the kit's Liberty
    # The clock gate has no function in the Liberty, so it is skipped there
    # and stays the black box that the RTL read.
    for path in cells.values():
        run(design, f"read_liberty -overwrite -ignore_miss_func {path}")
    if not design.module(ys.IdString(GATE_CELL)).get_blackbox_attribute():
        raise EquivError("the clock gate cell is not a black box")
    run(design, f"read_verilog {netlist}")
    gate = design.module(name("ccp_slice"))
    if patch:
        print(f"rtl_sim_equiv: netlist patched by {patch}")
        exec(compile(open(patch).read(), patch, "exec"), {"ys": ys, "module": gate, "design": design})
    run(design, "flatten ccp_slice")
    run(design, "opt_clean ccp_slice")
    run(design, "rename ccp_slice gate")

    # Models of clock gates and macros
    modules = {label: design.module(name(label)) for label in ("gold", "gate")}
    macros  = {label: cut_macros(design, modules[label], label) for label in modules}
    if macros["gold"] != macros["gate"]:
        raise EquivError("the two designs name their macros differently")
    for label, module in modules.items():
        ungate(module, label)
        leftover_cells(module, label)

    for label, module in modules.items():
        undriven(module, label)

    # Miter
    run(design, "techmap gold gate")
    run(design, "opt_clean gold gate")
    run(design, "miter -equiv -flatten -make_outputs gold gate miter")
    run(design, "hierarchy -top miter")
    run(design, "setundef -undriven -zero")
    run(design, "setundef -zero")
    run(design, "techmap")
    run(design, "opt_clean")
    run(design, "aigmap")

    # The symbol table names constant outputs too, which a map file leaves
    # out. The simulator draws every register's start value itself.
    run(design, "setundef -init -zero")
    run(design, f"write_aiger -zinit -symbols {aiger}")
    print(f"rtl_sim_equiv: miter written to {aiger}")


if __name__ == "__main__":
    try:
        main()
    except EquivError as error:
        print(f"rtl_sim_equiv: FAIL {error}")
        sys.exit(1)
