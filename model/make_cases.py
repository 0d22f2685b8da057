#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mud_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
IN_DIGITS = 36
OUT_DIGITS = 24
SUBCARRIER_SPACING = 30e3


# stimulus

def quantize(value):
    return (max(-32768, min(32767, round(value.real * 4096))),
            max(-32768, min(32767, round(value.imag * 4096))))


def complex_gauss(rng, deviation):
    return complex(rng.gauss(0, deviation), rng.gauss(0, deviation)) / math.sqrt(2)


def rayleigh_channel(rng, amplitude=0.5, taps=4, spread=400e-9):
    # tapped delay line with an exponential profile, so neighbouring subcarriers are correlated
    delays = [spread * t / taps for t in range(taps)]
    powers = [math.exp(-t) for t in range(taps)]
    total = sum(powers)
    gains = [[[complex_gauss(rng, amplitude * math.sqrt(power / total)) for _ in range(4)] for _ in range(4)]
             for power in powers]
    channel = []
    for sc in range(model.SUBCARRIERS):
        rows = []
        for row in range(4):
            entries = []
            for column in range(4):
                value = sum(gains[t][row][column] * cmath.exp(-2j * math.pi * sc * SUBCARRIER_SPACING * delays[t])
                            for t in range(taps))
                entries.append(value)
            rows.append(entries)
        channel.append(rows)
    return channel


def weight_fields(sigma):
    if sigma == 0:
        return 0xFFFF, 15
    weight = 4096.0 * 4096.0 / (sigma * sigma) * 65536
    exponent = 0
    while exponent < 15 and weight / (1 << exponent) > 0xFFFF:
        exponent += 1
    return min(0xFFFF, round(weight / (1 << exponent))), exponent


def random_bits(rng, count):
    return [rng.randrange(2) for _ in range(count)]


class Prb:
    def __init__(self, h_list, y_list, noise, sent=None):
        self.h_list = h_list
        self.y_list = y_list
        self.noise = noise
        self.sent = sent

    def beats(self):
        return model.pack_prb(self.h_list, self.y_list, self.noise)


def make_prb(rng, symbols, layers, modulation_byte, sigma_real, channel=None):
    channel = channel or rayleigh_channel(rng)
    sigma = min(0xFFFF, round(sigma_real * 4096))
    weight_mant, weight_exp = weight_fields(sigma)
    h_list = []
    y_list = []
    sent = []
    for sc in range(model.SUBCARRIERS):
        h_list.append([[quantize(channel[sc][row][column]) for column in range(4)] for row in range(4)])
        vectors = []
        bits_sc = []
        for s in range(symbols):
            x = []
            bits_re = []
            for layer in range(4):
                code = (modulation_byte >> (2 * layer)) & 3
                bits = random_bits(rng, model.MOD_BITS[code])
                levels = model.nr_levels(bits, code)
                x.append(complex(*levels) * model.MOD_SCALE[code] / 65536 if layer < layers else 0)
                bits_re.append(bits)
            vector = []
            for row in range(4):
                value = sum(channel[sc][row][layer] * x[layer] for layer in range(layers))
                value += complex_gauss(rng, sigma_real)
                vector.append(quantize(value))
            vectors.append(vector)
            bits_sc.append(bits_re)
        y_list.append(vectors)
        sent.append(bits_sc)
    return Prb(h_list, y_list, (sigma, weight_mant, weight_exp, symbols), sent)


# case assembly

