import math


def round_half_up(value):
    return math.floor(value + 0.5)


def phase_response(t):
    return t / 4 - math.sin(math.pi * t) / (4 * math.pi)


PHASE_Q0 = [round_half_up(4096 * phase_response((n + 0.5) / 4)) for n in range(4)]
PHASE_Q1 = [round_half_up(4096 * phase_response(1 + (n + 0.5) / 4)) for n in range(4)]

REF_COS = [round_half_up(127 * math.cos(2 * math.pi * p / 256)) for p in range(256)]
REF_SIN = [round_half_up(127 * math.sin(2 * math.pi * p / 256)) for p in range(256)]

PHASOR_COS = [round_half_up(2047 * math.cos(math.pi * theta / 16)) for theta in range(32)]
PHASOR_SIN = [round_half_up(2047 * math.sin(math.pi * theta / 16)) for theta in range(32)]

assert PHASE_Q0 == [3, 83, 339, 771]
assert PHASE_Q1 == [1277, 1709, 1965, 2045]
