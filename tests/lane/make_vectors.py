#!/usr/bin/env python3
"""Lane testbench vectors.

Plays the top for one lane: schedules rows, broadcast words and advances by
the specification's rules between the top and the lanes, and writes the
lane's own command channel cycle by cycle together with the responses that
the reference model expects.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fp  # noqa: E402
from model import lnu_model  # noqa: E402

# Command channel layout of the shared package
CMD_P1_VALID = 0
CMD_P1_FIRST = 1
CMD_P1_LAST = 2
CMD_P1_KIND = 3
CMD_P1_ROW = 5
CMD_P1_A = 6
CMD_P1_B = 22
CMD_P1_C = 38
CMD_P2_ADV = 54
CMD_P2_VALID = 55
CMD_P2_ROW = 56
CMD_P2_FIRST = 57
CMD_P2_LAST = 58
CMD_BC_VALID = 59
CMD_BC_INDEX = 60
CMD_BC_DATA = 66
CMD_RESET = 98

KIND_DATA = 0
KIND_GAMMA = 2
KIND_BETA = 3

PASS1_FIELDS = ["seed_lo", "seed_hi", "step", "control", "scale", "half_count", "count"]
PASS2_FIELDS = ["token", "seed_lo", "seed_hi", "step", "control", "scale", "mean", "rstd", "gmean", "grad_term"]
FIELD_NUMBER = {
    "token": 0, "seed_lo": 1, "seed_hi": 2, "step": 3, "control": 4, "scale": 5,
    "half_count": 6, "count": 7, "mean": 6, "rstd": 7, "gmean": 8, "grad_term": 9,
}

# Cycles from the top's launch to the lane's L0
BEAT_TO_L0 = 4
ADVANCE_TO_L0 = 4

# Cycles from a lane's output register back to the top, and the reset length
RETURN_CYCLES = 10
RESET_CYCLES = 4


def bf16(value):
    return fp.bf16_from_float(value)


class Row:
    """One row as the top sees it, with the model's results for one lane."""

    def __init__(self, kind, width):
        self.kind = kind
        self.width = width
        self.lane_elements = []
        self.outputs = []
        self.stats = []
        self.set_bit = 0
        self.base = 0
        self.pass1_loaded = None
        self.pass2_loaded = None
        self.last_element_l0 = None
        self.stats_edge = None
        self.exit_launch = None
        self.done = None

    @classmethod
    def parameters(cls, width, lane, rng):
        row = cls("param", width)
        row.gamma = [bf16(rng.uniform(0.5, 1.5)) for _ in range(width)]
        row.beta = [bf16(rng.gauss(0.0, 0.5)) for _ in range(width)]
        count = width // 8
        for values, kind in ((row.gamma, KIND_GAMMA), (row.beta, KIND_BETA)):
            for index in range(count):
                row.lane_elements.append((kind, index == 0, index == count - 1, values[8 * index + lane], 0, 0))
        return row

    @classmethod
    def data(cls, kind, width, lane, rng, parameters, rate=None):
        row = cls(kind, width)
        mode = 1 if kind == "backward" else 0
        if rate is None:
            rate = rng.choice([0x1999, 0x8000, 0x8000, 0xE000, rng.getrandbits(16), 0])
        config = {
            "mode": mode, "width": width, "rate": rate, "seed": rng.getrandbits(64),
            "step": rng.getrandbits(32), "epsilon": 0x3727C5AC,
        }
        token = rng.getrandbits(32)
        gamma = parameters.gamma[:width]
        beta = parameters.beta[:width]
        count = width // 8

        if kind == "forward":
            x = [bf16(rng.gauss(0.0, 1.0)) for _ in range(width)]
            r = [bf16(rng.gauss(0.0, 2.0)) for _ in range(width)]
            result = lnu_model.forward_row(config, token, x, r, gamma, beta)
            slices = [(x[8 * i + lane], r[8 * i + lane], 0) for i in range(count)]
        else:
            dy = [bf16(rng.gauss(0.0, 0.1)) for _ in range(width)]
            gr = [bf16(rng.gauss(0.0, 0.1)) for _ in range(width)]
            h = [bf16(rng.gauss(0.5, 1.5)) for _ in range(width)]
            result = lnu_model.backward_row(config, token, dy, gr, h, gamma)
            slices = [(dy[8 * i + lane], gr[8 * i + lane], h[8 * i + lane]) for i in range(count)]

        for index, (a, b, c) in enumerate(slices):
            row.lane_elements.append((KIND_DATA, index == 0, index == count - 1, a, b, c))
        row.outputs = [(result["norm"][8 * i + lane], result["res"][8 * i + lane]) for i in range(count)]

        # Statistics words of this lane
        state = result["lane_stats"][lane]
        row.stats = [(0, state["mean"]), (1, state["m2"])]
        if kind == "backward":
            row.stats += [(2, state["gmean"]), (3, state["comoment"])]

        # Parameter set words
        derived = lnu_model.derive(width, rate)
        seed = config["seed"]
        common = {
            "token": token, "seed_lo": seed & 0xFFFFFFFF, "seed_hi": seed >> 32,
            "step": config["step"], "control": rate | (mode << 16), "scale": derived["scale"],
        }
        row.token = token
        row.pass1_words = dict(common, half_count=derived["half_count"], count=derived["count"])
        row.pass2_words = dict(common, mean=result["mean"], rstd=result["rstd"],
                               gmean=result["gmean"] or 0, grad_term=result["grad_term"] or 0)
        return row


