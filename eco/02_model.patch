--- a/model/check.py
+++ b/model/check.py
@@ -103,14 +103,16 @@
         cancel.append((clamp(full_i, 12), clamp(full_q, 12)) if not in_reset else None)
         e_i = clamp(full_i, 14)
         e_q = clamp(full_q, 14)
+        overloaded = int(rx_i[n]) in (-2048, 2047) or int(rx_q[n]) in (-2048, 2047)
 
         for lane in lanes:
             if lane["adapting"] and lane["active"] and not in_reset:
                 regressor = lane["regressor"]
                 gradient, power = lane["acc"]
                 for t, (r_i, r_q) in enumerate(regressor):
-                    g_i, g_q = gradient[t]
-                    gradient[t] = (g_i + e_i * r_i + e_q * r_q, g_q + e_q * r_i - e_i * r_q)
+                    if not overloaded:
+                        g_i, g_q = gradient[t]
+                        gradient[t] = (g_i + e_i * r_i + e_q * r_q, g_q + e_q * r_i - e_i * r_q)
                 lane["acc"] = (gradient, power + regressor[0][0] ** 2 + regressor[0][1] ** 2)
 
     return cancel, lanes
--- a/model/generate.py
+++ b/model/generate.py
@@ -8,7 +8,8 @@
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 REFCHECK_STEP = 64
-TOP_REGISTERS = {0x00: "ID", 0x01: "LANE_CLK_EN", 0x02: "LANE_ACTIVE", 0x04: "MU", 0x05: "DELTA"}
+TOP_REGISTERS = {0x00: "ID", 0x01: "LANE_CLK_EN", 0x02: "LANE_ACTIVE", 0x03: "LANE_STATE", 0x04: "MU",
+                 0x05: "DELTA", 0x06: "TOP_STATUS", 0x07: "SCRATCH"}
 LANE_REGISTERS = {0x00: "CTRL", 0x01: "DELAY", 0x02: "LOOP_CFG", 0x03: "LANE_STATUS"}
 
 
--- a/model/pcc.py
+++ b/model/pcc.py
@@ -16,6 +16,11 @@
 TOP_LANE_ACTIVE = 0x02
 TOP_MU = 0x04
 TOP_DELTA = 0x05
+TOP_STATUS = 0x06
+ID_VALUE = 0x50434302
+
+# TOP_STATUS rx_overload, sticky, write one to clear
+STATUS_OVERLOAD = 0x8
 
 # lane registers, hops 1 to 8
 LANE_CTRL = 0x00
@@ -34,6 +39,12 @@
     return ui, uq
 
 
+def overloaded(rx_i, rx_q):
+    """Receive samples with I or Q at either end of the 12-bit range."""
+    limits = (-2048, 2047)
+    return np.isin(rx_i, limits) | np.isin(rx_q, limits)
+
+
 def step_size(power, mu, delta):
     denominator = power + delta
     if denominator == 0:
@@ -121,6 +132,30 @@
     return gate & request & refilled & ~in_reset, in_reset
 
 
+def overload_flag(timeline, setting):
+    """TOP_STATUS rx_overload after each sample. setting marks the accepted,
+    overloaded samples. A write of bit 3 clears the flag and a core reset
+    holds it clear, but a set in the sample of a clearing write wins."""
+    length = setting.shape[0]
+    clearing = np.zeros(length, bool)
+    for sample, kind, hop, address, value in timeline.sorted_events():
+        if sample >= length:
+            continue
+        if kind == "core_reset":
+            clearing[sample:sample + value] = True
+        elif kind == "write" and hop == 0 and address == TOP_STATUS and value & STATUS_OVERLOAD:
+            clearing[sample] = True
+    flag = np.zeros(length, bool)
+    state = False
+    last = 0
+    for n in np.flatnonzero(setting | clearing):
+        flag[last:n] = state
+        state = bool(setting[n]) or (state and not clearing[n])
+        last = n
+    flag[last:] = state
+    return flag
+
+
 class Result:
     pass
 
