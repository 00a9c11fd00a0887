# Early-path checks against faulty models

import argparse
import importlib.util
import inspect
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import zrx_model as model  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "channel")


class Packet:
    """An early-path packet as figures.txt of the case lists it."""

    def __init__(self, text):
        fields = dict(item.split("=") for item in text.split())
        self.sop = int(fields["sop"])
        self.spread = int(fields["spread"])
        self.lead = int(fields["lead"])
        self.capture = fields["capture"] == "1"
        self.mu_init = int(fields["mu_init"], 16)
        self.grid = float(fields["grid"])


def read_packets(folder):
    packets = []
    with open(os.path.join(folder, "figures.txt")) as handle:
        for line in handle:
            name, _, text = line.strip().partition(" ")
            if name.startswith("early_"):
                packets.append(Packet(text))
    if len(packets) != 12:
        raise model.ModelError("figures.txt lists %d early-path packets, not 12" % len(packets))
    return packets


def load_model(folder, name):
    spec = importlib.util.spec_from_file_location(name, os.path.join(folder, "zrx_model.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def record_soft_bits(module):
    """Give a model that does not keep its soft bits a packet list of the PHR's soft bits, as the Viterbi takes them."""
    if "soft_bits" in inspect.getsource(module.Receiver.despread):
        return
    step = module.Viterbi.step
    start = module.Packet.__init__

    def recording_step(self, soft0, soft1):
        self.__dict__.setdefault("soft_bits", []).extend([soft0, soft1])
        step(self, soft0, soft1)

    def recording_start(self, *arguments):
        start(self, *arguments)
        self.soft_bits = self.viterbi.__dict__.setdefault("soft_bits", [])

    module.Viterbi.step = recording_step
    module.Packet.__init__ = recording_start


def run(module, case):
    """Run a model on the case, with the F of each row from its trace if it does not list them itself."""
    with tempfile.TemporaryDirectory() as folder:
        trace = os.path.join(folder, "trace.txt")
        receiver = module.Receiver(case, trace=trace)
        receiver.run()
        if not hasattr(receiver, "row_grid"):
            receiver.row_grid = []
            with open(trace) as handle:
                columns = handle.readline().split()
                for line in handle:
                    values = dict(zip(columns, line.split()))
                    if values["mu"] != "-":
                        receiver.row_grid.append((int(values["cycle"]), int(values["F"], 16), False))
    return receiver


def measure(receiver, packets, reference=None):
    """Wrong decisions, lowest and mean signed soft bit, mu excursion and check failures of each packet."""
    by_sop = {packet.sop_cycle: packet for packet in receiver.packets}
    results = []
    for index, plan in enumerate(packets):
        packet = by_sop.get(plan.sop)
        if packet is None:
            raise model.ModelError("no packet at SOP cycle %d" % plan.sop)
        softs = gen_cases.early_softs(packet)
        mus = gen_cases.early_mu(receiver, packet, plan)
        excursion = gen_cases.mu_excursion(mus, plan.mu_init) if len(mus) == model.RECORD_COUNT else None
        mean = sum(softs) / float(len(softs))
        loss = reference[index]["mean"] - mean if reference else 0.0
        failures = gen_cases.check_early(receiver, packet, plan)
        results.append({"wrong": sum(1 for value in softs if value < 0), "min": min(softs), "mean": mean,
                        "loss": loss, "mu": excursion, "flags": packet.flags, "failures": failures})
    return results


def failed(results, word):
    return sum(1 for result in results if any(word in failure for failure in result["failures"]))


def main():
    parser = argparse.ArgumentParser(description="Run the early-path checks of the channel case on this model, on "
                                                 "this model without the timing hold and, if named, on the release "
                                                 "1.1 model.")
    parser.add_argument("old_model", nargs="?", help="folder of the release 1.1 model (zrx_model.py); without it, "
                        "only this model and this model without the timing hold run")
    parser.add_argument("--case", default=CASE_DIR, help="channel case folder (default: tests/cases/channel)")
    arguments = parser.parse_args()

    packets = read_packets(arguments.case)
    case = model.load_case(arguments.case)
    print("early_path_faults: %d early-path packets in %s, %d cycles"
          % (len(packets), os.path.relpath(arguments.case), len(case.stimulus)))

    # Run the three models on the same case
    print("early_path_faults: running this model")
    current = measure(run(model, case), packets)
    print("early_path_faults: running this model with TIMING_OPEN_COUNT 0")
    hold = model.TIMING_OPEN_COUNT
    model.TIMING_OPEN_COUNT = 0
    try:
        no_hold = measure(run(model, case), packets, current)
    finally:
        model.TIMING_OPEN_COUNT = hold
    released = None
    if arguments.old_model:
        print("early_path_faults: running the release 1.1 model from %s" % arguments.old_model)
        old = load_model(arguments.old_model, "zrx_model_old")
        record_soft_bits(old)
        released = measure(run(old, case), packets, current)
    models = [("release 1.1", released), ("this model", current), ("without hold", no_hold)]
    models = [(title, results) for title, results in models if results is not None]

    # Print the table
    print()
    print("First %d coded bits (soft bits signed towards the sent bit, check limit %d) and mu excursion over the "
          "capture span (check limit %d)" % (gen_cases.EARLY_BITS, gen_cases.EARLY_SOFT_LIMIT,
                                             gen_cases.EARLY_MU_LIMIT))
    print("wrong: wrong hard decisions, min: lowest soft bit, loss: mean soft bit below this model, "
          "mu: largest |mu - MU_INIT| in 1/1024 sample, * a failed check")
    header = "%-6s %-5s %-6s %-5s" % ("spread", "lead", "grid", "kind")
    for title, _ in models:
        header += " | %-24s" % title
    print(header)
    print("%-25s" % "" + " | wrong  min  loss    mu  " * len(models))
    for index, plan in enumerate(packets):
        line = "%-6d %-5d %-6s %-5s" % (plan.spread, plan.lead, "%+.2f" % plan.grid, "capt" if plan.capture else "data")
        for _, results in models:
            result = results[index]
            marks = {"wrong": "*" if result["wrong"] else " ",
                     "min": "*" if result["min"] < gen_cases.EARLY_SOFT_LIMIT else " ",
                     "mu": "*" if result["mu"] is not None and abs(result["mu"]) > gen_cases.EARLY_MU_LIMIT else " "}
            excursion = "-" if result["mu"] is None else "%+d" % result["mu"]
            line += " | %4d%s %4d%s %5.1f %5s%s" % (result["wrong"], marks["wrong"], result["min"], marks["min"],
                                                 result["loss"], excursion, marks["mu"])
        print(line)
    print()

    # Check that each fault is caught and that this model passes
    verdicts = [
        ("this model without the timing hold fails the mu check", failed(no_hold, "mu moves") > 0),
        ("this model passes every check", not any(result["failures"] for result in current)),
    ]
    if released is not None:
        verdicts = [
            ("release 1.1 fails the hard-decision check", failed(released, "decided wrong") > 0),
            ("release 1.1 fails the soft-bit check", failed(released, "soft bit") > 0),
        ] + verdicts
    for text, passed in verdicts:
        print("early_path_faults: %s: %s" % ("PASS" if passed else "FAIL", text))
    if released is not None:
        print("early_path_faults: failed checks: release 1.1 %d hard-decision, %d soft-bit, %d mu, %d status"
              % (failed(released, "decided wrong"), failed(released, "soft bit"), failed(released, "mu moves"),
                 failed(released, "status")))
    print("early_path_faults: failed checks without the hold: %d mu of %d packets"
          % (failed(no_hold, "mu moves"), len(packets)))
    return 0 if all(passed for _, passed in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
