#==============================================================================
# test_cpich_model.py : arithmetic edges of the reference model
#==============================================================================

import filecmp
import time

import numpy as np
import pytest

import cpich_model as model
import gen_cases

FULL_SCALE_SYMBOL = 2 * model.SAMPLE_LIMIT * model.SYMBOL_CHIPS


#------------------------------------------------------------------------------
# Step-by-step generator written from the code definition
#------------------------------------------------------------------------------
def lfsr_bits(state):
    return [(state >> k) & 1 for k in range(18)]


def lfsr_word(bits):
    return sum(bit << k for k, bit in enumerate(bits))


def lfsr_advance(x, y, steps):
    xs, ys = lfsr_bits(x), lfsr_bits(y)
    for _ in range(steps):
        xs = xs[1:] + [xs[0] ^ xs[7]]
        ys = ys[1:] + [ys[0] ^ ys[5] ^ ys[7] ^ ys[10]]
    return lfsr_word(xs), lfsr_word(ys)


def lfsr_chips(x, y, count):
    xs, ys = lfsr_bits(x), lfsr_bits(y)
    chips_i, chips_q = [], []
    for _ in range(count):
        z_i = xs[0] ^ ys[0]
        z_q = xs[4] ^ xs[6] ^ xs[15]
        for k in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15):
            z_q ^= ys[k]
        chips_i.append(1 - 2 * z_i)
        chips_q.append(1 - 2 * z_q)
        xs = xs[1:] + [xs[0] ^ xs[7]]
        ys = ys[1:] + [ys[0] ^ ys[5] ^ ys[7] ^ ys[10]]
    return np.array(chips_i), np.array(chips_q)


#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------
STATES = [(1, (1 << 18) - 1), (0x2A5C3, 0x1F00F), (0x3FFFF, 0x00001), (0x12345, 0x2BCDE)]


def empty_samples():
    return np.zeros((model.ANTENNAS, model.PHASES, model.CAPTURE_CHIPS, 2), dtype=np.int64)


def pilot_samples(x, y, offset, restart, amplitude, antenna=0, phase=0):
    # pilot of symbol amplitude (1 + j) a on one antenna and phase
    code_i, code_q = model.code_chips([x], [y], model.restart_chip(offset, restart))
    values = amplitude * (1 + 1j) * (code_i[0] + 1j * code_q[0])
    samples = empty_samples()
    samples[antenna, phase, :, 0] = values.real
    samples[antenna, phase, :, 1] = values.imag
    return samples


def random_job(rng, enable=None):
    samples = rng.integers(-128, 128, (model.ANTENNAS, model.PHASES, model.CAPTURE_CHIPS, 2))
    if enable is None:
        enable = np.ones(model.FINGERS, dtype=bool)
    table = [model.table_entry(int(rng.integers(1, 1 << 18)), int(rng.integers(1, 1 << 18)),
                               int(rng.integers(0, 256)), int(rng.integers(0, 2)),
                               int(rng.integers(0, 32)), int(enable[f]), int(rng.integers(0, 16)))
             for f in range(model.FINGERS)]
    return np.array(table, dtype=np.uint64), model.pack_capture(samples)


def single_finger_table(entry):
    return np.array([entry] + [0] * (model.FINGERS - 1), dtype=np.uint64)


#==============================================================================
# Rounding and saturation
#==============================================================================
@pytest.mark.parametrize("symbol, rounded", [
    (0, 0), (15, 0), (16, 1), (47, 1), (48, 2),
    (-1, 0), (-16, 0), (-17, -1), (-48, -1), (-49, -2),
])
def test_round_half_up(symbol, rounded):
    assert model.round_symbols(symbol) == rounded


@pytest.mark.parametrize("symbol, rounded", [
    (65503, 2047), (65504, 2047), (65519, 2047), (65520, 2047), (65535, 2047),
    (-65504, -2047), (-65520, -2047), (-65536, -2048), (-70000, -2048),
])
def test_symbol_saturates_at_12_bits(symbol, rounded):
    assert model.round_symbols(symbol) == rounded


def test_full_scale_symbol_fits_without_saturation():
    assert model.round_symbols(FULL_SCALE_SYMBOL) == 2032
    assert model.round_symbols(-FULL_SCALE_SYMBOL) == -2032


def test_samples_saturate_at_lane_input():
    values = np.array([-128, -127, -1, 0, 127])
    assert list(model.saturate_samples(values)) == [-127, -127, -1, 0, 127]


