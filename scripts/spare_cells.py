# Spare cells found by their pins

import re

from layout_reader import ReadError

TIE = re.compile(r"^TIE")


class SpareRule:
    """A spare has every input on a tie cell's net and every output open. A tie cell is a spare's when every pin that
    it drives is a spare's. Names play no part."""

    def __init__(self, design, lef_pins):
        self.design = design
        self.lef_pins = lef_pins
        missing = sorted({master for master in design.masters.values() if master not in lef_pins})
        if missing:
            raise ReadError(f"no LEF pins for {len(missing)} masters, such as {missing[0]}")
        self.cache = {}
        self.directions = {}
        self.tied = None

    def signal_pins(self, name, direction):
        key = self.design.masters[name], direction
        if key not in self.directions:
            self.directions[key] = [pin for pin, kind in self.lef_pins[key[0]].items()
                                    if kind.direction == direction and kind.use not in ("POWER", "GROUND")]
        return self.directions[key]

    def tied_net(self, net):
        if self.tied is None:
            self.tied = {self.design.pins[name][pin] for name, master in self.design.masters.items() if TIE.match(master)
                         for pin in self.signal_pins(name, "OUTPUT") if pin in self.design.pins[name]}
        return net in self.tied

    def spare_cell(self, name):
        if name not in self.cache:
            pins = self.design.pins[name]
            inputs = self.signal_pins(name, "INPUT") + self.signal_pins(name, "INOUT")
            spare = bool(inputs) and all(pin in pins and self.tied_net(pins[pin]) for pin in inputs)
            for pin in self.signal_pins(name, "OUTPUT"):
                net = pins.get(pin)
                if net is not None and (len(self.design.nets[net]) > 1 or net in self.design.external):
                    spare = False
            self.cache[name] = spare
        return self.cache[name]

    def tie_of_spares(self, name):
        for pin in self.signal_pins(name, "OUTPUT"):
            net = self.design.pins[name].get(pin)
            if net is None:
                continue
            if net in self.design.external:
                return False
            for load, load_pin in self.design.nets[net]:
                if load_pin in self.signal_pins(load, "INPUT") + self.signal_pins(load, "INOUT") and not self.spare_cell(load):
                    return False
        return True

    def spares(self):
        """Names of the spare cells, tie cells included."""
        return {name for name, master in self.design.masters.items()
                if (self.tie_of_spares(name) if TIE.match(master) else self.spare_cell(name))}
