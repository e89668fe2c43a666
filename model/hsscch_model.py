#!/usr/bin/env python3
"""HS-SCCH detector reference model"""

import argparse
import os
import random
import sys

# Coding of 3GPP TS 25.212, Multiplexing and channel coding (FDD), sections 4.2.1, 4.2.3.1, 4.6
RATE_THIRD = (0o557, 0o663, 0o711)
RATE_HALF = (0o561, 0o753)
TAIL_BITS = 8
PART1_PUNCTURED = frozenset((1, 2, 4, 8, 42, 45, 47, 48))
PART2_PUNCTURED = frozenset((1, 2, 3, 4, 5, 6, 7, 8, 12, 14, 15, 24, 42, 48, 54, 57, 60, 66, 69,
                             96, 99, 101, 102, 104, 105, 106, 107, 108, 109, 110, 111))
PART1_INFO = 8
PART2_INFO = 13
CRC_BITS = 16
CRC_POLYNOMIAL = 0x1021
PART1_STEPS = PART1_INFO + TAIL_BITS
PART2_STEPS = PART2_INFO + CRC_BITS + TAIL_BITS
PART1_CODED = 3 * PART1_STEPS
PART2_CODED = 3 * PART2_STEPS
PART1_TRANSFERS = 20
PART2_TRANSFERS = 40

# Decoder
STATES = 256
START_METRIC = 8192
METRIC_LIMIT = 1 << 14
SOFT_MAX = 63

# Result queue entries, output register included
RESULT_QUEUE_DEPTH = 8

# Registers
ADDRESS_ID = 0x0000
ADDRESS_CARRIER_EN = 0x0004
ADDRESS_CODE_EN = 0x0008
ADDRESS_HRNTI = 0x000C
ADDRESS_THRESHOLD = 0x0010
ADDRESS_FLOOR = 0x0014
ADDRESS_APPLY = 0x0018
ADDRESS_STATUS = 0x001C
ADDRESS_COUNT_DETECT = 0x0020
ADDRESS_COUNT_CRC_OK = 0x0024
ADDRESS_COUNT_CRC_FAIL = 0x0028
ID_VALUE = 0x53434431
CARRIERS = 4
CODES = 4


def parity(value):
    return bin(value).count("1") & 1


def bits_of(value, width):
    return [(value >> (width - 1 - index)) & 1 for index in range(width)]


def value_of(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def convolve(bits, generators):
    state = 0
    coded = []
    for bit in list(bits) + [0] * TAIL_BITS:
        register = (bit << 8) | state
        coded.extend(parity(register & generator) for generator in generators)
        state = (bit << 7) | (state >> 1)
    return coded


def kept_positions(total, punctured):
    return [position for position in range(1, total + 1) if position not in punctured]


PART1_KEPT = kept_positions(PART1_CODED, PART1_PUNCTURED)
PART2_KEPT = kept_positions(PART2_CODED, PART2_PUNCTURED)


def puncture(coded, punctured):
    return [bit for position, bit in enumerate(coded, 1) if position not in punctured]


def ue_mask(hrnti):
    return puncture(convolve(bits_of(hrnti, 16), RATE_HALF), PART1_PUNCTURED)


def crc16(bits):
    register = 0
    for bit in bits:
        feedback = bit ^ (register >> 15)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def masked_crc(info, hrnti):
    """c_k = p_(17-k) xor x_ue,k, so c_1 is bit 0 of the register"""
    register = crc16(info)
    identity = bits_of(hrnti, 16)
    return [((register >> (k - 1)) & 1) ^ identity[k - 1] for k in range(1, CRC_BITS + 1)]


def encode_part1(part1, hrnti):
    coded = puncture(convolve(part1, RATE_THIRD), PART1_PUNCTURED)
    return [bit ^ mask for bit, mask in zip(coded, ue_mask(hrnti))]


def encode_part2(part1, part2, hrnti, flip_crc_bit=None):
    check = masked_crc(part1 + part2, hrnti)
    if flip_crc_bit is not None:
        check[flip_crc_bit] ^= 1
    return puncture(convolve(part2 + check, RATE_THIRD), PART2_PUNCTURED)


# Receive side
def saturate(soft):
    return -SOFT_MAX if soft < -SOFT_MAX else soft


def unmask(soft, hrnti):
    return [-value if mask else value for value, mask in zip(soft, ue_mask(hrnti))]


def depuncture(soft, kept, steps):
    fields = [0] * (3 * steps)
    for position, value in zip(kept, soft):
        fields[position - 1] = value
    return [tuple(fields[3 * step:3 * step + 3]) for step in range(steps)]


def pack_word(fields):
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0x7F) << (7 * index)
    return word


