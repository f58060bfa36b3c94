#!/usr/bin/env python3
# Top-level testbench vectors

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))

from model import fp, lnu_model  # noqa: E402

CASES = Path(__file__).resolve().parent
SCRIPT = "tests/cases/generate.py"
SIZE_LIMIT = 8 * 1024 * 1024

FORWARD = 0
BACKWARD = 1
EPSILON = 0x3727C5AC

ROW_WORDS = 16
STREAMS = ("act", "res", "sum", "norm", "rout")

# Row record flags
FLAG_RESTART = 1


class Run:
    """Rows of one testbench run, with the parameter memory they see."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.config = {"mode": FORWARD, "width": 1024, "rate": 0, "seed": 0, "step": 0, "epsilon": EPSILON}
        self.gamma = [None] * lnu_model.MAX_WIDTH
        self.beta = [None] * lnu_model.MAX_WIDTH
        self.rows = []
        self.results = []
        self.beats = {stream: [] for stream in STREAMS}
        self.next_flags = 0

    def set(self, **changes):
        self.config.update(changes)

    def restart(self):
        """Mark the next row as the point where the sources restart after a core reset."""
        self.next_flags |= FLAG_RESTART

    # Value generation

    def bf16(self, mean, deviation):
        return fp.bf16_from_float(self.random.gauss(mean, deviation))

    def wide(self):
        """A BF16 value of random sign and mantissa, its exponent spread over 2**-12 to 2**6."""
        exponent = 127 + self.random.randint(-12, 6)
        return self.random.getrandbits(1) << 15 | exponent << 7 | self.random.getrandbits(7)

    def bimodal(self, mean, deviation):
        """Half the values far from zero and half very small, so that sums align far apart."""
        if self.random.getrandbits(1):
            return self.bf16(mean + self.random.choice((-40.0, 40.0)), deviation)
        return self.bf16(0.0, deviation * 2.0 ** -9)

    def values(self, width, profile, mean=0.0, deviation=1.0):
        if profile == "constant":
            value = self.bf16(mean, deviation)
            return [value] * width
        if profile == "wide":
            return [self.wide() for _ in range(width)]
        if profile == "balanced":
            # Every accumulator sees one value, so the statistics come out exact
            value = fp.bf16_from_float(mean)
            return [value if element // 8 % 2 == 0 else value ^ 0x8000 for element in range(width)]
        if profile == "huge":
            deviation *= 1e25
        if profile == "bimodal":
            return [self.bimodal(mean, deviation) for _ in range(width)]
        row = [self.bf16(mean, deviation) for _ in range(width)]
        if profile == "special":
            # Mix in zeros of both signs, denormals and tiny normals
            for index in self.random.sample(range(width), width // 4):
                row[index] = self.random.choice([0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x0055])
        return row

    def token(self):
        return self.random.getrandbits(32)

    # Rows

    def param(self, gamma=None, beta=None):
        width = self.config["width"]
        if gamma is None:
            gamma = [self.bf16(1.0, 0.25) for _ in range(width)]
            beta = [self.bf16(0.0, 0.5) for _ in range(width)]
        self.gamma[:width] = gamma
        self.beta[:width] = beta
        values = gamma + beta
        record = self.record(kind=1, token=self.token())
        self.add_beats("act", values)
        self.rows.append(record)

    def data(self, profile="normal", fault_beat=None, fault_streams=0, offset=0.0, act_offset=0.0, aligned=None,
             patch=None):
        config = dict(self.config)
        width = config["width"]
        token = self.token()
        gamma = self.gamma[:width]
        if None in gamma:
            raise ValueError("%s: row %d reads gamma that no parameter row wrote" % (self.name, len(self.rows)))

        if config["mode"] == FORWARD:
            x = self.values(width, profile, act_offset, 1.0)
            r = self.values(width, profile, offset, 2.0)
            if profile == "ties":
                self.tie_partners(x, r)
            inputs = {"act": x, "res": r}
            self.apply(inputs, patch)
            result = lnu_model.forward_row(config, token, x, r, gamma, self.beta[:width])
            self.results.append(result)
        else:
            dy = self.values(width, profile, act_offset, 0.5)
            gr = self.values(width, profile, 0.0, 0.25)
            h = self.values(width, profile, offset, 1.5)
            if aligned:
                self.align_gradient(dy, gr, h, gamma, offset, *aligned)
            inputs = {"act": dy, "res": gr, "sum": h}
            self.apply(inputs, patch)
            result = lnu_model.backward_row(config, token, dy, gr, h, gamma)
            self.results.append(result)

        record = self.record(kind=0, token=token, fault_beat=fault_beat, fault_streams=fault_streams)
        for stream, values in inputs.items():
            self.add_beats(stream, values)
        self.add_beats("norm", result["norm"])
        self.add_beats("rout", result["res"])
        self.rows.append(record)

    @staticmethod
    def align_gradient(dy, gr, h, gamma, offset, slope, intercept):
        """Make g nearly linear in h and gr zero, so that the pass-2 gradient cancels to a small residue."""
        for index, value in enumerate(h):
            scale = fp.bf16_to_float(gamma[index])
            if scale != 0.0:
                dy[index] = fp.bf16_from_float((slope * (fp.bf16_to_float(value) - offset) + intercept) / scale)
            gr[index] = 0

    @staticmethod
    def tie_partners(x, r):
        """Give every even element a residual of half a BF16 step of x, so that x + r rounds on a tie."""
        for index in range(0, len(x), 2):
            exponent = (x[index] >> 7) & 0xFF
            if 9 <= exponent <= 254:
                r[index] = (x[index] & 0x8000) | (exponent - 8) << 7

    @staticmethod
    def apply(inputs, patch):
        """Overwrite single input elements, given as {stream: {element: value}}."""
        for stream, values in (patch or {}).items():
            for element, value in values.items():
                inputs[stream][element] = value

    def record(self, kind, token, fault_beat=None, fault_streams=0):
        config = self.config
        flags = self.next_flags
        self.next_flags = 0
        return [
            kind,
            config["mode"],
            config["width"],
            config["rate"],
            config["seed"] & 0xFFFFFFFF,
            config["seed"] >> 32,
            config["step"],
            config["epsilon"],
            token,
            len(self.beats["act"]),
            len(self.beats["res"]),
            len(self.beats["sum"]),
            len(self.beats["norm"]),
            0 if fault_beat is None else fault_beat + 1,
            fault_streams,
            flags,
        ]

    def add_beats(self, stream, values):
        for start in range(0, len(values), 16):
            word = 0
            for index, value in enumerate(values[start:start + 16]):
                word |= (value & 0xFFFF) << (16 * index)
            self.beats[stream].append(word)

    # Output

    def write(self, folder):
        folder = folder / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = "// %s: run %s, written by %s\n"

        # Row table: a run header, then a record for each row
        lines = [header % ("rows", self.name, SCRIPT)]
        totals = [len(self.rows)] + [len(self.beats[stream]) for stream in STREAMS]
        lines += ["%08x\n" % word for word in totals + [0] * (ROW_WORDS - len(totals))]
        for index, record in enumerate(self.rows):
            kind = "param" if record[0] else ("backward" if record[1] else "forward")
            lines.append("// row %d %s width %d\n" % (index, kind, record[2]))
            lines += ["%08x\n" % word for word in record]
        (folder / "rows.hex").write_text("".join(lines))

        # Beats, 16 elements a line, element 0 in the low bits
        for stream in STREAMS:
            lines = [header % (stream, self.name, SCRIPT)]
            lines += ["%064x\n" % word for word in self.beats[stream]]
            (folder / ("%s.hex" % stream)).write_text("".join(lines))


# Runs

def forward(run):
    run.set(mode=FORWARD, width=8192, rate=6554, seed=0x0123456789ABCDEF, step=7)
    run.param()
    for width, profile in ((64, "special"), (128, "wide"), (1024, "normal"), (8192, "normal")):
        run.set(width=width)
        run.data(profile, offset=3.0)

    # A large residual offset, so that small errors in the mean show
    run.data(offset=1000.0)


def backward(run):
    run.set(mode=BACKWARD, width=8192, rate=13107, seed=0xFEDCBA9876543210, step=11)
    run.param()
    run.set(width=64)
    run.data("special", offset=1.0)

    # Gradients near their mean, then over a wide range
    run.set(width=256)
    run.data(offset=1.0, act_offset=2.0)
    run.set(width=1024)
    run.data("wide")
    run.set(width=8192)
    run.data(offset=1.0, act_offset=-0.5)

    # Gradients along the normalized input, which pass 2 cancels, the second close to its mean
    run.set(rate=0)
    run.data(offset=20.0, aligned=(0.75, 0.1))
    run.set(width=2048)
    run.data(offset=20.0, aligned=(0.05, 4.0))


def widths(run):
    run.set(mode=FORWARD, width=8192, rate=0, seed=0x5EED0000CAFE0001, step=1)
    run.param()
    for width, profile in ((192, "ties"), (4160, "normal"), (64, "constant"), (640, "special")):
        run.set(width=width)
        run.data(profile, offset=50.0 if width == 4160 else 0.0)

    # Backward after a mode change
    run.set(mode=BACKWARD, width=8192, rate=32768, epsilon=0x3A83126F)
    run.data(act_offset=0.7)
    run.set(width=320)
    run.data("wide")

    # Infinities and NaNs in the residual gradient stay in their own elements
    run.set(width=64)
    special = {element: (0x7FC1, 0x7F80, 0xFF80, 0xFFFF)[element // 8 % 4] for element in range(32)}
    run.data(patch={"res": special})

    # A NaN and an infinity in the output gradient, then a co-moment beyond the FP32 range
    run.data(patch={"act": {0: 0x7FC0, 8: 0xFF80}})
    run.data("huge")

    # A new parameter prefix
    run.set(width=576)
    run.param()
    run.data()
    run.set(width=192)
    run.data()

    # Forward over old and new parameters
    run.set(mode=FORWARD, width=8192, rate=65535, epsilon=EPSILON)
    run.data()
    run.set(width=1088, rate=100)
    run.data("wide")

    # An infinite residual, a NaN residual and a variance beyond the FP32 range
    run.set(width=64)
    run.data(patch={"res": {4: 0x7F80}})
    run.data(patch={"res": {13: 0x7F81}})
    run.data("huge")

    # Exact BF16 ties at norm_out, special epsilons, overflows and the rate extremes
    special_values(run)


def backpressure(run):
    run.set(mode=FORWARD, width=8192, rate=20000, seed=0x00000000FFFFFFFF, step=3)
    run.param()
    run.data()
    for width, profile in ((1024, "wide"), (64, "bimodal"), (512, "bimodal"), (64, "special")):
        run.set(width=width)
        run.data(profile)
    run.set(mode=BACKWARD, width=2048, rate=40000)
    run.data(offset=20.0, aligned=(0.75, 0.1))
    for width, profile in ((256, "wide"), (64, "bimodal"), (64, "normal"), (1024, "bimodal")):
        run.set(width=width)
        run.data(profile)


def narrow_after_wide(run):
    run.set(mode=FORWARD, width=8192, rate=30000, seed=0x1111222233334444, step=9)
    run.param()
    run.data()
    run.set(width=64)
    run.data()
    run.set(seed=0x5555666677778888, step=10)
    run.data()


def core_reset(run):
    run.set(mode=BACKWARD, width=1024, rate=5000, seed=0x0BADC0DE12345678, step=20)
    run.param()
    for _ in range(5):
        run.data()

    # First restart, after a long reset
    run.set(step=21)
    run.restart()
    run.param()
    run.data()
    run.set(width=256)
    run.data()
    run.data()
    run.data()

    # Second restart, after a one-cycle pulse
    run.restart()
    run.param()
    run.data()
    run.data()

    # Third restart, after a reset in the middle of a parameter row
    run.set(width=512)
    run.param()
    run.restart()
    run.param()
    run.data()
    run.data()


def axi_reset(run):
    run.set(mode=FORWARD, width=1024, rate=7000, seed=0xA5A5A5A55A5A5A5A, step=33, epsilon=0x3C23D70A)
    run.param()
    for _ in range(3):
        run.data()
    run.set(mode=BACKWARD, width=256, rate=12000, seed=0x0000000100000002, step=34, epsilon=EPSILON)
    run.data()
    run.data()


def registers(run):
    run.set(mode=FORWARD, width=256, rate=1000, seed=0x1234567800000001, step=5)
    run.param()
    run.data()

    # Starts between the two seed writes, so it keeps the old seed
    run.data()
    run.set(seed=0x9ABCDEF0FFFFFFFE)
    run.data()

    # After a refused commit
    run.data()

    # Last mismatches: early on act_in, missing on res_in
    run.data(fault_beat=1, fault_streams=1)
    run.data(fault_beat=15, fault_streams=2)

    # Run bit cleared and set again
    run.data()


def replay(run):
    run.set(mode=BACKWARD, width=256, rate=16384, seed=0x0000000000000001, step=100)
    run.param()
    keys = [
        {},
        {"step": 101},
        {"seed": 0x0000000100000001},
        {"rate": 49152},
        {"step": 102, "seed": 0x8000000000000000},
        {"rate": 1},
        {"step": 0xFFFFFFFF, "rate": 65535},
        {"seed": 0xFFFFFFFFFFFFFFFF, "rate": 30000},
    ]
    for index, key in enumerate(keys):
        run.set(**key)
        run.data("bimodal" if index % 3 == 2 else "normal", offset=8.0 * (index % 2),
                 aligned=(0.1, 2.0) if index % 2 else None)


def workload(run):
    run.set(mode=FORWARD, width=8192, rate=6554, seed=0x243F6A8885A308D3, step=1)
    run.param()
    for index in range(5):
        run.data(offset=1000.0 if index % 2 else 1.0)


def sustained_512(run):
    run.set(mode=FORWARD, width=512, rate=6554, seed=0x13198A2E03707344, step=2)
    run.param()

    # A burst of narrow rows into an empty unit
    run.set(width=64)
    for _ in range(8):
        run.data()

    # Rows for the figure
    run.set(width=512)
    for _ in range(12):
        run.data()


def joint_reset(run):
    run.set(mode=FORWARD, width=512, rate=9000, seed=0x5151A0A0C3C30F0F, step=40)
    run.param()
    for _ in range(4):
        run.data()

    # First restart, reset right after a clk_axi edge
    run.restart()
    run.param()
    for _ in range(4):
        run.data()

    # Second restart, reset one clk cycle later
    run.set(step=41)
    run.restart()
    run.param()
    run.data()
    run.data()

    # Restart after the single-domain and STATUS resets
    run.set(mode=BACKWARD, width=256, rate=20000, seed=0x7777000011112222, step=60)
    run.restart()
    run.param()
    run.data()


def tie_parameters(run):
    """Gamma and beta that put y of a balanced row of 1.0 exactly halfway between two BF16 values."""
    width = run.config["width"]
    x = run.values(width, "balanced", 0.0)
    r = run.values(width, "balanced", 1.0)
    ones = [fp.bf16_from_float(1.0)] * width
    stats = lnu_model.forward_row(dict(run.config), 0, x, r, ones, [0] * width)
    gamma = []
    beta = []
    for element in range(width):
        xhat = fp.to_float(fp.fmul(fp.fsub(stats["h"][element], stats["mean"]), stats["rstd"]))

        # Signed zeros on both operands of the last add
        if element % 16 == 5:
            gamma.append(run.random.choice((0x0000, 0x8000)))
            beta.append(run.random.choice((0x0000, 0x8000)))
            continue

        # An odd number of half steps of beta, of either sign
        exponent = run.random.randint(-4, 4)
        value = run.random.choice((-1, 1)) * (1 + run.random.getrandbits(7) / 128) * 2.0 ** exponent
        offset = run.random.choice((-1, 1)) * run.random.choice((1, 3, 5)) * 2.0 ** (exponent - 8)
        beta.append(fp.bf16_from_float(value))
        gamma.append(fp.bf16_from_float(offset / xhat))
    return gamma, beta


def count_ties(values):
    """Count FP32 results exactly halfway between BF16 values, with an even and with an odd lower neighbour."""
    ties = [0, 0]
    for value in values:
        if value & 0xFFFF == 0x8000 and (value >> 23) & 0xFF != 0xFF:
            ties[value >> 16 & 1] += 1
    return ties


def special_values(run):
    run.set(mode=FORWARD, width=256, rate=0, seed=0x0F1E2D3C4B5A6978, step=77, epsilon=0x40400000)

    # Ties at norm_out: a balanced row of 1.0 has mean 0 and, with epsilon 3, rstd 0.5
    gamma, beta = tie_parameters(run)
    run.param(gamma, beta)
    run.data("balanced", offset=1.0)
    for lane in range(lnu_model.LANES):
        even, odd = count_ties(run.results[-1]["y"][lane::lnu_model.LANES])
        if even < 4 or odd < 4:
            raise SystemExit("%s: lane %d of the tie row holds %d even and %d odd ties" % (run.name, lane, even, odd))
    run.data("ties")

    # Radicands of zero, below zero, infinite and NaN
    for epsilon in (0x00000000, 0xC47A0000, 0x7F800000, 0x7FA00000):
        run.set(epsilon=epsilon)
        if epsilon == 0:
            run.data("balanced", offset=0.0)
        else:
            run.data()
    run.set(epsilon=EPSILON)

    # NaN and infinities in the activation, all kept; a sum that rounds to an infinite BF16
    run.data(patch={"act": {3: 0x7FC0}})
    run.data(patch={"act": {11: 0xFF80, 12: 0x7F80}})
    run.data(patch={"act": {19: 0x7F80}})
    run.data(patch={"act": {7: 0x7F7F, 40: 0xFF7F}, "res": {7: 0x7B00, 40: 0xFB00}})

    # Rates at both ends
    run.set(rate=65535)
    run.data("wide")
    run.set(rate=1)
    run.data("special")

    # Backward: NaN and infinity in h, infinity times a zero gamma, zero variance
    run.set(mode=BACKWARD, rate=0)
    run.data(patch={"sum": {5: 0x7FC0}})
    run.data(patch={"sum": {21: 0xFF80}})
    run.data(patch={"act": {5: 0x7F80}})
    run.set(epsilon=0)
    run.data("balanced", act_offset=1.0)

    # Residual gradients that overflow once scaled by 2
    run.set(rate=32768, epsilon=EPSILON)
    run.data(patch={"res": {element: (0x7F00, 0xFF00, 0x7F7F, 0xFF7F)[element % 4] for element in range(0, 256, 9)}})


RUNS = [forward, backward, widths, backpressure, narrow_after_wide, core_reset, axi_reset, registers, replay,
        workload, sustained_512, joint_reset]


def build(folder):
    total = 0
    for number, builder in enumerate(RUNS):
        run = Run(builder.__name__, 1000 + number)
        builder(run)
        run.write(folder)
        size = sum(path.stat().st_size for path in (folder / run.name).iterdir())
        total += size
        print("%-18s %3d rows %8d bytes" % (run.name, len(run.rows), size), flush=True)
    print("total %d bytes" % total, flush=True)
    if total > SIZE_LIMIT:
        raise SystemExit("vectors exceed %d bytes" % SIZE_LIMIT)


def check():
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        build(scratch)
        differ = []
        for folder in sorted(scratch.iterdir()):
            for path in sorted(folder.iterdir()):
                committed = CASES / folder.name / path.name
                if not committed.exists() or not filecmp.cmp(path, committed, shallow=False):
                    differ.append(str(committed.relative_to(REPO)))
        if differ:
            for name in differ:
                print("differs: %s" % name)
            raise SystemExit("%d vector files differ from the model" % len(differ))
        print("vectors match the model")


def main():
    parser = argparse.ArgumentParser(description="Write the top-level testbench vectors from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    arguments = parser.parse_args()
    if arguments.check:
        check()
    else:
        build(CASES)


if __name__ == "__main__":
    main()
