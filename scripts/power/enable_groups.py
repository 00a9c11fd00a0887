#!/usr/bin/env python3
# Register enable groups and their duty on the bench

import argparse
import collections
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROBE = os.path.join(HERE, "enable_probe.sv")
MACROS = ["ICGx1_ASAP7_75t_R", "fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64"]
GATE_COST_W = 0.4e-6
MIN_WIDTH = 8
MAX_DUTY = 0.5

# Signals of the idle condition of the finger pipelines and the combiner
IDLE_BUSY = [
    "u_decoder.u_rx_ctrl.tracking",
    "u_decoder.u_psdu_out.capture_wait",
    "u_decoder.u_psdu_out.capture_running",
]

# Macro ports, each with its enable pin and the clock pin that samples it
MACRO_PORTS = [
    ("u_chest_bank0.u_macro", "ce_in", "clk"),
    ("u_chest_bank1.u_macro", "ce_in", "clk"),
    ("u_decoder.u_tb_bank0.u_macro", "ce_in", "clk"),
    ("u_decoder.u_tb_bank1.u_macro", "ce_in", "clk"),
    ("u_out_fifo.u_out_fifo_ram.u_macro", "wen_in", "wclk"),
    ("u_out_fifo.u_out_fifo_ram.u_macro", "ren_in", "rclk"),
]


def log(message):
    print(f"enable_groups: {message}", flush=True)


