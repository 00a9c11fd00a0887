#!/usr/bin/env python3
# Proofs of capture arms around resets

import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

RTL_FILES = ["rtl/zrx_reset_ctrl.sv", "rtl/zrx_reset_sync.sv", "rtl/zrx_sync.sv", "rtl/zrx_config_regs.sv",
             "rtl/zrx_config_cdc.sv", "rtl/zrx_clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]
HARNESS = "arm_reset_harness.sv"

# Harness settings: TARGET picks the assertion, CORE_RISES_MIN and CORE_RISES_MAX bound the core rises in a fabric
# period (0 leaves the bound out), RESETS restricts the reset ports (0 free, 1 once per reset, 2 apart), and LOST_ONLY
# allows only lost arms
ARMS = 0
REACH_DELIVERED = 1
REACH_LAST_EDGE = 2
REACH_FABRIC_INSIDE = 3
SPAN = 4

SPEC_CLOCKS = (2, 3)
FREE_CLOCKS = (0, 0)


@dataclass
class Job:
    name: str
    target: int
    clocks: tuple
    resets: int
    reach: bool
    text: str
    lost_only: int = 0


JOBS = [
    Job("arms", ARMS, FREE_CLOCKS, 0, False,
        "no arm taken from the start of a core reset to the last edge of the fabric hold arms the core, free clocks"),
    Job("arms-clocks", ARMS, SPEC_CLOCKS, 0, False,
        "the same with 2 or 3 core_clk rises in every fabric_clk period"),
    Job("span", SPAN, FREE_CLOCKS, 0, False,
        "fab_in_ready is low from the end of the fabric hold until the core has left its reset, free clocks"),
    Job("span-clocks", SPAN, SPEC_CLOCKS, 0, False,
        "the same with 2 or 3 core_clk rises in every fabric_clk period"),
    Job("arms-once", ARMS, SPEC_CLOCKS, 1, False,
        "arms at those clocks, each reset port asserted at most once until every reset is over"),
    Job("arms-once-free", ARMS, FREE_CLOCKS, 1, False,
        "arms with free clocks, each reset port asserted at most once until every reset is over"),
    Job("arms-lost-only", ARMS, SPEC_CLOCKS, 1, False,
        "arms-once with only lost arms taken and no reset after their window, for a short trace", 1),
    Job("arms-apart", ARMS, FREE_CLOCKS, 2, False,
        "arms with free clocks, reset ports asserted only when every reset is over"),
    Job("arms-apart-clocks", ARMS, SPEC_CLOCKS, 2, False,
        "arms at those clocks, reset ports asserted only when every reset is over"),
    Job("reach-delivered", REACH_DELIVERED, SPEC_CLOCKS, 2, True,
        "a good arm arms the core after a lost arm, at those clocks with resets apart"),
    Job("reach-last-edge", REACH_LAST_EDGE, SPEC_CLOCKS, 2, True,
        "an arm is taken at the last edge of the fabric hold and a later good arm arms the core, at those clocks with "
        "resets apart"),
    Job("reach-fabric-inside", REACH_FABRIC_INSIDE, SPEC_CLOCKS, 0, True,
        "a fabric reset ends inside the core's hold, an arm is taken in the rest of the hold and a good arm arms the "
        "core, at those clocks"),
]

# Signals of the trace summary, in the order they are printed
TRACE_SIGNALS = [
    "core_rst_n", "fabric_rst_n", "u_reset_ctrl.core_port_rst", "u_reset_ctrl.core_request", "u_reset_ctrl.core_ack",
    "u_reset_ctrl.core_sees_fabric_ack", "u_reset_ctrl.core_again", "u_reset_ctrl.fabric_again",
    "core_rst", "core_peer_reset", "u_reset_ctrl.fabric_port_rst", "u_reset_ctrl.fabric_request",
    "u_reset_ctrl.fabric_sees_core_ack", "u_reset_ctrl.fabric_sees_core_request", "u_reset_ctrl.fabric_ack",
    "fabric_rst", "fabric_hold", "u_config_cdc.reference_open", "fab_in_ready", "arm_taken", "lost_taken", "window",
    "capture_arm", "u_config_cdc.arm_pending", "u_config_cdc.send_toggle", "u_config_cdc.send_request",
    "u_config_cdc.core_sees_request", "u_config_cdc.core_ack", "u_config_cdc.fabric_sees_ack", "core_hold",
    "u_config_cdc.toggle_last", "u_config_cdc.toggle_known", "u_config_cdc.arm_request", "cfg_capture_arm", "credit",
]


def log(message):
    print(f"reset_proofs: {message}", flush=True)


def sby_text(job, timeout):
    minimum, maximum = job.clocks
    reads = " ".join(Path(name).name for name in RTL_FILES)
    lines = [
        "[options]",
        "mode prove",
        "multiclock on",
        "vcd_sim on",
        f"timeout {timeout}",
        "",
        "[engines]",
        "abc scorr; pdr",
        "",
        "[script]",
        f"read_slang --top zrx_reset_ctrl --top zrx_config_regs --top zrx_config_cdc {reads}",
        "expose zrx_reset_ctrl/w:fabric_sees_core_request",
        f"read_verilog -formal -sv {HARNESS}",
        f"chparam -set TARGET {job.target} -set CORE_RISES_MIN {minimum} -set CORE_RISES_MAX {maximum} "
        f"-set RESETS {job.resets} -set LOST_ONLY {job.lost_only} arm_reset_harness",
        "prep -top arm_reset_harness",
        "",
        "[files]",
        *[f"src/{Path(name).name}" for name in RTL_FILES + [HARNESS]],
        "",
    ]
    return "\n".join(lines)


# Copy the RTL and the harness into the job's folder, and patch the copy if asked
def prepare(job, folder, patch, timeout):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "src").mkdir(parents=True)
    for name in RTL_FILES:
        shutil.copyfile(ROOT / name, folder / "src" / Path(name).name)
    shutil.copyfile(HERE / HARNESS, folder / "src" / HARNESS)
    if patch:
        result = subprocess.run(["patch", "-p2", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder / "src"),
                                 "-i", str(patch)], capture_output=True, text=True)
        (folder / "patch.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            return f"patch {patch.name} does not apply, see {folder / 'patch.log'}"
    (folder / "proof.sby").write_text(sby_text(job, timeout))
    return None


# Read a VCD into one dictionary of values a time step, keyed by the name below the top
def read_vcd(path):
    scope = []
    names = {}
    rows = []
    values = {}
    started = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if started:
                rows.append(dict(values))
            started = True
        elif words[0][0] == "b":
            for name in names.get(words[1], []):
                values[name] = words[0][1:]
        elif words[0][0] in "01xz":
            for name in names.get(words[0][1:], []):
                values[name] = words[0][0]
    if started:
        rows.append(dict(values))
    return rows


# Write the counterexample as one line a time step, with the clock edges and every change of the listed signals
def summarize_trace(vcd, out):
    rows = read_vcd(vcd)
    lines = [f"# Counterexample steps from {vcd.name}: clock rises (core^, fabric^) and changed signals"]
    previous = None
    for step, values in enumerate(rows):
        events = []
        for signal in TRACE_SIGNALS:
            value = values.get(signal)
            if value is None:
                if previous is None:
                    events.append(f"{signal}=missing")
            elif previous is None or previous.get(signal) != value:
                events.append(f"{signal.split('.')[-1]}={int(value, 2)}")
        if previous is not None:
            if values.get("core_clk") == "1" and previous.get("core_clk") == "0":
                events.insert(0, "core^")
            if values.get("fabric_clk") == "1" and previous.get("fabric_clk") == "0":
                events.insert(0, "fabric^")
        if events:
            lines.append(f"{step:4d}  " + " ".join(events))
        previous = values
    out.write_text("\n".join(lines) + "\n")


# Run SymbiYosys in the job's folder, with a limit of our own in case the solver overruns its timeout
def run_job(job, out, patch, timeout):
    folder = out / job.name
    error = prepare(job, folder, patch, timeout)
    if error:
        return job, "ERROR", error, ""
    start = time.time()
    with open(folder / "sby.log", "w") as sby_log:
        try:
            result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=sby_log, stderr=subprocess.STDOUT,
                                    timeout=timeout + 60)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    wall = f"{time.time() - start:.0f} s"
    lines = (folder / "sby.log").read_text().splitlines()
    done = [line for line in lines if "DONE (" in line]
    if code == 0 and done and "DONE (PASS, rc=0)" in done[-1]:
        return job, "PASS", wall, ""
    if code == 2 and done and "DONE (FAIL" in done[-1]:
        vcd = folder / "proof" / "engine_0" / "trace.vcd"
        steps = [re.search(r" (steps? [0-9, ]+)$", line) for line in lines if "failed assertion" in line]
        where = steps[-1].group(1) if steps and steps[-1] else "step unknown"
        if vcd.exists():
            summarize_trace(vcd, folder / "trace.txt")
            return job, "FAIL", wall, f"{where}, {folder / 'trace.txt'}"
        return job, "FAIL", wall, "no trace was written"
    if code is None:
        return job, "UNDECIDED", wall, f"killed after {timeout + 60} s"
    return job, "UNDECIDED", wall, (done[-1].split("DONE ", 1)[1] if done else "no summary line")


