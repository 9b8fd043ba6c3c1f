#!/usr/bin/env python3
# Writes every run's vectors under tests/cases; deterministic, run as python3 model/gen_cases.py.
import copy
import math
import sys
from pathlib import Path

import numpy as np

from stimulus import CarrierChannel, CarrierSource, constellation, element_word, make_tag, pilots
from uleq_model import (ADDRESS_APPLY, ADDRESS_BUILD, ADDRESS_ELEMENTS_DROPPED, ADDRESS_ELEMENTS_IN,
                        ADDRESS_ELEMENTS_OUT, ADDRESS_FRAMING_ERRORS, ADDRESS_ID, ADDRESS_STATUS, OFFSET_CONTROL,
                        OFFSET_DOPPLER, OFFSET_LOADING, OFFSET_REGULARIZATION, OFFSET_SCRAMBLING, OKAY, SLVERR,
                        CarrierConfig, Model, carrier_address, data_position, pair_size, pilot_c_init, rnd,
                        signed16, subband_subcarriers, whitening_factor)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

EVENT_WRITE = 0x01
EVENT_READ = 0x02
EVENT_CORE_RESET = 0x03
EVENT_CFG_RESET = 0x04
EVENT_DRAIN = 0x05
EVENT_READ_RESPONSE = 0x06
EVENT_CFG_RESET_TIMED = 0x07
EVENT_ALTERNATIVES = 0x08
HOLD = 0x04

# The top's default build is the half-rate lane, which the BUILD register reports.
LANE_CYCLES = 2

COUNTERS = (ADDRESS_ELEMENTS_IN, ADDRESS_ELEMENTS_OUT, ADDRESS_ELEMENTS_DROPPED, ADDRESS_FRAMING_ERRORS)


def control_word(enable=1, modulation=0, rs1=2, rs2=11, mu=3):
    return enable | (modulation << 1) | (rs1 << 4) | (rs2 << 8) | (mu << 12)


# CASE RECORDER

class Case:
    def __init__(self, name):
        self.name = name
        self.model = Model(LANE_CYCLES)
        self.elements = []
        self.expected = []
        self.events = []
        self.transmitted = []

    def event(self, kind, address=0, data=0, extra=0):
        if self.events and self.events[-1][1] in (EVENT_WRITE, EVENT_READ) and self.events[-1][4] & HOLD:
            channel = (EVENT_WRITE,) if self.events[-1][1] == EVENT_WRITE else (EVENT_READ, EVENT_READ_RESPONSE)
            if kind not in channel or len(self.elements) != self.events[-1][0]:
                raise RuntimeError(f"{self.name}: a held response must be followed at once by a request on its channel")
        self.events.append((len(self.elements), kind, address, data, extra))

    # A held response waits, with its ready low, until the next request of its channel has been refused
    # for a while.
    def write(self, address, data, strobe=0xF, expect=OKAY, hold=False):
        if strobe == 0:
            raise ValueError("a write without strobes cannot be encoded, 0 stands for all four")
        response = self.model.write(address, data, strobe)
        if response != expect:
            raise RuntimeError(f"{self.name}: write {address:#x} gave {response}, expected {expect}")
        self.event(EVENT_WRITE, address, data, (strobe << 4) | (HOLD if hold else 0) | response)

    def read(self, address, expect=None, hold=False):
        data, response = self.model.read(address)
        if expect is not None and (data, response) != expect:
            raise RuntimeError(f"{self.name}: read {address:#x} gave {(data, response)}, expected {expect}")
        self.event(EVENT_READ, address, data, (HOLD if hold else 0) | response)
        return data

    def read_response(self, address):
        _, response = self.model.read(address)
        self.event(EVENT_READ_RESPONSE, address, 0, response)

    def drain(self):
        self.event(EVENT_DRAIN)

    # With output_waiting, the bench holds m_axis_tready low until an output waits and raises it as the
    # reset pin falls.
    def core_reset(self, output_waiting=False):
        self.event(EVENT_CORE_RESET, 0, len(self.expected), HOLD if output_waiting else 0)
        self.model.core_reset()

    # With responses, a write of data to address and a read of it have their responses waiting when the
    # reset pin falls, and both responses are lost.
    def cfg_reset(self, responses=None):
        if responses is None:
            self.event(EVENT_CFG_RESET)
        else:
            address, data = responses
            if self.model.write(address, data) != OKAY:
                raise RuntimeError(f"{self.name}: the write left waiting at the clk_cfg reset must be allowed")
            self.event(EVENT_CFG_RESET, address, data, HOLD)
        self.model.cfg_reset()

    # The reset pin falls 0.2 ns after a clk_cfg edge, or after the clk_core edge between two, and the
    # first element of blocks is accepted at the given clk_core edge after it. A pending apply may then be
    # copied at that element or dropped, so the outputs of blocks may follow either model. The one that
    # copied it is returned.
    def timed_cfg_reset(self, blocks, edges, between):
        copied = copy.deepcopy(self.model)
        first = [output for output in (copied.element(tdata, tlast) for tdata, tlast in blocks) if output is not None]
        copied.cfg_reset()
        self.model.cfg_reset()
        second = [output for output in (self.model.element(tdata, tlast) for tdata, tlast in blocks)
                  if output is not None]
        if len(first) != len(second) or first == second or not 0 < len(first) < 0x1000:
            raise RuntimeError(f"{self.name}: the two outcomes of a timed clk_cfg reset must differ")
        self.event(EVENT_ALTERNATIVES, len(first), len(self.expected))
        self.event(EVENT_CFG_RESET_TIMED, extra=(between << 4) | edges)
        self.elements.extend((int(tlast), tdata) for tdata, tlast in blocks)
        self.expected.extend(first + second)
        self.transmitted.extend([None] * (len(first) + len(second)))
        return copied

    def configure(self, carrier, control, scrambling=0, loading=None, regularization=None):
        self.write(carrier_address(carrier, OFFSET_CONTROL), control)
        self.write(carrier_address(carrier, OFFSET_SCRAMBLING), scrambling)
        if loading is not None:
            self.write(carrier_address(carrier, OFFSET_LOADING), loading)
        if regularization is not None:
            self.write(carrier_address(carrier, OFFSET_REGULARIZATION), regularization)

    def apply(self, mask):
        self.write(ADDRESS_APPLY, mask)

    def send(self, blocks, transmitted=None):
        outputs = 0
        for tdata, tlast in blocks:
            self.elements.append((int(tlast), tdata))
            output = self.model.element(tdata, tlast)
            if output is not None:
                self.expected.append(output)
                outputs += 1
        if transmitted is not None and outputs == len(transmitted):
            self.transmitted.extend(transmitted)
        else:
            self.transmitted.extend([None] * outputs)
        return outputs

    def sync(self):
        self.send([(0, True)])

    def subband(self, source, slot, subband):
        blocks, transmitted = source.subband(slot, subband)
        self.send(blocks, transmitted)
        return len(blocks)

    def finish(self, doppler_carriers=()):
        self.drain()
        self.read(ADDRESS_STATUS)
        self.read(ADDRESS_APPLY)
        for address in COUNTERS:
            self.read(address)
        for carrier in doppler_carriers:
            self.read(carrier_address(carrier, OFFSET_DOPPLER))

    def save(self):
        if self.events and self.events[-1][1] in (EVENT_WRITE, EVENT_READ) and self.events[-1][4] & HOLD:
            raise RuntimeError(f"{self.name}: the last event holds its response")
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{tlast:01X}{tdata:020X}" for tlast, tdata in self.elements] + ["F" * 21]
        (folder / "elements.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{tlast:01X}{tdata:016X}" for tlast, tdata in self.expected] + ["F" * 17]
        (folder / "expected.hex").write_text("\n".join(lines) + "\n")
        lines = [f"{index:08X}{kind:02X}{address:04X}{data & 0xFFFFFFFF:08X}{extra:02X}"
                 for index, kind, address, data, extra in self.events] + ["F" * 24]
        (folder / "events.hex").write_text("\n".join(lines) + "\n")


