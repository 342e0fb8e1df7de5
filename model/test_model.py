"""Checks of the reference model itself (python3 -m unittest model.test_model)."""

import random
import sys
import unittest
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eru_model as m  # noqa: E402


def idle_states(floor=0, weight_code=0):
    return [m.FlowState(0, weight_code, floor, floor) for _ in range(m.FLOWS)]


def brute_force_share(searches, weights, capacity):
    best = 0
    for fair in range(1 << 16):
        if m.share_sum(searches, weights, fair) <= capacity:
            best = fair
        else:
            break
    return best


class Capacity(unittest.TestCase):

    def test_queue_subtracts_after_shift(self):
        cfg = m.LinkConfig(link_rate=20000, queue_shift=2, min_capacity=100)
        self.assertEqual(m.capacity_units(cfg, 4000), (20000 - 1000) >> 1)

    def test_saturates_then_minimum(self):
        cfg = m.LinkConfig(link_rate=1000, queue_shift=0, min_capacity=301)
        self.assertEqual(m.capacity_units(cfg, 60000), 150)
        cfg = m.LinkConfig(link_rate=1000, queue_shift=0, min_capacity=0)
        self.assertEqual(m.capacity_units(cfg, 60000), 0)

    def test_seventeen_bit_rate(self):
        cfg = m.LinkConfig(link_rate=0x1FFFF)
        self.assertEqual(m.capacity_units(cfg, 0), 0xFFFF)


class Demand(unittest.TestCase):

    def test_shift_rounds_towards_minus_infinity(self):
        # (0 - 1) >>> 3 is -1, not 0
        self.assertEqual(m.update_demand(1, 0, 3), 0)
        self.assertEqual(m.update_demand(1000, 0, 2), 1000 - 250)
        self.assertEqual(m.update_demand(1001, 0, 2), 1001 - 251)

    def test_rise(self):
        self.assertEqual(m.update_demand(0, 100, 0), 100 << 7)
        self.assertEqual(m.update_demand(0, 100, 3), (100 << 7) >> 3)

    def test_five_quarters(self):
        demand = (400 << 8) + 255
        self.assertEqual(m.search_demand(demand, False), 400 + (demand >> 10))
        self.assertEqual(m.search_demand(demand, False), 500)
        self.assertEqual(m.search_demand(0xFFFFFF, False), 65535)
        self.assertIsNone(m.search_demand(0, True))


class Limited(unittest.TestCase):

    def test_seven_eighths_of_smaller_rate(self):
        state = m.FlowState(0, 0, last_rate=800, prev_rate=400)
        self.assertTrue(m.is_limited(700, state))
        self.assertFalse(m.is_limited(699, state))

    def test_zero_count_never_limited(self):
        self.assertFalse(m.is_limited(0, m.FlowState(0, 0, 0, 0)))
        self.assertTrue(m.is_limited(1, m.FlowState(0, 0, 0, 0)))


class Search(unittest.TestCase):

    def test_matches_brute_force(self):
        generator = random.Random(7)
        for _ in range(40):
            flows = generator.randint(1, 12)
            searches = [None if generator.random() < 0.3 else generator.randint(0, 3000)
                        for _ in range(flows)]
            weights = [generator.randint(1, 16) for _ in range(flows)]
            capacity = generator.randint(0, 65535)
            self.assertEqual(m.fair_share(searches, weights, capacity),
                             brute_force_share(searches, weights, capacity))

    def test_idle_link_takes_top_share(self):
        rates, states, fair = m.allocate_link(idle_states(), [0] * 128,
                                              m.LinkConfig(link_rate=5000, rate_floor=3), 0)
        self.assertEqual(fair, 65535)
        self.assertEqual(set(rates), {3})
        self.assertEqual(states[0].prev_rate, 0)
        self.assertEqual(states[0].last_rate, 3)

    def test_term_clip(self):
        # one unbounded weight-16 flow: 16 * 4096 would be 65536, one above C
        states = idle_states(floor=1)
        states[0] = m.FlowState(0, 15, 1, 1)
        counts = [0] * 128
        counts[0] = 500
        cfg = m.LinkConfig(link_rate=0x1FFFF)
        rates, _, fair = m.allocate_link(states, counts, cfg, 0)
        self.assertEqual(fair, 4095)
        self.assertEqual(rates[0], 16 * 4095)

    def test_exact_at_every_boundary(self):
        # a lone unbounded flow must get exactly C, for C on and off the candidate grid
        searches = [None]
        for capacity in (0, 1, 7281, 7282, 7283, 58254, 65534, 65535):
            self.assertEqual(m.fair_share(searches, [1], capacity), capacity)
        self.assertEqual(m.fair_share([None, None], [1, 2], 65535), 21845)


