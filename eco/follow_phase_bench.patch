diff -uN a/model/zrx_model.py b/model/zrx_model.py
--- a/model/zrx_model.py
+++ b/model/zrx_model.py
@@ -19,6 +19,10 @@
 STATUS_QUEUE = 5
 ID_VALUE = 0x5A520000 | NUM_FINGERS
 
+# Valid samples from the SOP sample on that must have entered S0 before a pulse's timing error is applied. Rows before
+# row 64 are read by fingers that reach back to rows written before the SOP on the previous timing grid.
+TIMING_OPEN_COUNT = 77
+
 # Estimated latencies of the decoder outputs, used only to order events and to check case margins
 PHR_LATENCY = 120
 CHUNK_LATENCY = 400
@@ -363,6 +367,7 @@
         self.pulses = 0
         self.coded_sum = 0
         self.softs = []
+        self.soft_bits = []
         self.viterbi = Viterbi()
         self.section = "phr"
         self.phr_bits = None
@@ -458,6 +463,8 @@
         allocator_free = -10 ** 9
         staging = []
         staged = None
+        building = []
+        tracking = False
         self.chest_accepts = []
         self.stage_cycles = []
 
@@ -504,6 +511,7 @@
         pending_no_set = None
         sop_s0 = {}
         self.wraps = []
+        self.row_grid = []
 
         trace_rows = [] if self.trace else None
 
@@ -516,6 +524,8 @@
 
             config_now = config
             s0_valid_now = s0_item is not None
+            tracking_now = tracking
+            staged_at_start = staged is not None
 
             # Update the control registers and clear the loops for a SOP entering S0
             if cycle in control_updates:
@@ -555,9 +565,22 @@
                         applied = True
                         pc = packet.config
                         carrier_acc, carrier_out = loop_filter(carrier_acc, e_phase, pc.carrier_kp, pc.carrier_ki, 24)
-                        timing_acc, timing_out = loop_filter(timing_acc, e_timing, pc.timing_kp, pc.timing_ki, 16)
+
+                        # Hold the timing loop while fingers may still read rows of the previous grid
+                        # sample_index is still that of the previous valid sample here, one less than rx_ctrl's count.
+                        timing_open = sample_index + 1 >= TIMING_OPEN_COUNT or packet.section == "psdu"
+                        if timing_open:
+                            timing_acc, timing_out = loop_filter(timing_acc, e_timing, pc.timing_kp, pc.timing_ki, 16)
+                        else:
+                            e_timing = 0
                         control_updates[cycle + CONTROL_DELAY] = (carrier_out, timing_out)
                         self.despread(packet, comb_i, cycle)
+
+                        # End tracking with the last pulse whose errors are applied
+                        # A packet that ends with its PHR tracks in the RTL until the PHR check, some tens of
+                        # cycles later, which the model does not time.
+                        if packet.ended or row_pulse_index + 1 >= packet.pulse_limit():
+                            tracking = False
                 else:
                     latest_mid_i = comb_i
                     have_mid = True
@@ -615,6 +638,7 @@
                 first_row = False
                 last_type_on = type_on
                 n = row_count
+                self.row_grid.append((cycle, fraction, row_sop))
                 if wrap:
                     mark_row = n
                     mark_direction = wrap
@@ -705,7 +729,16 @@
                         bank_state[fill_bank] = "full"
                         filling = False
                         estimate_end = fill_bank
+
+                        # Build the set from the first free allocator cycle, as the scan schedule starts it
+                        if cycle + 1 < allocator_free:
+                            build_start = allocator_free
+                        elif cycle + 1 == allocator_free:
+                            build_start = allocator_free + 1
+                        else:
+                            build_start = cycle + 2
                         stage_cycle = max(cycle, allocator_free) + STAGE_DELAY
+                        building.append((build_start, stage_cycle - 1, fill_bank))
                         allocator_free = stage_cycle
                         staging.append((stage_cycle, fill_bank, list(bank_taps[fill_bank])))
                         self.stage_cycles.append((cycle, stage_cycle))
@@ -758,6 +791,7 @@
             sop_packet = None
             if sop_accepted:
                 accepted_sops += 1
+                tracking = True
                 taps = staged_now[0]
                 staged_now = None
                 staged = None
@@ -791,6 +825,14 @@
                     bank_next[bank] = (bank_phase[bank] + config_now.carrier_freq + bank_cfo[bank]) & 0xFFFFFF
                 staged_next = (staged_phase + config_now.carrier_freq + staged_cfo) & 0xFFFFFF
 
+            # Follow the newest set's reference between packets, the set being built before the staged one
+            # P takes the reference as it stands in this cycle, so it lags the reference by one step while it follows.
+            while building and building[0][1] < cycle:
+                building.pop(0)
+            build_bank = building[0][2] if building and building[0][0] <= cycle else None
+            if not tracking_now and not sop_accepted and (build_bank is not None or staged_at_start):
+                phase = bank_phase[build_bank] if build_bank is not None else staged_phase
+
             # Register a newly staged set; a set staged in this cycle replaces an untaken one
             for stage_cycle, bank, taps in released:
                 if staged is not None:
@@ -851,6 +893,7 @@
         soft = max(-16, min(15, rnd(packet.coded_sum, config.soft_shift)))
         packet.coded_sum = 0
         packet.softs.append(soft)
+        packet.soft_bits.append(soft)
         if len(packet.softs) < 2:
             return
         soft0, soft1 = packet.softs
