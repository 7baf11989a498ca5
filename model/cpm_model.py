#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from cpm_tables import PHASE_Q0, PHASE_Q1, PHASOR_COS, PHASOR_SIN, REF_COS, REF_SIN
from cpm_transmitter import PRE_BURST_SYMBOL, transmit

STATES = 16
FIRST_BIT = [0, 0, 1, 1]
SECOND_BIT = [0, 1, 1, 0]

OVERRUN = 1 << 11
LENGTH_ERR = 1 << 10
FRAMING_ERR = 1 << 9


def check_width(value, bits, name):
    limit = 1 << (bits - 1)
    assert -limit <= value < limit, f"{name} = {value} does not fit {bits} bits"
    return value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Settings:
    h0: int = 4
    h1: int = 5
    obs_len: int = 8
    bcjr_len: int = 32
    metric_shift: int = 18
    llr_shift: int = 2
    burst_len: int = 0

    def registers(self):
        return [self.h0 | self.h1 << 8,
                self.obs_len | self.bcjr_len << 8,
                self.burst_len,
                self.metric_shift | self.llr_shift << 8]

    @classmethod
    def from_registers(cls, words):
        index, window, burst_len, scale = words
        return cls(h0=index & 0xF, h1=index >> 8 & 0xF,
                   obs_len=window & 0xF, bcjr_len=window >> 8 & 0x3F,
                   metric_shift=scale & 0x1F, llr_shift=scale >> 8 & 0xF,
                   burst_len=burst_len & 0xFFFF)

    def index(self, k):
        # symbol -1 takes h1, as every odd symbol
        return self.h0 if k % 2 == 0 else self.h1


@dataclass
class Burst:
    start: int
    settings: Settings
    symbols: list = field(default_factory=list)


# correlations

def sample_phase(m_prev, c_prev, m_cur, c_cur, n):
    total = m_prev * (2 * c_prev - 3) * PHASE_Q1[n] + m_cur * (2 * c_cur - 3) * PHASE_Q0[n]
    return ((total + 128) >> 8) % 256


def correlate(samples, m_prev, m_cur):
    result = []
    for w in range(STATES):
        acc_i = 0
        acc_q = 0
        for n, (r_i, r_q) in enumerate(samples):
            check_width(r_i, 10, "rI")
            check_width(r_q, 10, "rQ")
            p = sample_phase(m_prev, w >> 2, m_cur, w & 3, n)
            acc_i += r_i * REF_COS[p] + r_q * REF_SIN[p]
            acc_q += r_q * REF_COS[p] - r_i * REF_SIN[p]
        result.append((check_width(acc_i >> 4, 16, "zI"), check_width(acc_q >> 4, 16, "zQ")))
    return result


# rotations

def rotate_term(z, theta):
    z_i, z_q = z
    u_i = (z_i * PHASOR_COS[theta] + z_q * PHASOR_SIN[theta]) >> 11
    u_q = (z_q * PHASOR_COS[theta] - z_i * PHASOR_SIN[theta]) >> 11
    return check_width(u_i, 16, "uI"), check_width(u_q, 16, "uQ")


def rotate_reference(reference, theta):
    r_i, r_q = reference
    rr_i = (r_i * PHASOR_COS[theta] - r_q * PHASOR_SIN[theta]) >> 15
    rr_q = (r_q * PHASOR_COS[theta] + r_i * PHASOR_SIN[theta]) >> 15
    return check_width(rr_i, 16, "RrI"), check_width(rr_q, 16, "RrQ")


def rotate_forward(value, theta):
    # negative control only: the frame-following update that the design rejects
    v_i, v_q = value
    return ((v_i * PHASOR_COS[theta] - v_q * PHASOR_SIN[theta]) >> 11,
            (v_q * PHASOR_COS[theta] + v_i * PHASOR_SIN[theta]) >> 11)


# front end