class Case:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.sequence = 0
        self.prbs = {}
        self.racing = set()
        self.ring_resets = set()

    def write(self, address, data):
        self.records.append(model.write_record(address, data))

    def commit(self):
        self.records.append(model.commit_record())

    def configure(self, layers, modulation_byte, llr_scale):
        self.write(model.REG_LAYERS, layers)
        self.write(model.REG_MODULATION, modulation_byte)
        self.write(model.REG_LLR_SCALE, llr_scale)
        self.commit()

    def gap(self, cycles):
        self.records.append(model.gap_record(cycles))

    def packet(self, beats, last=True, prb=None):
        sequence = self.sequence
        for index, data in enumerate(beats):
            self.records.append(model.beat_record(data, index == 0, last and index == len(beats) - 1, sequence))
        if prb is not None:
            self.prbs[sequence] = prb
        self.sequence += 1
        return sequence

    def prb(self, prb):
        return self.packet(prb.beats(), prb=prb)

    # the COMMIT record goes right after the first beat, and the PRB may take either set
    def racing_prb(self, prb, commit):
        beats = prb.beats()
        sequence = self.sequence
        self.records.append(model.beat_record(beats[0], True, False, sequence))
        self.records.append(commit)
        for index in range(1, len(beats)):
            self.records.append(model.beat_record(beats[index], False, index == len(beats) - 1, sequence))
        self.prbs[sequence] = prb
        self.sequence += 1
        self.racing.add(sequence)
        return sequence

    # the COMMIT record goes right after the first beat and takes effect inside the snapshot hold, so the
    # PRB keeps the set copied before it
    def held_prb(self, prb, commit):
        beats = prb.beats()
        self.records.append(model.beat_record(beats[0], True, False, self.sequence))
        self.records.append(commit)
        for index in range(1, len(beats)):
            self.records.append(model.beat_record(beats[index], False, index == len(beats) - 1, self.sequence))
        self.prbs[self.sequence] = prb
        self.sequence += 1
        return self.sequence - 1

    def stray(self, beats, sequence):
        for index, data in enumerate(beats):
            self.records.append(model.beat_record(data, False, index == len(beats) - 1, sequence))

    def expected(self):
        return model.process_stream(self.records, self.racing, self.ring_resets)

    def alternative(self):
        if not self.racing:
            return []
        beats = model.process_stream(self.records, (), self.ring_resets)
        return [beat for beat in beats if beat["seq"] in self.racing]


def case_workload():
    rng = random.Random(101)
    case = Case("workload")
    modulation_byte = 0xE4
    case.configure(4, modulation_byte, 0x18)
    for _ in range(22):
        case.prb(make_prb(rng, 4, 4, modulation_byte, rng.uniform(0.05, 0.08)))
    return case


def case_backpressure():
    rng = random.Random(202)
    case = Case("backpressure")
    modulation_byte = 0x1B
    case.configure(4, modulation_byte, 0x18)
    for _ in range(6):
        case.prb(make_prb(rng, 4, 4, modulation_byte, 0.05))

    # fewer layers and symbol counts that change from PRB to PRB
    for layers, modulation_byte, symbol_counts in ((3, 0x39, (3, 1, 2)), (1, 0x02, (2, 4, 1)), (2, 0x0D, (1, 3, 4))):
        case.configure(layers, modulation_byte, 0x14)
        for symbols in symbol_counts:
            case.prb(make_prb(rng, symbols, layers, modulation_byte, 0.05))
    return case


def case_slot4441():
    rng = random.Random(303)
    case = Case("slot4441")
    modulation_byte = 0x9C
    case.configure(4, modulation_byte, 0x0C)
    for symbols in (4, 4, 4, 1) * 4:
        case.prb(make_prb(rng, symbols, 4, modulation_byte, 0.06))
    return case


def case_symbols():
    rng = random.Random(404)
    case = Case("symbols")
    modulation_byte = 0x55
    case.configure(4, modulation_byte, 0x10)
    for symbols in (1,) * 5 + (3,) * 5:
        case.prb(make_prb(rng, symbols, 4, modulation_byte, 0.08))
    return case


def case_layers():
    rng = random.Random(505)
    case = Case("layers")

    # the writes of 0 and 5 to LAYERS are acknowledged and ignored
    case.configure(1, 0x03, 0x10)
    case.prb(make_prb(rng, 2, 1, 0x03, 0.05))
    case.prb(make_prb(rng, 4, 1, 0x03, 0.05))

    case.write(model.REG_LAYERS, 2)
    case.write(model.REG_MODULATION, 0x06)
    case.write(model.REG_LAYERS, 0)
    case.commit()
    case.prb(make_prb(rng, 3, 2, 0x06, 0.06))
    case.prb(make_prb(rng, 1, 2, 0x06, 0.06))

    case.write(model.REG_LAYERS, 3)
    case.write(model.REG_MODULATION, 0x24)
    case.write(model.REG_LAYERS, 5)
    case.write(model.REG_LLR_SCALE, 0x0C)
    case.commit()
    case.prb(make_prb(rng, 2, 3, 0x24, 0.06))
    case.prb(make_prb(rng, 4, 3, 0x24, 0.06))
    return case


