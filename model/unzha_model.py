import numpy as np

NUM_FINGERS = 3

FRAME_CHIPS = 38400
FRAME_SYMBOLS = 2400
SYMBOL_CHIPS = 16
PILOT_CHIPS = 256
DELAY_CHIPS = 512
PERIODS = 64
INDEX_MODULUS = 128
PASSED_LIMIT = 95
NUM_CODES = 15
CODE_STEP_CYCLES = 8192

CORE_PERIOD_NS = 11.837
CORE_CYCLES_PER_CHIP = 22
CLEAR_CYCLES = 512
FIFO_WORDS = 512
REPLY_WORDS = 6
POWER_BLOCK = 256

HALF_BAND_TAPS = np.array([3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3], dtype=np.int64)

OPCODE_MODE = 0x01
OPCODE_FRAME_OFFSET = 0x02
OPCODE_FINGER = 0x03
OPCODE_COEFFICIENTS = 0x04
OPCODE_STATUS = 0x05
PACKET_LENGTH = {
    OPCODE_MODE: 1,
    OPCODE_FRAME_OFFSET: 1,
    OPCODE_FINGER: 2,
    OPCODE_COEFFICIENTS: 32,
    OPCODE_STATUS: 0,
}

TYPE_SYMBOLS = 1
TYPE_SAMPLES = 2
TYPE_STATUS = 3

STATE_OFF = 0
STATE_WAITING = 1
STATE_RUNNING = 2


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pair(i_value, q_value):
    return ((int(i_value) & 0xFFFF) << 16) | (int(q_value) & 0xFFFF)


# scrambling code

# the zQ taps below were checked by brute force: for the x and y sequences,
# x(i+131072) and y(i+131072) equal the tap sums for every i of a frame and
# 8,192 chips more, so zQ(i) = z(i+131072) of TS 25.213 (self_check.py)
X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)
ZQ_X_TAPS = (4, 6, 15)
ZQ_Y_TAPS = (5, 6, 8, 9, 10, 11, 12, 13, 14, 15)


def shift_register(length, initial, taps):
    bits = bytearray(length)
    bits[:18] = bytes(initial)
    for i in range(length - 18):
        value = 0
        for tap in taps:
            value ^= bits[i + tap]
        bits[i + 18] = value
    return np.frombuffer(bytes(bits), dtype=np.uint8)


def x_sequence(length):
    return shift_register(length, [1] + [0] * 17, X_TAPS)


def y_sequence(length):
    return shift_register(length, [1] * 18, Y_TAPS)


_gold_cache = {}
_y_frame = None


def gold_code(code_number):
    global _y_frame
    if code_number in _gold_cache:
        return _gold_cache[code_number]
    if _y_frame is None:
        _y_frame = y_sequence(FRAME_CHIPS + 16)
    y = _y_frame
    x = x_sequence(code_number + FRAME_CHIPS + 16)[code_number:]
    z_i = x[:FRAME_CHIPS] ^ y[:FRAME_CHIPS]
    z_q = np.zeros(FRAME_CHIPS, dtype=np.uint8)
    for tap in ZQ_X_TAPS:
        z_q ^= x[tap:tap + FRAME_CHIPS]
    for tap in ZQ_Y_TAPS:
        z_q ^= y[tap:tap + FRAME_CHIPS]
    _gold_cache[code_number] = (z_i, z_q)
    return z_i, z_q


def descramble(x_i, x_q, z_i, z_q):
    e_i = np.where(z_i == 0, np.where(z_q == 0, x_i, -x_q), np.where(z_q == 0, x_q, -x_i))
    e_q = np.where(z_i == 0, np.where(z_q == 0, x_q, x_i), np.where(z_q == 0, -x_i, -x_q))
    return e_i, e_q


def bit_reverse4(value):
    return int(f"{value & 15:04b}"[::-1], 2)


def ovsf(code, chip):
    return 1 - 2 * (bin(bit_reverse4(code) & (chip & 15)).count("1") & 1)