def unpack_word(word):
    return tuple(to_signed(word >> (7 * index), 7) for index in range(3))


def pack_transfer(first, second):
    return (first & 0x7F) | ((second & 0x7F) << 7)


def unpack_transfer(data):
    return to_signed(data, 7), to_signed(data >> 7, 7)


BRANCH_OUTPUTS = [[tuple(parity(((bit << 8) | state) & generator) for generator in RATE_THIRD)
                   for bit in (0, 1)] for state in range(STATES)]


class Decoded:
    def __init__(self, cost, strength, inputs, steps):
        self.cost = cost
        self.strength = strength
        self.metric = strength - 2 * cost
        self.inputs = inputs
        self.info = inputs[:steps - TAIL_BITS]
        self.report_bits = value_of(self.info)


def branch_cost(outputs, fields):
    cost = 0
    for bit, value in zip(outputs, fields):
        if (value > 0 and bit) or (value < 0 and not bit):
            cost += abs(value)
    return cost


def viterbi(words):
    """words: one (G0, G1, G2) soft triple per step"""
    metrics = [0] + [START_METRIC] * (STATES - 1)
    decisions = []
    for fields in words:
        costs = [(branch_cost(BRANCH_OUTPUTS[state][0], fields),
                  branch_cost(BRANCH_OUTPUTS[state][1], fields)) for state in range(STATES)]
        updated = [0] * STATES
        chosen = [0] * STATES
        for state in range(STATES):
            bit = state >> 7
            even = 2 * (state & 0x7F)
            odd = even + 1
            from_even = metrics[even] + costs[even][bit]
            from_odd = metrics[odd] + costs[odd][bit]
            # equal sums take the even predecessor (decision 0)
            if from_even <= from_odd:
                updated[state] = from_even
            else:
                updated[state] = from_odd
                chosen[state] = 1
            assert updated[state] < METRIC_LIMIT
        metrics = updated
        decisions.append(chosen)

    state = 0
    inputs = []
    for chosen in reversed(decisions):
        inputs.append(state >> 7)
        state = 2 * (state & 0x7F) + chosen[state]
    inputs.reverse()
    strength = sum(abs(value) for fields in words for value in fields)
    return Decoded(metrics[0], strength, inputs, len(words))


def decoder_report(words, tag):
    decoded = viterbi(words)
    return {"tag": tag, "metric": decoded.metric, "bits": decoded.report_bits,
            "cost": decoded.cost, "strength": decoded.strength}


# Selection
def select(metrics, threshold, floor):
    """metrics: code -> M of the complete candidates; returns (detected, code, best)"""
    if not metrics:
        return False, 0, 0
    ranked = sorted(metrics.items(), key=lambda item: (-item[1], item[0]))
    code, best = ranked[0]
    if len(ranked) == 1:
        return best >= floor, code, best
    runner_up = max(ranked[1][1], 0)
    return best > 0 and 16 * best >= threshold * runner_up, code, best


# Result words
def part1_result(carrier, detected, code, part1_bits, metric):
    word = (0b01 << 30) | (carrier << 28) | ((metric & 0xFFFF))
    if detected:
        word |= (1 << 27) | (code << 25) | (part1_bits << 17)
    return word


def part2_result(carrier, crc_ok, code, part2_bits, incomplete):
    word = (0b10 << 30) | (carrier << 28) | (code << 25)
    if incomplete:
        return word | (1 << 11)
    return word | (int(crc_ok) << 27) | (part2_bits << 12)


