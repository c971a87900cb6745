# Bit-exact model of the Jaufen-LDPC decoder (Bob) and of Alice's encoder

import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

from dataclasses import dataclass

import numpy as np

import ldpc_code

LANES = ldpc_code.LANES
COLUMNS = ldpc_code.COLUMNS
ROWS = ldpc_code.ROWS
EDGES = ldpc_code.EDGES
WINDOW = 5
POSTERIOR_SLOTS = 8

LANE = np.arange(LANES)
EDGE_COMPONENT = [np.array([k for k, c, s in group]) for group in ldpc_code.ROW_EDGES]
EDGE_COLUMN = [np.array([c for k, c, s in group]) for group in ldpc_code.ROW_EDGES]
EDGE_LANE = [np.array([(LANE + s) % LANES for k, c, s in group])
             for group in ldpc_code.ROW_EDGES]

CAUSE_NONE = 0
CAUSE_ROUNDS = 1
CAUSE_TIMEOUT = 2
CAUSE_BLOCK = 3


@dataclass
class Params:
    n: int
    punctured: int = 0
    reveal_size: int = 16
    magnitude: int = 8
    offset: int = 1
    iterations: int = 10
    reveal_iterations: int = 10
    round_limit: int = 4
    session: int = 1


# Words and bits

def bits_to_words(bits):
    weights = (1 << LANE).astype(np.uint64)
    return [int(w) for w in (bits.astype(np.uint64) * weights).sum(axis=-1).reshape(-1)]


def words_to_bits(words):
    return ((np.array(words, dtype=np.uint64)[:, None] >> LANE.astype(np.uint64)) & 1).astype(np.uint8)


def schedule_entry(entry):
    return (entry >> 5) & 63, entry & 31


def reveal_word(session, round_number, position):
    return (1 << 31) | ((session & 0x7F) << 24) | ((round_number & 0xF) << 16) | (position & 0xFFFF)


def status_word(position, cause, rounds):
    failed = 1 if cause != CAUSE_NONE else 0
    return (failed << 31) | ((cause & 3) << 24) | ((rounds & 0xF) << 16) | (position & 0xFFFF)


def block_counts(output):
    """REVEAL_ROUNDS and PASSED after the block whose key_out words are given."""
    status = output[64::65]
    rounds = sum((word >> 16) & 0xF for word in status)
    passed = sum(1 for word in status if not word >> 31)
    return rounds, passed


# Alice

def encode(alice_bits):
    """Syndrome bits [N+2, ROWS, LANES] of Alice's key [N, COLUMNS, LANES]."""
    n = alice_bits.shape[0]
    syndrome = np.zeros((n + 2, ROWS, LANES), dtype=np.uint8)
    for p in range(n + 2):
        for r in range(ROWS):
            parity = np.zeros(LANES, dtype=np.uint8)
            for e, (k, c, s) in enumerate(ldpc_code.ROW_EDGES[r]):
                q = p - k
                if 0 <= q < n:
                    parity ^= alice_bits[q, c, EDGE_LANE[r][e]]
            syndrome[p, r] = parity
    return syndrome


def puncture_map(schedule, punctured):
    mask = np.zeros((COLUMNS, LANES), dtype=bool)
    for i in range(punctured):
        column, lane = schedule_entry(schedule[i])
        mask[column, lane] = True
    return mask


def alice_oracle(alice_bits, schedule, params):
    """Reveal answers from Alice's key, bit j for entry (k-1)R+j."""
    def answer(position, round_number):
        start = (round_number - 1) * params.reveal_size
        word = 0
        for j in range(params.reveal_size):
            if start + j >= len(schedule):
                break
            column, lane = schedule_entry(schedule[start + j])
            word |= int(alice_bits[position, column, lane]) << j
        return word
    return answer


# Edge arithmetic

