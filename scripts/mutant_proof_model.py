# ==========================================================================
# mutant_proof_model.py   Single-tick model of a flattened netlist
# ==========================================================================

import json

from checklib import CheckError

# A step of the model is one instant at which any of the clocks may rise.
# The clock inputs keep their names but mean "this clock rises now", so
# every register loads when its clock input, its clock gate enable and its
# own enable are all high. An asynchronous clear or load overrides the
# register output at once and holds its state while it is asserted.

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
CLOCK_GATE = "sg13g2_slgcp_1"


def is_high(parameter):
    return parameter.lstrip("0") == "1"


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.last_bit = max(bit for wire in self.netnames.values()
                            for bit in wire["bits"] if isinstance(bit, int))
        self.serial = 0

    def new_bits(self, count):
        bits = list(range(self.last_bit + 1, self.last_bit + 1 + count))
        self.last_bit += count
        return bits

    def add_cell(self, kind, parameters, connections, directions):
        self.serial += 1
        self.cells[f"$mutant_proof${self.serial}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "032b")
                           for key, value in parameters.items()},
            "port_directions": directions, "connections": connections}

    def logic(self, kind, first, second):
        result = self.new_bits(1)
        self.add_cell(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1,
                             "B_WIDTH": 1, "Y_WIDTH": 1},
                      {"A": [first], "B": [second], "Y": result},
                      {"A": "input", "B": "input", "Y": "output"})
        return result[0]

    def mux(self, low, high, select, result=None):
        result = result or self.new_bits(len(low))
        self.add_cell("$mux", {"WIDTH": len(low)},
                      {"A": low, "B": high, "S": [select], "Y": result},
                      {"A": "input", "B": "input", "S": "input",
                       "Y": "output"})
        return result

    def state(self, next_bits, state_bits):
        self.add_cell("$ff", {"WIDTH": len(state_bits)},
                      {"D": next_bits, "Q": state_bits},
                      {"D": "input", "Q": "output"})


def public_names(netlist):
    names = {}
    for name, wire in netlist.netnames.items():
        if wire.get("hide_name"):
            continue
        width = len(wire["bits"])
        for index, bit in enumerate(wire["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{name}[{index}]" if width > 1 else name)
    return names


def hold_inputs(netlist, held):
    constant = {}
    for port, value in held.items():
        if port not in netlist.ports:
            raise CheckError(f"held input {port} is no port of the design")
        for bit in netlist.ports[port]["bits"]:
            constant[bit] = str(value)
        del netlist.ports[port]
    for cell in netlist.cells.values():
        cell["connections"] = {pin: [constant.get(bit, bit) for bit in bits]
                               for pin, bits in cell["connections"].items()}


def clock_gates(netlist):
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] != CLOCK_GATE:
            continue
        pins = cell["connections"]
        gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["GATE"][0], pins["SCE"][0])
        del netlist.cells[name]
    return gates


def rewrite(source, target, top, clocks, held):
    with open(source) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise CheckError(f"{source} has no module {top}")
    netlist = Netlist(design["modules"][top])
    hold_inputs(netlist, held)
    names = public_names(netlist)
    gates = clock_gates(netlist)
    clock_bits = set()
    for port in clocks:
        if port not in netlist.ports:
            raise CheckError(f"clock {port} is no port of the design")
        clock_bits.update(netlist.ports[port]["bits"])

    registers = 0
    for name, cell in list(netlist.cells.items()):
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell["parameters"]
        if kind not in REGISTERS:
            if kind.startswith("$") and ("dff" in kind or "dlatch" in kind
                                         or kind in ("$ff", "$sr")):
                raise CheckError(f"no model for {name} ({kind})")
            for pin, bits in pins.items():
                if (cell["port_directions"].get(pin) == "input"
                        and any(bit in gates for bit in bits)):
                    raise CheckError(f"a gated clock reaches pin {pin} of {name}")
            continue
        if not is_high(parameters["CLK_POLARITY"]):
            raise CheckError(f"{name} is clocked on the falling edge")

        # Load condition, through every gate in series up to the clock input
        clock = pins["CLK"][0]
        passed = None
        chain = 0
        while clock in gates:
            clock, enable, test_enable = gates[clock]
            opened = netlist.logic("$or", enable, test_enable)
            passed = opened if passed is None else netlist.logic("$and", passed, opened)
            chain += 1
            if chain > len(gates):
                raise CheckError(f"the clock gates ahead of {name} form a loop")
        if clock not in clock_bits:
            raise CheckError(f"{name} is clocked by no clock input")
        load = clock if passed is None else netlist.logic("$and", clock, passed)
        if "EN" in pins:
            enable = pins["EN"][0]
            if not is_high(parameters["EN_POLARITY"]):
                enable = netlist.logic("$xor", enable, "1")
            load = netlist.logic("$and", load, enable)

        # State and asynchronous override
        output = pins["Q"]
        del netlist.cells[name]
        registers += 1
        if kind in ("$dff", "$dffe"):
            netlist.state(netlist.mux(output, pins["D"], load), output)
            continue
        if kind in ("$adff", "$adffe"):
            active, polarity = pins["ARST"][0], parameters["ARST_POLARITY"]
            value = ["1" if digit == "1" else "0"
                     for digit in reversed(parameters["ARST_VALUE"])][:len(output)]
        else:
            active, polarity = pins["ALOAD"][0], parameters["ALOAD_POLARITY"]
            value = pins["AD"]
        if not is_high(polarity):
            active = netlist.logic("$xor", active, "1")
        state = netlist.new_bits(len(output))
        for bit, state_bit in zip(output, state):
            label = names.get(bit, f"bit{bit}")
            netlist.netnames[f"{label}$state"] = {"hide_name": 0, "bits": [state_bit],
                                                  "attributes": {}}
        loaded = netlist.mux(state, pins["D"], load)
        netlist.state(netlist.mux(loaded, value, active), state)
        netlist.mux(state, value, active, output)

    with open(target, "w") as handle:
        json.dump(design, handle)
    return registers, len(gates)