def core_state(model):
    core = model.core
    return (sorted(core.covariance.items()), [vars(config) for config in core.shadow], core.first_slot,
            [vars(state) for state in core.doppler], [[vars(generator) for generator in pair] for pair in core.pilot],
            core.lag, core.power, core.position_lost, core.current, core.elements_in, core.elements_out,
            core.elements_dropped, core.framing_errors, model.bank.pending, model.bank.registers)


def split(blocks, count):
    return blocks[:count], blocks[count:]


def truncated(blocks, count):
    head = [(tdata, False) for tdata, _ in blocks[:count]]
    head[-1] = (head[-1][0], True)
    return head


def source(rng, carrier, control, scrambling, doppler=600.0, alpha=0.3, snr=24.0, amplitude=0.2, **options):
    channel = CarrierChannel(rng, carrier, doppler, alpha, snr, amplitude, **options)
    return CarrierSource(channel, control, scrambling)


# DIRECTED SOURCE
# A noise-free channel that is flat over the subband, so every smoothed estimate equals its descrambled
# value and every residual is zero. Reference elements carry z * q, which descrambles to z exactly.
class FlatSource:
    def __init__(self, carrier, control, scrambling):
        self.carrier = carrier
        self.config = CarrierConfig(control, scrambling)
        self.pilot_index = [0, 0]

    def subband(self, subband, references, data):
        if subband == 0:
            self.pilot_index = [0, 0]
        config = self.config
        size = subband_subcarriers(subband)
        elements = []

        for reference, symbol in enumerate((config.rs1, config.rs2)):
            c_init = pilot_c_init(config.scrambling_id, symbol, self.carrier)
            q = pilots(c_init, self.pilot_index[reference], size)
            self.pilot_index[reference] += size
            z0, z1 = references[reference]
            for k in range(size):
                tag = make_tag(self.carrier, symbol, 10 * subband + k // 24)
                elements.append(element_word(tag, z0 * q[k], z1 * q[k]))

        symbols = config.data_symbol_indices()
        for local_pair in range((size + 23) // 24):
            for data_symbol, symbol in enumerate(symbols):
                for j in range(pair_size(subband, local_pair)):
                    tag = make_tag(self.carrier, symbol, 10 * subband + local_pair)
                    a0, a1 = data(local_pair, data_symbol, j)
                    elements.append(element_word(tag, a0, a1))

        return [(tdata, index == len(elements) - 1) for index, tdata in enumerate(elements)]


# RUNS

def workload():
    case = Case("workload")
    rng = np.random.default_rng(101)
    plans = [
        # carrier, modulation, rs1, rs2, mu, Doppler, alpha, SNR, noise correlation, loading
        (0, 0, 2, 11, 3, 800.0, 0.4, 14.0, 0.6, 32),
        (1, 1, 2, 11, 3, 600.0, -0.3, 24.0, 0.6, 32),
        (2, 2, 3, 10, 4, 300.0, 0.6, 32.0, 0.6, 32),
        (3, 0, 2, 11, 2, 900.0, 0.0, 18.0, 0.6, 32),
        (4, 1, 0, 13, 3, 200.0, 0.8, 24.0, 0.6, 32),
        (5, 2, 4, 9, 4, 100.0, -0.5, 32.0, 0.6, 32),
        (6, 0, 2, 11, 3, 500.0, 0.2, 10.0, 0.9, 8),
        (7, 1, 5, 8, 3, 1000.0, 0.5, 26.0, 0.6, 32),
    ]
    sources = {}
    for carrier, modulation, rs1, rs2, mu, doppler, alpha, snr, correlation, loading in plans:
        control = control_word(1, modulation, rs1, rs2, mu)
        scrambling = 0x3A00 + 17 * carrier
        case.configure(carrier, control, scrambling, loading=loading)
        sources[carrier] = (source(rng, carrier, control, scrambling, doppler, alpha, snr,
                                   noise_correlation=correlation), modulation)
    case.apply(0xFF)
    case.sync()

    evm = {}
    for slot in range(2):
        for subband, carriers in ((0, range(8)), (7, (0, 1)), (13, range(8))):
            for carrier in carriers:
                start = len(case.transmitted)
                case.subband(sources[carrier][0], slot, subband)
                evm.setdefault((carrier, slot), []).append((start, len(case.transmitted)))
    case.finish(doppler_carriers=range(8))
    report_evm(case, sources, evm)
    return case


def report_evm(case, sources, evm):
    names = ("QPSK", "16-QAM", "64-QAM")
    print("workload: EVM of x' against the transmitted symbols (rms, % of unit power) and symbol errors")
    print("carrier  modulation   slot 0 EVM  errors   slot 1 EVM  errors")
    total = {0: [], 1: []}
    for carrier in range(8):
        modulation = sources[carrier][1]
        points = constellation(modulation)
        figures = []
        for slot in range(2):
            errors = []
            wrong = 0
            for start, end in evm[(carrier, slot)]:
                for index in range(start, end):
                    symbol = case.transmitted[index]
                    word = case.expected[index][1]
                    value = complex(signed16(word), signed16(word >> 16)) / 16384
                    errors.append(abs(value - symbol) ** 2)
                    wrong += points[np.argmin(np.abs(points - value))] != symbol
            total[slot].extend(errors)
            figures.append((100 * math.sqrt(np.mean(errors)), wrong, len(errors)))
        columns = "   ".join(f"{evm_figure:7.2f}  {wrong:5d}/{count}" for evm_figure, wrong, count in figures)
        print(f"{carrier:7d}  {names[modulation]:10s}  {columns}")
    print(f"    all              {100 * math.sqrt(np.mean(total[0])):7.2f}"
          f"               {100 * math.sqrt(np.mean(total[1])):7.2f}")


def backpressure():
    case = Case("backpressure")
    rng = np.random.default_rng(102)
    control_2 = control_word(1, 0, 2, 11, 3)
    control_5 = control_word(1, 1, 2, 11, 3)
    case.configure(2, control_2, 0x0102)
    case.configure(5, control_5, 0x0105)
    case.apply(0x24)
    sources = {2: source(rng, 2, control_2, 0x0102, 700.0, 0.3, 20.0),
               5: source(rng, 5, control_5, 0x0105, 400.0, -0.4, 26.0)}
    case.sync()
    for slot in range(2):
        for subband in (0, 13):
            for carrier in (2, 5):
                case.subband(sources[carrier], slot, subband)
    case.finish(doppler_carriers=(2, 5))
    return case


def core_reset():
    case = Case("core_reset")
    rng = np.random.default_rng(103)
    control_0 = control_word(1, 0, 2, 11, 3)
    control_1 = control_word(1, 1, 3, 10, 2)
    case.configure(0, control_0, 0x0200)
    case.configure(1, control_1, 0x0201)
    case.apply(0x03)
    sources = {0: source(rng, 0, control_0, 0x0200, 500.0, 0.3, 20.0),
               1: source(rng, 1, control_1, 0x0201, 300.0, 0.5, 26.0)}
    case.sync()

    case.subband(sources[0], 0, 0)
    case.subband(sources[1], 0, 0)
    blocks, _ = sources[0].subband(0, 13)
    head, tail = split(blocks, 312 + 700)
    case.send(head)

    # Pending apply of an idle carrier must survive the core reset
    case.configure(2, control_word(1, 2, 2, 11, 4), 0x0202)
    case.apply(0x04)

    case.core_reset(output_waiting=True)
    case.read(ADDRESS_APPLY, (0x04, OKAY))
    case.read(carrier_address(0, OFFSET_CONTROL), (control_0, OKAY))
    case.read_response(ADDRESS_STATUS)
    case.apply(0x03)

    case.send(tail)
    case.subband(sources[1], 0, 13)
    for slot in (1, 2):
        for subband in (0, 13):
            carriers = (0, 1) if slot == 1 else (0,)
            for carrier in carriers:
                case.subband(sources[carrier], slot, subband)

    # Reset inside reference symbol 1 of a slot start. The next element, subcarrier 7 of pair 0, has the
    # same tag as the slot's first element and must not be taken for a slot start.
    blocks, _ = sources[0].subband(3, 0)
    head, tail = split(blocks, 7)
    case.send(head)
    case.core_reset()
    case.apply(0x01)
    case.send(tail)
    case.subband(sources[0], 3, 13)
    for subband in (0, 13):
        case.subband(sources[0], 4, subband)
    case.drain()
    case.read(ADDRESS_STATUS, (0x01, OKAY))
    case.finish(doppler_carriers=(0, 1))
    return case


def cfg_reset():
    case = Case("cfg_reset")
    rng = np.random.default_rng(104)
    control_4 = control_word(1, 0, 2, 11, 3)
    control_6 = control_word(1, 2, 2, 11, 4)
    case.configure(4, control_4, 0x0404, loading=40)
    case.configure(6, control_6, 0x0406, regularization=512)
    case.apply(0x50)
    sources = {4: source(rng, 4, control_4, 0x0404, 600.0, 0.2, 20.0),
               6: source(rng, 6, control_6, 0x0406, 150.0, 0.4, 32.0)}
    case.sync()

    case.subband(sources[4], 0, 0)
    case.subband(sources[6], 0, 0)
    blocks, transmitted = sources[4].subband(0, 13)
    head, tail = split(blocks, 312 + 900)
    case.send(head)

    # New configuration of carrier 6 pending when the bank is reset, so it is never copied
    case.write(carrier_address(6, OFFSET_CONTROL), control_word(1, 1, 3, 10, 2))
    case.apply(0x40)
    case.write(carrier_address(6, OFFSET_LOADING), 99, expect=SLVERR)
    case.read(ADDRESS_APPLY, (0x40, OKAY))

    case.cfg_reset()
    case.read(carrier_address(4, OFFSET_CONTROL), (0x3B20, OKAY))
    case.read(ADDRESS_APPLY, (0, OKAY))
    case.read(carrier_address(4, OFFSET_SCRAMBLING), (0, OKAY))
    case.read(carrier_address(4, OFFSET_LOADING), (32, OKAY))
    case.read(carrier_address(6, OFFSET_REGULARIZATION), (1024, OKAY))
    case.read(carrier_address(6, OFFSET_CONTROL), (0x3B20, OKAY))
    case.read(ADDRESS_ID, (0x554C4551, OKAY))
    case.write(carrier_address(6, OFFSET_LOADING), 77)
    case.read(carrier_address(6, OFFSET_LOADING), (77, OKAY))

    case.send(tail)
    case.subband(sources[6], 0, 13)
    for subband in (0, 13):
        for carrier in (4, 6):
            case.subband(sources[carrier], 1, subband)
    timed_cfg_resets(case, rng)
    case.finish(doppler_carriers=(0, 4, 6))
    return case


# Carrier 0 runs QPSK and has 16-QAM pending when a clk_cfg reset meets its slot start, at every clk_core
# edge from the one before the pin falls to ten after it. Each trial first applies QPSK again at a slot
# start that writes every covariance of subband 0, so that both outcomes of the trial before lead to the
# same state.
def timed_cfg_resets(case, rng):
    control_old = control_word(1, 0, 2, 11, 3)
    control_new = control_word(1, 1, 2, 11, 3)
    carrier = source(rng, 0, control_old, 0x0C0C, 500.0, 0.3, 22.0)
    control = carrier_address(0, OFFSET_CONTROL)
    copied = None
    slot = 0
    for between in (0, 1):
        for edges in range(11):
            case.configure(0, control_old, 0x0C0C, loading=40, regularization=800)
            case.apply(0x01)
            blocks = truncated(carrier.subband(slot, 0)[0], 480)
            if copied is not None:
                copied.bank = copy.deepcopy(case.model.bank)
                for tdata, tlast in blocks:
                    copied.element(tdata, tlast)
            case.send(blocks)
            if copied is not None and core_state(copied) != core_state(case.model):
                raise RuntimeError("cfg_reset: both outcomes of a timed reset must meet at the next apply")

            case.write(control, control_new)
            case.apply(0x01)
            case.drain()
            blocks = truncated(carrier.subband(slot + 1, 0)[0], 480 + 288)
            copied = case.timed_cfg_reset(blocks, edges, between)
            case.drain()
            case.read(ADDRESS_STATUS)
            slot += 2


def apply_mid_slot():
    case = Case("apply_mid_slot")
    rng = np.random.default_rng(105)
    control_old = control_word(1, 0, 2, 11, 3)
    control_new = control_word(1, 1, 3, 10, 2)
    case.configure(3, control_old, 0x0303)
    case.apply(0x08)
    carrier = source(rng, 3, control_old, 0x0303, 400.0, 0.3, 24.0)
    case.sync()

    case.subband(carrier, 0, 0)
    blocks, _ = carrier.subband(0, 6)
    head, tail = split(blocks, 480 + 1500)
    case.send(head)
    case.write(carrier_address(3, OFFSET_CONTROL), control_new)
    case.write(carrier_address(3, OFFSET_SCRAMBLING), 0x0BEE)
    case.write(carrier_address(3, OFFSET_LOADING), 48)
    case.apply(0x08)
    case.write(carrier_address(3, OFFSET_REGULARIZATION), 2048, expect=SLVERR)
    case.write(carrier_address(3, OFFSET_CONTROL), control_old, expect=SLVERR)
    case.read(ADDRESS_APPLY, (0x08, OKAY))
    case.read(carrier_address(3, OFFSET_CONTROL), (control_new, OKAY))
    case.send(tail)
    case.subband(carrier, 0, 13)

    carrier.set_config(control_new, 0x0BEE)
    for slot in (1, 2):
        for subband in (0, 6, 13):
            case.subband(carrier, slot, subband)
            if slot == 1 and subband == 6:
                case.read(ADDRESS_APPLY, (0, OKAY))
                case.write(carrier_address(3, OFFSET_REGULARIZATION), 1024)
    case.finish(doppler_carriers=(3,))
    return case


def short_subband():
    case = Case("short_subband")
    rng = np.random.default_rng(106)
    control = control_word(1, 0, 2, 11, 3)
    case.configure(7, control, 0x0707)
    case.apply(0x80)
    carrier = source(rng, 7, control, 0x0707, 700.0, -0.2, 22.0)
    case.sync()
    first = [carrier.subband(0, subband) for subband in (0, 13)]
    for blocks, transmitted in first:
        case.send(blocks, transmitted)

    # Slot 1 repeats slot 0, so its fit finds the model that the first fit set and leaves the state as it
    # is. DOPPLER is read over and over while that fit runs, right after reference symbol 2 of subband 13.
    doppler = carrier_address(7, OFFSET_DOPPLER)
    state = case.model.read(doppler)[0]
    case.send(*first[0])
    head, tail = split(first[1][0], 312)
    case.send(head)
    if case.model.read(doppler)[0] != state or (state & 0xFFFF) == 0 or (state >> 16) == 0:
        raise RuntimeError("short_subband: the repeated slot must keep a Doppler state with both fields set")
    for _ in range(12):
        case.read(doppler)
    case.send(tail)

    for subband in (0, 13):
        case.subband(carrier, 2, subband)
    case.finish(doppler_carriers=(7,))
    return case


def first_slot():
    case = Case("first_slot")
    rng = np.random.default_rng(107)
    control_6 = control_word(1, 1, 2, 11, 3)
    control_7 = control_word(1, 0, 1, 12, 3)
    case.configure(6, control_6, 0x0606, loading=16)
    case.configure(7, control_7, 0x0707, loading=64, regularization=3000)
    case.apply(0xC0)
    sources = {6: source(rng, 6, control_6, 0x0606, 300.0, 0.5, 26.0),
               7: source(rng, 7, control_7, 0x0707, 500.0, -0.6, 16.0, noise_correlation=0.8)}
    case.sync()
    for slot in range(2):
        for subband in (0, 13):
            for carrier in (7, 6):
                case.subband(sources[carrier], slot, subband)
    case.finish(doppler_carriers=(6, 7))
    return case


def modulations():
    case = Case("modulations")
    rng = np.random.default_rng(108)
    control_1 = control_word(1, 1, 3, 10, 2)
    control_4 = control_word(1, 2, 0, 13, 4)

    # Scrambling IDs at the top of the range, so the pilots depend on bit 15 of the ID
    case.configure(1, control_1, 0xFFFF, regularization=512)
    case.configure(4, control_4, 0x8000, regularization=256)
    case.apply(0x12)
    sources = {1: source(rng, 1, control_1, 0xFFFF, 400.0, 0.3, 28.0),
               4: source(rng, 4, control_4, 0x8000, 200.0, 0.7, 34.0)}
    case.sync()
    for slot in range(2):
        for subband in (0, 13):
            for carrier in (1, 4):
                case.subband(sources[carrier], slot, subband)
    case.finish(doppler_carriers=(1, 4))
    return case


def registers():
    case = Case("registers")
    rng = np.random.default_rng(109)

    # IDENTITY
    case.read(ADDRESS_ID, (0x554C4551, OKAY))
    case.read(ADDRESS_BUILD, (0x402, OKAY))
    case.read_response(ADDRESS_STATUS)
    case.read(ADDRESS_APPLY, (0, OKAY))
    for address in COUNTERS:
        case.read(address, (0, OKAY))

    # DEFAULTS
    for carrier in range(8):
        case.read(carrier_address(carrier, OFFSET_CONTROL), (0x3B20, OKAY))
        case.read(carrier_address(carrier, OFFSET_SCRAMBLING), (0, OKAY))
        case.read(carrier_address(carrier, OFFSET_LOADING), (32, OKAY))
        case.read(carrier_address(carrier, OFFSET_REGULARIZATION), (1024, OKAY))
        case.read(carrier_address(carrier, OFFSET_DOPPLER), (0, OKAY))

    # READ-ONLY AND UNMAPPED
    for address in (ADDRESS_ID, ADDRESS_BUILD, ADDRESS_STATUS) + COUNTERS + (carrier_address(2, OFFSET_DOPPLER),):
        case.write(address, 0xFFFFFFFF, expect=SLVERR)
    for address in (0x020, 0x040, 0x0FC, 0x114, 0x118, 0x11C, 0x1F4, 0x200, 0x400, 0xFFC):
        case.read(address, (0, SLVERR))
        case.write(address, 0x12345678, expect=SLVERR)
    case.read(ADDRESS_ID, (0x554C4551, OKAY))
    case.read(carrier_address(2, OFFSET_DOPPLER), (0, OKAY))

    # BYTE STROBES
    scrambling_1 = carrier_address(1, OFFSET_SCRAMBLING)
    case.write(scrambling_1, 0xAABBCCDD, strobe=0x1)
    case.read(scrambling_1, (0x00DD, OKAY))
    case.write(scrambling_1, 0x11223344, strobe=0x2)
    case.read(scrambling_1, (0x33DD, OKAY))
    case.write(scrambling_1, 0x55667788, strobe=0xC)
    case.read(scrambling_1, (0x33DD, OKAY))
    case.write(scrambling_1, 0x0000BEEF, strobe=0x3)
    case.read(scrambling_1, (0xBEEF, OKAY))
    regularization_1 = carrier_address(1, OFFSET_REGULARIZATION)
    case.write(regularization_1, 0xFFFFFFFF, strobe=0x2)
    case.read(regularization_1, (0x3F00, OKAY))

    # CONTROL VALUES
    control_1 = carrier_address(1, OFFSET_CONTROL)
    case.write(control_1, control_word(1, 3, 2, 11, 3), expect=SLVERR)
    case.write(control_1, control_word(1, 0, 5, 5, 3), expect=SLVERR)
    case.write(control_1, control_word(1, 0, 9, 4, 3), expect=SLVERR)
    case.write(control_1, control_word(1, 0, 2, 14, 3), expect=SLVERR)
    case.write(control_1, control_word(1, 0, 0, 15, 3), expect=SLVERR)
    case.read(control_1, (0x3B20, OKAY))
    case.write(control_1, 0x0100, strobe=0x2, expect=SLVERR)
    case.write(control_1, 0x0D00, strobe=0x2)
    case.read(control_1, (0x0D20, OKAY))
    case.write(control_1, 0x12345D28)
    case.read(control_1, (0x5D20, OKAY))
    case.write(control_1, control_word(1, 2, 0, 13, 7))
    case.read(control_1, (control_word(1, 2, 0, 13, 7), OKAY))
    case.write(control_1 | 0x2, 0x3B20)
    case.read(control_1 | 0x1, (0x3B20, OKAY))

    # APPLY AND PENDING WRITES
    control_5 = carrier_address(5, OFFSET_CONTROL)
    case.write(control_5, control_word(1, 1, 2, 11, 3))
    case.write(ADDRESS_APPLY, 0xFFFFFF20)
    case.read(ADDRESS_APPLY, (0x20, OKAY))
    case.write(control_5, control_word(1, 0, 2, 11, 3), expect=SLVERR)
    case.write(carrier_address(5, OFFSET_SCRAMBLING), 1, expect=SLVERR)
    case.write(carrier_address(5, OFFSET_LOADING), 1, strobe=0x1, expect=SLVERR)
    case.write(carrier_address(5, OFFSET_REGULARIZATION), 1, expect=SLVERR)
    case.read(control_5, (control_word(1, 1, 2, 11, 3), OKAY))
    case.write(ADDRESS_APPLY, 0x01, strobe=0x2)
    case.read(ADDRESS_APPLY, (0x20, OKAY))
    case.write(carrier_address(4, OFFSET_LOADING), 5)

    # ONE TRANSFER PER CHANNEL
    # Each request is offered while the response before it is held, and must wait for it.
    loading_3 = carrier_address(3, OFFSET_LOADING)
    case.write(loading_3, 0x1111, hold=True)
    case.write(loading_3, 0x2222, hold=True)
    case.write(ADDRESS_ID, 0, expect=SLVERR, hold=True)
    case.write(loading_3, 0x3333, strobe=0x1)
    case.read(loading_3, (0x2233, OKAY), hold=True)
    case.read(0x020, (0, SLVERR), hold=True)
    case.read(ADDRESS_ID, (0x554C4551, OKAY), hold=True)
    case.read(loading_3, (0x2233, OKAY))

    # TRAFFIC
    control_0 = control_word(1, 0, 2, 11, 3)
    case.configure(0, control_0, 0x0001)
    case.apply(0x01)
    case.read(ADDRESS_APPLY, (0x21, OKAY))
    carrier = source(rng, 0, control_0, 0x0001, 500.0, 0.3, 22.0)
    case.sync()
    case.subband(carrier, 0, 0)
    case.subband(carrier, 0, 13)
    case.finish(doppler_carriers=(0, 5))
    case.write(carrier_address(0, OFFSET_CONTROL), control_word(1, 1, 2, 11, 3))
    case.read(carrier_address(0, OFFSET_CONTROL), (control_word(1, 1, 2, 11, 3), OKAY))

    # RESET WITH RESPONSES WAITING
    case.cfg_reset(responses=(loading_3, 0x4444))
    case.read(loading_3, (32, OKAY))
    case.read(ADDRESS_APPLY, (0, OKAY))
    case.read(carrier_address(0, OFFSET_CONTROL), (0x3B20, OKAY))
    return case


def framing():
    case = Case("framing")
    rng = np.random.default_rng(110)
    control = control_word(1, 0, 2, 11, 3)
    case.configure(2, control, 0x2222)
    case.apply(0x04)
    carrier = source(rng, 2, control, 0x2222, 500.0, 0.3, 22.0)
    idle = source(rng, 3, control_word(1, 0, 2, 11, 3), 0x3333, 300.0, 0.0, 20.0)
    case.sync()

    # Complete first slot, so every pair used later has been written
    case.subband(carrier, 0, 0)
    case.subband(carrier, 0, 13)

    # Bad pair fields
    blocks, _ = carrier.subband(0, 1)
    for pair, count in ((5, 100), (140, 50), (0x1FF, 3)):
        bad = [((tdata & ~(0x1FF << 64)) | (pair << 64), False) for tdata, _ in blocks[:count]]
        bad[-1] = (bad[-1][0], True)
        case.send(bad)

    # Inactive carrier, early tlast, and a one-element subband 0
    blocks, _ = idle.subband(0, 13)
    case.send(truncated(blocks, 500))
    case.send([(make_tag(3, 2, 0) << 64, True)])

    # Early tlast in the data phase
    case.subband(carrier, 1, 0)
    blocks, _ = carrier.subband(1, 13)
    case.send(truncated(blocks, 312 + 600))

    # Overlong subband, then early tlast in reference symbol 2
    blocks, _ = carrier.subband(2, 0)
    extra = [(blocks[-1][0], False)] * 4 + [(blocks[-1][0], True)]
    case.send([(tdata, False) for tdata, _ in blocks] + extra)
    blocks, _ = carrier.subband(2, 13)
    case.send(truncated(blocks, 156 + 100))

    # Early tlast in reference symbol 1 of a subband never sent otherwise
    blocks, _ = carrier.subband(2, 5)
    case.send(truncated(blocks, 50))

    # A one-element subband between two full ones must not move the estimate buffer on, or the next
    # subband's reference writes meet the lane's last reads of the one before
    case.subband(carrier, 3, 0)
    blocks, _ = carrier.subband(3, 6)
    case.send(truncated(blocks, 1))
    case.subband(carrier, 3, 13)
    case.finish(doppler_carriers=(2, 3))
    return case


def same_carrier_apply():
    case = Case("same_carrier_apply")
    rng = np.random.default_rng(111)
    control_qpsk = control_word(1, 0, 2, 11, 3)
    control_64qam = control_word(1, 2, 2, 11, 4)
    case.configure(4, control_qpsk, 0x4040)
    case.apply(0x10)
    carrier = source(rng, 4, control_qpsk, 0x4040, 120.0, 0.5, 32.0)
    case.sync()

    case.subband(carrier, 0, 0)
    blocks, _ = carrier.subband(0, 13)
    head, tail = split(blocks, 312 + 1000)
    case.send(head)
    case.write(carrier_address(4, OFFSET_CONTROL), control_64qam)
    case.apply(0x10)
    case.send(tail)

    carrier.set_config(control_64qam, 0x4040)
    case.subband(carrier, 1, 0)
    case.subband(carrier, 1, 13)

    # Apply written just before the slot start element
    case.drain()
    case.read(ADDRESS_APPLY, (0, OKAY))
    case.write(carrier_address(4, OFFSET_REGULARIZATION), 512)
    case.apply(0x10)
    case.subband(carrier, 2, 0)
    case.subband(carrier, 2, 13)
    consecutive_starts(case, rng, carrier, 3)
    reapply_after_short_end(case, carrier, 5)
    case.finish(doppler_carriers=(4, 5))
    return case


# The same configuration is applied again while the Doppler state is set, subband 13 ends at its last
# reference element or a few data elements later, and the slot start follows at once. The fit of the
# ended slot must come before the clear at the slot start, so DOPPLER reads zero after it.
def reapply_after_short_end(case, carrier, slot):
    control = control_word(1, 2, 2, 11, 4)
    doppler = carrier_address(4, OFFSET_DOPPLER)
    for length in (312, 317, 321):
        case.subband(carrier, slot, 0)
        case.drain()
        if case.read(doppler) == 0:
            raise RuntimeError("same_carrier_apply: the Doppler state must be set before the apply")
        case.configure(4, control, 0x4040, loading=32, regularization=512)
        case.apply(0x10)
        blocks, _ = carrier.subband(slot, 13)
        case.send(truncated(blocks, length))
        case.subband(carrier, slot + 1, 0)
        case.drain()
        case.read(doppler, (0, OKAY))
        case.subband(carrier, slot + 1, 13)
        slot += 2


# One-element subbands of carriers 4 and 5 in consecutive cycles, then one of carrier 4 right before
# carrier 5's subband 13. Each subband start abandons the weight job of the one before.
def consecutive_starts(case, rng, carrier, slot):
    control_5 = control_word(1, 1, 3, 10, 2)
    case.configure(5, control_5, 0x5050)
    case.apply(0x20)
    other = source(rng, 5, control_5, 0x5050, 300.0, -0.4, 26.0)
    single = {4: (make_tag(4, 2, 60) << 64, True), 5: (make_tag(5, 3, 60) << 64, True)}

    for subband in (0, 13):
        case.subband(carrier, slot, subband)
        case.subband(other, 0, subband)
    case.drain()
    case.send([single[4], single[5]])
    case.drain()
    case.send([single[4], single[5], single[4], single[5]])

    case.subband(carrier, slot + 1, 0)
    case.subband(other, 1, 0)
    case.subband(carrier, slot + 1, 13)
    case.drain()
    case.send([single[4]])
    case.subband(other, 1, 13)


def random_gaps():
    case = Case("random_gaps")
    rng = np.random.default_rng(112)
    control_2 = control_word(1, 0, 2, 11, 3)
    control_5 = control_word(1, 1, 2, 11, 2)
    control_6 = control_word(1, 0, 4, 9, 3)
    case.configure(2, control_2, 0x2020)
    case.configure(5, control_5, 0x5050)
    case.configure(6, control_6, 0x6060, loading=0)
    case.apply(0x64)

    # Carrier 5 is driven far beyond full scale and carrier 6 receives only zeros
    sources = {2: source(rng, 2, control_2, 0x2020, 600.0, 0.3, 20.0),
               5: source(rng, 5, control_5, 0x5050, 400.0, 0.4, 30.0, amplitude=1.5),
               6: source(rng, 6, control_6, 0x6060, 0.0, 0.0, 20.0, amplitude=0.0)}
    case.sync()

    # Both antennas at -32768 on both parts, the one input that saturates the descrambler
    blocks, transmitted = sources[5].subband(0, 0)
    corner = sum(0x8000 << (16 * part) for part in range(4))
    for index in range(40, 240, 10):
        tdata, tlast = blocks[index]
        blocks[index] = ((tdata >> 64 << 64) | corner, tlast)
    case.send(blocks, transmitted)

    for subband in (0, 13):
        for carrier in (2, 6) if subband == 0 else (5, 2, 6):
            case.subband(sources[carrier], 0, subband)
    for subband in (0, 13):
        case.subband(sources[5], 1, subband)
    whitened_bounds(case, rng)
    correction_bound(case, rng)
    case.finish(doppler_carriers=(0, 2, 3, 5, 6))
    return case


def qpsk(rng):
    return complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * math.sqrt(0.5)


# Carrier 0 has flat channels, zero residuals and a loading of 8, so w11 = w22 = 128 and w21 = 0. Antenna 1
# of the whitened RS2 estimate then passes the 16-bit range, below it in subband 0 and above it in
# subband 13.
def whitened_bounds(case, rng):
    control = control_word(1, 0, 2, 11, 3)
    case.configure(0, control, 0x0A0A, loading=8)
    case.apply(0x01)
    flat = FlatSource(0, control, 0x0A0A)
    w22 = whitening_factor((0, 0, 0, 0), 8)[2]
    for subband, sign in ((0, -1), (13, 1)):
        rs1 = (6000 + 0j, complex(0, 8000 * sign))
        rs2 = (6000 + 0j, complex(0, 20000 * sign))
        inside = [-32768 <= rnd(w22 * int(estimate[1].imag), 14) <= 32767 for estimate in (rs1, rs2)]
        if inside != [True, False]:
            raise RuntimeError("random_gaps: only the RS2 estimate of antenna 1 must leave the whitened range")

        def data(local_pair, data_symbol, subcarrier):
            symbol = qpsk(rng)
            return np.round(symbol * 6000), np.round(symbol * complex(0, 14000 * sign))

        case.send(flat.subband(subband, (rs1, rs2), data))


# Carrier 3 has a flat channel and mu = 0. Data symbol 0 puts x' at full scale on the real part and sweeps
# the imaginary part in steps of 3 to 4 LSB, so that some updates of c land just above -32768, which
# data symbol 1 then reads.
def correction_bound(case, rng):
    control = control_word(1, 0, 2, 11, 0)
    case.configure(3, control, 0x0B0B)
    case.apply(0x08)
    flat = FlatSource(3, control, 0x0B0B)
    channel = (8000 + 0j, 8000j)
    near_bound = 0
    for subband in (0, 13):
        size = subband_subcarriers(subband)

        def data(local_pair, data_symbol, subcarrier):
            if data_symbol == 0:
                symbol = complex(2.2, 1.03 + 0.04 * (24 * local_pair + subcarrier) / size)
            else:
                symbol = qpsk(rng)
            return np.round(symbol * channel[0]), np.round(symbol * channel[1])

        blocks = flat.subband(subband, (channel, channel), data)
        for position, block in enumerate(blocks):
            case.send([block])
            if position < 2 * size:
                continue
            _, data_symbol, subcarrier = data_position(subband, position - 2 * size)
            if data_symbol == 0:
                correction = case.model.core.current.tracking[subcarrier]
                near_bound += any(-32768 < part < -32736 for part in correction)
    if near_bound < 4:
        raise RuntimeError(f"random_gaps: {near_bound} correction updates just above -32768, at least 4 wanted")


RUNS = (workload, backpressure, core_reset, cfg_reset, apply_mid_slot, short_subband, first_slot, modulations,
        registers, framing, same_carrier_apply, random_gaps)


def main():
    print("run                  elements  outputs  events")
    summary = []
    for run in RUNS:
        case = run()
        case.save()
        summary.append(f"{case.name:20s} {len(case.elements):8d} {len(case.expected):8d} {len(case.events):7d}")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
