# ============================================================================
# test_flow_state.py : hand-worked DCQCN arithmetic cases
# ============================================================================

import unittest

from model import flow_state as fs

DEFAULT = fs.DEFAULT_PARAMS


def row(**fields):
    return fs.init_row()._replace(**fields)


class TokenTest(unittest.TestCase):

    def test_pass(self):
        after, passed = fs.token(row(), 1500)
        self.assertTrue(passed)
        self.assertEqual(after.tokens, 65536 - 1500)
        self.assertEqual(after.byte_count, 24)
        self.assertEqual(after.deferred, 0)

    def test_exact_fit_passes(self):
        after, passed = fs.token(row(tokens=1024), 1024)
        self.assertTrue(passed)
        self.assertEqual(after.tokens, 0)

    def test_defer_still_debits(self):
        after, passed = fs.token(row(tokens=1000), 1500)
        self.assertFalse(passed)
        self.assertEqual(after.tokens, -500)
        self.assertEqual(after.deferred, 1)

    def test_debit_saturates(self):
        after, _ = fs.token(row(tokens=-(1 << 23) + 100), 16383)
        self.assertEqual(after.tokens, -(1 << 23))

    def test_byte_count_saturates(self):
        after, _ = fs.token(row(byte_count=(1 << 20) - 2), 16383)
        self.assertEqual(after.byte_count, (1 << 20) - 1)

    def test_deferred_flag_blocks_small_packets(self):
        # 2,000 tokens: 4,096 B defers, the sweep refills above 256 B but
        # below the XON threshold, and a 256 B packet still defers
        params = DEFAULT._replace(xon_threshold=32768, max_rate=20000)
        state = row(tokens=2000, rate_current=20000, rate_target=20000)
        state, passed = fs.token(state, 4096)
        self.assertFalse(passed)
        self.assertEqual(state.tokens, -2096)

        held, quantum, released = fs.sweep(state, params)
        self.assertEqual(quantum, 2)
        self.assertEqual(released.tokens, 17904)
        self.assertEqual(released.deferred, 1)
        self.assertEqual(released.release_credit, 20000 - 2 * 8192)

        state, passed = fs.token(released, 256)
        self.assertFalse(passed)
        self.assertEqual(state.tokens, 17648)

    def test_full_release_clears_flag(self):
        state = row(tokens=-500, deferred=1, rate_current=200000)
        held, quantum, released = fs.sweep(state, DEFAULT)
        self.assertEqual(quantum, 31)
        self.assertEqual(released.deferred, 0)
        self.assertEqual(released.release_credit, 0)
        self.assertEqual(held.deferred, 1)
        self.assertEqual(held.release_credit, 65536 + 500)


    def test_full_release_at_bucket_below_threshold(self):
        # XON_THRESHOLD above BUCKET_SIZE is met once the tokens are back at
        # the bucket, so the backlog of a 12,000-byte packet is released
        params = DEFAULT._replace(max_rate=5000, min_rate=5000, bucket_size=10000, xon_threshold=10001)
        state, passed = fs.token(row(rate_current=5000, rate_target=5000, tokens=10000), 12000)
        self.assertFalse(passed)
        steps = []
        for _ in range(3):
            held, quantum, released = fs.sweep(state, params)
            state = released if quantum else held
            steps.append((quantum, state.tokens, state.release_credit))
        self.assertEqual(steps, [(0, 3000, 5000), (1, 8000, 1808), (31, 10000, 0)])
        self.assertEqual(state.deferred, 0)


