#!/usr/bin/env python3
"""Rectification of the routed netlist at the nets that release 1.2 redefines."""

import argparse
import collections
import fnmatch
import json
import sys
import threading

import netlist_patch as base

NCO = "u_loop_path.u_carrier_nco."
RX = "u_decoder.u_rx_ctrl."
TIMING_OPEN_SAMPLES = 77


class Registers:
    """Output values of named registers in a simulated netlist."""

    def __init__(self, model):
        self.model = model
        self.ones = model.value["1'b1"]
        self.by_name = {}
        for name in model.netlist.order:
            self.by_name[name.split("$")[0]] = name

    def bit(self, name):
        master, pins = self.model.netlist.instances[self.by_name[name]]
        if "QN" in pins:
            return ~self.model.value[pins["QN"]]
        return self.model.value[pins["Q"]]

    def word(self, name, width, base_bit=0):
        return [self.bit("%s\\[%d\\]" % (name, base_bit + index)) for index in range(width)]


def add(left, right, zero):
    total = []
    carry = zero
    for a, b in zip(left, right):
        total.append(a ^ b ^ carry)
        carry = (a & b) | (carry & (a ^ b))
    return total


def at_least(bits, constant, ones):
    """Unsigned comparison of a bit-sliced word with a constant, most significant bit first."""
    greater = ~ones
    equal = ones
    for index in reversed(range(len(bits))):
        if (constant >> index) & 1:
            equal = equal & bits[index]
        else:
            greater = greater | (equal & bits[index])
            equal = equal & ~bits[index]
    return greater | equal


def references(model):
    """Word-level values of the signals that the change redefines, from the registers of a netlist."""
    regs = Registers(model)
    zero = ~regs.ones
    ref = {"ones": regs.ones}
    phase = regs.word(NCO + "carrier_phase", 24)
    ref["advance"] = add(add(phase, regs.word(NCO + "packet_freq", 24), zero), regs.word(NCO + "carrier_ctrl", 24), zero)
    valid = regs.bit("u_loop_path.u_sample_in.in_valid")
    for bank in range(2):
        ref["bank%d" % bank] = regs.word("u_phase_ref.phase", 24, 24 * bank)
    ref["staged"] = regs.word("u_phase_ref.staged_phase", 24)
    ref["valid"] = valid
    ref["busy"] = regs.bit("u_finger_alloc.busy")
    ref["scan_bank"] = regs.bit("u_finger_alloc.scan_bank")
    ref["set_staged"] = regs.bit("u_finger_alloc.set_staged")
    ref["receiving"] = regs.bit(RX + "receiving")
    ref["rows_pending"] = regs.word(RX + "rows_pending", 4)
    ref["sample_index"] = regs.word(RX + "sample_index", 16)
    ref["psdu_last_valid"] = regs.bit(RX + "psdu_last_valid")
    ref["rst"] = regs.bit("u_reset_ctrl.core_rst")
    tracking = ref["receiving"]
    for bit in ref["rows_pending"]:
        tracking = tracking | bit
    ref["follow"] = ~tracking & (ref["busy"] | ref["set_staged"])
    sop = model.value["sample_valid"] & model.value["sample_sop"] & ~ref["rst"] & \
        regs.bit("u_config_cdc.active_settings\\[0\\]") & ref["set_staged"]
    ref["sop"] = sop
    ref["hold_enable"] = ~(ref["rst"] | sop | valid)
    return ref