class Allocation(unittest.TestCase):

    def test_busy_flow_ramps_to_link(self):
        cfg = m.LinkConfig(link_rate=20000, rate_floor=10)
        states = idle_states(floor=10)
        rate = 10
        for _ in range(8):
            counts = [0] * 128
            counts[5] = min(2 * rate, 0x1FFFF)
            rates, states, _ = m.allocate_link(states, counts, cfg, 0)
            rate = rates[5]
            self.assertEqual(rates[6], 10)
        self.assertEqual(rate, 10000)

    def test_steady_flow_not_limited(self):
        # a flow that sends its demand is kept below 7/8 of its rate by the 5/4 margin
        cfg = m.LinkConfig(link_rate=100000, rate_floor=1)
        states = idle_states(floor=1)
        counts = [0] * 128
        counts[0] = 1000
        for _ in range(4):
            rates, states, _ = m.allocate_link(states, counts, cfg, 0)
        self.assertEqual(rates[0], (1000 >> 1) + (1000 >> 3))
        self.assertFalse(m.is_limited(1000, states[0]))

    def test_weighted_split(self):
        cfg = m.LinkConfig(link_rate=30000)
        states = idle_states(floor=0)
        states[0] = m.FlowState(0, 0, 0, 0)
        states[1] = m.FlowState(0, 1, 0, 0)
        counts = [0] * 128
        counts[0] = counts[1] = 1
        rates, _, fair = m.allocate_link(states, counts, cfg, 0)
        self.assertEqual(fair, 5000)
        self.assertEqual(rates[:2], [5000, 10000])

    def test_rate_floor_applies(self):
        cfg = m.LinkConfig(link_rate=0, rate_floor=77)
        counts = [0] * 128
        counts[3] = 4000
        rates, _, fair = m.allocate_link(idle_states(77), counts, cfg, 0)
        self.assertEqual(fair, 0)
        self.assertEqual(set(rates), {77})

    def test_state_rotation(self):
        cfg = m.LinkConfig(link_rate=4000, ewma_shift=1)
        states = [m.FlowState(1000, 2, 40, 30)] * 128
        _, new_states, _ = m.allocate_link(states, [0] * 128, cfg, 0)
        self.assertEqual(new_states[0].prev_rate, 40)
        self.assertEqual(new_states[0].demand, 500)
        self.assertEqual(new_states[0].weight_code, 2)


