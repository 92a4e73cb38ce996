import sys

import numpy as np

import pcc

# A plain per-sample rendering of the arithmetic, written apart from the
# block-vectorized model, so that the two can be compared bit for bit.


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def basis(x):
    p = (x[0] * x[0] + x[1] * x[1]) >> 11
    return (clamp((x[0] * p) >> 11, 12), clamp((x[1] * p) >> 11, 12))


def scalar_run(params, ref_i, ref_q, rx_i, rx_q, writes, resets):
    """writes: {sample: [(hop, address, value)]}; resets: {sample: length} of the core."""
    taps = params.taps
    length = len(rx_i)
    x = [[(int(ref_i[lane][n]), int(ref_q[lane][n])) for n in range(length)] for lane in range(pcc.LANES)]

    def sample(lane, index):
        return x[lane][index] if index >= 0 else (0, 0)

    def fresh_lane():
        return dict(c=[(0, 0)] * (taps + 2), d=params.d_min, run=0, sign=0, at_min=False, at_max=False,
                    ctrl=0, loop_cfg=pcc.LOOP_CFG_RESET, delay_write=None, pending=[], acc=None,
                    adapting=False, broken=False, gate=False, request=False, opened=None, active=False)

    lanes = [fresh_lane() for _ in range(pcc.LANES)]
    top = dict(mu=pcc.MU_RESET, delta=pcc.DELTA_RESET)
    reset_until = -1
    cancel = []

    for n in range(length):
        if n in resets:
            lanes = [fresh_lane() for _ in range(pcc.LANES)]
            top = dict(mu=pcc.MU_RESET, delta=pcc.DELTA_RESET)
            reset_until = n + resets[n]
        for hop, address, value in writes.get(n, []):
            if hop == 0:
                for index, lane in enumerate(lanes):
                    bit = bool((value >> index) & 1)
                    if address == pcc.TOP_LANE_CLK_EN:
                        if bit and not lane["gate"]:
                            lane["opened"] = max(n, reset_until)
                        if not bit:
                            lane["opened"] = None
                        lane["gate"] = bit
                    elif address == pcc.TOP_LANE_ACTIVE:
                        lane["request"] = bit
                if address == pcc.TOP_MU:
                    top["mu"] = value
                elif address == pcc.TOP_DELTA:
                    top["delta"] = value
            else:
                lane = lanes[hop - 1]
                if address == pcc.LANE_CTRL:
                    lane["ctrl"] = value
                elif address == pcc.LANE_DELAY:
                    lane["delay_write"] = value
                elif address == pcc.LANE_LOOP_CFG:
                    lane["loop_cfg"] = value

        in_reset = n < reset_until
        boundary = n % pcc.BLOCK == 0
        for lane in lanes:
            was = lane["active"]
            refilled = lane["opened"] is not None and n >= lane["opened"] + pcc.REFILL
            lane["active"] = lane["gate"] and lane["request"] and refilled and not in_reset
            rose = lane["active"] and not was
            if not lane["active"]:
                lane["pending"] = []
                lane["acc"] = None
                lane["adapting"] = False
            if rose:
                lane["c"] = [(0, 0)] * (taps + 2)
                lane["pending"] = []
                lane["adapting"] = False
            if boundary:
                boundary_step(params, lane, top, rose)

        total_i = total_q = 0
        for index, lane in enumerate(lanes):
            if not lane["active"]:
                continue
            acc_i = acc_q = 0
            regressor = [sample(index, n - lane["d"] - t) for t in range(taps)]
            regressor += [basis(sample(index, n - lane["d"] - 1 - m)) for m in range(2)]
            for (c_i, c_q), (r_i, r_q) in zip(lane["c"], regressor):
                acc_i += c_i * r_i - c_q * r_q
                acc_q += c_i * r_q + c_q * r_i
            total_i += clamp(acc_i >> 12, 18)
            total_q += clamp(acc_q >> 12, 18)
            lane["regressor"] = regressor

        full_i = ((int(rx_i[n]) << 4) - total_i + 8) >> 4
        full_q = ((int(rx_q[n]) << 4) - total_q + 8) >> 4
        cancel.append((clamp(full_i, 12), clamp(full_q, 12)) if not in_reset else None)
        e_i = clamp(full_i, 14)
        e_q = clamp(full_q, 14)
        overloaded = int(rx_i[n]) in (-2048, 2047) or int(rx_q[n]) in (-2048, 2047)

        for lane in lanes:
            if lane["adapting"] and lane["active"] and not in_reset:
                regressor = lane["regressor"]
                gradient, power = lane["acc"]
                for t, (r_i, r_q) in enumerate(regressor):
                    if not overloaded:
                        g_i, g_q = gradient[t]
                        gradient[t] = (g_i + e_i * r_i + e_q * r_q, g_q + e_q * r_i - e_i * r_q)
                lane["acc"] = (gradient, power + regressor[0][0] ** 2 + regressor[0][1] ** 2)

    return cancel, lanes