diff -uN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -29,6 +29,28 @@
 NOISY_LENGTH = 64
 NOISY_NOISE = 43.0
 
+# Early-path packets of the channel case
+# The case draws its noise for CHANNEL_CYCLES samples whatever its length, so that placing a packet moves no noise.
+# At LEN 4 the last two pulses have the same polarity, so the last timing error is 0 and F turns slowly between
+# packets. The weak later paths keep the intersymbol interference small at the start of the PHR, whose first pulses
+# all have one polarity.
+CHANNEL_CYCLES = 200000
+EARLY_LENGTH = 4
+EARLY_PATHS = {27: (100, 103, 107, 112, 117, 122, 127), 63: (0, 8, 17, 28, 40, 51, 63)}
+EARLY_GAINS = (1.0, 0.1, 0.1, 0.08, 0.08, 0.06, 0.06)
+EARLY_AMPLITUDE = 55.0
+EARLY_LEADS = (400, 1000)
+EARLY_MU_LOW = 0x0400
+EARLY_MU_HIGH = 0xF400
+EARLY_TRIGGER = 34
+EARLY_BITS = 16
+EARLY_SOFT_LIMIT = 2
+EARLY_MU_LIMIT = 8
+EARLY_GAP = 100
+EARLY_SEARCH = 70000
+GRID_MEAN_TOLERANCE = 0.05
+GRID_ROW_TOLERANCE = 0.1
+
 
 def gains_word(carrier_kp, carrier_ki, timing_kp, timing_ki):
     return carrier_kp | (carrier_ki << 8) | (timing_kp << 16) | (timing_ki << 24)
@@ -58,9 +80,10 @@
 class CaseBuilder:
     """Collects the bursts, estimates and port events of one case and writes its folder."""
 
-    def __init__(self, name, cycles, seed, bubble_rate=0.0, forced_bubbles=()):
+    def __init__(self, name, cycles, seed, bubble_rate=0.0, forced_bubbles=(), noise_draws=None):
         self.name = name
         self.cycles = cycles
+        self.noise_draws = noise_draws
         self.rng = np.random.default_rng(seed)
         valid = np.ones(cycles, dtype=bool)
         if bubble_rate > 0:
@@ -131,7 +154,11 @@
         return self.add_estimate(cycle, burst.estimate_taps(reference - lag), cfo, ref_phase)
 
     def stimulus(self):
-        noise = self.noise * (self.rng.standard_normal(self.samples) + 1j * self.rng.standard_normal(self.samples))
+        # Draw a fixed count when asked, so that the noise of a sample does not depend on the length of the case
+        draws = self.noise_draws or self.samples
+        noise_i = self.rng.standard_normal(draws)[:self.samples]
+        noise_q = self.rng.standard_normal(draws)[:self.samples]
+        noise = self.noise * (noise_i + 1j * noise_q)
         sample_i, sample_q = tx.quantize(self.signal + noise)
         words = np.zeros(self.cycles, dtype=np.int64)
         cycles = self.sample_cycle
@@ -717,14 +744,56 @@
     return builder
 
 
-def case_channel(seed=12):
-    builder = CaseBuilder("channel", 16500, seed)
-    builder.config = write_command(0x00, data_registers())
+class EarlyPlan:
+    """One early-path packet of the channel case, its random content drawn before any packet is placed."""
+
+    def __init__(self, rng, spread, lead, offset, mu_init, capture):
+        self.spread = spread
+        self.lead = lead
+        self.offset = offset
+        self.mu_init = mu_init
+        self.capture = capture
+        self.psdu = random_psdu(rng, EARLY_LENGTH)
+        self.taps = {delay: gain * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
+                     for delay, gain in zip(EARLY_PATHS[spread], EARLY_GAINS)}
+        self.phase = rng.uniform(0, 2 * math.pi)
+        self.sop = None
+        self.late = None
+        self.grid = None
+
+    def name(self):
+        return "spread %d, lead %d, grid %+.1f" % (self.spread, self.lead, self.offset)
+
+
+def early_plans(seed):
+    rng = np.random.default_rng([seed, 1])
+    plans = []
+    for offset, mu_init, capture in ((0.9, EARLY_MU_LOW, False), (0.0, EARLY_MU_HIGH, True),
+                                     (-0.9, EARLY_MU_HIGH, True)):
+        for spread in sorted(EARLY_PATHS):
+            for lead in EARLY_LEADS:
+                plans.append(EarlyPlan(rng, spread, lead, offset, mu_init, capture))
+    return plans
+
+
+def early_burst(builder, plan):
+    burst = tx.Burst(builder.sample_at(plan.sop), tx.phr_bits(EARLY_LENGTH), plan.psdu, plan.taps,
+                     mu_init=plan.mu_init, amplitude=EARLY_AMPLITUDE, carrier_step=CARRIER_STEP, phase=plan.phase,
+                     drift=PPM_40)
+    builder.add_burst(burst, model.NUM_FINGERS, noise=3.0)
+    burst.expected_psdu = plan.psdu
+    builder.burst_estimate(plan.sop - plan.lead - 254, burst)
+    return burst
+
+
+def channel_builder(seed, plans, cycles=CHANNEL_CYCLES):
+    builder = CaseBuilder("channel", cycles, seed, noise_draws=CHANNEL_CYCLES)
+    builder.config = write_command(0x00, data_registers(mu_init=EARLY_MU_LOW))
 
     # A transmitter 300 kHz off, with taps measured 998 samples before the estimate's reference sample
     # The SOP comes 1000 cycles after the estimate's last beat, so the taps are 2 us old and the carrier has turned
     # by about 217 degrees since they were measured.