class Sequence:
    """Broadcast words of one parameter set, sent in order."""

    def __init__(self, row, words, pass_bit, earliest):
        self.row = row
        self.words = list(words)
        self.pass_bit = pass_bit
        self.earliest = earliest


class Schedule:
    """Cycle-level stand-in for the top, kept in the top's launch time."""

    def __init__(self, figures, position, rng, advance_gap, beat_gap):
        self.figures = figures
        self.position = position
        self.rng = rng
        self.advance_gap = advance_gap
        self.beat_gap = beat_gap
        self.lines = {}
        self.taken = set()
        self.marks = []

    # Command channel at L0

    def put(self, edge, fields):
        line = self.lines.get(edge, 0)
        for bit, value in fields:
            line |= value << bit
        self.lines[edge] = line

    def claim(self, kind, edge):
        assert (kind, edge) not in self.taken, "two %s at L0 edge %d" % (kind, edge)
        self.taken.add((kind, edge))

    def element(self, edge, row_bit, element):
        kind, first, last, a, b, c = element
        self.claim("elements", edge)
        self.put(edge, [(CMD_P1_VALID, 1), (CMD_P1_FIRST, int(first)), (CMD_P1_LAST, int(last)),
                        (CMD_P1_KIND, kind), (CMD_P1_ROW, row_bit), (CMD_P1_A, a), (CMD_P1_B, b),
                        (CMD_P1_C, c)])

    def advance(self, edge, issue):
        self.claim("advances", edge)
        fields = [(CMD_P2_ADV, 1)]
        if issue is not None:
            row_bit, first, last = issue
            fields += [(CMD_P2_VALID, 1), (CMD_P2_ROW, row_bit), (CMD_P2_FIRST, int(first)),
                       (CMD_P2_LAST, int(last))]
        self.put(edge, fields)

    def broadcast(self, edge, index, data):
        self.claim("broadcast words", edge)
        self.put(edge, [(CMD_BC_VALID, 1), (CMD_BC_INDEX, index), (CMD_BC_DATA, data)])

    def reset(self, edge):
        self.put(edge, [(CMD_RESET, 1)])

    # The top

    def run(self, rows, start, stop=None):
        """Plays the rows from launch edge start; returns the first free edge.

        With stop, the top stops launching halfway through the pass 1 of the
        last row, and run returns that edge.
        """
        figures = self.figures
        rng = self.rng
        p = self.position
        depth = figures["LANE_P2_DEPTH"]

        data_rows = [row for row in rows if row.kind != "param"]
        for number, row in enumerate(data_rows):
            row.set_bit = number % 2

        pass1_owner = [None, None]
        pass2_owner = [None, None]
        ring_issued = [start] * 512
        ring_base = 0

        pending = list(rows)
        preload_queue = list(data_rows)
        pass2_queue = []
        issue_queue = []
        sequence = None
        token_due = {}
        streaming = None
        beat = 0
        last_beat = start - 2
        last_data_last_beat = None
        param_ready = start
        issuing = None
        issued = 0
        exits = {}
        advances = 0
        in_flight = []
        previous_mode = None
        stats_end = start

        tau = start
        while pending or streaming or in_flight:
            if stop and streaming is rows[-1] and beat == len(streaming.lane_elements) // 4:
                return tau

            # Broadcast channel: a row's token first, then one set at a time
            if tau in token_due:
                index, data = token_due.pop(tau)
                self.broadcast(tau + p + 1, index, data)
            else:
                if sequence is None:
                    sequence = self.next_sequence(tau, pass2_queue, preload_queue, pass1_owner, pass2_owner)
                if sequence is not None and sequence.earliest <= tau:
                    field, data = sequence.words.pop(0)
                    s = sequence.row.set_bit
                    self.broadcast(tau + p + 1, (sequence.pass_bit << 5) | (s << 4) | field, data)
                    if not sequence.words:
                        if sequence.pass_bit:
                            sequence.row.pass2_loaded = tau
                        else:
                            sequence.row.pass1_loaded = tau
                        sequence = None

            # Start a row
            if streaming is None and pending:
                row = pending[0]
                ready = len(in_flight) < 4 and tau >= param_ready
                if row.kind == "param" or (previous_mode is not None and row.kind != previous_mode):
                    ready = ready and not in_flight
                if row.kind != "param":
                    ready = ready and row.pass1_loaded is not None and row.pass1_loaded < tau
                if ready:
                    streaming = pending.pop(0)
                    beat = 0
                    in_flight.append(streaming)
                    if streaming.kind != "param":
                        previous_mode = streaming.kind
                        streaming.base = ring_base
                        ring_base = (ring_base + streaming.width // 32) % 512

            # Pass-1 beats, one every two cycles at most
            if streaming is not None and tau >= last_beat + 2 and rng.random() >= self.beat_gap:
                row = streaming
                beats = len(row.lane_elements) // 2
                allowed = True
                word = None
                if row.kind != "param" and beat % 2 == 1:
                    word = (row.base + beat // 2) % 512
                    allowed = ring_issued[word] is not None and ring_issued[word] <= tau
                final = beat == beats - 1
                if row.kind != "param" and final and last_data_last_beat is not None:
                    allowed = allowed and tau >= last_data_last_beat + figures["LANE_MERGE_INTERVAL"]
                if allowed:
                    if word is not None:
                        ring_issued[word] = None
                    self.element(tau + BEAT_TO_L0, row.set_bit, row.lane_elements[2 * beat])
                    self.element(tau + BEAT_TO_L0 + 1, row.set_bit, row.lane_elements[2 * beat + 1])
                    if beat == 0 and row.kind != "param":
                        token_due[tau + 1] = ((row.set_bit << 4) | FIELD_NUMBER["token"], row.token)
                    last_beat = tau
                    beat += 1
                    if final:
                        streaming = None
                        if row.kind == "param":
                            param_ready = tau + figures["PARAM_GAP"]
                            in_flight.remove(row)
                        else:
                            last_data_last_beat = tau
                            row.last_element_l0 = tau + BEAT_TO_L0 + 1
                            row.stats_edge = tau + figures["LANE_STATS_LATENCY"]
                            row.pass2_ready = row.stats_edge + RETURN_CYCLES + rng.randint(0, 12)
                            pass2_queue.append(row)
                            issue_queue.append(row)
                            stats_end = max(stats_end, row.stats_edge)

            # Advances, each issuing the next element when one is ready
            if rng.random() >= self.advance_gap:
                issue = None
                if issuing is None and issue_queue and issue_queue[0].pass2_loaded is not None:
                    if issue_queue[0].pass2_loaded <= tau:
                        issuing = issue_queue.pop(0)
                        issued = 0
                if issuing is not None:
                    row = issuing
                    count = row.width // 8
                    issue = (row.set_bit, issued == 0, issued == count - 1)
                    exits[advances + depth] = (row, issued == count - 1)
                    if issued % 4 == 3:
                        ring_issued[(row.base + issued // 4) % 512] = tau
                    issued += 1
                    if issued == count:
                        issuing = None
                self.advance(tau + ADVANCE_TO_L0, issue)
                if advances in exits:
                    row, final = exits.pop(advances)
                    if final:
                        row.exit_launch = tau
                        row.done = tau + RETURN_CYCLES
                advances += 1

            for row in list(in_flight):
                if row.done is not None and row.done <= tau:
                    in_flight.remove(row)
            tau += 1

        # Drain: keep advancing until every issued element is out
        while stop is None and exits:
            if rng.random() >= self.advance_gap:
                self.advance(tau + ADVANCE_TO_L0, None)
                exits.pop(advances, None)
                advances += 1
            tau += 1
        return max(tau, stats_end) + 16

    def next_sequence(self, tau, pass2_queue, preload_queue, pass1_owner, pass2_owner):
        """Picks the next set to broadcast: the oldest row's pass-2 set first."""
        figures = self.figures
        p = self.position
        if pass2_queue:
            row = pass2_queue[0]
            owner = pass2_owner[row.set_bit]
            if owner is None or owner.exit_launch is not None:
                earliest = row.pass2_ready
                if owner is not None:
                    earliest = max(earliest, owner.exit_launch + 4)
                pass2_queue.pop(0)
                pass2_owner[row.set_bit] = row
                words = [(FIELD_NUMBER[name], row.pass2_words[name]) for name in PASS2_FIELDS]
                self.rng.shuffle(words)
                return Sequence(row, words, 1, earliest)
        if preload_queue:
            row = preload_queue[0]
            owner = pass1_owner[row.set_bit]
            if owner is None or owner.last_element_l0 is not None:
                earliest = tau
                if owner is not None:
                    earliest = max(earliest, owner.last_element_l0 + figures["LANE_P1_DEPTH"] - p - 2)
                preload_queue.pop(0)
                pass1_owner[row.set_bit] = row
                # Any order is legal; the merge counts first test the set's hold time hardest
                words = [(FIELD_NUMBER[name], row.pass1_words[name]) for name in PASS1_FIELDS]
                self.rng.shuffle(words)
                if self.rng.random() < 0.5:
                    words.sort(key=lambda word: word[0] not in (FIELD_NUMBER["half_count"], FIELD_NUMBER["count"]))
                return Sequence(row, words, 0, earliest)
        return None

    def write(self, directory, expected_rows, check_from, lane):
        last = max(edge for edge in self.lines)
        with open(os.path.join(directory, "commands.hex"), "w") as stream:
            for edge in range(last + 1):
                stream.write("%025x\n" % self.lines.get(edge, 0))
        with open(os.path.join(directory, "outputs.hex"), "w") as stream:
            for row in expected_rows:
                for norm, res in row.outputs:
                    stream.write("%04x %04x\n" % (norm, res))
        with open(os.path.join(directory, "stats.hex"), "w") as stream:
            for row in expected_rows:
                for number, (index, data) in enumerate(row.stats):
                    stream.write("%x %08x %d\n" % (index, data, number == len(row.stats) - 1))
        with open(os.path.join(directory, "settings.txt"), "w") as stream:
            stream.write("%d %d\n" % (check_from, lane))


# Test cases: lists of (kind, width) with the traffic settings

CASES = {
    "param_forward_64": dict(rows=[("param", 64), ("forward", 64)]),
    "forward_1024": dict(rows=[("param", 1024), ("forward", 1024), ("forward", 1024)]),
    "backward": dict(rows=[("param", 512), ("backward", 512), ("backward", 64), ("backward", 128)], position=0),
    "forward_overlap": dict(rows=[("param", 512), ("forward", 256), ("forward", 64), ("forward", 64),
                                  ("forward", 512), ("forward", 128)], beat_gap=0.2),
    "backward_overlap": dict(rows=[("param", 512), ("backward", 128), ("backward", 64), ("backward", 512),
                                   ("backward", 64)], beat_gap=0.2),
    "advance_gaps": dict(rows=[("param", 256), ("forward", 256), ("forward", 64), ("forward", 192)],
                         advance_gap=0.4, beat_gap=0.3, position=1),
    "backward_gaps": dict(rows=[("param", 256), ("backward", 256), ("backward", 64), ("backward", 192)],
                          advance_gap=0.4, beat_gap=0.3),
    "mode_change": dict(rows=[("param", 256), ("forward", 256), ("backward", 128), ("forward", 64)],
                        advance_gap=0.1, position=0),
    "ring_wrap": dict(rows=[("param", 8192), ("forward", 8192), ("forward", 4096), ("forward", 8192)],
                      advance_gap=0.05),
    "reset": dict(rows=[("param", 512), ("forward", 256), ("forward", 512), ("forward", 256)],
                  after=[("param", 128), ("backward", 128), ("backward", 64)]),
}


def build_rows(plan, lane, rng):
    rows = []
    parameters = None
    for kind, width in plan:
        if kind == "param":
            parameters = Row.parameters(width, lane, rng)
            rows.append(parameters)
        else:
            rows.append(Row.data(kind, width, lane, rng, parameters))
    return rows


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            parts = line.split()
            if len(parts) == 3 and parts[0] == "FIGURE":
                figures[parts[1]] = int(parts[2])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("directory")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lane", type=int, default=None)
    parser.add_argument("--position", type=int, default=None)
    args = parser.parse_args()

    case = CASES[args.case]
    rng = random.Random("%s-%d" % (args.case, args.seed))
    lane = rng.randrange(8) if args.lane is None else args.lane
    position = case.get("position", 3) if args.position is None else args.position
    figures = read_figures(args.figures)
    os.makedirs(args.directory, exist_ok=True)

    schedule = Schedule(figures, position, rng, case.get("advance_gap", 0.0), case.get("beat_gap", 0.0))
    for edge in range(RESET_CYCLES):
        schedule.reset(edge)

    rows = build_rows(case["rows"], lane, rng)
    check_from = RESET_CYCLES
    if "after" in case:
        # Abandon the rows in flight, reset, and check only what follows
        stop = schedule.run(rows, RESET_CYCLES, stop=True)
        reset_edge = stop + 6
        for edge in range(reset_edge, reset_edge + RESET_CYCLES):
            schedule.reset(edge)
        check_from = reset_edge + RESET_CYCLES
        rows = build_rows(case["after"], lane, rng)
        end = schedule.run(rows, check_from)
    else:
        end = schedule.run(rows, RESET_CYCLES)
    schedule.put(end, [])
    schedule.write(args.directory, [row for row in rows if row.kind != "param"], check_from, lane)

    print("%s: lane %d, position %d, %d rows, %d cycles" % (args.case, lane, position, len(rows), end))


if __name__ == "__main__":
    main()