def test_minus_128_despreads_as_minus_127():
    x, y = STATES[1]
    code_i, code_q = model.code_chips([x], [y], model.CAPTURE_CHIPS)
    clipped = empty_samples()
    clipped[1, 0, :, 0] = np.where(code_i[0] > 0, 127, -128)
    clipped[1, 0, :, 1] = np.where(code_q[0] > 0, 127, -128)
    symmetric = np.clip(clipped, -127, 127)

    fields = model.unpack_table(single_finger_table(model.table_entry(x, y, 0, 0, 0, 1)))
    rscp = model.path_rscp(fields, clipped)
    assert np.array_equal(rscp, model.path_rscp(fields, symmetric))
    assert rscp[0, 1] == (10 * 2032) ** 2


def test_wideband_power_uses_raw_samples():
    samples = empty_samples()
    samples[0] = -128
    samples[1] = 127
    power = model.wideband_power(samples)
    assert power[0] == model.CAPTURE_CHIPS * 2 * 2 * 128 ** 2
    assert power[1] == model.CAPTURE_CHIPS * 2 * 2 * 127 ** 2


#==============================================================================
# Path estimate
#==============================================================================
def test_noise_bias_product():
    difference = np.array([0, 1, 2, 65536, 301806450])
    expected = [(int(d) * 36409) >> 16 for d in difference]
    assert list(model.noise_bias(difference)) == expected
    assert expected[:4] == [0, 0, 1, 36409]


@pytest.mark.parametrize("energy, bias, rscp", [
    (0, 0, 0), (100, 99, 1), (100, 100, 0), (100, 101, 0), (0, 5, 0),
])
def test_bias_clamp_at_zero(energy, bias, rscp):
    assert model.clamp_rscp(energy, bias) == rscp


def test_alternating_symbols_clamp_to_zero():
    symbols = np.zeros((1, model.SYMBOLS, 2), dtype=np.int64)
    symbols[0, :, 0] = 32 * 100 * (-1) ** np.arange(model.SYMBOLS)
    rounded = model.round_symbols(symbols)
    assert model.coherent_energy(rounded)[0] == 0
    assert model.difference_energy(rounded)[0] == 9 * 200 ** 2
    assert model.path_rscp_from_symbols(symbols)[0] == 0


def test_widths_at_full_scale():
    rounded = np.full((1, model.SYMBOLS, 2), model.SYMBOL_MIN)
    assert model.coherent_energy(rounded)[0] < 1 << 31
    rounded[0, 1::2] = model.SYMBOL_MAX
    assert model.difference_energy(rounded)[0] < 1 << 29