-    first = data_burst(builder, 1500, 40, carrier_step=CARRIER_300KHZ, noise=3.0)
+    first = data_burst(builder, 1500, 40, carrier_step=CARRIER_300KHZ, noise=3.0, mu_init=EARLY_MU_LOW)
     builder.burst_estimate(1500 - 1254, first, lag=998, cfo=CARRIER_300KHZ - 41)
 
     # The strongest path at tap 100 and the latest kept path at tap 141, 41 samples later
@@ -732,22 +801,191 @@
     # before the SOP.
     spread_sop = 1500 + packet_samples(40) + 2500
     channel = tx.multipath_taps(builder.rng, (100, 141, 105, 112, 120, 130), 0.75)
-    spread = data_burst(builder, spread_sop, 40, noise=3.0, channel=channel)
+    spread = data_burst(builder, spread_sop, 40, noise=3.0, channel=channel, mu_init=EARLY_MU_LOW)
     builder.burst_estimate(spread_sop - 1254, spread)
 
     # The next transmitter 300 kHz off the other way, so that nothing of the first packet's frequency may remain
     third_sop = spread_sop + packet_samples(40) + 2500
-    third = data_burst(builder, third_sop, 40, carrier_step=-CARRIER_300KHZ, noise=3.0)
+    third = data_burst(builder, third_sop, 40, carrier_step=-CARRIER_300KHZ, noise=3.0, mu_init=EARLY_MU_LOW)
     builder.burst_estimate(third_sop - 1254, third, lag=0, cfo=-CARRIER_300KHZ + 41)
 
