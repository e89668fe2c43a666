#!/usr/bin/env python3
"""Bench case generator"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hsscch_model import (  # noqa: E402
    ADDRESS_APPLY, ADDRESS_CARRIER_EN, ADDRESS_CODE_EN, ADDRESS_COUNT_CRC_FAIL, ADDRESS_COUNT_CRC_OK,
    ADDRESS_COUNT_DETECT, ADDRESS_FLOOR, ADDRESS_HRNTI, ADDRESS_ID, ADDRESS_STATUS, ADDRESS_THRESHOLD,
    CARRIERS, CLOSING, CODES, IDLE, PART1, PART1_KEPT, PART1_STEPS, PART1_TRANSFERS, PART2_KEPT,
    PART2_STEPS, PART2_TRANSFERS, RESULT_QUEUE_DEPTH, Detector, decode_result, decoder_report, depuncture,
    encode_part1, encode_part2, pack_transfer, pack_word, random_message, saturate, soft_values, unmask,
)

GENERATOR = "model/gen_cases.py"
STIM_LIMIT = 8192
EXPECT_LIMIT = 1024
JOB_STRIDE = 40

SOFT = 0x1
SYNC = 0x2
IDLE_CYCLES = 0x3
STROBE = 0x4
REG_WRITE = 0x5
REG_CHECK = 0x6
WAIT_APPLIED = 0x7
RESET_CORE = 0x8
RESET_REG = 0x9
WAIT_RESULTS = 0xA
MARK = 0xB
STROBE_OFFER = 0xC
READY_HOLD = 0xD
END = 0x0

CORE_RESET_MINIMUM = 16
REG_RESET_MINIMUM = 8


class CaseError(Exception):
    pass


class Signal:
    """What one code of one carrier carries in one subframe"""

    def __init__(self, kind="noise", amplitude=24, noise=10.0, erasure=0.0, hrnti=None,
                 part1_transfers=PART1_TRANSFERS, part2_transfers=PART2_TRANSFERS):
        self.kind = kind
        self.amplitude = amplitude
        self.noise = noise
        self.erasure = erasure
        self.hrnti = hrnti
        self.part1_transfers = part1_transfers
        self.part2_transfers = part2_transfers

    def transfers(self, rng):
        if self.kind == "message":
            part1, part2 = random_message(rng)
            first = soft_values(encode_part1(part1, self.hrnti), self.amplitude, self.noise, self.erasure, rng)
            second = soft_values(encode_part2(part1, part2, self.hrnti), self.amplitude, self.noise, self.erasure, rng)
        elif self.kind == "zero":
            first, second = [0] * 40, [0] * 80
        else:
            first = soft_values([0] * 40, 0, self.noise, self.erasure, rng)
            second = soft_values([0] * 80, 0, self.noise, self.erasure, rng)
        part1_words = [pack_transfer(first[2 * j], first[2 * j + 1]) for j in range(PART1_TRANSFERS)]
        part2_words = [pack_transfer(second[2 * j], second[2 * j + 1]) for j in range(PART2_TRANSFERS)]
        return part1_words[:self.part1_transfers], part2_words[:self.part2_transfers]


class Case:
    def __init__(self, name, seed, description):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.model = Detector()
        self.entries = []
        self.apply_state = "clean"
        self.opened_since_sync = False

    # stimulus entries
    def entry(self, opcode, value=0):
        self.entries.append((opcode << 60) | value)

    def soft(self, carrier, code, part, data):
        before = self.model.carriers[carrier].state
        try:
            self.model.transfer(carrier, code, part, data)
        except ValueError as error:
            raise CaseError(f"{self.name}: {error}")
        after = self.model.carriers[carrier].state
        opened = part == 0 and after != IDLE and (before == IDLE or before == "part2")
        if opened:
            if self.apply_state != "clean":
                raise CaseError(f"{self.name}: carrier {carrier} opens a subframe while a snapshot is in flight")
            self.opened_since_sync = True
        self.entry(SOFT, (carrier << 56) | (code << 52) | (part << 48) | data)

    def settle(self):
        if self.apply_state == "written":
            raise CaseError(f"{self.name}: APPLY without WAIT_APPLIED before a sync")
        self.apply_state = "clean"
        self.opened_since_sync = False

    def sync(self):
        self.entry(SYNC)
        self.settle()

    def idle(self, cycles):
        self.entry(IDLE_CYCLES, cycles)

    def strobe(self):
        self.entry(STROBE)
        self.settle()
        self.model.strobe()

    def strobe_offer(self, carrier, code, part, data):
        self.entry(STROBE_OFFER, (carrier << 56) | (code << 52) | (part << 48) | data)
        self.settle()
        try:
            self.model.strobe_offer(carrier, code, part, data)
        except ValueError as error:
            raise CaseError(f"{self.name}: {error}")

    def reg_write(self, address, data):
        if address == ADDRESS_APPLY:
            if self.opened_since_sync:
                raise CaseError(f"{self.name}: APPLY races a subframe opened since the last sync")
            self.apply_state = "written"
        self.model.reg_write(address, data)
        self.entry(REG_WRITE, (address << 32) | data)

    def reg_check(self, address):
        self.entry(REG_CHECK, (address << 32) | self.model.reg_read(address))

    def wait_applied(self):
        if self.apply_state == "written":
            self.apply_state = "waiting"
        self.entry(WAIT_APPLIED)

    def configure(self, carrier_enable, code_enable, hrnti, threshold=0x18, floor=0x100):
        for address, data in ((ADDRESS_CARRIER_EN, carrier_enable), (ADDRESS_CODE_EN, code_enable),
                              (ADDRESS_HRNTI, hrnti), (ADDRESS_THRESHOLD, threshold), (ADDRESS_FLOOR, floor)):
            self.reg_write(address, data)
        self.reg_write(ADDRESS_APPLY, 1)
        self.wait_applied()

    def reset_core(self, delay, length=CORE_RESET_MINIMUM):
        self.entry(RESET_CORE, (delay << 32) | length)
        self.settle()
        self.model.core_reset()

    def reset_reg(self, delay, length=REG_RESET_MINIMUM):
        self.entry(RESET_REG, (delay << 32) | length)
        # the reset replaces an APPLY still in flight by the reset values
        self.apply_state = "clean"
        self.settle()
        self.model.reg_reset()
        self.apply_state = "written"

    def ready_hold(self, hold):
        self.entry(READY_HOLD, int(hold))
        try:
            opened = self.model.hold_results(hold)
        except ValueError as error:
            raise CaseError(f"{self.name}: {error}")

        # a transfer kept behind a part-2 close opens its subframe at the release
        for index in opened:
            if self.apply_state != "clean":
                raise CaseError(f"{self.name}: carrier {index} opens a subframe while a snapshot is in flight")
            self.opened_since_sync = True

    def wait_results(self):
        if self.model.holding:
            raise CaseError(f"{self.name}: WAIT_RESULTS while result_ready is held")
        required = sum(1 for result in self.model.results if not result.optional)
        self.entry(WAIT_RESULTS, required)
        self.model.delivered()

    def mark(self, number):
        self.entry(MARK, number)

    def check_counters(self):
        self.wait_results()
        self.idle(200)
        for address in (ADDRESS_COUNT_DETECT, ADDRESS_COUNT_CRC_OK, ADDRESS_COUNT_CRC_FAIL):
            self.reg_check(address)
        self.sync()

    # subframes
    def subframe(self, signals, part2_after=1, strobes=3, order=None):
        """signals: {carrier: {code: Signal}}; part-2 transfers follow strobe number part2_after"""
        part1 = {}
        part2 = {}
        for carrier in sorted(signals):
            for code in sorted(signals[carrier]):
                part1[carrier, code], part2[carrier, code] = signals[carrier][code].transfers(self.rng)
        self.stream(part1, 0, order)
        for number in range(strobes):
            if number == part2_after:
                self.stream(part2, 1, order)
            self.strobe()
        if part2_after >= strobes:
            self.stream(part2, 1, order)

    def stream(self, transfers, part, order=None):
        keys = order if order is not None else sorted(transfers)
        longest = max((len(transfers[key]) for key in keys), default=0)
        for index in range(longest):
            for carrier, code in keys:
                words = transfers[carrier, code]
                if index < len(words):
                    self.soft(carrier, code, part, words[index])

    # output
    def end(self):
        if self.model.holding:
            raise CaseError(f"{self.name}: END while result_ready is held")
        self.entry(END)
        self.settle()

    def write(self, directory):
        header = f"// generated by {GENERATOR} (case {self.name})\n"
        if len(self.entries) + 1 > STIM_LIMIT:
            raise CaseError(f"{self.name}: {len(self.entries)} stimulus entries")
        with open(os.path.join(directory, f"top_{self.name}.stim.hex"), "w") as handle:
            handle.write(header)
            handle.write(f"{len(self.entries):016x}\n")
            for value in self.entries:
                handle.write(f"{value:016x}\n")

        lists = [[result for result in self.model.results if result.carrier == carrier] for carrier in range(CARRIERS)]
        for results in lists:
            for index, result in enumerate(results):
                later = [other.word for other in results[index + 1:index + 6]]
                if result.optional and result.word in later:
                    raise CaseError(f"{self.name}: optional word {result.word:08x} repeats")
        total = sum(len(results) for results in lists)
        if total + 5 > EXPECT_LIMIT:
            raise CaseError(f"{self.name}: {total} expected words")
        with open(os.path.join(directory, f"top_{self.name}.expect.hex"), "w") as handle:
            handle.write(header)
            handle.write(f"{total:010x}\n")
            for results in lists:
                handle.write(f"{len(results):010x}\n")
            for results in lists:
                for result in results:
                    handle.write(f"{(int(result.optional) << 32) | result.word:010x}\n")
        return total


def message(hrnti, **options):
    return Signal("message", hrnti=hrnti, **options)


def noise(**options):
    return Signal("noise", **options)


def expect(case, carrier, field, value, index=None):
    results = [decode_result(result.word) for result in case.model.results if result.carrier == carrier]
    chosen = results if index is None else [results[index]]
    for fields in chosen:
        if fields.get(field) != value:
            raise CaseError(f"{case.name}: carrier {carrier} {field} is {fields.get(field)}, intended {value}")


# Cases
HRNTI = 0x5A3C
OTHER_UE = 0x1F0E


def case_smoke():
    case = Case("smoke", 101, "carrier 0, code 1 sent without noise")
    case.configure(0x1, 0x2, HRNTI)
    case.sync()
    case.subframe({0: {1: message(HRNTI, noise=0)}})
    case.check_counters()
    expect(case, 0, "code", 1)
    case.end()
    return case


def workload_signals(subframe):
    signals = {}
    for carrier in range(CARRIERS):
        chosen = (carrier + subframe) % CODES
        other = (chosen + 1) % CODES
        signals[carrier] = {}
        for code in range(CODES):
            if code == chosen:
                signals[carrier][code] = message(HRNTI, amplitude=24, noise=10)
            elif code == other:
                signals[carrier][code] = message(OTHER_UE, amplitude=24, noise=10)
            else:
                signals[carrier][code] = noise(noise=12)
    return signals


def case_workload():
    case = Case("workload", 202, "4 carriers x 4 codes, all candidates complete together")
    case.configure(0xF, 0xFFFF, HRNTI)
    case.sync()
    for subframe in range(3):
        if subframe == 1:
            case.mark(1)
        case.subframe(workload_signals(subframe))
    case.check_counters()
    for carrier in range(CARRIERS):
        expect(case, carrier, "crc_ok", 1, 1)
        expect(case, carrier, "detected", 1, 0)
    case.end()
    return case


def case_silent_code():
    case = Case("silent_code", 303, "code 0 carries the message, code 1 silent, then weak noise")
    case.configure(0x1, 0x3, HRNTI)
    case.sync()
    for subframe in range(2):
        part1, part2 = random_message(case.rng)
        first = soft_values(encode_part1(part1, HRNTI), 30, 0, 0, case.rng)
        first[13] = -5 if first[13] > 0 else 5
        second = soft_values(encode_part2(part1, part2, HRNTI), 30, 0, 0, case.rng)
        silent = Signal("zero") if subframe == 0 else noise(noise=2.0)
        quiet1, quiet2 = silent.transfers(case.rng)
        part1_words = {(0, 0): [pack_transfer(first[2 * j], first[2 * j + 1]) for j in range(PART1_TRANSFERS)],
                       (0, 1): quiet1}
        part2_words = {(0, 0): [pack_transfer(second[2 * j], second[2 * j + 1]) for j in range(PART2_TRANSFERS)],
                       (0, 1): quiet2}
        case.stream(part1_words, 0)
        case.strobe()
        case.stream(part2_words, 1)
        case.strobe()
        case.strobe()
    case.check_counters()
    expect(case, 0, "code", 0)
    expect(case, 0, "detected", 1, 0)
    expect(case, 0, "crc_ok", 1, 1)
    expect(case, 0, "detected", 1, 2)
    case.end()
    return case


def case_r8_floor():
    case = Case("r8_floor", 404, "one enabled code: sent, then noise only")
    case.configure(0x1, 0x4, HRNTI, floor=0x100)
    case.sync()
    case.subframe({0: {2: message(HRNTI, amplitude=20, noise=8), 0: noise(), 3: noise()}})
    case.subframe({0: {2: noise(noise=8), 1: noise()}})
    case.subframe({0: {2: message(HRNTI, amplitude=20, noise=8)}})
    case.check_counters()
    expect(case, 0, "detected", 1, 0)
    expect(case, 0, "detected", 0, 2)
    expect(case, 0, "detected", 1, 3)
    case.end()
    return case


def case_lone_candidate():
    case = Case("lone_candidate", 505, "codes 0 and 1 enabled, code 1 one transfer short")
    case.configure(0x1, 0x3, HRNTI, floor=0x100)
    case.sync()
    case.subframe({0: {0: message(HRNTI, amplitude=20, noise=8), 1: noise(part1_transfers=19)}}, part2_after=1)
    case.subframe({0: {0: noise(noise=8), 1: noise(part1_transfers=19)}}, part2_after=1)
    case.check_counters()
    expect(case, 0, "detected", 1, 0)
    expect(case, 0, "crc_ok", 1, 1)
    expect(case, 0, "detected", 0, 2)
    case.end()
    return case


def case_r3_close():
    case = Case("r3_close", 606, "missing part-1 transfer, absent code, close by strobe, recovery")
    case.configure(0xF, 0x3F3F, HRNTI)
    case.sync()
    signals = {
        0: {0: noise(), 1: message(HRNTI), 2: noise(), 3: noise(part1_transfers=19)},
        1: {0: message(HRNTI)},
        2: {0: noise(), 1: message(HRNTI), 2: noise(part1_transfers=19), 3: noise()},
        3: {0: noise(part1_transfers=10)},
    }
    part1 = {}
    part2 = {}
    for carrier in signals:
        for code in signals[carrier]:
            part1[carrier, code], part2[carrier, code] = signals[carrier][code].transfers(case.rng)

    # 21st transfer of a complete code while code 3 is still short
    extra = part1[0, 0][:1]
    part1[0, 0] = part1[0, 0] + extra
    early = {key: words for key, words in part1.items() if key[0] != 2}
    case.stream(early, 0)
    case.stream({key: words for key, words in part1.items() if key[0] == 2}, 0)
    case.strobe()
    case.stream({key: words for key, words in part2.items() if key[0] != 2}, 1)
    case.strobe()
    case.stream({key: words for key, words in part2.items() if key[0] == 2}, 1)
    case.strobe()

    # the port recovers by the next subframe
    case.subframe({carrier: {code: message(HRNTI) if code == carrier & 1 else noise() for code in range(CODES)}
                   for carrier in range(CARRIERS)})
    case.check_counters()
    expect(case, 0, "detected", 1, 0)
    expect(case, 1, "detected", 1, 0)
    expect(case, 2, "detected", 1, 0)
    expect(case, 2, "crc_ok", 1, 1)
    expect(case, 3, "detected", 0, 0)
    expect(case, 3, "metric", 0, 0)
    expect(case, 3, "detected", 1, 1)
    case.end()
    return case


def case_part2_close():
    case = Case("part2_close", 707, "part 2 one transfer short, then the next subframe")
    case.configure(0x3, 0x00FF, HRNTI)
    case.sync()
    new_hrnti = 0x7E81
    signals = {0: {2: message(HRNTI, part2_transfers=39), 0: noise()}, 1: {1: message(HRNTI), 3: noise()}}
    part1 = {}
    part2 = {}
    for carrier in signals:
        for code in signals[carrier]:
            part1[carrier, code], part2[carrier, code] = signals[carrier][code].transfers(case.rng)
    case.stream(part1, 0)
    case.sync()
    case.configure(0x3, 0x00FF, new_hrnti)
    case.strobe()
    case.stream(part2, 1)
    case.soft(1, 1, 1, part2[1, 1][0])
    case.strobe()
    case.strobe()
    case.subframe({0: {0: message(new_hrnti), 2: noise()}, 1: {3: message(new_hrnti), 1: noise()}})
    case.check_counters()
    expect(case, 0, "incomplete", 1, 1)
    expect(case, 0, "crc_ok", 1, 3)
    expect(case, 1, "crc_ok", 1, 1)
    expect(case, 1, "crc_ok", 1, 3)
    case.end()
    return case


def case_r2_config():
    case = Case("r2_config", 808, "configuration written in every subframe")
    configs = [
        (0xF, 0xFFFF, 0x1234, 0x18, 0x100),
        (0xF, 0xFFFF, 0xBEEF, 0x18, 0x100),
        (0xF, 0x3C5A, 0xBEEF, 0xF0, 0x100),
        (0x5, 0x3C5A, 0x0F0F, 0x18, 0x7FFF),
        (0xF, 0x1111, 0x0F0F, 0x18, 0x040),
    ]
    case.configure(*configs[0])
    case.sync()
    for subframe, config in enumerate(configs):
        hrnti = config[2]
        code_enable = config[1]
        signals = {}
        for carrier in range(CARRIERS):
            enabled = [code for code in range(CODES) if (code_enable >> (4 * carrier + code)) & 1]
            chosen = enabled[(carrier + subframe) % len(enabled)]
            sender = hrnti if carrier != 3 or subframe != 1 else configs[0][2]
            signals[carrier] = {code: message(sender, amplitude=22, noise=10) if code == chosen else noise(noise=12)
                                for code in range(CODES)}
        part1 = {}
        part2 = {}
        for carrier in signals:
            for code in signals[carrier]:
                part1[carrier, code], part2[carrier, code] = signals[carrier][code].transfers(case.rng)
        # a disabled carrier samples the newest snapshot at every transfer, so it finishes before the write
        enabled = config[0]
        first = {key: words if not (enabled >> key[0]) & 1 else words[:1] for key, words in part1.items()}
        rest = {key: words[1:] for key, words in part1.items() if (enabled >> key[0]) & 1}
        case.stream(first, 0)
        case.sync()
        if subframe + 1 < len(configs):
            case.configure(*configs[subframe + 1])
        case.stream(rest, 0)
        case.strobe()
        case.stream(part2, 1)
        case.strobe()
        case.strobe()
    for address in (ADDRESS_CARRIER_EN, ADDRESS_CODE_EN, ADDRESS_HRNTI, ADDRESS_THRESHOLD, ADDRESS_FLOOR,
                    ADDRESS_ID, ADDRESS_STATUS, ADDRESS_APPLY, 0x0040, 0xFFFC):
        case.reg_check(address)
    case.check_counters()
    case.end()
    return case


def case_low_snr():
    case = Case("low_snr", 909, "low SNR with erasures on every carrier")
    case.configure(0xF, 0xFFFF, HRNTI, threshold=0x14, floor=0x80)
    case.sync()
    for subframe in range(3):
        signals = {}
        for carrier in range(CARRIERS):
            chosen = case.rng.randrange(CODES)
            signals[carrier] = {}
            for code in range(CODES):
                if code == chosen:
                    signals[carrier][code] = message(HRNTI, amplitude=case.rng.choice((8, 10, 12, 16)),
                                                     noise=case.rng.choice((14, 18, 24)), erasure=0.1)
                else:
                    signals[carrier][code] = noise(noise=case.rng.choice((10, 20, 30)), erasure=0.1)
        case.subframe(signals)
    case.check_counters()
    case.end()
    return case


def case_core_reset():
    case = Case("core_reset", 1010, "core reset in each slot of a subframe")
    case.configure(0xF, 0xFFFF, HRNTI)
    case.sync()
    case.subframe(workload_signals(0))
    case.wait_results()

    # reset in slot 1, halfway through part 2
    part1, part2 = collect(case, workload_signals(1))
    case.stream(part1, 0)
    case.strobe()
    case.stream({key: words[:20] for key, words in part2.items()}, 1)
    case.reset_core(0, CORE_RESET_MINIMUM)
    case.stream({key: words[20:] for key, words in part2.items()}, 1)
    case.strobe()
    case.strobe()

    # reset while the part-1 candidates are decoded
    part1, part2 = collect(case, workload_signals(2))
    case.stream(part1, 0)
    case.reset_core(100, 40)
    case.strobe()
    case.stream(part2, 1)
    case.strobe()
    case.strobe()

    # reset in slot 0 with half of part 1 received
    part1, part2 = collect(case, workload_signals(3))
    case.stream({key: words[:10] for key, words in part1.items()}, 0)
    case.reset_core(3, CORE_RESET_MINIMUM)
    case.stream({key: words[10:] for key, words in part1.items()}, 0)
    case.strobe()
    case.stream(part2, 1)
    case.strobe()
    case.strobe()

    case.subframe(workload_signals(4))
    case.check_counters()
    case.end()
    return case


def case_reg_reset():
    case = Case("reg_reset", 1111, "register reset in mid-traffic")
    case.configure(0xF, 0xFFFF, HRNTI, threshold=0x20, floor=0x90)
    case.sync()
    part1, part2 = collect(case, workload_signals(0))
    case.stream(part1, 0)
    case.reset_reg(50)
    case.wait_applied()
    case.sync()
    for address in (ADDRESS_CARRIER_EN, ADDRESS_CODE_EN, ADDRESS_HRNTI, ADDRESS_THRESHOLD, ADDRESS_FLOOR):
        case.reg_check(address)
    case.strobe()
    case.stream(part2, 1)
    case.strobe()
    case.strobe()

    # reset values disable every carrier
    case.subframe(workload_signals(1))
    case.configure(0xF, 0xFFFF, HRNTI)
    case.sync()
    case.subframe(workload_signals(2))
    case.check_counters()
    case.end()
    return case


def case_near_ties():
    case = Case("near_ties", 1212, "one code per carrier, weak erased signals and strong noise, floor 0")
    case.configure(0xF, 0x8421, HRNTI, floor=0)
    case.sync()
    levels = (0.5, 0.7, 0.85, 0.95)
    for subframe in range(8):
        signals = {}
        for carrier in range(CARRIERS):
            if (carrier + subframe) % 4 == 3:
                signals[carrier] = {carrier: noise(noise=40)}
            else:
                erasure = levels[(carrier + 2 * subframe) % len(levels)]
                signals[carrier] = {carrier: message(HRNTI, amplitude=1, noise=0, erasure=erasure)}
        case.subframe(signals)
    case.check_counters()
    for carrier in range(CARRIERS):
        for index in range(0, 16, 2):
            expect(case, carrier, "detected", 1, index)
    case.end()
    return case


def case_noise_metrics():
    case = Case("noise_metrics", 1313, "one code per carrier, noise only, floor 0, both parts decoded")
    case.configure(0xF, 0x8421, HRNTI, floor=0)
    case.sync()
    for subframe in range(20):
        case.subframe({carrier: {carrier: noise(noise=case.rng.choice((0.8, 1.5, 3, 6, 40)), erasure=0.3)}
                       for carrier in range(CARRIERS)})
    case.check_counters()
    for carrier in range(CARRIERS):
        for index in range(0, 40, 2):
            expect(case, carrier, "detected", 1, index)
    case.end()
    return case


def case_strobe_close():
    case = Case("strobe_close", 1414, "part 1 closed by the second strobe, no part 2, then the next subframe")
    case.configure(0x3, 0x0033, HRNTI)
    case.sync()

    # one code short on each carrier, so that only the strobe closes part 1
    signals = {0: {0: message(HRNTI, amplitude=20, noise=6), 1: noise(part1_transfers=12)},
               1: {1: message(HRNTI, amplitude=20, noise=6), 0: noise(part1_transfers=5)}}
    part1, _ = collect(case, signals)
    case.stream(part1, 0)
    for _ in range(4):
        case.strobe()

    # the next part-1 transfer closes the waiting part 2
    case.subframe({0: {1: message(HRNTI), 0: noise()}, 1: {0: message(HRNTI), 1: noise()}})

    # nothing follows the last part-1 decision
    part1, _ = collect(case, {0: {0: message(HRNTI, amplitude=20, noise=6), 1: noise(part1_transfers=19)}})
    case.stream(part1, 0)
    case.strobe()
    case.strobe()
    case.check_counters()
    for carrier in range(2):
        expect(case, carrier, "detected", 1, 0)
        expect(case, carrier, "incomplete", 1, 1)
        expect(case, carrier, "crc_ok", 1, 3)
    expect(case, 0, "detected", 1, 4)
    case.end()
    return case


def case_late_part1():
    case = Case("late_part1", 1515, "transfer offered across the strobe that closes part 1")
    case.configure(0x1, 0x0003, HRNTI)
    case.sync()

    # code 1 one transfer short, its 20th offered across the closing strobe
    part1, part2 = collect(case, {0: {0: message(HRNTI, amplitude=30, noise=0), 1: message(OTHER_UE, amplitude=30, noise=0)}})
    case.soft(0, 0, 0, part1[0, 0][0])
    case.strobe()
    case.stream({(0, 0): part1[0, 0][1:], (0, 1): part1[0, 1][:19]}, 0)
    case.strobe_offer(0, 1, 0, part1[0, 1][19])
    case.idle(40)
    case.stream({(0, 0): part2[0, 0]}, 1)
    case.strobe()

    # the first part-2 transfer offered across the closing strobe
    part1, part2 = collect(case, {0: {1: message(HRNTI, amplitude=30, noise=0), 0: noise(part1_transfers=19)}})
    case.stream(part1, 0)
    case.strobe()
    case.strobe_offer(0, 1, 1, part2[0, 1][0])
    case.stream({(0, 1): part2[0, 1][1:]}, 1)
    case.strobe()
    case.check_counters()
    expect(case, 0, "detected", 1, 0)
    expect(case, 0, "code", 0, 0)
    expect(case, 0, "crc_ok", 1, 1)
    expect(case, 0, "code", 1, 2)
    expect(case, 0, "crc_ok", 1, 3)
    case.end()
    return case


def case_snapshot_part2():
    case = Case("snapshot_part2", 1616, "part 2 open when a snapshot moves every carrier to another code")
    case.configure(0xF, 0x1111, HRNTI)
    case.sync()

    # carriers 0 and 1 stop one part-2 transfer short, carriers 2 and 3 send none
    part1, part2 = collect(case, {carrier: {0: message(HRNTI, amplitude=30, noise=0)} for carrier in range(CARRIERS)})
    case.stream(part1, 0)
    case.strobe()
    case.stream({key: words[:39] for key, words in part2.items() if key[0] < 2}, 1)
    case.strobe()
    case.strobe()

    case.configure(0xF, 0x2222, HRNTI)
    case.reg_check(ADDRESS_APPLY)
    case.sync()
    for _ in range(4):
        case.subframe({carrier: {1: message(HRNTI, amplitude=30, noise=0)} for carrier in range(CARRIERS)})
    case.check_counters()
    for carrier in range(CARRIERS):
        expect(case, carrier, "detected", 1, 0)
        expect(case, carrier, "incomplete", 1, 1)
        for index in range(2, 10, 2):
            expect(case, carrier, "code", 1, index)
            expect(case, carrier, "crc_ok", 1, index + 1)
    case.end()
    return case


def case_apply_queue():
    case = Case("apply_queue", 1717, "APPLY queued behind a snapshot in transfer, writes after it, register reset")
    first, second, third = 0x1C2D, 0x6E5F, 0x3B4A

    # back-to-back writes: the second APPLY waits for the first snapshot, the third set for a later APPLY
    for address, data in ((ADDRESS_CARRIER_EN, 0xF), (ADDRESS_CODE_EN, 0x1111), (ADDRESS_HRNTI, first),
                          (ADDRESS_APPLY, 1), (ADDRESS_HRNTI, second), (ADDRESS_CODE_EN, 0x2222),
                          (ADDRESS_APPLY, 1), (ADDRESS_HRNTI, third), (ADDRESS_CODE_EN, 0x4444)):
        case.reg_write(address, data)
    case.wait_applied()
    case.sync()
    signals = {carrier: {0: message(first, amplitude=30, noise=0), 1: message(second, amplitude=39, noise=0),
                         2: message(third, amplitude=30, noise=0)} for carrier in range(CARRIERS)}
    case.subframe(signals)
    case.reg_write(ADDRESS_APPLY, 1)
    case.wait_applied()
    case.sync()
    case.subframe(signals)

    # a register reset while the next snapshot crosses sends the reset values, not later writes
    case.reg_write(ADDRESS_CODE_EN, 0x8888)
    case.reg_write(ADDRESS_APPLY, 1)
    case.reset_reg(2)
    for address, data in ((ADDRESS_CARRIER_EN, 0xF), (ADDRESS_CODE_EN, 0xFFFF), (ADDRESS_HRNTI, third)):
        case.reg_write(address, data)
    case.wait_applied()
    case.sync()
    case.subframe(signals)
    case.check_counters()
    for carrier in range(CARRIERS):
        expect(case, carrier, "code", 1, 0)
        expect(case, carrier, "metric", 40 * 39, 0)
        expect(case, carrier, "crc_ok", 1, 1)
        expect(case, carrier, "code", 2, 2)
        expect(case, carrier, "crc_ok", 1, 3)
        if len([result for result in case.model.results if result.carrier == carrier]) != 4:
            raise CaseError(f"{case.name}: carrier {carrier} opened a subframe under the reset values")
    case.end()
    return case


def case_close_snapshot():
    case = Case("close_snapshot", 1818, "part-2 close waiting for a full result queue while a snapshot lands")

    def enables(carrier, code):
        return (0x1111 & ~(0xF << (4 * carrier))) | (1 << (4 * carrier + code))

    # carrier 0 gets its late part-2 transfers after the close, carrier 1 its next subframe
    for closer in (0, 1):
        case.configure(0xF, 0x1111, HRNTI)
        case.sync()
        case.ready_hold(True)

        # Fill the result queue with the closer's detection and 7 silent subframes on carriers above
        # it, so that a wrong word of carrier 0 cannot shift the comparison of the second round.
        part1, part2 = collect(case, {closer: {0: message(HRNTI, amplitude=30, noise=0)}})
        silent = {1: 3, 2: 2, 3: 2} if closer == 0 else {2: 4, 3: 3}
        case.stream({(closer, 0): part1[closer, 0],
                     **{(carrier, 0): [0] * (PART1_TRANSFERS * count) for carrier, count in silent.items()}}, 0)

        # A dropped transfer after the last silent subframe is taken only after that subframe's
        # decision, so the SYNC below also waits for the queue to fill.
        case.stream({(closer, 0): part2[closer, 0][:10]}, 1)
        case.stream({(carrier, 3): [0] for carrier in silent}, 0)
        case.sync()
        if case.model.waiting != RESULT_QUEUE_DEPTH:
            raise CaseError(f"{case.name}: {case.model.waiting} results wait, not a full queue")

        # close part 2 with a code of the newest snapshot, then apply one that enables it nowhere
        case.reg_write(ADDRESS_CODE_EN, enables(closer, 1))
        case.reg_write(ADDRESS_APPLY, 1)
        case.wait_applied()
        case.sync()
        case.soft(closer, 1, 0, 0)
        if case.model.carriers[closer].state != CLOSING:
            raise CaseError(f"{case.name}: carrier {closer} closed part 2 without waiting for the queue")
        case.sync()
        case.reg_write(ADDRESS_CODE_EN, enables(closer, 2))
        case.reg_write(ADDRESS_APPLY, 1)
        case.wait_applied()
        case.sync()
        case.ready_hold(False)

        # Send the last transfers once the incomplete result has left the port. A transfer held
        # before that would be taken by the close already under way.
        case.wait_results()

        # Wait past a part-2 decode after the late transfers, so that a result of them, which must
        # not come, leaves the port before the next hold.
        if closer == 0:
            case.stream({(closer, 0): part2[closer, 0][10:]}, 1)
            case.sync()
            case.idle(2000)
        else:
            case.subframe({closer: {2: message(HRNTI, amplitude=30, noise=0)}})
        case.check_counters()

    expect(case, 0, "detected", 1, 0)
    expect(case, 0, "incomplete", 1, 1)
    expect(case, 1, "detected", 0, 2)
    expect(case, 1, "detected", 1, 3)
    expect(case, 1, "incomplete", 1, 4)
    expect(case, 1, "code", 2, 5)
    expect(case, 1, "crc_ok", 1, 6)
    for carrier in range(CARRIERS):
        count = len([result for result in case.model.results if result.carrier == carrier])
        if count != (2, 7, 6, 5)[carrier]:
            raise CaseError(f"{case.name}: carrier {carrier} gave {count} results")
    case.end()
    return case


def case_close_strobes():
    case = Case("close_strobes", 1919, "two strobes while a part-1 transfer waits behind a part-2 close")
    case.configure(0xF, 0x1111, HRNTI)
    case.sync()
    case.ready_hold(True)

    # Fill the result queue with carrier 0's detection and 7 silent subframes on carriers 1 to 3,
    # as in close_snapshot, with 10 of the detection's part-2 transfers
    part1, part2 = collect(case, {0: {0: message(HRNTI, amplitude=30, noise=0)}})
    silent = {1: 3, 2: 2, 3: 2}
    case.stream({(0, 0): part1[0, 0],
                 **{(carrier, 0): [0] * (PART1_TRANSFERS * count) for carrier, count in silent.items()}}, 0)
    case.stream({(0, 0): part2[0, 0][:10]}, 1)
    case.stream({(carrier, 3): [0] for carrier in silent}, 0)
    case.sync()
    if case.model.waiting != RESULT_QUEUE_DEPTH:
        raise CaseError(f"{case.name}: {case.model.waiting} results wait, not a full queue")

    # A code-0 part-1 transfer closes part 2 and is kept until the release. Two strobes pass while
    # it waits, so the subframe that it opens at the release closes part 1 at once, with no complete
    # candidate.
    case.soft(0, 0, 0, 0)
    if case.model.carriers[0].state != CLOSING:
        raise CaseError(f"{case.name}: carrier 0 closed part 2 without waiting for the queue")
    case.strobe()
    case.strobe()
    case.ready_hold(False)
    if case.model.carriers[0].state != IDLE:
        raise CaseError(f"{case.name}: the subframe opened at the release is still open")

    # A clean subframe follows at once. Had part 1 stayed open, its transfers would complete the
    # candidate of the kept one.
    case.subframe({0: {0: message(HRNTI, amplitude=30, noise=0)}})
    case.check_counters()

    expect(case, 0, "detected", 1, 0)
    expect(case, 0, "incomplete", 1, 1)
    expect(case, 0, "detected", 0, 2)
    expect(case, 0, "metric", 0, 2)
    expect(case, 0, "detected", 1, 3)
    expect(case, 0, "crc_ok", 1, 4)
    for carrier in range(CARRIERS):
        count = len([result for result in case.model.results if result.carrier == carrier])
        if count != (5, 3, 2, 2)[carrier]:
            raise CaseError(f"{case.name}: carrier {carrier} gave {count} results")
    case.end()
    return case

def collect(case, signals):
    part1 = {}
    part2 = {}
    for carrier in sorted(signals):
        for code in sorted(signals[carrier]):
            part1[carrier, code], part2[carrier, code] = signals[carrier][code].transfers(case.rng)
    return part1, part2


CASES = (case_smoke, case_workload, case_silent_code, case_r8_floor, case_lone_candidate, case_r3_close,
         case_part2_close, case_r2_config, case_low_snr, case_core_reset, case_reg_reset, case_near_ties,
         case_noise_metrics, case_strobe_close, case_late_part1, case_snapshot_part2, case_apply_queue,
         case_close_snapshot, case_close_strobes)


# Decoder cases
def decoder_jobs(rng):
    jobs = []

    def add(part, words):
        index = len(jobs)
        carrier = index % CARRIERS
        code = (index // CARRIERS) % CODES
        jobs.append({"part": part, "carrier": carrier, "code": code, "words": words})

    def coded(part, amplitude, noise_level, erasure):
        part1, part2 = random_message(rng)
        hrnti = rng.randrange(1 << 16)
        if part == 0:
            soft = soft_values(encode_part1(part1, hrnti), amplitude, noise_level, erasure, rng)
            soft = [saturate(value) for value in soft]
            return depuncture(unmask(soft, hrnti), PART1_KEPT, PART1_STEPS)
        soft = [saturate(value) for value in soft_values(encode_part2(part1, part2, hrnti), amplitude, noise_level, erasure, rng)]
        return depuncture(soft, PART2_KEPT, PART2_STEPS)

    for amplitude in (1, 5, 17, 30, 45, 63, 63, 8):
        add(0, coded(0, amplitude, 0, 0))
    for noise_level in (4, 8, 12, 16, 20, 24, 30, 40):
        add(0, coded(0, 20, noise_level, 0.05))
    for _ in range(4):
        add(0, coded(0, 25, 10, 0.5))
    add(0, [(0, 0, 0)] * PART1_STEPS)
    add(1, [(0, 0, 0)] * PART2_STEPS)
    add(0, [tuple(rng.choice((-63, 63)) for _ in range(3)) for _ in range(PART1_STEPS)])
    add(1, [tuple(rng.choice((-63, 63)) for _ in range(3)) for _ in range(PART2_STEPS)])
    add(0, [tuple(rng.choice((-1, 0, 1)) for _ in range(3)) for _ in range(PART1_STEPS)])
    add(1, [tuple(rng.choice((-1, 0, 1)) for _ in range(3)) for _ in range(PART2_STEPS)])
    for amplitude in (3, 33, 63, 63):
        add(1, coded(1, amplitude, 0, 0))
    for noise_level in (6, 10, 14, 18, 22, 26, 34, 60):
        add(1, coded(1, 20, noise_level, 0.05))
    add(1, coded(1, 30, 12, 0.4))
    add(1, coded(1, 63, 40, 0.0))

    # Add near-ties, so that the tie rule decides many steps of the decoded path
    for steps, part in ((PART1_STEPS, 0), (PART2_STEPS, 1)) * 8:
        add(part, [tuple(rng.choice((-1, 0, 0, 1)) for _ in range(3)) for _ in range(steps)])
    for _ in range(4):
        add(0, coded(0, 1, 0.6, 0.3))
        add(1, coded(1, 1, 0.6, 0.3))
    for steps, part in ((PART1_STEPS, 0), (PART2_STEPS, 1)) * 2:
        add(part, [tuple(rng.choice((-1, 1)) for _ in range(3)) for _ in range(steps)])

    # Erase most steps, so that ties reach paths that leave state 0 late or return to it early
    for steps, part in ((PART1_STEPS, 0), (PART2_STEPS, 1), (PART2_STEPS, 1)) * 4:
        words = [(0, 0, 0)] * steps
        for _ in range(rng.randrange(1, 4)):
            words[rng.randrange(steps)] = tuple(rng.choice((-1, 0, 1)) for _ in range(3))
        add(part, words)
        start = rng.randrange(steps)
        add(part, [(0, 0, 0)] * start + [tuple(rng.choice((-1, 0, 1)) for _ in range(3)) for _ in range(steps - start)])
    return jobs


def write_decoder_cases(directory, rng):
    jobs = decoder_jobs(rng)
    header = f"// generated by {GENERATOR} (decoder jobs)\n"
    with open(os.path.join(directory, "decoder_jobs.hex"), "w") as handle:
        handle.write(header)
        handle.write(f"{len(jobs):06x}\n")
        for job in jobs:
            steps = len(job["words"])
            bank = (job["carrier"] << 1) | job["part"]
            base = job["code"] * 16 if job["part"] == 0 else 0
            tag = (job["part"] << 4) | (job["carrier"] << 2) | job["code"]
            job["tag"] = tag
            handle.write(f"{(bank << 18) | (base << 12) | (tag << 6) | steps:06x}\n")
            for fields in job["words"]:
                handle.write(f"{pack_word(fields):06x}\n")
            for _ in range(JOB_STRIDE - 1 - steps):
                handle.write(f"{0:06x}\n")
    with open(os.path.join(directory, "decoder_reports.hex"), "w") as handle:
        handle.write(header.replace("jobs", "reports"))
        handle.write(f"{len(jobs):016x}\n")
        for job in jobs:
            report = decoder_report(job["words"], job["tag"])
            value = (job["tag"] << 48) | ((report["metric"] & 0xFFFF) << 32) | report["bits"]
            handle.write(f"{value:016x}\n")
    return len(jobs)


FORMAT = """
Top-level cases
---------------

