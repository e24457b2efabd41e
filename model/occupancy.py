#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

import gen_cases
import rdoq_model as m

RING_WORDS = 256
SURVIVOR_WORDS = 256
QUEUE_DEPTH = 4          # units of a slot from assignment to the end of traceback
DEPTHS = (8, 16, 24, 32, 48)

# Pipeline latencies in cycles. They are guesses for the architecture, not
# figures taken from the RTL, and they move the result by well under 1%.
LOAD_TO_FORWARD = 4
FORWARD_TO_TRACEBACK = 12
TRACEBACK_TO_DRAIN = 4


class Unit:
    def __init__(self, sequence, groups, beats, admitted=True):
        self.sequence = sequence
        self.groups = groups
        self.beats = beats
        self.admitted = admitted
        self.positions = 16 * groups
        self.lane = None
        self.slot = None
        self.loaded_at = None
        self.forward_done_at = None
        self.traceback_done_at = None
        self.last_beat_at = None


class Slot:
    def reserved(self):
        return sum(2 * unit.groups for unit in self.forward_queue)

    def __init__(self):
        self.forward_queue = []
        self.forward_unit = None
        self.forward_left = 0
        self.traceback_queue = []
        self.traceback_unit = None
        self.traceback_left = 0
        self.survivor_used = 0
        self.queued_work = 0
        self.units = 0


class Lane:
    def __init__(self):
        self.ring_used = 0
        self.side_used = 0
        self.waiting = []
        self.work = 0
        self.slots = [Slot(), Slot()]

    def queued_work(self):
        return self.work


def simulate(stream, lanes=3, depth=24, limit=2_000_000):
    units = [Unit(i, groups, beats, admitted) for i, (groups, beats, admitted) in enumerate(stream)]
    good = [u for u in units if u.admitted]
    lane_state = [Lane() for _ in range(lanes)]
    next_input = 0
    sending = None
    send_left = 0
    next_output = 0
    draining = None
    drain_left = 0
    side_peak = 0
    input_stall = 0
    cycle = 0

    while next_output < len(good):
        cycle += 1
        if cycle > limit:
            raise RuntimeError("occupancy model did not finish")

        # INPUT BUS
        if sending is None and next_input < len(units):
            unit = units[next_input]
            if not unit.admitted:
                sending = unit
                send_left = 1 + unit.beats
                next_input += 1
            else:
                eligible = [i for i, lane in enumerate(lane_state)
                            if RING_WORDS - lane.ring_used >= unit.groups and lane.side_used < depth]
                if eligible:
                    index = min(eligible, key=lambda i: (lane_state[i].queued_work(), i))
                    lane = lane_state[index]
                    lane.ring_used += unit.groups
                    lane.side_used += 1
                    lane.work += unit.positions
                    side_peak = max(side_peak, lane.side_used)
                    lane.waiting.append(unit)
                    unit.lane = index
                    sending = unit
                    send_left = 1 + unit.beats
                    next_input += 1
                else:
                    input_stall += 1
        if sending is not None:
            send_left -= 1
            if send_left == 0:
                sending.loaded_at = cycle
                sending = None

        # SLOT ASSIGNMENT
        # Loaded units leave the lane's queue in arrival order, each to the
        # first slot that has taken every group of its previous unit.
        for lane in lane_state:
            if lane.waiting:
                unit = lane.waiting[0]
                ready = unit.loaded_at is not None and cycle >= unit.loaded_at + LOAD_TO_FORWARD
                for slot_index, slot in enumerate(lane.slots):
                    offered = not slot.forward_queue and (slot.forward_unit is None or slot.forward_left <= 32)
                    if (ready and offered and slot.units < QUEUE_DEPTH
                            and slot.survivor_used + slot.reserved() + 2 * unit.groups <= SURVIVOR_WORDS):
                        lane.waiting.pop(0)
                        slot.forward_queue.append(unit)
                        slot.queued_work += unit.positions
                        slot.units += 1
                        unit.slot = slot_index
                        break

        # FORWARD PASS AND TRACEBACK PER SLOT
        for lane in lane_state:
            for slot in lane.slots:
                if slot.forward_unit is None and slot.forward_queue:
                    unit = slot.forward_queue[0]
                    ready = unit.loaded_at is not None and cycle >= unit.loaded_at + LOAD_TO_FORWARD
                    if ready and SURVIVOR_WORDS - slot.survivor_used >= 2 * unit.groups:
                        slot.forward_queue.pop(0)
                        slot.forward_unit = unit
                        slot.forward_left = 2 * unit.positions
                        slot.survivor_used += 2 * unit.groups
                if slot.forward_unit is not None:
                    slot.forward_left -= 1
                    if slot.forward_left % 2 == 0:
                        slot.queued_work -= 1
                        lane.work -= 1
                    if slot.forward_left == 0:
                        slot.forward_unit.forward_done_at = cycle
                        slot.traceback_queue.append(slot.forward_unit)
                        slot.forward_unit = None

                if slot.traceback_unit is None and slot.traceback_queue:
                    unit = slot.traceback_queue[0]
                    if cycle >= unit.forward_done_at + FORWARD_TO_TRACEBACK:
                        slot.traceback_queue.pop(0)
                        slot.traceback_unit = unit
                        slot.traceback_left = unit.positions
                if slot.traceback_unit is not None:
                    slot.traceback_left -= 1
                    if slot.traceback_left == 0:
                        slot.traceback_unit.traceback_done_at = cycle
                        slot.survivor_used -= 2 * slot.traceback_unit.groups
                        slot.units -= 1
                        slot.traceback_unit = None

        # OUTPUT IN SEQUENCE ORDER
        if draining is None:
            unit = good[next_output]
            if unit.traceback_done_at is not None and cycle >= unit.traceback_done_at + TRACEBACK_TO_DRAIN:
                draining = unit
                drain_left = unit.beats
        if draining is not None:
            drain_left -= 1
            if drain_left == 0:
                draining.last_beat_at = cycle
                lane = lane_state[draining.lane]
                lane.ring_used -= draining.groups
                lane.side_used -= 1
                draining = None
                next_output += 1

    throughput = None
    if len(good) > 2 * lanes:
        window = good[2 * lanes:]
        start = good[2 * lanes - 1].last_beat_at
        coefficients = sum(8 * u.beats for u in window)
        throughput = coefficients / lanes / (good[-1].last_beat_at - start)
    lane_groups = [sum(u.groups for u in good if u.lane == i) for i in range(lanes)]
    return {"throughput": throughput, "cycles": cycle, "side_peak": side_peak,
            "input_stall": input_stall, "lane_groups": lane_groups}