+    # Early-path packets placed so far, the captures armed one by one by the late configuration
+    builder.config_late = write_command(0x00, data_registers(ctrl=0x3, mu_init=EARLY_MU_HIGH, trigger=EARLY_TRIGGER))
+    bursts = []
+    for plan in plans:
+        if plan.sop is None:
+            break
+        if plan.late is not None:
+            builder.late_cycles.append(plan.late)
+        bursts.append(early_burst(builder, plan))
+    return builder, [first, spread, third], bursts
+
+
+def grid_offsets(grid, sop_cycle, plan):
+    """Offsets from MU_INIT, in samples, of the rows before the SOP row that the fingers read."""
+    # The SOP row is formed at the Farrow stage three cycles after the SOP is at the port
+    cycles = range(sop_cycle + 3 - plan.spread, sop_cycle + 3)
+    return [(grid[cycle] >> 6) / 1024.0 - plan.mu_init / 65536.0 for cycle in cycles]
+
+
+def grid_fits(offsets, target):
+    mean = sum(offsets) / len(offsets)
+    worst = max(abs(value - target) for value in offsets)
+    return abs(mean - target) <= GRID_MEAN_TOLERANCE and worst <= GRID_ROW_TOLERANCE
+
+
+def free_run_sop(receiver, earliest, plan):
+    """Find the SOP cycle from `earliest` on at which the free-running F puts the previous grid nearest its offset.
+
+    After the last timing control update of a packet F advances on every row by TIMING_FREQ and that control value,
+    which the next packet's samples do not change. Returns None if F turns too fast for the grid to hold over the
+    packet's spread, or stands still.
+    """
+    rows = receiver.row_grid[-64:]
+    steps = [(later[1] - earlier[1] + 32768) % 65536 - 32768 for earlier, later in zip(rows, rows[1:])]
+    step = max(set(steps), key=steps.count)
+    last_cycle, last_fraction = rows[-1][0], rows[-1][1]
+    if step == 0:
+        return None
+    span = min(65536 // abs(step) + 2 * plan.lead, EARLY_SEARCH)
+    sops = np.arange(earliest, earliest + span)
+    first = (last_fraction + step * (sops + 3 - plan.spread - last_cycle)) % 65536
+    last = first + step * (plan.spread - 1)
+    target = plan.mu_init + plan.offset * 65536.0
+    mean = ((first + last) / 2.0 - plan.mu_init) / 65536.0
+    worst = np.maximum(abs(first - target), abs(last - target)) / 65536.0
+
+    # Keep a fifth of each tolerance for the rows that a refused wrap holds
+    fits = (last >= 0) & (last < 65536) & (abs(mean - plan.offset) <= 0.8 * GRID_MEAN_TOLERANCE) & \
+        (worst <= 0.8 * GRID_ROW_TOLERANCE)
+    if not fits.any():
+        return None
+
+    # Take the best SOP of the first stretch that fits
+    start = int(np.argmax(fits))
+    stop = start + int(np.argmin(fits[start:])) if not fits[start:].all() else len(fits)
+    best = start + int(np.argmin(abs(mean[start:stop] - plan.offset)))
+    return int(sops[best])
+
+
+def place_early(seed, plans):
+    """Place the early-path packets in turn where the timing NCO's free run puts each one's previous grid.
+
+    Each slot takes, of the packets left under the MU_INIT in force, the one whose grid comes first. The packets of
+    EARLY_MU_LOW go before the first late configuration, which sets EARLY_MU_HIGH.
+    """
+    placed = []
+    while len(placed) < len(plans):
+        builder, old, bursts = channel_builder(seed, placed)
+        previous = (bursts or old)[-1]
+        limit = previous.sop_sample + 2 * previous.pulse_count() + 200
+        stimulus = builder.stimulus()[:limit]
+        receiver = model.run_case(model.CaseInput(builder.config, stimulus, builder.chest, builder.config_late))
+        end = receiver.packets[-1].end_cycle
+
+        # Keep the estimate, the configuration copy and the capture trigger clear of the previous packet
+        choices = []
+        waiting = [plan for plan in plans if plan not in placed]
+        for plan in [plan for plan in waiting if plan.mu_init == waiting[0].mu_init]:
+            earliest = end + EARLY_GAP + 254 + plan.lead
+            late = end + 450 if plan.capture else None
+            if plan.capture:
+                earliest = max(earliest, late + model.CONFIG_LATENCY + 450)
+            sop = free_run_sop(receiver, earliest, plan)
+            if sop is not None:
+                choices.append((sop, earliest, late, plan))
+        if not choices:
+            raise model.ModelError("channel: F after cycle %d gives no packet left its grid" % end)
+        sop, earliest, late, plan = min(choices, key=lambda choice: choice[0])
+        plan.sop = sop
+        plan.late = late
+        if plan.sop + 2000 > CHANNEL_CYCLES:
+            raise model.ModelError("channel: packet (%s) at cycle %d does not fit the case" % (plan.name(), plan.sop))
+        placed.append(plan)
+        print("    packet (%s) placed at cycle %d, %d cycles after the earliest" % (plan.name(), plan.sop,
+                                                                                  plan.sop - earliest))
+    return placed
+
+
+def case_channel(seed=12):
+    plans = place_early(seed, early_plans(seed))
+    builder, old, bursts = channel_builder(seed, plans, plans[-1].sop + 2000)
     builder.build()
-    check_clean(builder, [first.expected_psdu, spread.expected_psdu, third.expected_psdu])
+    receiver = builder.receiver
+    check_clean(builder, [burst.expected_psdu for burst in old + bursts])
     check_margins(builder)
-    fingers = builder.receiver.packets[1].config.fingers
+    fingers = receiver.packets[1].config.fingers
     if max(delay for delay, tap_i, tap_q in fingers if tap_i or tap_q) != 41 or \
-            tx.allocation_latest(spread.estimate_taps(), model.NUM_FINGERS) != 141:
+            tx.allocation_latest(old[1].estimate_taps(), model.NUM_FINGERS) != 141:
         raise model.ModelError("channel: the kept span is not taps 100 to 141")
-    return builder
+
+    # Check the early-path packets and record their grids
+    grid = {cycle: fraction for cycle, fraction, _ in receiver.row_grid}
+    early = receiver.packets[len(old):]
+    for plan, packet in zip(plans, early):
+        plan.grid = grid_offsets(grid, plan.sop, plan)
+        if not grid_fits(plan.grid, plan.offset):
+            raise model.ModelError("channel: the grid of packet (%s) moved off its offset" % plan.name())
+        failures = check_early(receiver, packet, plan)
+        if failures:
+            raise model.ModelError("channel: packet %d (%s): %s" % (packet.number, plan.name(), "; ".join(failures)))
+    builder.figures = early_figures(receiver, plans, early)
+    return builder
+
+
+def early_coded_bits():
+    return tx.packet_coded_bits(tx.phr_bits(EARLY_LENGTH), [])[:EARLY_BITS]
+
+
+def early_softs(packet):
+    """The first coded bits' soft values, signed so that a positive value is a right decision."""
+    return [soft if bit == 0 else -1 - soft for soft, bit in zip(packet.soft_bits, early_coded_bits())]
+
+
+def early_mu(receiver, packet, plan):
+    """mu of the capture records, or of the rows at the Farrow stage in the same cycles for a data packet."""
+    if plan.capture:
+        return [(entry[2] >> 39) & 0x3FF for entry in receiver.fifo if entry[0] == "record" and entry[3] is packet]
+    grid = {cycle: fraction for cycle, fraction, _ in receiver.row_grid}
+    first = plan.sop + 1 + EARLY_TRIGGER
+    return [grid[cycle] >> 6 for cycle in range(first, first + model.RECORD_COUNT)]
+
+
+def mu_excursion(mus, mu_init):
+    start = mu_init >> 6
+    return max((((mu - start + 512) % 1024) - 512 for mu in mus), key=abs)
+
+
+def check_early(receiver, packet, plan):
+    failures = []
+    softs = early_softs(packet)
+    wrong = sum(1 for value in softs if value < 0)
+    if len(softs) < EARLY_BITS or wrong:
+        failures.append("%d of the first %d coded bits decided wrong" % (wrong, EARLY_BITS))
+    if min(softs) < EARLY_SOFT_LIMIT:
+        failures.append("a soft bit of %d against the limit %d" % (min(softs), EARLY_SOFT_LIMIT))
+    mus = early_mu(receiver, packet, plan)
+    if len(mus) != model.RECORD_COUNT:
+        failures.append("%d capture records" % len(mus))
+    elif abs(mu_excursion(mus, plan.mu_init)) > EARLY_MU_LIMIT:
+        failures.append("mu moves %+d from MU_INIT" % mu_excursion(mus, plan.mu_init))
+    if packet.flags & (model.STATUS_PHR_CORRECTED | model.STATUS_PHR_ERROR | model.STATUS_ABORTED):
+        failures.append("status flags 0x%02x" % packet.flags)
+    if packet.capture != plan.capture:
+        failures.append("capture %d" % packet.capture)
+    return failures
+
+
+def early_figures(receiver, plans, packets):
+    figures = []
+    for index, (plan, packet) in enumerate(zip(plans, packets)):
+        softs = early_softs(packet)
+        mean = sum(plan.grid) / len(plan.grid)
+        figures.append(("early_%d" % (index + 1), "sop=%d spread=%d lead=%d capture=%d mu_init=0x%04x grid=%+.3f "
+                        "grid_min=%+.3f grid_max=%+.3f soft_min=%d mu_excursion=%+d"
+                        % (plan.sop, plan.spread, plan.lead, plan.capture, plan.mu_init, mean, min(plan.grid),
+                           max(plan.grid), min(softs), mu_excursion(early_mu(receiver, packet, plan), plan.mu_init))))
+    return figures
 
 
 def stall_many(builder, start):
diff -uN a/model/early_path_faults.py b/model/early_path_faults.py
--- a/model/early_path_faults.py
+++ b/model/early_path_faults.py
@@ -0,0 +1,178 @@
+# Early-path checks against faulty models
+
+import argparse
+import importlib.util
+import inspect
+import os
+import sys
+import tempfile
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import gen_cases  # noqa: E402
+import zrx_model as model  # noqa: E402
+
+CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "channel")
+
+
+class Packet:
+    """An early-path packet as figures.txt of the case lists it."""
+
+    def __init__(self, text):
+        fields = dict(item.split("=") for item in text.split())
+        self.sop = int(fields["sop"])
+        self.spread = int(fields["spread"])
+        self.lead = int(fields["lead"])
+        self.capture = fields["capture"] == "1"
+        self.mu_init = int(fields["mu_init"], 16)
+        self.grid = float(fields["grid"])
+
+
+def read_packets(folder):
+    packets = []
+    with open(os.path.join(folder, "figures.txt")) as handle:
+        for line in handle:
+            name, _, text = line.strip().partition(" ")
+            if name.startswith("early_"):
+                packets.append(Packet(text))
+    if len(packets) != 12:
+        raise model.ModelError("figures.txt lists %d early-path packets, not 12" % len(packets))
+    return packets
+
+
+def load_model(folder, name):
+    spec = importlib.util.spec_from_file_location(name, os.path.join(folder, "zrx_model.py"))
+    module = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(module)
+    return module
+
+
+def record_soft_bits(module):
+    """Give a model that does not keep its soft bits a packet list of the PHR's soft bits, as the Viterbi takes them."""
+    if "soft_bits" in inspect.getsource(module.Receiver.despread):
+        return
+    step = module.Viterbi.step
+    start = module.Packet.__init__
+
+    def recording_step(self, soft0, soft1):
+        self.__dict__.setdefault("soft_bits", []).extend([soft0, soft1])
+        step(self, soft0, soft1)
+
+    def recording_start(self, *arguments):
+        start(self, *arguments)
+        self.soft_bits = self.viterbi.__dict__.setdefault("soft_bits", [])
+
+    module.Viterbi.step = recording_step
+    module.Packet.__init__ = recording_start
+
+
+def run(module, case):
+    """Run a model on the case, with the F of each row from its trace if it does not list them itself."""
+    with tempfile.TemporaryDirectory() as folder:
+        trace = os.path.join(folder, "trace.txt")
+        receiver = module.Receiver(case, trace=trace)
+        receiver.run()
+        if not hasattr(receiver, "row_grid"):
+            receiver.row_grid = []
+            with open(trace) as handle:
+                columns = handle.readline().split()
+                for line in handle:
+                    values = dict(zip(columns, line.split()))
+                    if values["mu"] != "-":
+                        receiver.row_grid.append((int(values["cycle"]), int(values["F"], 16), False))
+    return receiver
+
+
+def measure(receiver, packets, reference=None):
+    """Wrong decisions, lowest and mean signed soft bit, mu excursion and check failures of each packet."""
+    by_sop = {packet.sop_cycle: packet for packet in receiver.packets}
+    results = []
+    for index, plan in enumerate(packets):
+        packet = by_sop.get(plan.sop)
+        if packet is None:
+            raise model.ModelError("no packet at SOP cycle %d" % plan.sop)
+        softs = gen_cases.early_softs(packet)
+        mus = gen_cases.early_mu(receiver, packet, plan)
+        excursion = gen_cases.mu_excursion(mus, plan.mu_init) if len(mus) == model.RECORD_COUNT else None
+        mean = sum(softs) / float(len(softs))
+        loss = reference[index]["mean"] - mean if reference else 0.0
+        failures = gen_cases.check_early(receiver, packet, plan)
+        results.append({"wrong": sum(1 for value in softs if value < 0), "min": min(softs), "mean": mean,
+                        "loss": loss, "mu": excursion, "flags": packet.flags, "failures": failures})
+    return results
+
+
+def failed(results, word):
+    return sum(1 for result in results if any(word in failure for failure in result["failures"]))
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Run the early-path checks of the channel case on the release 1.1 "
+                                                 "model and on this model without the timing hold.")
+    parser.add_argument("old_model", help="folder of the release 1.1 model (zrx_model.py)")
+    parser.add_argument("--case", default=CASE_DIR, help="channel case folder (default: tests/cases/channel)")
+    arguments = parser.parse_args()
+
+    packets = read_packets(arguments.case)
+    case = model.load_case(arguments.case)
+    print("early_path_faults: %d early-path packets in %s, %d cycles"
+          % (len(packets), os.path.relpath(arguments.case), len(case.stimulus)))
+
+    # Run the three models on the same case
+    print("early_path_faults: running the release 1.2 model")
+    current = measure(run(model, case), packets)
+    print("early_path_faults: running the release 1.2 model with TIMING_OPEN_COUNT 0")
+    hold = model.TIMING_OPEN_COUNT
+    model.TIMING_OPEN_COUNT = 0
+    try:
+        no_hold = measure(run(model, case), packets, current)
+    finally:
+        model.TIMING_OPEN_COUNT = hold
+    print("early_path_faults: running the release 1.1 model from %s" % arguments.old_model)
+    old = load_model(arguments.old_model, "zrx_model_old")
+    record_soft_bits(old)
+    released = measure(run(old, case), packets, current)
+
+    # Print the table
+    print()
+    print("First %d coded bits (soft bits signed towards the sent bit, check limit %d) and mu excursion over the "
+          "capture span (check limit %d)" % (gen_cases.EARLY_BITS, gen_cases.EARLY_SOFT_LIMIT,
+                                             gen_cases.EARLY_MU_LIMIT))
+    print("wrong: wrong hard decisions, min: lowest soft bit, loss: mean soft bit below release 1.2, "
+          "mu: largest |mu - MU_INIT| in 1/1024 sample, * a failed check")
+    header = "%-6s %-5s %-6s %-5s" % ("spread", "lead", "grid", "kind")
+    for title in ("release 1.1", "release 1.2", "1.2 without hold"):
+        header += " | %-24s" % title
+    print(header)
+    print("%-25s" % "" + " | wrong  min  loss    mu  " * 3)
+    for index, plan in enumerate(packets):
+        line = "%-6d %-5d %-6s %-5s" % (plan.spread, plan.lead, "%+.2f" % plan.grid, "capt" if plan.capture else "data")
+        for results in (released, current, no_hold):
+            result = results[index]
+            marks = {"wrong": "*" if result["wrong"] else " ",
+                     "min": "*" if result["min"] < gen_cases.EARLY_SOFT_LIMIT else " ",
+                     "mu": "*" if result["mu"] is not None and abs(result["mu"]) > gen_cases.EARLY_MU_LIMIT else " "}
+            excursion = "-" if result["mu"] is None else "%+d" % result["mu"]
+            line += " | %4d%s %4d%s %5.1f %5s%s" % (result["wrong"], marks["wrong"], result["min"], marks["min"],
+                                                 result["loss"], excursion, marks["mu"])
+        print(line)
+    print()
+
+    # Check that each fault is caught and that release 1.2 passes
+    verdicts = [
+        ("release 1.1 fails the hard-decision check", failed(released, "decided wrong") > 0),
+        ("release 1.1 fails the soft-bit check", failed(released, "soft bit") > 0),
+        ("release 1.2 without the timing hold fails the mu check", failed(no_hold, "mu moves") > 0),
+        ("release 1.2 passes every check", not any(result["failures"] for result in current)),
+    ]
+    for text, passed in verdicts:
+        print("early_path_faults: %s: %s" % ("PASS" if passed else "FAIL", text))
+    print("early_path_faults: failed checks: release 1.1 %d hard-decision, %d soft-bit, %d mu, %d status; "
+          "without hold %d mu of %d packets"
+          % (failed(released, "decided wrong"), failed(released, "soft bit"), failed(released, "mu moves"),
+             failed(released, "status"), failed(no_hold, "mu moves"), len(packets)))
+    return 0 if all(passed for _, passed in verdicts) else 1
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -uN a/tb/zeravshan_rx_tb.sv b/tb/zeravshan_rx_tb.sv
--- a/tb/zeravshan_rx_tb.sv
+++ b/tb/zeravshan_rx_tb.sv
@@ -178,6 +178,17 @@
   bit     fabric_waiting;
   bit     fabric_window_seen;
   int     fabric_resets;