def decode_result(word):
    kind = word >> 30
    fields = {"kind": kind, "carrier": (word >> 28) & 3}
    if kind == 1:
        fields.update(detected=(word >> 27) & 1, code=(word >> 25) & 3, part1=(word >> 17) & 0xFF,
                      metric=to_signed(word, 16))
    else:
        fields.update(crc_ok=(word >> 27) & 1, code=(word >> 25) & 3, part2=(word >> 12) & 0x1FFF,
                      incomplete=(word >> 11) & 1)
    return fields


class Config:
    def __init__(self, carrier_enable=0, code_enable=0, hrnti=0, threshold=0x18, floor=0x100):
        self.carrier_enable = carrier_enable & 0xF
        self.code_enable = code_enable & 0xFFFF
        self.hrnti = hrnti & 0xFFFF
        self.threshold = threshold & 0xFF
        self.floor = floor & 0x7FFF

    def copy(self):
        return Config(self.carrier_enable, self.code_enable, self.hrnti, self.threshold, self.floor)

    def codes(self, carrier):
        return [code for code in range(CODES) if (self.code_enable >> (4 * carrier + code)) & 1]

    def active(self, carrier):
        return bool((self.carrier_enable >> carrier) & 1) and bool(self.codes(carrier))


IDLE = "idle"
PART1 = "part1"
PART2 = "part2"
CLOSING = "closing"


class Carrier:
    def __init__(self, index):
        self.index = index
        self.clear()

    def clear(self):
        self.state = IDLE
        self.config = None
        self.strobes = 0
        self.part1_soft = {code: [] for code in range(CODES)}
        self.code = 0
        self.part1_bits = 0
        self.part2_soft = []


class Result:
    def __init__(self, carrier, word):
        self.carrier = carrier
        self.word = word
        self.optional = False