def front_end(symbols, settings, trace=None, rotate_sum=False):
    """Returns gamma[k][s'][x] for every symbol of a burst.

    With rotate_sum the reference is kept in the frame of the current symbol and
    rotated by the quantized phasor of the phase step every symbol, with the
    oldest term removed by one phasor for its whole angle. That is the update
    the design rejects, kept as the negative control of the self-check.
    """
    history_len = settings.obs_len - 1
    metric = [0] * STATES
    theta = [0] * STATES
    reference = [(0, 0)] * STATES
    history = [[] for _ in range(STATES)]
    correlations = []
    gammas = []

    for k, samples in enumerate(symbols):
        m_prev = settings.index(k - 1)
        z = correlate(samples, m_prev, settings.index(k))
        correlations.append(z)

        if rotate_sum:
            rotated = [(r_i >> 4, r_q >> 4) for r_i, r_q in reference]
        else:
            rotated = [rotate_reference(reference[s], theta[s]) for s in range(STATES)]

        # branch metrics
        gamma = []
        for dest in range(STATES):
            z_i, z_q = z[dest]
            b = dest >> 2
            row = []
            for x in range(4):
                rr_i, rr_q = rotated[4 * x + b]
                row.append(saturate((z_i * rr_i + z_q * rr_q) >> settings.metric_shift, 8))
            gamma.append(row)
        gammas.append(gamma)

        if trace is not None:
            for w in range(STATES):
                trace["corr"].append((k, w, z[w][0], z[w][1]))
            for s in range(STATES):
                trace["survivor"].append((k, s, metric[s], theta[s], reference[s][0], reference[s][1],
                                          rotated[s][0], rotated[s][1]))
            for dest in range(STATES):
                word = sum(to_unsigned(gamma[dest][x], 8) << (8 * x) for x in range(4))
                trace["words"].append((k, dest, f"{word:08x}"))

        # survivor update
        metric_max = max(metric)
        new_metric, new_theta, new_reference, new_history = [], [], [], []
        for dest in range(STATES):
            b = dest >> 2
            best_x = 0
            best = None
            for x in range(4):
                candidate = metric[4 * x + b] + gamma[dest][x]
                if best is None or candidate > best:
                    best, best_x = candidate, x
            source = 4 * best_x + b
            new_metric.append(check_width(best - metric_max, 12, "PM"))
            step_theta = (theta[source] + m_prev * (2 * b - 3)) % 32
            new_theta.append(step_theta)

            u_new = rotate_term(z[dest], theta[source])
            u_old = (0, 0)
            entries = history[source]
            if k >= history_len:
                assert len(entries) == history_len
                old_w, old_theta, old_k = entries[0]
                u_old = rotate_term(correlations[old_k][old_w], old_theta)
                entries = entries[1:]

            if rotate_sum:
                grown = (reference[source][0] + z[dest][0], reference[source][1] + z[dest][1])
                grown = rotate_forward(grown, (step_theta - theta[source]) % 32)
                removed = (0, 0)
                if k >= history_len:
                    removed = rotate_forward(correlations[old_k][old_w], (step_theta - old_theta) % 32)
                total = (grown[0] - removed[0], grown[1] - removed[1])
            else:
                total = (reference[source][0] + u_new[0] - u_old[0], reference[source][1] + u_new[1] - u_old[1])
            new_reference.append((check_width(total[0], 20, "RI"), check_width(total[1], 20, "RQ")))
            new_history.append(entries + [(dest, theta[source], k)])

            if trace is not None:
                trace["acs"].append((k, dest, best_x, u_new[0], u_new[1], u_old[0], u_old[1]))

        metric, theta, reference, history = new_metric, new_theta, new_reference, new_history

    return gammas


# BCJR back end

def forward_step(alpha, gamma):
    top = max(alpha)
    result = []
    for dest in range(STATES):
        b = dest >> 2
        value = max(alpha[4 * x + b] + gamma[dest][x] for x in range(4)) - top
        result.append(check_width(value, 12, "alpha"))
    return result


def backward_step(beta, gamma):
    top = max(beta)
    result = []
    for state in range(STATES):
        x, b = state >> 2, state & 3
        value = max(gamma[4 * b + c][x] + beta[4 * b + c] for c in range(4)) - top
        result.append(check_width(value, 12, "beta"))
    return result