#==============================================================================
# Cell filter and Ec/Io
#==============================================================================
@pytest.mark.parametrize("state, total, shift, filtered", [
    (1000, 5000, 0, 5000),
    (1000, 5000, 1, 3000),
    (1000, 5000, 8, 1000 + 4000 // 256),
    (1000, 5000, 9, 1000 + 4000 // 256),
    (1000, 5000, 15, 1000 + 4000 // 256),
    (1000, 0, 3, 875),
    (5, 4, 8, 4),
    (0, 0, 4, 0),
    ((1 << 40) - 1, 0, 0, 0),
])
def test_iir_update(state, total, shift, filtered):
    assert model.iir_update(state, total, shift) == filtered


@pytest.mark.parametrize("filtered, power, value", [
    (1, 1, 28835),
    (34, 15, 65361),
    (25, 11, 65535),
    (26, 11, 65535),
    (0, 11, 0),
    (0, 0, 0),
    (5, 0, 65535),
    (163840000, 72089600, 65535),
    ((1 << 40) - 1, (1 << 29) - 2, 65535),
])
def test_ecio(filtered, power, value):
    assert model.ecio(filtered, power) == value


def test_cell_shifts_from_registers():
    config = [0, 0x76543210, 0xFEDCBA98, 0x00000009, 0x80000000]
    shifts = model.cell_shifts(config)
    assert shifts[:16] == list(range(16))
    assert shifts[16] == 9 and shifts[31] == 8


def test_iir_memory_update_rules():
    rng = np.random.default_rng(7)
    table, capture = random_job(rng, enable=np.zeros(model.FINGERS, dtype=bool))
    table[10] = model.table_entry(*STATES[0], 3, 0, 4, 1)
    memory = np.arange(model.IIR_WORDS, dtype=np.uint64) | np.uint64(0xABC << 48)
    config = [3, 0, 0, 0, 0]

    result = model.run_job(table, config, capture, memory)
    cell_4 = 96 + 4
    assert result.iir_memory[cell_4] >> np.uint64(40) == 0
    unchanged = np.arange(model.IIR_WORDS) != cell_4
    assert np.array_equal(result.iir_memory[unchanged], memory[unchanged])

    cells = result.records[model.PATH_RECORDS:]
    assert list(model.field(cells, model.CELL_VALID)) == [int(i == 4) for i in range(model.CELLS)]
    assert model.field(cells[5], model.CELL_FILTERED) == 96 + 5


#==============================================================================
# Scrambling code
#==============================================================================
@pytest.mark.parametrize("x, y", STATES)
def test_code_generator_matches_lfsr(x, y):
    code_i, code_q = model.code_chips([x], [y], model.CAPTURE_CHIPS)
    lfsr_i, lfsr_q = lfsr_chips(x, y, model.CAPTURE_CHIPS)
    assert np.array_equal(code_i[0], lfsr_i)
    assert np.array_equal(code_q[0], lfsr_q)


@pytest.mark.parametrize("x, y", STATES)
def test_step_matches_lfsr(x, y):
    assert (int(model.step(x, model.X_FEEDBACK)), int(model.step(y, model.Y_FEEDBACK))) \
        == lfsr_advance(x, y, 1)


@pytest.mark.parametrize("x, y", STATES)
def test_rewind_undoes_one_frame(x, y):
    later = lfsr_advance(x, y, model.FRAME_CHIPS)
    x_back, y_back = model.rewind(np.uint64(later[0]), np.uint64(later[1]))
    assert (int(x_back), int(y_back)) == (x, y)


def test_rewind_keeps_zero_state():
    x_back, y_back = model.rewind(np.uint64(0), np.uint64(0))
    assert int(x_back) == 0 and int(y_back) == 0


@pytest.mark.parametrize("offset, restart", [(0, 1), (37, 5), (255, 9)])
def test_restart_continues_from_new_frame(offset, restart):
    # new-frame state t, table state moved on to reach t at the restart chip
    start = STATES[3]
    chip = offset + model.SYMBOL_CHIPS * restart
    x, y = lfsr_advance(*start, model.FRAME_CHIPS - chip)
    code_i, code_q = model.code_chips([x], [y], model.restart_chip(offset, restart))

    before_i, before_q = lfsr_chips(x, y, chip)
    after_i, after_q = lfsr_chips(*start, model.CAPTURE_CHIPS - chip)
    assert np.array_equal(code_i[0], np.concatenate([before_i, after_i]))
    assert np.array_equal(code_q[0], np.concatenate([before_q, after_q]))


@pytest.mark.parametrize("restart", [0, 10, 15])
def test_restart_outside_finger_is_ignored(restart):
    assert model.restart_chip(37, restart) == model.CAPTURE_CHIPS


def test_frame_code_matches_generator():
    # the synthesis uses the frame definition with the Q branch 131,072 chips on
    code = 16 * 301
    frame = gen_cases.frame_code(code)
    chip = 38000
    x, y = gen_cases.code_state(code, chip)
    code_i, code_q = model.code_chips([x], [y], model.CAPTURE_CHIPS, length=400)
    assert np.array_equal(code_i[0], frame.real[chip:chip + 400])
    assert np.array_equal(code_q[0], frame.imag[chip:chip + 400])


#==============================================================================
# Despreading
#==============================================================================
@pytest.mark.parametrize("offset, phase, restart", [
    (0, 0, 0), (15, 1, 0), (16, 0, 1), (37, 1, 5), (240, 0, 9), (255, 1, 9),
])
def test_pure_pilot_finger(offset, phase, restart):
    x, y = STATES[2]
    samples = pilot_samples(x, y, offset, restart, 40, antenna=1, phase=phase)
    entry = model.table_entry(x, y, offset, phase, 0, 1, restart)
    symbols = model.despread(samples, 1, [x], [y], [offset], [phase], [restart])
    assert np.all(symbols == 2 * 40 * model.SYMBOL_CHIPS)

    fields = model.unpack_table(single_finger_table(entry))
    rscp = model.path_rscp(fields, samples)
    assert rscp[0, 1] == 2 * (10 * 640) ** 2
    assert rscp[0, 0] == 0


def test_pilot_needs_its_restart():
    x, y = STATES[2]
    samples = pilot_samples(x, y, 16, 1, 40)
    with_restart = model.despread(samples, 0, [x], [y], [16], [0], [1])
    without = model.despread(samples, 0, [x], [y], [16], [0], [0])
    assert np.all(with_restart == 2 * 40 * model.SYMBOL_CHIPS)
    assert np.all(without[0, 0] == with_restart[0, 0])
    assert np.all(np.abs(without[0, 1:]) < 4 * 40 * 32)


@pytest.mark.parametrize("offset", [0, 15, 16, 37, 240, 255])
def test_lane_rows_match_direct_sum(offset):
    # previous and current row, 16 chips from 16 (r - 1) + (o mod 16)
    rng = np.random.default_rng(offset)
    samples = rng.integers(-128, 128, (model.ANTENNAS, model.PHASES, model.CAPTURE_CHIPS, 2))
    x, y = STATES[1]
    restart = 5
    code_i, code_q = model.code_chips([x], [y], model.restart_chip(offset, restart))
    lane = model.saturate_samples(samples[0, 1])

    symbols = np.zeros((model.SYMBOLS, 2), dtype=np.int64)
    for row in range(1, model.CAPTURE_CHIPS // 16):
        shifted = row - 1 - offset // 16
        if not 0 <= shifted < 16 * model.SYMBOLS:
            continue
        chips = 16 * (row - 1) + offset % 16 + np.arange(16)
        i, q = lane[chips, 0], lane[chips, 1]
        c_i, c_q = code_i[0, chips], code_q[0, chips]
        symbols[shifted // 16, 0] += (i * c_i + q * c_q).sum()
        symbols[shifted // 16, 1] += (q * c_i - i * c_q).sum()

    direct = model.despread(samples, 0, [x], [y], [offset], [1], [restart])[0]
    assert np.array_equal(symbols, direct)


def test_results_do_not_depend_on_packing():
    rng = np.random.default_rng(11)
    table, capture = random_job(rng)
    samples = model.unpack_capture(capture)
    fields = model.unpack_table(table)
    everything = model.path_rscp(fields, samples, np.arange(model.FINGERS))

    for lanes in (4, 6, 8, 10):
        slots = model.sweep_slots(fields["enable"], lanes).reshape(-1, lanes)
        for sweep in slots:
            fingers = sweep[sweep >= 0]
            assert np.array_equal(model.path_rscp(fields, samples, fingers), everything[fingers])

    config = [0, 0, 0, 0, 0]
    memory = np.zeros(model.IIR_WORDS, dtype=np.uint64)
    full = model.run_job(table, config, capture, memory).records
    subset = table.copy()
    subset[::3] &= ~np.uint64(1 << 50)
    partial = model.run_job(subset, config, capture, memory).records
    kept = np.repeat(np.arange(model.FINGERS) % 3 != 0, 2)
    assert np.array_equal(partial[:model.PATH_RECORDS][kept], full[:model.PATH_RECORDS][kept])

    moved = np.roll(table, 17)
    rolled = model.run_job(moved, config, capture, memory).records
    rscp = model.field(rolled[:model.PATH_RECORDS], model.PATH_RSCP).reshape(-1, 2)
    assert np.array_equal(np.roll(rscp, -17, axis=0), everything)
    assert np.array_equal(rolled[model.PATH_RECORDS:], full[model.PATH_RECORDS:])


def test_sweep_slots_pack_enabled_fingers():
    enable = np.zeros(model.FINGERS, dtype=bool)
    enable[[3, 70, 71, 200]] = True
    slots = model.sweep_slots(enable, 6)
    assert slots.size == 43 * 6
    assert list(slots[:5]) == [3, 70, 71, 200, 0]
    assert sorted(slots[4:256]) == sorted(set(range(256)) - {3, 70, 71, 200})
    assert np.all(slots[256:] == -1)


def test_job_models_quickly():
    rng = np.random.default_rng(3)
    table, capture = random_job(rng)
    start = time.perf_counter()
    model.run_job(table, [0] * 5, capture, np.zeros(model.IIR_WORDS, dtype=np.uint64))
    assert time.perf_counter() - start < 5


#==============================================================================
# Layouts
#==============================================================================
def test_table_entry_layout():
    entry = model.table_entry(0x3FFFF, 0x00001, 0xA5, 1, 0x13, 1, 0x9, 0x155)
    assert entry == 0x3FFFF | 1 << 18 | 0xA5 << 36 | 1 << 44 | 0x13 << 45 | 1 << 50 \
        | 0x9 << 51 | 0x155 << 55
    fields = model.unpack_table([entry])
    assert [int(fields[name][0]) for name in ("x", "y", "offset", "phase", "cell", "restart")] \
        == [0x3FFFF, 1, 0xA5, 1, 0x13, 9]
    with pytest.raises(ValueError):
        model.table_entry(1 << 18, 0, 0, 0, 0, 0)


def test_capture_layout():
    samples = empty_samples()
    samples[0, 0, 5, 0] = 1
    samples[0, 1, 5, 1] = -2
    samples[1, 0, 5, 0] = 127
    samples[1, 1, 5, 1] = -128
    beats = model.pack_capture(samples)
    assert int(beats[5]) == 0x80_00_00_7F_FE_00_00_01
    assert np.array_equal(model.unpack_capture(beats), samples)


def test_path_record_layout():
    record = model.path_record(0x89ABCDEF, 0xA5, 1, 1, 0x1F)
    assert record == 0x89ABCDEF | 0xA5 << 32 | 1 << 40 | 1 << 41 | 0x1F << 42
    assert record >> 47 == 0


def test_cell_record_layout():
    record = model.cell_record(0xBEEF, (1 << 40) - 1, 0x15, 1, 3)
    assert record == 0xBEEF | ((1 << 40) - 1) << 16 | 0x15 << 56 | 1 << 61 | 3 << 62


def test_job_records_in_output_order():
    rng = np.random.default_rng(5)
    enable = rng.random(model.FINGERS) < 0.5
    table, capture = random_job(rng, enable)
    result = model.run_job(table, [2, 0, 0, 0, 0], capture, np.zeros(model.IIR_WORDS, dtype=np.uint64))
    records = result.records
    assert records.size == model.RECORDS

    paths = records[:model.PATH_RECORDS]
    assert list(model.field(paths, model.PATH_FINGER)) == list(np.repeat(np.arange(256), 2))
    assert list(model.field(paths, model.PATH_ANTENNA)) == [0, 1] * 256
    valid = model.field(paths, model.PATH_VALID).astype(bool)
    assert np.array_equal(valid, np.repeat(enable, 2))
    assert np.all(model.field(paths[~valid], model.PATH_RSCP) == 0)
    assert np.all(model.field(paths[~valid], model.PATH_CELL) == 0)
    cells = model.unpack_table(table)["cell"]
    assert np.array_equal(model.field(paths[valid], model.PATH_CELL), np.repeat(cells[enable], 2))
    assert np.all(paths >> np.uint64(47) == 0)

    cell_records = records[model.PATH_RECORDS:]
    assert list(model.field(cell_records, model.CELL_INDEX)) == list(range(32))
    assert np.all(model.field(cell_records, model.CELL_CARRIER) == 2)


#==============================================================================
# Synthesized captures
#==============================================================================
def test_synthesized_pilot_reads_its_ec_io():
    rng = np.random.default_rng(21)
    for _ in range(3):
        path = gen_cases.Path(7, (0.8 + 0.3j, -0.2 + 0.9j), 40.0)
        cell = gen_cases.Cell(0, 16 * int(rng.integers(512)), int(rng.integers(38400)), [path], 0.5)
        samples = gen_cases.quantise(gen_cases.received_signal(rng, [cell], 1e-6), 35)
        table = single_finger_table(gen_cases.finger_entry(cell, path.delay, 1))
        result = model.run_job(table, [0] * 5, model.pack_capture(samples),
                               np.zeros(model.IIR_WORDS, dtype=np.uint64))
        value = model.field(result.records[model.PATH_RECORDS], model.CELL_ECIO)
        assert abs(value / (0.5 * 65536) - 1) < 0.15


def test_synthesized_restart_falls_on_the_finger():
    rng = np.random.default_rng(22)
    path = gen_cases.Path(3, (1.0, 0.5j), 0.0)
    cell = gen_cases.Cell(0, 16 * 99, model.FRAME_CHIPS - 1200, [path], 0.5)
    samples = gen_cases.quantise(gen_cases.received_signal(rng, [cell], 1e-3), 35)
    entry = gen_cases.finger_entry(cell, path.delay, 1)
    fields = model.unpack_table(single_finger_table(entry))
    assert 1 <= fields["restart"][0] <= 9

    with_restart = model.path_rscp(fields, samples)[0]
    fields["restart"][0] = 0
    without = model.path_rscp(fields, samples)[0]
    assert np.all(without < with_restart / 4)


def test_cases_regenerate_exactly(tmp_path):
    for case in gen_cases.CASES:
        gen_cases.generate(*case, root=tmp_path)
        expected = gen_cases.CASE_ROOT / case[0]
        names = sorted(p.name for p in (tmp_path / case[0]).iterdir())
        assert names == sorted(p.name for p in expected.iterdir())
        match, mismatch, errors = filecmp.cmpfiles(expected, tmp_path / case[0], names, shallow=False)
        assert not mismatch and not errors
