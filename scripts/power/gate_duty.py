#!/usr/bin/env python3
# Clock gate duty on a bench run

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
PROBE = ROOT / "scripts/power/gate_probe.sv"


def log(message):
    print(f"gate_duty: {message}", flush=True)


# Count the registers behind each gate of a synthesized netlist
def gate_widths(netlist):
    text = netlist.read_text()
    gates = {}
    for match in re.finditer(r"ICGx1_ASAP7_75t_\w+\s+\\?(\S+)\s*\(([^;]*)\);", text):
        gclk = re.search(r"\.GCLK\(([^)]+)\)", match.group(2))
        if gclk:
            gates[gclk.group(1).strip()] = match.group(1).removesuffix(".u_icg")
    widths = Counter()
    for match in re.finditer(r"\b(?:SDF|DFF)\w+\s+\\?\S+\s*\(([^;]*)\);", text):
        clock = re.search(r"\.CLK\(([^)]+)\)", match.group(1))
        if clock and clock.group(1).strip() in gates:
            widths[gates[clock.group(1).strip()]] += 1
    return widths, set(gates.values())


def main():
    parser = argparse.ArgumentParser(description="Measure each clock gate's duty on a bench run of the RTL")
    parser.add_argument("--netlist", type=Path, required=True, help="synthesized netlist, for the registers per gate")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, default=Path("build/power/gates"))
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Build the bench with the probe bound to every gate
    log(f"building the bench with a probe on every clock gate in {out}")
    models = sorted(str(path) for path in (ROOT / "tb/macros").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"], "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-O1",
               "-j", str(args.threads), "--Mdir", str(out / "sim"), "--top-module", design["bench"]["top"],
               "-o", "bench", *design["files"], *models, *design["bench"]["files"], str(PROBE)]
    with open(out / "verilator.log", "w") as stream:
        if subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
            log(f"FAIL the bench did not build, see {out / 'verilator.log'}")
            return 1

    # Run the test and read the probes' counts
    log(f"running +test={args.test}")
    result = subprocess.run([str(out / "sim/bench"), f"+test={args.test}"], cwd=ROOT, capture_output=True, text=True)
    (out / f"bench_{args.test}.log").write_text(result.stdout + result.stderr)
    if "BENCH PASS" not in result.stdout:
        log(f"FAIL the {args.test} run did not pass, see {out / f'bench_{args.test}.log'}")
        return 1
    duties = {}
    for line in result.stdout.splitlines():
        if line.startswith("gate_probe: "):
            fields = line.split()
            if len(fields) != 4:
                log(f"FAIL unparsed probe line: {line}")
                return 1
            path = fields[1].split(".dut.", 1)[-1].removesuffix(".u_gate_probe")
            duties[path] = (int(fields[2]), int(fields[3]))
    widths, netlist_gates = gate_widths(args.netlist)
    missing = netlist_gates - set(duties)
    if not duties or missing:
        log(f"FAIL {len(duties)} gates probed, netlist gates without a count: {sorted(missing)[:5]}")
        return 1

    # Write the table and the totals
    rows = sorted(duties.items())
    with open(out / "gates.tsv", "w") as stream:
        stream.write("gate\tregisters\tcycles\topen\tduty\n")
        for path, (cycles, opened) in rows:
            stream.write(f"{path}\t{widths.get(path, 0)}\t{cycles}\t{opened}\t{opened / cycles:.4f}\n")
    gated = sum(widths.get(path, 0) for path, _ in rows)
    mean = sum(widths.get(path, 0) * opened / cycles for path, (cycles, opened) in rows) / max(gated, 1)
    for path, (cycles, opened) in rows:
        print(f"{path:60s} {widths.get(path, 0):5d} {opened / cycles:7.4f}")
    log(f"{len(rows)} gates, {gated} registers behind them, mean duty weighted by registers {mean:.4f}; "
        f"table in {out / 'gates.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
