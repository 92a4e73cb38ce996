import bisect

import numpy as np

LANES = 8
BLOCK = 32
HISTORY = 1280

# samples a history counts before it is refilled, D_MAX + 8 - 1, so that the
# first adapted block reads only samples written since the refill started
REFILL = 1291

# register reset values
MU_RESET = 0x0800
DELTA_RESET = 0x000400
LOOP_CFG_RESET = 0x40200

# top registers, hop 0
TOP_LANE_CLK_EN = 0x01
TOP_LANE_ACTIVE = 0x02
TOP_MU = 0x04
TOP_DELTA = 0x05
TOP_STATUS = 0x06
ID_VALUE = 0x50434302

# TOP_STATUS rx_overload, sticky, write one to clear
STATUS_OVERLOAD = 0x8

# lane registers, hops 1 to 8
LANE_CTRL = 0x00
LANE_DELAY = 0x01
LANE_LOOP_CFG = 0x02


def sat(value, bits):
    return np.minimum(np.maximum(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def im3_basis(xi, xq):
    p = (xi * xi + xq * xq) >> 11
    ui = sat((xi * p) >> 11, 12)
    uq = sat((xq * p) >> 11, 12)
    return ui, uq


def overloaded(rx_i, rx_q):
    """Receive samples with I or Q at either end of the 12-bit range."""
    limits = (-2048, 2047)
    return np.isin(rx_i, limits) | np.isin(rx_q, limits)


def step_size(power, mu, delta):
    denominator = power + delta
    if denominator == 0:
        return 65535
    return min(65535, (mu << 16) // denominator)


class Params:
    def __init__(self, taps=6, d_min=14, d_max=1250):
        if not 4 <= taps <= 8:
            raise ValueError("TAPS must be 4 to 8")
        if not 0 < d_min <= d_max < 2048:
            raise ValueError("delay limits outside the history")
        self.taps = taps
        self.d_min = d_min
        self.d_max = d_max


class Timeline:
    """Register writes and resets at the sample in which they reach clk_core."""

    def __init__(self, length):
        self.length = length
        self.events = []

    def write(self, sample, hop, address, value):
        self.events.append((sample, "write", hop, address, value))

    def core_reset(self, sample, length):
        if sample % BLOCK or length % BLOCK:
            raise ValueError("core reset must start and end on the block grid")
        self.events.append((sample, "core_reset", 0, 0, length))

    # the FIFO runs again restart_delay samples after the reset ends
    def tx_reset(self, sample, length, restart_delay):
        self.events.append((sample, "tx_reset", 0, restart_delay, length))

    def sorted_events(self):
        order = {"core_reset": 0, "tx_reset": 1, "write": 2}
        return sorted(self.events, key=lambda event: (event[0], order[event[1]]))


def activity(timeline):
    """Per-sample effective active bit of each lane and the core reset mask."""
    gate, request, refilled, in_reset = lane_state(timeline)
    return gate & request & refilled & ~in_reset, in_reset


def lane_state(timeline):
    """Per-sample gate, active request and refilled bits of each lane, as
    LANE_STATE and LANE_ACTIVE show them, and the core reset mask."""
    length = timeline.length
    gate = np.zeros((LANES, length), bool)
    request = np.zeros((LANES, length), bool)
    refilled = np.zeros((LANES, length), bool)
    in_reset = np.zeros(length, bool)
    restart = 0
    opened = [None] * LANES

    def refill_from(lane, start):
        refilled[lane, start:] = False
        refilled[lane, min(length, start + REFILL):] = True

    for sample, kind, hop, address, value in timeline.sorted_events():
        if kind == "core_reset":
            in_reset[sample:sample + value] = True
            restart = sample + value
            gate[:, sample:] = False
            request[:, sample:] = False
            refilled[:, sample:] = False
            opened = [None] * LANES
        elif kind == "tx_reset":
            restart = sample + value + address
            for lane in range(LANES):
                if opened[lane] is not None:
                    refilled[lane, sample:] = False
                    refill_from(lane, restart)
        elif kind == "write" and hop == 0 and address == TOP_LANE_CLK_EN:
            for lane in range(LANES):
                bit = (value >> lane) & 1
                if bit and opened[lane] is None:
                    opened[lane] = sample
                    gate[lane, sample:] = True
                    refill_from(lane, max(sample, restart))
                elif not bit and opened[lane] is not None:
                    opened[lane] = None
                    gate[lane, sample:] = False
                    refilled[lane, sample:] = False
        elif kind == "write" and hop == 0 and address == TOP_LANE_ACTIVE:
            for lane in range(LANES):
                request[lane, sample:] = bool((value >> lane) & 1)
    return gate, request, refilled, in_reset


def overload_flag(timeline, setting):
    """TOP_STATUS rx_overload after each sample. setting marks the accepted,
    overloaded samples. A write of bit 3 clears the flag and a core reset
    holds it clear, but a set in the sample of a clearing write wins."""
    length = setting.shape[0]
    clearing = np.zeros(length, bool)
    for sample, kind, hop, address, value in timeline.sorted_events():
        if sample >= length:
            continue
        if kind == "core_reset":
            clearing[sample:sample + value] = True
        elif kind == "write" and hop == 0 and address == TOP_STATUS and value & STATUS_OVERLOAD:
            clearing[sample] = True
    flag = np.zeros(length, bool)
    state = False
    last = 0
    for n in np.flatnonzero(setting | clearing):
        flag[last:n] = state
        state = bool(setting[n]) or (state and not clearing[n])
        last = n
    flag[last:] = state
    return flag


class Result:
    pass


def run(params, ref_i, ref_q, rx_i, rx_q, rx_valid, timeline, trace=False):
    """Cancelled output and lane state for reference samples x[n] (LANES, N)
    in the specification's indices and receive samples rx[n] (N,)."""
    taps = params.taps
    width = taps + 2
    length = rx_i.shape[0]
    blocks = length // BLOCK
    length = blocks * BLOCK

    active, in_reset = activity(timeline)
    events = timeline.sorted_events()
    event_index = 0

    # padded history so that negative indices read zero
    pad = params.d_max + taps + 4
    xi = np.zeros((LANES, pad + length), np.int64)
    xq = np.zeros((LANES, pad + length), np.int64)
    xi[:, pad:] = ref_i[:, :length]
    xq[:, pad:] = ref_q[:, :length]
    ui, uq = im3_basis(xi, xq)

    rx_i = np.asarray(rx_i[:length], np.int64)
    rx_q = np.asarray(rx_q[:length], np.int64)
    valid = np.asarray(rx_valid[:length], bool) & ~in_reset

    # an overloaded sample's error reaches the lanes as an empty sample's
    adapt_valid = valid & ~overloaded(rx_i, rx_q)

    # lane state
    coef_i = np.zeros((LANES, width), np.int64)
    coef_q = np.zeros((LANES, width), np.int64)
    delay = np.full(LANES, params.d_min, np.int64)
    run_sign = [0] * LANES
    run_count = [0] * LANES
    at_min = np.zeros(LANES, bool)
    at_max = np.zeros(LANES, bool)

    # updates of the last two blocks, applied two boundaries later
    last_i = np.zeros((LANES, width), np.int64)
    last_q = np.zeros((LANES, width), np.int64)
    last_valid = np.zeros(LANES, bool)
    before_i = np.zeros((LANES, width), np.int64)
    before_q = np.zeros((LANES, width), np.int64)
    before_valid = np.zeros(LANES, bool)

    def reset_registers():
        return dict(
            ctrl=[0] * LANES,
            loop_cfg=[LOOP_CFG_RESET] * LANES,
            delay_write=[None] * LANES,
        )

    registers = reset_registers()

    # the step uses MU and DELTA as they stand when the block has ended
    top_changes = []
    for sample, kind, hop, address, value in events:
        if kind == "core_reset":
            top_changes.append((sample, MU_RESET, DELTA_RESET))
        elif kind == "write" and hop == 0 and address in (TOP_MU, TOP_DELTA):
            mu, delta = top_changes[-1][1:] if top_changes else (MU_RESET, DELTA_RESET)
            if address == TOP_MU:
                mu = value & 0xFFFF
            else:
                delta = value & 0xFFFFFF
            top_changes.append((sample, mu, delta))
    change_times = [change[0] for change in top_changes]

    def top_at(sample):
        index = bisect.bisect_right(change_times, sample) - 1
        if index < 0:
            return MU_RESET, DELTA_RESET
        return top_changes[index][1], top_changes[index][2]

    cancel_i = np.zeros(length, np.int64)
    cancel_q = np.zeros(length, np.int64)
    history = dict(delay=np.zeros((blocks, LANES), np.int64),
                   adapting=np.zeros((blocks, LANES), bool),
                   coef_peak=np.zeros((blocks, LANES), np.int64))
    if trace:
        history["replica_i"] = np.zeros((LANES, length), np.int64)
        history["replica_q"] = np.zeros((LANES, length), np.int64)
        history["error_i"] = np.zeros(length, np.int64)
        history["error_q"] = np.zeros(length, np.int64)
        history["set_i"] = np.zeros((blocks, LANES, width), np.int64)
        history["set_q"] = np.zeros((blocks, LANES, width), np.int64)

    tap_offset = np.concatenate([np.arange(taps), np.arange(1, 3)])
    is_im3 = np.arange(width) >= taps
    sample_offset = np.arange(BLOCK)
    lane_rows = np.arange(LANES)[:, None, None]
    no_lanes = np.zeros(LANES, bool)

    for block in range(blocks):
        start = block * BLOCK
        stop = start + BLOCK

        # register events that reached clk_core by this boundary
        while event_index < len(events) and events[event_index][0] <= start:
            sample, kind, hop, address, value = events[event_index]
            event_index += 1
            if kind == "core_reset":
                registers = reset_registers()
                coef_i[:] = 0
                coef_q[:] = 0
                delay[:] = params.d_min
                run_sign = [0] * LANES
                run_count = [0] * LANES
                at_min[:] = False
                at_max[:] = False
                last_valid[:] = False
                before_valid[:] = False
            elif kind != "write":
                continue
            elif 1 <= hop <= LANES:
                lane = hop - 1
                if address == LANE_CTRL:
                    registers["ctrl"][lane] = value & 0x3
                elif address == LANE_DELAY:
                    registers["delay_write"][lane] = value & 0x7FF
                elif address == LANE_LOOP_CFG:
                    registers["loop_cfg"][lane] = value & 0xFFFFF

        lane_active = active[:, start:stop]
        previous = active[:, start - 1] if start > 0 else no_lanes
        whole = lane_active.all(1)

        # load the set of this block
        coef_i[:] = np.where(before_valid[:, None], sat(coef_i + before_i, 18), coef_i)
        coef_q[:] = np.where(before_valid[:, None], sat(coef_q + before_q, 18), coef_q)
        before_i, last_i = last_i, before_i
        before_q, last_q = last_q, before_q
        before_valid, last_valid = last_valid, before_valid
        last_valid[:] = False

        # activation clears the set, also where the bit rises inside the block
        rising = (lane_active[:, 0] & ~previous) | (lane_active[:, 1:] & ~lane_active[:, :-1]).any(1)
        coef_i[rising] = 0
        coef_q[rising] = 0
        before_valid[rising] = False

        # ring write of the delay, else a loop vote
        early = (np.abs(coef_i[:, 0]) + np.abs(coef_q[:, 0])).tolist()
        late = (np.abs(coef_i[:, taps - 1]) + np.abs(coef_q[:, taps - 1])).tolist()
        block_adapts = np.zeros(LANES, bool)
        for lane in range(LANES):
            ctrl = registers["ctrl"][lane]
            adapt_en = bool(ctrl & 1)
            loop_en = bool(ctrl & 2)
            written = registers["delay_write"][lane]
            if written is not None:
                registers["delay_write"][lane] = None
                delay[lane] = min(max(written, params.d_min), params.d_max)
                at_min[lane] = False
                at_max[lane] = False
                coef_i[lane] = 0
                coef_q[lane] = 0
                before_valid[lane] = False
                run_sign[lane] = 0
                run_count[lane] = 0
                adapt_en = False
            elif loop_en and lane_active[lane, 0]:
                threshold = registers["loop_cfg"][lane] & 0xFFFF
                hold = max(1, (registers["loop_cfg"][lane] >> 16) & 0xF)
                if early[lane] > late[lane] + threshold:
                    vote = -1
                elif late[lane] > early[lane] + threshold:
                    vote = 1
                else:
                    vote = 0
                if vote == 0 or vote != run_sign[lane]:
                    run_count[lane] = 0
                at_min[lane] &= vote < 0
                at_max[lane] &= vote > 0
                run_sign[lane] = vote
                if vote != 0:
                    run_count[lane] += 1
                if run_count[lane] >= hold:
                    run_count[lane] = 0
                    run_sign[lane] = 0
                    target = int(delay[lane]) + vote
                    if target < params.d_min:
                        at_min[lane] = True
                    elif target > params.d_max:
                        at_max[lane] = True
                    else:
                        delay[lane] = target
                        for part in (coef_i, coef_q):
                            fir = part[lane, :taps].copy()
                            im3 = part[lane, taps:].copy()
                            if vote > 0:
                                part[lane, :taps - 1] = fir[1:]
                                part[lane, taps - 1] = 0
                                part[lane, taps] = im3[1]
                                part[lane, taps + 1] = 0
                            else:
                                part[lane, 1:taps] = fir[:-1]
                                part[lane, 0] = 0
                                part[lane, taps + 1] = im3[0]
                                part[lane, taps] = 0
                        before_valid[lane] = False
            else:
                run_sign[lane] = 0
                run_count[lane] = 0
                at_min[lane] = False
                at_max[lane] = False
            block_adapts[lane] = adapt_en and whole[lane]

        # regressors of the block
        n = start + sample_offset
        index = pad + n[None, :, None] - delay[:, None, None] - tap_offset[None, None, :]
        regressor_i = np.where(is_im3, ui[lane_rows, index], xi[lane_rows, index])
        regressor_q = np.where(is_im3, uq[lane_rows, index], xq[lane_rows, index])

        # replicas, masked until the first rise inside the block
        acc_i = (np.einsum("lnt,lt->ln", regressor_i, coef_i)
                 - np.einsum("lnt,lt->ln", regressor_q, coef_q))
        acc_q = (np.einsum("lnt,lt->ln", regressor_q, coef_i)
                 + np.einsum("lnt,lt->ln", regressor_i, coef_q))
        replica_i = sat(acc_i >> 12, 18)
        replica_q = sat(acc_q >> 12, 18)
        if whole.all() and not rising.any():
            rise = None
        else:
            before_sample = np.concatenate([previous[:, None], lane_active[:, :-1]], axis=1)
            rise = lane_active & ~before_sample
            rise[:, 0] = False
            shown = lane_active & ~(np.cumsum(rise, axis=1) > 0)
            replica_i = np.where(shown, replica_i, 0)
            replica_q = np.where(shown, replica_q, 0)

        # receive path
        full_i = ((rx_i[start:stop] << 4) - replica_i.sum(0) + 8) >> 4
        full_q = ((rx_q[start:stop] << 4) - replica_q.sum(0) + 8) >> 4
        cancel_i[start:stop] = sat(full_i, 12)
        cancel_q[start:stop] = sat(full_q, 12)
        error_i = sat(full_i, 14)
        error_q = sat(full_q, 14)
        if trace:
            history["replica_i"][:, start:stop] = replica_i
            history["replica_q"][:, start:stop] = replica_q
            history["error_i"][start:stop] = error_i
            history["error_q"][start:stop] = error_q

        # gradient, power and update of the adapting lanes
        if rise is not None:
            risen = rise.any(1)
            coef_i[risen] = 0
            coef_q[risen] = 0
        before_valid &= whole
        if block_adapts.any():
            used = lane_active & adapt_valid[None, start:stop]
            ei = np.where(used, error_i[None, :], 0)
            eq = np.where(used, error_q[None, :], 0)
            gradient_i = (np.einsum("ln,lnt->lt", ei, regressor_i)
                          + np.einsum("ln,lnt->lt", eq, regressor_q))
            gradient_q = (np.einsum("ln,lnt->lt", eq, regressor_i)
                          - np.einsum("ln,lnt->lt", ei, regressor_q))
            power = (((regressor_i[:, :, 0] ** 2 + regressor_q[:, :, 0] ** 2).sum(1)) >> 5).tolist()
            mu, delta = top_at(stop)
            for lane in np.flatnonzero(block_adapts):
                step = step_size(power[lane], mu, delta)
                last_i[lane] = (step * gradient_i[lane]) >> 21
                last_q[lane] = (step * gradient_q[lane]) >> 21
                last_valid[lane] = True

        history["delay"][block] = delay
        history["adapting"][block] = block_adapts
        if trace:
            history["set_i"][block] = coef_i
            history["set_q"][block] = coef_q
        history["coef_peak"][block] = np.maximum(np.abs(coef_i).max(1), np.abs(coef_q).max(1))

    result = Result()
    result.cancel_i = cancel_i
    result.cancel_q = cancel_q
    result.valid = valid
    result.rx_overload = overload_flag(timeline, valid & ~adapt_valid)
    result.active = active[:, :length]
    result.history = history
    result.delay = delay.copy()
    result.at_min = at_min.copy()
    result.at_max = at_max.copy()
    result.coef_i = coef_i.copy()
    result.coef_q = coef_q.copy()
    return result
