#!/usr/bin/env python3
import argparse
import random
import shutil
from pathlib import Path

import rdoq_model as m
from rdoq_model import AVC, HEVC

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
META_WORDS = 16
NO_ALIGN = 0xFFFFFFFF
FLAG_LANE_THROUGHPUT = 1
FLAG_MIXED_THROUGHPUT = 2
TIE_QP = 45
TIE_LARGE = 20000

# HEVC shapes as (size, component, kind), AVC shapes by category
HEVC_SHAPES = [(0, 0, 0), (0, 0, 1), (0, 0, 2), (0, 1, 0), (0, 1, 1), (0, 1, 2),
               (1, 0, 0), (1, 0, 1), (1, 0, 2), (1, 1, 0), (1, 1, 1), (1, 1, 2),
               (2, 0, 0), (2, 1, 0), (3, 0, 0)]
AVC_SHAPES = [(m.AVC_CATEGORIES[kind][0], m.AVC_CATEGORIES[kind][1], kind) for kind in range(6)]


# STIMULUS PIECES

def random_table(rng):
    words = []
    for index in range(64):
        word = 0
        for byte in range(8):
            unused = index % 8 in (5, 7) and byte >= 4
            if not unused:
                word |= rng.randint(8, 200) << (8 * byte)
        words.append(word)
    return words


def full_scale_coefs(rng, count):
    coefs = []
    for _ in range(count):
        magnitude = rng.randint(0, 32767)
        coefs.append(-32768 if magnitude == 32767 and rng.random() < 0.5 else rng.choice([-1, 1]) * magnitude)
    return coefs


def natural_coefs(rng, d, peak=None):
    count = 16 * m.unit_groups(d)
    peak = peak or rng.choice([40, 200, 1500, 8000])
    coefs = []
    for position in range(count):
        if not m.carried(d, position) or rng.random() < 0.35:
            coefs.append(0)
            continue
        mean = peak / (1 + position / 3)
        magnitude = min(int(rng.expovariate(1 / max(mean, 0.5))), 32767)
        coefs.append(rng.choice([-1, 1]) * magnitude)
    return coefs


