"""Bit-exact reference model of the Beechwood-ERU rate computation and control cells.

The model follows the interface specification (sections Intervals, Control
cells and Rate computation) and knows nothing of the RTL. Standard library only.

Rate level:
    LinkConfig(link_rate, queue_shift, min_capacity, ewma_shift, rate_floor, enable)
    FlowState(demand=0, weight_code=0, last_rate=0, prev_rate=0)
    capacity_units(cfg, qdepth) -> C in units of 2 bytes
    allocate_link(states, counts, cfg, qdepth, K=8) -> (rates, new_states, fair_share)
        states and counts hold the 128 flows of one link; counts are the bytes
        of the previous interval. The input states are not modified.

Cell level:
    build_cell(partition, group, interval, valid_bits, rates16) -> 48 bytes
        rates16 is either flat, index 4*d + j (destination d of the group,
        link j of the partition), or nested as rates16[d][j].
    parse_cell(cell) -> dict, for checkers

Partition and unit level:
    Partition(index, settled_floor=None)
        step(interval, counts, qdepths, cfgs) -> StepResult(rates, fair_shares, cells)
        write_weight(link, dest, code) is applied before the next step.
    Unit(start_interval, configs, settled=True)
        set_config(link, cfg, from_interval), set_qdepth(link, interval, value),
        write_weight(link, dest, code, interval), add_descriptor(cycle, link, dest, length),
        cells(last_interval) -> cells of intervals start_interval..last_interval
        in output order (interval, then partition 0..7, then group 0..31).
"""

import zlib
from dataclasses import dataclass, replace

LINKS_PER_PARTITION = 4
PARTITIONS = 8
LINKS = LINKS_PER_PARTITION * PARTITIONS
FLOWS = 128
GROUPS = 32
INTERVAL_CYCLES = 1024
PARTITION_OFFSET = 128
MIN_SPACING = 4

RATE_MAX = 65535
TERM_CLIP = 65536
SEARCH_PASSES = 6


@dataclass(frozen=True)
class LinkConfig:
    link_rate: int = 0
    queue_shift: int = 0
    min_capacity: int = 0
    ewma_shift: int = 0
    rate_floor: int = 0
    enable: int = 0

    def __post_init__(self):
        limits = (("link_rate", 17), ("queue_shift", 4), ("min_capacity", 17),
                  ("ewma_shift", 3), ("rate_floor", 16), ("enable", 1))
        for name, bits in limits:
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name}={value} does not fit {bits} bits")


@dataclass(frozen=True)
class FlowState:
    demand: int = 0
    weight_code: int = 0
    last_rate: int = 0
    prev_rate: int = 0


# step 1
def capacity_units(cfg, qdepth):
    if not 0 <= qdepth < (1 << 16):
        raise ValueError(f"queue depth {qdepth} does not fit 16 bits")
    cap = max(max(cfg.link_rate - (qdepth >> cfg.queue_shift), 0), cfg.min_capacity)
    return cap >> 1


# step 2; Python's >> on a negative value already rounds towards minus infinity
def update_demand(demand, count, ewma_shift):
    return demand + (((count << 7) - demand) >> ewma_shift)


# step 3
def is_limited(count, state):
    return count != 0 and 4 * count >= 7 * min(state.last_rate, state.prev_rate)


# step 4; None stands for an unbounded demand
def search_demand(demand, limited):
    if limited:
        return None
    return min(RATE_MAX, (demand >> 8) + (demand >> 10))


def share_term(search, weight, fair):
    term = min(TERM_CLIP, weight * fair)
    return term if search is None else min(term, search)


def share_sum(searches, weights, fair):
    return sum(share_term(s, w, fair) for s, w in zip(searches, weights))