Each case NAME has a stimulus file ``top_NAME.stim.hex`` (64-bit entries, at most 8,192) and an
expected-results file ``top_NAME.expect.hex`` (40-bit entries, at most 1,024). Both are read
with ``$readmemh``. The first line of every file is a comment.

Entry 0 of the stimulus file holds N, the number of entries that follow. Entries 1 to N form
a stream, and entry N is END. Bits [63:60] of a stream entry are the opcode and unused bits
are 0. The testbench reads the stream in order. It pushes soft-bit transfers into one queue per
carrier and plays each queue on its port, and it pushes register operations into one queue for
the register port. It executes every other opcode itself, in order. A full queue stalls the
reading of the stream.

====== ============== ================================== ==========================================
opcode name           fields                             action
====== ============== ================================== ==========================================
0x0    END                                               SYNC, wait for every non-optional expected
                                                         word, then check for 2,000 cycles that no
                                                         further result arrives
0x1    SOFT           [57:56] carrier, [53:52] code,     push a transfer into the carrier's queue
                      [48] part, [13:0] data
0x2    SYNC                                              wait until every queue is empty and its
                                                         last transfer or register access is done
0x3    IDLE           [31:0] n                           wait n ``core_clk`` cycles
0x4    STROBE                                            SYNC, then ``slot_strobe`` for one cycle
0x5    REG_WRITE      [47:32] address, [31:0] data       push a register write
0x6    REG_CHECK      [47:32] address, [31:0] value      push a register read that must return value
0x7    WAIT_APPLIED                                      push: read STATUS until bit 0 is 0
0x8    RESET_CORE     [47:32] delay d, [31:0] length n   SYNC, wait d ``core_clk`` cycles, then
                                                         ``core_rst_n`` low for n ``core_clk`` cycles
