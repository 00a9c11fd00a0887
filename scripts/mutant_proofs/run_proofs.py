#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import filecmp
import os
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent


@dataclass
class Proof:
    number: int
    patch: str
    top: str
    files: list
    harness: str
    unit: str
    shared_top: str = ""
    shared_files: tuple = ()
    engine: str = "abc scorr; pdr"


DELAY_LINE_FILES = ["rtl/zrx_delay_line.sv", "rtl/zrx_clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]

PROOFS = [
    Proof(10, "mutant_10_delay_line.patch", "zrx_delay_line", DELAY_LINE_FILES, "clocked_harness.sv",
          "zrx_delay_line"),
    Proof(20, "mutant_20_sample_in.patch", "zrx_sample_in_valid", ["groups.sv", "rtl/zrx_sample_in.sv"],
          "clocked_harness.sv", "zrx_sample_in (in_i and in_q when in_valid)"),
    Proof(21, "mutant_21_derotator.patch", "zrx_derotator", ["rtl/zrx_derotator.sv"], "clocked_harness.sv",
          "zrx_derotator"),
    Proof(22, "mutant_22_config_cdc.patch", "zrx_config_cdc", ["rtl/zrx_config_cdc.sv", "rtl/zrx_sync.sv",
                                                              "rtl/zrx_clock_gate.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"],
          "cdc_harness.sv", "zrx_config_cdc driven by zrx_reset_ctrl", "zrx_reset_ctrl",
          ("rtl/zrx_reset_ctrl.sv", "rtl/zrx_reset_sync.sv", "rtl/zrx_sync.sv")),
    Proof(25, "mutant_25_timing_nco.patch", "zrx_timing_to_line",
          ["groups.sv", "rtl/zrx_timing_nco.sv", "rtl/zrx_farrow.sv"] + DELAY_LINE_FILES,
          "clocked_harness.sv", "zrx_timing_nco, zrx_farrow and zrx_delay_line"),
]


def log(message):
    print(f"mutant_proofs: {message}", flush=True)


# Copy sources from rtl/ and tb/ to the same paths under folder, and the proof's own files beside them
def copy_sources(names, folder):
    for name in names:
        source = ROOT / name if name.startswith(("rtl/", "tb/")) else HERE / name
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)


# Read one copy, flatten it, drop its submodules and name it after the copy
# Both copies start from zeros, so that the engine can pair their registers. The reset in the first cycle overwrites every
# register before any output is compared.
def read_copy(proof, copy):
    files = " ".join(f"{copy}/{name}" for name in proof.files)
    return [
        f"read_slang --top {proof.top} {files}",
        f"hierarchy -top {proof.top}",
        "flatten",
        f"hierarchy -top {proof.top}",
        "setundef -init -zero",
        f"rename {proof.top} {copy}",
    ]


def sby_text(script, engine, timeout, files):
    text = [
        "[options]",
        "mode prove",
        "multiclock on",
        "vcd_sim on",
        f"timeout {timeout}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        *script,
        "",
        "[files]",
        *files,
        "",
    ]
    return "\n".join(text)


def write_sby(proof, folder, timeout, core_rises):
    script = read_copy(proof, "gold") + ["design -stash gold"] + read_copy(proof, "mutant")
    script += ["design -copy-from gold -as gold gold", "miter -equiv -flatten gold mutant miter"]
    if proof.shared_top:
        script.append(f"read_slang --top {proof.shared_top} " + " ".join(f"gold/{name}" for name in proof.shared_files))
    script.append(f"read_verilog -formal -sv {proof.harness}")
    if proof.harness == "cdc_harness.sv":
        script.append(f"chparam -set CORE_RISES {core_rises} harness")
    script.append("prep -top harness")
    (folder / "proof.sby").write_text(sby_text(script, proof.engine, timeout, ["gold", "mutant", proof.harness]))


# Make the original and the mutated copy, and return what went wrong, if anything
def prepare(proof, patch, folder):
    if folder.exists():
        shutil.rmtree(folder)
    copy_sources(proof.files + list(proof.shared_files), folder / "gold")
    copy_sources(proof.files, folder / "mutant")
    shutil.copyfile(HERE / proof.harness, folder / proof.harness)

    # Apply the patch to the mutated copy only, with no fuzz
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(folder / "mutant"),
                             "-i", str(patch.resolve())], capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"patch {patch.name} does not apply, see {folder / 'patch.log'}"
    changed = [name for name in proof.files if not filecmp.cmp(folder / "gold" / name, folder / "mutant" / name,
                                                               shallow=False)]
    if not changed:
        return f"patch {patch.name} changes none of the unit's files"
    return None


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
    else:
        verdict = done[-1].split("DONE ", 1)[1] if done else "no summary line"
        if code is None:
            verdict = f"killed after {timeout + 60} s"
    failed = [line.split("summary:", 1)[1].strip() for line in lines if "failed assertion" in line]
    return verdict, f"{wall:.0f} s wall, {cpu:.0f} s CPU", failed


def run_proof(proof, patch, out, timeout, core_rises):
    folder = out / f"{proof.number:02d}"
    error = prepare(proof, patch, folder)
    if error:
        log(f"{proof.number} FAIL {error}")
        return False
    write_sby(proof, folder, timeout, core_rises)
    log(f"{proof.number} proving {proof.top} with {patch.name}")

    # Judge the proof by the exit code and the summary line together
    verdict, timing, failed = run_sby(folder, timeout)
    if verdict == "FAIL":
        log(f"{proof.number} FAIL outputs differ at {proof.unit} ({timing}), counterexample "
            f"{folder / 'proof' / 'engine_0' / 'trace.vcd'}")
        for line in failed[:3]:
            log(f"{proof.number}   {line}")
        return False
    if verdict != "PASS":
        log(f"{proof.number} FAIL undecided at {proof.unit}: {verdict} ({timing}), see {folder / 'sby.log'}")
        return False
    log(f"{proof.number} PASS proved equal at {proof.unit} ({proof.engine}, {timing})")
    return True


def main():
    parser = argparse.ArgumentParser(description="Prove that surviving mutants change no output of their unit")
    parser.add_argument("--out", default="build/mutant_proofs", help="work folder")
    parser.add_argument("--only", default="", help="comma-separated mutant numbers")
    parser.add_argument("--patch", action="append", default=[], metavar="NUMBER=FILE",
                        help="prove against another patch, to see the check fail")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a proof may take")
    parser.add_argument("--core-rises", type=int, default=2, choices=range(4),
                        help="core_clk rises that mutant 22 assumes in each fabric_clk period")
    args = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        log("FAIL sby or yosys is not on PATH")
        return 1

    patches = {proof.number: HERE / proof.patch for proof in PROOFS}
    for item in args.patch:
        number, _, name = item.partition("=")
        if not name or not number.isdigit() or int(number) not in patches:
            log(f"FAIL bad --patch {item}")
            return 1
        patches[int(number)] = Path(name).resolve()
    selected = [proof for proof in PROOFS if not args.only or str(proof.number) in args.only.split(",")]
    if not selected:
        log(f"FAIL no proof matches --only {args.only}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    passed = sum(run_proof(proof, patches[proof.number], out, args.timeout, args.core_rises) for proof in selected)
    log(f"{passed} of {len(selected)} proofs passed in {time.time() - start:.0f} s")
    return 0 if passed == len(selected) else 1


if __name__ == "__main__":
    sys.exit(main())