def main():
    parser = argparse.ArgumentParser(description="Prove what becomes of capture arms around core and fabric resets")
    parser.add_argument("--out", default="build/reset_proofs", help="work folder")
    parser.add_argument("--only", default="", help="comma-separated job names")
    parser.add_argument("--patch", default="", help="patch applied to the copied RTL, to see the proofs fail")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a job may take")
    parser.add_argument("--jobs", type=int, default=4, help="jobs run side by side, one thread each")
    parser.add_argument("--known-misses", default="",
                        help="comma-separated proofs listed as open findings, which must still give a counterexample")
    args = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        log("FAIL sby or yosys is not on PATH")
        return 1
    selected = [job for job in JOBS if not args.only or job.name in args.only.split(",")]
    if not selected or (args.only and len(selected) != len(args.only.split(","))):
        log(f"FAIL --only {args.only} names an unknown job")
        return 1
    misses = [name for name in args.known_misses.split(",") if name]
    unknown = [name for name in misses if name not in [job.name for job in JOBS if not job.reach]]
    if unknown:
        log(f"FAIL --known-misses names an unknown proof: {', '.join(unknown)}")
        return 1
    patch = Path(args.patch).resolve() if args.patch else None
    if patch and not patch.exists():
        log(f"FAIL patch {args.patch} not found")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    log(f"running {len(selected)} jobs, {args.jobs} at a time, {args.timeout} s each at most"
        + (f", RTL patched with {patch.name}" if patch else ""))

    # Judge each proof by its verdict, and each target by a trace that reaches it
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_job, job, out, patch, args.timeout) for job in selected]
        for future in concurrent.futures.as_completed(futures):
            job, verdict, wall, detail = future.result()
            if job.reach:
                good = verdict == "FAIL"
                word = "REACHED" if good else ("NOT REACHED" if verdict == "PASS" else verdict)
                log(f"{job.name} {word} ({wall}): {job.text}" + (f", trace at {detail}" if good else ""))
            elif job.name in misses:
                good = verdict == "FAIL"
                word = {"PASS": "PASS, but it is listed as an open finding: take it off the list",
                        "FAIL": "FAIL counterexample, listed as an open finding"}.get(verdict, verdict)
                log(f"{job.name} {word} ({wall}): {job.text}" + (f", {detail}" if detail else ""))
            else:
                good = verdict == "PASS"
                word = {"PASS": "PASS", "FAIL": "FAIL counterexample"}.get(verdict, verdict)
                log(f"{job.name} {word} ({wall}): {job.text}" + (f", {detail}" if detail else ""))
            failed += not good

    log(f"{len(selected) - failed} of {len(selected)} jobs met their expectation in {time.time() - start:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