OVSF_TABLE = np.array([[ovsf(code, chip) for chip in range(SYMBOL_CHIPS)]
                       for code in range(1, NUM_CODES + 1)], dtype=np.int64)


# front decimator and channel filter

def half_band(x):
    x = np.asarray(x, dtype=np.int64)
    count = x.shape[-1] // 2
    if x.ndim == 1:
        full = np.convolve(x, HALF_BAND_TAPS)
        return saturate((full[1:2 * count:2] + 256) >> 9, 12)
    return np.stack([half_band(rail) for rail in x])


def cic(d):
    value = np.asarray(d, dtype=np.int64)
    for _ in range(5):
        value = wrap(np.cumsum(value), 22)
    value = value[11::12]
    for _ in range(5):
        value = wrap(value - np.concatenate([[0], value[:-1]]), 22)
    return value


def front_decimator(samples, gsm):
    d = np.asarray(samples, dtype=np.int64).T
    if gsm:
        x = np.stack([cic(rail) >> 10 for rail in d])
    else:
        x = d * 256
    return half_band(x)


def fir_taps(coefficients):
    c = np.asarray(coefficients, dtype=np.int64)
    return np.concatenate([c, c[30::-1]])


def fir(v, taps):
    return np.stack([np.convolve(rail, taps)[:rail.shape[0]] for rail in v])


def gain_cut(y, gain):
    shift = gain + 4
    return (y + (1 << (shift - 1))) >> shift


def chip_value(y, gain):
    return np.clip(gain_cut(y, gain), -127, 127)


def sample_value(y, gain):
    return saturate(gain_cut(y, gain), 16)


def channel_weight(previous, current, following):
    return (previous + current + following) >> 6


def weighted(a_i, a_q, w_i, w_q):
    return (a_i * w_i + a_q * w_q) >> 10, (a_q * w_i - a_i * w_q) >> 10


def power_blocks(y):
    p = saturate(y >> 14, 16)
    energy = p[0] * p[0] + p[1] * p[1]
    blocks = energy.shape[0] // POWER_BLOCK
    return energy[:blocks * POWER_BLOCK].reshape(blocks, POWER_BLOCK).sum(axis=1)


# configuration decoder

class ConfigDecoder:
    def __init__(self, num_fingers=NUM_FINGERS):
        self.num_fingers = num_fingers
        self.coefficients = [0] * 32
        self.reset()

    def reset(self):
        self.header = None
        self.good_header = False
        self.count = 0
        self.payload = []

    def push(self, data, last):
        actions = []
        if self.header is None:
            opcode = data >> 24
            length = (data >> 16) & 0xFF
            argument = data & 0xFFFF
            self.header = (opcode, length, argument)
            self.good_header = PACKET_LENGTH.get(opcode) == length
            if opcode == OPCODE_FINGER and argument >= self.num_fingers:
                self.good_header = False
            self.count = 0
            self.payload = []
        else:
            self.count += 1
            self.payload.append(data)
            if self.good_header and self.header[0] == OPCODE_COEFFICIENTS and self.count <= 32:
                actions.append(("coefficient", self.count - 1, sign_extend(data, 12)))
        if last:
            actions.extend(self.finish())
        return actions

    def finish(self):
        opcode, length, argument = self.header
        payload = self.payload
        good = self.good_header and self.count == length
        if good and opcode == OPCODE_FRAME_OFFSET and (payload[0] & 0xFFFF) >= FRAME_CHIPS:
            good = False
        self.reset()
        if not good:
            return [("error",)]
        if opcode == OPCODE_MODE:
            word = payload[0]
            return [("mode", (word >> 24) & 1, (word >> 16) & 15, word & 0xFFFE)]
        if opcode == OPCODE_FRAME_OFFSET:
            return [("offset", payload[0] & 0xFFFF)]
        if opcode == OPCODE_FINGER:
            return [("finger", argument, payload[0] >> 31, payload[0] & 0x7FF, payload[1] & 0x1FFF)]
        if opcode == OPCODE_STATUS:
            return [("status", argument)]
        return []