+  longint core_ready_edges;
+
+  // Core state at the last fabric_clk edge
+  longint edge_core_edges;
+  bit     edge_core_waiting;
+  bit     edge_chest_ready;
+
+  // Capture arm written during a core reset
+  int     arm_word_index;
+  longint arm_taken_edges;
+  bit     arm_check_due;
 
   // Output checker
   bit     exact_on;
@@ -439,6 +450,13 @@
     fabric_waiting      = 1'b1;
     fabric_window_seen  = 1'b0;
     fabric_resets       = 0;
+    core_ready_edges    = 0;
+    edge_core_edges     = 0;
+    edge_core_waiting   = 1'b1;
+    edge_chest_ready    = 1'b0;
+    arm_word_index      = -1;
+    arm_taken_edges     = 0;
+    arm_check_due       = 1'b0;
     exact_on            = 1'b1;
     exact_off_at_report = 1'b0;
     loose_on            = 1'b0;
@@ -536,8 +554,9 @@
 
     // Note the first ready cycle after a reset, and send a SOP in it when asked
     if (core_waiting && !core_rst_low && since_rise >= 3 && chest_ready) begin
-      core_waiting = 1'b0;
-      core_quiet   = 0;
+      core_waiting     = 1'b0;
+      core_quiet       = 0;
+      core_ready_edges = core_edges;
       if (core_resets > 0)
         note($sformatf("core reset %0d: chest_ready back %0d cycles after the release", core_resets,
                        core_cycle - core_release_cycle));
