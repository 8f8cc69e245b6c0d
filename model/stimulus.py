import math

import numpy as np

import unzha_model as model

MOD_SAMPLES_PER_CHIP = 16
GSM_SAMPLES_PER_SYMBOL = 96
ROLLOFF = 0.22
CPICH_SYMBOL = 1 + 1j

# the filter chain centres FIR output n on modulator sample 4n - 136, of which
# 4 samples come from the first half-band, 8 from the second and 124 from the
# FIR
CHAIN_DELAY = 136


def root_raised_cosine(samples_per_chip, span_chips, rolloff=ROLLOFF):
    t = np.arange(-span_chips * samples_per_chip, span_chips * samples_per_chip + 1) / samples_per_chip
    h = np.empty_like(t)
    for index, value in enumerate(t):
        if abs(value) < 1e-12:
            h[index] = 1 - rolloff + 4 * rolloff / math.pi
        elif abs(abs(value) - 1 / (4 * rolloff)) < 1e-9:
            h[index] = rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                                 + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
        else:
            h[index] = (math.sin(math.pi * value * (1 - rolloff))
                        + 4 * rolloff * value * math.cos(math.pi * value * (1 + rolloff))) \
                / (math.pi * value * (1 - (4 * rolloff * value) ** 2))
    return h


def quantize_taps(h):
    taps = np.round(h / np.max(np.abs(h)) * 2047).astype(np.int64)
    return [int(value) for value in np.clip(taps, -2048, 2047)]


def umts_coefficients():
    h = root_raised_cosine(4, 7.75)
    return quantize_taps(h)[:32]


def gsm_coefficients():
    k = np.arange(63) - 31
    cutoff = 0.16
    h = 2 * cutoff * np.sinc(2 * cutoff * k) * np.hamming(63)
    return quantize_taps(h)[:32]


def sigma_delta(u):
    # second-order error feedback, with the error clipped so that an overload
    # cannot make the loop run away
    output = []
    error_1 = error_2 = 0.0
    for value in u.tolist():
        wanted = value - 2 * error_1 + error_2
        level = math.floor(wanted + 0.5)
        level = 7 if level > 7 else (-8 if level < -8 else level)
        error = level - wanted
        error = 1.5 if error > 1.5 else (-1.5 if error < -1.5 else error)
        error_2, error_1 = error_1, error
        output.append(level)
    return np.array(output, dtype=np.int64)


def modulate(signal):
    samples = np.empty((len(signal), 2), dtype=np.int64)
    samples[:, 0] = sigma_delta(signal.real)
    samples[:, 1] = sigma_delta(signal.imag)
    return samples


def fft_convolve(a, b):
    size = len(a) + len(b) - 1
    n = 1 << (size - 1).bit_length()
    return np.fft.ifft(np.fft.fft(a, n) * np.fft.fft(b, n))[:size]


class Path:
    def __init__(self, delay, gain, start=None, stop=None):
        self.delay = delay
        self.gain = gain
        self.start = start
        self.stop = stop