class Workloads(unittest.TestCase):

    def test_lone_flow_takes_whole_link(self):
        # one descriptor of 511 bytes every four cycles, weight 1
        cfg = m.LinkConfig(link_rate=100000, rate_floor=3)
        states = idle_states(floor=3)
        counts = [0] * 128
        counts[100] = 256 * 511
        for _ in range(3):
            rates, states, fair = m.allocate_link(states, counts, cfg, 0)
            self.assertEqual(rates[100], 50000)
            self.assertEqual(fair, 50000)
            self.assertEqual(set(rates[:100] + rates[101:]), {3})

    def test_equal_flows_share_the_link(self):
        # every destination twice at 64 bytes, on a link too narrow for the demand
        cfg = m.LinkConfig(link_rate=8192)
        states = idle_states(floor=1)
        rates, states, fair = m.allocate_link(states, [128] * 128, cfg, 0)
        self.assertEqual(fair, 32)
        self.assertEqual(set(rates), {32})

    def test_weight_from_next_step(self):
        part = m.Partition(0)
        cfg = m.LinkConfig(link_rate=4000)
        counts = [[0] * 128 for _ in range(4)]
        counts[0][0] = counts[0][1] = 500
        part.step(0, counts, [0] * 4, [cfg] * 4)
        part.write_weight(0, 1, 2)
        self.assertEqual(part.states[0][1].weight_code, 0)
        result = part.step(1, counts, [0] * 4, [cfg] * 4)
        self.assertEqual(result.rates[0][1], 3 * result.rates[0][0])

    def test_config_from_its_interval(self):
        unit = m.Unit(3, [m.LinkConfig(rate_floor=5, enable=1)] * m.LINKS)
        unit.set_config(6, m.LinkConfig(rate_floor=9), 5)
        cells = unit.cells(5)
        by_key = {(m.parse_cell(c)["interval"], c[0], c[1]): m.parse_cell(c) for c in cells}
        self.assertEqual(by_key[(4, 1, 0)]["rates"][0][2], 5)
        self.assertEqual(by_key[(4, 1, 0)]["valid_bits"], 0xF)
        self.assertEqual(by_key[(5, 1, 7)]["rates"][3][2], 9)
        self.assertEqual(by_key[(5, 1, 7)]["valid_bits"], 0xB)


class Cells(unittest.TestCase):

    def test_crc_is_ieee(self):
        self.assertEqual(m.crc32(b"123456789"), 0xCBF43926)

    def test_layout(self):
        rates = [0x100 * d + j for d in range(4) for j in range(4)]
        cell = m.build_cell(5, 17, 0x1234, 0b1010, rates)
        self.assertEqual(cell[:5], bytes([5, 17, 0x12, 0x34, 0x0A]))
        self.assertEqual(cell[5:12], bytes(7))
        # destination 4g+2, link 4p+1
        self.assertEqual(cell[12 + 16 + 2:12 + 16 + 4], bytes([0x02, 0x01]))
        self.assertEqual(int.from_bytes(cell[44:], "little"), zlib.crc32(cell[:44]))
        self.assertEqual(m.parse_cell(cell)["rates"][2][1], 0x201)
        self.assertTrue(m.parse_cell(cell)["crc_ok"])


class UnitTiming(unittest.TestCase):

    def test_interval_edges(self):
        unit = m.Unit(2, [m.LinkConfig(link_rate=100000)] * m.LINKS)
        # link 9 is in partition 2, whose interval 3 starts at cycle 3328
        unit.add_descriptor(3327, 9, 0, 100)
        unit.add_descriptor(3331, 9, 1, 100)
        self.assertEqual(unit.counts[(9, 2)][0], 100)
        self.assertEqual(unit.counts[(9, 3)][1], 100)

    def test_four_cycle_rule_against_accepted(self):
        unit = m.Unit(0)
        self.assertTrue(unit.add_descriptor(100, 0, 0, 1))
        self.assertFalse(unit.add_descriptor(102, 0, 0, 1))
        self.assertFalse(unit.add_descriptor(103, 0, 0, 1))
        self.assertTrue(unit.add_descriptor(104, 0, 0, 1))
        self.assertEqual(unit.drops[0], 2)
        self.assertEqual(unit.counts[(0, 0)][0], 2)

    def test_before_start_ignored(self):
        unit = m.Unit(1)
        self.assertFalse(unit.add_descriptor(1000, 0, 0, 1))
        self.assertTrue(unit.add_descriptor(1024, 0, 0, 1))
        self.assertEqual(unit.drops[0], 0)

    def test_output_order(self):
        unit = m.Unit(4)
        cells = unit.cells(5)
        self.assertEqual(len(cells), 512)
        keys = [(m.parse_cell(c)["interval"], c[0], c[1]) for c in cells]
        self.assertEqual(keys, sorted(keys))


if __name__ == "__main__":
    unittest.main()
