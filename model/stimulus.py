import numpy as np

import pcc

# reference carrier generator, reproduced exactly by the testbench
SHAPING = (-1, 2, 6, 2, -1)
MODE_QPSK = 0x4


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def symbols(seed, mode, length):
    state = seed & 0xFFFFFFFF
    values = np.empty(length, np.uint32)
    for k in range(length):
        state = xorshift(state)
        values[k] = state
    values = values.astype(np.int64)
    if mode & MODE_QPSK:
        a_i = np.where(values & 1, 2, -2)
        a_q = np.where(values & 2, 2, -2)
    else:
        a_i = 2 * (values & 3) - 3
        a_q = 2 * ((values >> 2) & 3) - 3
    return a_i, a_q


def carrier(seed, mode, gains, length):
    """Port samples of one carrier. gains: list of (period, gain) in order."""
    a_i, a_q = symbols(seed, mode, length)
    f_i = np.zeros(length, np.int64)
    f_q = np.zeros(length, np.int64)
    for j, weight in enumerate(SHAPING):
        f_i[j:] += weight * a_i[:length - j]
        f_q[j:] += weight * a_q[:length - j]

    # rotation by a multiple of fs/4
    quarter = ((mode & 3) * np.arange(length)) % 4
    r_i = np.select([quarter == 0, quarter == 1, quarter == 2], [f_i, -f_q, -f_i], f_q)
    r_q = np.select([quarter == 0, quarter == 1, quarter == 2], [f_q, f_i, -f_q], -f_i)

    gain = np.zeros(length, np.int64)
    for period, value in gains:
        gain[period:] = value
    x_i = pcc.sat((gain * r_i) >> 8, 12)
    x_q = pcc.sat((gain * r_q) >> 8, 12)
    return x_i, x_q


def reference_word(x_i, x_q, k):
    word = 0
    for c in range(pcc.LANES):
        sample = ((int(x_i[c, k]) & 0xFFF) << 12) | (int(x_q[c, k]) & 0xFFF)
        word |= sample << (24 * c)
    return word


def shaped_noise(rng, length, power):
    white = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    shaped = np.convolve(white, np.array(SHAPING, float), mode="same")
    return shaped * np.sqrt(power / np.mean(np.abs(shaped) ** 2))


def echo(x_i, x_q, delays, taps, im3, factors):
    """Echo of one carrier at the reference port's index.

    delays: per-sample port delay of the first channel tap. taps: complex
    channel. im3: complex weight of x*abs(x)^2 one sample after the first tap.
    factors: per-sample complex factor on the whole path.
    """
    length = x_i.shape[0]
    x = (x_i + 1j * x_q) / 2048.0
    cube = x * np.abs(x) ** 2
    k = np.arange(length)
    total = np.zeros(length, complex)
    for j, weight in enumerate(taps):
        index = k - delays - j
        total += weight * np.where(index >= 0, x[np.maximum(index, 0)], 0)
    index = k - delays - 1
    total += im3 * np.where(index >= 0, cube[np.maximum(index, 0)], 0)
    return total * factors


def quantize(signal):
    rx_i = pcc.sat(np.round(signal.real * 2048).astype(np.int64), 12)
    rx_q = pcc.sat(np.round(signal.imag * 2048).astype(np.int64), 12)
    return rx_i, rx_q