class CutTest(unittest.TestCase):

    def test_alpha_65535(self):
        # 200,000 x 65,535 / 2^17 = 99,998.5, truncated
        after = fs.cut(row(timer_stage=3, byte_stage=2, byte_count=900), DEFAULT)
        self.assertEqual(after.rate_target, 200000)
        self.assertEqual(after.rate_current, 100002)
        self.assertEqual(after.alpha, 65535)
        self.assertEqual((after.timer_stage, after.byte_stage, after.byte_count), (0, 0, 0))
        self.assertEqual(after.cnp_seen, 1)

    def test_alpha_rises(self):
        after = fs.cut(row(alpha=1024), DEFAULT)
        self.assertEqual(after.alpha, 1024 + (65535 - 1024) // 256)
        self.assertEqual(after.rate_current, 200000 - (200000 * 1024 >> 17))

    def test_cut_saturates_at_min_rate(self):
        after = fs.cut(row(rate_current=600, rate_target=600), DEFAULT)
        self.assertEqual(after.rate_current, 500)


class SweepTest(unittest.TestCase):

    params = DEFAULT._replace(max_rate=262143)

    def test_first_sweep_after_cut(self):
        state = fs.cut(row(), self.params)
        after, quantum, _ = fs.sweep(state, self.params)
        self.assertEqual(quantum, 0)
        self.assertEqual(after.cnp_seen, 0)
        self.assertEqual(after.alpha, 65535)
        self.assertEqual((after.rate_current, after.rate_target), (100002, 200000))
        self.assertEqual(after.timer_stage, 0)

    def test_fast_recovery(self):
        state = row(rate_current=10000, rate_target=20000, alpha=1024, timer_stage=0)
        after, _, _ = fs.sweep(state, self.params)
        self.assertEqual(after.timer_stage, 1)
        self.assertEqual(after.rate_target, 20000)
        self.assertEqual(after.rate_current, 15000)
        self.assertEqual(after.alpha, 1020)

    def test_additive_increase(self):
        state = row(rate_current=10000, rate_target=20000, timer_stage=4, byte_stage=0)
        after, _, _ = fs.sweep(state, self.params)
        self.assertEqual(after.timer_stage, 5)
        self.assertEqual(after.rate_target, 20200)
        self.assertEqual(after.rate_current, 15100)

    def test_byte_stage_counts_threshold(self):
        state = row(rate_current=10000, rate_target=20000, timer_stage=1, byte_stage=4, byte_count=163840)
        after, _, _ = fs.sweep(state, self.params)
        self.assertEqual((after.timer_stage, after.byte_stage, after.byte_count), (2, 5, 0))
        self.assertEqual(after.rate_target, 20200)

    def test_hyper_increase(self):
        state = row(rate_current=10000, rate_target=20000, timer_stage=4, byte_stage=5)
        after, _, _ = fs.sweep(state, self.params)
        self.assertEqual(after.rate_target, 22000)
        self.assertEqual(after.rate_current, 16000)

    def test_increase_saturates_at_max_rate(self):
        state = row(rate_current=199000, rate_target=199500, timer_stage=15, byte_stage=15)
        after, _, _ = fs.sweep(state, DEFAULT)
        self.assertEqual(after.rate_target, 200000)
        self.assertEqual(after.rate_current, 199500)
        self.assertEqual(after.timer_stage, 15)

    def test_refill_stops_at_bucket(self):
        after, _, _ = fs.sweep(row(tokens=60000), DEFAULT)
        self.assertEqual(after.tokens, 65536)

    def test_partial_quanta(self):
        # Rate 100,000 a period, 120,000 offered: tokens fall by 20,000 a
        # period and the release credit carries the rest of each 8 KB unit
        params = DEFAULT._replace(max_rate=100000)
        state = row(rate_current=100000, rate_target=100000, tokens=-100000, deferred=1)
        quanta = []
        credits = []
        tokens = []
        for _ in range(5):
            for _ in range(120):
                state, passed = fs.token(state, 1000)
                self.assertFalse(passed)
            _, quantum, state = fs.sweep(state, params)
            quanta.append(quantum)
            credits.append(state.release_credit)
            tokens.append(state.tokens)
        self.assertEqual(quanta, [12, 12, 12, 12, 13])
        self.assertEqual(credits, [1696, 3392, 5088, 6784, 288])
        self.assertEqual(tokens, [-120000, -140000, -160000, -180000, -200000])
        self.assertEqual(state.deferred, 1)

    def test_no_xon_below_one_unit(self):
        params = DEFAULT._replace(max_rate=4000, xon_threshold=100000)
        state = row(rate_current=4000, rate_target=4000, tokens=-50000, deferred=1)
        held, quantum, released = fs.sweep(state, params)
        self.assertEqual(quantum, 0)
        self.assertIsNone(released)
        self.assertEqual(held.release_credit, 4000)

    def test_credit_cleared_when_not_deferred(self):
        after, quantum, _ = fs.sweep(row(release_credit=5000), DEFAULT)
        self.assertEqual((quantum, after.release_credit), (0, 0))


class LayoutTest(unittest.TestCase):

    def test_row_round_trip(self):
        state = row(tokens=-12345, deferred=1, release_credit=777, byte_stage=9)
        self.assertEqual(fs.unpack_row(fs.pack_row(state)), state)
        self.assertEqual(fs.pack_row(state) >> 126, 0)

    def test_table_write_keeps_deferred(self):
        state = row(deferred=1, tokens=5)
        data = fs.pack_row(row(tokens=-7, rate_target=1234, deferred=0))
        after = fs.table_write(state, 1 << 3, data)
        self.assertEqual((after.tokens, after.rate_target, after.deferred), (-7, 200000, 1))

    def test_mapping_is_one_to_one(self):
        seen = {(fs.flow_macro(f), fs.flow_row(f)) for f in range(fs.FLOWS)}
        self.assertEqual(len(seen), fs.FLOWS)
        for flow in range(fs.FLOWS):
            self.assertEqual(fs.row_flow(fs.flow_macro(flow), fs.flow_row(flow)), flow)
        self.assertEqual([fs.flow_macro(f) for f in (0, 9, 18, 27)], [0, 0, 0, 0])

    def test_sweep_schedule_covers_every_flow(self):
        for banks in (2, 4, 8):
            schedule = fs.sweep_schedule(banks)
            self.assertEqual(sorted(flow for _, flow in schedule), list(range(fs.FLOWS)))
            self.assertLess(max(wheel for wheel, _ in schedule), 4096)
            for wheel, flow in schedule:
                self.assertEqual(wheel // 2 % banks, fs.flow_bank(flow, banks))

    def test_cnp_header(self):
        entry = fs.SenderEntry(dqp=0x123456, ah=0xBEEF, valid=1, last=None)
        header = fs.cnp_header(entry, 5, DEFAULT._replace(cnp_header=0x2AFFFF))
        self.assertEqual(header, 0x123456 | 0xBEEF << 24 | 0x81 << 40 | 0xFFFF << 48 | 0x2A << 64 | 5 << 72)


if __name__ == "__main__":
    unittest.main()
