# Stoat-IMG schedule model

import argparse
import sys
from collections import defaultdict

import make_cases
import stoat_model as model

CORE_PERIOD = 7.5
FMT_PERIOD = 10.0
FIFO_DEPTH = 16
WRITE_SYNC_STAGES = 4
READ_SYNC_STAGES = 2
STAGE_DRAIN = 11
CROSSBAR_LATENCY = 2
WINDOW_BEAT_HOLD = 3
BUDGETS = {4: 8600, 2: 14600}

# Edges after a pair's half-0 read edge R, from the pipeline table
READ_EDGES = (0, 1)
WRITE_EDGES = (9, 10)
PIXEL_EDGES = (9, 10)

# Place clk_fmt edges between clk_core edges so that no two coincide
FMT_PHASE = 3.3


# Pair and access checks

def pair_words(stage, pair):
    first, partner = model.pair_butterflies(stage, pair)
    words = [model.word_address(u, v) for u, v in first.points()]
    partner_words = [model.word_address(u, v) for u, v in partner.points()]
    assert sorted(words) == sorted(partner_words), (stage, pair)
    return words


def check_pairs():
    """Assert that every pair of every stage reads four banks, two in each half."""
    checked = 0
    for stage in range(model.STAGE_COUNT):
        covered = set()
        for pair in range(model.PAIR_COUNT):
            words = pair_words(stage, pair)
            banks = [model.bank_of(word) for word in words]
            assert len(set(words)) == 4, (stage, pair, words)
            assert len(set(banks)) == 4, (stage, pair, banks)
            assert sum(bank < 4 for bank in banks) == 2, (stage, pair, banks)
            covered.update(words)
            checked += 1
        assert len(covered) == model.WORD_COUNT, stage
    return checked


def check_accesses(starts_by_stage):
    """Assert the bank accesses of a transform whose pairs start at the given read edges."""
    reads = defaultdict(list)
    writes = defaultdict(list)
    stage_reads = []
    stage_writes = []
    for stage, starts in enumerate(starts_by_stage):
        assert len(starts) == model.PAIR_COUNT
        first_read = None
        last_write = None
        for pair, edge in enumerate(starts):
            for word in pair_words(stage, pair):
                half = model.bank_of(word) >> 2
                read_edge = edge + READ_EDGES[half]
                write_edge = edge + WRITE_EDGES[half]
                assert write_edge - read_edge == 9, (stage, pair, word)
                reads[read_edge].append(word)
                writes[write_edge].append(word)
                first_read = read_edge if first_read is None else min(first_read, read_edge)
                last_write = write_edge if last_write is None else max(last_write, write_edge)
        stage_reads.append(first_read)
        stage_writes.append(last_write)

    # check one cycle at a time
    for edge in sorted(set(reads) | set(writes)):
        read_banks = [model.bank_of(word) for word in reads[edge]]
        write_banks = [model.bank_of(word) for word in writes[edge]]
        assert len(set(read_banks)) == len(read_banks), ("read bank conflict", edge)
        assert len(set(write_banks)) == len(write_banks), ("write bank conflict", edge)
        read_halves = {bank >> 2 for bank in read_banks}
        write_halves = {bank >> 2 for bank in write_banks}
        assert len(read_halves) <= 1 and len(write_halves) <= 1, edge
        assert not read_halves & write_halves, ("read against write", edge)

    # check stage order
    for stage in range(1, len(starts_by_stage)):
        assert stage_reads[stage] > stage_writes[stage - 1], ("stage overlap", stage)
    return len(reads)


# Load cost

def split_images(beats):
    images = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[0] >> 30 == model.BEAT_END:
            images.append(current)
            current = []
    return images


def load_cost(beats, radius=model.RADIUS_RESET):
    """Return the load cycles and lane conflicts of one image's beats, and the radius after them."""
    cycles = 0
    conflicts = 0
    for side, data in beats:
        cycles += 1
        kind = side >> 30
        if kind == model.BEAT_CONFIG:
            address = side & 0xFF
            if address < model.WINDOW_ENTRIES // 4:
                cycles += WINDOW_BEAT_HOLD
            elif address == model.ADDRESS_RADIUS:
                radius = data & 15
        if kind != model.BEAT_TWO:
            continue
        banks = []
        for lane in range(2):
            q, r, s, _, _ = model.decode_lane(side, data, lane)
            if model.classify(q, r, s, radius) == "accepted":
                banks.append(model.bank_of(model.word_address(*model.lattice_point(q, r))))
        if len(banks) == 2 and banks[0] == banks[1]:
            cycles += 1
            conflicts += 1
    return cycles, conflicts, radius


# Cycle model