class Builder:
    """New gates of the rectification, with their simulated values, reusing old nets of the same value."""

    def __init__(self, old, cells, prefix, flavor):
        self.old = old
        self.cells = cells
        self.prefix = prefix
        self.flavor = flavor
        self.added = []
        self.value = {}
        self.by_value = collections.defaultdict(list)
        for net, values in old.value.items():
            if net in base.CONSTANT_NETS or (net not in old.driver and net not in old.leaf_key):
                continue
            self.by_value[values.tobytes()].append(net)
        self.reused = 0

    def find(self, values):
        nets = self.by_value.get(values.tobytes())
        if not nets:
            return None
        return min(nets, key=lambda net: (len(self.old.loads.get(net, [])), net))

    def net(self, values, what):
        """A net that carries the value: an old one, a gate already added, or an inverter of the complement."""
        found = self.find(values)
        if found is not None:
            self.reused += 1
            return found
        found = self.find(~values)
        if found is None:
            raise ValueError("no net carries %s or its complement" % what)
        return self.gate("INVx1", [found], "inverted for " + what)

    def gate(self, kind, inputs, what, reuse=True):
        master = "%s_ASAP7_75t_%s" % (kind, self.flavor)
        cell = self.cells[master]
        values = {pin: self.lookup(net) for pin, net in zip(cell.inputs, inputs)}
        (pin_out, function), = cell.outputs.items()
        result = base.evaluate(base.parse_function(function, cell.inputs), values)
        found = self.find(result) if reuse else None
        if found is not None:
            self.reused += 1
            return found
        number = len(self.added) + 1
        name = "%s_cell_%d" % (self.prefix, number)
        out_net = "%s_net_%d" % (self.prefix, number)
        self.added.append({"name": name, "master": master, "inputs": dict(zip(cell.inputs, inputs)),
                           "outputs": {pin_out: out_net}, "what": what})
        self.value[out_net] = result
        self.by_value[result.tobytes()].append(out_net)
        return out_net

    def lookup(self, net):
        if net in self.value:
            return self.value[net]
        return self.old.value[net]


def tree_root(model, values, members):
    """The net of a buffer and inverter tree that carries the value and is not itself fed by the tree."""
    keys = {values.tobytes(), (~values).tobytes()}
    roots = []
    for net in members:
        name, pin = model.driver[net]
        master, pins = model.netlist.instances[name]
        inputs = [pins[p] for p in model.cells[master].inputs if p in pins]
        if not any(model.value[n].tobytes() in keys for n in inputs):
            roots.append(net)
    return roots


def carriers(model, values):
    """Every driven net that carries the value or its complement."""
    keys = {values.tobytes(): True, (~values).tobytes(): False}
    found = []
    for net, net_values in model.value.items():
        polarity = keys.get(net_values.tobytes())
        if polarity is not None and net in model.driver:
            found.append((net, polarity))
    return found


