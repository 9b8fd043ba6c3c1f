import uleq_tables as tables

CARRIERS = 8
PAIRS_PER_CARRIER = 137
PAIRS_PER_SUBBAND = 10
SUBBANDS = 14
SUBCARRIERS_FULL = 240
SUBCARRIERS_SHORT = 156

QPSK = 0
QAM16 = 1
QAM64 = 2

OKAY = 0
SLVERR = 2

ID_VALUE = 0x554C4551
CONTROL_RESET = 0x3B20
LOADING_RESET = 32
REGULARIZATION_RESET = 1024

ADDRESS_ID = 0x000
ADDRESS_BUILD = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_APPLY = 0x00C
ADDRESS_ELEMENTS_IN = 0x010
ADDRESS_ELEMENTS_OUT = 0x014
ADDRESS_ELEMENTS_DROPPED = 0x018
ADDRESS_FRAMING_ERRORS = 0x01C
CARRIER_BASE = 0x100
CARRIER_STRIDE = 0x20
OFFSET_CONTROL = 0x00
OFFSET_SCRAMBLING = 0x04
OFFSET_LOADING = 0x08
OFFSET_REGULARIZATION = 0x0C
OFFSET_DOPPLER = 0x10

FIELD_MASKS = {
    OFFSET_CONTROL: 0x7FF7,
    OFFSET_SCRAMBLING: 0xFFFF,
    OFFSET_LOADING: 0xFFFF,
    OFFSET_REGULARIZATION: 0x3FFF,
}
RESET_VALUES = {
    OFFSET_CONTROL: CONTROL_RESET,
    OFFSET_SCRAMBLING: 0,
    OFFSET_LOADING: LOADING_RESET,
    OFFSET_REGULARIZATION: REGULARIZATION_RESET,
}


def carrier_address(carrier, offset):
    return CARRIER_BASE + CARRIER_STRIDE * carrier + offset


# ARITHMETIC

def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def sat(value, bits=16):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def usat(value, bits):
    high = (1 << bits) - 1
    return high if value > high else 0 if value < 0 else value


def clamp(value, low, high):
    return high if value > high else low if value < low else value