def group_update(posterior, pin, old, fixed, syndrome, offset, magnitude_fault=None):
    """Read and write pass of one row group, edges along axis 0.

    magnitude_fault, for fault studies only, maps (other - offset, new
    magnitude) to the magnitude that is stored.
    """
    v2c = np.where(fixed, np.where(posterior < 0, -63, 63),
                   np.clip(posterior - old, -63, 63))

    magnitude = np.abs(v2c)
    sign = (v2c < 0).astype(np.uint8)
    # argmin takes the first of equal magnitudes, as the tracker's strict compare
    index = np.argmin(magnitude, axis=0)
    ordered = np.sort(magnitude, axis=0)
    min1 = ordered[0]
    min2 = np.minimum(ordered[1], 63)
    parity = np.bitwise_xor.reduce(sign, axis=0)

    edge = np.arange(v2c.shape[0]).reshape((-1,) + (1,) * (v2c.ndim - 1))
    other = np.where(edge == index, min2, min1)
    new_magnitude = np.clip(other - offset, 0, 7)
    if magnitude_fault is not None:
        new_magnitude = magnitude_fault(other - offset, new_magnitude)
    new_sign = parity ^ sign ^ syndrome
    new_message = np.where((new_sign == 1) & (new_magnitude > 0),
                           -new_magnitude, new_magnitude).astype(np.int16)
    new_posterior = np.where(pin, v2c, np.clip(v2c + new_message, -64, 63))
    return new_posterior.astype(np.int16), new_message


def lane_update(posterior, pin, old, fixed, syndrome, offset):
    """One lane, edge by edge as the tracker runs; old is already 0 if fresh."""
    buffer = []
    for e in range(len(posterior)):
        if fixed[e]:
            v2c = -63 if posterior[e] < 0 else 63
        else:
            v2c = max(-63, min(63, posterior[e] - old[e]))
        buffer.append(v2c)
        m, s = abs(v2c), int(v2c < 0)
        if e == 0:
            min1, index, min2, parity = m, 0, 63, s
        else:
            if m < min1:
                min2, min1, index = min1, m, e
            elif m < min2:
                min2 = m
            parity ^= s

    result = []
    for e, v2c in enumerate(buffer):
        other = min2 if e == index else min1
        magnitude = min(7, max(0, other - offset))
        sign = parity ^ int(v2c < 0) ^ syndrome
        message = -magnitude if sign and magnitude else magnitude
        if pin[e]:
            new_posterior = v2c
        else:
            new_posterior = max(-64, min(63, v2c + message))
        result.append((new_posterior, message))
    return result


def posterior_byte(value, pin):
    return (int(pin) << 7) | (int(value) & 0x7F)


def message_nibble(value):
    return (8 | -value) if value < 0 else value


# Bob

class Decoder:
    def __init__(self, params, schedule, bob_bits, syndrome, plain_final=False,
                 whole_round=False):
        self.params = params
        self.schedule = list(schedule)
        self.bob = bob_bits
        self.syndrome = syndrome
        self.plain_final = plain_final
        self.whole_round = whole_round
        self.punctured = puncture_map(self.schedule, params.punctured)

        self.posterior = np.zeros((POSTERIOR_SLOTS, COLUMNS, LANES), dtype=np.int16)
        self.pin = np.zeros((POSTERIOR_SLOTS, COLUMNS, LANES), dtype=bool)
        self.message = np.zeros((WINDOW * ROWS, EDGES, LANES), dtype=np.int16)
        self.fresh = np.ones(WINDOW * ROWS, dtype=bool)
        self.loaded = set()
        self.step = 0

        for p in (-2, -1):
            self.write_pinned_zero(p)

    # Loading

    def channel(self, position):
        m = self.params.magnitude
        value = np.where(self.bob[position] == 0, m, -m).astype(np.int16)
        value[self.punctured] = 0
        return value

    def write_pinned_zero(self, position):
        slot = position % POSTERIOR_SLOTS
        self.posterior[slot] = 63
        self.pin[slot] = True

    def admit(self, position):
        n = self.params.n
        if position > n + 1:
            return
        if position < n:
            slot = position % POSTERIOR_SLOTS
            self.posterior[slot] = self.channel(position)
            self.pin[slot] = False
        else:
            self.write_pinned_zero(position)
        self.loaded.add(position)
        base = (position % WINDOW) * ROWS
        self.fresh[base:base + ROWS] = True

    # Edge arithmetic

    def row_group(self, p, r):
        t = self.step
        positions = p - EDGE_COMPONENT[r]
        slots = (positions % POSTERIOR_SLOTS)[:, None]
        columns = EDGE_COLUMN[r][:, None]
        lanes = EDGE_LANE[r]
        final = (positions < t)[:, None]
        group = (p % WINDOW) * ROWS + r

        posterior = self.posterior[slots, columns, lanes]
        pin = self.pin[slots, columns, lanes]
        if self.fresh[group]:
            old = np.zeros((EDGES, LANES), dtype=np.int16)
        else:
            old = self.message[group]
        fixed = pin if self.plain_final else final | pin

        new_posterior, new_message = group_update(
            posterior, pin, old, fixed, self.syndrome[p, r], self.params.offset)

        write = ~final[:, 0]
        self.message[group][write] = new_message[write]
        self.posterior[slots[write], columns[write], lanes[write]] = new_posterior[write]
        self.fresh[group] = False

    def window_last(self):
        return min(self.step + WINDOW - 1, self.params.n + 1)

    def iterate(self, count):
        for _ in range(count):
            for p in range(self.step, self.window_last() + 1):
                for r in range(ROWS):
                    self.row_group(p, r)

    # Check pass

    def hard(self, position):
        return (self.posterior[position % POSTERIOR_SLOTS] < 0).astype(np.uint8)

    def row_parity(self, p, r):
        positions = p - EDGE_COMPONENT[r]
        slots = (positions % POSTERIOR_SLOTS)[:, None]
        bits = (self.posterior[slots, EDGE_COLUMN[r][:, None], EDGE_LANE[r]] < 0).astype(np.uint8)
        return np.bitwise_xor.reduce(bits, axis=0) ^ self.syndrome[p, r]

    def check(self, positions):
        return all(not self.row_parity(p, r).any()
                   for p in positions if p <= self.params.n + 1 for r in range(ROWS))

    # Reveal

    def pin_revealed(self, position, round_number, answer):
        start = (round_number - 1) * self.params.reveal_size
        stop = min(round_number * self.params.reveal_size, self.params.punctured)
        if self.whole_round:
            stop = min(round_number * self.params.reveal_size, len(self.schedule))
        slot = position % POSTERIOR_SLOTS
        for j in range(stop - start):
            column, lane = schedule_entry(self.schedule[start + j])
            self.posterior[slot, column, lane] = -63 if (answer >> j) & 1 else 63
            self.pin[slot, column, lane] = True


