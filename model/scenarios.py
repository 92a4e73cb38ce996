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
    s = Scenario("overload_clear", 17, 6144, "rx_overload set by clips and cleared by writes of bit 3")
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