# step 5
def fair_share(searches, weights, capacity, K=8):
    lo = 0
    span = 1 << 16
    for _ in range(SEARCH_PASSES):
        candidates = [lo + (k * span) // (K + 1) for k in range(K + 2)]
        candidates[K + 1] = lo + span
        chosen = 0
        for k in range(1, K + 1):
            if share_sum(searches, weights, candidates[k]) <= capacity:
                chosen = k
        lo, span = candidates[chosen], candidates[chosen + 1] - candidates[chosen]
    return lo


def allocate_link(states, counts, cfg, qdepth, K=8):
    if len(states) != FLOWS or len(counts) != FLOWS:
        raise ValueError("a link has exactly 128 flows")
    capacity = capacity_units(cfg, qdepth)

    demands = []
    searches = []
    for state, count in zip(states, counts):
        if not 0 <= count < (1 << 17):
            raise ValueError(f"count {count} does not fit 17 bits")
        demand = update_demand(state.demand, count, cfg.ewma_shift)
        demands.append(demand)
        searches.append(search_demand(demand, is_limited(count, state)))

    weights = [state.weight_code + 1 for state in states]
    fair = fair_share(searches, weights, capacity, K)

    # step 6
    rates = []
    new_states = []
    for state, demand, search, weight in zip(states, demands, searches, weights):
        rate = min(RATE_MAX, weight * fair)
        if search is not None:
            rate = min(rate, search)
        rate = max(rate, cfg.rate_floor)
        rates.append(rate)
        new_states.append(replace(state, demand=demand, last_rate=rate,
                                  prev_rate=state.last_rate))
    return rates, new_states, fair


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def _flat_rates(rates16):
    if len(rates16) == 4 and not isinstance(rates16[0], int):
        return [rates16[d][j] for d in range(4) for j in range(4)]
    if len(rates16) != 16:
        raise ValueError("a cell carries 16 rates")
    return list(rates16)


def build_cell(partition, group, interval, valid_bits, rates16):
    cell = bytearray(48)
    cell[0] = partition & 0x7
    cell[1] = group & 0x1F
    cell[2] = (interval >> 8) & 0xFF
    cell[3] = interval & 0xFF
    cell[4] = valid_bits & 0xF
    for index, rate in enumerate(_flat_rates(rates16)):
        if not 0 <= rate <= RATE_MAX:
            raise ValueError(f"rate {rate} does not fit 16 bits")
        cell[12 + 2 * index] = rate >> 8
        cell[13 + 2 * index] = rate & 0xFF
    crc = crc32(cell[:44])
    cell[44:48] = crc.to_bytes(4, "little")
    return bytes(cell)


def parse_cell(cell):
    if len(cell) != 48:
        raise ValueError("a cell is 48 bytes")
    rates = [[(cell[12 + 8 * d + 2 * j] << 8) | cell[13 + 8 * d + 2 * j] for j in range(4)]
             for d in range(4)]
    return {
        "partition": cell[0],
        "group": cell[1],
        "interval": (cell[2] << 8) | cell[3],
        "valid_bits": cell[4],
        "rates": rates,
        "crc_ok": int.from_bytes(cell[44:48], "little") == crc32(cell[:44]),
        "reserved_zero": cell[0] < 8 and cell[1] < 32 and cell[4] < 16 and not any(cell[5:12]),
    }


def partition_cells(partition, interval, valid_bits, rates):
    """The 32 cells of one partition interval; rates[j][dest] for link j."""
    cells = []
    for group in range(GROUPS):
        rates16 = [rates[j][4 * group + d] for d in range(4) for j in range(4)]
        cells.append(build_cell(partition, group, interval & 0xFFFF, valid_bits, rates16))
    return cells


@dataclass
class StepResult:
    rates: list
    fair_shares: list
    cells: list


class Partition:
    """Four links of one partition; one step() per interval."""

    def __init__(self, index=0, settled_floor=None):
        self.index = index
        floors = settled_floor if settled_floor is not None else [0] * LINKS_PER_PARTITION
        self.states = [[FlowState(0, 0, floors[j], floors[j]) for _ in range(FLOWS)]
                       for j in range(LINKS_PER_PARTITION)]
        self.pending_weights = []

    def write_weight(self, link, dest, code):
        self.pending_weights.append((link, dest, code & 0xF))

    def apply_weights(self):
        for link, dest, code in self.pending_weights:
            self.states[link][dest] = replace(self.states[link][dest], weight_code=code)
        self.pending_weights = []

    def step(self, interval, counts, qdepths, cfgs):
        self.apply_weights()
        rates = []
        fair_shares = []
        for j in range(LINKS_PER_PARTITION):
            link_rates, self.states[j], fair = allocate_link(self.states[j], counts[j],
                                                             cfgs[j], qdepths[j])
            rates.append(link_rates)
            fair_shares.append(fair)
        valid_bits = sum(cfgs[j].enable << j for j in range(LINKS_PER_PARTITION))
        cells = partition_cells(self.index, interval, valid_bits, rates)
        return StepResult(rates, fair_shares, cells)


class Unit:
    """Whole unit from a unit-cycle descriptor stream.

    Unit cycle k is the cycle in which the interval counter reads k mod 1024.
    Every partition is taken as running from its interval start_interval with
    cleared meters. With settled=True the flows start as after two idle
    intervals (demand 0, last and previous rate at the floor of the start
    configuration), otherwise as right after the memory clear.
    """

    def __init__(self, start_interval, configs=None, settled=True):
        self.start = start_interval
        configs = configs or [LinkConfig()] * LINKS
        self.config_changes = [[(start_interval, configs[l])] for l in range(LINKS)]
        self.settled = settled
        self.qdepths = {}
        self.weights = {}
        self.counts = {}
        self.last_accepted = [None] * LINKS
        self.drops = [0] * LINKS
        self.accepted = [0] * LINKS

    def interval_of(self, cycle, link):
        return (cycle - PARTITION_OFFSET * (link // LINKS_PER_PARTITION)) // INTERVAL_CYCLES

    def set_config(self, link, cfg, from_interval):
        self.config_changes[link].append((from_interval, cfg))
        self.config_changes[link].sort(key=lambda item: item[0])

    def config(self, link, interval):
        chosen = self.config_changes[link][0][1]
        for start, cfg in self.config_changes[link]:
            if start <= interval:
                chosen = cfg
        return chosen

    def set_qdepth(self, link, interval, value):
        """Queue depth at the pins from the start of the interval until the next change."""
        self.qdepths.setdefault(link, []).append((interval, value))
        self.qdepths[link].sort(key=lambda item: item[0])

    def qdepth(self, link, interval):
        value = 0
        for start, depth in self.qdepths.get(link, []):
            if start <= interval:
                value = depth
        return value

    def write_weight(self, link, dest, code, interval):
        """Weight in force from the given interval of the link's partition."""
        self.weights.setdefault(interval, []).append((link, dest, code))

    def add_descriptor(self, cycle, link, dest, length):
        """Descriptors must be added in cycle order. Returns True when accepted."""
        interval = self.interval_of(cycle, link)
        if interval < self.start:
            return False
        previous = self.last_accepted[link]
        if previous is not None and cycle < previous:
            raise ValueError("descriptors must be added in cycle order")
        if previous is not None and cycle - previous < MIN_SPACING:
            self.drops[link] += 1
            return False
        self.last_accepted[link] = cycle
        self.accepted[link] += 1
        key = (link, interval)
        flows = self.counts.setdefault(key, [0] * FLOWS)
        flows[dest] += length
        if flows[dest] >= (1 << 17):
            raise ValueError("count overflows 17 bits")
        return True

    def cells(self, last_interval):
        partitions = []
        for p in range(PARTITIONS):
            links = range(LINKS_PER_PARTITION * p, LINKS_PER_PARTITION * (p + 1))
            floors = [self.config(l, self.start).rate_floor for l in links] if self.settled else None
            partitions.append(Partition(p, floors))
        self.results = {}
        output = []
        for interval in range(self.start, last_interval + 1):
            for p, part in enumerate(partitions):
                links = range(LINKS_PER_PARTITION * p, LINKS_PER_PARTITION * (p + 1))
                due = [w for n, writes in sorted(self.weights.items()) for w in writes
                       if n == interval or (interval == self.start and n < self.start)]
                for link, dest, code in due:
                    if link in links:
                        part.write_weight(link - LINKS_PER_PARTITION * p, dest, code)
                counts = [self.counts.get((l, interval - 1), [0] * FLOWS) for l in links]
                qdepths = [self.qdepth(l, interval) for l in links]
                cfgs = [self.config(l, interval) for l in links]
                result = part.step(interval, counts, qdepths, cfgs)
                self.results[(interval, p)] = result
                output.extend(result.cells)
        return output
