# ------------------------------------------------------------------------------
# clock_tree.py : drivers and clock paths in a DEF
# ------------------------------------------------------------------------------

import re

import cell_names

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INPUT_PINS = {"A", "B", "C", "D", "E", "CI", "SI", "SE", "CLK", "ENA", "A1", "A2", "A3", "B1", "B2", "B3",
              "C1", "C2", "clk", "we_in", "ce_in"}


class Connectivity:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net in layout.nets.values():
            self.loads[net.name] = []
            for inst, pin in net.pins:
                self.net_of[(inst, pin)] = net.name
                if inst == "PIN":
                    # A top port drives its net when it is an input; either way it is a terminal
                    self.loads[net.name].append((inst, pin))
                    self.driver.setdefault(net.name, (inst, pin))
                elif is_output(pin):
                    self.driver[net.name] = (inst, pin)
                else:
                    self.loads[net.name].append((inst, pin))

    def master(self, inst):
        return self.layout.cells[inst][0]

    def clock_path(self, inst, pin="CLK"):
        """Tree cells from the port down to the cell that drives this pin."""
        path = []
        net = self.net_of.get((inst, pin))
        while net is not None:
            source, source_pin = self.driver.get(net, (None, None))
            if source is None or source == "PIN":
                break
            path.append(source)
            master = self.master(source)
            net = self.net_of.get((source, "CLK" if master.startswith("ICG") else "A"))
            if len(path) > 40:
                raise ValueError(f"clock path of {inst} loops at {source}")
        return list(reversed(path))


def is_output(pin):
    if pin in OUTPUT_PINS or pin.startswith("rd_out"):
        return True
    if pin in INPUT_PINS or re.match(r"^(wd_in|addr_in)\[\d+\]$", pin):
        return False
    raise ValueError(f"pin {pin}: direction not known")


def gate_of(path, layout):
    """Nearest clock gate above a clock pin, by unit, or the ungated root."""
    for inst in reversed(path):
        if layout.cells[inst][0].startswith("ICG"):
            name = cell_names.plain(inst)
            if name.endswith("u_clock_gate.u_icg"):
                return cell_names.unit(name).split(".")[0] + " path gate"
            return cell_names.unit(name) + " inferred gate"
    return "ungated"