def case_config():
    rng = random.Random(606)
    case = Case("config")

    case.configure(4, 0x00, 0x10)
    case.prb(make_prb(rng, 2, 4, 0x00, 0.1))

    # shadows written, not yet committed
    case.write(model.REG_LAYERS, 3)
    case.write(model.REG_MODULATION, 0x15)
    case.prb(make_prb(rng, 2, 4, 0x00, 0.1))
    case.commit()
    case.prb(make_prb(rng, 2, 3, 0x15, 0.08))

    case.write(model.REG_LLR_SCALE, 0x20)
    case.prb(make_prb(rng, 1, 3, 0x15, 0.08))
    case.commit()
    case.prb(make_prb(rng, 1, 3, 0x15, 0.08))

    # commit issued right after a first beat: the PRB may take either set
    case.write(model.REG_LAYERS, 2)
    case.write(model.REG_MODULATION, 0x0A)
    case.write(model.REG_LLR_SCALE, 0x0C)
    case.racing_prb(make_prb(rng, 2, 2, 0x0A, 0.06), model.commit_record())
    case.prb(make_prb(rng, 2, 2, 0x0A, 0.06))

    # write, write, commit with the stream idle, then a commit of unchanged shadows
    case.gap(200)
    case.write(model.REG_LAYERS, 4)
    case.write(model.REG_MODULATION, 0xFF)
    case.commit()
    case.prb(make_prb(rng, 1, 4, 0xFF, 0.03))
    case.commit()
    case.prb(make_prb(rng, 1, 4, 0xFF, 0.03))

    # A COMMIT swept across the snapshot handshake of one PRB after another, first at the nominal
    # clocks and then with the core clock at 40 ns. Neighbouring sets differ in the layer count and
    # in the modulation of every layer, so a PRB that mixed two sets would match neither listing.
    sets = ((2, 0x0A, 0x0C), (4, 0x9C, 0x14), (3, 0x27, 0x10), (1, 0x01, 0x1C))
    sweep = [(offset, 0) for offset in range(-6, 5)] + [(offset, 40) for offset in range(-4, 30, 2)]
    for index, (offset, period) in enumerate(sweep):
        layers, modulation_byte, llr_scale = sets[index % len(sets)]
        case.write(model.REG_LAYERS, layers)
        case.write(model.REG_MODULATION, modulation_byte)
        case.write(model.REG_LLR_SCALE, llr_scale)
        case.racing_prb(make_prb(rng, 1, layers, modulation_byte, 0.06), model.timed_commit_record(offset, period))

    # A COMMIT inside the snapshot hold of a PRB reaches only the PRB after it: at the nominal clocks, with
    # the core clock at 40 ns, and with the output stalled from before the core takes the held set until
    # long after the COMMIT. The PRB before the stalled one has 72 LLR beats to hold in the output.
    published = sets[(len(sweep) - 1) % len(sets)]
    for (period, stall), shadow, symbols in (((0, False), sets[1], 2), ((40, False), sets[2], 2),
                                             ((0, True), sets[0], 1)):
        case.write(model.REG_LAYERS, shadow[0])
        case.write(model.REG_MODULATION, shadow[1])
        case.write(model.REG_LLR_SCALE, shadow[2])
        case.held_prb(make_prb(rng, 1, published[0], published[1], 0.06),
                      model.timed_commit_record(0, period, held=True, stall=stall))
        case.prb(make_prb(rng, symbols, shadow[0], shadow[1], 0.06))
        published = shadow
    return case


# The bench resets the core after beat 35 of PRB 3 and after beat 60 of PRB 7, skips the rest of
# the cut PRB and resumes at the next first beat. Every PRB in flight at a reset is lost, so the
# bench skips their expected beats by sequence number. The file itself holds only whole PRBs.
def case_core_reset():
    rng = random.Random(707)
    case = Case("core_reset")
    modulation_byte = 0x4E
    case.configure(4, modulation_byte, 0x0C)
    for symbols in (2, 2, 2):
        case.prb(make_prb(rng, symbols, 4, modulation_byte, 0.05))

    # shadows written before the reset stay unpublished through it
    case.write(model.REG_LAYERS, 2)
    case.write(model.REG_MODULATION, 0x05)
    for symbols in (4, 2, 3, 2, 4):
        case.prb(make_prb(rng, symbols, 4, modulation_byte, 0.05))

    case.commit()
    case.prb(make_prb(rng, 2, 2, 0x05, 0.05))
    case.prb(make_prb(rng, 1, 2, 0x05, 0.05))
    return case