def rectify(old, cells, prefix, flavor):
    """Gates and pin changes that make the routed netlist compute release 1.2."""
    ref = references(old)
    build = Builder(old, cells, prefix, flavor)
    rewire = []
    points = []

    # Follow condition and the reference selects, all from registers
    pending = build.gate("OR4x1", [build.net(bit, "rows pending %d" % index) for index, bit in
                                   enumerate(ref["rows_pending"])], "rows pending")
    idle = build.gate("NOR2x1", [pending, build.net(ref["receiving"], "receiving")], "no packet tracking")
    newest = build.gate("OR2x2", [build.net(ref["busy"], "busy"), build.net(ref["set_staged"], "set staged")],
                        "set built or staged")
    follow = build.gate("AND2x2", [idle, newest], "follow")
    not_follow = build.net(~ref["follow"], "not follow")
    busy_bank1 = build.gate("AND3x1", [follow, build.net(ref["busy"], "busy"), build.net(ref["scan_bank"], "bank")],
                            "follow bank 1")
    busy_bank0 = build.gate("AND3x1", [follow, build.net(ref["busy"], "busy"), build.net(~ref["scan_bank"], "not bank")],
                            "follow bank 0")
    from_staged = build.gate("AND2x2", [follow, build.net(~ref["busy"], "not busy")], "follow staged set")

    def followed(bit, sense):
        """The followed reference while following; otherwise 1 in the true sense and 0 in the inverted one."""
        inputs = [busy_bank1, build.net(~ref["bank1"][bit], "not bank 1 %d" % bit),
                  busy_bank0, build.net(~ref["bank0"][bit], "not bank 0 %d" % bit),
                  from_staged, build.net(~ref["staged"][bit], "not staged %d" % bit)]
        if sense:
            return build.gate("AOI222xp33", inputs, "followed phase %d" % bit)
        return build.gate("AO222x2", inputs, "not followed phase %d" % bit)

    # Enable: the root of the tree that holds the 44 registers gains the follow term
    hold = ref["hold_enable"]
    members = [net for net, polarity in carriers(old, hold)]
    roots = tree_root(old, hold, members)
    if len(roots) != 1 or old.value[roots[0]].tobytes() != hold.tobytes():
        raise ValueError("the hold enable has %d roots, not one of positive sense: %s" % (len(roots), roots))
    root = roots[0]
    new_hold = build.gate("AND2x2", [root, not_follow], "hold enable without follow")
    for instance, pin in old.loads[root]:
        rewire.append({"point": "%s:%s" % (instance, pin), "old_net": root, "new_net": new_hold})
    points.append({"kind": "enable", "net": root, "loads": len(old.loads[root]), "new_net": new_hold})

    # Advance value: the bits that the next phasor reads take the newest set's reference while following
    advance_bits = []
    for bit in range(24):
        nets = carriers(old, ref["advance"][bit])
        if nets:
            advance_bits.append(bit)
    low_bits = [bit for bit in range(24) if bit < 15]
    for bit in range(24):
        if bit < 15:
            continue
        if bit not in advance_bits:
            raise ValueError("no net carries bit %d of the advanced phase" % bit)
        advance = ref["advance"][bit]
        nets = carriers(old, advance)
        roots = tree_root(old, advance, [net for net, polarity in nets])
        polarity = dict(nets)

        # Read the old value at a root of its tree, ahead of every pin that the rectification moves, in the sense
        # that the tree has, so that only the pins of the other sense need an inverter
        positive = [net for net in roots if polarity[net]]
        negative = [net for net in roots if not polarity[net]]
        new_positive = new_negative = None
        if positive:
            new_positive = build.gate("AO22x1", [follow, followed(bit, True), not_follow, positive[0]],
                                      "advance or follow %d" % bit)
        else:
            new_negative = build.gate("AO21x1", [not_follow, negative[0], followed(bit, False)],
                                      "not advance or follow %d" % bit)
        for net in roots:
            if polarity[net]:
                if new_positive is None:
                    new_positive = build.gate("INVx1", [new_negative], "advance or follow %d" % bit)
                target = new_positive
            else:
                if new_negative is None:
                    new_negative = build.gate("INVx1", [new_positive], "not advance or follow %d" % bit)
                target = new_negative
            for instance, pin in old.loads[net]:
                if instance.startswith(prefix + "_"):
                    continue
                rewire.append({"point": "%s:%s" % (instance, pin), "old_net": net, "new_net": target})
            points.append({"kind": "advance", "bit": bit, "net": net, "loads": len(old.loads[net]),
                           "new_net": target})

    # Low phase bits: the register input takes the followed value while following and no SOP is accepted
    not_sop = build.net(~ref["sop"], "not sop")
    not_rst = build.net(~ref["rst"], "not rst")
    take = build.gate("AND3x1", [follow, not_sop, not_rst], "take the followed phase")
    keep = build.gate("NAND3xp33", [follow, not_sop, not_rst], "keep the register input")
    for bit in low_bits:
        instance = NCO + "carrier_phase\\[%d\\]$_DFFE_PP_" % bit
        data = old.netlist.instances[instance][1]["D"]
        new_data = build.gate("AO22x1", [take, followed(bit, True), keep, data], "phase input %d" % bit)
        rewire.append({"point": "%s:D" % instance, "old_net": data, "new_net": new_data})
        points.append({"kind": "phase input", "bit": bit, "net": data, "new_net": new_data})

    # Timing loop: a pulse's error is applied once the loop is open
    index = ref["sample_index"]
    low_nonzero = build.gate("OR2x2", [build.net(index[1], "index 1"), build.net(index[0], "index 0")], "index 1|0")
    low_five = build.gate("AND3x1", [build.net(index[3], "index 3"), build.net(index[2], "index 2"), low_nonzero],
                          "index[3:0] >= 13 part")
    low_thirteen = build.gate("OR3x1", [build.net(index[5], "index 5"), build.net(index[4], "index 4"), low_five],
                              "index[5:0] >= 13")
    low_open = build.gate("AND2x2", [build.net(index[6], "index 6"), low_thirteen], "index[6:0] >= 77")
    high = [build.net(index[bit], "index %d" % bit) for bit in range(7, 16)]
    high_a = build.gate("OR3x1", high[0:3], "index 9:7")
    high_b = build.gate("OR3x1", high[3:6], "index 12:10")
    high_c = build.gate("OR3x1", high[6:9], "index 15:13")
    high_any = build.gate("OR3x1", [high_a, high_b, high_c], "index >= 128")
    opened = build.gate("OR3x1", [high_any, low_open, build.net(ref["psdu_last_valid"], "PHR checked")],
                        "timing loop open")
    expected = at_least(index, TIMING_OPEN_SAMPLES, ref["ones"]) | ref["psdu_last_valid"]
    if build.lookup(opened).tobytes() != expected.tobytes():
        raise ValueError("the timing loop's opening is not sample_index >= %d or the PHR checked" % TIMING_OPEN_SAMPLES)
    instance = "u_loop_path.u_timing_detector.pulse_apply$_DFF_P_"
    data = old.netlist.instances[instance][1]["D"]
    apply = build.gate("AND2x2", [data, opened], "apply the timing error")
    rewire.append({"point": "%s:D" % instance, "old_net": data, "new_net": apply})
    points.append({"kind": "timing apply", "net": data, "new_net": apply})

    expected = collections.Counter()
    for item in rewire:
        expected[item["point"]] += 1
    doubled = [point for point, count in expected.items() if count > 1]
    if doubled:
        raise ValueError("pins rewired twice: %s" % ", ".join(doubled[:5]))
    return build, rewire, points