0x9    RESET_REG      [47:32] delay d, [31:0] length n   SYNC, wait d ``core_clk`` cycles, then
                                                         ``reg_rst_n`` low for n ``reg_clk`` cycles
0xA    WAIT_RESULTS   [31:0] n                           wait until n non-optional expected entries
                                                         have been matched
0xB    MARK           [31:0] number                      print ``MARK number``
0xC    STROBE_OFFER   [57:56] carrier, [53:52] code,     SYNC, then offer the transfer in a cycle
                      [48] part, [13:0] data             in which ``softN_ready`` is 0, with
                                                         ``slot_strobe`` high in that cycle alone.
                                                         A part-1 offer is withdrawn after the next
                                                         edge, a part-2 offer stays until taken.
0xD    READY_HOLD     [0] hold                           hold ``result_ready`` at 0 from the next
                                                         cycle (hold = 1), or release it (hold = 0)
====== ============== ================================== ==========================================

The workload case puts MARK 1 before its second subframe, which the testbench labels in its
output. The testbench times the part-1 decision of every subframe of the case and reports the
worst.

Entry 0 of the expected-results file holds the number of expected words, entries 1 to 4 the
number for carriers 0 to 3, and the words follow grouped by carrier, in order. Bit 32 of a word
entry marks it optional and bits [31:0] hold the result word. The testbench sorts the words it
receives by carrier (bits [29:28]) and compares each with the next entry of that carrier. When a
word differs from an optional entry, that entry is skipped and the word is compared with the
next one. Optional words are the results of a subframe that a core reset interrupted. The order
across carriers is not checked.