class Detector:
    """Behaviour of the whole block at transfer level, both clock domains"""

    def __init__(self):
        self.shadow = Config()
        self.applied = Config()
        self.latest = Config()
        self.carriers = [Carrier(index) for index in range(CARRIERS)]
        self.results = []
        self.in_flight = []
        self.count_detect = 0
        self.count_crc_ok = 0
        self.count_crc_fail = 0
        self.log = []
        self.holding = False
        self.waiting = 0
        self.deferred = {}

    # register port
    def reg_write(self, address, data):
        address &= 0xFFFC
        if address == ADDRESS_CARRIER_EN:
            self.shadow.carrier_enable = data & 0xF
        elif address == ADDRESS_CODE_EN:
            self.shadow.code_enable = data & 0xFFFF
        elif address == ADDRESS_HRNTI:
            self.shadow.hrnti = data & 0xFFFF
        elif address == ADDRESS_THRESHOLD:
            self.shadow.threshold = data & 0xFF
        elif address == ADDRESS_FLOOR:
            self.shadow.floor = data & 0x7FFF
        elif address == ADDRESS_APPLY and data & 1:
            self.applied = self.shadow.copy()
            self.latest = self.applied.copy()

    def reg_read(self, address):
        address &= 0xFFFC
        table = {
            ADDRESS_ID: ID_VALUE,
            ADDRESS_CARRIER_EN: self.shadow.carrier_enable,
            ADDRESS_CODE_EN: self.shadow.code_enable,
            ADDRESS_HRNTI: self.shadow.hrnti,
            ADDRESS_THRESHOLD: self.shadow.threshold,
            ADDRESS_FLOOR: self.shadow.floor,
            ADDRESS_APPLY: 0,
            ADDRESS_STATUS: 0b10,
            ADDRESS_COUNT_DETECT: self.count_detect & 0xFFFF,
            ADDRESS_COUNT_CRC_OK: self.count_crc_ok & 0xFFFF,
            ADDRESS_COUNT_CRC_FAIL: self.count_crc_fail & 0xFFFF,
        }
        return table.get(address, 0)

    # resets
    def core_reset(self):
        for result in self.in_flight:
            result.optional = True
        self.in_flight = []
        for carrier in self.carriers:
            carrier.clear()
        self.count_detect = 0
        self.count_crc_ok = 0
        self.count_crc_fail = 0
        self.latest = self.applied.copy()
        self.waiting = 0
        self.deferred = {}

    def reg_reset(self):
        self.shadow = Config()
        self.applied = Config()
        self.latest = Config()

    def delivered(self):
        self.in_flight = []

    def emit(self, carrier, word):
        if self.holding:
            if self.waiting == RESULT_QUEUE_DEPTH:
                raise ValueError(f"carrier {carrier}: a result behind the full result queue")
            self.waiting += 1
        result = Result(carrier, word)
        self.results.append(result)
        self.in_flight.append(result)
        self.log.append(f"result carrier {carrier} {word:08x}")

    # core side
    def strobe(self):
        for carrier in self.carriers:
            if carrier.state == PART1:
                carrier.strobes += 1
                if carrier.strobes == 2:
                    self.decide(carrier)
            elif carrier.state == CLOSING:
                # the kept transfer opens the next subframe, and strobes after it count for that one
                carrier.strobes += 1

    def transfer(self, index, code, part, data):
        carrier = self.carriers[index]
        if carrier.state == CLOSING:
            raise ValueError(f"carrier {index}: a transfer behind a part-2 close that waits for the result queue")
        if part == 0:
            self.part1_transfer(carrier, code, data)
        else:
            self.part2_transfer(carrier, code, data)

    def part1_transfer(self, carrier, code, data):
        # a transfer of a code that neither the subframe's snapshot nor the newest one enables has
        # no effect at all
        if carrier.state == PART2:
            newest = self.latest.active(carrier.index) and code in self.latest.codes(carrier.index)
            if code not in carrier.config.codes(carrier.index) and not newest:
                return

            # A close that finds the result queue full is kept until the release, whatever snapshot
            # lands meanwhile, and its transfer is judged then.
            if self.holding and self.waiting == RESULT_QUEUE_DEPTH:
                carrier.state = CLOSING
                carrier.strobes = 0
                self.deferred[carrier.index] = (code, data)
                return
            self.close_part2(carrier)
        if carrier.state == IDLE:
            if not self.latest.active(carrier.index) or code not in self.latest.codes(carrier.index):
                return
            carrier.state = PART1
            carrier.config = self.latest.copy()
        enabled = carrier.config.codes(carrier.index)
        if code not in enabled:
            return
        received = carrier.part1_soft[code]
        if len(received) >= 2 * PART1_TRANSFERS:
            return
        received.extend(saturate(value) for value in unpack_transfer(data))
        if all(len(carrier.part1_soft[k]) == 2 * PART1_TRANSFERS for k in enabled):
            self.decide(carrier)

    def close_part2(self, carrier):
        self.emit(carrier.index, part2_result(carrier.index, False, carrier.code, 0, True))
        self.count_crc_fail += 1
        carrier.clear()

    def hold_results(self, hold):
        """result_ready held at 0 from an empty port, or released. Returns the carriers whose kept
        transfer opened a subframe at the release."""
        if hold:
            if self.in_flight:
                raise ValueError("result_ready held while results are still to leave")
            self.holding = True
            self.waiting = 0
            return []
        self.holding = False
        opened = []
        for index in sorted(self.deferred):
            code, data = self.deferred[index]
            carrier = self.carriers[index]
            strobes = carrier.strobes
            self.close_part2(carrier)
            self.part1_transfer(carrier, code, data)
            if carrier.state == PART1:
                # Strobes while the transfer was kept came after it, so a second one closes part 1
                # of the subframe that it opens at once.
                opened.append(index)
                carrier.strobes = strobes
                if carrier.strobes >= 2:
                    self.decide(carrier)
        self.deferred = {}
        return opened

    def strobe_offer(self, index, code, part, data):
        """A strobe with a transfer offered in its cycle, while softN_ready is 0, and in the next"""
        carrier = self.carriers[index]
        closing = carrier.state == PART1 and carrier.strobes == 1
        self.strobe()
        # a part-1 transfer taken in the cycle after the close is dropped, and one not taken is withdrawn
        if part == 0:
            if not closing:
                raise ValueError(f"carrier {index}: a part-1 offer at a strobe that does not close part 1")
            return
        self.transfer(index, code, part, data)

    def part2_transfer(self, carrier, code, data):
        if carrier.state == PART1:
            self.decide(carrier)
        if carrier.state != PART2 or code != carrier.code:
            return
        carrier.part2_soft.extend(saturate(value) for value in unpack_transfer(data))
        if len(carrier.part2_soft) == 2 * PART2_TRANSFERS:
            self.finish_part2(carrier)

    def decide(self, carrier):
        config = carrier.config
        metrics = {}
        decoded = {}
        for code in config.codes(carrier.index):
            if len(carrier.part1_soft[code]) != 2 * PART1_TRANSFERS:
                continue
            soft = unmask(carrier.part1_soft[code], config.hrnti)
            decoded[code] = viterbi(depuncture(soft, PART1_KEPT, PART1_STEPS))
            metrics[code] = decoded[code].metric
        detected, code, best = select(metrics, config.threshold, config.floor)
        bits = decoded[code].report_bits if detected else 0
        self.emit(carrier.index, part1_result(carrier.index, detected, code, bits, best))
        if detected:
            self.count_detect += 1
            carrier.state = PART2
            carrier.code = code
            carrier.part1_bits = bits
            carrier.part2_soft = []
        else:
            carrier.clear()

    def finish_part2(self, carrier):
        config = carrier.config
        decoded = viterbi(depuncture(carrier.part2_soft, PART2_KEPT, PART2_STEPS))
        part2 = decoded.info[:PART2_INFO]
        check = decoded.info[PART2_INFO:]
        crc_ok = check == masked_crc(bits_of(carrier.part1_bits, PART1_INFO) + part2, config.hrnti)
        self.emit(carrier.index, part2_result(carrier.index, crc_ok, carrier.code, value_of(part2), False))
        if crc_ok:
            self.count_crc_ok += 1
        else:
            self.count_crc_fail += 1
        carrier.clear()