# STREAMS

def stream_from_run(name):
    number = list(gen_cases.RUNS).index(name)
    rng = random.Random(0x5EED0000 + number)
    segment = gen_cases.RUNS[name](rng)[0]
    stream = []
    index = 0
    table_current = False
    while index < len(segment.coef):
        d = m.decode_descriptor(segment.coef[index])
        error = m.descriptor_error(d, table_current)
        table_current = table_current or (d["slice_start"] and not error)
        stream.append((m.unit_groups(d), m.unit_beats(d), not error))
        index += 1 + m.unit_beats(d)
    return stream


def peak_stream(units):
    return [(64, 128, True)] * units


def big_then_small(repeats, small=192):
    return ([(64, 128, True)] + [(1, 2, True)] * small) * repeats


STREAMS = {
    "peak, 24 units (workload run)": lambda: stream_from_run("workload"),
    "peak, 96 units": lambda: peak_stream(96),
    "mixed run": lambda: stream_from_run("mixed"),
    "one 32x32 then 192 4x4, x4": lambda: big_then_small(4),
    "one 32x32 then 64 4x4, x8": lambda: big_then_small(8, 64),
}
PEAK = ("peak, 24 units (workload run)", "peak, 96 units")
MIXED = ("mixed run", "one 32x32 then 192 4x4, x4")


def recommend(results, depths):
    # smallest depth with the peak workload at 0.99 and the mixed streams
    # within 10% of their figure at the largest depth
    for i, depth in enumerate(depths):
        peak = all(results[name][i]["throughput"] >= 0.99 for name in PEAK)
        mixed = all(results[name][i]["throughput"] >= 0.9 * results[name][-1]["throughput"] for name in MIXED)
        if peak and mixed:
            return depth
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--depths", type=int, nargs="+", default=list(DEPTHS))
    args = parser.parse_args()

    results = {}
    for name, build in STREAMS.items():
        stream = build()
        results[name] = [simulate(stream, args.lanes, depth) for depth in args.depths]

    width = max(len(name) for name in STREAMS)
    print(f"LANES = {args.lanes}, lane_throughput by side FIFO depth D")
    print(f"{'stream':{width}s} " + " ".join(f"{'D=' + str(d):>7s}" for d in args.depths))
    for name, row in results.items():
        print(f"{name:{width}s} " + " ".join(f"{r['throughput']:7.3f}" for r in row))
    print(f"recommended depth: {recommend(results, args.depths)}")


if __name__ == "__main__":
    main()
