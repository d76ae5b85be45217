import math

import numpy as np
import pytest

import gen_cases
import ppc_rx_model as m


def beats_of(instant):
    beats = []
    for j in range(m.BEATS):
        low = m.pack_word(int(instant[2 * j].real), int(instant[2 * j].imag))
        high = m.pack_word(int(instant[2 * j + 1].real), int(instant[2 * j + 1].imag))
        beats.append(((high << 32) | low, j == m.BEATS - 1))
    return beats


def random_stream(seed, count):
    rng = np.random.default_rng(seed)
    values = rng.integers(-4096, 4096, size=(count, m.ELEMENTS, 2))
    samples = values[..., 0] + 1j * values[..., 1]
    return samples, [beat for instant in samples for beat in beats_of(instant)]


def random_estimates(rx, seed, limit=4096):
    rng = np.random.default_rng(seed)
    rx.est_i = rng.integers(-limit, limit, size=(m.ELEMENTS, m.TAPS))
    rx.est_q = rng.integers(-limit, limit, size=(m.ELEMENTS, m.TAPS))
    rx.est_known[:] = True


# ARITHMETIC

def test_rnd_rounds_half_up():
    assert m.rnd(5, 1) == 3
    assert m.rnd(-5, 1) == -2
    assert m.rnd(-3, 1) == -1
    assert m.rnd(-1, 1) == 0
    assert m.rnd(7, 0) == 7
    assert m.rnd(24575, 14) == 1
    assert m.rnd(24576, 14) == 2
    assert m.rnd(-24577, 14) == -2
    assert m.rnd(-24576, 14) == -1
    values = np.array([5, -5, -3, -1, 24576, -24576, 1 << 44], dtype=np.int64)
    for shift in (0, 1, 14, 45, 63):
        assert list(m.rnd(values, shift)) == [m.rnd(int(v), shift) for v in values]


def test_sat16_clamps():
    assert m.sat16(32767) == 32767
    assert m.sat16(32768) == 32767
    assert m.sat16(-32768) == -32768
    assert m.sat16(-32769) == -32768
    assert m.sat16(1 << 44) == 32767
    assert list(m.sat16(np.array([40000, -40000, 5]))) == [32767, -32768, 5]


def test_complex_products():
    rng = np.random.default_rng(1)
    for a_i, a_q, b_i, b_q in rng.integers(-32768, 32768, size=(200, 4)):
        a, b = complex(a_i, a_q), complex(b_i, b_q)
        product = m.cmul((int(a_i), int(a_q)), (int(b_i), int(b_q)))
        assert complex(*product) == a * b
        product = m.cmul_conj((int(a_i), int(a_q)), (int(b_i), int(b_q)))
        assert complex(*product) == a * b.conjugate()
        assert product == (a_i * b_i + a_q * b_q, a_q * b_i - a_i * b_q)


def test_word_packing():
    assert m.pack_word(-1, 1) == 0x0001FFFF
    assert m.unpack_word(0x8000_7FFF) == (32767, -32768)


def test_cos_sin_table():
    assert (m.COS[0], m.SIN[0]) == (16384, 0)
    assert (m.COS[64], m.SIN[64]) == (0, 16384)
    assert (m.COS[128], m.SIN[128]) == (-16384, 0)
    assert (m.COS[192], m.SIN[192]) == (0, -16384)
    assert (m.COS[32], m.SIN[32]) == (11585, 11585)
    assert (m.COS[255], m.SIN[255]) == (16379, -402)
    for n in range(256):
        exact = 16384 * math.cos(2 * math.pi * n / 256)
        assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6


def test_prbs15():
    generator = m.Prbs15()
    bits = [generator.bit() for _ in range(32767 + 20)]
    assert bits[:16] == [0] * 14 + [1, 0]
    for n in range(15, len(bits)):
        assert bits[n] == bits[n - 14] ^ bits[n - 15]
    assert bits[32767:] == bits[:20]
    assert sum(bits[:32767]) == 16384
    assert m.probe_symbols(8) == [0] * 7 + [1]


