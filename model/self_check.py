import sys

import numpy as np

import unzha_model as model

failures = []


def check(name, got, expected):
    got = [int(value) for value in np.ravel(got)]
    expected = [int(value) for value in np.ravel(expected)]
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {expected}")
    else:
        print(f"ok   {name}")


# half-band, one sample of d = 1 at x[1]
umts = np.zeros((12, 2), dtype=np.int64)
umts[1, 0] = 1
check("half-band impulse", model.front_decimator(umts, gsm=False)[0], [2, -12, 75, 75, -12, 2])

# half-band clipping at output 5
worst = np.zeros((12, 2), dtype=np.int64)
worst[:, 0] = [0, 7, 0, -8, 0, 7, 7, 7, 0, -8, 0, 7]
check("half-band saturation", model.front_decimator(worst, gsm=False)[0, 5], [2047])

# cic step, binomial sums of the integrators
ones = np.ones(60, dtype=np.int64)
check("cic step", model.cic(ones), [4368, 76440, 210288, 248040, 248832])
check("cic step >> 10", model.cic(ones) >> 10, [4, 74, 205, 242, 243])
check("cic full scale with wrapping", model.cic(-8 * ones)[4] >> 10, [-1944])

# gold code 0, first six chips
z_i, z_q = model.gold_code(0)
check("gold zI", z_i[:6], [0, 1, 1, 1, 1, 1])
check("gold zQ", z_q[:6], [0, 0, 0, 0, 0, 1])

# rotated descrambling of x = 10 - 3j
x_i, x_q = np.full(4, 10), np.full(4, -3)
e_i, e_q = model.descramble(x_i, x_q, np.array([0, 0, 1, 1]), np.array([0, 1, 0, 1]))
check("descramble I", e_i, [10, 3, -3, -10])
check("descramble Q", e_q, [-3, 10, -10, 3])

# a few chips through a finger: pilot sum over chips 0 to 5 of code 0
e_i, e_q = model.descramble(np.full(6, 10), np.full(6, -3), z_i[:6], z_q[:6])
check("pilot partial sum", [e_i.sum(), e_q.sum()], [-12, -40])

# despreading e = (t + 1) - j over one symbol
chips_i = np.arange(1, 17)
chips_q = -np.ones(16, dtype=np.int64)
sums_i = model.OVSF_TABLE @ chips_i
sums_q = model.OVSF_TABLE @ chips_q
check("despread code 1", [sums_i[0], sums_q[0]], [-64, 0])
check("despread code 8", [sums_i[7], sums_q[7]], [-8, 0])
check("despread code 15", [sums_i[14], sums_q[14]], [0, 0])

# channel weight and conjugate weighting
check("weight", [model.channel_weight(300, 250, -20), model.channel_weight(-70, 10, 5)], [8, -1])
check("weighting", model.weighted(-64, 0, 100, -50), [-7, -4])

# gain cut
y = np.array([1000, -1000, 5000, -5000])
check("chip gain cut", model.chip_value(y, 0), [63, -62, 127, -127])
check("sample gain cut", model.sample_value(np.array([600000, -24]), 0), [32767, -1])

# combiner: two fingers on period 2400, readout after both passed it
events = [
    (1.0, 0, "start", 0, 2400),
    (1.1, 0, "start", 1, 2400),
    (500.0, 1, "deliver", 0, 2400, np.array([[1, 2]] * 15)),
    (510.0, 1, "deliver", 0, 2401, np.array([[5, 5]] * 15)),
    (520.0, 1, "deliver", 1, 2400, np.array([[10, 20]] * 15)),
]
packets, hazards, _ = model.combine(events)
check("combiner readout", [packets[0]["symbol"], packets[0]["index"], len(packets)], [2400, 32, 1])
check("combiner sum", packets[0]["values"][0], [11, 22])

# zQ taps against z(i + 131072), x and y advanced by brute force
span = model.FRAME_CHIPS + model.CODE_STEP_CYCLES
x = model.x_sequence(131072 + span + 16).astype(np.int64)
y = model.y_sequence(131072 + span + 16).astype(np.int64)
taps_x = np.zeros(span, dtype=np.int64)
for tap in model.ZQ_X_TAPS:
    taps_x ^= x[tap:tap + span]
taps_y = np.zeros(span, dtype=np.int64)
for tap in model.ZQ_Y_TAPS:
    taps_y ^= y[tap:tap + span]
check("zQ x taps", [np.count_nonzero(taps_x != x[131072:131072 + span])], [0])
check("zQ y taps", [np.count_nonzero(taps_y != y[131072:131072 + span])], [0])

if failures:
    print(f"{len(failures)} failed")
    sys.exit(1)
print("all passed")
