#!/usr/bin/env python3
# Clock gating equivalence proofs

import argparse
import os
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
GATE_FILES = ["rtl/zrx_clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]
MODELS = sorted(str(path.relative_to(HERE)) for path in (HERE / "models").glob("*.sv"))


def log(message):
    print(f"gating_proofs: {message}", flush=True)


def load_unit(path):
    unit = tomllib.loads(path.read_text())
    unit.setdefault("name", path.stem)
    unit.setdefault("engine", "abc scorr; pdr")
    unit.setdefault("depth", 0)
    unit.setdefault("constants", {"scan_en": 0})
    unit.setdefault("patch", "")
    unit.setdefault("reference_patch", "")
    for key in ("top", "files", "clocks"):
        if key not in unit:
            raise ValueError(f"{path.name} has no '{key}'")
    return unit


# Copy the unit's files as they stand in the release commit, or in the working tree
def copy_sources(unit, folder, reference):
    names = unit["files"] + GATE_FILES
    for name in names:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if reference and name.startswith("rtl/"):
            result = subprocess.run(["git", "-C", str(ROOT), "show", f"{reference}:{name}"], capture_output=True)
            if result.returncode != 0:
                return f"{name} is not in {reference}"
            target.write_bytes(result.stdout)
        else:
            shutil.copyfile(ROOT / name, target)
    for name in MODELS:
        shutil.copyfile(HERE / name, folder / Path(name).name)
    return None


# Read one copy, flatten it and name it after the copy
# The macro models' arrays become registers, and both copies start from zeros, so that the engine can pair their
# registers. The reset at the start overwrites every
# register that an output can see before any output is compared.
def read_copy(unit, copy, constants):
    files = " ".join(f"{copy}/{name}" for name in unit["files"] + GATE_FILES)
    models = " ".join(f"{copy}/{Path(name).name}" for name in MODELS)
    script = [
        f"read_slang --top {unit['top']} {files} {models}",
        f"hierarchy -top {unit['top']}",
        "proc",
        "flatten",
        "memory",
        f"hierarchy -top {unit['top']}",
        "setundef -init -zero",
        f"rename {unit['top']} {copy}",
    ]
    for port, value in constants.items():
        script += [f"delete -input {copy}/{port}", f"cd {copy}", f"connect -set {port} {value}", "cd .."]
    return script


def reset_active(clock):
    reset = clock.get("reset", "")
    if not reset:
        return ""
    return f"!{reset}" if clock.get("active_low", False) else reset


# Write a harness that drives the clocks, holds each domain in reset until a clock edge has seen it, and then compares
# every output at every step
def write_harness(unit, path):
    clocks = unit["clocks"]
    ports = []
    for clock in clocks:
        ports.append(clock["clock"])
        if clock.get("reset"):
            ports.append(clock["reset"])
    lines = ["// Miter harness, written by run_gating_proofs.py", "", "module harness ("]
    lines += [f"  input logic {port}{',' if index < len(ports) - 1 else ''}" for index, port in enumerate(ports)]
    lines += [");", "", "  logic trigger;", "  logic phase = 1'b0;"]
    for clock in clocks:
        lines.append(f"  logic {clock['clock']}_last = 1'b0;")
        lines.append(f"  logic {clock['clock']}_reset_done = 1'b{0 if clock.get('reset') else 1};")
    lines += ["", "  // The miter's other inputs stay open, so the solver drives them freely at every step", "  miter u_miter ("]
    lines += [f"    .in_{port} ({port})," for port in ports]
    lines += ["    .trigger (trigger)", "  );", ""]
    lines += ["  // Note each clock's rising edges, and the first one that finds its domain in reset",
              "  always @($global_clock) begin", "    phase <= ~phase;"]
    for clock in clocks:
        name = clock["clock"]
        lines.append(f"    {name}_last <= {name};")
        if clock.get("reset"):
            lines.append(f"    if ({name} && !{name}_last && ({reset_active(clock)})) begin")
            lines.append(f"      {name}_reset_done <= 1'b1;")
            lines.append("    end")
    lines += ["  end", ""]
    done = " && ".join(f"{clock['clock']}_reset_done" for clock in clocks)
    lines += ["  // Hold each reset until its domain is reset, then compare every output", "  always @* begin"]
    if len(clocks) == 1:
        lines.append(f"    assume ({clocks[0]['clock']} == phase);")
    for clock in clocks:
        if clock.get("reset"):
            lines.append(f"    if (!{clock['clock']}_reset_done) begin")
            lines.append(f"      assume ({reset_active(clock)});")
            lines.append("    end")
    lines += [f"    if ({done}) begin", "      assert (!trigger);", "    end", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def write_sby(unit, folder, timeout):
    # Hold the same ports constant in both copies: the reference, release 2.1, has the gates' scan_en ports too
    script = read_copy(unit, "reference", unit["constants"]) + ["design -stash reference"] + read_copy(
        unit, "gated", unit["constants"])
    script += ["design -copy-from reference -as reference reference", "miter -equiv -flatten reference gated miter",
               "read_verilog -formal -sv harness.sv", "prep -top harness"]
    text = [
        "[options]",
        "mode prove",
        *([f"depth {unit['depth']}"] if unit["depth"] else []),
        "multiclock on",
        f"timeout {timeout}",
        "",
        "[engines]",
        unit["engine"],
        "",
        "[script]",
        *script,
        "",
        "[files]",
        "reference",
        "gated",
        "harness.sv",
        "",
    ]
    (folder / "proof.sby").write_text("\n".join(text))


# Run SymbiYosys in folder, with a limit of our own in case the solver overruns its timeout
def run_sby(folder, timeout):
    start = time.time()
    usage_before = os.times()
    with open(folder / "sby.log", "w") as sby_log:
        try:
            result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=sby_log, stderr=subprocess.STDOUT,
                                    timeout=timeout + 60, env=dict(os.environ, TMPDIR="/tmp"))
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    usage_after = os.times()
    wall = time.time() - start
    cpu = (usage_after.children_user - usage_before.children_user
           + usage_after.children_system - usage_before.children_system)
    lines = (folder / "sby.log").read_text().splitlines()
    done = [line for line in lines if "DONE (" in line]
    if code == 0 and done and "DONE (PASS, rc=0)" in done[-1]:
        verdict = "PASS"
    elif code == 2 and done and "DONE (FAIL" in done[-1]:
        verdict = "FAIL"
    elif any("returned FAIL" in line for line in lines):
        # The engine found a counterexample, though its trace could not be written out
        verdict = "FAIL"
    else:
        verdict = done[-1].split("DONE ", 1)[1] if done else "no summary line"
        if code is None:
            verdict = f"killed after {timeout + 60} s"
    return verdict, f"{wall:.0f} s wall, {cpu:.0f} s CPU"


def run_unit(unit, out, reference, timeout, patch):
    folder = out / unit["name"]
    if folder.exists():
        shutil.rmtree(folder)
    for copy, commit in (("reference", reference), ("gated", "")):
        error = copy_sources(unit, folder / copy, commit)
        if error:
            log(f"{unit['name']} FAIL {error}")
            return False

    # Apply a later release's functional fix to the reference copy, with no fuzz, so that the proof compares the gates
    # alone. The unit names the patch and the reason.
    if unit["reference_patch"]:
        reference_patch = ROOT / unit["reference_patch"]
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder / "reference"),
                                 "-i", str(reference_patch)], capture_output=True, text=True)
        (folder / "reference_patch.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            log(f"{unit['name']} FAIL reference patch {reference_patch.name} does not apply, see "
                f"{folder / 'reference_patch.log'}")
            return False
        log(f"{unit['name']} reference patched with {reference_patch.name}")

    # Apply a fault to the gated copy only, with no fuzz, to see the proof fail
    if patch:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder / "gated"),
                                 "-i", str(patch)], capture_output=True, text=True)
        (folder / "patch.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            log(f"{unit['name']} FAIL patch {patch.name} does not apply, see {folder / 'patch.log'}")
            return False

    write_harness(unit, folder / "harness.sv")
    write_sby(unit, folder, timeout)
    log(f"{unit['name']} proving {unit['top']} equal to its form in {reference}")
    verdict, timing = run_sby(folder, timeout)
    if verdict == "PASS":
        log(f"{unit['name']} PASS every output equal from reset ({unit['engine']}, {timing})")
        return True
    if verdict == "FAIL":
        log(f"{unit['name']} FAIL outputs differ ({timing}), counterexample "
            f"{folder / 'proof' / 'engine_0' / 'trace.vcd'}")
        return False
    log(f"{unit['name']} FAIL undecided: {verdict} ({timing}), see {folder / 'sby.log'}")
    return False


def main():
    parser = argparse.ArgumentParser(description="Prove each gated unit equal to its form in a release commit")
    parser.add_argument("--out", default="build/gating_proofs", help="work folder")
    parser.add_argument("--reference", default="fd15493", help="release commit that each unit is proved equal to")
    parser.add_argument("--only", default="", help="comma-separated unit names")
    parser.add_argument("--patch", default="", metavar="UNIT=FILE", help="apply a fault to one unit's gated copy")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a proof may take")
    parser.add_argument("--jobs", type=int, default=4, help="proofs at once")
    args = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        log("FAIL sby or yosys is not on PATH")
        return 1
    units = []
    for path in sorted((HERE / "units").glob("*.toml")):
        try:
            units.append(load_unit(path))
        except (ValueError, tomllib.TOMLDecodeError) as error:
            log(f"FAIL {path.name}: {error}")
            return 1
    selected = [unit for unit in units if not args.only or unit["name"] in args.only.split(",")]
    patch_unit, _, patch_file = args.patch.partition("=")
    if args.patch and (not patch_file or patch_unit not in [unit["name"] for unit in selected]):
        log(f"FAIL bad --patch {args.patch}")
        return 1
    if not selected:
        log(f"FAIL no unit matches --only {args.only}")
        return 1

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda unit: run_unit(unit, out, args.reference, args.timeout,
                                                      Path(patch_file).resolve() if unit["name"] == patch_unit
                                                      else None), selected))
    passed = sum(results)
    log(f"{passed} of {len(selected)} units proved equal in {time.time() - start:.0f} s")
    return 0 if passed == len(selected) else 1


if __name__ == "__main__":
    sys.exit(main())