# Each trial publishes one set with the other in the shadows, and the bench resets the core during the
# snapshot handshake of the first PRB. The second PRB's first beat is offered through the reset, and its
# COMMIT record takes effect soon after that beat, so the PRB must take the new set. The two sets swap
# from trial to trial.
def case_snapshot_reset():
    rng = random.Random(1111)
    case = Case("snapshot_reset")
    sets = ((1, 0x92, 0x10), (2, 0x2D, 0x30))
    case.configure(*sets[0])
    for trial in range(12):
        old = sets[trial % 2]
        new = sets[(trial + 1) % 2]
        case.write(model.REG_LAYERS, new[0])
        case.write(model.REG_MODULATION, new[1])
        case.write(model.REG_LLR_SCALE, new[2])
        case.prb(make_prb(rng, 1, old[0], old[1], 0.06))
        case.racing_prb(make_prb(rng, 1, new[0], new[1], 0.06), model.commit_record())
    return case


# The ring is reset in the middle of the frame of the first ring record after the last beat of PRB 1
# and of PRB 4. The cut record (an LLR_SCALE write, then a COMMIT) is lost and not retried, so the
# writes before it never reach the published set and PRBs 2 and 5 run on the defaults. The bench
# sends the record after the cut one in the first ring cycle that ring_in_ready allows.
def case_ring_reset():
    rng = random.Random(808)
    case = Case("ring_reset")
    case.configure(3, 0x36, 0x0C)
    case.prb(make_prb(rng, 2, 3, 0x36, 0.06))

    case.write(model.REG_LAYERS, 2)
    case.write(model.REG_MODULATION, 0x0F)
    case.prb(make_prb(rng, 2, 3, 0x36, 0.06))
    case.write(model.REG_LLR_SCALE, 0x20)
    case.ring_resets.add(len(case.records) - 1)
    case.write(model.REG_MODULATION, 0x0A)
    case.prb(make_prb(rng, 2, 4, 0x00, 0.1))

    case.write(model.REG_LAYERS, 2)
    case.write(model.REG_LLR_SCALE, 0x0C)
    case.commit()
    case.prb(make_prb(rng, 2, 2, 0x0A, 0.06))

    case.write(model.REG_LAYERS, 3)
    case.write(model.REG_MODULATION, 0x3F)
    case.write(model.REG_LLR_SCALE, 0x14)
    case.prb(make_prb(rng, 1, 2, 0x0A, 0.06))
    case.commit()
    case.ring_resets.add(len(case.records) - 1)
    case.write(model.REG_MODULATION, 0x05)
    case.prb(make_prb(rng, 1, 4, 0x00, 0.1))
    return case


def case_malformed():
    rng = random.Random(909)
    case = Case("malformed")
    modulation_byte = 0xB1
    case.configure(4, modulation_byte, 0x0C)

    def good(symbols):
        case.prb(make_prb(rng, symbols, 4, modulation_byte, 0.05))

    def bad(symbols):
        return make_prb(rng, symbols, 4, modulation_byte, 0.05).beats()

    good(2)

    # tlast on beat 95, then three stray beats that must be discarded
    beats = bad(4)
    sequence = case.packet(beats[:96])
    case.stray(beats[:3], sequence)
    good(1)

    # tlast on beat 97
    beats = bad(4)
    case.packet(beats + [beats[-1]])
    good(2)

    # noise word missing
    beats = bad(4)
    case.packet(beats[:48] + beats[49:])
    good(1)

    # S = 0 with tlast where it would belong
    prb = make_prb(rng, 1, 4, modulation_byte, 0.05)
    sigma, weight_mant, weight_exp, _ = prb.noise
    beats = prb.beats()
    beats[48] = model.noise_word(sigma, weight_mant, weight_exp, 0)
    case.packet(beats[:49])
    good(2)

    # S = 5 with 109 beats
    prb = make_prb(rng, 4, 4, modulation_byte, 0.05)
    beats = prb.beats()
    beats[48] = model.noise_word(sigma, weight_mant, weight_exp, 5)
    case.packet(beats + beats[49:61])
    good(1)

    # first beat inside a packet: the cut packet is dropped, the new one is good
    beats = bad(2)
    case.packet(beats[:30], last=False)
    good(2)

    # tlast before the noise word
    beats = bad(1)
    case.packet(beats[:21])
    good(1)
    return case


