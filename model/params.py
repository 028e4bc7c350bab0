"""Constants of the model, mirrored from package txrs_pkg."""

FARROW_ORDER = 3

OUTPUTS = 32
LANES = 4
SAMPLE_BITS = 8
MU_BITS = 7

ACC_BITS = 37
ACC_MASK = (1 << ACC_BITS) - 1
WORD_COUNT_BITS = 11
STEP_MIN = 1 << 31
STEP_MAX = (1 << 32) - 1
STEP_RESET = 0xE6666666

FIFO_DEPTH = 128
FIFO_PTR_MOD = 256
HOST_READY_MAX_FILL = 123
BO_DEPTH_RESET = 64
BO_DEPTH_MIN = 4
BO_DEPTH_MAX = 120

INTERVAL = 1024
STEP_APPLY_CYCLE = 768
BANK_BUILD_CYCLES = 40
# a snapshot lands within 40 cycles and the filter needs fewer than 64
UPDATE_DONE_CYCLE = 104

E_BITS = 48
I_BITS = 88
WINDUP_LIMIT = 1 << 83
Q_LIMIT = 1 << 19
LOCK_THRESH_RESET = 0x00010000
LOCK_COUNT_RESET = 16

# The specification scales P by 2^24 and J by 1. With 16-bit mantissas that
# caps the loop at about 0.006 Hz, so the model lifts them by 2^40 and 2^24
# (see model/README.rst). Set 24 and 0 to get the formulas as printed.
P_GAIN_LIFT = 40
I_GAIN_LIFT = 24

# lane clocks of each speed grade, by rate
GRADES = {
    "release": {"full": 1.35e9, "reduced": 1.08e9},
    "g15": {"full": 1.5e9, "reduced": 1.08e9},
}
LANE_CLOCK_HZ = GRADES["release"]
HOST_CLOCK_HZ = 1.4e9
RATES = ("full", "reduced")
