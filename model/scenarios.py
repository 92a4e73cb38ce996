import bisect
import itertools

import numpy as np

import pcc
import stimulus

WINDOW = 1024
SPACING = 128
MARGIN_DB = 3.0
ID_VALUE = pcc.ID_VALUE

# sample periods from the start of a ring packet to the register write in
# clk_core, for the earliest, nominal and latest bench timing
LATENCIES = (0, 48, 112)

NOMINAL_GAINS = (6000, 5200, 6800, 5600, 6400, 5000, 6200, 5800)
FULL_GAIN = 17000
AMPLITUDES = (0.32, 0.28, 0.36, 0.30, 0.26, 0.34, 0.30, 0.28)
SHORT_CHANNEL = (0.15, 1.0, 0.4)
DRIFT_CHANNEL = (0.15, 1.0, 0.5, 0.25)
EARLY_CHANNEL = (0.5, 1.0, 0.5, 0.25)
LATE_CHANNEL = (0.25, 0.5, 1.0, 0.5)

MU = 0x2000
LOOP_CFG = 0xC0C00
CTRL_ADAPT_LOOP = 0x3
CTRL_ADAPT = 0x1

# overloaded receive codes: (0 for I or 1 for Q, value)
CLIP_CODES = ((0, -2048), (0, 2047), (1, -2048), (1, 2047))

# TOP_STATUS with the FIFO running and no sticky error
STATUS_RUNNING = 0x2

# event kinds of the testbench file
EVENT_WRITE = 0x01
EVENT_READ_VALUE = 0x02
EVENT_READ_LANE = 0x03
EVENT_SEED = 0x10
EVENT_GAIN = 0x11
EVENT_RESET = 0x20
EVENT_END = 0xFF
DOMAINS = {"core": 0, "tx": 1, "ring": 2}


class Path:
    def __init__(self, delay, taps, amplitude, phases, im3=0.25):
        self.delay = delay
        self.drift = []
        self.changes = []
        self.taps = [amplitude * weight * np.exp(1j * phase) for weight, phase in zip(taps, phases)]
        self.im3 = im3 * amplitude * np.exp(1j * phases[-1])


class Scenario:
    def __init__(self, name, number, length, summary):
        self.name = name
        self.number = number
        self.length = length
        self.summary = summary
        self.seeds = [0x9E3779B9 ^ (number << 16) ^ (lane * 0x01000193) for lane in range(pcc.LANES)]
        self.modes = [(lane % 4) | (stimulus.MODE_QPSK if lane % 2 else 0) for lane in range(pcc.LANES)]
        self.gains = [[(0, NOMINAL_GAINS[lane])] for lane in range(pcc.LANES)]
        rng = np.random.default_rng(1000 + number)
        self.phases = rng.uniform(0, 2 * np.pi, (pcc.LANES, 5))
        self.paths = [None] * pcc.LANES
        self.remote_db = -30.0
        self.noise_db = -40.0
        self.events = []
        self.checks = []
        self.clips = []

    def path(self, lane, delay, taps=SHORT_CHANNEL):
        self.paths[lane] = Path(delay, taps, AMPLITUDES[lane], self.phases[lane])
        return self.paths[lane]

    def write(self, period, hop, address, value):
        self.events.append((period, EVENT_WRITE, hop, address, value))

    def read_value(self, period, hop, address, value):
        self.events.append((period, EVENT_READ_VALUE, hop, address, value))

    # the expected value is filled in from the model's rx_overload
    def read_status(self, period):
        self.events.append((period, EVENT_READ_VALUE, 0, pcc.TOP_STATUS, None))

    def clip(self, period, codes, count=1):
        for k in range(count):
            self.clips.append((period + k, codes[k % len(codes)]))

    def read_lane(self, period, lane, address):
        self.events.append((period, EVENT_READ_LANE, lane + 1, address, 0))

    def reset(self, period, domain, length):
        self.events.append((period, EVENT_RESET, DOMAINS[domain], 0, length))

    def configure(self, start, lanes, delays, ctrl=CTRL_ADAPT_LOOP, loop_cfg=LOOP_CFG):
        mask = sum(1 << lane for lane in lanes)
        period = start
        self.write(period, 0, pcc.TOP_LANE_CLK_EN, mask)
        period += SPACING
        self.write(period, 0, pcc.TOP_MU, MU)
        period += SPACING
        for lane in lanes:
            self.write(period, lane + 1, pcc.LANE_CTRL, ctrl)
            period += SPACING
            self.write(period, lane + 1, pcc.LANE_DELAY, delays[lane])
            period += SPACING
            if loop_cfg != pcc.LOOP_CFG_RESET:
                self.write(period, lane + 1, pcc.LANE_LOOP_CFG, loop_cfg)
                period += SPACING
        period = max(period, start + pcc.HISTORY + SPACING)
        self.write(period, 0, pcc.TOP_LANE_ACTIVE, mask)
        return period + SPACING

    def final_reads(self, lanes, status=False, coefficients=(), taps=6):
        period = self.length - SPACING * (len(lanes) * (2 if status else 1) + 1)
        period -= SPACING * len(coefficients) * (2 * taps + 4)
        for lane in lanes:
            self.read_lane(period, lane, pcc.LANE_DELAY)
            period += SPACING
            if status:
                self.read_lane(period, lane, 0x03)
                period += SPACING
        for lane in coefficients:
            for address in list(range(0x10, 0x10 + 2 * taps)) + [0x20, 0x21, 0x22, 0x23]:
                self.read_lane(period, lane, address)
                period += SPACING
        return period

    def check(self, first, last, kind="min"):
        self.checks.append((first, last, kind))


def default_delays(scenario, echo_delays, offsets):
    written = []
    for lane in range(pcc.LANES):
        scenario.path(lane, echo_delays[lane])
        written.append(echo_delays[lane] - 1 + offsets[lane])
    return written