def symbol_llrs(alpha, gamma, beta, llr_shift):
    best = []
    for c in range(4):
        best.append(max(alpha[4 * x + b] + gamma[4 * b + c][x] + beta[4 * b + c]
                        for x in range(4) for b in range(4)))
    first = max(best[0], best[1]) - max(best[2], best[3])
    second = max(best[0], best[3]) - max(best[1], best[2])
    return saturate(first >> llr_shift, 6), saturate(second >> llr_shift, 6)


def bcjr(gammas, settings, trace=None):
    count = len(gammas)
    width = settings.bcjr_len
    starts = list(range(0, count, width))

    alphas = []
    alpha = [0] * STATES
    for k in range(count):
        alphas.append(alpha)
        alpha = forward_step(alpha, gammas[k])

    llrs = []
    for j, start in enumerate(starts):
        end = min(start + width, count)
        beta = [0] * STATES
        if j + 1 < len(starts):
            for k in range(min(end + width, count) - 1, end - 1, -1):
                beta = backward_step(beta, gammas[k])
            if trace is not None:
                for s in range(STATES):
                    trace["warmup"].append((j + 1, s, beta[s]))

        window_llrs = []
        for k in range(end - 1, start - 1, -1):
            if trace is not None:
                for s in range(STATES):
                    trace["beta"].append((k, s, beta[s]))
            window_llrs.append(symbol_llrs(alphas[k], gammas[k], beta, settings.llr_shift))
            beta = backward_step(beta, gammas[k])
        llrs.extend(reversed(window_llrs))

    if trace is not None:
        for k in range(count):
            for s in range(STATES):
                trace["alpha"].append((k, s, alphas[k][s]))
        trace["beta"].sort(key=lambda record: (record[0], record[1]))
        for k, (first, second) in enumerate(llrs):
            trace["llr"].append((k, second, first))
    return llrs


def detect(symbols, settings, trace=None, rotate_sum=False):
    return bcjr(front_end(symbols, settings, trace, rotate_sum), settings, trace)


# burst framing

def frame_bursts(samples, settings_list, overrun=None):
    """samples: (i, q, tuser, tlast) tuples. settings_list: one Settings per sample with tuser.

    overrun, a pair (burst number, symbols), ends that burst after its first `symbols` symbols as
    a window whose first sample finds no free metric bank does: that sample and the rest of the
    burst are discarded as after a BURST_LEN cut, and OVERRUN is set.

    Returns the bursts in order and the sticky status bits that the stream sets.
    """
    bursts = []
    status = 0
    current = None
    partial = []
    discarding = False
    settings_iter = iter(settings_list)

    def close(burst, complete):
        nonlocal status
        if not complete:
            status |= FRAMING_ERR
        if burst.settings.burst_len and len(burst.symbols) < burst.settings.burst_len:
            status |= LENGTH_ERR

    for index, (r_i, r_q, tuser, tlast) in enumerate(samples):
        if tuser:
            if current is not None:
                close(current, False)
            current = Burst(index, next(settings_iter))
            bursts.append(current)
            partial = []
            discarding = False
        elif current is None:
            if discarding:
                discarding = not tlast
            else:
                status |= FRAMING_ERR
            continue

        if (overrun is not None and len(bursts) - 1 == overrun[0] and not partial
                and len(current.symbols) == overrun[1]):
            close(current, True)
            status |= OVERRUN
            current = None
            discarding = not tlast
            continue

        partial.append((r_i, r_q))
        if len(partial) == 4:
            current.symbols.append(partial)
            partial = []
            if tlast:
                close(current, True)
                current = None
            elif len(current.symbols) == (current.settings.burst_len or 0xFFFF):
                # a burst_len of 0 still cuts at the symbol counter's range
                status |= LENGTH_ERR
                current = None
                discarding = True
        elif tlast:
            close(current, False)
            current = None
            partial = []

    assert current is None, "sample stream ends inside a burst"
    return bursts, status


