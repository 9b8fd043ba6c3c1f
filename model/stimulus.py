import math
from functools import lru_cache

import numpy as np

from uleq_model import QAM16, QPSK, CarrierConfig, pair_size, pilot_c_init, subband_subcarriers

SUBCARRIER_SPACING = 30e3
SYMBOL_DURATION = 0.5e-3 / 14
FULL_SCALE = 32768


# CONSTELLATIONS

def constellation(modulation):
    if modulation == QPSK:
        levels = np.array([-1.0, 1.0])
    elif modulation == QAM16:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    else:
        levels = np.array([-7.0, -5.0, -3.0, -1.0, 1.0, 3.0, 5.0, 7.0])
    points = (levels[:, None] + 1j * levels[None, :]).ravel()
    return points / math.sqrt(np.mean(np.abs(points) ** 2))


# PILOT SEQUENCE

@lru_cache(maxsize=None)
def gold_sequence(c_init, length):
    total = 1600 + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return tuple(x1[n + 1600] ^ x2[n + 1600] for n in range(length))


def pilots(c_init, first, count):
    bits = gold_sequence(c_init, 2 * (first + count))
    values = np.empty(count, dtype=complex)
    for m in range(count):
        index = 2 * (first + m)
        values[m] = (1 - 2 * bits[index]) + 1j * (1 - 2 * bits[index + 1])
    return values


# CHANNEL

class Path:
    def __init__(self, rng, power, doppler, delay):
        self.amplitude = math.sqrt(power)
        self.doppler = doppler
        self.delay = delay
        self.antenna_phase = rng.uniform(0, 2 * math.pi, 2)
        self.phase = rng.uniform(0, 2 * math.pi)


class CarrierChannel:
    def __init__(self, rng, carrier, doppler_hz, alpha, snr_db, amplitude, noise_correlation=0.6,
                 delays=(0.0, 250e-9), clip=True):
        self.rng = rng
        self.carrier = carrier
        self.amplitude = amplitude
        self.noise_std = amplitude * 10 ** (-snr_db / 20)
        self.clip = clip
        power_plus = (1 + alpha) / 2
        power_minus = (1 - alpha) / 2
        self.paths = [Path(rng, power_plus, doppler_hz, delays[0]), Path(rng, power_minus, -doppler_hz, delays[1])]
        correlation = noise_correlation * np.exp(1j * rng.uniform(0, 2 * math.pi))
        self.noise_factor = np.linalg.cholesky(np.array([[1, correlation], [np.conj(correlation), 1]]))

    def response(self, slot, symbol, subcarriers):
        time = (14 * slot + symbol) * SYMBOL_DURATION
        frequency = subcarriers * SUBCARRIER_SPACING
        h = np.zeros((2, len(subcarriers)), dtype=complex)
        for path in self.paths:
            common = path.amplitude * np.exp(1j * (path.phase + 2 * math.pi * path.doppler * time))
            common = common * np.exp(-2j * math.pi * frequency * path.delay)
            for antenna in range(2):
                h[antenna] += common * np.exp(1j * path.antenna_phase[antenna])
        return h

    def receive(self, h, symbols):
        noise = (self.rng.standard_normal((2, len(symbols))) + 1j * self.rng.standard_normal((2, len(symbols))))
        noise = self.noise_factor @ noise * (self.noise_std / math.sqrt(2))
        return self.amplitude * h * symbols[None, :] + noise

    def quantize(self, values):
        parts = []
        for part in (values.real, values.imag):
            scaled = np.round(part * FULL_SCALE)
            if self.clip:
                scaled = np.clip(scaled, -FULL_SCALE, FULL_SCALE - 1)
            parts.append(scaled.astype(np.int64))
        return parts[0] + 1j * parts[1]


def element_word(tag, a0, a1):
    words = [int(a0.real), int(a0.imag), int(a1.real), int(a1.imag)]
    tdata = tag << 64
    for index, value in enumerate(words):
        tdata |= (value & 0xFFFF) << (16 * index)
    return tdata


def make_tag(carrier, symbol, pair):
    return (carrier << 13) | (symbol << 9) | pair


# SUBBAND STIMULUS

class CarrierSource:
    def __init__(self, channel, control, scrambling_id):
        self.channel = channel
        self.config = CarrierConfig(control, scrambling_id)
        self.slot = -1
        self.pilot_index = [0, 0]

    def set_config(self, control, scrambling_id):
        self.config = CarrierConfig(control, scrambling_id)

    def subband(self, slot, subband):
        if subband == 0 or slot != self.slot:
            self.pilot_index = [0, 0]
        self.slot = slot

        config = self.config
        carrier = self.channel.carrier
        size = subband_subcarriers(subband)
        subcarriers = np.arange(240 * subband, 240 * subband + size)
        elements = []

        for reference, symbol in enumerate((config.rs1, config.rs2)):
            c_init = pilot_c_init(config.scrambling_id, symbol, carrier)
            q = pilots(c_init, self.pilot_index[reference], size)
            self.pilot_index[reference] += size
            h = self.channel.response(slot, symbol, subcarriers)
            y = self.channel.quantize(self.channel.receive(h, q))
            for k in range(size):
                tag = make_tag(carrier, symbol, 10 * subband + k // 24)
                elements.append(element_word(tag, complex(y[0, k]), complex(y[1, k])))

        points = constellation(config.modulation)
        symbols = config.data_symbol_indices()
        received = []
        for data_symbol, symbol in enumerate(symbols):
            values = points[self.channel.rng.integers(0, len(points), size)]
            h = self.channel.response(slot, symbol, subcarriers)
            received.append((values, self.channel.quantize(self.channel.receive(h, values))))

        transmitted = []
        pairs = (size + 23) // 24
        for local_pair in range(pairs):
            width = pair_size(subband, local_pair)
            for data_symbol, symbol in enumerate(symbols):
                values, y = received[data_symbol]
                for j in range(width):
                    k = 24 * local_pair + j
                    tag = make_tag(carrier, symbol, 10 * subband + local_pair)
                    elements.append(element_word(tag, complex(y[0, k]), complex(y[1, k])))
                    transmitted.append(values[k])

        blocks = [(tdata, index == len(elements) - 1) for index, tdata in enumerate(elements)]
        return blocks, transmitted