# one core reset epoch

class Stream:
    def __init__(self, samples, gsm, keep_entries=None):
        self.samples = np.asarray(samples, dtype=np.int64)
        self.gsm = gsm
        self.keep_entries = keep_entries
        self.used = len(self.samples)

    def entries(self):
        entries = front_decimator(self.samples[:self.used], self.gsm)
        if self.keep_entries is not None:
            if entries.shape[1] < self.keep_entries:
                raise ValueError("stream shorter than its kept entries")
            entries = entries[:, :self.keep_entries]
        return entries


class Action:
    def __init__(self, stream, offset, kind, *data):
        self.stream = stream
        self.offset = offset
        self.kind = kind
        self.data = data
        self.position = None


class Segment:
    def __init__(self, finger, start, delay, code, frame_count):
        self.finger = finger
        self.start = start
        self.end = None
        self.delay = delay
        self.code = code
        self.frame_counts = [frame_count]
        self.end_kind = "open"
        self.end_time = None


class Finger:
    def __init__(self):
        self.state = STATE_OFF
        self.delay = 0
        self.code = 0
        self.pending = None
        self.segment = None
        self.code_written = None


class EpochResult:
    pass


def chip_time(chip):
    return 4 * chip + 3.5


def fifo_rate(gsm):
    return 50.0 / (1.0833333 if gsm else 15.36)


