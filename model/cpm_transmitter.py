import math

from cpm_tables import phase_response

AMPLITUDE = 256
SAMPLES_PER_SYMBOL = 4
PRE_BURST_SYMBOL = 0


def clip_sample(value):
    return max(-512, min(511, math.floor(value + 0.5)))


def transmit(symbols, settings, carrier_phase, esn0_db=None, rng=None):
    """Samples of a burst of symbol indices, as (i, q) pairs of 10-bit integers.

    The phase of completed pulses starts at zero at symbol 0, so the carrier phase
    absorbs everything sent before symbol -1, which is PRE_BURST_SYMBOL.
    """
    sigma = 0.0
    if esn0_db is not None:
        noise_density = SAMPLES_PER_SYMBOL * AMPLITUDE ** 2 / 10 ** (esn0_db / 10)
        sigma = math.sqrt(noise_density / 2)

    samples = []
    settled = 0.0
    previous = PRE_BURST_SYMBOL
    for k, c in enumerate(symbols):
        m_prev = settings.index(k - 1)
        m_cur = settings.index(k)
        for n in range(SAMPLES_PER_SYMBOL):
            t = (n + 0.5) / SAMPLES_PER_SYMBOL
            tail = m_prev * (2 * previous - 3) * phase_response(1 + t)
            head = m_cur * (2 * c - 3) * phase_response(t)
            phase = carrier_phase + settled + 2 * math.pi * (tail + head) / 16
            value_i = AMPLITUDE * math.cos(phase)
            value_q = AMPLITUDE * math.sin(phase)
            if sigma:
                value_i += sigma * rng.standard_normal()
                value_q += sigma * rng.standard_normal()
            samples.append((clip_sample(value_i), clip_sample(value_q)))
        settled += math.pi * m_prev * (2 * previous - 3) / 16
        previous = c
    return samples