# Searches an HEVC 8x8 diagonal unit for lambda, place and coefficient where Z and G from
# state (x, 3) cost within low..high of each other (Z minus G), and bit 3 of lambda times
# first[x][2][1] + second[x][2][Lg >= 3] is product_bit. Two large levels at places 15 and
# 14 of the first group walked, and of the second for x = 1, lead the walk into (x, 3).
def near_tie(table, x, low, high, product_bit, start):
    group = 3 - x
    probe = m.decode_descriptor(m.encode_descriptor(size=1, qp=TIE_QP))
    costs = m.block_costs(table, 1)
    for place in range(13, -1, -1):
        r = m.sig_index(probe, place)
        for offset in range(2400):
            c = 600 + (start + offset) % 2400
            v, qbits, level = m.quantize(c, probe)
            for lg in (level, level - 1):
                gap = m.distortion(v, 0, qbits) - m.distortion(v, lg, qbits)
                extra = m.rate(lg, x, 3, r, costs, HEVC) - m.rate(0, x, 3, r, costs, HEVC)
                if extra <= 0:
                    continue
                lam = max(1, -(-(gap - high) // extra))
                if lam > 1023:
                    continue
                d = m.decode_descriptor(m.encode_descriptor(size=1, qp=TIE_QP, lam=lam))
                cand = m.candidates(c, d, 16 * group + place)
                if cand["L"] < 3:
                    continue
                product = lam * (costs["first"][x][2][1] + costs["second"][x][2][int(cand["Lg"] >= 3)])
                branch = m.branch_costs(cand, d, group, place, table)
                if low <= branch["z"] - branch["g"][(x, 3)] <= high and (product >> 3 & 1) == product_bit:
                    return lam, place, c
    raise SystemExit(f"no near tie for x = {x} in {low}..{high}")


def tie_coefs(rng, x, place, tie):
    coefs = [0] * 64
    large = [63, 62] + ([47, 46] if x else [])
    for position in large:
        coefs[position] = rng.choice([-1, 1]) * TIE_LARGE
    coefs[16 * (3 - x) + place] = rng.choice([-1, 1]) * tie
    return coefs


class Segment:
    def __init__(self):
        self.coef = []
        self.bins = []
        self.flags = 0
        self.align = None
        self.tag = 0

    def table(self, words, last_at=63):
        for index, word in enumerate(words):
            self.bins.append((int(index == last_at), word))

    def unit(self, coefs=None, rng=None, full_scale=False, **fields):
        fields.setdefault("tag", self.tag & 0xFF)
        self.tag += 1
        word = m.encode_descriptor(**fields)
        d = m.decode_descriptor(word)
        beats = m.unit_beats(d)
        if coefs is None:
            if full_scale:
                coefs = full_scale_coefs(rng, 8 * beats)
            else:
                coefs = natural_coefs(rng, d)
        coefs = list(coefs[:8 * beats]) + [0] * max(0, 8 * beats - len(coefs))
        if not m.descriptor_error(d, True):
            coefs = [c if m.carried(d, p) else 0 for p, c in enumerate(coefs)]
        index = len(self.coef)
        self.coef.append(word)
        for k in range(beats):
            self.coef.append(m.join_beat(coefs[8 * k:8 * k + 8]))
        return index

    def shaped_unit(self, rng, shape, standard, slice_start=0, **fields):
        size, component, kind = shape
        fields.setdefault("qp", rng.randint(0, 51))
        fields.setdefault("lam", rng.randint(0, 1023))
        return self.unit(rng=rng, size=size, component=component, kind=kind,
                         standard=standard, slice_start=slice_start, **fields)


def random_shape(rng):
    if rng.random() < 0.6:
        return HEVC, rng.choice(HEVC_SHAPES)
    return AVC, rng.choice(AVC_SHAPES)


# RUNS

def run_workload(rng):
    seg = Segment()
    seg.flags = FLAG_LANE_THROUGHPUT
    seg.table(random_table(rng))
    seg.table(random_table(rng))
    for index in range(24):
        seg.unit(rng=rng, full_scale=True, size=3, qp=rng.randint(22, 40),
                 lam=rng.randint(1, 400), slice_start=int(index in (0, 13)))
    return [seg]


def run_mixed(rng):
    seg = Segment()
    seg.flags = FLAG_MIXED_THROUGHPUT
    for _ in range(4):
        seg.table(random_table(rng))

    shapes = [(HEVC, shape) for shape in HEVC_SHAPES] + [(AVC, shape) for shape in AVC_SHAPES]
    shapes += [random_shape(rng) for _ in range(30)]
    rng.shuffle(shapes)
    for index, (standard, shape) in enumerate(shapes):
        seg.shaped_unit(rng, shape, standard, slice_start=int(index in (0, 25)))

    for repeat in range(2):
        seg.unit(rng=rng, size=3, qp=rng.randint(22, 37), lam=rng.randint(0, 500),
                 slice_start=1 if repeat == 0 else 0)
        for index in range(192):
            standard, shape = (HEVC, (0, index % 2, index % 3)) if index % 4 else (AVC, AVC_SHAPES[index % 5])
            seg.shaped_unit(rng, shape, standard, qp=rng.randint(18, 40))
    seg.unit(rng=rng, size=2, qp=30, lam=50, slice_start=1)
    return [seg]


def run_backpressure(rng):
    seg = Segment()
    seg.table(random_table(rng))
    seg.unit(rng=rng, size=0, qp=30, lam=60, slice_start=1)
    for index in range(239):
        if index % 30 == 29:
            seg.unit(rng=rng, size=1, qp=rng.randint(20, 40), lam=rng.randint(0, 300))
        elif index % 7 == 3:
            seg.shaped_unit(rng, AVC_SHAPES[index % 5], AVC, qp=rng.randint(20, 40))
        else:
            seg.unit(rng=rng, size=0, qp=rng.randint(20, 40), lam=rng.randint(0, 300),
                     component=index % 2, kind=index % 3)
    return [seg]


def run_tables(rng):
    seg = Segment()
    tables = [random_table(rng) for _ in range(6)]

    # first table lines up with a slice_start descriptor, back-to-back tables behind it
    seg.table(tables[0])
    seg.table(tables[1])
    seg.table(tables[2])
    seg.unit(rng=rng, size=0, qp=30, lam=10)
    seg.align = seg.unit(rng=rng, size=3, qp=28, lam=80, slice_start=1)
    seg.unit(rng=rng, size=1, qp=28, lam=80)
    seg.unit(rng=rng, size=0, qp=33, lam=20, slice_start=1)
    for _ in range(4):
        seg.unit(rng=rng, size=rng.choice([0, 1, 2]), qp=rng.randint(20, 40), lam=rng.randint(0, 900))

    # discarded tables, then units that keep the current table
    seg.table(random_table(rng)[:20], last_at=19)
    seg.table(random_table(rng) + random_table(rng)[:3], last_at=66)
    for _ in range(3):
        seg.unit(rng=rng, size=rng.choice([0, 1]), qp=rng.randint(20, 40), lam=rng.randint(0, 900))
    seg.unit(rng=rng, size=2, qp=31, lam=100, slice_start=1)
    seg.table(random_table(rng)[:1], last_at=0)
    seg.table(random_table(rng) + [0], last_at=64)
    for _ in range(3):
        seg.unit(rng=rng, size=0, qp=rng.randint(20, 40), lam=rng.randint(0, 900))

    # reloads while large units are in flight
    seg.table(tables[3])
    seg.table(tables[4])
    seg.table(tables[5])
    for table in range(3):
        seg.unit(rng=rng, size=3, qp=rng.randint(25, 40), lam=rng.randint(0, 400), slice_start=1)
        for _ in range(3):
            standard, shape = random_shape(rng)
            seg.shaped_unit(rng, shape, standard)
    return [seg]


def run_apb(rng):
    seg = Segment()
    seg.table(random_table(rng))
    seg.table(random_table(rng)[:30], last_at=29)
    seg.table(random_table(rng))
    seg.unit(rng=rng, size=1, qp=30, lam=40, slice_start=1)
    for index in range(60):
        if index in (10, 35, 50):
            seg.unit(rng=rng, size=0, qp=55, lam=40)
        elif index == 30:
            seg.unit(rng=rng, size=1, qp=26, lam=40, slice_start=1)
        else:
            standard, shape = random_shape(rng)
            if shape[0] == 3:
                shape = (1, shape[1], 0)
            seg.shaped_unit(rng, shape, standard)
    return [seg]


def run_descerr(rng):
    seg = Segment()
    seg.table(random_table(rng))
    seg.table(random_table(rng))
    good = dict(qp=30, lam=50)

    seg.unit(rng=rng, size=0, **good)                                        # no current table
    seg.unit(rng=rng, size=1, qp=52, lam=50, slice_start=1)                  # qp, and takes no table
    seg.unit(rng=rng, size=0, slice_start=1, **good)
    errors = [
        dict(size=0, qp=63),
        dict(size=1, kind=3),
        dict(size=0, kind=7),
        dict(size=2, kind=1),
        dict(size=3, kind=2),
        dict(standard=AVC, kind=6),
        dict(standard=AVC, kind=7, size=1),
        dict(standard=AVC, kind=0, size=1),
        dict(standard=AVC, kind=5, size=0),
        dict(standard=AVC, kind=3, component=0),
        dict(standard=AVC, kind=3, component=0, size=3),
        dict(standard=AVC, kind=2, component=1),
        dict(standard=AVC, kind=4, component=0),
    ]
    for fields in errors:
        fields = {"qp": 30, "lam": 50, **fields}
        seg.unit(rng=rng, **fields)
        standard, shape = random_shape(rng)
        seg.shaped_unit(rng, shape, standard)
    seg.unit(rng=rng, size=1, slice_start=1, **good)
    seg.unit(rng=rng, size=0, qp=60, lam=50)
    seg.unit(rng=rng, size=0, **good)
    return [seg]


def run_edge(rng):
    seg = Segment()
    table = random_table(rng)
    seg.table(table)
    shapes = [(HEVC, 3, 0, 0), (HEVC, 0, 0, 0), (HEVC, 0, 1, 2), (AVC, 0, 0, 2),
              (AVC, 1, 0, 5), (AVC, 0, 1, 3), (AVC, 0, 1, 4)]
    first = True
    for qp in (0, 51):
        for lam in (0, 1023):
            for standard, size, component, kind in shapes:
                count = 8 * m.unit_beats(m.decode_descriptor(m.encode_descriptor(size=size, standard=standard, kind=kind)))
                pattern = rng.choice(["plus", "minus", "mixed"])
                if pattern == "plus":
                    coefs = [32767] * count
                elif pattern == "minus":
                    coefs = [-32768] * count
                else:
                    coefs = [rng.choice([32767, -32768, 0, 1, -1]) for _ in range(count)]
                seg.unit(coefs=coefs, size=size, standard=standard, component=component,
                         kind=kind, qp=qp, lam=lam, slice_start=int(first))
                first = False
    for qp in (12, 18, 22):
        seg.unit(rng=rng, full_scale=True, size=0, qp=qp, lam=rng.randint(0, 1023))

    # Z against G in state (x, 3) within 8 on either side of a tie. Each side has bit 3 of
    # the G rate product both clear and set, so that an error of 8 in that product changes
    # the choice in some unit. Every unit is sent twice so that both lanes see it.
    for x in (0, 1):
        for low, high in ((-7, 0), (1, 8)):
            for product_bit in (0, 1):
                lam, place, tie = near_tie(table, x, low, high, product_bit, rng.randint(0, 2399))
                coefs = tie_coefs(rng, x, place, tie)
                for _ in range(2):
                    seg.unit(coefs=coefs, size=1, qp=TIE_QP, lam=lam)
    return [seg]


def run_wrap(rng):
    seg = Segment()
    seg.table(random_table(rng))
    seg.table(random_table(rng))
    sizes = [3] * 17 + [2] * 24 + [1] * 40 + [0] * 68
    rng.shuffle(sizes)
    for index, size in enumerate(sizes):
        seg.unit(rng=rng, size=size, qp=rng.randint(18, 40), lam=rng.randint(0, 600),
                 component=rng.randint(0, 1) if size < 3 else 0,
                 kind=rng.randint(0, 2) if size < 2 else 0,
                 slice_start=int(index in (0, 80)))
    return [seg]


def small_segment(rng, units, lead_size=None):
    seg = Segment()
    seg.table(random_table(rng))
    if lead_size is not None:
        seg.unit(rng=rng, size=lead_size, qp=rng.randint(22, 38), lam=rng.randint(0, 500), slice_start=1)
    for index in range(units):
        standard, shape = random_shape(rng)
        if shape[0] >= 1:
            shape = (0, shape[1], 0) if standard == HEVC else AVC_SHAPES[index % 5]
        first = index == 0 and lead_size is None
        seg.shaped_unit(rng, shape, standard, slice_start=int(first), qp=rng.randint(18, 45))
    return seg


def traffic_segment(rng, units, slices=2):
    seg = Segment()
    starts = sorted(rng.sample(range(1, units), slices - 1)) if slices > 1 else []
    for _ in range(slices):
        seg.table(random_table(rng))
    for index in range(units):
        standard, shape = random_shape(rng)
        if shape[0] == 3:
            shape = (2, shape[1], 0)
        seg.shaped_unit(rng, shape, standard, slice_start=int(index == 0 or index in starts),
                        qp=rng.randint(18, 45))
    return seg


def run_reset_core(rng):
    return [traffic_segment(rng, 40), traffic_segment(rng, 40)]


def run_reset_apb(rng):
    return [traffic_segment(rng, 60, slices=3)]


def run_reset_min(rng):
    return [small_segment(rng, 4) for _ in range(24)]


# A 32x32 unit leads each segment, so that a core reset can meet a unit part
# way out on lvl_* or held in flight.
def run_reset_ports(rng):
    return [small_segment(rng, 3, lead_size=3) for _ in range(4)]


def run_slices(rng):
    seg = Segment()
    for _ in range(4):
        seg.table(random_table(rng))
    for size in (3, 2, 2, 1):
        seg.unit(rng=rng, size=size, qp=rng.randint(22, 38),
                 lam=rng.randint(0, 500), slice_start=1)
        for _ in range(8):
            standard, shape = random_shape(rng)
            if shape[0] == 3:
                shape = (1, shape[1], 0)
            seg.shaped_unit(rng, shape, standard)
    return [seg]


RUNS = {
    "workload": run_workload,
    "mixed": run_mixed,
    "backpressure": run_backpressure,
    "tables": run_tables,
    "apb": run_apb,
    "descerr": run_descerr,
    "edge": run_edge,
    "wrap": run_wrap,
    "reset_core": run_reset_core,
    "reset_apb": run_reset_apb,
    "reset_min": run_reset_min,
    "slices": run_slices,
    "reset_ports": run_reset_ports,
}


# OUTPUT

def write_lines(path, lines, digits):
    if not lines:
        lines = [0]
    path.write_text("".join(f"{value:0{digits}x}\n" for value in lines))


def write_segment(folder, index, seg):
    beats, stats = m.BlockModel().run(seg.coef, seg.bins)
    if stats["blocked_at"] is not None or stats["unused_tables"] or stats["partial_table_beats"]:
        raise SystemExit(f"{folder.name} seg{index}: stream does not close: "
                         f"blocked at {stats['blocked_at']}, {stats['unused_tables']} unused tables")

    bins = [last << 64 | data for last, data in seg.bins]
    write_lines(folder / f"seg{index}.coef.hex", seg.coef, 32)
    write_lines(folder / f"seg{index}.bins.hex", bins, 17)
    write_lines(folder / f"seg{index}.expect.hex", [beat.pack() for beat in beats], 43)

    meta = [len(seg.coef), len(bins), len(beats), stats["desc_errors"], stats["table_errors"],
            stats["good_tables"], stats["units_out"], seg.flags, stats["units_in"],
            NO_ALIGN if seg.align is None else seg.align]
    meta += [0] * (META_WORDS - len(meta))
    write_lines(folder / f"seg{index}.meta.hex", meta, 8)
    return stats, len(beats)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)
    for name in args.runs:
        if name not in RUNS:
            raise SystemExit(f"unknown run {name}")

    for number, name in enumerate(RUNS):
        if name not in args.runs:
            continue
        rng = random.Random(0x5EED0000 + number)
        segments = RUNS[name](rng)
        folder = args.out / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        coefficients = 0
        for index, seg in enumerate(segments):
            stats, beats = write_segment(folder, index, seg)
            coefficients += 8 * beats
        write_lines(folder / "segcount.hex", [len(segments)], 8)
        if not args.quiet:
            print(f"{name:14s} segments {len(segments):3d}  coef beats {sum(len(s.coef) for s in segments):6d}  "
              f"coefficients out {coefficients:7d}")


if __name__ == "__main__":
    main()