def rsqrt(x):
    if x == 0:
        x = 1
    assert 0 < x < 1 << 32
    k = min(15, (32 - x.bit_length()) // 2)
    normalized = x << (2 * k)
    return tables.RSQRT_TABLE[(normalized >> 24) - 64], k


def sine(phi):
    angle = rnd(phi, 6) % 1024
    return sine_10bit(angle)


def cosine(phi):
    angle = rnd(phi, 6) % 1024
    return sine_10bit((angle + 256) % 1024)


def sine_10bit(angle):
    quadrant = angle >> 8
    index = angle & 255
    if quadrant == 0:
        return tables.SINE_TABLE[index]
    if quadrant == 1:
        return tables.SINE_TABLE[256 - index]
    if quadrant == 2:
        return -tables.SINE_TABLE[index]
    return -tables.SINE_TABLE[256 - index]


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# CARRIER CONFIGURATION

class CarrierConfig:
    def __init__(self, control=CONTROL_RESET, scrambling=0, loading=LOADING_RESET,
                 regularization=REGULARIZATION_RESET):
        self.enable = control & 1
        self.modulation = (control >> 1) & 3
        self.rs1 = (control >> 4) & 15
        self.rs2 = (control >> 8) & 15
        self.mu = (control >> 12) & 7
        self.scrambling_id = scrambling & 0xFFFF
        self.loading = loading & 0xFFFF
        self.regularization = regularization & 0x3FFF

    def data_symbol_indices(self):
        return [symbol for symbol in range(14) if symbol not in (self.rs1, self.rs2)]


def control_allowed(control):
    modulation = (control >> 1) & 3
    rs1 = (control >> 4) & 15
    rs2 = (control >> 8) & 15
    return modulation != 3 and rs1 < rs2 and rs2 <= 13


# PILOT GENERATOR

class PilotGenerator:
    def __init__(self):
        self.x1 = 0
        self.x2 = 0

    def start(self, c_init):
        self.x1 = tables.PILOT_X1_START
        self.x2 = tables.pilot_x2_start(c_init)

    def bit(self):
        value = (self.x1 ^ self.x2) & 1
        new_x1 = ((self.x1 >> 3) ^ self.x1) & 1
        new_x2 = ((self.x2 >> 3) ^ (self.x2 >> 2) ^ (self.x2 >> 1) ^ self.x2) & 1
        self.x1 = (self.x1 >> 1) | (new_x1 << 30)
        self.x2 = (self.x2 >> 1) | (new_x2 << 30)
        return value


def pilot_c_init(scrambling_id, symbol, carrier):
    return scrambling_id * 256 + symbol * 8 + carrier


# WHITENING

def whitening_factor(covariance, loading):
    r11, r22, r21_re, r21_im = covariance
    l11 = r11 + loading
    l22 = r22 + loading

    table_value, k = rsqrt(l11)
    w11 = sat(rnd(table_value, 14 - k))

    l21 = (sat(rnd(r21_re * w11, 10)), sat(rnd(r21_im * w11, 10)))
    d = max(1, l22 - rnd(l21[0] * l21[0] + l21[1] * l21[1], 14))

    table_value, k = rsqrt(d)
    w22 = sat(rnd(table_value, 14 - k))

    t = (sat(rnd(l21[0] * w11, 8), 24), sat(rnd(l21[1] * w11, 8), 24))
    w21 = (sat(rnd(-(t[0] * w22), 16)), sat(rnd(-(t[1] * w22), 16)))
    return w11, w21, w22


def whiten(factor, v0, v1):
    w11, w21, w22 = factor
    out0 = (sat(rnd(w11 * v0[0], 14)), sat(rnd(w11 * v0[1], 14)))
    product = cmul(w21, v0)
    out1 = (sat(rnd(product[0] + w22 * v1[0], 14)), sat(rnd(product[1] + w22 * v1[1], 14)))
    return out0, out1


# DOPPLER MODEL

class DopplerState:
    def __init__(self):
        self.omega = 0
        self.alpha = 0
        self.valid = False

    def fit(self, lag, power, rs1, rs2):
        if power == 0:
            return
        table_value, k = rsqrt(power)
        t2 = rnd(table_value * table_value, 16)
        rho_re = sat(rnd(lag[0] * t2, 31 - 2 * k))
        rho_im = sat(rnd(lag[1] * t2, 31 - 2 * k))

        c = clamp(rho_re, -32767, 32767)
        theta = tables.ARCCOS_TABLE[clamp((c + 32832) // 128, 0, 512)]
        table_value, k = rsqrt((1 << 30) - c * c)
        alpha_model = clamp(sat(rnd(rho_im * table_value, 16 - k)), -32767, 32767)
        omega_model = rnd(theta * tables.LAG_TABLE[rs2 - rs1], 16)

        if not self.valid:
            self.omega = omega_model
            self.alpha = alpha_model
            self.valid = True
        else:
            self.omega = self.omega + rnd(omega_model - self.omega, 2)
            self.alpha = self.alpha + rnd(alpha_model - self.alpha, 2)

    def correlation(self, tau):
        phi = (self.omega * tau) % 65536
        return (cosine(phi), rnd(self.alpha * sine(phi), 15))

    def weights(self, config):
        one_plus_sigma = 16384 + config.regularization
        lag = self.correlation(config.rs2 - config.rs1)
        det = max(1, 4 * one_plus_sigma * one_plus_sigma - (lag[0] * lag[0] + lag[1] * lag[1]))
        table_value, k = rsqrt(det)
        t2 = rnd(table_value * table_value, 16)
        shift = 17 - 2 * k

        result = []
        for symbol in config.data_symbol_indices():
            r1 = self.correlation(symbol - config.rs1)
            r2 = self.correlation(symbol - config.rs2)
            cross1 = cmul(r2, lag)
            cross2 = cmul_conj(r1, lag)
            n1 = (2 * one_plus_sigma * r1[0] - cross1[0], 2 * one_plus_sigma * r1[1] - cross1[1])
            n2 = (2 * one_plus_sigma * r2[0] - cross2[0], 2 * one_plus_sigma * r2[1] - cross2[1])
            w1 = (sat(rnd(rnd(n1[0], 15) * t2, shift)), sat(rnd(rnd(n1[1], 15) * t2, shift)))
            w2 = (sat(rnd(rnd(n2[0], 15) * t2, shift)), sat(rnd(rnd(n2[1], 15) * t2, shift)))
            result.append((w1, w2))
        return result


# LANE ARITHMETIC

def normalize(g, p):
    if p == 0:
        return (0, 0)
    n = 33 - p.bit_length()
    m = (p << n) >> 17
    r0 = tables.RECIPROCAL_TABLE[(m >> 7) % 256]
    t = (1 << 32) - m * r0
    r1 = min(65535, rnd(r0 * t, 31))
    gn = (sat(rnd(g[0], 18 - n), 20), sat(rnd(g[1], 18 - n), 20))
    return (sat(rnd(gn[0] * r1, 16)), sat(rnd(gn[1] * r1, 16)))


def slice_part(value, modulation):
    magnitude = abs(value)
    if modulation == QPSK:
        level = 11585
    elif modulation == QAM16:
        level = 5181 if magnitude < 10362 else 15543
    elif magnitude < 5056:
        level = 2528
    elif magnitude < 10112:
        level = 7584
    elif magnitude < 15168:
        level = 12640
    else:
        level = 17696
    return -level if value < 0 else level


# SUBBAND GEOMETRY

def subband_subcarriers(subband):
    return SUBCARRIERS_SHORT if subband == SUBBANDS - 1 else SUBCARRIERS_FULL


def subband_length(subband):
    return 14 * subband_subcarriers(subband)


def pair_size(subband, local_pair):
    return 12 if subband == SUBBANDS - 1 and local_pair == 6 else 24


def data_position(subband, index):
    local_pair = min(index // 288, (subband_subcarriers(subband) - 1) // 24)
    within = index - 288 * local_pair
    size = pair_size(subband, local_pair)
    return local_pair, within // size, within % size


# CORE

class Subband:
    def __init__(self, carrier, subband, framed, processed):
        self.carrier = carrier
        self.subband = subband
        self.framed = framed
        self.processed = processed
        self.length = subband_length(subband)
        self.subcarriers = subband_subcarriers(subband)
        self.position = 0
        self.overlong = False


class Core:
    def __init__(self):
        self.covariance = {}
        self.reset()

    def reset(self):
        self.shadow = [CarrierConfig() for _ in range(CARRIERS)]
        self.first_slot = [True] * CARRIERS
        self.doppler = [DopplerState() for _ in range(CARRIERS)]
        self.pilot = [[PilotGenerator(), PilotGenerator()] for _ in range(CARRIERS)]
        self.lag = [(0, 0)] * CARRIERS
        self.power = [0] * CARRIERS
        self.position_lost = True
        self.current = None
        self.elements_in = 0
        self.elements_out = 0
        self.elements_dropped = 0
        self.framing_errors = 0

    # SUBBAND START

    def open_subband(self, tag, bank):
        carrier = tag >> 13
        pair = tag & 0x1FF
        if pair % 10 != 0 or pair > 130:
            self.framing_errors += 1
            self.current = Subband(carrier, 0, False, False)
            return

        subband = pair // 10
        if subband == 0:
            self.slot_start(carrier, bank)

        config = self.shadow[carrier]
        self.current = Subband(carrier, subband, True, bool(config.enable))
        if not self.current.processed:
            return

        current = self.current
        current.config = config
        current.first_slot = self.first_slot[carrier]
        current.z = [[None] * current.subcarriers, [None] * current.subcarriers]
        current.h = [[None] * current.subcarriers, [None] * current.subcarriers]
        pairs = (current.subcarriers + 23) // 24
        current.sums = [[0, 0, 0, 0] for _ in range(pairs)]
        current.factors = [None] * pairs
        current.weights = self.doppler[carrier].weights(config)
        current.tracking = [(16384, 0)] * 24

    def slot_start(self, carrier, bank):
        copied = bank.take_apply(carrier)
        if copied is not None:
            self.shadow[carrier] = copied
            self.doppler[carrier] = DopplerState()
        self.first_slot[carrier] = copied is not None

        config = self.shadow[carrier]
        for reference, symbol in enumerate((config.rs1, config.rs2)):
            self.pilot[carrier][reference].start(pilot_c_init(config.scrambling_id, symbol, carrier))
        self.lag[carrier] = (0, 0)
        self.power[carrier] = 0

    # ELEMENT

    def element(self, tdata, tlast, bank):
        self.elements_in += 1
        tag = (tdata >> 64) & 0xFFFF

        if self.position_lost:
            self.elements_dropped += 1
            if tlast:
                self.position_lost = False
            return None

        if self.current is None:
            self.open_subband(tag, bank)
        current = self.current

        output = None
        if not current.framed:
            self.elements_dropped += 1
        elif current.position >= current.length:
            self.elements_dropped += 1
            if not current.overlong:
                current.overlong = True
                self.framing_errors += 1
        else:
            position = current.position
            end_by_count = position == current.length - 1
            if tlast and not end_by_count:
                self.framing_errors += 1
            if current.processed:
                output = self.process(current, position, tdata, tag, end_by_count or tlast)
            else:
                self.elements_dropped += 1
            current.position += 1

        if tlast:
            self.current = None
        return output

    def process(self, current, position, tdata, tag, last):
        sample = [
            (signed16(tdata), signed16(tdata >> 16)),
            (signed16(tdata >> 32), signed16(tdata >> 48)),
        ]
        size = current.subcarriers
        if position < 2 * size:
            self.reference(current, position // size, position % size, sample)
            return None

        self.elements_out += 1
        word = self.data(current, position - 2 * size, sample)
        return (1 if last else 0, (tag << 48) | word)

    # REFERENCE FRONT END

    def reference(self, current, symbol, k, sample):
        generator = self.pilot[current.carrier][symbol]
        q_re = 1 - 2 * generator.bit()
        q_im = 1 - 2 * generator.bit()

        z = []
        for y in sample:
            z_re = sat(rnd(y[0] * q_re + y[1] * q_im, 1))
            z_im = sat(rnd(y[1] * q_re - y[0] * q_im, 1))
            z.append((z_re, z_im))
        current.z[symbol][k] = z

        if k >= 1:
            self.smooth(current, symbol, k - 1)
        if k == current.subcarriers - 1:
            self.smooth(current, symbol, k)

    def smooth(self, current, symbol, k):
        zs = current.z[symbol]
        last = current.subcarriers - 1
        before = zs[max(k - 1, 0)]
        here = zs[k]
        after = zs[min(k + 1, last)]

        h = []
        e = []
        for antenna in range(2):
            h_part = tuple(rnd(before[antenna][i] + 2 * here[antenna][i] + after[antenna][i], 2) for i in range(2))
            h.append(h_part)
            e.append(tuple(sat(here[antenna][i] - h_part[i]) for i in range(2)))
        current.h[symbol][k] = h

        local_pair = k // 24
        sums = current.sums[local_pair]
        sums[0] += e[0][0] ** 2 + e[0][1] ** 2
        sums[1] += e[1][0] ** 2 + e[1][1] ** 2
        cross = cmul_conj(e[1], e[0])
        sums[2] += cross[0]
        sums[3] += cross[1]

        if symbol == 0:
            return

        self.accumulate_lag(current, k)
        pair_end = k == last or k % 24 == 23
        if pair_end:
            self.update_pair(current, local_pair)
        if k == last and current.subband == SUBBANDS - 1:
            config = current.config
            self.doppler[current.carrier].fit(self.lag[current.carrier], self.power[current.carrier],
                                              config.rs1, config.rs2)

    def accumulate_lag(self, current, k):
        carrier = current.carrier
        h1 = current.h[0][k]
        h2 = current.h[1][k]
        lag_re = 0
        lag_im = 0
        power = 0
        for antenna in range(2):
            product = cmul_conj(h2[antenna], h1[antenna])
            lag_re += product[0]
            lag_im += product[1]
            power += sum(part * part for part in h1[antenna]) + sum(part * part for part in h2[antenna])
        old = self.lag[carrier]
        self.lag[carrier] = (sat(old[0] + rnd(lag_re, 12), 32), sat(old[1] + rnd(lag_im, 12), 32))
        self.power[carrier] = usat(self.power[carrier] + rnd(power, 13), 32)

    def update_pair(self, current, local_pair):
        pair = PAIRS_PER_SUBBAND * current.subband + local_pair
        shift = 17 if pair == PAIRS_PER_CARRIER - 1 else 18
        new = [sat(rnd(value, shift)) for value in current.sums[local_pair]]

        index = PAIRS_PER_CARRIER * current.carrier + pair
        if not current.first_slot:
            old = self.covariance.get(index)
            if old is None:
                raise RuntimeError(f"covariance {index} read before it was written")
            new = [old[i] + rnd(new[i] - old[i], 3) for i in range(4)]
        self.covariance[index] = new
        current.factors[local_pair] = whitening_factor(new, current.config.loading)

    # DATA LANE

    def data(self, current, index, sample):
        local_pair, data_symbol, subcarrier = data_position(current.subband, index)
        k = 24 * local_pair + subcarrier
        factor = current.factors[local_pair]
        w1, w2 = current.weights[data_symbol]

        u1 = whiten(factor, *current.h[0][k])
        u2 = whiten(factor, *current.h[1][k])
        v = whiten(factor, *sample)

        g_re = 0
        g_im = 0
        p = 0
        for antenna in range(2):
            a = cmul(w1, u1[antenna])
            b = cmul(w2, u2[antenna])
            ht = (sat(rnd(a[0] + b[0], 14)), sat(rnd(a[1] + b[1], 14)))
            product = cmul_conj(v[antenna], ht)
            g_re += product[0]
            g_im += product[1]
            p += ht[0] * ht[0] + ht[1] * ht[1]
        x = normalize((g_re, g_im), p)

        correction = (16384, 0) if data_symbol == 0 else current.tracking[subcarrier]
        corrected = cmul(x, correction)
        x_corrected = (sat(rnd(corrected[0], 14)), sat(rnd(corrected[1], 14)))

        modulation = current.config.modulation
        mu = current.config.mu
        decision = (slice_part(x_corrected[0], modulation), slice_part(x_corrected[1], modulation))
        error = (sat(decision[0] - x_corrected[0]), sat(decision[1] - x_corrected[1]))
        step = cmul_conj(error, x)
        current.tracking[subcarrier] = (sat(correction[0] + rnd(step[0], 14 + mu)),
                                        sat(correction[1] + rnd(step[1], 14 + mu)))

        gain = usat(rnd(p, 14), 16)
        return (gain << 32) | ((x_corrected[1] & 0xFFFF) << 16) | (x_corrected[0] & 0xFFFF)


# REGISTER BANK

class RegisterBank:
    def __init__(self, lane_cycles=1):
        self.lane_cycles = lane_cycles
        self.reset()

    def reset(self):
        self.registers = [dict(RESET_VALUES) for _ in range(CARRIERS)]
        self.pending = 0

    def take_apply(self, carrier):
        if not (self.pending >> carrier) & 1:
            return None
        self.pending &= ~(1 << carrier)
        registers = self.registers[carrier]
        return CarrierConfig(registers[OFFSET_CONTROL], registers[OFFSET_SCRAMBLING],
                             registers[OFFSET_LOADING], registers[OFFSET_REGULARIZATION])


def decode_carrier(address):
    if CARRIER_BASE <= address < CARRIER_BASE + CARRIERS * CARRIER_STRIDE:
        return (address - CARRIER_BASE) // CARRIER_STRIDE, address % CARRIER_STRIDE
    return None, None


def strobe_mask(strobe):
    return sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1)


class Model:
    def __init__(self, lane_cycles=1):
        self.bank = RegisterBank(lane_cycles)
        self.core = Core()

    # STREAM

    def element(self, tdata, tlast):
        return self.core.element(tdata, tlast, self.bank)

    # RESETS

    def core_reset(self):
        self.core.reset()

    def cfg_reset(self):
        self.bank.reset()

    # AXI4-LITE

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = strobe_mask(strobe)
        if address == ADDRESS_APPLY:
            self.bank.pending |= data & mask & 0xFF
            return OKAY

        carrier, offset = decode_carrier(address)
        if carrier is None or offset not in FIELD_MASKS:
            return SLVERR
        if (self.bank.pending >> carrier) & 1:
            return SLVERR

        registers = self.bank.registers[carrier]
        merged = ((registers[offset] & ~mask) | (data & mask)) & FIELD_MASKS[offset]
        if offset == OFFSET_CONTROL and not control_allowed(merged):
            return SLVERR
        registers[offset] = merged
        return OKAY

    def read(self, address):
        address &= 0xFFC
        core = self.core
        carriers_served = 8 if self.bank.lane_cycles == 1 else 4
        globals_ = {
            ADDRESS_ID: ID_VALUE,
            ADDRESS_BUILD: (carriers_served << 8) | self.bank.lane_cycles,
            ADDRESS_STATUS: self.status(),
            ADDRESS_APPLY: self.bank.pending,
            ADDRESS_ELEMENTS_IN: core.elements_in & 0xFFFFFFFF,
            ADDRESS_ELEMENTS_OUT: core.elements_out & 0xFFFFFFFF,
            ADDRESS_ELEMENTS_DROPPED: core.elements_dropped & 0xFFFFFFFF,
            ADDRESS_FRAMING_ERRORS: core.framing_errors & 0xFFFFFFFF,
        }
        if address in globals_:
            return globals_[address], OKAY

        carrier, offset = decode_carrier(address)
        if carrier is None:
            return 0, SLVERR
        if offset in FIELD_MASKS:
            return self.bank.registers[carrier][offset], OKAY
        if offset == OFFSET_DOPPLER:
            state = core.doppler[carrier]
            return ((state.alpha & 0xFFFF) << 16) | state.omega, OKAY
        return 0, SLVERR

    def status(self):
        enables = sum(config.enable << carrier for carrier, config in enumerate(self.core.shadow))
        return enables | (int(self.core.position_lost) << 9)