# Channel
def soft_values(bits, amplitude, noise, erasure, rng):
    values = []
    for bit in bits:
        if erasure and rng.random() < erasure:
            values.append(0)
            continue
        level = amplitude * (1 - 2 * bit) + (rng.gauss(0, noise) if noise else 0)
        values.append(max(-64, min(63, int(round(level)))))
    return values


def random_message(rng):
    return [rng.randrange(2) for _ in range(PART1_INFO)], [rng.randrange(2) for _ in range(PART2_INFO)]


# Self-test
class SelfTestError(Exception):
    pass


def check(condition, text):
    if not condition:
        raise SelfTestError(text)


def selftest(flip_crc=False):
    rng = random.Random(25212)

    print("selftest: CRC register on the check string")
    text_bits = [bit for byte in b"123456789" for bit in bits_of(byte, 8)]
    check(crc16(text_bits) == 0x31C3, f"crc16 gives {crc16(text_bits):04x}, expected 31c3")

    print("selftest: puncturing geometry")
    check(len(PART1_KEPT) == 40 and len(PART2_KEPT) == 80, "kept positions are not 40 and 80")
    check(len(ue_mask(0xFFFF)) == 40, "mask length")

    print("selftest: noiseless round trip, part 1 and part 2")
    for trial in range(6):
        part1, part2 = random_message(rng)
        hrnti = rng.randrange(1 << 16)
        amplitude = rng.randrange(1, 64)
        received = soft_values(encode_part1(part1, hrnti), amplitude, 0, 0, rng)
        decoded = viterbi(depuncture(unmask(received, hrnti), PART1_KEPT, PART1_STEPS))
        check(decoded.cost == 0, f"part 1 trial {trial}: cost {decoded.cost}")
        check(decoded.metric == decoded.strength == 40 * amplitude, f"part 1 trial {trial}: metric {decoded.metric}")
        check(decoded.info == part1, f"part 1 trial {trial}: bits differ")

        flip = 3 if flip_crc else None
        received = soft_values(encode_part2(part1, part2, hrnti, flip), amplitude, 0, 0, rng)
        decoded = viterbi(depuncture(received, PART2_KEPT, PART2_STEPS))
        check(decoded.metric == 80 * amplitude and decoded.cost == 0, f"part 2 trial {trial}: metric")
        check(decoded.info[:PART2_INFO] == part2, f"part 2 trial {trial}: bits differ")
        check(decoded.info[PART2_INFO:] == masked_crc(part1 + part2, hrnti), f"part 2 trial {trial}: CRC fails")
        other = hrnti ^ (1 << rng.randrange(16))
        check(decoded.info[PART2_INFO:] != masked_crc(part1 + part2, other), f"part 2 trial {trial}: CRC passes for {other:04x}")

    print("selftest: erasures only give metric 0 and all-zero bits (tie rule)")
    decoded = viterbi([(0, 0, 0)] * PART2_STEPS)
    check(decoded.metric == 0 and decoded.report_bits == 0, "all-zero candidate")

    print("selftest: one wrong soft bit costs its magnitude")
    part1, _ = random_message(rng)
    received = soft_values(encode_part1(part1, 0x4D2), 30, 0, 0, rng)
    received[17] = -5 if received[17] > 0 else 5
    decoded = viterbi(depuncture(unmask(received, 0x4D2), PART1_KEPT, PART1_STEPS))
    check(decoded.info == part1 and decoded.cost == 5 and decoded.metric == 39 * 30 + 5 - 10,
          f"weak error: cost {decoded.cost} metric {decoded.metric}")

    print("selftest: selection rules")
    check(select({0: 1165, 1: 0}, 0x18, 0x100) == (True, 0, 1165), "silent code")
    check(select({2: 300}, 0x18, 0x100) == (True, 2, 300), "lone candidate above floor")
    check(select({2: 255}, 0x18, 0x100) == (False, 2, 255), "lone candidate below floor")
    check(select({0: 160, 3: 160}, 0x10, 0)[1] == 0, "tie goes to the lower code")
    check(select({0: 150, 1: 100}, 0x18, 0)[0] is True, "ratio exactly 1.5 passes")
    check(select({0: 149, 1: 100}, 0x18, 0)[0] is False, "ratio below 1.5 fails")
    check(select({0: -4, 1: -9}, 0x00, 0)[0] is False, "negative best never detects")
    check(select({}, 0x18, 0) == (False, 0, 0), "no candidate")

    print("selftest: detector at transfer level")
    detector = Detector()
    hrnti = 0xA5C3
    for address, data in ((ADDRESS_CARRIER_EN, 0x1), (ADDRESS_CODE_EN, 0x3), (ADDRESS_HRNTI, hrnti),
                          (ADDRESS_APPLY, 1)):
        detector.reg_write(address, data)
    part1, part2 = random_message(rng)
    sent = soft_values(encode_part1(part1, hrnti), 30, 0, 0, rng)
    sent[5] = -5 if sent[5] > 0 else 5
    for index in range(PART1_TRANSFERS):
        detector.transfer(0, 0, 0, pack_transfer(sent[2 * index], sent[2 * index + 1]))
        detector.transfer(0, 1, 0, 0)
    flip = 0 if flip_crc else None
    sent = soft_values(encode_part2(part1, part2, hrnti, flip), 30, 0, 0, rng)
    for index in range(PART2_TRANSFERS):
        detector.transfer(0, 1, 1, 0)
        detector.transfer(0, 0, 1, pack_transfer(sent[2 * index], sent[2 * index + 1]))
    words = [result.word for result in detector.results]
    check(len(words) == 2, f"{len(words)} results")
    first, second = decode_result(words[0]), decode_result(words[1])
    check(first["detected"] == 1 and first["code"] == 0 and first["part1"] == value_of(part1),
          f"part-1 result {words[0]:08x}")
    check(first["metric"] == 39 * 30 + 5 - 10, f"part-1 metric {first['metric']}")
    check(second["crc_ok"] == 1 and second["part2"] == value_of(part2), f"part-2 result {words[1]:08x}")
    check(detector.reg_read(ADDRESS_COUNT_CRC_OK) == 1, "COUNT_CRC_OK")

    print("selftest: a newer snapshot's code closes part 2")
    detector = Detector()
    for address, data in ((ADDRESS_CARRIER_EN, 0x1), (ADDRESS_CODE_EN, 0x1), (ADDRESS_HRNTI, hrnti),
                          (ADDRESS_APPLY, 1)):
        detector.reg_write(address, data)
    sent = soft_values(encode_part1(part1, hrnti), 30, 0, 0, rng)
    for index in range(PART1_TRANSFERS):
        detector.transfer(0, 0, 0, pack_transfer(sent[2 * index], sent[2 * index + 1]))
    detector.reg_write(ADDRESS_CODE_EN, 0x4)
    detector.reg_write(ADDRESS_APPLY, 1)
    detector.transfer(0, 3, 0, 0)
    check(len(detector.results) == 1, "a code enabled in neither snapshot closed part 2")
    detector.transfer(0, 2, 0, 0)
    words = [result.word for result in detector.results[1:]]
    check(words == [part2_result(0, False, 0, 0, True)], f"part 2 not closed: {[f'{word:08x}' for word in words]}")
    check(detector.carriers[0].state == PART1 and detector.carriers[0].config.codes(0) == [2],
          "the closing transfer did not open a subframe under the newest snapshot")

    print("selftest: a part-2 close that waits for the full result queue is kept")
    detector = Detector()
    for address, data in ((ADDRESS_CARRIER_EN, 0x3), (ADDRESS_CODE_EN, 0x11), (ADDRESS_HRNTI, hrnti),
                          (ADDRESS_APPLY, 1)):
        detector.reg_write(address, data)
    detector.hold_results(True)
    sent = soft_values(encode_part1(part1, hrnti), 30, 0, 0, rng)
    for index in range(PART1_TRANSFERS):
        detector.transfer(0, 0, 0, pack_transfer(sent[2 * index], sent[2 * index + 1]))
    for _ in range(RESULT_QUEUE_DEPTH - 1):
        for index in range(PART1_TRANSFERS):
            detector.transfer(1, 0, 0, 0)
    detector.reg_write(ADDRESS_CODE_EN, 0x12)
    detector.reg_write(ADDRESS_APPLY, 1)
    detector.transfer(0, 1, 0, 0)
    detector.reg_write(ADDRESS_CODE_EN, 0x14)
    detector.reg_write(ADDRESS_APPLY, 1)
    detector.hold_results(False)
    detector.transfer(0, 0, 1, 0)
    words = [result.word for result in detector.results if result.carrier == 0]
    check(words[1:] == [part2_result(0, False, 0, 0, True)], f"part 2 gave {[f'{word:08x}' for word in words[1:]]}")
    check(detector.carriers[0].state == IDLE, "the closing transfer opened a subframe that no snapshot enables")

    print("selftest: two strobes while a part-2 close waits close part 1 of the subframe it opens")
    detector = Detector()
    for address, data in ((ADDRESS_CARRIER_EN, 0x3), (ADDRESS_CODE_EN, 0x11), (ADDRESS_HRNTI, hrnti),
                          (ADDRESS_APPLY, 1)):
        detector.reg_write(address, data)
    detector.hold_results(True)
    for index in range(PART1_TRANSFERS):
        detector.transfer(0, 0, 0, pack_transfer(sent[2 * index], sent[2 * index + 1]))
    for _ in range(RESULT_QUEUE_DEPTH - 1):
        for index in range(PART1_TRANSFERS):
            detector.transfer(1, 0, 0, 0)
    detector.transfer(0, 0, 0, 0)
    detector.strobe()
    detector.strobe()
    detector.hold_results(False)
    words = [result.word for result in detector.results if result.carrier == 0]
    check(words[1:] == [part2_result(0, False, 0, 0, True), part1_result(0, False, 0, 0, 0)],
          f"after the release carrier 0 gave {[f'{word:08x}' for word in words[1:]]}")
    check(detector.carriers[0].state == IDLE, "part 1 of the subframe opened at the release is still open")
    print("selftest: PASS")