def full_scale_channel(rng):
    return [[[complex(rng.choice((-8.0, 32767 / 4096)), rng.choice((-8.0, 32767 / 4096))) for _ in range(4)]
             for _ in range(4)] for _ in range(model.SUBCARRIERS)]


def constant_channel(value):
    return [[[value] * 4 for _ in range(4)] for _ in range(model.SUBCARRIERS)]


# Exact rounding ties of the LLR products. One layer on a channel that is the same on every
# subcarrier fixes u, the weight and scale make g a power of two, and each received vector is
# searched so that the observation at position 3 gives an LLR term t with t * g halfway between
# two LLR values.
TIE_CHANNEL = ((3000, 1500), (-2000, 2500), (1800, -2600), (-2800, -1200))
TIE_SIGMA = 205
TIE_GAIN = 1 << 17


def single_layer_channel(column):
    return [[column[row] if c == 0 else (0, 0) for c in range(4)] for row in range(4)]


def tie_weight(u, gain):
    for scale in range(255, 0, -1):
        for exponent in range(16):
            mantissa = round(gain * (1 << 20) / (u * scale * (1 << exponent)))
            if 1 <= mantissa <= 0xFFFF and model.rhaz(u * mantissa * scale * (1 << exponent), 20) == gain:
                return mantissa, exponent, scale
    raise ValueError("no weight gives a gain of %d at u = %d" % (gain, u))


def tie_observations(u, gain, code):
    half = 1 << 23
    found = {}
    span = (2 << code) * u
    for value in range(-span, span + 1):
        for d, term in enumerate(model.llr_terms(value, u, code)):
            product = term * gain
            if product % (1 << 24) == half and abs(model.rhaz(product, 24)) <= model.LLR_MAX:
                found.setdefault((d, product > 0), []).append(value)
    return found


def tie_vectors(column, sigma, targets, rng):
    norm = math.sqrt(sum(re * re + im * im for re, im in column))
    h = [complex(*entry) for entry in column]
    strongest = max(range(4), key=lambda row: abs(h[row]))
    _, h_perm = model.sort_columns(single_layer_channel(column), 1)
    vectors = [[complex(*target) * h[row] / norm for row in range(4)] for target in targets]
    for attempt in range(200):
        quantized = [[(round(value.real), round(value.imag)) for value in vector] for vector in vectors]
        _, z = model.qr_subcarrier(h_perm, quantized, sigma, len(targets))
        errors = [complex(*targets[s]) - complex(*z[3][s]) for s in range(len(targets))]
        if not any(errors):
            return quantized

        # Newton step on one row, with a random nudge once it starts to cycle on the rounding
        for s, error in enumerate(errors):
            if error:
                row = strongest if attempt < 20 else rng.randrange(4)
                step = error * norm / h[row].conjugate()
                if attempt >= 10:
                    step += complex(rng.choice((-1, 0, 1)), rng.choice((-1, 0, 1)))
                vectors[s] = [complex(*value) for value in quantized[s]]
                vectors[s][row] += step
    raise ValueError("no received vector found for %s" % (targets,))


def tie_prb(rng, code, symbols, kinds):
    h_perm = model.sort_columns(single_layer_channel(TIE_CHANNEL), 1)[1]
    r, _ = model.qr_subcarrier(h_perm, [[(0, 0)] * 4], TIE_SIGMA, 1)
    u = model.rhaz(r[3][3] * model.MOD_SCALE[code], 16)
    weight_mant, weight_exp, scale = tie_weight(u, TIE_GAIN)
    values = tie_observations(u, TIE_GAIN, code)
    h_list = [single_layer_channel(TIE_CHANNEL)] * model.SUBCARRIERS
    y_list = []
    index = 0
    for _ in range(model.SUBCARRIERS):
        targets = []
        for _ in range(symbols):
            targets.append(tuple(rng.choice(values[kinds[(index + k) % len(kinds)]]) for k in range(2)))
            index += 1
        y_list.append(tie_vectors(TIE_CHANNEL, TIE_SIGMA, targets, rng))
    return Prb(h_list, y_list, (TIE_SIGMA, weight_mant, weight_exp, symbols)), scale