class Simulation:
    def __init__(self, width, apodizer_latency):
        self.pair_interval = 2 * 4 // width
        self.apodizer_latency = apodizer_latency
        self.edge = 0
        self.fmt_edge = 0
        self.written = 0
        self.read = 0
        self.write_sync = [0] * WRITE_SYNC_STAGES
        self.read_sync = [0] * READ_SYNC_STAGES
        self.out_free = FIFO_DEPTH
        self.reflected = 0
        self.started = 0
        self.scheduled = defaultdict(int)
        self.status_waiting = False
        self.status_after = 0
        self.starts = []

    def fmt_tick(self):
        # pop one beat a clk_fmt cycle; the formatter is always ready
        if self.write_sync[-1] > self.read:
            self.read += 1
        self.write_sync = [self.written] + self.write_sync[:-1]
        self.fmt_edge += 1

    def credit(self):
        return self.out_free - (self.started - self.reflected)

    def step(self):
        """Advance to the next clk_core edge."""
        while self.fmt_edge * FMT_PERIOD + FMT_PHASE < self.edge * CORE_PERIOD:
            self.fmt_tick()

        # write the status beat once its image's pixel beats are in
        if self.status_waiting and self.written == self.status_after and self.credit() >= 1:
            self.scheduled[self.edge + 1] += 1
            self.started += 1
            self.status_waiting = False

        # register the write side of the FIFO
        self.out_free = FIFO_DEPTH - (self.written - self.read_sync[-1])
        self.reflected = self.written
        self.read_sync = [self.read] + self.read_sync[:-1]
        self.written += self.scheduled.pop(self.edge, 0)
        assert self.written - self.read <= FIFO_DEPTH, ("FIFO overflow", self.edge)
        self.edge += 1

    def advance(self, cycles):
        for _ in range(cycles):
            self.step()

    def last_stage(self):
        start = self.edge
        starts = []
        while len(starts) < model.PAIR_COUNT:
            # start a pair on a slot of its own parity when two entries are free
            if (self.edge - start) % self.pair_interval == 0 and self.credit() >= 2:
                read_edge = self.edge + 1
                for offset in PIXEL_EDGES:
                    self.scheduled[read_edge + offset] += 1
                self.started += 2
                starts.append(read_edge)
            self.step()
        last_write = starts[-1] + WRITE_EDGES[1]
        self.advance(last_write - self.edge + 1)
        return starts, last_write

    def image(self, load_cycles):
        """Run one image from its first beat; return its figures."""
        figures = {"load": load_cycles}
        self.advance(load_cycles - 1)

        # hold the end-of-image beat while the previous status beat waits
        waited = 0
        while self.status_waiting:
            self.step()
            waited += 1
        figures["status wait"] = waited
        figures["end of image"] = self.edge
        self.step()
        self.advance(self.apodizer_latency + CROSSBAR_LATENCY)

        # start the pairs of stages 0 to 4 without gaps
        figures["transform start"] = self.edge
        starts_by_stage = []
        for _ in range(model.STAGE_COUNT - 1):
            start = self.edge + 1
            starts_by_stage.append([start + pair * self.pair_interval for pair in range(model.PAIR_COUNT)])
            self.advance(self.pair_interval * model.PAIR_COUNT + STAGE_DRAIN)

        # run stage 5 on FIFO credit
        figures["last stage start"] = self.edge
        self.status_after = self.written + 2 * model.PAIR_COUNT
        starts, last_write = self.last_stage()
        self.status_waiting = True
        starts_by_stage.append(starts)
        figures["transform done"] = last_write
        self.starts = starts_by_stage
        return figures


def workload_loads():
    loads = []
    radius = model.RADIUS_RESET
    for beats in split_images(make_cases.workload()):
        cycles, conflicts, radius = load_cost(beats, radius)
        loads.append((len(beats), cycles, conflicts))
    return loads


def budget(width, apodizer_latency, loads):
    simulation = Simulation(width, apodizer_latency)
    images = [simulation.image(cycles) for _, cycles, _ in loads]
    print(f"width {width}")
    if width == 4:
        edges = check_accesses(simulation.starts)
        print(f"  bank accesses of the last image checked over {edges} read edges")

    ends = [figures["end of image"] for figures in images]
    interval = max(later - earlier for earlier, later in zip(ends, ends[1:]))
    last = images[-1]
    stages = last["last stage start"] - last["transform start"]
    last_stage = last["transform done"] + 1 - last["last stage start"]
    beats, cycles, conflicts = loads[-1]
    limit = BUDGETS[width]
    print(f"  load, {beats} beats with {conflicts} lane conflicts    {cycles:6d}")
    print(f"  end of image to transform start           {last['transform start'] - last['end of image']:6d}")
    print(f"  stages 0 to 4                             {stages:6d}")
    print(f"  stage 5                                   {last_stage:6d}")
    print(f"  end-of-image wait for the status beat     {max(f['status wait'] for f in images):6d}")
    verdict = "PASS" if interval <= limit else "FAIL"
    print(f"  image interval {interval} cycles, budget {limit}: {verdict}")
    return interval <= limit


def main():
    parser = argparse.ArgumentParser(description="Check the bank schedule and print the image budget.")
    parser.add_argument("--apodizer-latency", type=int, default=4, help="cycles from the end-of-image beat to its last load write")
    arguments = parser.parse_args()

    print("checking pairs")
    print(f"  {check_pairs()} pairs: four banks each, two in each half")
    loads = workload_loads()
    passed = True
    for width in (4, 2):
        passed &= budget(width, arguments.apodizer_latency, loads)
    print("schedule: PASS" if passed else "schedule: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