# FRAMING

def test_framing_drops_bad_instants():
    _, good = random_stream(2, 3)
    short = [(1, False), (2, True)]
    missing = [(n, False) for n in range(12)] + [(99, False), (100, True)]
    rx = m.Receiver()
    rx.send(good[:12] + short + good[12:24] + missing + good[24:])
    assert rx.ring_count == 3
    assert rx.framing_errors == 2
    assert rx.read(m.ADDR_STATUS) & m.STATUS_FRAMING
    rx.write(m.ADDR_STATUS, m.STATUS_FRAMING)
    assert rx.read(m.ADDR_STATUS) & m.STATUS_FRAMING == 0


# REGISTERS

def test_ring_full_at_256th_instant():
    _, beats = random_stream(4, 256)
    rx = m.Receiver()
    rx.send(beats[:255 * m.BEATS])
    assert rx.read(m.ADDR_STATUS) == 0
    rx.write(m.ADDR_CTRL, m.MODE_TRACK)
    with pytest.raises(m.StimulusShort):
        rx.start_block()
    rx.send(beats[255 * m.BEATS:])
    assert rx.read(m.ADDR_STATUS) == m.STATUS_RING_FULL


def test_only_status_writes_clear_sticky_bits():
    rx = m.Receiver()
    rx.status = m.STATUS_OVERFLOW | m.STATUS_FRAMING
    for addr in (m.ADDR_ID, m.ADDR_CTRL, m.ADDR_MASK, m.ADDR_GAIN0, m.ADDR_GAIN1,
                 m.ADDR_BLOCKS, m.ADDR_PLL_FREQ, m.ADDR_CONFIG, 0x09, 0xFF):
        rx.write(addr, 0x6)
    assert rx.read(m.ADDR_STATUS) == m.STATUS_OVERFLOW | m.STATUS_FRAMING
    rx.write(m.ADDR_STATUS, m.STATUS_OVERFLOW)
    assert rx.read(m.ADDR_STATUS) == m.STATUS_FRAMING


def test_register_reset_and_fields():
    rx = m.Receiver()
    assert rx.read(m.ADDR_ID) == 0x50504331
    assert rx.read(m.ADDR_CTRL) == 0x200
    assert rx.read(m.ADDR_MASK) == 0xFFFFFF
    assert rx.read(m.ADDR_GAIN0) == 0x0809080C
    assert rx.read(m.ADDR_GAIN1) == 0x07020B07
    rx.write(m.ADDR_GAIN0, 0xFFFFFFFF)
    rx.write(m.ADDR_GAIN1, 0xFFFFFFFF)
    rx.write(m.ADDR_CTRL, 0xFFFFFFFF)
    assert rx.read(m.ADDR_GAIN0) == 0x1F1F1F3F
    assert rx.read(m.ADDR_GAIN1) == 0x1F1F1F1F
    assert rx.read(m.ADDR_CTRL) == 0x3F3
    assert rx.write(m.ADDR_ID, 0) == 0x50504331
    assert rx.read(0x42) == 0


# COMBINE

@pytest.mark.parametrize("lanes", [12, 6])
def test_combine_matches_convolution(lanes):
    samples, beats = random_stream(3, 316)
    split = 300 * m.BEATS
    mask = 0xB7E5D3
    rx = m.Receiver(lanes=lanes)
    rx.send(beats[:split])
    random_estimates(rx, 5)
    rx.write(m.ADDR_MASK, mask)
    rx.write(m.ADDR_GAIN0, 11)
    rx.write(m.ADDR_CTRL, m.MODE_ACQUIRE)
    rx.start_block()
    assert rx.w0 == 299
    rx.send(beats[split:])
    rx.combine()

    h = rx.est_i + 1j * rx.est_q
    signal = samples.T
    for i, y in enumerate(rx.last_outputs):
        total = 0
        for e in range(m.ELEMENTS):
            if mask >> e & 1:
                total += np.convolve(signal[e], np.conj(h[e])[::-1])[299 + i]
        expect = (m.sat16(m.rnd(int(total.real), 11)), m.sat16(m.rnd(int(total.imag), 11)))
        assert y == expect

    # oldest sample of every window saved, offsets -8..-1 zero after idle
    saved_i, saved_q, _ = rx._saved_samples()
    assert np.array_equal(saved_i[:, 8:], signal.real[:, 44:52].astype(np.int64))
    assert np.array_equal(saved_q[:, 8:], signal.imag[:, 44:52].astype(np.int64))
    assert not saved_i[:, :8].any()