def run(command, cwd, log_path):
    log(f"run {command[0]} (log {log_path})")
    with open(log_path, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as stream:
            sys.stdout.write("".join(stream.readlines()[-30:]))
        raise SystemExit(f"enable_groups: FAIL {command[0]} returned {result.returncode}")


def export_sources(repo, commit, source_dir):
    log(f"export rtl, tb and tests/cases of {commit}")
    subprocess.run(["rm", "-rf", source_dir], check=True)
    os.makedirs(source_dir)
    archive = subprocess.run(["git", "-C", repo, "archive", commit, "rtl", "tb", "tests/cases", "design.json"],
                             check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", source_dir], input=archive, check=True)
    with open(os.path.join(source_dir, "design.json")) as stream:
        design = json.load(stream)
    return design


def flatten(design, source_dir, out_dir):
    rtl = [name for name in design["files"] if name.startswith("rtl/")]
    models = [name for name in design["bench"]["files"] if name.startswith("tb/cells/")]
    models += sorted(os.path.join("tb/macros", name) for name in os.listdir(os.path.join(source_dir, "tb/macros")))
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    script = [
        f"read_slang --ignore-assertions --top {design['top']} {blackboxes} " + " ".join(rtl + models),
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        "opt",
        "opt_dff",
        "opt",
        "stat",
        f"write_json {os.path.abspath(os.path.join(out_dir, 'flat.json'))}",
    ]
    script_path = os.path.join(out_dir, "flatten.ys")
    with open(script_path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", os.path.abspath(os.path.join(out_dir, "flatten.log")), os.path.abspath(script_path)],
        source_dir, os.path.join(out_dir, "flatten.out"))
    with open(os.path.join(out_dir, "flat.json")) as stream:
        return json.load(stream)


def read_flops(instances_path):
    flops = {}
    with open(instances_path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            name = fields[column["instance"]]
            if "$_" in name:
                register, kind = name.split("$", 1)
                flops[register] = (float(fields[column["total_w"]]), kind)
    if not flops:
        raise SystemExit(f"enable_groups: FAIL no flops found in {instances_path}")
    return flops


def module_of(register):
    return re.sub(r"\[\d+\]$", "", register).rsplit(".", 1)[0] if "." in register else "(top)"


class Netlist:
    def __init__(self, design_json, top):
        self.top = design_json["modules"][top]
        self.cells = self.top["cells"]
        self.names = collections.defaultdict(list)
        self.nets = collections.defaultdict(list)
        self.word_widths = {}
        next_bit = 0
        for net, wire in self.top["netnames"].items():
            width = len(wire["bits"])
            offset = wire.get("offset", 0)
            for index, bit in enumerate(wire["bits"]):
                if isinstance(bit, int):
                    next_bit = max(next_bit, bit + 1)
                    label = f"{net}[{index + offset}]" if width > 1 else net
                    self.names[bit].append((wire.get("hide_name", 0), label))
                    if not wire.get("hide_name", 0):
                        self.nets[bit].append((net, index, width))
        self.next_bit = next_bit
        self.added = 0

    def flop_name(self, bit, flops):
        # Name the bit as synthesis named its flop, trying the word widths of a mapped array
        for hidden, label in self.names.get(bit, []):
            if not hidden and label in flops:
                return label
        for net, index, width in self.nets.get(bit, []):
            match = re.fullmatch(r"(.*)\[0\]", net)
            if not match or width == 1:
                continue
            if net not in self.word_widths:
                best = (0, 0)
                for word in range(1, width):
                    if width % word == 0:
                        found = sum(f"{match.group(1)}[{i // word}][{i % word}]" in flops for i in range(width))
                        best = max(best, (found, word))
                self.word_widths[net] = best[1] if best[0] else None
            word = self.word_widths[net]
            if word and f"{match.group(1)}[{index // word}][{index % word}]" in flops:
                return f"{match.group(1)}[{index // word}][{index % word}]"
        return None

    def find(self, net):
        wire = self.top["netnames"].get(net)
        if wire is None or len(wire["bits"]) != 1:
            raise SystemExit(f"enable_groups: FAIL no 1-bit net {net} in the flattened design")
        return wire["bits"][0]

    def label(self, bit):
        visible = [label for hidden, label in self.names.get(bit, []) if not hidden]
        return min(visible, key=lambda label: (-label.count("."), len(label))) if visible else f"bit{bit}"

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def add_cell(self, kind, parameters, connections, directions):
        self.added += 1
        self.cells[f"$enable_probe${self.added}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": directions, "connections": connections,
        }

    def any_of(self, literals):
        # Build the OR of (bit, active high) literals and return its bit
        inputs = []
        for bit, active_high in sorted(literals, key=str):
            if active_high:
                inputs.append(bit)
                continue
            inverted = self.new_bit()
            self.add_cell("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": [bit], "Y": [inverted]},
                          {"A": "input", "Y": "output"})
            inputs.append(inverted)
        if len(inputs) == 1:
            return inputs[0]
        result = self.new_bit()
        self.add_cell("$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(inputs), "Y_WIDTH": 1},
                      {"A": inputs, "Y": [result]}, {"A": "input", "Y": "output"})
        return result

    def expose(self, port, bits):
        self.top["ports"][port] = {"direction": "output", "bits": bits}
        self.top["netnames"][port] = {"hide_name": 0, "bits": bits, "attributes": {}}


def build_groups(netlist, flops, clocks):
    groups = {}
    unmatched = 0
    for cell in netlist.cells.values():
        kind = cell["type"]
        if not re.fullmatch(r"\$(s?dff|dffe|sdffe|sdffce)", kind):
            if "dff" in kind or "dlatch" in kind:
                raise SystemExit(f"enable_groups: FAIL register cell type {kind} is not handled")
            continue
        connections = cell["connections"]
        parameters = cell["parameters"]
        clock = connections["CLK"][0]
        if int(parameters.get("CLK_POLARITY", "1"), 2) != 1:
            raise SystemExit("enable_groups: FAIL a register on a falling clock edge")
        literals = set()
        if kind in ("$dffe", "$sdffe", "$sdffce"):
            literals.add((connections["EN"][0], int(parameters["EN_POLARITY"], 2) == 1))
        if kind == "$sdffe":
            literals.add((connections["SRST"][0], int(parameters["SRST_POLARITY"], 2) == 1))
        every_cycle = kind in ("$dff", "$sdff")
        for bit in connections["Q"]:
            register = netlist.flop_name(bit, flops)
            if register is None:
                unmatched += 1
                register = netlist.label(bit)
                power = None
            else:
                power = flops[register][0]
            domain = clocks.get(clock, "gated")
            key = (module_of(register), clock, "every" if every_cycle else frozenset(literals))
            group = groups.setdefault(key, {"unit": key[0], "clock": clock, "domain": domain, "every": every_cycle,
                                            "literals": literals, "registers": [], "powers": []})
            group["registers"].append(register)
            if power is not None:
                group["powers"].append(power)
    return list(groups.values()), unmatched


def fold(numbers):
    numbers = sorted(set(numbers))
    if len(numbers) == 1:
        return str(numbers[0])
    if numbers[-1] - numbers[0] + 1 == len(numbers):
        return f"{numbers[0]}..{numbers[-1]}"
    return f"{len(numbers)} of {numbers[0]}..{numbers[-1]}"


def register_names(registers, unit, net_bits):
    # Show each register once, with the words or bits that the group holds when it holds a part
    bits = collections.OrderedDict()
    for register in sorted(registers, key=lambda name: [int(part) if part.isdigit() else part
                                                        for part in re.split(r"(\d+)", name)]):
        match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", register)
        base, indices = match.group(1), [int(index) for index in re.findall(r"\d+", match.group(2))]
        bits.setdefault(base, []).append(indices)
    parts = []
    for base, indices in bits.items():
        name = base[len(unit) + 1:] if base.startswith(unit + ".") else base
        if len(indices[0]) == 2:
            name += f"[{fold(index[0] for index in indices)}]"
        elif len(indices[0]) == 1 and len(indices) < net_bits.get(base, 0):
            name += f"[{fold(index[0] for index in indices)}]"
        parts.append(name)
    text = ", ".join(parts)
    if len(text) > 70:
        shown = text[:67].rsplit(", ", 1)[0]
        text = shown + f", +{len(parts) - shown.count(', ') - 1} more"
    return text


def simulate(design, source_dir, out_dir, netlist_path, bind_path, threads, test):
    sim_dir = os.path.abspath(os.path.join(out_dir, "sim"))
    timescale = design["bench"]["timescale"]
    models = sorted(os.path.join("tb/macros", name) for name in os.listdir(os.path.join(source_dir, "tb/macros")))
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign",
               "unique", "-O1", "-j", str(threads), "--Mdir", sim_dir, "--top-module", design["bench"]["top"],
               "-o", "bench", os.path.abspath(netlist_path), PROBE, os.path.abspath(bind_path)]
    command += models + design["bench"]["files"]
    run(command, source_dir, os.path.join(out_dir, "verilator.log"))
    counts_path = os.path.abspath(os.path.join(out_dir, "counts.txt"))
    if os.path.exists(counts_path):
        os.remove(counts_path)
    bench_log = os.path.join(out_dir, f"bench_{test}.log")
    run([os.path.join(sim_dir, "bench"), f"+test={test}", f"+power_counts={counts_path}", "+verilator+seed+1"],
        source_dir, bench_log)
    with open(bench_log) as stream:
        lines = [line.strip() for line in stream]
    if "BENCH PASS" not in lines:
        raise SystemExit(f"enable_groups: FAIL the {test} run on the probed netlist did not pass, see {bench_log}")
    log(f"the {test} run passes on the probed netlist (BENCH PASS)")
    counts = {"core": {}, "fabric": {}, "gated": {}, "idle": {}, "cycles": {}}
    with open(counts_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 3 or fields[0] not in counts:
                raise SystemExit(f"enable_groups: FAIL unparsed count line: {line.strip()}")
            counts[fields[0]][fields[1] if fields[0] == "cycles" else int(fields[1])] = int(fields[2])
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", default="a90b30a", help="commit whose RTL is measured")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--out", default="build/power", help="output folder")
    parser.add_argument("--repo", default=".", help="git repository")
    parser.add_argument("--test", default="workload", help="bench run")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out_dir = args.out
    source_dir = os.path.join(out_dir, "src")
    os.makedirs(out_dir, exist_ok=True)

    # Flatten the RTL to word-level registers with their enables
    design = export_sources(args.repo, args.commit, source_dir)
    netlist = Netlist(flatten(design, source_dir, out_dir), design["top"])
    flops = read_flops(args.instances)
    clock_ports = {clock["port"]: ("core" if index == 0 else "fabric") for index, clock in enumerate(design["clocks"])}
    clocks = {netlist.find(port): domain for port, domain in clock_ports.items()}
    log(f"{len(flops)} flops in the instance list, clocks {', '.join(clock_ports)}")

    # Group the registers by unit, clock and load condition
    groups, unmatched = build_groups(netlist, flops, clocks)
    bits = sum(len(group["registers"]) for group in groups)
    log(f"{len(groups)} groups over {bits} register bits, {unmatched} bits without a flop of that name")

    # Expose each group's load condition, the macro enables and the idle condition
    signals = {"core": [], "fabric": []}
    gated_clocks = []
    for group in groups:
        if group["domain"] == "gated":
            if group["clock"] not in gated_clocks:
                gated_clocks.append(group["clock"])
            group["probe"] = ("gated", gated_clocks.index(group["clock"]))
        elif not group["every"]:
            signals[group["domain"]].append(netlist.any_of(group["literals"]))
            group["probe"] = (group["domain"], len(signals[group["domain"]]) - 1)
    macro_probes = []
    for instance, enable_pin, clock_pin in MACRO_PORTS:
        cell = netlist.cells.get(instance)
        if cell is None:
            raise SystemExit(f"enable_groups: FAIL macro {instance} not found")
        domain = clocks.get(cell["connections"][clock_pin][0])
        if domain is None:
            raise SystemExit(f"enable_groups: FAIL the {clock_pin} pin of {instance} is not on a clock port")
        signals[domain].append(cell["connections"][enable_pin][0])
        macro_probes.append((instance, enable_pin, domain, len(signals[domain]) - 1))
    busy = netlist.any_of({(netlist.find(net), True) for net in IDLE_BUSY})
    idle = netlist.any_of({(busy, False)})
    netlist.expose("power_core_signal", signals["core"])
    netlist.expose("power_fabric_signal", signals["fabric"] or ["0"])
    netlist.expose("power_gated_clock", gated_clocks or ["0"])
    netlist.expose("power_idle", [idle])

    # Write the probed netlist and the binding of the probe
    probed_json = os.path.join(out_dir, "probed.json")
    netlist_path = os.path.join(out_dir, "zeravshan_rx_probed.v")
    with open(probed_json, "w") as stream:
        json.dump({"creator": "enable_groups.py", "modules": {design["top"]: netlist.top}}, stream)
    write_script = os.path.join(out_dir, "write_netlist.ys")
    with open(write_script, "w") as stream:
        stream.write(f"read_json {os.path.abspath(probed_json)}\n")
        stream.write("bmuxmap\ndemuxmap\nbwmuxmap\n")
        stream.write(f"write_verilog -noattr {os.path.abspath(netlist_path)}\n")
    run(["yosys", "-q", os.path.abspath(write_script)], out_dir, os.path.join(out_dir, "write_netlist.log"))
    bind_path = os.path.join(out_dir, "probe_bind.sv")
    with open(bind_path, "w") as stream:
        stream.write("// Probe binding, written by scripts/power/enable_groups.py\n\n")
        stream.write(f"bind {design['top']} zrx_enable_probe #(\n"
                     f"  .CORE_SIGNALS   ({len(signals['core'])}),\n"
                     f"  .FABRIC_SIGNALS ({max(1, len(signals['fabric']))}),\n"
                     f"  .GATED_CLOCKS   ({max(1, len(gated_clocks))})\n"
                     f") u_enable_probe (\n"
                     f"  .core_clk      ({[p for p, d in clock_ports.items() if d == 'core'][0]}),\n"
                     f"  .fabric_clk    ({[p for p, d in clock_ports.items() if d == 'fabric'][0]}),\n"
                     f"  .core_signal   (power_core_signal),\n"
                     f"  .fabric_signal (power_fabric_signal),\n"
                     f"  .gated_clock   (power_gated_clock),\n"
                     f"  .idle          (power_idle)\n"
                     f");\n")

    # Run the bench on the probed netlist
    counts = simulate(design, source_dir, out_dir, netlist_path, bind_path, args.threads, args.test)
    cycles = {"core": counts["cycles"]["core"], "fabric": counts["cycles"]["fabric"]}
    if not cycles["core"] or not cycles["fabric"]:
        raise SystemExit("enable_groups: FAIL the probe counted no cycles")

    # Work out each group's duty and saving
    unit_power = collections.defaultdict(list)
    net_bits = collections.Counter()
    for register, (power, kind) in flops.items():
        unit_power[module_of(register)].append(power)
        net_bits[re.sub(r"(\[\d+\])+$", "", register)] += 1
    rows = []
    for group in groups:
        width = len(group["registers"])
        powers = group["powers"] or unit_power.get(group["unit"], [])
        per_flop = sum(powers) / len(powers) if powers else 0.0
        if group["domain"] == "gated":
            duty, state = counts["gated"][group["probe"][1]] / cycles["core"], "already gated"
        elif group["every"]:
            duty, state = 1.0, "loads every cycle"
        else:
            duty = counts[group["domain"]][group["probe"][1]] / cycles[group["domain"]]
            state = "candidate" if width >= MIN_WIDTH and duty <= MAX_DUTY else \
                ("narrow" if width < MIN_WIDTH else "busy")
        saving = 0.0 if state in ("loads every cycle", "already gated") else per_flop * width * (1 - duty) - GATE_COST_W
        clock_name = group["domain"] if group["domain"] != "gated" else "core, gated"
        rows.append({"unit": group["unit"], "group": register_names(group["registers"], group["unit"], net_bits),
                     "clock": clock_name, "width": width, "duty": duty, "flop_uw": per_flop * 1e6,
                     "saving_uw": saving * 1e6, "state": state,
                     "matched": len(group["powers"])})
    rows.sort(key=lambda row: (-row["saving_uw"], row["unit"], row["group"]))

    # Write the group table
    table_path = os.path.join(out_dir, "enable_groups.tsv")
    with open(table_path, "w") as stream:
        stream.write("unit\tgroup\tclock\twidth\tduty\tflop_uw\tsaving_uw\tstate\tmatched_flops\n")
        for row in rows:
            stream.write(f"{row['unit']}\t{row['group']}\t{row['clock']}\t{row['width']}\t{row['duty']:.4f}\t"
                         f"{row['flop_uw']:.3f}\t{row['saving_uw']:.2f}\t{row['state']}\t{row['matched']}\n")
    print(f"{'unit':34} {'group':50} {'clock':7} {'width':>5} {'duty':>7} {'saving uW':>10}  state")
    for row in rows:
        if row["width"] >= MIN_WIDTH or row["state"] == "candidate":
            print(f"{row['unit']:34} {row['group'][:50]:50} {row['clock'][:7]:7} {row['width']:5d} {row['duty']:7.4f} "
                  f"{row['saving_uw']:10.2f}  {row['state']}")
    candidates = [row for row in rows if row["state"] == "candidate" and row["saving_uw"] > 0]
    log(f"{len(candidates)} groups to gate, {sum(row['width'] for row in candidates)} bits, "
        f"saving {sum(row['saving_uw'] for row in candidates) / 1000:.3f} mW with {GATE_COST_W * 1e6:.1f} uW a gate")

    # Write the macro duties and the idle share
    summary_path = os.path.join(out_dir, "enable_summary.txt")
    with open(summary_path, "w") as stream:
        stream.write(f"cycles core {cycles['core']} fabric {cycles['fabric']}\n")
        for instance, pin, domain, index in macro_probes:
            duty = counts[domain][index] / cycles[domain]
            stream.write(f"macro {instance} {pin} {domain} {counts[domain][index]} {duty:.4f}\n")
        for margin, usable in sorted(counts["idle"].items()):
            stream.write(f"idle margin {margin} cycles {usable} share {usable / cycles['core']:.4f}\n")
        stream.write(f"idle signals: not ({' or '.join(IDLE_BUSY)})\n")
    with open(summary_path) as stream:
        sys.stdout.write(stream.read())
    log(f"tables in {table_path} and {summary_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