# Replay of the bench case files
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def match_results(name, expected, received):
    for carrier in range(CARRIERS):
        wanted = [entry for entry in expected if (entry & 0xFFFFFFFF) >> 28 & 3 == carrier]
        words = [word for word in received if word >> 28 & 3 == carrier]
        position = 0
        for word in words:
            while position < len(wanted) and wanted[position] & 0xFFFFFFFF != word and wanted[position] >> 32:
                position += 1
            check(position < len(wanted) and wanted[position] & 0xFFFFFFFF == word,
                  f"{name}: carrier {carrier} result {word:08x} not expected")
            position += 1
        check(all(entry >> 32 for entry in wanted[position:]), f"{name}: carrier {carrier} results missing")


def replay_case(directory, name):
    stimulus = read_hex(os.path.join(directory, f"top_{name}.stim.hex"))
    expected = read_hex(os.path.join(directory, f"top_{name}.expect.hex"))
    check(stimulus[0] == len(stimulus) - 1 and stimulus[-1] >> 60 == 0, f"{name}: stimulus length or END")
    counts = expected[1:5]
    check(expected[0] == sum(counts) == len(expected) - 5, f"{name}: expected counts")
    detector = Detector()
    for value in stimulus[1:]:
        opcode = value >> 60
        field = (value >> 32) & 0xFFFF
        low = value & 0xFFFFFFFF
        if opcode == 0x1:
            detector.transfer((value >> 56) & 3, (value >> 52) & 3, (value >> 48) & 1, value & 0x3FFF)
        elif opcode == 0x4:
            detector.strobe()
        elif opcode == 0x5:
            detector.reg_write(field, low)
        elif opcode == 0x6:
            check(detector.reg_read(field) == low, f"{name}: register {field:04x} reads {detector.reg_read(field):x}, file says {low:x}")
        elif opcode == 0x8:
            detector.core_reset()
        elif opcode == 0x9:
            detector.reg_reset()
        elif opcode == 0xC:
            detector.strobe_offer((value >> 56) & 3, (value >> 52) & 3, (value >> 48) & 1, value & 0x3FFF)
        elif opcode == 0xD:
            detector.hold_results(bool(value & 1))
        elif opcode == 0xA:
            check(sum(not result.optional for result in detector.results) == low, f"{name}: WAIT_RESULTS {low}")
            detector.delivered()
    entries = expected[5:]
    for carrier in range(CARRIERS):
        start = sum(counts[:carrier])
        for entry in entries[start:start + counts[carrier]]:
            check((entry >> 28) & 3 == carrier, f"{name}: word {entry:010x} under carrier {carrier}")
    match_results(name, entries, [result.word for result in detector.results])
    return len(entries)