def run_epoch(streams, actions, lag=0.0, num_fingers=NUM_FINGERS, deliver_after_end=True):
    result = EpochResult()
    result.warnings = []

    # front end and filter input
    umts = [stream for stream in streams if not stream.gsm]
    if any(stream.gsm for stream in streams[:len(umts)]):
        raise ValueError("UMTS streams must come first in an epoch")
    entry_sets = [stream.entries() for stream in streams]
    umts_entries = [entries for stream, entries in zip(streams, entry_sets) if not stream.gsm]
    if umts_entries:
        v_umts = half_band(np.concatenate(umts_entries, axis=1))
    else:
        v_umts = np.zeros((2, 0), dtype=np.int64)
    bases, counts = [], []
    entries_before = 0
    gsm_base = v_umts.shape[1]
    for stream, entries in zip(streams, entry_sets):
        if stream.gsm:
            bases.append(gsm_base)
            counts.append(entries.shape[1])
            gsm_base += entries.shape[1]
        else:
            start = entries_before // 2
            entries_before += entries.shape[1]
            bases.append(start)
            counts.append(entries_before // 2 - start)
    gsm_entries = [entries for stream, entries in zip(streams, entry_sets) if stream.gsm]
    v = np.concatenate([v_umts] + gsm_entries, axis=1)
    outputs = v.shape[1]
    umts_outputs = v_umts.shape[1]
    result.stream_bases = bases
    result.stream_outputs = counts
    result.outputs = outputs

    # action positions
    for action in actions:
        if action.stream < 0:
            action.position = -1.0
        else:
            offset = min(max(action.offset, 0.0), counts[action.stream])
            action.position = bases[action.stream] + offset
    ordered = sorted(actions, key=lambda action: action.position)

    # decode configuration words
    decoder = ConfigDecoder(num_fingers)
    events = []
    for action in ordered:
        if action.kind == "word":
            for decoded in decoder.push(*action.data):
                events.append((action.position, decoded))
        elif action.kind == "parser_reset":
            decoder.reset()
        else:
            events.append((action.position, (action.kind,) + action.data))

    # coefficient and gain schedules
    coefficient_set = [0] * 32
    gain = 0
    gsm_flag = 0
    change_points = [(0, list(coefficient_set), gain)]
    gsm_start = 0 if umts_outputs == 0 else None
    for position, event in events:
        start = max(0, int(np.ceil(position)))
        if event[0] == "coefficient":
            coefficient_set[event[1]] = event[2]
        elif event[0] == "mode":
            if event[1] and not gsm_flag:
                gsm_start = start
            gsm_flag = event[1]
            gain = event[2]
        else:
            continue
        change_points.append((start, list(coefficient_set), gain))
    y = np.zeros((2, outputs), dtype=np.int64)
    gains = np.zeros(outputs, dtype=np.int64)
    cache = {}
    for index, (start, taps_set, gain_value) in enumerate(change_points):
        stop = change_points[index + 1][0] if index + 1 < len(change_points) else outputs
        stop = min(stop, outputs)
        if stop <= start:
            continue
        key = tuple(taps_set)
        if key not in cache:
            cache[key] = fir(v, fir_taps(taps_set))
        y[:, start:stop] = cache[key][:, start:stop]
        gains[start:stop] = gain_value
    result.y = y
    result.coefficients = coefficient_set
    shift = gains + 4
    cut = (y + (np.left_shift(1, shift - 1))) >> shift
    chips_all = np.clip(cut, -127, 127)
    samples_all = saturate(cut, 16)
    chip_count = umts_outputs // 4
    chips = chips_all[:, :chip_count * 4].reshape(2, chip_count, 4)
    result.chips = chips
    result.chip_count = chip_count
    energy_blocks = power_blocks(y)
    result.energy_blocks = energy_blocks

    # chip timing and finger control
    fingers = [Finger() for _ in range(num_fingers)]
    segments = []
    code_enable = 0
    mask_timeline = [(-1.0, 0)]
    offset_pending = None
    ref_chip = 0
    frame_count = 0
    chip_refs = np.zeros(chip_count, dtype=np.int64)
    chip_frames = np.zeros(chip_count, dtype=np.int64)
    errors = 0
    statuses = []
    ready_events = []
    mode_word = 0

    def apply(position, event, chip):
        nonlocal code_enable, offset_pending, errors, mode_word
        kind = event[0]
        if kind == "mode":
            code_enable = event[3]
            mode_word = (event[1] << 24) | (event[2] << 16) | event[3]
            mask_timeline.append((position, code_enable))
        elif kind == "offset":
            offset_pending = event[1]
            if any(finger.state == STATE_RUNNING for finger in fingers):
                result.warnings.append("frame offset written while a finger runs")
        elif kind == "error":
            errors += 1
        elif kind == "finger":
            index, enable, delay, code = event[1:]
            finger = fingers[index]
            if not enable:
                if finger.state == STATE_RUNNING:
                    finger.segment.end = chip
                    finger.segment.end_kind = "disable"
                    finger.segment.end_time = position - 0.5
                    finger.segment = None
                finger.state = STATE_OFF
                finger.pending = None
                finger.delay, finger.code = delay, code
            elif finger.state == STATE_OFF:
                finger.delay, finger.code = delay, code
                finger.state = STATE_WAITING
                finger.code_written = chip if position >= 0 else None
            else:
                finger.pending = (delay, code)
                finger.code_written = chip if position >= 0 else None
        elif kind == "status":
            last_chip = chip - 1
            if last_chip >= 0:
                chip_word = (int(chip_frames[last_chip]) << 16) | int(chip_refs[last_chip])
            else:
                chip_word = None
            done = int(min(max(np.floor(position), 0), outputs))
            blocks = done // POWER_BLOCK
            power = int(energy_blocks[blocks - 1]) >> 8 if blocks > 0 else 0
            states = 0
            for index, finger in enumerate(fingers):
                states |= finger.state << (2 * index)
            statuses.append({
                "tag": event[1], "time": position - 0.5, "mode": mode_word,
                "chip": chip_word, "power": power & 0xFFFFFFFF, "errors": errors & 0xFFFF,
                "states": (num_fingers << 28) | states,
            })
        elif kind == "ready":
            ready_events.append((position - 0.5, event[1]))

    event_index = 0
    for chip in range(chip_count):
        while event_index < len(events) and events[event_index][0] <= 4 * chip + 3:
            apply(events[event_index][0], events[event_index][1], chip)
            event_index += 1

        if offset_pending is not None:
            ref_chip = offset_pending
            offset_pending = None
        elif chip > 0:
            ref_chip = (ref_chip + 1) % FRAME_CHIPS
        if ref_chip == 0:
            frame_count = (frame_count + 1) & 0xFFFF
        chip_refs[chip] = ref_chip
        chip_frames[chip] = frame_count

        for index, finger in enumerate(fingers):
            if finger.state == STATE_RUNNING:
                segment = finger.segment
                if (ref_chip - (finger.delay >> 2)) % FRAME_CHIPS == 0 and chip != segment.start:
                    if finger.pending is not None:
                        segment.end = chip
                        segment.end_kind = "pending"
                        finger.segment = None
                        finger.delay, finger.code = finger.pending
                        finger.pending = None
                        finger.state = STATE_WAITING
                    else:
                        segment.frame_counts.append(frame_count)
                if finger.state == STATE_RUNNING and (chip - segment.start) % FRAME_CHIPS != \
                        (ref_chip - (finger.delay >> 2)) % FRAME_CHIPS:
                    result.warnings.append(f"finger {index} chip index jumped at chip {chip}")
            if finger.state == STATE_WAITING:
                if finger.pending is not None and (ref_chip - (finger.delay >> 2)) % FRAME_CHIPS == 0:
                    finger.delay, finger.code = finger.pending
                    finger.pending = None
                if (ref_chip - (finger.delay >> 2)) % FRAME_CHIPS == 0:
                    if finger.code_written is not None:
                        if (chip - finger.code_written) * 21.7 < CODE_STEP_CYCLES:
                            result.warnings.append(f"finger {index} code written too late")
                    finger.state = STATE_RUNNING
                    finger.segment = Segment(index, chip, finger.delay, finger.code, frame_count)
                    segments.append(finger.segment)
    while event_index < len(events):
        apply(events[event_index][0], events[event_index][1], chip_count)
        event_index += 1
    for finger in fingers:
        if finger.segment is not None:
            finger.segment.end = chip_count
    result.chip_refs = chip_refs
    result.chip_frames = chip_frames
    result.errors = errors
    result.segments = segments

    # despreading and weighting per running segment
    combiner_events = []
    deliveries = []
    for segment in segments:
        segment_events, segment_deliveries = despread_segment(
            segment, chips, mask_timeline, lag, chip_count, deliver_after_end)
        combiner_events.extend(segment_events)
        deliveries.extend(segment_deliveries)
    result.deliveries = deliveries

    # combiner
    packets, hazards, dropped = combine(combiner_events)
    result.hazards = hazards
    result.clear_drops = dropped
    result.symbol_packets = packets

    # gsm sample packets
    sample_packets = []
    if gsm_start is not None and outputs > gsm_start:
        gsm_samples = samples_all[:, gsm_start:]
        for index in range((outputs - gsm_start) // 16):
            block = gsm_samples[:, 16 * index:16 * index + 16]
            words = [pack_pair(block[0, k], block[1, k]) for k in range(16)]
            sample_packets.append({"words": words, "time": gsm_start + 16 * index + 15.5})
    result.sample_packets = sample_packets
    result.gsm_start = gsm_start

    # output fifo and drops
    items = [(packet["time"], 0, 16, packet) for packet in packets]
    items += [(packet["time"], 1, 17, packet) for packet in sample_packets]
    items += [(status["time"], 2, REPLY_WORDS, status) for status in statuses]
    items.sort(key=lambda item: (item[0], item[1]))
    ready = True
    ready_index = 0
    ready_events.sort()
    occupancy = 0.0
    now = 0.0
    drops = 0
    rate = fifo_rate(bool(gsm_start is not None and gsm_start == 0))
    for time, kind, size, item in items:
        while ready_index < len(ready_events) and ready_events[ready_index][0] <= time:
            change_time, state = ready_events[ready_index]
            if ready:
                occupancy = max(0.0, occupancy - rate * (change_time - now))
            now = change_time
            ready = state
            ready_index += 1
        if ready:
            occupancy = max(0.0, occupancy - rate * (time - now))
        now = time
        free = FIFO_WORDS - occupancy
        if kind == 2:
            item["drops"] = drops & 0xFFFF
            if free < REPLY_WORDS:
                result.warnings.append(f"status reply {item['tag']:04x} waits for space")
            occupancy += REPLY_WORDS
            continue
        if free >= size + REPLY_WORDS:
            occupancy += size
            item["dropped"] = False
        else:
            drops += 1
            item["dropped"] = True
    result.drops = drops
    result.statuses = {status["tag"]: status for status in statuses}
    return result


def despread_segment(segment, chips, mask_timeline, lag, chip_count, deliver_after_end):
    events = []
    deliveries = []
    start, end = segment.start, segment.end
    length = end - start
    phase = segment.delay & 3
    finger = segment.finger
    events.append((chip_time(start) + 0.1, 0, "start", finger, 2400 * segment.frame_counts[0]))
    if length <= 0:
        events.append((chip_time(start) + 0.2, 2, "uncount", finger))
        return events, deliveries

    x_i = chips[0, start:end, phase]
    x_q = chips[1, start:end, phase]
    frame_chip = np.arange(length) % FRAME_CHIPS
    z_i, z_q = gold_code(segment.code)
    e_i, e_q = descramble(x_i, x_q, z_i[frame_chip], z_q[frame_chip])

    # pilots
    pilots = length // PILOT_CHIPS
    pilot_i = e_i[:pilots * PILOT_CHIPS].reshape(pilots, PILOT_CHIPS).sum(axis=1)
    pilot_q = e_q[:pilots * PILOT_CHIPS].reshape(pilots, PILOT_CHIPS).sum(axis=1)

    # data symbols
    symbols = max(0, (length - DELAY_CHIPS) // SYMBOL_CHIPS)
    last_time = None
    if symbols:
        data_i = e_i[:symbols * SYMBOL_CHIPS].reshape(symbols, SYMBOL_CHIPS)
        data_q = e_q[:symbols * SYMBOL_CHIPS].reshape(symbols, SYMBOL_CHIPS)
        sums_i = data_i @ OVSF_TABLE.T
        sums_q = data_q @ OVSF_TABLE.T
        # m = g div 256 for every symbol of a pilot period, so the pilot that
        # completes on the last chip of the period is not used for its last symbol
        pilot_index = np.arange(symbols) // (PILOT_CHIPS // SYMBOL_CHIPS)
        padded_i = np.concatenate([[0], pilot_i, [0]])
        padded_q = np.concatenate([[0], pilot_q, [0]])
        if pilot_index.max() + 2 > pilots:
            raise RuntimeError("pilot missing for a despread symbol")
        weight_i = channel_weight(padded_i[pilot_index], padded_i[pilot_index + 1], padded_i[pilot_index + 2])
        weight_q = channel_weight(padded_q[pilot_index], padded_q[pilot_index + 1], padded_q[pilot_index + 2])
        result_i, result_q = weighted(sums_i, sums_q, weight_i[:, None], weight_q[:, None])

        mask_positions = np.array([position for position, _ in mask_timeline])
        mask_values = [mask for _, mask in mask_timeline]
        for u in range(symbols):
            data_chip = start + DELAY_CHIPS + SYMBOL_CHIPS * u
            mask = mask_values[np.searchsorted(mask_positions, 4 * data_chip + 3, side="right") - 1]
            load_chip = data_chip + SYMBOL_CHIPS - 1
            time = chip_time(load_chip) + 4 * lag + 0.2
            if segment.end_kind == "disable" and time > segment.end_time:
                break
            if time > chip_time(chip_count - 1) + 1 and not deliver_after_end:
                break
            frame = (SYMBOL_CHIPS * u) // FRAME_CHIPS
            symbol = ((SYMBOL_CHIPS * u) % FRAME_CHIPS) // SYMBOL_CHIPS
            unwrapped = FRAME_SYMBOLS * segment.frame_counts[frame] + symbol
            values = np.zeros((NUM_CODES, 2), dtype=np.int64)
            for code in range(1, NUM_CODES + 1):
                if mask >> code & 1:
                    values[code - 1] = (result_i[u, code - 1], result_q[u, code - 1])
            events.append((time, 1, "deliver", finger, unwrapped, values, mask))
            deliveries.append({"finger": finger, "symbol": unwrapped, "values": values,
                               "mask": mask, "time": time,
                               "weight": (int(weight_i[u]), int(weight_q[u]))})
            last_time = time
    if segment.end_kind == "pending":
        # a stopped finger stays counted until its loaded results are sent
        stop = chip_time(end) - 0.5
        events.append((max(stop, last_time + 0.01 if last_time is not None else stop), 2, "uncount", finger))
    elif segment.end_kind == "disable":
        events.append((segment.end_time, 2, "uncount", finger))
    return events, deliveries


def combine(events):
    events = sorted(events, key=lambda event: (event[0], event[1]))
    counted = {}
    ram = np.zeros((PERIODS, NUM_CODES, 2), dtype=np.int64)
    owner = [None] * PERIODS
    clear_until = chip_time(0) + CLEAR_CYCLES / CORE_CYCLES_PER_CHIP * 4
    readout = None
    packets = []
    hazards = []
    dropped = []
    for event in events:
        time, _, kind, finger = event[:4]
        if kind == "start":
            unwrapped = event[4]
            if not counted:
                readout = unwrapped
            counted[finger] = unwrapped
        elif kind == "deliver":
            unwrapped, values = event[4], event[5]
            if time < clear_until:
                dropped.append(unwrapped)
            else:
                word = unwrapped % PERIODS
                if readout is not None and not 0 <= unwrapped - readout < PERIODS:
                    hazards.append(f"symbol {unwrapped} arrives with readout at {readout}")
                if owner[word] is not None and owner[word] != unwrapped:
                    hazards.append(f"symbols {owner[word]} and {unwrapped} share a word")
                owner[word] = unwrapped
                ram[word] = wrap(ram[word] + values, 16)
            if finger in counted:
                counted[finger] = unwrapped + 1
        elif kind == "uncount":
            counted.pop(finger, None)
            if not counted:
                ram[:] = 0
                owner = [None] * PERIODS
                clear_until = time + CLEAR_CYCLES / CORE_CYCLES_PER_CHIP * 4
                readout = None
        while counted and all(1 <= (nf - readout) % INDEX_MODULUS <= PASSED_LIMIT for nf in counted.values()):
            word = readout % PERIODS
            packets.append({"symbol": readout, "index": word, "values": ram[word].copy(),
                            "time": time, "fingers": len(counted)})
            ram[word] = 0
            owner[word] = None
            readout += 1
    return packets, hazards, dropped


# packet words

def symbol_packet_words(sequence, packet):
    header = (TYPE_SYMBOLS << 28) | (15 << 16) | ((sequence & 0xFF) << 8) | (packet["index"] & 0x3F)
    values = packet["values"]
    return [header] + (((values[:, 0] & 0xFFFF) << 16) | (values[:, 1] & 0xFFFF)).tolist()


def sample_packet_words(sequence, packet):
    header = (TYPE_SAMPLES << 28) | (16 << 16) | ((sequence & 0xFF) << 8)
    return [header] + list(packet["words"])


def status_words(status, drops):
    return [
        status["mode"] & 0x010FFFFE,
        status["chip"],
        status["power"],
        ((drops & 0xFFFF) << 16) | status["errors"],
        status["states"],
    ]