@@ -150,6 +185,9 @@
     rx_q = np.asarray(rx_q[:length], np.int64)
     valid = np.asarray(rx_valid[:length], bool) & ~in_reset
 
+    # an overloaded sample's error reaches the lanes as an empty sample's
+    adapt_valid = valid & ~overloaded(rx_i, rx_q)
+
     # lane state
     coef_i = np.zeros((LANES, width), np.int64)
     coef_q = np.zeros((LANES, width), np.int64)
@@ -371,7 +409,7 @@
             coef_q[risen] = 0
         before_valid &= whole
         if block_adapts.any():
-            used = lane_active & valid[None, start:stop]
+            used = lane_active & adapt_valid[None, start:stop]
             ei = np.where(used, error_i[None, :], 0)
             eq = np.where(used, error_q[None, :], 0)
             gradient_i = (np.einsum("ln,lnt->lt", ei, regressor_i)
@@ -394,6 +432,7 @@
     result.cancel_i = cancel_i
     result.cancel_q = cancel_q
     result.valid = valid
+    result.rx_overload = overload_flag(timeline, valid & ~adapt_valid)
     result.active = active[:, :length]
     result.history = history
     result.delay = delay.copy()
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -1,3 +1,5 @@
+import itertools
+
 import numpy as np
 
 import pcc
@@ -6,7 +8,7 @@
 WINDOW = 1024
 SPACING = 128
 MARGIN_DB = 3.0
-ID_VALUE = 0x50434301
+ID_VALUE = pcc.ID_VALUE
 
 # sample periods from the start of a ring packet to the register write in
 # clk_core, for the earliest, nominal and latest bench timing
@@ -25,6 +27,12 @@
 CTRL_ADAPT_LOOP = 0x3
 CTRL_ADAPT = 0x1
 
+# overloaded receive codes: (0 for I or 1 for Q, value)
+CLIP_CODES = ((0, -2048), (0, 2047), (1, -2048), (1, 2047))
+
+# TOP_STATUS with the FIFO running and no sticky error
+STATUS_RUNNING = 0x2
+
 # event kinds of the testbench file
 EVENT_WRITE = 0x01
 EVENT_READ_VALUE = 0x02
@@ -61,6 +69,7 @@
         self.noise_db = -40.0
         self.events = []
         self.checks = []
+        self.clips = []
 
     def path(self, lane, delay, taps=SHORT_CHANNEL):
         self.paths[lane] = Path(delay, taps, AMPLITUDES[lane], self.phases[lane])
@@ -72,6 +81,14 @@
     def read_value(self, period, hop, address, value):
         self.events.append((period, EVENT_READ_VALUE, hop, address, value))
 
+    # the expected value is filled in from the model's rx_overload
+    def read_status(self, period):
+        self.events.append((period, EVENT_READ_VALUE, 0, pcc.TOP_STATUS, None))
+
+    def clip(self, period, codes, count=1):
+        for k in range(count):
+            self.clips.append((period + k, codes[k % len(codes)]))
+
     def read_lane(self, period, lane, address):
         self.events.append((period, EVENT_READ_LANE, lane + 1, address, 0))
 
@@ -278,6 +295,83 @@
         s.check({"core": 13, "tx": 11, "ring": 8}[domain], 19)
         scenarios.append(s)
 
+    # clipped samples of each code, alone and in bursts, every lane adapting
+    s = Scenario("overload", 15, 16384, "clipped receive samples of each code, alone and in bursts of 24 and 320")
+    delays = default_delays(s, spread, offsets)
+    s.configure(64, all_lanes, delays)
+    s.read_status(5120)
+    period = 6144
+    for count in (1, 24):
+        for code in range(len(CLIP_CODES)):
+            s.clip(period + 7, (code,), count)
+            s.read_status(period + SPACING)
+            s.write(period + 2 * SPACING, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
+            s.read_status(period + 3 * SPACING)
+            period += 4 * SPACING
+    s.clip(period + 100, (0, 3, 1, 2), 10 * pcc.BLOCK)
+    s.read_status(period + 4 * SPACING)
+    s.final_reads(all_lanes)
+    s.check(6, 15)
+    scenarios.append(s)
+
+    # clips in the first period after a core reset and after a tx reset
+    s = Scenario("overload_reset", 16, 20480, "clipped samples right after a core reset and a tx reset")
+    delays = default_delays(s, spread, offsets)
+    s.configure(64, all_lanes, delays)
+    s.clip(4500, (2,))
+    s.read_status(4500 + SPACING)
+    s.reset(5120, "core", 32)
+    s.clip(5152, (0,))
+    s.read_value(5152, 0, 0x00, ID_VALUE)
+    s.read_status(5152 + SPACING)
+    s.write(5152 + 2 * SPACING, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
+    s.read_status(5152 + 3 * SPACING)
+    s.clip(5700, (1,))
+    s.read_status(5700 + SPACING)
+    s.reset(6144, "core", 32)
+    s.read_value(6176, 0, 0x00, ID_VALUE)
+    s.read_status(6176 + SPACING)
+    s.configure(6176 + 2 * SPACING, all_lanes, delays)
+    s.reset(16384, "tx", 16)
+    s.clip(16400, (3,), 3)
+    s.read_status(16400 + SPACING)
+    s.write(16400 + 2 * SPACING, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
+    s.read_status(16400 + 3 * SPACING)
+    s.final_reads(all_lanes)
+    s.check(12, 15)
+    s.check(19, 19)
+    scenarios.append(s)
+
+    # write one to clear, with no lane enabled; every code sets the flag
+    # from clear, and writes of bit 3 to other registers leave it set
+    s = Scenario("overload_clear", 17, 6144, "rx_overload set by clips and cleared by writes of bit 3")
+    default_delays(s, spread, offsets)
+    s.read_value(128, 0, 0x00, ID_VALUE)
+    s.read_status(256)
+    s.clip(512, (0,))
+    s.read_status(512 + SPACING)
+    s.write(768, 0, pcc.TOP_STATUS, 0x7)
+    s.read_status(768 + SPACING)
+    s.write(1024, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
+    s.read_status(1024 + SPACING)
+    s.write(1280, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
+    s.read_status(1280 + SPACING)
+    s.clip(1600, (3,))
+    s.read_status(1600 + SPACING)
+    period = 1856
+    for address, value in ((0x07, 0xFFFFFFFF), (0x00, 0x8), (0x03, 0x8), (pcc.TOP_LANE_ACTIVE, 0x8)):
+        s.write(period, 0, address, value)
+        period += SPACING
+    s.read_status(period)
+    s.write(2496, 0, pcc.TOP_STATUS, 0xFFFFFFFF)
+    s.read_status(2496 + SPACING)
+    for first, codes, count in ((2800, (1,), 1), (3400, (2, 0), 40), (4200, (2,), 1)):
+        s.clip(first, codes, count)
+        s.read_status(first + count + SPACING)
+        s.write(first + count + 2 * SPACING, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
+        s.read_status(first + count + 3 * SPACING)
+    scenarios.append(s)
+
     for s in scenarios:
         s.events.sort(key=lambda event: event[0])
     return scenarios
@@ -313,7 +407,11 @@
     total += stimulus.shaped_noise(rng, length, reference_power * 10 ** (scenario.remote_db / 10))
     noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
     total += noise * np.sqrt(reference_power * 10 ** (scenario.noise_db / 10) / 2)
-    return stimulus.quantize(total)
+    rx = stimulus.quantize(total)
+    for period, code in scenario.clips:
+        part, value = CLIP_CODES[code]
+        rx[part][period] = value
+    return rx
 
 
 def timeline(scenario, latency):
@@ -330,29 +428,26 @@
 
 
 def variants(scenario, fifo_latency):
-    """(label, latency, F before, F after, switch period) of every model run."""
+    """(label, latency, F of each stretch between FIFO restarts, restart
+    periods) of every model run."""
+    switches = [period for period, kind, hop, address, value in scenario.events
+                if kind == EVENT_RESET and hop in (DOMAINS["core"], DOMAINS["tx"])]
     runs = []
-    switch = None
-    for period, kind, hop, address, value in scenario.events:
-        if kind == EVENT_RESET and hop in (DOMAINS["core"], DOMAINS["tx"]):
-            switch = period
     for f in (fifo_latency, fifo_latency + 1):
         for latency in LATENCIES:
-            runs.append(("F=%d t+%d" % (f, latency), latency, f, f, switch))
-    if switch is not None:
-        runs.append(("F=%d>%d" % (fifo_latency, fifo_latency + 1), LATENCIES[1],
-                     fifo_latency, fifo_latency + 1, switch))
-        runs.append(("F=%d>%d" % (fifo_latency + 1, fifo_latency), LATENCIES[1],
-                     fifo_latency + 1, fifo_latency, switch))
+            runs.append(("F=%d t+%d" % (f, latency), latency, (f,) * (len(switches) + 1), switches))
+    for choice in itertools.product((fifo_latency, fifo_latency + 1), repeat=len(switches) + 1):
+        if len(set(choice)) > 1:
+            runs.append(("F=" + ">".join("%d" % f for f in choice), LATENCIES[1], choice, switches))
     return runs
 
 
-def aligned(port_i, port_q, f_before, f_after, switch):
+def aligned(port_i, port_q, fs, switches):
     """Reference samples x[n] = port[n - F] as the FIFO delivers them."""
     length = port_i.shape[1]
-    f = np.full(length, f_before, np.int64)
-    if switch is not None:
-        f[switch:] = f_after
+    f = np.full(length, fs[0], np.int64)
+    for switch, value in zip(switches, fs[1:]):
+        f[switch:] = value
     index = np.arange(length) - f
     keep = index >= 0
     x_i = np.where(keep, port_i[:, np.maximum(index, 0)], 0)
@@ -381,8 +476,8 @@
     rx_i, rx_q = receive(scenario, port_i, port_q, fifo_latency)
     windows = scenario.length // WINDOW
     outcome = dict(port_i=port_i, port_q=port_q, rx_i=rx_i, rx_q=rx_q, runs=[])
-    for label, latency, f_before, f_after, switch in variants(scenario, fifo_latency):
-        x_i, x_q = aligned(port_i, port_q, f_before, f_after, switch)
+    for label, latency, fs, switches in variants(scenario, fifo_latency):
+        x_i, x_q = aligned(port_i, port_q, fs, switches)
         result = pcc.run(params, x_i, x_q, rx_i, rx_q, np.ones(scenario.length, bool),
                          timeline(scenario, latency))
         rx_energy, cancel_energy = window_energy(result, rx_i, rx_q, windows)
@@ -454,10 +549,30 @@
     return rows, lanes
 
 
+def status_reads(scenario, outcome):
+    """TOP_STATUS reads with the value that every model run gives over the
+    periods in which the bench's read can reach clk_core."""
+    events = []
+    for event in scenario.events:
+        period, kind, hop, address, value = event
+        if kind == EVENT_READ_VALUE and value is None:
+            seen = set()
+            for run in outcome["runs"]:
+                seen.update(run.rx_overload[period:period + LATENCIES[-1] + 1].tolist())
+            if len(seen) != 1:
+                raise ValueError("%s: TOP_STATUS read in period %d meets a change of rx_overload"
+                                 % (scenario.name, period))
+            value = STATUS_RUNNING | (pcc.STATUS_OVERLOAD if seen.pop() else 0)
+            event = (period, kind, hop, address, value)
+        events.append(event)
+    return events
+
+
 def _evaluate(task):
     scenario, params, fifo_latency = task
     outcome = simulate(scenario, params, fifo_latency)
     rows, lanes = expectations(scenario, params, outcome)
+    scenario.events = status_reads(scenario, outcome)
     for run in outcome["runs"]:
         del run.cancel_i, run.cancel_q, run.history["adapting"]
     return scenario, outcome, rows, lanes