def patched_netlist(old_netlist, added, rewire):
    """Copy of the routed netlist with the new gates, the changed pins, and the gates left without loads removed."""
    patched = base.Netlist()
    patched.inputs = list(old_netlist.inputs)
    patched.outputs = list(old_netlist.outputs)
    patched.alias = dict(old_netlist.alias)
    patched.resolved = dict(old_netlist.resolved)
    for name in old_netlist.order:
        master, pins = old_netlist.instances[name]
        patched.instances[name] = (master, dict(pins))
        patched.order.append(name)
    for cell in added:
        patched.instances[cell["name"]] = (cell["master"], dict(cell["inputs"], **cell["outputs"]))
        patched.order.append(cell["name"])
    for item in rewire:
        instance, pin = item["point"].rsplit(":", 1)
        patched.instances[instance][1][pin] = item["new_net"]
    return patched


def remove_dead(patched, cells, spared=()):
    """Remove combinational gates whose outputs nothing reads, repeatedly, apart from the spared ones."""
    removed = []
    port_nets = set(patched.resolved.get(net, net) for net in patched.outputs)
    while True:
        loads = collections.Counter()
        for name in patched.order:
            master, pins = patched.instances[name]
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.inputs:
                    loads[net] += 1
        dead = []
        for name in patched.order:
            master, pins = patched.instances[name]
            cell = cells.get(master)
            if cell is None or cell.sequential or any(f is None for f in cell.outputs.values()) or name in spared:
                continue
            outputs = [pins[p] for p in cell.outputs if p in pins]
            if outputs and not any(loads[net] or net in port_nets for net in outputs):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            removed.append({"name": name, "master": patched.instances[name][0]})
            del patched.instances[name]
        patched.order = [name for name in patched.order if name in patched.instances]


def prove(patched, new_netlist, cells, constants, seed, ignore, budget, changed_scope):
    """Compare every endpoint by simulation and prove the ones in scope by SAT."""
    check = base.Model(patched, cells, seed, constants)
    reference = base.Model(new_netlist, cells, seed, constants)
    check_points = check.endpoints()
    new_points = reference.endpoints()
    common = [point for point in sorted(set(check_points) & set(new_points))
              if not any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore)]
    prover = base.Prover(budget)
    failures = []
    proved = 0
    for point in common:
        same = base.signature(check.net_value(check_points[point])) == \
            base.signature(reference.net_value(new_points[point]))
        if same and any(point.startswith(scope) for scope in changed_scope):
            same = prover.equal(check, check_points[point], reference, new_points[point])
            proved += same
        if not same:
            failures.append(point)
    return common, proved, failures, dict(prover.proofs)