def case_extremes():
    rng = random.Random(1010)
    case = Case("extremes")
    case.configure(4, 0xE4, 0x10)

    # zero channel with ordinary noise, then zero channel and zero noise
    case.prb(make_prb(rng, 2, 4, 0xE4, 0.05, channel=constant_channel(0j)))
    prb = make_prb(rng, 1, 4, 0xE4, 0.0, channel=constant_channel(0j))
    prb.noise = (0, 0xFFFF, 15, 1)
    case.prb(prb)

    # sigma near zero, weight at its largest, so most LLRs saturate
    prb = make_prb(rng, 2, 4, 0xE4, 1 / 4096)
    prb.noise = (1, 0xFFFF, 15, 2)
    case.prb(prb)

    # sigma near 16
    prb = make_prb(rng, 2, 4, 0xE4, 0.05)
    prb.noise = (0xFFFF,) + weight_fields(0xFFFF) + (2,)
    case.prb(prb)

    # inputs at full scale
    case.prb(make_prb(rng, 2, 4, 0xE4, 0.05, channel=full_scale_channel(rng)))
    prb = make_prb(rng, 1, 4, 0xE4, 0.05, channel=constant_channel(complex(-8.0, -8.0)))
    prb.y_list = [[[(32767, -32768)] * 4] for _ in range(model.SUBCARRIERS)]
    case.prb(prb)

    # equal columns and sigma near zero leave u = 0 on the weak positions, so the 256QAM slicer
    # returns the outer levels and the cancellation saturates at 18 bits
    case.configure(4, 0xFF, 0x10)
    prb = make_prb(rng, 2, 4, 0xFF, 0.0, channel=constant_channel(complex(32767 / 4096, -8.0)))
    prb.y_list = [[[(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(4)]
                   for _ in range(2)] for _ in range(model.SUBCARRIERS)]
    prb.noise = (1, 0xFFFF, 15, 2)
    case.prb(prb)

    # QPSK with a large scale saturates at +31 and -31
    case.configure(4, 0x00, 0xFF)
    case.prb(make_prb(rng, 2, 4, 0x00, 0.02))

    # LLR_SCALE of zero gives zero LLRs
    case.write(model.REG_LLR_SCALE, 0x00)
    case.commit()
    case.prb(make_prb(rng, 1, 4, 0x00, 0.05))

    # rounding ties on every term, mostly positive ones on the second term of 16QAM
    prb, scale = tie_prb(rng, 1, 4, ((1, True), (1, True), (0, True), (1, True), (0, False), (1, False)))
    case.configure(1, 0x55, scale)
    case.prb(prb)
    prb, scale = tie_prb(rng, 3, 2, ((1, True), (2, True), (3, True), (1, False), (2, False), (3, False)))
    case.configure(1, 0xFF, scale)
    case.prb(prb)
    return case


CASES = (case_workload, case_backpressure, case_slot4441, case_symbols, case_layers, case_config,
         case_core_reset, case_ring_reset, case_malformed, case_extremes, case_snapshot_reset)


# files

def write_hex(path, records, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(records)))
        for record in records:
            handle.write("%0*x\n" % (digits, record))


def read_hex(path):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    if values[0] != len(values) - 1:
        print("FAIL %s: count %d, %d records" % (path, values[0], len(values) - 1))
        return []
    return values[1:]


def write_case(case):
    directory = os.path.join(CASES_DIR, case.name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "in.hex"), case.records, IN_DIGITS)
    expected = case.expected()
    write_hex(os.path.join(directory, "out.hex"), [model.out_record(beat) for beat in expected], OUT_DIGITS)
    alternative = case.alternative()
    alt_path = os.path.join(directory, "out_alt.hex")
    if alternative:
        write_hex(alt_path, [model.out_record(beat) for beat in alternative], OUT_DIGITS)
    elif os.path.exists(alt_path):
        os.remove(alt_path)
    return expected


# checks

def out_beat(record):
    return {"tdata": record & ((1 << 64) - 1), "tuser": (record >> 64) & 0xFF, "tlast": (record >> 72) & 1,
            "seq": (record >> 80) & 0x3FF}