def build(params):
    taps = params.taps
    d_min = params.d_min
    d_max = params.d_max
    scenarios = []
    all_lanes = list(range(pcc.LANES))
    spread = (40, 97, 233, 377, 512, 655, 901, 1187)
    offsets = (0, 1, -1, 0, 1, 0, -1, 1)

    # every lane adapting, sustained
    s = Scenario("workload", 1, 20480, "all eight lanes adapting with the loop on")
    delays = default_delays(s, spread, offsets)
    s.configure(64, all_lanes, delays)
    s.final_reads(all_lanes)
    s.check(6, 19)
    scenarios.append(s)

    # no lane enabled
    s = Scenario("idle", 2, 4096, "no lane clock enabled, active bits set")
    default_delays(s, spread, offsets)
    s.write(256, 0, pcc.TOP_LANE_ACTIVE, 0xFF)
    s.write(256 + SPACING, 0, pcc.TOP_MU, MU)
    scenarios.append(s)

    # echo at the lowest delay; writes below the limit are clamped
    s = Scenario("delay_min", 3, 12288, "every lane at D_MIN, loop off")
    for lane in all_lanes:
        s.path(lane, d_min + 1)
    delays = [d_min - 4 if lane % 2 else d_min for lane in all_lanes]
    s.configure(64, all_lanes, delays, ctrl=CTRL_ADAPT)
    s.final_reads(all_lanes)
    s.check(6, 11)
    scenarios.append(s)

    # echo at the highest delay; writes above the limit are clamped
    s = Scenario("delay_max", 4, 12288, "every lane at D_MAX, loop off")
    for lane in all_lanes:
        s.path(lane, d_max + 1)
    delays = [d_max + 100 if lane % 2 else d_max for lane in all_lanes]
    s.configure(64, all_lanes, delays, ctrl=CTRL_ADAPT)
    s.final_reads(all_lanes)
    s.check(6, 11)
    scenarios.append(s)

    # echo drifting beyond each limit, lanes 0-3 low and 4-7 high
    s = Scenario("loop_limits", 5, 12288, "echo drifts past D_MIN (lanes 0-3) and D_MAX (lanes 4-7)")
    delays = []
    for lane in all_lanes:
        if lane < 4:
            final, direction, channel = d_min, -1, EARLY_CHANNEL
        else:
            final, direction, channel = d_max + taps - 3, 1, LATE_CHANNEL
        start = final - 4 * direction
        path = s.path(lane, start, channel)
        for step in range(4):
            path.drift.append((4096 + 1536 * step + 97 * lane, start + direction * (step + 1)))
        delays.append(start - 1)
    s.configure(64, all_lanes, delays)
    s.final_reads(all_lanes, status=True)
    s.check(10, 11)
    scenarios.append(s)

    # echo delay drifting through several steps
    s = Scenario("drift", 6, 20480, "echo delay steps by one sample four times per lane")
    delays = []
    for lane in all_lanes:
        path = s.path(lane, spread[lane], DRIFT_CHANNEL)
        direction = 1 if lane < 4 else -1
        for step in range(4):
            period = 6000 + 3072 * step + 97 * lane
            path.drift.append((period, spread[lane] + direction * (step + 1)))
        delays.append(spread[lane] - 1)
    s.configure(64, all_lanes, delays)
    s.final_reads(all_lanes)
    s.check(6, 19)
    scenarios.append(s)

    # carrier 3 from zero power to full scale
    s = Scenario("power_step", 7, 20480, "carrier 3 silent, then at full scale from period 8192")
    delays = default_delays(s, spread, offsets)
    s.gains[3] = [(0, 0), (8192, FULL_GAIN)]
    s.configure(64, all_lanes, delays)
    s.final_reads(all_lanes, coefficients=[3], taps=taps)
    s.check(6, 7)
    s.check(9, 19)
    scenarios.append(s)

    # one lane of a column disabled, the other adapting
    s = Scenario("column", 8, 20480, "lanes 0, 2 and 3 off, their column partners adapting")
    delays = default_delays(s, spread, offsets)
    enabled = [1, 4, 5, 6, 7]
    for lane in (0, 2, 3):
        s.gains[lane] = [(0, 0)]
        s.paths[lane] = None
    s.configure(64, enabled, delays)
    s.final_reads(enabled)
    s.check(6, 19)
    scenarios.append(s)

    # full-scale input, then every echo path inverted
    s = Scenario("full_scale", 9, 20480, "full-scale carriers, echo paths inverted at period 12288")
    delays = default_delays(s, spread, offsets)
    for lane in all_lanes:
        s.gains[lane] = [(0, FULL_GAIN - 300 * lane)]
        s.paths[lane].changes.append((12288, -1.0))
    s.configure(64, all_lanes, delays)
    s.final_reads(all_lanes)
    s.check(7, 11)
    s.check(12, 12, "max")
    s.check(15, 19)
    scenarios.append(s)

    # lane 2 disabled and re-enabled in mid-traffic
    s = Scenario("reenable", 10, 20480, "lane 2 stopped at period 8192 and restarted at 11264")
    delays = default_delays(s, spread, offsets)
    s.configure(64, all_lanes, delays)
    s.write(8192, 0, pcc.TOP_LANE_ACTIVE, 0xFB)
    s.write(8192 + SPACING, 0, pcc.TOP_LANE_CLK_EN, 0xFB)
    s.write(11264, 0, pcc.TOP_LANE_CLK_EN, 0xFF)
    s.write(11264 + 11 * SPACING, 0, pcc.TOP_LANE_ACTIVE, 0xFF)
    s.final_reads(all_lanes)
    s.check(6, 7)
    s.check(8, 11, "max")
    s.check(14, 19)
    scenarios.append(s)

    # adaptation off in mid-block while the echo changes, then on again
    s = Scenario("adapt_toggle", 11, 20480, "adaptation off at 8205, echo rotated at 9216, on at 12305")
    delays = default_delays(s, spread, offsets)
    s.configure(64, all_lanes, delays)
    for lane in all_lanes:
        s.write(8205 + SPACING * lane, lane + 1, pcc.LANE_CTRL, 0)
        s.paths[lane].changes.append((9216, 1j))
        s.write(12305 + SPACING * lane, lane + 1, pcc.LANE_CTRL, CTRL_ADAPT_LOOP)
    s.final_reads(all_lanes)
    s.check(6, 8)
    s.check(9, 11, "max")
    s.check(15, 19)
    scenarios.append(s)

    # one clock domain reset in mid-traffic
    for number, domain, length in ((12, "core", 32), (13, "tx", 16), (14, "ring", 16)):
        s = Scenario("reset_" + domain, number, 20480, "%s reset at period 8192" % domain)
        delays = default_delays(s, spread, offsets)
        s.configure(64, all_lanes, delays)
        s.reset(8192, domain, length)
        s.read_value(8192 + length, 0, 0x00, ID_VALUE)
        if domain == "core":
            s.configure(8192 + length + SPACING, all_lanes, delays)
        s.final_reads(all_lanes)
        s.check(6, 7)
        s.check({"core": 13, "tx": 11, "ring": 8}[domain], 19)
        scenarios.append(s)

    # clipped samples of each code, alone and in bursts, every lane adapting
    s = Scenario("overload", 15, 16384, "clipped receive samples of each code, alone and in bursts of 24 and 320")
    delays = default_delays(s, spread, offsets)
    s.configure(64, all_lanes, delays)
    s.read_status(5120)
    period = 6144
    for count in (1, 24):
        for code in range(len(CLIP_CODES)):
            s.clip(period + 7, (code,), count)
            s.read_status(period + SPACING)
            s.write(period + 2 * SPACING, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
            s.read_status(period + 3 * SPACING)
            period += 4 * SPACING
    s.clip(period + 100, (0, 3, 1, 2), 10 * pcc.BLOCK)
    s.read_status(period + 4 * SPACING)
    s.final_reads(all_lanes)
    s.check(6, 15)
    scenarios.append(s)

    # clips in the first period after a core reset and after a tx reset
    s = Scenario("overload_reset", 16, 20480, "clipped samples right after a core reset and a tx reset")
    delays = default_delays(s, spread, offsets)
    s.configure(64, all_lanes, delays)
    s.clip(4500, (2,))
    s.read_status(4500 + SPACING)
    s.reset(5120, "core", 32)
    s.clip(5152, (0,))
    s.read_value(5152, 0, 0x00, ID_VALUE)
    s.read_status(5152 + SPACING)
    s.write(5152 + 2 * SPACING, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
    s.read_status(5152 + 3 * SPACING)
    s.clip(5700, (1,))
    s.read_status(5700 + SPACING)
    s.reset(6144, "core", 32)
    s.read_value(6176, 0, 0x00, ID_VALUE)
    s.read_status(6176 + SPACING)
    s.configure(6176 + 2 * SPACING, all_lanes, delays)
    s.reset(16384, "tx", 16)
    s.clip(16400, (3,), 3)
    s.read_status(16400 + SPACING)
    s.write(16400 + 2 * SPACING, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
    s.read_status(16400 + 3 * SPACING)
    s.final_reads(all_lanes)
    s.check(12, 15)
    s.check(19, 19)
    scenarios.append(s)

    # write one to clear, with no lane enabled; every code sets the flag
    # from clear, and writes of bit 3 to other registers leave it set
    s = Scenario("overload_clear", 17, 17408, "rx_overload set by clips and cleared by writes of bit 3,"
                 " then lane 1 adapting alone")
    default_delays(s, spread, offsets)
    s.read_value(128, 0, 0x00, ID_VALUE)
    s.read_status(256)
    s.clip(512, (0,))
    s.read_status(512 + SPACING)
    s.write(768, 0, pcc.TOP_STATUS, 0x7)
    s.read_status(768 + SPACING)
    s.write(1024, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
    s.read_status(1024 + SPACING)
    s.write(1280, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
    s.read_status(1280 + SPACING)
    s.clip(1600, (3,))
    s.read_status(1600 + SPACING)
    period = 1856
    for address, value in ((0x07, 0xFFFFFFFF), (0x00, 0x8), (0x03, 0x8), (pcc.TOP_LANE_ACTIVE, 0x8)):
        s.write(period, 0, address, value)
        period += SPACING
    s.read_status(period)
    s.write(2496, 0, pcc.TOP_STATUS, 0xFFFFFFFF)
    s.read_status(2496 + SPACING)
    for first, codes, count in ((2800, (1,), 1), (3400, (2, 0), 40), (4200, (2,), 1)):
        s.clip(first, codes, count)
        s.read_status(first + count + SPACING)
        s.write(first + count + 2 * SPACING, 0, pcc.TOP_STATUS, pcc.STATUS_OVERLOAD)
        s.read_status(first + count + 3 * SPACING)

    # lane 1 adapting alone, whose block power is then the only one in the
    # step normalizer's queue. The other carriers fall silent as it opens,
    # and it stops again before the last window, which is exact. With the
    # loop off, a delay one below the echo's keeps the first channel tap in
    # the window at either FIFO latency.
    for lane in all_lanes:
        if lane != 1:
            s.gains[lane].append((6144, 0))
    s.configure(6144, [1], [spread[lane] - 1 for lane in all_lanes], ctrl=CTRL_ADAPT)
    s.write(15360 + SPACING, 0, pcc.TOP_LANE_ACTIVE, 0)
    s.write(15360 + 2 * SPACING, 0, pcc.TOP_LANE_CLK_EN, 0)
    s.check(10, 14)
    scenarios.append(s)

    for s in scenarios:
        s.events.sort(key=lambda event: event[0])
    return scenarios


def reference(scenario):
    x_i = np.zeros((pcc.LANES, scenario.length), np.int64)
    x_q = np.zeros((pcc.LANES, scenario.length), np.int64)
    for lane in range(pcc.LANES):
        x_i[lane], x_q[lane] = stimulus.carrier(scenario.seeds[lane], scenario.modes[lane],
                                                scenario.gains[lane], scenario.length)
    return x_i, x_q


def receive(scenario, x_i, x_q, fifo_latency):
    length = scenario.length
    rng = np.random.default_rng(2000 + scenario.number)
    total = np.zeros(length, complex)
    echo_power = []
    for lane, path in enumerate(scenario.paths):
        if path is None:
            continue
        delays = np.full(length, path.delay + fifo_latency, np.int64)
        for period, value in path.drift:
            delays[period:] = value + fifo_latency
        factors = np.ones(length, complex)
        for period, value in path.changes:
            factors[period:] = value
        signal = stimulus.echo(x_i[lane], x_q[lane], delays, path.taps, path.im3, factors)
        total += signal
        echo_power.append(np.mean(np.abs(signal[length // 2:]) ** 2))
    reference_power = sum(echo_power) if echo_power else 1e-3
    total += stimulus.shaped_noise(rng, length, reference_power * 10 ** (scenario.remote_db / 10))
    noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    total += noise * np.sqrt(reference_power * 10 ** (scenario.noise_db / 10) / 2)
    rx = stimulus.quantize(total)
    for period, code in scenario.clips:
        part, value = CLIP_CODES[code]
        rx[part][period] = value
    return rx


def timeline(scenario, latency):
    """Events as the model sees them, for one bench timing."""
    line = pcc.Timeline(scenario.length)
    for period, kind, hop, address, value in scenario.events:
        if kind == EVENT_WRITE:
            line.write(period + latency, hop, address, value)
        elif kind == EVENT_RESET and hop == DOMAINS["core"]:
            line.core_reset(period, value)
        elif kind == EVENT_RESET and hop == DOMAINS["tx"]:
            line.tx_reset(period + latency // 16, value, 4 + latency // 8)
    return line


def variants(scenario, fifo_latency):
    """(label, latency, F of each stretch between FIFO restarts, restart
    periods) of every model run."""
    switches = [period for period, kind, hop, address, value in scenario.events
                if kind == EVENT_RESET and hop in (DOMAINS["core"], DOMAINS["tx"])]
    runs = []
    for f in (fifo_latency, fifo_latency + 1):
        for latency in LATENCIES:
            runs.append(("F=%d t+%d" % (f, latency), latency, (f,) * (len(switches) + 1), switches))
    for choice in itertools.product((fifo_latency, fifo_latency + 1), repeat=len(switches) + 1):
        if len(set(choice)) > 1:
            runs.append(("F=" + ">".join("%d" % f for f in choice), LATENCIES[1], choice, switches))
    return runs


def aligned(port_i, port_q, fs, switches):
    """Reference samples x[n] = port[n - F] as the FIFO delivers them."""
    length = port_i.shape[1]
    f = np.full(length, fs[0], np.int64)
    for switch, value in zip(switches, fs[1:]):
        f[switch:] = value
    index = np.arange(length) - f
    keep = index >= 0
    x_i = np.where(keep, port_i[:, np.maximum(index, 0)], 0)
    x_q = np.where(keep, port_q[:, np.maximum(index, 0)], 0)
    return x_i, x_q


def window_energy(result, rx_i, rx_q, windows):
    rx_energy = np.zeros(windows, np.int64)
    cancel_energy = np.zeros(windows, np.int64)
    for w in range(windows):
        part = slice(w * WINDOW, (w + 1) * WINDOW)
        used = result.valid[part]
        rx_energy[w] = int(((rx_i[part] ** 2 + rx_q[part] ** 2) * used).sum())
        cancel_energy[w] = int(((result.cancel_i[part] ** 2 + result.cancel_q[part] ** 2) * used).sum())
    return rx_energy, cancel_energy


def erle_db(rx_energy, cancel_energy):
    with np.errstate(divide="ignore"):
        return np.where(cancel_energy > 0, 10 * np.log10(np.maximum(rx_energy, 1) / np.maximum(cancel_energy, 1)), 99.0)


def simulate(scenario, params, fifo_latency):
    port_i, port_q = reference(scenario)
    rx_i, rx_q = receive(scenario, port_i, port_q, fifo_latency)
    windows = scenario.length // WINDOW
    outcome = dict(port_i=port_i, port_q=port_q, rx_i=rx_i, rx_q=rx_q, runs=[])
    for label, latency, fs, switches in variants(scenario, fifo_latency):
        x_i, x_q = aligned(port_i, port_q, fs, switches)
        result = pcc.run(params, x_i, x_q, rx_i, rx_q, np.ones(scenario.length, bool),
                         timeline(scenario, latency))
        rx_energy, cancel_energy = window_energy(result, rx_i, rx_q, windows)
        result.rx_energy = rx_energy
        result.cancel_energy = cancel_energy
        result.erle = erle_db(rx_energy, cancel_energy)
        result.label = label
        outcome["runs"].append(result)
    return outcome


def last_write(scenario, hop, address):
    value = None
    for period, kind, event_hop, event_address, data in scenario.events:
        if kind == EVENT_WRITE and event_hop == hop and event_address == address:
            value = data
    return value


def expectations(scenario, params, outcome):
    """Window bounds and final lane figures over every model run."""
    runs = outcome["runs"]
    windows = scenario.length // WINDOW
    erle = np.array([run.erle for run in runs])
    rx_energy = runs[0].rx_energy
    rows = []
    for w in range(windows):
        flags = 0
        lower = upper = None
        for first, last, kind in scenario.checks:
            if first <= w <= last and kind == "min":
                flags |= 1
                lower = erle[:, w].min() - MARGIN_DB
            if first <= w <= last and kind == "max":
                flags |= 2
                upper = erle[:, w].max() + MARGIN_DB
        part = slice(w * WINDOW, (w + 1) * WINDOW)
        if not any(run.active[:, part].any() for run in runs):
            flags |= 4
        cancel_max = int(rx_energy[w] * 10 ** (-lower / 10)) if lower is not None else 0
        cancel_min = int(np.ceil(rx_energy[w] * 10 ** (-upper / 10))) if upper is not None else 0
        rows.append(dict(window=w, flags=flags, rx_energy=int(rx_energy[w]),
                         cancel_max=cancel_max, cancel_min=cancel_min,
                         lower=lower, upper=upper, erle=erle[:, w]))

    reads = [event for event in scenario.events if event[1] == EVENT_READ_LANE]
    first_read = min((event[0] for event in reads), default=scenario.length)
    lanes = []
    for lane in range(pcc.LANES):
        addresses = {event[3] for event in reads if event[2] == lane + 1}
        entry = dict(flags=0, delay_lo=0, delay_hi=0, status=0, coef_bound=0)
        tail = slice(min(first_read, scenario.length - pcc.BLOCK) // pcc.BLOCK, scenario.length // pcc.BLOCK)
        delays = np.concatenate([run.history["delay"][tail, lane] for run in runs])
        lo, hi = int(delays.min()), int(delays.max())
        ctrl = last_write(scenario, lane + 1, pcc.LANE_CTRL) or 0
        at_limit = lo == hi and lo in (params.d_min, params.d_max)
        if ctrl & 2 and not at_limit:
            lo = max(params.d_min, lo - 1)
            hi = min(params.d_max, hi + 1)
        if pcc.LANE_DELAY in addresses:
            entry.update(flags=entry["flags"] | 1, delay_lo=lo, delay_hi=hi)
        status = {int(run.at_min[lane]) | (int(run.at_max[lane]) << 1) for run in runs}
        if 0x03 in addresses and len(status) == 1:
            entry.update(flags=entry["flags"] | 2, status=status.pop())
        if any(address >= 0x10 for address in addresses):
            peak = max(int(run.history["coef_peak"][tail, lane].max()) for run in runs)
            entry.update(flags=entry["flags"] | 4, coef_bound=min((1 << 17) - 2, int(peak * 1.25) + 1))
        lanes.append(entry)
    return rows, lanes


def status_reads(scenario, outcome):
    """TOP_STATUS reads with the value that every model run gives over the
    periods in which the bench's read can reach clk_core."""
    events = []
    for event in scenario.events:
        period, kind, hop, address, value = event
        if kind == EVENT_READ_VALUE and value is None:
            seen = set()
            for run in outcome["runs"]:
                seen.update(run.rx_overload[period:period + LATENCIES[-1] + 1].tolist())
            if len(seen) != 1:
                raise ValueError("%s: TOP_STATUS read in period %d meets a change of rx_overload"
                                 % (scenario.name, period))
            value = STATUS_RUNNING | (pcc.STATUS_OVERLOAD if seen.pop() else 0)
            event = (period, kind, hop, address, value)
        events.append(event)
    return events


def _evaluate(task):
    scenario, params, fifo_latency = task
    outcome = simulate(scenario, params, fifo_latency)
    rows, lanes = expectations(scenario, params, outcome)
    scenario.events = status_reads(scenario, outcome)
    for run in outcome["runs"]:
        del run.cancel_i, run.cancel_q, run.history["adapting"]
    return scenario, outcome, rows, lanes


def evaluate(params, fifo_latency, names=None, workers=4):
    tasks = [(s, params, fifo_latency) for s in build(params) if not names or s.name in names]
    if workers > 1:
        import multiprocessing
        with multiprocessing.Pool(workers) as pool:
            return pool.map(_evaluate, tasks)
    return [_evaluate(task) for task in tasks]


# Scenarios of the clock-gating bench. Its cancelled outputs and register
# reads are compared bit for bit. The bench starts each packet of the events
# so that its node completes the access in the cycle after the clk_core edge
# that takes receive sample P + RING_AIM + 4p, for a packet of period P at
# ring hop p, and the model takes the access at that sample plus
# ACCESS_SAMPLE. Events whose sample the bench does not fix (a FIFO restart,
# the end of the refill that follows it, a write in the first ring cycle
# after a reset) lie in a stretch without valid receive samples, and every
# model run below, over the whole range of those samples, must give the same
# compared values.
RING_AIM = 48
ACCESS_SAMPLE = 6
GATING_LATENCIES = (12, 24, 72)
GATING_RESTARTS = (2, 10, 20)
GATING_SLACK = 32

# a read must find its register unchanged this many samples either side
READ_MARGIN = 2

# Periods of the aimed closes. Every lane sends its block power 53 cycles
# after the first edge of a block, and a lane gate closes 28 cycles after
# the access that clears its enable, so a write of period 28 (mod 32) closes
# a lane with its power_valid at 1, and one cycle later with its power just
# taken.
QUEUE_CLOSE = 4124
FROZEN_CLOSE = 4124
FROZEN_REOPEN = 4624
REENABLE_CLEAR = 4080
LATE_SAMPLE = 0
EVENT_WRITE_FIRST = 0x04
EVENT_WRITE_LATE = 0x05
EVENT_READ_REFUSED = 0x06
COEF_ADDRESSES = (0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x20, 0x21, 0x22, 0x23)


class GatingScenario(Scenario):
    def __init__(self, name, number, length, summary):
        super().__init__(name, number, length, summary)
        self.valid = np.ones(length, bool)

    # no valid receive sample from two blocks before the earliest sample at
    # which an event can act to one block after the latest, so that no
    # gradient meets it and every update before it has been applied
    def gap(self, period, lo=GATING_LATENCIES[0], hi=GATING_LATENCIES[-1] + GATING_SLACK):
        first = (period + lo) // pcc.BLOCK * pcc.BLOCK - 2 * pcc.BLOCK
        last = -(-(period + hi) // pcc.BLOCK) * pcc.BLOCK + pcc.BLOCK
        self.valid[max(0, first):last] = False

    # a write whose access completes one clk_core cycle after an ordinary one's
    def write_late(self, period, hop, address, value):
        self.events.append((period, EVENT_WRITE_LATE, hop, address, value))

    def write_first(self, period, hop, address, value):
        self.events.append((period, EVENT_WRITE_FIRST, hop, address, value))

    # the expected value comes from the model
    def read_exact(self, period, hop, address):
        self.events.append((period, EVENT_READ_VALUE, hop, address, None))

    def read_refused(self, period, hop, address):
        self.events.append((period, EVENT_READ_REFUSED, hop, address, 0))

    def read_set(self, period, lane, addresses=COEF_ADDRESSES):
        for address in addresses:
            self.read_exact(period, lane + 1, address)
            period += SPACING
        return period

    def activate(self, period, mask):
        self.write(period, 0, pcc.TOP_LANE_ACTIVE, mask)
        return period + SPACING


def gating_configure(scenario, start, lanes, delays, ctrl=CTRL_ADAPT):
    """LANE_CLK_EN, MU, CTRL and DELAY of each lane, then LANE_ACTIVE once the
    histories are refilled; returns the period after the last write."""
    mask = sum(1 << lane for lane in lanes)
    period = start
    scenario.write(period, 0, pcc.TOP_LANE_CLK_EN, mask)
    period += SPACING
    scenario.write(period, 0, pcc.TOP_MU, MU)
    period += SPACING
    for lane in lanes:
        scenario.write(period, lane + 1, pcc.LANE_CTRL, ctrl)
        period += SPACING
        scenario.write(period, lane + 1, pcc.LANE_DELAY, delays[lane])
        period += SPACING
    period = max(period, start + pcc.HISTORY + SPACING)
    return scenario.activate(period, mask)


def build_gating(params):
    scenarios = []
    spread = (40, 97, 233, 377, 512, 655, 901, 1187)
    offsets = (0, 1, -1, 0, 1, 0, -1, 1)

    # R19: the last lane of a column, both lanes of a column and the last
    # lanes of all cleared by one write each, with their active bits left set
    s = GatingScenario("gate_flush", 18, 12288, "column and spine stages closed by single LANE_CLK_EN writes")
    delays = default_delays(s, spread, offsets)
    s.paths[5] = None
    enabled = [0, 1, 2, 3, 4, 6, 7]
    mask = sum(1 << lane for lane in enabled)
    gating_configure(s, 64, enabled, delays)
    mask &= ~0x02
    s.write(4608, 0, pcc.TOP_LANE_CLK_EN, mask)
    mask &= ~0x44
    s.write(6144, 0, pcc.TOP_LANE_CLK_EN, mask)
    s.write(7680, 0, pcc.TOP_LANE_CLK_EN, 0)
    s.read_exact(7680 + 2 * SPACING, 0, 0x03)
    s.read_refused(7680 + 3 * SPACING, 4, pcc.LANE_CTRL)
    # reopened half a block off the grid, so that the refill ends clear of a
    # block boundary
    s.write(8720, 0, pcc.TOP_LANE_CLK_EN, 0x46)
    s.read_exact(8720 + 2 * SPACING, 0, 0x03)
    scenarios.append(s)

    # R20: lane 2's clock enable cleared alone while lane 6 adapts; every set
    # read back, lane 2's while its gate is open again and it refills
    s = GatingScenario("gate_enable_alone", 19, 12288, "lane 2's clock enable cleared alone, active bit left set")
    delays = default_delays(s, spread, offsets)
    gating_configure(s, 64, list(range(pcc.LANES)), delays)
    s.write(4096, 0, pcc.TOP_LANE_CLK_EN, 0xFB)
    period = 6144
    s.read_exact(period, 0, 0x03)
    s.read_exact(period + SPACING, 0, pcc.TOP_LANE_ACTIVE)
    s.read_refused(period + 2 * SPACING, 3, pcc.LANE_CTRL)
    s.read_set(period + 3 * SPACING, 6)
    s.write(8464, 0, pcc.TOP_LANE_CLK_EN, 0xFF)
    s.read_exact(8464 + SPACING, 0, 0x03)
    s.read_set(8464 + 2 * SPACING, 2, COEF_ADDRESSES[:8])
    scenarios.append(s)

    # R21: lane 3 stopped in order and lane 0 by its clock enable alone,
    # each restarted after a gap that is not a multiple of the history
    s = GatingScenario("gate_history_gap", 20, 12288, "lanes 3 and 0 restarted after gaps of 1,931 and 700 samples")
    delays = default_delays(s, spread, offsets)
    gating_configure(s, 64, list(range(pcc.LANES)), delays)
    s.write(4096, 0, pcc.TOP_LANE_ACTIVE, 0xF7)
    s.write(4224, 0, pcc.TOP_LANE_CLK_EN, 0xF7)
    s.write(4480, 0, pcc.TOP_LANE_CLK_EN, 0xF6)
    s.write(4480 + 700, 0, pcc.TOP_LANE_CLK_EN, 0xF7)
    s.write(4224 + 1931, 0, pcc.TOP_LANE_CLK_EN, 0xFF)
    s.read_exact(4224 + 1931 + SPACING, 0, 0x03)

    # activated on the 128-period grid, clear of a block boundary, because
    # the model takes activation at block level
    s.activate(-(-(4224 + 1931 + pcc.HISTORY + SPACING) // SPACING) * SPACING, 0xFF)
    scenarios.append(s)

    # one domain reset with lanes closed, and a ring write in the first
    # cycle after it
    for number, domain, closed in ((21, "core", (2, 5, 6)), (22, "tx", (1, 5, 6)), (23, "ring", (3, 5, 7))):
        s = GatingScenario("gate_reset_" + domain, number, 10240, "%s reset at period 6144 with lanes %s closed"
                           % (domain, ", ".join("%d" % lane for lane in closed)))
        delays = default_delays(s, spread, offsets)
        gating_configure(s, 64, list(range(pcc.LANES)), delays)
        running = 0xFF & ~sum(1 << lane for lane in closed)
        s.write(3968, 0, pcc.TOP_LANE_CLK_EN, running)
        length = {"core": 32, "tx": 16, "ring": 16}[domain]
        s.reset(6144, domain, length)
        after = 6144 + length
        if domain == "core":
            # every register returns to reset: the lanes start again
            s.write_first(after, 0, pcc.TOP_LANE_CLK_EN, running)
            s.read_refused(after + SPACING, 3, pcc.LANE_CTRL)
            gating_configure(s, after + 2 * SPACING, [lane for lane in range(pcc.LANES) if running >> lane & 1],
                             delays)
        elif domain == "tx":
            # the histories refill, then the coefficients restart from zero
            s.gap(6144 - GATING_LATENCIES[0], hi=GATING_LATENCIES[0])
            s.write_first(after, 0, pcc.TOP_LANE_CLK_EN, running | 0x40)
            s.read_exact(after + SPACING, 0, pcc.TOP_LANE_CLK_EN)
            s.gap(after + pcc.HISTORY, lo=0, hi=GATING_RESTARTS[-1] + GATING_LATENCIES[-1] + GATING_SLACK)
        else:
            # lane 5 opens in the ring node's first cycle out of reset
            s.write_first(after, 0, pcc.TOP_LANE_CLK_EN, running | 0x20)
            s.gap(after + pcc.HISTORY)
            s.read_exact(after + 2 * SPACING, 0, 0x03)
        scenarios.append(s)

    # R22: the bench opens and closes single lanes on its own; no lane is
    # ever refilled, so every output equals its receive sample
    s = GatingScenario("gate_sweep", 24, 16384, "single lanes opened and closed by the bench, never refilled")
    default_delays(s, spread, offsets)
    s.write(64, 0, pcc.TOP_LANE_ACTIVE, 0xFF)
    s.write(64 + SPACING, 0, pcc.TOP_MU, MU)
    scenarios.append(s)

    # The last open lanes closed by one write whose access is aimed so that
    # every gate enable falls at the edge that captures the eight block
    # powers (the lanes' power_valid is 1 in the cycle before it), then an
    # idle window
    s = GatingScenario("gate_queue", 25, 6144, "every lane closed in the cycle of the block powers")
    delays = default_delays(s, spread, offsets)
    gating_configure(s, 64, list(range(pcc.LANES)), delays)
    s.write_late(QUEUE_CLOSE, 0, pcc.TOP_LANE_CLK_EN, 0)
    s.read_exact(QUEUE_CLOSE + 2 * SPACING, 0, 0x03)
    scenarios.append(s)

    # lane 5, the last open lane, closed so that its last clock edge raises
    # its power_valid, then reopened with its active bit still set
    s = GatingScenario("gate_frozen_power", 26, 8192, "lane 5 closed with power_valid at 1 and reopened")
    delays = default_delays(s, spread, offsets)
    gating_configure(s, 64, [1, 5], delays)
    s.write(3968, 0, pcc.TOP_LANE_CLK_EN, 0x20)
    s.write(FROZEN_CLOSE, 0, pcc.TOP_LANE_CLK_EN, 0)
    s.read_exact(FROZEN_CLOSE + 2 * SPACING, 0, 0x03)
    s.write(FROZEN_REOPEN, 0, pcc.TOP_LANE_CLK_EN, 0x20)
    s.read_exact(FROZEN_REOPEN + 2 * SPACING, 0, 0x03)
    s.write(7424, 0, pcc.TOP_LANE_CLK_EN, 0)
    scenarios.append(s)

    # lane 2, the only open lane, has its clock enable cleared and set again
    # by the next packet, while the bench keeps its gate from closing
    s = GatingScenario("gate_reenable", 27, 8192, "lane 2's clock enable cleared and set before its gate closed")
    delays = default_delays(s, spread, offsets)
    gating_configure(s, 64, [2], delays)
    s.write(REENABLE_CLEAR, 0, pcc.TOP_LANE_CLK_EN, 0)
    s.write(REENABLE_CLEAR + SPACING, 0, pcc.TOP_LANE_CLK_EN, 0x04)
    s.read_exact(REENABLE_CLEAR + 3 * SPACING, 0, 0x03)
    s.write(7424, 0, pcc.TOP_LANE_CLK_EN, 0)
    scenarios.append(s)

    for s in scenarios:
        s.events.sort(key=lambda event: event[0])
    return scenarios


def ring_hop(hop):
    """Place on the ring of an event's hop 0 (top level) or lane + 1."""
    return 0 if hop == 0 else (hop if hop <= 4 else 13 - hop)


def access_sample(period, hop):
    return period + RING_AIM + 4 * ring_hop(hop) + ACCESS_SAMPLE


def gating_timeline(scenario, latency, restart):
    line = pcc.Timeline(scenario.length)
    for period, kind, hop, address, value in scenario.events:
        if kind == EVENT_WRITE:
            line.write(access_sample(period, hop), hop, address, value)
        elif kind == EVENT_WRITE_LATE:
            line.write(access_sample(period, hop) + LATE_SAMPLE, hop, address, value)
        elif kind == EVENT_WRITE_FIRST:
            line.write(period + latency, hop, address, value)
        elif kind == EVENT_RESET and hop == DOMAINS["core"]:
            line.core_reset(period, value)
        elif kind == EVENT_RESET and hop == DOMAINS["tx"]:
            line.tx_reset(period, value, restart)
    return line


def register_value(scenario, result, state, timeline, hop, address, sample):
    """What a read of a register gives when it reaches clk_core at sample."""
    block = min(sample // pcc.BLOCK, result.history["delay"].shape[0] - 1)
    if hop == 0:
        if address == 0x00:
            return ID_VALUE
        if address in (pcc.TOP_LANE_CLK_EN, pcc.TOP_LANE_ACTIVE):
            value = 0
            for when, kind, event_hop, event_address, data in timeline.sorted_events():
                if when > sample:
                    break
                if kind == "core_reset":
                    value = 0
                elif kind == "write" and event_hop == 0 and event_address == address:
                    value = data & 0xFF
            return value
        if address == 0x03:
            gate, request, refilled, in_reset = state
            value = 0
            for lane in range(pcc.LANES):
                value |= int(gate[lane, sample]) << lane
                value |= int(refilled[lane, sample]) << (8 + lane)
                value |= int(result.active[lane, sample]) << (16 + lane)
            return value
    else:
        lane = hop - 1
        if address == pcc.LANE_DELAY:
            return int(result.history["delay"][block, lane])
        if 0x10 <= address < 0x24:
            tap = (address - 0x10) // 2 if address < 0x20 else scenario.taps + (address - 0x20) // 2
            part = result.history["set_i" if address % 2 == 0 else "set_q"]
            return int(part[block, lane, tap]) & 0xFFFFFFFF
    raise ValueError("%s: no model value for hop %d address 0x%02x" % (scenario.name, hop, address))


def segments(scenario):
    """Periods at which a core or tx reset restarts the FIFO, where its
    latency may change."""
    return [period for period, kind, hop, address, value in scenario.events
            if kind == EVENT_RESET and hop in (DOMAINS["core"], DOMAINS["tx"])]


def simulate_gating(task):
    scenario, params, fifo_latency = task
    scenario.taps = params.taps
    port_i, port_q = reference(scenario)
    rx_i, rx_q = receive(scenario, port_i, port_q, fifo_latency)
    switches = segments(scenario)
    has_tx = any(kind == EVENT_RESET and hop == DOMAINS["tx"] for _, kind, hop, _, _ in scenario.events)
    restarts = GATING_RESTARTS if has_tx else GATING_RESTARTS[:1]
    reads = [index for index, event in enumerate(scenario.events) if event[1] == EVENT_READ_VALUE]
    first_writes = any(kind == EVENT_WRITE_FIRST for _, kind, _, _, _ in scenario.events)
    latencies = GATING_LATENCIES if first_writes else GATING_LATENCIES[:1]
    choices = list(itertools.product((fifo_latency, fifo_latency + 1), repeat=len(switches) + 1))

    outputs = {}
    read_values = {}
    for fs in choices:
        x_i, x_q = aligned(port_i, port_q, fs, switches)
        for latency in latencies:
            for restart in restarts:
                label = "F=%s latency %d restart %d" % (">".join("%d" % f for f in fs), latency, restart)
                line = gating_timeline(scenario, latency, restart)
                result = pcc.run(params, x_i, x_q, rx_i, rx_q, scenario.valid, line, trace=True)
                state = pcc.lane_state(line)
                shown = result.valid
                values = []
                for index in reads:
                    period, kind, hop, address, value = scenario.events[index]
                    sample = access_sample(period, hop)
                    seen = {register_value(scenario, result, state, line, hop, address, near)
                            for near in range(sample - READ_MARGIN, min(scenario.length, sample + READ_MARGIN + 1))}
                    if len(seen) != 1:
                        raise ValueError("%s, %s: read of hop %d address 0x%02x in period %d meets a change"
                                         % (scenario.name, label, hop, address, period))
                    values.append(seen.pop())
                outputs[(fs, latency, restart)] = (shown, result.cancel_i, result.cancel_q, label)
                read_values[(fs, latency, restart)] = values

    # every run of one FIFO latency per stretch agrees with the first, and a
    # stretch depends only on its own latency
    bounds = [0] + switches + [scenario.length]
    expected = {}
    for f in (fifo_latency, fifo_latency + 1):
        base = outputs[((f,) * len(choices[0]), GATING_LATENCIES[0], restarts[0])]
        expected[f] = (base, read_values[((f,) * len(choices[0]), GATING_LATENCIES[0], restarts[0])])
    for key, (shown, cancel_i, cancel_q, label) in outputs.items():
        fs = key[0]
        for stretch, f in enumerate(fs):
            part = slice(bounds[stretch], bounds[stretch + 1])
            base_shown, base_i, base_q, base_label = expected[f][0]
            same = (np.array_equal(shown[part], base_shown[part])
                    and np.array_equal(np.where(shown[part], cancel_i[part], 0), np.where(shown[part], base_i[part], 0))
                    and np.array_equal(np.where(shown[part], cancel_q[part], 0), np.where(shown[part], base_q[part], 0)))
            if not same:
                differ = np.flatnonzero((shown[part] != base_shown[part]) | (shown[part] & (
                    (cancel_i[part] != base_i[part]) | (cancel_q[part] != base_q[part]))))
                raise ValueError("%s: %s differs from %s in period %d" % (
                    scenario.name, label, base_label, bounds[stretch] + differ[0]))
        for index, value in enumerate(read_values[key]):
            period = scenario.events[reads[index]][0]
            stretch = bisect.bisect_right(switches, period)
            if value != expected[fs[stretch]][1][index]:
                raise ValueError("%s: %s reads 0x%x in period %d, another run 0x%x" % (
                    scenario.name, label, value, period, expected[fs[stretch]][1][index]))
    return scenario, dict(port_i=port_i, port_q=port_q, rx_i=rx_i, rx_q=rx_q, expected=expected,
                          reads=reads, runs=len(outputs))


def evaluate_gating(params, fifo_latency, names=None, workers=4):
    tasks = [(s, params, fifo_latency) for s in build_gating(params) if not names or s.name in names]
    if workers > 1:
        import multiprocessing
        with multiprocessing.Pool(workers) as pool:
            return pool.map(simulate_gating, tasks)
    return [simulate_gating(task) for task in tasks]