# transmitted chips are counted from the chip whose reference index is 0
class Downlink:
    def __init__(self, code_number, frame_start_chip, seed, cpich_share=0.1):
        self.code_number = code_number
        self.frame_start_chip = frame_start_chip
        self.rng = np.random.default_rng(seed)
        self.cpich_share = cpich_share
        self.symbols = {}

    def symbol_block(self, first, last):
        count = last - first + 1
        data = (self.rng.choice([-1, 1], size=(count, model.NUM_CODES))
                + 1j * self.rng.choice([-1, 1], size=(count, model.NUM_CODES)))
        for index in range(count):
            self.symbols[first + index] = data[index]
        return data

    def pulse_centre(self, chip):
        return MOD_SAMPLES_PER_CHIP * (self.frame_start_chip + chip) - CHAIN_DELAY

    def received(self, length, paths, level, snr_db, level_profile=None):
        span = 8
        pulse = root_raised_cosine(MOD_SAMPLES_PER_CHIP, span)
        half = span * MOD_SAMPLES_PER_CHIP
        longest = max(path.delay for path in paths)
        first_chip = math.floor((-half - self.pulse_centre(0) - 4 * longest) / MOD_SAMPLES_PER_CHIP) - 2
        last_chip = math.ceil((length + half - self.pulse_centre(0)) / MOD_SAMPLES_PER_CHIP) + 2
        first_symbol = first_chip // model.SYMBOL_CHIPS
        last_symbol = last_chip // model.SYMBOL_CHIPS
        first_chip = first_symbol * model.SYMBOL_CHIPS
        last_chip = last_symbol * model.SYMBOL_CHIPS + model.SYMBOL_CHIPS - 1
        data = self.symbol_block(first_symbol, last_symbol)

        # spread, scramble and shape
        chips = np.arange(first_chip, last_chip + 1)
        ovsf = model.OVSF_TABLE[:, chips % model.SYMBOL_CHIPS].T
        symbols = data[(chips - first_chip) // model.SYMBOL_CHIPS]
        cpich = math.sqrt(self.cpich_share / 2)
        traffic = math.sqrt((1 - self.cpich_share) / (2 * model.NUM_CODES))
        spread = cpich * CPICH_SYMBOL + traffic * np.sum(symbols * ovsf, axis=1)
        z_i, z_q = model.gold_code(self.code_number)
        frame_chip = chips % model.FRAME_CHIPS
        scrambling = (1 - 2 * z_i[frame_chip].astype(float)) + 1j * (1 - 2 * z_q[frame_chip].astype(float))
        impulses = np.zeros(len(chips) * MOD_SAMPLES_PER_CHIP, dtype=complex)
        impulses[::MOD_SAMPLES_PER_CHIP] = spread * scrambling / math.sqrt(2)
        shaped = fft_convolve(impulses, pulse)
        origin = self.pulse_centre(first_chip) - half

        # channel
        signal = np.zeros(length, dtype=complex)
        times = np.arange(length)
        for path in paths:
            index = times - 4 * path.delay - origin
            if index.min() < 0 or index.max() >= len(shaped):
                raise ValueError("stimulus too short for a path")
            contribution = path.gain * shaped[index]
            if path.start is not None:
                contribution[times < path.start] = 0
            if path.stop is not None:
                contribution[times >= path.stop] = 0
            signal += contribution
        power = np.mean(np.abs(signal) ** 2) / 2
        noise = math.sqrt(power / 10 ** (snr_db / 10) * MOD_SAMPLES_PER_CHIP)
        signal += noise * (self.rng.standard_normal(length) + 1j * self.rng.standard_normal(length))
        signal *= level / math.sqrt(power)
        if level_profile is not None:
            signal *= level_profile
        return modulate(signal)

    def symbol(self, transmitted_symbol):
        return self.symbols.get(transmitted_symbol)


def gmsk(length, seed, level, snr_db=30.0):
    rng = np.random.default_rng(seed)
    symbols = length // GSM_SAMPLES_PER_SYMBOL + 8
    bits = rng.choice([-1.0, 1.0], size=symbols)
    bandwidth_time = 0.3
    t = (np.arange(-2 * GSM_SAMPLES_PER_SYMBOL, 2 * GSM_SAMPLES_PER_SYMBOL + 1)) / GSM_SAMPLES_PER_SYMBOL
    sigma = math.sqrt(math.log(2)) / (2 * math.pi * bandwidth_time)
    gaussian = np.exp(-t ** 2 / (2 * sigma ** 2))
    gaussian /= gaussian.sum()
    nrz = np.repeat(bits, GSM_SAMPLES_PER_SYMBOL)
    frequency = np.convolve(nrz, gaussian, mode="same")
    phase = np.cumsum(frequency) * (math.pi / 2) / GSM_SAMPLES_PER_SYMBOL
    baseband = np.exp(1j * phase[:length])
    noise = math.sqrt(10 ** (-snr_db / 10) * GSM_SAMPLES_PER_SYMBOL / 8)
    signal = baseband + noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return modulate(level * signal), baseband