def decode(params, schedule, bob_bits, syndrome, oracle, plain_final=False,
           whole_round=False):
    """Returns (key_out words, reveal request words, per-position trace).

    The oracle gives the revealed-values word of (position, round), or None
    for an answer that never comes. Two switches break the specification on
    purpose, to show that a case depends on a rule: with plain_final, final
    columns send sat63(P - c2v) instead of +/-63, and with whole_round, every
    bit of a revealed-values word is pinned, also those beyond the round's
    last entry.
    """
    decoder = Decoder(params, schedule, bob_bits, syndrome, plain_final, whole_round)
    n = params.n
    output = []
    requests = []
    trace = [{"position": t, "first_check": None, "rounds": 0, "cause": CAUSE_NONE}
             for t in range(n)]
    done = 0

    def emit(position, bits, cause):
        output.extend(bits_to_words(bits))
        output.append(status_word(position, cause, trace[position]["rounds"]))
        trace[position]["cause"] = cause

    for p in range(WINDOW):
        decoder.admit(p)

    for t in range(n):
        decoder.step = t
        last = t == n - 1
        rows = (t, n, n + 1) if last else (t,)

        decoder.iterate(params.iterations)
        passed = decoder.check(rows)
        trace[t]["first_check"] = passed

        cause = CAUSE_NONE
        round_number = 1
        while not passed:
            start = (round_number - 1) * params.reveal_size
            if round_number > params.round_limit or start >= params.punctured:
                cause = CAUSE_ROUNDS
                break
            requests.append(reveal_word(params.session, round_number, t))
            answer = oracle(t, round_number)
            if answer is None:
                cause = CAUSE_TIMEOUT
                break
            decoder.pin_revealed(t, round_number, answer)
            trace[t]["rounds"] = round_number
            decoder.iterate(params.reveal_iterations)
            passed = decoder.check(rows)
            round_number += 1

        # failed block: every position not yet out, loaded or not
        if not passed:
            for q in range(done, n):
                if q in decoder.loaded:
                    bits = decoder.hard(q)
                else:
                    bits = (decoder.channel(q) < 0).astype(np.uint8)
                emit(q, bits, cause if q == t else CAUSE_BLOCK)
            break

        decoder.admit(t + WINDOW)

        # verdicts complete after the rows of t+2, or all at the last step
        complete = n if last else t - 1
        while done < complete:
            emit(done, decoder.hard(done), CAUSE_NONE)
            done += 1

    return output, requests, trace
