#==============================================================================
# cpich_model.py : bit-exact reference model of cpich_meas
#==============================================================================

from collections import namedtuple

import numpy as np

#------------------------------------------------------------------------------
# Sizes
#------------------------------------------------------------------------------
CAPTURE_CHIPS   = 2816
SYMBOL_CHIPS    = 256
SYMBOLS         = 10
FINGER_CHIPS    = SYMBOL_CHIPS * SYMBOLS
FINGERS         = 256
ANTENNAS        = 2
PHASES          = 2
CELLS           = 32
CARRIERS        = 4
IIR_WORDS       = CELLS * CARRIERS
PATH_RECORDS    = ANTENNAS * FINGERS
RECORDS         = PATH_RECORDS + CELLS
FRAME_CHIPS     = 38400
STATE_BITS      = 18
SEQUENCE_PERIOD = (1 << STATE_BITS) - 1

#------------------------------------------------------------------------------
# Arithmetic
#------------------------------------------------------------------------------
SAMPLE_LIMIT     = 127
ROUND_SHIFT      = 5
ROUND_HALF       = 1 << (ROUND_SHIFT - 1)
SYMBOL_MIN       = -2048
SYMBOL_MAX       = 2047
BIAS_FACTOR      = 36409
BIAS_SHIFT       = 16
SHIFT_LIMIT      = 8
FILTER_BITS      = 40
FILTER_MASK      = (1 << FILTER_BITS) - 1
POWER_MASK       = (1 << 28) - 1
ECIO_SCALE       = 1 << 16
ECIO_MAX         = 65535
ECIO_NUMERATOR   = 11
ECIO_DENOMINATOR = 25

#------------------------------------------------------------------------------
# Scrambling code taps and chip masks (bit k = x_k or y_k)
#------------------------------------------------------------------------------
def bit_mask(*bits):
    return sum(1 << bit for bit in bits)


X_FEEDBACK = bit_mask(0, 7)
Y_FEEDBACK = bit_mask(0, 5, 7, 10)
X_I_MASK   = bit_mask(0)
Y_I_MASK   = bit_mask(0)
X_Q_MASK   = bit_mask(4, 6, 15)
Y_Q_MASK   = bit_mask(5, 6, 8, 9, 10, 11, 12, 13, 14, 15)

#------------------------------------------------------------------------------
# Finger table entry fields (low bit, width)
#------------------------------------------------------------------------------
ENTRY_X        = (0, 18)
ENTRY_Y        = (18, 18)
ENTRY_OFFSET   = (36, 8)
ENTRY_PHASE    = (44, 1)
ENTRY_CELL     = (45, 5)
ENTRY_ENABLE   = (50, 1)
ENTRY_RESTART  = (51, 4)
ENTRY_RESERVED = (55, 9)

#------------------------------------------------------------------------------
# Record fields (low bit, width)
#------------------------------------------------------------------------------
PATH_RSCP     = (0, 32)
PATH_FINGER   = (32, 8)
PATH_ANTENNA  = (40, 1)
PATH_VALID    = (41, 1)
PATH_CELL     = (42, 5)

CELL_ECIO     = (0, 16)
CELL_FILTERED = (16, 40)
CELL_INDEX    = (56, 5)
CELL_VALID    = (61, 1)
CELL_CARRIER  = (62, 2)

JobResult = namedtuple("JobResult", "records power iir_memory")


#==============================================================================
# Bit fields
#==============================================================================
def field(words, position):
    low, width = position
    words = np.asarray(words, dtype=np.uint64)
    return ((words >> np.uint64(low)) & np.uint64((1 << width) - 1)).astype(np.int64)


def pack_fields(pairs):
    word = 0
    for position, value in pairs:
        low, width = position
        value = int(value)
        if not 0 <= value < (1 << width):
            raise ValueError(f"value {value} does not fit {width} bits")
        word |= value << low
    return word


def table_entry(x, y, offset, phase, cell, enable, restart=0, reserved=0):
    return pack_fields([(ENTRY_X, x), (ENTRY_Y, y), (ENTRY_OFFSET, offset),
                        (ENTRY_PHASE, phase), (ENTRY_CELL, cell),
                        (ENTRY_ENABLE, enable), (ENTRY_RESTART, restart),
                        (ENTRY_RESERVED, reserved)])