def truncate(burst, windows):
    """The burst as it is after an overrun at the first sample of window number `windows`."""
    kept = Burst(burst.start, burst.settings, burst.symbols[:windows * burst.settings.bcjr_len])
    return kept


def llr_transfers(burst, trace=None, rotate_sum=False):
    llrs = detect(burst.symbols, burst.settings, trace, rotate_sum)
    transfers = []
    for k, (first, second) in enumerate(llrs):
        word = to_unsigned(first, 8) | to_unsigned(second, 8) << 8
        word |= (k == 0) << 16 | (k == len(llrs) - 1) << 17
        transfers.append(word)
    return transfers


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.strip() and not line.startswith("//")]


def read_case(case_dir):
    samples = []
    for word in read_hex(os.path.join(case_dir, "samples.hex")):
        samples.append((to_signed(word, 10), to_signed(word >> 16, 10), word >> 32 & 1, word >> 33 & 1))
    words = read_hex(os.path.join(case_dir, "settings.hex"))
    settings_list = [Settings.from_registers(words[i:i + 4]) for i in range(0, len(words), 4)]
    return samples, settings_list


def dump(case_dir, out_dir):
    samples, settings_list = read_case(case_dir)
    bursts, _ = frame_bursts(samples, settings_list)
    names = ["corr", "survivor", "words", "acs", "alpha", "warmup", "beta", "llr"]
    records = {name: [] for name in names}
    for number, burst in enumerate(bursts):
        trace = {name: [] for name in names}
        detect(burst.symbols, burst.settings, trace)
        for name in names:
            records[name].extend((number,) + record for record in trace[name])
    os.makedirs(out_dir, exist_ok=True)
    for name in names:
        with open(os.path.join(out_dir, name + ".txt"), "w") as handle:
            handle.writelines(" ".join(str(item) for item in record) + "\n" for record in records[name])


# self-check

def run_check(length, phase, rotate_sum):
    settings = Settings()
    rng = np.random.default_rng(2024)
    sent = [int(c) for c in rng.integers(0, 4, length)]
    signal = transmit(sent, settings, phase)
    symbols = [signal[4 * k:4 * k + 4] for k in range(length)]

    gammas = front_end(symbols, settings, rotate_sum=rotate_sum)
    llrs = bcjr(gammas, settings)

    path = [PRE_BURST_SYMBOL, PRE_BURST_SYMBOL] + sent
    settled = [gammas[k][4 * path[k + 1] + path[k + 2]][path[k]] for k in range(settings.obs_len - 1, length)]
    errors = sum((first <= 0) != FIRST_BIT[c] or (second <= 0) != SECOND_BIT[c] or first == 0 or second == 0
                 for (first, second), c in zip(llrs, sent))

    # sample rounding moves the metric by one step, so constant means a one-step band with no drift
    low, high = min(settled), max(settled)
    block = min(1000, len(settled))
    head = sum(settled[:block]) / block
    tail = sum(settled[-block:]) / block
    print(f"correct branch metric from symbol {settings.obs_len - 1}: min {low}, max {high}, "
          f"mean of the first {block} {head:.2f}, mean of the last {block} {tail:.2f}")
    print(f"symbols with a wrong or zero LLR sign: {errors} of {length}")
    results = [
        ("correct branch metric within one step", high - low <= 1),
        ("correct branch metric without drift", abs(tail - head) < 0.25),
        ("every LLR sign gives the sent bit", errors == 0),
    ]
    for name, passed in results:
        print(("PASS " if passed else "FAIL ") + name)
    return all(passed for _, passed in results)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--symbols", type=int, default=20000)
    check.add_argument("--phase", type=float, default=1.3)
    check.add_argument("--rotate-sum", action="store_true",
                       help="negative control: rotate the stored reference every symbol, which must fail")
    dumper = commands.add_parser("dump")
    dumper.add_argument("case_dir")
    dumper.add_argument("out_dir")
    arguments = parser.parse_args()

    if arguments.command == "dump":
        dump(arguments.case_dir, arguments.out_dir)
        return 0
    passed = run_check(arguments.symbols, arguments.phase, arguments.rotate_sum)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