def replay_decoder(directory):
    jobs = read_hex(os.path.join(directory, "decoder_jobs.hex"))
    reports = read_hex(os.path.join(directory, "decoder_reports.hex"))
    check(jobs[0] == reports[0] == len(reports) - 1, "decoder: job counts")
    for index in range(jobs[0]):
        header = jobs[1 + 40 * index]
        steps = header & 0x3F
        tag = (header >> 6) & 0x1F
        check(steps in (PART1_STEPS, PART2_STEPS), f"decoder job {index}: {steps} steps")
        words = [unpack_word(word) for word in jobs[2 + 40 * index:2 + 40 * index + steps]]
        check(all(abs(value) <= SOFT_MAX for fields in words for value in fields), f"decoder job {index}: soft bit out of range")
        decoded = viterbi(words)
        report = reports[1 + index]
        check(report >> 48 == tag, f"decoder job {index}: tag")
        check(to_signed(report >> 32, 16) == decoded.metric, f"decoder job {index}: metric")
        check(report & 0x1FFFFFFF == decoded.report_bits, f"decoder job {index}: bits")
    return jobs[0]


def replay(directory):
    names = sorted(entry[4:-9] for entry in os.listdir(directory) if entry.startswith("top_") and entry.endswith(".stim.hex"))
    check(names, f"no cases in {directory}")
    for name in names:
        print(f"replay: {name}: {replay_case(directory, name)} results match")
    print(f"replay: decoder: {replay_decoder(directory)} reports match")
    print("replay: PASS")


def main():
    parser = argparse.ArgumentParser(description="HS-SCCH detector reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--flip-crc", action="store_true", help="corrupt one transmitted CRC bit (the self-test must fail)")
    parser.add_argument("--replay", metavar="DIRECTORY", help="run the case files through the model and compare")
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.replay:
        parser.print_help()
        return 2
    try:
        if arguments.selftest:
            selftest(arguments.flip_crc)
        if arguments.replay:
            replay(arguments.replay)
    except (SelfTestError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