@@ -661,7 +680,10 @@
       @(negedge fabric_clk);
       fabric_observe();
       @(posedge fabric_clk);
-      stall_at_edge = cur_stall;
+      stall_at_edge     = cur_stall;
+      edge_core_edges   = core_edges;
+      edge_core_waiting = core_waiting;
+      edge_chest_ready  = chest_ready;
       #(FABRIC_DRIVE);
       fabric_drive();
     end
@@ -726,6 +748,8 @@
         void'(fab_queue.pop_front());
         fab_in_accepted++;
         fab_accept_cycle = core_cycle;
+        if (fab_in_accepted == arm_word_index)
+          check_arm_window();
       end
     end
 
@@ -875,6 +899,17 @@
     end
     frame_kind = kind;
     report_next = 1'b0;
+
+    // The arm written during the core reset is lost, so the first packet after it is no capture
+    if (arm_check_due && kind == KIND_EXACT && (frame_type == 1 || frame_type == 2)) begin
+      arm_check_due = 1'b0;
+      if (frame_type == 2)
+        fail($sformatf("capture packet at output word %0d: the capture arm written during core reset %0d was kept",
+                       exp_idx, core_resets));
+      else
+        note($sformatf("capture arm written during core reset %0d is lost: the next packet is a data packet",
+                       core_resets));
+    end
     if (kind == KIND_EXACT)
       compare_exact({last, data}, 1'b0);
   endfunction
@@ -1389,6 +1424,30 @@
     no_set_due++;
   endtask
 
+  // Write CTRL with capture_arm set
+  function automatic void queue_arm();
+    fab_queue.push_back({1'b0, 32'h0100_0100});
+    fab_queue.push_back({1'b1, shadow[0] | 32'h0000_0002});
+    arm_word_index = fab_in_accepted + fab_queue.size();
+    arm_check_due  = 1'b1;
+  endfunction
+
+  // Check that the arm word is taken past the reset port's synchronizer and before chest_ready is back
+  function automatic void check_arm_window();
+    longint since_fall;
+    since_fall      = edge_core_edges - core_fall_edges;
+    arm_taken_edges = edge_core_edges;
+    if (since_fall < RESET_EDGES)
+      fail($sformatf("bench: capture arm taken %0d core edges after core reset %0d was asserted, before the reset",
+                     since_fall, core_resets));
+    else if (!edge_core_waiting || edge_chest_ready)
+      fail($sformatf("bench: capture arm taken %0d core edges after core reset %0d was asserted, with chest_ready back",
+                     since_fall, core_resets));
+    else
+      note($sformatf("core reset %0d: capture arm taken %0d core edges after the reset was asserted", core_resets,
+                     since_fall));
+  endfunction
+
   task automatic release_stall(input int fabric_cycles);
     repeat (fabric_cycles) @(posedge fabric_clk);
     force_stall = 1'b0;
@@ -1453,7 +1512,15 @@
     new_epoch();
     exp_idx  = expected_base;
     exact_on = 1'b1;
+
+    // Arm a capture late in the core reset, then restore the configuration
+    // Five fabric cycles put the arm word at the end of the reset window, the last place where the rule holds. A kept
+    // arm turns the first packet of the fresh case into a capture packet.
+    repeat (5) @(posedge fabric_clk);
+    queue_arm();
     configure();
+    note($sformatf("core reset 3: chest_ready came back %0d core edges after the capture arm was taken",
+                   core_ready_edges - arm_taken_edges));
     while (chest_left > 0)
       @(core_tick);
     wait_specials("core reset 3");
@@ -1463,6 +1530,8 @@
     start_stimulus();
     wait_stimulus();
     finish_output();
+    if (arm_check_due)
+      fail("no data or capture packet followed the capture arm written during core reset 3");
   endtask
 
   // Fabric reset in the middle of an output packet, then the case from the start
diff -uN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -78,9 +78,20 @@
   staged its set, so the SOP after it also shows that the reset cleared the set.
 * The third reset comes in the middle of an estimate, after its 40th beat. The bench keeps ``chest_valid`` high and
   sends the rest of that estimate after the release, as an engine that resumes does. From the first ``fabric_clk`` cycle
-  after the release, it sends ``config.hex`` again, waits for the last resumed beat, and plays the case from cycle 0. The
-  output after the reset report must match ``expected.hex`` exactly, apart from the power-on reset report at its start
-  and the ``chest_framing`` flag of the first status word, which counts the dropped resumed beats.
+  after the release, it writes ``CTRL`` with ``capture_arm`` set, sends ``config.hex`` again, waits for the last resumed
+  beat, and plays the case from cycle 0. The output after the reset report must match ``expected.hex`` exactly, apart
+  from the power-on reset report at its start and the ``chest_framing`` flag of the first status word, which counts the
+  dropped resumed beats.
+* The arm word of the third reset must be taken while the core is in reset, from the fourth ``core_clk`` edge after
+  ``core_rst_n`` falls until ``chest_ready`` is back, or the run fails. It is written five ``fabric_clk`` cycles after
+  the release, so that it is taken in the last cycles of that window, and the log gives its distance to both ends. An
+  arm written in reset is lost, so the first data or capture packet of the case after it must be the data packet of
+  cycle 1000. A kept arm turns it into a capture packet, and the run stops with a message that names the arm.
+* The block keeps an arm taken in the last two ``fabric_clk`` cycles before ``chest_ready`` is back, so this run fails
+  at output word 5. The fabric starts the first copy after the reset at the edge that follows the end of its
+  handshake, when the core is about to leave reset, but the registers pass the arm to the crossing one ``fabric_clk``
+  cycle after the write. An arm taken at the last edge of the handshake, or at the edge that starts the copy, therefore
+  goes into the second copy, which the core applies as an arm. Arms taken earlier in the reset are lost.
 
 The ``fabric_reset`` run stalls the output inside a data packet and applies a fabric reset of two ``fabric_clk`` cycles.
 The packet is cut. The next packet must be the reset report ``0x40000002``, ``0``, ``0``, and no data, capture or status
@@ -140,7 +151,7 @@
      - R6
    * - ``+test=core_reset``
      - Core resets of minimum width at three ``fabric_clk`` phases in mid-traffic, and transfers in the first cycle
-       after each. A capture armed before the first reset is cleared by it.
+       after each. A capture armed before the first reset is cleared by it. One armed late in the third must be lost, which the block misses.
      - R4, R5
    * - ``+test=fabric_reset``
      - A fabric reset in mid-packet, and a transfer in the first cycle after it. A capture armed in that packet is
diff -uN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -146,8 +146,8 @@
        ``chest_last``, so both are dropped, and the estimate from cycle 16746 serves the packet at cycle 17746. A
        64-octet packet at cycle 20774 lies near the decoder's limit, with noise of 43 LSB rms on each of I and Q (the
        other packets have 3), so 90 samples reach 127 or more in magnitude and 42 values are -128. Its PHR decodes and