def unpack_table(table):
    table = np.asarray(table, dtype=np.uint64)
    return {
        "x":       field(table, ENTRY_X),
        "y":       field(table, ENTRY_Y),
        "offset":  field(table, ENTRY_OFFSET),
        "phase":   field(table, ENTRY_PHASE),
        "cell":    field(table, ENTRY_CELL),
        "enable":  field(table, ENTRY_ENABLE).astype(bool),
        "restart": field(table, ENTRY_RESTART),
    }


def path_record(rscp, finger, antenna, valid, cell):
    return pack_fields([(PATH_RSCP, rscp), (PATH_FINGER, finger),
                        (PATH_ANTENNA, antenna), (PATH_VALID, valid),
                        (PATH_CELL, cell)])


def cell_record(ecio_value, filtered, cell, valid, carrier):
    return pack_fields([(CELL_ECIO, ecio_value), (CELL_FILTERED, filtered),
                        (CELL_INDEX, cell), (CELL_VALID, valid),
                        (CELL_CARRIER, carrier)])


#==============================================================================
# Capture
#==============================================================================
def lane_byte(antenna, phase, component):
    return 4 * antenna + 2 * phase + component


def unpack_capture(beats):
    # samples[antenna, phase, chip, component], component 0 = I, 1 = Q
    beats = np.asarray(beats, dtype=np.uint64)
    samples = np.zeros((ANTENNAS, PHASES, beats.size, 2), dtype=np.int64)
    for antenna in range(ANTENNAS):
        for phase in range(PHASES):
            for component in range(2):
                shift = np.uint64(8 * lane_byte(antenna, phase, component))
                raw = ((beats >> shift) & np.uint64(0xFF)).astype(np.int64)
                samples[antenna, phase, :, component] = raw - ((raw & 0x80) << 1)
    return samples


def pack_capture(samples):
    samples = np.asarray(samples, dtype=np.int64)
    if samples.min() < -128 or samples.max() > 127:
        raise ValueError("sample outside 8 bits")
    beats = np.zeros(samples.shape[2], dtype=np.uint64)
    for antenna in range(ANTENNAS):
        for phase in range(PHASES):
            for component in range(2):
                raw = (samples[antenna, phase, :, component] & 0xFF).astype(np.uint64)
                beats |= raw << np.uint64(8 * lane_byte(antenna, phase, component))
    return beats