The generator keeps every expected word independent of stalls and latencies. A SYNC comes
before every strobe and reset. A configuration change (register writes, APPLY, WAIT_APPLIED) is
completed before the subframe that must use it opens, and starts only after a SYNC that follows
the opening transfer of every subframe that must not use it.

READY_HOLD fixes one order on purpose. It starts with no result outstanding, and the model counts
the results produced while it holds. A part-1 transfer that closes part 2 while 8 results wait
(the result queue is full) keeps the close until the release. The incomplete result is queued
then, and the transfer is judged by the newest snapshot at that point. Strobes while it waits come
after the transfer, so a second one closes part 1 of the subframe that it opens as it opens. No
further result may wait.

Decoder cases
-------------

``decoder_jobs.hex`` has 24-bit entries. Entry 0 holds the number of jobs J, and job k takes
entries 1 + 40k to 40 + 40k: a header ([20:18] job_bank, [17:12] job_base, [10:6] job_tag,
[5:0] job_steps), then one bank word per step, then zeros. ``decoder_reports.hex`` has 64-bit
entries. Entry 0 holds J and entry 1 + k the report of job k: [52:48] report_tag,
[47:32] report_metric and [28:0] report_bits.
"""


def write_readme(directory, cases):
    lines = [
        "Bench cases",
        "===========",
        "",
        f"Every file in this directory is generated by ``{GENERATOR}`` (``make cases``) with fixed",
        "seeds from the reference model. Do not edit them by hand.",
        "",
        "=================== ==============================================================",
        "case                content",
        "=================== ==============================================================",
    ]
    for case in cases:
        lines.append(f"{case.name:<19} {case.description}")
    lines.append(f"{'decoder_jobs':<19} {len(decoder_jobs(random.Random(2512)))} candidates of 16 and 37 steps and their reports")
    lines.append("=================== ==============================================================")
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n" + FORMAT)


def main():
    parser = argparse.ArgumentParser(description="write the bench cases")
    parser.add_argument("--out", default="tests/cases", help="output directory")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    cases = []
    try:
        for builder in CASES:
            case = builder()
            total = case.write(arguments.out)
            optional = sum(result.optional for result in case.model.results)
            print(f"case {case.name}: {len(case.entries)} entries, {total} results ({optional} optional)")
            cases.append(case)
        jobs = write_decoder_cases(arguments.out, random.Random(2512))
        print(f"decoder: {jobs} jobs")
    except CaseError as error:
        print(f"gen_cases: FAIL: {error}")
        return 1
    write_readme(arguments.out, cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
