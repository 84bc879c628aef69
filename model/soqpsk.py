"""SOQPSK-TG transmitter and channel (IRIG Standard 106, Telemetry Standards,
Chapter 2).

Time is counted in bit intervals. Bit 1 maps to a = +1.
"""

import numpy as np

RHO = 0.7
B = 1.25
T1 = 1.5
T2 = 0.5
SPAN = 4.0
OVERSAMPLE = 2048


def frequency_pulse(t):
    t = np.asarray(t, dtype=float)
    u = RHO * B * t / 2.0
    denominator = 1.0 - 4.0 * u * u
    near = np.abs(denominator) < 1e-9
    shaping = np.where(near, np.pi / 4.0,
                       np.cos(np.pi * u) / np.where(near, 1.0, denominator))
    v = B * t / 2.0
    sinc = np.sinc(v)
    x = np.abs(t) / 2.0
    window = np.where(x <= T1, 1.0,
                      np.where(x <= T1 + T2,
                               0.5 + 0.5 * np.cos(np.pi / T2 * (x - T1)), 0.0))
    return shaping * sinc * window


def _phase_pulse_table():
    step = 1.0 / OVERSAMPLE
    t = np.arange(-SPAN, SPAN + step / 2, step)
    g = frequency_pulse(t)
    q = np.concatenate(([0.0], np.cumsum((g[1:] + g[:-1]) / 2.0) * step))
    return t, q / (2.0 * q[-1])


PULSE_TIME, PULSE_PHASE = _phase_pulse_table()


def phase_pulse(t):
    """q(t), rising from 0 to 1/2 over |t| < 4, centred on t = 0."""
    return np.interp(t, PULSE_TIME, PULSE_PHASE, left=0.0, right=0.5)


def precode(bits):
    """Ternary alpha_k = (-1)^(k+1) a_{k-1} (a_k - a_{k-2}) / 2.

    a_{-1} and a_{-2} are taken as +1.
    """
    a = np.where(np.asarray(bits) != 0, 1, -1)
    padded = np.concatenate(([1, 1], a))
    k = np.arange(len(a))
    sign = np.where(k % 2 == 1, 1, -1)
    return sign * padded[1:-1] * (padded[2:] - padded[:-2]) // 2


def phase(alpha, t, start=np.pi / 4):
    """Phase at times t (bit intervals), symbol k centred on t = k."""
    alpha = np.asarray(alpha, dtype=float)
    t = np.asarray(t, dtype=float)
    ahead = int(np.ceil(SPAN)) + 1
    cumulative = np.concatenate(([0.0], np.cumsum(alpha)))
    base = np.floor(t).astype(int)
    first = np.clip(base - ahead, 0, len(alpha))
    total = 0.5 * cumulative[first]
    for offset in range(-ahead, ahead + 1):
        k = base + offset
        inside = (k >= first) & (k >= 0) & (k < len(alpha))
        kk = np.clip(k, 0, len(alpha) - 1)
        total = total + np.where(inside, alpha[kk] * phase_pulse(t - kk), 0.0)
    return start + np.pi * total


def baseband(bits, t, start=np.pi / 4):
    """Complex envelope of unit amplitude at times t."""
    return np.exp(1j * phase(precode(bits), t, start))


def channel(bits, count, samples_per_bit=2.0, delay=0.0, rate_offset=0.0,
            carrier_phase=0.0, carrier_frequency=0.0, gain=1.0, ebn0_db=None,
            rng=None):
    """Samples n = 0..count-1 of a received polarization.

    Sample n is taken at time (n / samples_per_bit) * (1 + rate_offset) -
    delay bit intervals. carrier_frequency is in cycles per bit interval,
    ebn0_db the ratio of bit energy to noise density at the sample rate.
    """
    n = np.arange(count)
    t = n / samples_per_bit * (1.0 + rate_offset) - delay
    x = gain * baseband(bits, t)
    x = x * np.exp(1j * (carrier_phase + 2 * np.pi * carrier_frequency * t))
    if ebn0_db is not None:
        rng = rng or np.random.default_rng()
        variance = gain ** 2 * samples_per_bit / 10 ** (ebn0_db / 10)
        x = x + np.sqrt(variance / 2) * (rng.standard_normal(count)
                                         + 1j * rng.standard_normal(count))
    return x