def test_short_stream_is_reported():
    _, beats = random_stream(3, 300)
    rx = m.Receiver()
    rx.send(beats)
    random_estimates(rx, 5)
    rx.write(m.ADDR_CTRL, m.MODE_ACQUIRE)
    rx.start_block()
    with pytest.raises(m.StimulusShort):
        rx.combine()


def test_lane_maps_cover_every_element():
    for lanes in (12, 6):
        layout = m.lane_elements(lanes)
        elements = sorted(e for pair in layout for lane in pair for e in lane)
        assert elements == list(range(m.ELEMENTS))
        for pair, lanes_of_pair in enumerate(layout):
            assert all(e // 4 == pair for lane in lanes_of_pair for e in lane)


@pytest.mark.parametrize("name", ["short", "mask", "regs", "acquire_end"])
def test_lanes_give_identical_symbols(name):
    case12 = gen_cases.CASES[name](12)
    case6 = gen_cases.CASES[name](6)
    assert case12.expect == case6.expect
    if name != "regs":
        assert case12.script == case6.script


# ACQUISITION

def test_first_acquisition_block_is_probe_correlation():
    samples, beats = random_stream(6, 316)
    split = 300 * m.BEATS
    rx = m.Receiver()
    rx.send(beats[:split])
    rx.write(m.ADDR_GAIN0, 5 << 8)
    rx.write(m.ADDR_CTRL, (2 << 4) | m.MODE_ACQUIRE)
    rx.start_block()
    rx.send(beats[split:])
    rx.combine()
    rx.finish_block()

    probe = m.probe_symbols(m.HISTORY)
    t = 299 - 255
    for e in (0, 7, 23):
        for k in (0, 1, 2, 100, 255):
            total = 0
            for o in range(0, 8):
                position = o - k
                if position % 2:
                    continue
                d = complex(*m.decision_value(probe[135 - (6 - position) // 2]))
                total += samples[t + o, e] * d.conjugate()
            expect = (m.sat16(m.rnd(int(total.real), 19)), m.sat16(m.rnd(int(total.imag), 19)))
            assert (rx.est_i[e, k], rx.est_q[e, k]) == expect
    assert rx.read(m.ADDR_CTRL) & 3 == m.MODE_ACQUIRE
    assert rx.read(m.ADDR_STATUS) & m.STATUS_ACQUIRED == 0


def test_acquisition_end_sets_track():
    case = gen_cases.case_short()
    rx = case.rx
    assert rx.read(m.ADDR_STATUS) & 0x0F == m.STATUS_ACQUIRED | m.STATUS_RING_FULL
    assert rx.read(m.ADDR_CTRL) == (2 << 4) | m.MODE_TRACK
    assert rx.read(m.ADDR_BLOCKS) == 3


def start_acquisition(seed, acq_blocks, gain0=None):
    samples, beats = random_stream(seed, 380)
    split = 300 * m.BEATS
    rx = m.Receiver()
    rx.send(beats[:split])
    rx.write(m.ADDR_GAIN0, gain0 if gain0 is not None else gen_cases.gain0(18, 8, 9, 6))
    rx.write(m.ADDR_GAIN1, gen_cases.gain1(7, 11, 2, 7))
    rx.write(m.ADDR_CTRL, (acq_blocks << 4) | m.MODE_ACQUIRE)
    rx.start_block()
    rx.send(beats[split:])
    return rx


def test_first_acquisition_block_leaves_dfe_idle():
    rx = start_acquisition(11, 3)
    assert rx.combine() == []
    rx.finish_block()
    assert rx.dfe.outputs == [(0, 0)] * m.FF_TAPS
    assert rx.dfe.ff[9] == (m.ONE, 0) and rx.dfe.phase == 0
    assert rx.last_decisions == []


def test_training_block_decides_probe():
    rx = start_acquisition(12, 3)
    rx.combine()
    rx.finish_block()
    rx.start_block()
    assert rx.training
    probe = m.probe_symbols(m.HISTORY + m.SYMBOLS)
    assert rx.history == probe[::-1][:m.HISTORY]
    history = list(rx.history)

    assert rx.combine() == []
    assert rx.history == history
    assert rx.last_decisions == [history[7 - n] for n in range(m.SYMBOLS)]
    assert rx.dfe.decisions[1:m.SYMBOLS + 1] == history[:m.SYMBOLS]
    assert any(y != (0, 0) for y in rx.dfe.outputs)


def test_training_update_uses_mu_acq():
    mu_acq = 6
    rx = start_acquisition(13, 3, gen_cases.gain0(18, 8, 9, mu_acq))
    rx.combine()
    rx.finish_block()
    rx.start_block()
    rx.combine()
    old_i, old_q = rx.est_i.copy(), rx.est_q.copy()
    saved_i, saved_q, _ = rx._saved_samples()
    rotations = list(rx.last_rotations)
    history = list(rx.history)
    rx.finish_block()

    def dh(position):
        if position % 2:
            return (0, 0)
        return m.decision_value(history[(6 - position) // 2])

    for e in (0, 13, 23):
        errors = []
        for o in range(-8, 8):
            x = (int(saved_i[e, o + 8]), int(saved_q[e, o + 8]))
            a = m.cmul_conj(x, rotations[(o + 8) // 2])
            p_i = p_q = 0
            for k in range(m.TAPS):
                term = m.cmul((int(old_i[e, k]), int(old_q[e, k])), dh(o - k))
                p_i += term[0]
                p_q += term[1]
            errors.append((m.sat16(m.rnd(a[0] - p_i, 14)), m.sat16(m.rnd(a[1] - p_q, 14))))
        for k in (0, 1, 8, 131, 255):
            c_i = c_q = 0
            for o in range(-8, 8):
                term = m.cmul_conj(errors[o + 8], dh(o - k))
                c_i += term[0]
                c_q += term[1]
            expect = (m.sat16(int(old_i[e, k]) + m.rnd(c_i, 14 + mu_acq)),
                      m.sat16(int(old_q[e, k]) + m.rnd(c_q, 14 + mu_acq)))
            assert (rx.est_i[e, k], rx.est_q[e, k]) == expect


def test_acq_blocks_field():
    rx = m.Receiver()
    rx.write(m.ADDR_CTRL, (63 << 4) | m.MODE_IDLE)
    rx.start_block()
    assert rx.work["acq_blocks"] == 63
    rx.write(m.ADDR_CTRL, 0)
    rx.start_block()
    assert rx.work["acq_blocks"] == 1


def test_acquisition_restarts_after_its_last_block():
    rx = start_acquisition(14, 2)
    for _ in range(2):
        rx.combine()
        rx.finish_block()
        if rx.blocks < 2:
            rx.start_block()
    assert rx.read(m.ADDR_STATUS) & m.STATUS_ACQUIRED
    assert rx.read(m.ADDR_CTRL) == (2 << 4) | m.MODE_TRACK
    rx.write(m.ADDR_CTRL, (2 << 4) | m.MODE_ACQUIRE)
    rx.start_block()
    assert rx.first_acq and not rx.training
    assert rx.read(m.ADDR_STATUS) & m.STATUS_ACQUIRED == 0


def test_track_written_during_acquisition_abandons_it():
    rx = start_acquisition(15, 3)
    rx.combine()
    rx.finish_block()
    rx.write(m.ADDR_CTRL, (3 << 4) | m.MODE_TRACK)
    assert rx.start_block() == m.MODE_TRACK
    assert len(rx.combine()) == m.SYMBOLS
    rx.finish_block()
    assert rx.read(m.ADDR_STATUS) & m.STATUS_ACQUIRED == 0
    assert rx.read(m.ADDR_CTRL) == (3 << 4) | m.MODE_TRACK
    rx.write(m.ADDR_CTRL, (3 << 4) | m.MODE_ACQUIRE)
    rx.start_block()
    assert rx.first_acq


@pytest.mark.parametrize("mode", [m.MODE_IDLE, m.MODE_TRACK, 3])
def test_ctrl_write_in_single_acquisition_block_stands(mode):
    rx = start_acquisition(19, 1)
    assert rx.write(m.ADDR_CTRL, (33 << 4) | mode) == (1 << 4) | m.MODE_ACQUIRE
    assert rx.combine() == []
    rx.finish_block()
    assert rx.read(m.ADDR_CTRL) == (33 << 4) | mode
    assert rx.read(m.ADDR_STATUS) & m.STATUS_ACQUIRED
    if mode == m.MODE_TRACK:
        assert rx.start_block() == m.MODE_TRACK
        assert len(rx.combine()) == m.SYMBOLS
    else:
        assert rx.start_block() == m.MODE_IDLE
        assert rx.read(m.ADDR_STATUS) & 0x30 == 0


def test_acquire_written_in_last_block_starts_new_acquisition():
    rx = start_acquisition(20, 2)
    rx.combine()
    rx.finish_block()
    rx.start_block()
    assert rx.training
    rx.write(m.ADDR_CTRL, (1 << 4) | m.MODE_ACQUIRE)
    assert rx.combine() == []
    rx.finish_block()
    assert rx.read(m.ADDR_CTRL) == (1 << 4) | m.MODE_ACQUIRE
    assert rx.read(m.ADDR_STATUS) & m.STATUS_ACQUIRED

    assert rx.start_block() == m.MODE_ACQUIRE
    assert rx.first_acq and not rx.training
    assert rx.read(m.ADDR_STATUS) & (m.STATUS_ACQUIRED | 0x30) == m.MODE_ACQUIRE << 4
    assert rx.combine() == []
    rx.finish_block()
    assert rx.read(m.ADDR_CTRL) == (1 << 4) | m.MODE_TRACK


def test_ctrl_write_before_last_block_is_forgotten():
    rx = start_acquisition(21, 2)
    rx.write(m.ADDR_CTRL, (2 << 4) | m.MODE_ACQUIRE)
    rx.combine()
    rx.finish_block()
    rx.start_block()
    rx.combine()
    rx.finish_block()
    assert rx.read(m.ADDR_CTRL) == (2 << 4) | m.MODE_TRACK
    assert rx.read(m.ADDR_STATUS) & m.STATUS_ACQUIRED


def test_parity_toggles_at_running_blocks():
    rx = start_acquisition(16, 3)
    parities = [rx.parity]
    for _ in range(2):
        rx.combine()
        rx.finish_block()
        parities.append(rx.parity)
        rx.start_block()
    assert parities == [0, 1, 0]
    rx.combine()
    rx.finish_block()
    rx.write(m.ADDR_CTRL, 0)
    rx.start_block()
    assert rx.parity == 1 and rx.after_idle


def test_workload_runs_four_tracking_blocks():
    case = gen_cases.case_workload()
    assert case.decided == 4 * m.SYMBOLS


# UNKNOWN MEMORY

def test_tracking_on_unwritten_estimates_is_flagged():
    _, beats = random_stream(7, 272)
    split = 256 * m.BEATS
    rx = m.Receiver()
    rx.send(beats[:split])
    rx.write(m.ADDR_CTRL, m.MODE_TRACK)
    rx.start_block()
    rx.send(beats[split:])
    with pytest.raises(m.UnknownDependency):
        rx.combine()


def test_masked_unknown_elements_are_harmless():
    _, beats = random_stream(9, 272)
    split = 256 * m.BEATS
    rx = m.Receiver()
    rx.send(beats[:split])
    random_estimates(rx, 10, limit=100)
    rx.est_known[3] = False
    rx.write(m.ADDR_MASK, m.MASK_RESET & ~(1 << 3))
    rx.write(m.ADDR_CTRL, m.MODE_TRACK)
    rx.start_block()
    rx.send(beats[split:])
    assert len(rx.combine()) == m.SYMBOLS


# BLOCK START RULE

def test_writes_take_effect_at_next_block():
    case = gen_cases.case_short()
    rx = case.rx
    assert rx.work["mode"] == m.MODE_TRACK
    before = dict(rx.work)
    rx.write(m.ADDR_GAIN1, 0)
    rx.write(m.ADDR_MASK, 0)
    assert rx.work == before


# SATURATION AND PHASE SWEEP

def test_saturate_case_clips_and_sweeps_the_table(monkeypatch):
    phases = []
    training_errors = []
    symbol = m.Dfe.symbol

    def recorded(self, mu_ff, mu_fb, kp_shift, ki_shift, reference=None):
        result = symbol(self, mu_ff, mu_fb, kp_shift, ki_shift, reference)
        phases.append(self.phase)
        if reference is not None:
            z, d = result[0], m.decision_value(reference)
            training_errors.extend((d[0] - z[0], d[1] - z[1]))
        return result

    monkeypatch.setattr(m.Dfe, "symbol", recorded)
    case = gen_cases.case_saturate()
    rx = case.rx
    assert len(case.expect) == 5 * m.SYMBOLS

    # combined output, estimates, taps and soft symbols at full scale
    assert {y for y in rx.last_outputs for y in y} <= {-32768, 32767}
    assert np.isin(rx.est_i, (-32768, 32767)).mean() > 0.8
    assert any(abs(value) == 32767 for tap in rx.dfe.fb[1:] for value in tap)
    soft = [m.unpack_word(word) for word in case.expect]
    assert any(-32768 in z and 32767 in z for z in soft)
    assert max(training_errors) > 32767 and min(training_errors) < -32768

    # The other cases keep the phase near 0, which reads entries 0 to 7 and 57 to 64.
    entries = set(range(8)) | set(range(57, 65))
    for phase in phases:
        position = (phase >> 24) & 63
        entries |= {position, 64 - position}
    assert entries == set(range(65))
    assert {phase >> 30 for phase in phases} == {0, 2, 3}


# SECOND ACQUISITION AND RESTART

def test_reacquire_case():
    case = gen_cases.case_reacquire()
    rx = case.rx
    assert len(case.expect) == 3 * m.SYMBOLS
    assert rx.blocks == 6
    assert rx.read(m.ADDR_CTRL) == (2 << 4) | m.MODE_TRACK
    assert rx.read(m.ADDR_STATUS) == m.STATUS_ACQUIRED | m.STATUS_RING_FULL | (m.MODE_TRACK << 4)


def test_training_after_tracking_gives_no_symbols():
    rx = start_acquisition(17, 1)
    rx.combine()
    rx.finish_block()
    assert rx.start_block() == m.MODE_TRACK
    assert len(rx.combine()) == m.SYMBOLS
    rx.finish_block()
    rx.write(m.ADDR_CTRL, (2 << 4) | m.MODE_ACQUIRE)
    rx.start_block()
    assert rx.first_acq and rx.read(m.ADDR_STATUS) & m.STATUS_ACQUIRED == 0
    rx.combine()
    rx.finish_block()
    rx.start_block()
    assert rx.training
    assert rx.combine() == []
    assert len(rx.last_decisions) == m.SYMBOLS


def test_restart_from_idle_takes_newest_instant():
    rx = start_acquisition(18, 1)
    rx.combine()
    rx.finish_block()
    rx.write(m.ADDR_CTRL, 0)
    assert rx.start_block() == m.MODE_IDLE
    assert rx.active == m.MODE_IDLE and rx.ring_count == 380
    rx.write(m.ADDR_CTRL, m.MODE_TRACK)
    rx.start_block()
    assert rx.w0 == 379 and rx.after_idle