def main():
    parser = argparse.ArgumentParser(description="Rectify the routed netlist at the carrier NCO's load select and "
                                                 "value and at the timing error's apply enable.")
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--prefix", default="eco2", help="prefix of new instance and net names")
    parser.add_argument("--flavor", default="L", help="threshold flavor of the new gates")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scope", action="append", default=[],
                        help="instance name prefix whose endpoints are proved by SAT; others must compare equal")
    parser.add_argument("--ignore", action="append", default=[], help="endpoint pattern left out, such as port:scan_out*")
    parser.add_argument("--budget", type=int, default=200000, help="conflict budget of each SAT proof")
    parser.add_argument("--tcl", required=True, help="netlist change as router commands")
    parser.add_argument("--plan", required=True, help="JSON record of the change")
    parser.add_argument("--planned", help="netlist of the planned layout, repair included: write the change to it")
    parser.add_argument("--placement", help="places of the planned layout's new cells")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        base.read_liberty(path, cells)
    print("rectify: %d cells from %d Liberty files" % (len(cells), len(arguments.liberty)))
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    old_netlist = base.read_verilog(arguments.old, cells)
    new_netlist = base.read_verilog(arguments.new, cells)
    print("rectify: old %d instances, new %d instances" % (len(old_netlist.order), len(new_netlist.order)))
    old = base.Model(old_netlist, cells, arguments.seed, constants)
    new = base.Model(new_netlist, cells, arguments.seed, constants)
    if arguments.planned:
        return base.write_planned(arguments, cells, constants, old, new)

    # Endpoints that the change reaches, by simulation, with the ones in scope proved
    old_points = old.endpoints()
    new_points = new.endpoints()
    common = [point for point in sorted(set(old_points) & set(new_points))
              if not any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore)]
    prover = base.Prover(arguments.budget)
    changed = []
    for point in common:
        same = base.signature(old.net_value(old_points[point])) == base.signature(new.net_value(new_points[point]))
        if same and any(point.startswith(scope) for scope in arguments.scope):
            same = prover.equal(old, old_points[point], new, new_points[point])
        if not same:
            changed.append(point)
    outside = [point for point in changed if not any(point.startswith(scope) for scope in arguments.scope)]
    print("rectify: %d endpoints compared, %d changed, %d outside the scope; proofs %s"
          % (len(common), len(changed), len(outside), dict(prover.proofs)))
    if outside:
        print("rectify: FAIL, the change reaches endpoints outside the scope: %s" % ", ".join(outside[:10]))
        return 1

    # Rectification points found by value, and the gates that redefine them
    build, rewire, points = rectify(old, cells, arguments.prefix, arguments.flavor)
    for item in points:
        print("rectify: point %-13s %s%s -> %s (%s loads)" % (
            item["kind"], "bit %d " % item["bit"] if "bit" in item else "", item["net"], item["new_net"],
            item.get("loads", 1)))
    print("rectify: %d gates added, %d old nets reused, %d pins rewired" % (len(build.added), build.reused, len(rewire)))

    patched = patched_netlist(old_netlist, build.added, rewire)
    # Gates that read nothing already in the routed netlist, such as spare ties, stay
    unread = set(cell["name"] for cell in remove_dead(patched_netlist(old_netlist, [], []), cells))
    removed = remove_dead(patched, cells, unread)
    print("rectify: %d old gates left without loads are removed" % len(removed))
    common, proved, failures, proofs = prove(patched, new_netlist, cells, constants, arguments.seed + 1,
                                             arguments.ignore, arguments.budget, arguments.scope)
    print("rectify: patched netlist against the new one: %d endpoints, %d in scope proved, proofs %s, %d differ"
          % (len(common), proved, proofs, len(failures)))
    if failures:
        print("rectify: FAIL, the patched netlist differs at %s" % ", ".join(failures[:10]))
        return 1
    change = base.difference(old_netlist, patched, old.cells)
    counts = {"cells_added": len(change["created"]), "cells_removed": len(change["deleted"]),
              "pins_rewired": len(change["pins"]),
              "nets_rerouted": len(change["rerouted_nets"]) + len(change["deleted_nets"])}
    print("rectify: change adds %(cells_added)d cells, removes %(cells_removed)d cells, changes %(pins_rewired)d "
          "pins and reroutes %(nets_rerouted)d nets" % counts)
    with open(arguments.plan, "w") as handle:
        json.dump({"changed_endpoints": changed, "points": points, "counts": counts,
                   "gates": [{"name": cell["name"], "master": cell["master"], "purpose": cell["what"]}
                             for cell in build.added],
                   "created": change["created"], "deleted": change["deleted"], "pins": change["pins"],
                   "new_nets": change["new_nets"], "deleted_nets": change["deleted_nets"],
                   "rerouted_nets": change["rerouted_nets"]}, handle, indent=1)
    base.write_tcl(arguments.tcl, change)
    print("rectify: wrote %s and %s" % (arguments.tcl, arguments.plan))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