def boundary_step(params, lane, top, rose):
    taps = params.taps

    # close the block that just ended
    if lane["adapting"] and lane["acc"] is not None:
        gradient, power = lane["acc"]
        step = pcc.step_size(power >> 5, top["mu"], top["delta"])
        update = [((step * g_i) >> 21, (step * g_q) >> 21) for g_i, g_q in gradient]
        lane["pending"].append(update)
    else:
        lane["pending"].append(None)
    lane["adapting"] = False
    lane["acc"] = None

    # the update of the block before last forms c(k)
    if len(lane["pending"]) > 2:
        lane["pending"].pop(0)
    if len(lane["pending"]) == 2:
        update = lane["pending"].pop(0)
        if update is not None and not rose:
            lane["c"] = [(clamp(c_i + u_i, 18), clamp(c_q + u_q, 18))
                         for (c_i, c_q), (u_i, u_q) in zip(lane["c"], update)]

    adapt = bool(lane["ctrl"] & 1)
    if lane["delay_write"] is not None:
        lane["d"] = min(max(lane["delay_write"], params.d_min), params.d_max)
        lane["at_min"] = lane["at_max"] = False
        lane["delay_write"] = None
        lane["c"] = [(0, 0)] * (taps + 2)
        lane["pending"] = []
        lane["run"] = lane["sign"] = 0
        adapt = False
    elif lane["ctrl"] & 2 and lane["active"]:
        threshold = lane["loop_cfg"] & 0xFFFF
        hold = max(1, (lane["loop_cfg"] >> 16) & 0xF)
        early = abs(lane["c"][0][0]) + abs(lane["c"][0][1])
        late = abs(lane["c"][taps - 1][0]) + abs(lane["c"][taps - 1][1])
        vote = -1 if early > late + threshold else (1 if late > early + threshold else 0)
        lane["run"] = lane["run"] + 1 if vote != 0 and vote == lane["sign"] else (1 if vote else 0)
        lane["sign"] = vote
        lane["at_min"] = lane["at_min"] and vote < 0
        lane["at_max"] = lane["at_max"] and vote > 0
        if lane["run"] >= hold:
            lane["run"] = lane["sign"] = 0
            target = lane["d"] + vote
            if target < params.d_min:
                lane["at_min"] = True
            elif target > params.d_max:
                lane["at_max"] = True
            else:
                lane["d"] = target
                fir = lane["c"][:taps]
                im3 = lane["c"][taps:]
                zero = (0, 0)
                if vote > 0:
                    lane["c"] = fir[1:] + [zero] + im3[1:] + [zero]
                else:
                    lane["c"] = [zero] + fir[:-1] + [zero] + im3[:-1]
                lane["pending"] = []
    else:
        lane["run"] = lane["sign"] = 0
        lane["at_min"] = lane["at_max"] = False
    lane["adapting"] = adapt and lane["active"]
    if lane["adapting"]:
        lane["acc"] = ([(0, 0)] * (taps + 2), 0)