def check_round_trip(case):
    directory = os.path.join(CASES_DIR, case.name)
    records = read_hex(os.path.join(directory, "in.hex"))
    rebuilt = model.process_stream(records, case.racing, case.ring_resets)
    stored = [out_beat(record) for record in read_hex(os.path.join(directory, "out.hex"))]
    failures = []
    if rebuilt != stored:
        failures.append("%s: out.hex differs from the model run on in.hex" % case.name)
    if case.racing:
        rebuilt = model.process_stream(records, (), case.ring_resets)
        rebuilt = [beat for beat in rebuilt if beat["seq"] in case.racing]
        stored = [out_beat(record) for record in read_hex(os.path.join(directory, "out_alt.hex"))]
        if rebuilt != stored:
            failures.append("%s: out_alt.hex differs from the model run on in.hex" % case.name)
    return failures


def check_framing(beats):
    failures = []
    packets = []
    for beat in beats:
        if beat["tuser"] & 0x10:
            packets.append([])
        if not packets:
            failures.append("beat before the first tuser[4]")
            continue
        packets[-1].append(beat)
    for packet in packets:
        if not packet[-1]["tlast"] or any(beat["tlast"] for beat in packet[:-1]):
            failures.append("prb %d: tlast misplaced" % packet[0]["seq"])
        if len({beat["seq"] for beat in packet}) != 1:
            failures.append("prb %d: mixed sequence numbers" % packet[0]["seq"])
    return failures, len(packets)


def llr_statistics(case, beats):
    counts = {}
    packets = {}
    for beat in beats:
        packets.setdefault(beat["seq"], []).append(beat)
    for sequence, packet in packets.items():
        prb = case.prbs.get(sequence)
        if prb is None or prb.sent is None:
            continue
        symbols = prb.noise[3]
        layers = len({beat["tuser"] & 3 for beat in packet})
        for index, beat in enumerate(packet):
            re_index, layer = divmod(index, layers)
            sc, s = divmod(re_index, symbols)
            code = (beat["tuser"] >> 2) & 3
            bits = prb.sent[sc][s][layer]
            entry = counts.setdefault(code, [0, 0, 0, 0])
            for bit, value in enumerate(bits):
                llr = model.wrap((beat["tdata"] >> (6 * bit)) & 0x3F, 6)
                entry[0] += 1
                entry[1] += 1 if llr != 0 and (llr < 0) != (value == 1) else 0
                entry[2] += 1 if abs(llr) == 31 else 0
                entry[3] += 1 if llr == 0 else 0
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="re-run the model on the stored files only")
    parser.add_argument("--stats", action="store_true")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    failures = []
    for make in CASES:
        case = make()
        if arguments.cases and case.name not in arguments.cases:
            continue
        if not arguments.check:
            write_case(case)
        failures += check_round_trip(case)
        stored = [out_beat(record) for record in read_hex(os.path.join(CASES_DIR, case.name, "out.hex"))]
        framing, packet_count = check_framing(stored)
        failures += ["%s: %s" % (case.name, line) for line in framing]
        beat_records = sum(1 for record in case.records if model.record_kind(record) == model.KIND_BEAT)
        notes = ""
        if case.racing:
            notes += " racing PRB %s" % sorted(case.racing)
        if case.ring_resets:
            notes += " ring reset in record %s" % sorted(index + 1 for index in case.ring_resets)
        print("%-14s %3d input packets %5d input beats %3d output packets %5d output beats%s"
              % (case.name, case.sequence, beat_records, packet_count, len(stored), notes))
        statistics = llr_statistics(case, stored)

        # a packing fault would leave about half of the signs wrong
        if case.name == "workload":
            for code in range(4):
                total, errors = statistics[code][:2]
                if errors * 10 > total:
                    failures.append("workload: %d of %d llrs of code %d have the wrong sign" % (errors, total, code))
        if arguments.stats:
            for code, (total, errors, saturated, zeros) in sorted(statistics.items()):
                print("    code %d: %6d llrs, %5.2f%% wrong sign, %5.2f%% at 31, %5.2f%% zero"
                      % (code, total, 100.0 * errors / total, 100.0 * saturated / total, 100.0 * zeros / total))
    for line in failures:
        print("FAIL", line)
    print("cases %s" % ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