-       its PSDU keeps 31 wrong octets (``figures.txt``), which the expected words hold as the model decodes them. A
-       periodic traceback that converges over 32 steps instead of 64 changes three of them
+       its PSDU keeps 33 wrong octets (``figures.txt``), which the expected words hold as the model decodes them. A
+       periodic traceback that converges over 32 steps instead of 64 changes two of them
        (``runs/probes/traceback_probe.py --case errors``).
    * - ``config``
      - 68,500
@@ -181,13 +181,33 @@
        that arm, and no SOP follows. The packet at cycle 1000 of the case after the reset must be a data packet.
 
    * - ``channel``
-     - 16,500
-     - A 40-octet packet at cycle 1500 from a transmitter 300 kHz off (5041 steps a sample). Its estimate's last beat is
-       accepted at cycle 500, its taps were measured 998 samples before the reference sample, and its side fields carry an
-       offset of 5000 and the reference phase of that lag. A 40-octet packet at cycle 6808 over paths at taps 100, 141,
-       105, 112, 120 and 130, falling by 0.75 a path, so that the strongest path is 41 samples earlier than the latest
-       kept one, which the SOP marks. A 40-octet packet at cycle 12116 from a transmitter 300 kHz off the other way, with
-       an offset of -5000 and a reference phase of 0.
+     - 99,617
+     - Three 40-octet packets, then twelve 4-octet packets with a strong early path. The packet at cycle 1500 comes from
+       a transmitter 300 kHz off (5041 steps a sample). Its estimate's last beat is accepted at cycle 500, its taps were
+       measured 998 samples before the reference sample, and its side fields carry an offset of 5000 and the reference
+       phase of that lag. The packet at cycle 6808 goes over paths at taps 100, 141, 105, 112, 120 and 130, falling by
+       0.75 a path, so that the strongest path is 41 samples earlier than the latest kept one, which the SOP marks. The
+       packet at cycle 12116 comes from a transmitter 300 kHz off the other way, with an offset of -5000 and a reference
+       phase of 0.
+
+       The case runs with ``MU_INIT`` 0x0400 until the first late configuration, which sets ``MU_INIT`` 0xF400 and
+       ``CAPTURE_TRIGGER`` 34 and arms a capture. Each 4-octet packet goes through seven paths with gains 1, 0.1, 0.1,
+       0.08, 0.08, 0.06 and 0.06 and random phases, the strongest first and the latest kept one 27 samples later (taps
+       100 to 127) or 63 samples later (taps 0 to 63), at an amplitude of 55 with noise of 3 LSB rms. Its estimate's
+       last beat is accepted 400 or 1000 cycles before its SOP. Between packets ``F`` runs free, and the generator
+       places each SOP where the rows that the fingers read before the SOP row (the previous grid) lie 0.9 samples
+       after ``MU_INIT`` for the four data packets at 0x0400, and 0.9 samples before it or at it for the eight captures
+       at 0xF400. Each capture is armed by a late configuration 450 cycles after the end of the packet before it.
+       ``figures.txt`` lists the twelve packets in stimulus order (``early_1`` to ``early_12``) with their SOP cycles and
+       measured grid offsets.
+
+       The generator checks each of them: the first 16 coded bits (pulses 0 to 31) are decided right with soft bits of
+       at least 2 towards the sent bit, the PHR needs no correction, and ``mu`` stays within 8/1024 of ``MU_INIT`` over
+       the 48 records. The records hold samples 34 to 81 of the packet. The error of pulse 31, the last one that the
+       timing hold keeps out, would reach ``F`` at sample 81, and those of the earlier pulses, from sample 21 on, would
+       stay in ``F``, which sums the control values. The data packets are checked on the model's rows of the same
+       cycles, because every late configuration writes the same words. ``model/early_path_faults.py`` runs these checks
+       on the release 1.1 model and on the model without its timing hold.
 
 The ``core_reset`` and ``fabric_reset`` folders hold only the traffic after the last reset, as a case of its own from
 reset. Run your mid-traffic resets first and check them against the reset rules, then reset both domains and run the