def case(params, seed):
    """Short stream with activation, delay writes, loop steps and a core reset."""
    rng = np.random.default_rng(seed)
    length = 6144
    shape = np.array([-1, 2, 6, 2, -1])
    ref_i = np.zeros((pcc.LANES, length), np.int64)
    ref_q = np.zeros((pcc.LANES, length), np.int64)
    for lane in range(pcc.LANES):
        for part in (ref_i, ref_q):
            symbols = rng.integers(-3, 4, length)
            part[lane] = pcc.sat(np.convolve(symbols, shape)[:length] * (60 + 40 * lane), 12)
    rx = np.zeros(length, complex)
    for lane in range(pcc.LANES):
        x = ref_i[lane] + 1j * ref_q[lane]
        delay = params.d_min + 3 + 37 * lane
        weight = 0.3 * np.exp(1j * lane)
        rx[delay:] += weight * x[:length - delay]
        rx[delay + 1:] += 0.4 * weight * x[:length - delay - 1]
    rx += rng.normal(0, 4, length) + 1j * rng.normal(0, 4, length)
    rx_i = pcc.sat(np.round(rx.real).astype(np.int64), 12)
    rx_q = pcc.sat(np.round(rx.imag).astype(np.int64), 12)

    writes = {}

    def write(n, hop, address, value):
        writes.setdefault(n, []).append((hop, address, value))

    write(5, 0, pcc.TOP_LANE_CLK_EN, 0x7F)
    write(9, 0, pcc.TOP_MU, 0x3000)
    for lane in range(pcc.LANES):
        write(20 + lane, lane + 1, pcc.LANE_CTRL, 3 if lane % 3 else 1)
        write(40 + lane, lane + 1, pcc.LANE_DELAY, params.d_min + 3 + 37 * lane + (lane % 3) - 1)
        write(60 + lane, lane + 1, pcc.LANE_LOOP_CFG, 0x10100 if lane % 2 else 0x20300)
    write(1301, 0, pcc.TOP_LANE_ACTIVE, 0xFF)
    write(2000, 0, pcc.TOP_LANE_CLK_EN, 0xFF)
    write(2500, 2, pcc.LANE_CTRL, 0)
    write(2601, 2, pcc.LANE_CTRL, 3)
    write(2700, 4, pcc.LANE_DELAY, 5)
    write(2800, 0, pcc.TOP_LANE_ACTIVE, 0xF7)
    write(2950, 0, pcc.TOP_LANE_ACTIVE, 0xFF)
    write(3000, 0, pcc.TOP_DELTA, 0x20000)
    write(3100, 6, pcc.LANE_DELAY, 2000)
    resets = {4096: 64}
    write(4200, 0, pcc.TOP_LANE_CLK_EN, 0xFF)
    write(4300, 1, pcc.LANE_CTRL, 3)
    write(4301, 1, pcc.LANE_DELAY, params.d_min + 2)
    write(4400, 0, pcc.TOP_LANE_ACTIVE, 0x01)
    return ref_i, ref_q, rx_i, rx_q, writes, resets


def compare(params, seed):
    ref_i, ref_q, rx_i, rx_q, writes, resets = case(params, seed)
    timeline = pcc.Timeline(len(rx_i))
    for n, entries in writes.items():
        for hop, address, value in entries:
            timeline.write(n, hop, address, value)
    for n, length in resets.items():
        timeline.core_reset(n, length)
    model = pcc.run(params, ref_i, ref_q, rx_i, rx_q, np.ones(len(rx_i), bool), timeline)
    cancel, lanes = scalar_run(params, ref_i, ref_q, rx_i, rx_q, writes, resets)

    failures = []
    for n, value in enumerate(cancel):
        if value is None:
            if model.valid[n]:
                failures.append("sample %d valid in the model only" % n)
        elif (int(model.cancel_i[n]), int(model.cancel_q[n])) != value:
            failures.append("sample %d cancel %s, scalar %s" % (
                n, (int(model.cancel_i[n]), int(model.cancel_q[n])), value))
    for index, lane in enumerate(lanes):
        if int(model.delay[index]) != lane["d"]:
            failures.append("lane %d delay %d, scalar %d" % (index, model.delay[index], lane["d"]))
        coefficients = [(int(i), int(q)) for i, q in zip(model.coef_i[index], model.coef_q[index])]
        if coefficients != lane["c"]:
            failures.append("lane %d coefficients differ" % index)
        if (bool(model.at_min[index]), bool(model.at_max[index])) != (lane["at_min"], lane["at_max"]):
            failures.append("lane %d limit status differs" % index)
    steps = int(np.count_nonzero(np.diff(model.history["delay"], axis=0)))
    return failures, steps


def main():
    passed = failed = 0
    for taps in (4, 6, 8):
        params = pcc.Params(taps=taps)
        failures, steps = compare(params, taps)
        label = "TAPS=%d (%d loop or ring delay changes)" % (taps, steps)
        if failures:
            failed += 1
            print("FAIL %s: %d differences, first: %s" % (label, len(failures), "; ".join(failures[:3])))
        else:
            passed += 1
            print("ok   %s" % label)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