def wideband_power(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return (samples ** 2).sum(axis=(1, 2, 3)) & POWER_MASK


def saturate_samples(samples):
    return np.clip(samples, -SAMPLE_LIMIT, SAMPLE_LIMIT)


#==============================================================================
# Scrambling code generator
#==============================================================================
def parity(values):
    values = np.asarray(values, dtype=np.uint64)
    for shift in (32, 16, 8, 4, 2, 1):
        values = values ^ (values >> np.uint64(shift))
    return values & np.uint64(1)


def step(states, feedback):
    states = np.asarray(states, dtype=np.uint64)
    new_bit = parity(states & np.uint64(feedback))
    return (states >> np.uint64(1)) | (new_bit << np.uint64(STATE_BITS - 1))


def sequence_bits(states, feedback, length):
    # bits[:, t] is s_0 of the state advanced t steps, t = 0 .. length + 17
    states = np.asarray(states, dtype=np.uint64).reshape(-1)
    bits = np.zeros((states.size, length + STATE_BITS), dtype=np.uint8)
    for k in range(STATE_BITS):
        bits[:, k] = ((states >> np.uint64(k)) & np.uint64(1)).astype(np.uint8)

    # The recurrence reaches back 18 - (highest tap) bits at most, so that
    # many new bits are formed per pass.
    taps = [k for k in range(STATE_BITS) if feedback >> k & 1]
    block = STATE_BITS - max(taps)
    for start in range(0, length, block):
        stop = min(start + block, length)
        new = np.zeros((states.size, stop - start), dtype=np.uint8)
        for tap in taps:
            new ^= bits[:, start + tap:stop + tap]
        bits[:, start + STATE_BITS:stop + STATE_BITS] = new
    return bits


def masked_chips(bits, mask, length):
    chips = np.zeros((bits.shape[0], length), dtype=np.uint8)
    for k in range(STATE_BITS):
        if mask >> k & 1:
            chips ^= bits[:, k:k + length]
    return chips


def code_bits(x, y, length):
    # z_I and z_Q for the states advanced 0 .. length - 1 steps
    x_bits = sequence_bits(x, X_FEEDBACK, length)
    y_bits = sequence_bits(y, Y_FEEDBACK, length)
    z_i = masked_chips(x_bits, X_I_MASK, length) ^ masked_chips(y_bits, Y_I_MASK, length)
    z_q = masked_chips(x_bits, X_Q_MASK, length) ^ masked_chips(y_bits, Y_Q_MASK, length)
    return z_i, z_q


#------------------------------------------------------------------------------
# Linear maps on a state, held as the images of the 18 unit states
#------------------------------------------------------------------------------
def apply_map(columns, states):
    states = np.asarray(states, dtype=np.uint64)
    result = np.zeros_like(states)
    for k, column in enumerate(columns):
        chosen = (states >> np.uint64(k)) & np.uint64(1)
        result ^= chosen * np.uint64(column)
    return result


def compose(outer, inner):
    return [int(apply_map(outer, np.uint64(column))) for column in inner]


def step_map(feedback):
    return [int(step(np.uint64(1 << k), feedback)) for k in range(STATE_BITS)]


def map_power(columns, exponent):
    result = [1 << k for k in range(STATE_BITS)]
    while exponent:
        if exponent & 1:
            result = compose(columns, result)
        columns = compose(columns, columns)
        exponent >>= 1
    return result


# Moving back 38,400 steps is the same as moving on by the rest of the
# period, because both generators are maximal-length.
REWIND_X = map_power(step_map(X_FEEDBACK), SEQUENCE_PERIOD - FRAME_CHIPS)
REWIND_Y = map_power(step_map(Y_FEEDBACK), SEQUENCE_PERIOD - FRAME_CHIPS)


def rewind(x, y):
    return apply_map(REWIND_X, x), apply_map(REWIND_Y, y)


def restart_chip(offset, restart):
    restart = np.asarray(restart)
    inside = (restart >= 1) & (restart <= SYMBOLS - 1)
    return np.where(inside, np.asarray(offset) + SYMBOL_CHIPS * restart, CAPTURE_CHIPS)


def code_chips(x, y, restart_at, length=CAPTURE_CHIPS):
    # +1/-1 code chips c_I, c_Q for capture chips 0 .. length - 1
    x = np.asarray(x, dtype=np.uint64).reshape(-1)
    y = np.asarray(y, dtype=np.uint64).reshape(-1)
    restart_at = np.broadcast_to(np.asarray(restart_at), x.shape)
    z_i, z_q = code_bits(x, y, length)

    restarted = restart_at < length
    if restarted.any():
        x_back, y_back = rewind(x[restarted], y[restarted])
        back_i, back_q = code_bits(x_back, y_back, length)
        after = np.arange(length)[None, :] >= restart_at[restarted, None]
        z_i[restarted] = np.where(after, back_i, z_i[restarted])
        z_q[restarted] = np.where(after, back_q, z_q[restarted])

    return 1 - 2 * z_i.astype(np.int64), 1 - 2 * z_q.astype(np.int64)


#==============================================================================
# Despreading and path estimate
#==============================================================================
def despread(samples, antenna, x, y, offset, phase, restart):
    # symbols[finger, k, component] for the fingers given, on one antenna
    offset = np.asarray(offset).reshape(-1)
    phase = np.asarray(phase).reshape(-1)
    code_i, code_q = code_chips(x, y, restart_chip(offset, restart))

    chips = offset[:, None] + np.arange(FINGER_CHIPS)[None, :]
    lane = saturate_samples(samples[antenna])
    sample_i = lane[phase[:, None], chips, 0]
    sample_q = lane[phase[:, None], chips, 1]
    chip_i = np.take_along_axis(code_i, chips, axis=1)
    chip_q = np.take_along_axis(code_q, chips, axis=1)

    despread_i = sample_i * chip_i + sample_q * chip_q
    despread_q = sample_q * chip_i - sample_i * chip_q

    shape = (offset.size, SYMBOLS, SYMBOL_CHIPS)
    return np.stack([despread_i.reshape(shape).sum(axis=2),
                     despread_q.reshape(shape).sum(axis=2)], axis=2)


def round_symbols(symbols):
    rounded = (np.asarray(symbols, dtype=np.int64) + ROUND_HALF) >> ROUND_SHIFT
    return np.clip(rounded, SYMBOL_MIN, SYMBOL_MAX)


def coherent_energy(rounded):
    coherent = rounded.sum(axis=-2)
    return (coherent ** 2).sum(axis=-1)


def difference_energy(rounded):
    return (np.diff(rounded, axis=-2) ** 2).sum(axis=(-2, -1))


def noise_bias(difference):
    return (np.asarray(difference, dtype=np.int64) * BIAS_FACTOR) >> BIAS_SHIFT


def clamp_rscp(energy, bias):
    return np.where(bias > energy, 0, energy - bias)


def path_rscp_from_symbols(symbols):
    rounded = round_symbols(symbols)
    energy = coherent_energy(rounded)
    bias = noise_bias(difference_energy(rounded))
    return clamp_rscp(energy, bias)


def path_rscp(fields, samples, fingers=None):
    # rscp[finger, antenna] of the fingers given, or of every enabled finger
    if fingers is None:
        fingers = np.flatnonzero(fields["enable"])
    fingers = np.asarray(fingers, dtype=np.int64)
    rscp = np.zeros((fingers.size, ANTENNAS), dtype=np.int64)
    if fingers.size == 0:
        return rscp
    for antenna in range(ANTENNAS):
        symbols = despread(samples, antenna,
                           fields["x"][fingers], fields["y"][fingers],
                           fields["offset"][fingers], fields["phase"][fingers],
                           fields["restart"][fingers])
        rscp[:, antenna] = path_rscp_from_symbols(symbols)
    return rscp


#==============================================================================
# Cell filter and Ec/Io
#==============================================================================
def cell_shifts(config):
    shifts = []
    for register in config[1:1 + CELLS // 8]:
        shifts += [(int(register) >> (4 * j)) & 0xF for j in range(8)]
    return shifts


def iir_update(state, total, shift):
    return state + ((total - state) >> min(shift, SHIFT_LIMIT))


def ecio(filtered, power):
    if filtered == 0:
        return 0
    numerator = ECIO_NUMERATOR * filtered
    denominator = ECIO_DENOMINATOR * power
    if numerator >= denominator:
        return ECIO_MAX
    return (ECIO_SCALE * numerator) // denominator


def sweep_slots(enable, lanes):
    # finger in each slot of one antenna, -1 for an empty slot
    enable = np.asarray(enable, dtype=bool)
    order = np.concatenate([np.flatnonzero(enable), np.flatnonzero(~enable)])
    sweeps = -(-FINGERS // lanes)
    slots = np.full(sweeps * lanes, -1, dtype=np.int64)
    slots[:order.size] = order
    return slots


#==============================================================================
# Job
#==============================================================================
def run_job(table, config, capture, iir_memory):
    fields = unpack_table(table)
    samples = unpack_capture(capture)
    carrier = int(config[0]) & (CARRIERS - 1)
    shifts = cell_shifts(config)
    iir_memory = np.asarray(iir_memory, dtype=np.uint64).copy()

    # wideband power
    power = wideband_power(samples)
    total_power = int(power.sum())

    # paths
    enabled = np.flatnonzero(fields["enable"])
    rscp = np.zeros((FINGERS, ANTENNAS), dtype=np.int64)
    rscp[enabled] = path_rscp(fields, samples, enabled)

    # cells
    sums = [0] * CELLS
    counts = [0] * CELLS
    for finger in enabled:
        cell = int(fields["cell"][finger])
        sums[cell] += int(rscp[finger].sum())
        counts[cell] += 1

    records = []
    for finger in range(FINGERS):
        valid = bool(fields["enable"][finger])
        cell = int(fields["cell"][finger]) if valid else 0
        for antenna in range(ANTENNAS):
            records.append(path_record(rscp[finger, antenna], finger, antenna, valid, cell))

    for cell in range(CELLS):
        word = CELLS * carrier + cell
        filtered = int(iir_memory[word]) & FILTER_MASK
        valid = counts[cell] > 0
        if valid:
            filtered = iir_update(filtered, sums[cell], shifts[cell])
            iir_memory[word] = filtered
        records.append(cell_record(ecio(filtered, total_power), filtered, cell, valid, carrier))

    return JobResult(np.array(records, dtype=np.uint64), power, iir_memory)
