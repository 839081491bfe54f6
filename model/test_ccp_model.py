# ============================================================================
# test_ccp_model.py : reference model against hand-built and timed traces
# ============================================================================

import contextlib
import io
import random
import unittest

from model import ccp_model as cm
from model import flow_state as fs
from model import throughput as tp

DEFAULT = fs.DEFAULT_PARAMS
RELEASE = 42
ORIGIN = RELEASE + cm.INIT_OFFSET


def ib_desc(flow, length, tag=0, becn=0):
    return flow | becn << 11 | length << 16 | tag << 32


def verdict(flow, defer, tag=0):
    return flow | defer << 11 | tag << 16


def wheel_slot(flow, banks=4):
    return next(wheel for wheel, f in fs.sweep_schedule(banks) if f == flow)


def flow_swept_after(first, banks=4):
    return next(f for wheel, f in fs.sweep_schedule(banks) if wheel >= first)


class Trace:

    def __init__(self):
        self.lines = ["RESET 0 core 0", "RESET 0 axi 0", f"RESET {RELEASE} core 1", f"RESET {RELEASE} axi 1"]

    def txn(self, cycle, port, value):
        self.lines.append(f"TXN {cycle} {port} {value:x}")

    def write(self, cycle, addr, data, strobe=0xF, latency=20, resp=0):
        self.txn(cycle, "axi_aw", addr)
        self.lines.append(f"TXN {cycle} axi_w {data:08x} {strobe:x}")
        self.txn(cycle + latency, "axi_b", resp)
        return cycle + latency + 2

    def read(self, cycle, addr, data, latency=20, resp=0):
        self.txn(cycle, "axi_ar", addr)
        self.lines.append(f"TXN {cycle + latency} axi_r {data:08x} {resp:x}")
        return cycle + latency + 2

    def descriptor(self, cycle, flow, length, tag=0, defer=0, becn=0):
        self.txn(cycle, "ib_rx", ib_desc(flow, length, tag, becn))
        self.txn(cycle + 6, "verdict", verdict(flow, defer, tag))

    def run(self, banks=4):
        transfers, resets, _ = cm.read_trace(self.lines)
        model = cm.Model(transfers, resets, banks)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            report = model.run()
        return report, output.getvalue()


# ----------------------------------------------------------------------------
# Hand-built traces
# ----------------------------------------------------------------------------

class VerdictTest(unittest.TestCase):

    def trace(self, wrong=False):
        trace = Trace()
        flow = flow_swept_after(2000)
        cycle = ORIGIN
        for n in range(5):
            trace.descriptor(cycle + n, flow, 16000, tag=n, defer=int(n == 4) ^ (wrong and n == 2))
        trace.descriptor(cycle + 5, flow, 64, tag=5, defer=1)
        trace.descriptor(cycle + 6, flow ^ 1, 64, tag=6)
        return trace

    def test_pass_and_defer(self):
        report, output = self.trace().run()
        self.assertEqual(report.mismatches, 0, output)
        self.assertEqual(report.checked["verdict"], 7)

    def test_wrong_verdict(self):
        report, output = self.trace(wrong=True).run()
        self.assertEqual(report.mismatches, 1, output)
        self.assertIn("verdict", output)

    def test_descriptor_during_init(self):
        trace = Trace()
        trace.descriptor(ORIGIN - 20, 3, 64)
        report, output = trace.run()
        self.assertGreaterEqual(report.mismatches, 1)
        self.assertIn("reset or init", output)

    def test_init_end_from_first_accept(self):
        trace = Trace()
        trace.descriptor(ORIGIN - 1, 3, 64)
        report, output = trace.run()
        self.assertEqual(report.mismatches, 0, output)


class XonTest(unittest.TestCase):

    flow = flow_swept_after(600)

    def trace(self, early_xon=False):
        # The fifth 16 KB packet defers and the sweep releases the flow
        trace = Trace()
        for n in range(5):
            trace.descriptor(ORIGIN + 10 + n, self.flow, 16000, tag=n, defer=int(n == 4))
        arrival = ORIGIN + wheel_slot(self.flow)
        take = ORIGIN + 16 if early_xon else arrival + 5
        trace.txn(take, "xon", self.flow | 31 << 11)
        trace.descriptor(arrival + 20, self.flow, 1000, tag=9)
        return trace

    def test_full_release(self):
        report, output = self.trace().run()
        self.assertEqual(report.mismatches, 0, output)
        self.assertEqual(report.checked["XON"], 1)

    def test_xon_ahead_of_older_verdict(self):
        report, output = self.trace(early_xon=True).run()
        self.assertGreaterEqual(report.mismatches, 1, output)
        self.assertIn("taken before verdict", output)


class E2iTableTest(unittest.TestCase):

    def test_edit_cut_and_table_read(self):
        trace = Trace()
        flow = flow_swept_after(2500)
        header = 0xABCDEF << 16
        trace.txn(ORIGIN, "eth_rx", header | 1 << 15 | 1 << 12 | 3)
        trace.txn(ORIGIN + 4, "ib_tx", header | 1 << 12 | 1 << 14 | 3)
        trace.txn(ORIGIN + 1, "eth_rx", 1 << 13 | 1 << 11 | flow)
        trace.txn(ORIGIN + 2, "eth_rx", 1 << 13 | 5)
        trace.txn(ORIGIN + 6, "ib_tx", 1 << 13 | 5)

        cycle = trace.write(ORIGIN + 40, cm.ADDR_TABLE_CTRL, flow)
        row = fs.pack_row(fs.cut(fs.init_row(), DEFAULT))
        for word, addr in enumerate(cm.ADDR_TABLE_DATA):
            cycle = trace.read(cycle, addr, row >> (32 * word) & 0xFFFFFFFF)
        cycle = trace.read(cycle, 0x110, 3)
        cycle = trace.read(cycle, 0x114, 1)
        cycle = trace.read(cycle, 0x118, 1)
        cycle = trace.read(cycle, 0x11C, 1)
        report, output = trace.run()
        self.assertEqual(report.mismatches, 0, output)
        self.assertEqual(report.checked["counter reads"], 4)

    def test_table_write_merges_mask(self):
        trace = Trace()
        flow = flow_swept_after(2500)
        data = fs.pack_row(fs.init_row()._replace(tokens=100, rate_target=777, deferred=1))
        cycle = ORIGIN + 10
        for word, addr in enumerate(cm.ADDR_TABLE_DATA):
            cycle = trace.write(cycle, addr, data >> (32 * word) & 0xFFFFFFFF)
        cycle = trace.write(cycle, cm.ADDR_TABLE_CTRL, flow | 1 << 13 | 1 << 3 << 16)
        trace.descriptor(cycle + 5, flow, 200, defer=1)
        report, output = trace.run()
        self.assertEqual(report.mismatches, 0, output)


class RegisterTest(unittest.TestCase):

    def test_map(self):
        trace = Trace()
        cycle = trace.read(ORIGIN, cm.ADDR_ID, cm.ID_VALUE)
        cycle = trace.read(cycle, cm.ADDR_STATUS, 0x41)
        cycle = trace.read(cycle, 0x010, 200000)
        cycle = trace.write(cycle, 0x010, 0x00FF0000, strobe=0x4)
        cycle = trace.read(cycle, 0x010, (200000 & ~0xFF0000 | 0xFF0000) & 0x3FFFF)
        cycle = trace.write(cycle, 0x000, 0)
        cycle = trace.read(cycle, cm.ADDR_ID, cm.ID_VALUE)
        cycle = trace.write(cycle, 0x040, 1, resp=cm.RESP_SLVERR)
        cycle = trace.read(cycle, 0x3F0, 0, resp=cm.RESP_SLVERR)
        cycle = trace.write(cycle, 0x100, 1000)
        trace.descriptor(cycle, 3, 64)
        cycle = trace.read(cycle + 10, 0x100, 1001)
        report, output = trace.run()
        self.assertEqual(report.mismatches, 0, output)

    def test_wrong_status(self):
        trace = Trace()
        trace.read(ORIGIN, cm.ADDR_STATUS, 0x41)
        report, output = trace.run(banks=2)
        self.assertEqual(report.mismatches, 1, output)


class CnpTest(unittest.TestCase):

    def trace(self, extra=False):
        # Flows 4 and 5 share one sender word
        trace = Trace()
        cycle = ORIGIN
        for flow, dqp in ((4, 0x000444), (5, 0x000555)):
            entry = fs.SenderEntry(dqp=dqp, ah=0x1234, valid=1, last=None)
            value = fs.pack_sender(entry, 0, 0)
            cycle = trace.write(cycle, cm.ADDR_TABLE_DATA[0], value & 0xFFFFFFFF)
            cycle = trace.write(cycle, cm.ADDR_TABLE_DATA[1], value >> 32)
            cycle = trace.write(cycle, cm.ADDR_TABLE_CTRL, flow | 1 << 12 | 1 << 13)

        def header(flow, dqp):
            return fs.cnp_header(fs.SenderEntry(dqp, 0x1234, 1, None), flow, DEFAULT)

        first = cycle + 10
        trace.descriptor(first, 4, 64, becn=1)
        trace.descriptor(first + 1, 5, 64, becn=1)
        trace.txn(first + 8, "cnp", header(4, 0x444))
        trace.txn(first + 9, "cnp", header(5, 0x555))
        trace.descriptor(first + 53124, 4, 64, becn=1)
        if extra:
            trace.txn(first + 53132, "cnp", header(4, 0x444))
        trace.descriptor(first + 53125, 4, 64, becn=1)
        trace.txn(first + 53133 + int(extra), "cnp", header(4, 0x444))
        trace.descriptor(first + 53200, 6, 64, becn=1)
        last = trace.read(first + 53300, 0x124, 3)
        last = trace.read(last, 0x128, 1)
        last = trace.read(last, 0x130, 1)
        trace.write(last, cm.ADDR_TABLE_CTRL, 4 | 1 << 12)
        low = 0x444 | 0x1234 << 24
        high = 0x1234 >> 8 | 1 << 8 | ((first + 53125 - ORIGIN) << 10)
        last = trace.read(last + 22, cm.ADDR_TABLE_DATA[0], low & 0xFFFFFFFF)
        trace.read(last, cm.ADDR_TABLE_DATA[1], high)
        return trace

    def test_interval_and_shared_word(self):
        report, output = self.trace().run()
        self.assertEqual(report.mismatches, 0, output)
        self.assertEqual(report.checked["CNP header"], 3)

    def test_cnp_inside_interval(self):
        report, output = self.trace(extra=True).run()
        self.assertGreaterEqual(report.mismatches, 1, output)

    def write_sender(self, trace, cycle, flow, valid):
        entry = fs.SenderEntry(dqp=0x000600 | flow, ah=0x1234, valid=valid, last=None)
        value = fs.pack_sender(entry, 0, 0)
        cycle = trace.write(cycle, cm.ADDR_TABLE_DATA[0], value & 0xFFFFFFFF)
        cycle = trace.write(cycle, cm.ADDR_TABLE_DATA[1], value >> 32)
        return trace.write(cycle, cm.ADDR_TABLE_CTRL, flow | 1 << 12 | 1 << 13)

    def burst(self, headers, dropped):
        # CNP_INTERVAL 0 and four BECNs of one flow on consecutive cycles
        trace = Trace()
        cycle = trace.write(ORIGIN, 0x038, 0)
        cycle = self.write_sender(trace, cycle, 600, 1)
        header = fs.cnp_header(fs.SenderEntry(0x000600 | 600, 0x1234, 1, None), 600,
                               DEFAULT._replace(cnp_interval=0))
        first = cycle + 10
        for n in range(4):
            trace.descriptor(first + n, 600, 64, tag=n, becn=1)
        for n in range(headers):
            trace.txn(first + 8 + n, "cnp", header)
        last = trace.read(first + 100, 0x12C, dropped)
        trace.read(last, 0x124, headers)
        return trace.run()

    def test_burst_of_four_becns(self):
        # Every BECN of the burst finds a credit
        report, output = self.burst(4, 0)
        self.assertEqual(report.mismatches, 0, output)
        self.assertEqual(report.checked["CNP header"], 4)
        report, output = self.burst(3, 1)
        self.assertGreaterEqual(report.mismatches, 1, output)
        self.assertIn("BECN_DROPPED", output)

    def invalid_entry(self, expired):
        # A CNP, then the entry made invalid; a read after the longest scrub
        # delay finds it expired
        trace = Trace()
        cycle = self.write_sender(trace, ORIGIN, 4, 1)
        first = cycle + 10
        trace.descriptor(first, 4, 64, becn=1)
        trace.txn(first + 8, "cnp", fs.cnp_header(fs.SenderEntry(0x000604, 0x1234, 1, None), 4, DEFAULT))
        self.write_sender(trace, first + 100, 4, 0)
        last = first + DEFAULT.cnp_interval + 65536 + 200
        last = trace.write(last, cm.ADDR_TABLE_CTRL, 4 | 1 << 12)
        high = 0x1234 >> 8 | expired << 9 | (first - ORIGIN) << 10
        trace.read(last + 20, cm.ADDR_TABLE_DATA[1], high)
        return trace.run()

    def time_from(self, zero):
        # The pin is seen high from edge 42, so the core reset ends at edge 44
        # and the time counter is 0 in cycle 301
        trace = Trace()
        cycle = self.write_sender(trace, 320, 4, 1)
        first = cycle + 10
        trace.descriptor(first, 4, 64, becn=1)
        trace.txn(first + 8, "cnp", fs.cnp_header(fs.SenderEntry(0x000604, 0x1234, 1, None), 4, DEFAULT))
        last = trace.write(first + 100, cm.ADDR_TABLE_CTRL, 4 | 1 << 12)
        high = 0x1234 >> 8 | 1 << 8 | (first - zero) << 10
        trace.read(last + 20, cm.ADDR_TABLE_DATA[1], high)
        return trace.run()

    def test_time_counts_from_the_third_high_edge(self):
        report, output = self.time_from(301)
        self.assertEqual(report.mismatches, 0, output)
        for zero in (300, 302):
            report, output = self.time_from(zero)
            self.assertEqual(report.mismatches, 1, output)

    def test_invalid_entry_marked_expired(self):
        report, output = self.invalid_entry(1)
        self.assertEqual(report.mismatches, 0, output)
        report, output = self.invalid_entry(0)
        self.assertEqual(report.mismatches, 1, output)


class ResetTest(unittest.TestCase):

    def test_reset_discards_and_reinitializes(self):
        trace = Trace()
        flow = flow_swept_after(3000)
        for n in range(5):
            trace.descriptor(ORIGIN + n, flow, 16000, tag=n, defer=int(n == 4))
        trace.txn(ORIGIN + 10, "ib_rx", ib_desc(flow, 16000, 7))
        trace.lines.append(f"RESET {ORIGIN + 12} core 0")
        trace.lines.append(f"RESET {ORIGIN + 20} core 1")
        start = ORIGIN + 20 + cm.INIT_OFFSET
        trace.descriptor(start + 3, flow, 16000, tag=8)
        trace.read(start + 10, 0x100, 1)
        report, output = trace.run()
        self.assertEqual(report.mismatches, 0, output)

    def transfer_at(self, offset, port):
        # The pin is seen low from ORIGIN + 12, so the core reset begins at
        # ORIGIN + 15
        trace = Trace()
        cycle = ORIGIN + 12 + offset
        if port == "ib_rx":
            trace.txn(cycle, "ib_rx", ib_desc(5, 64))
        else:
            trace.txn(cycle, "axi_ar", cm.ADDR_ID)
            trace.lines.append(f"TXN {cycle + 30} axi_r {0:08x} {cm.RESP_SLVERR:x}")
        trace.lines.append(f"RESET {ORIGIN + 12} core 0")
        trace.lines.append(f"RESET {ORIGIN + 20} core 1")
        return trace.run()

    def test_transfer_up_to_the_fourth_low_edge(self):
        for port in ("ib_rx", "axi_ar"):
            report, output = self.transfer_at(3, port)
            self.assertEqual(report.mismatches, 0, output)
            report, output = self.transfer_at(4, port)
            self.assertGreaterEqual(report.mismatches, 1, output)
            self.assertIn("reset or init", output)


# ----------------------------------------------------------------------------
# Traces timed by the cycle model
# ----------------------------------------------------------------------------

HOT = [3, 77, 1500, 2047, 640, 9, 18, 1025]
DRAIN_CYCLES = 2000


def timed_trace(banks, cycles, seed, xon_ready=lambda edge: True, hot=HOT, offered=1.0):
    """Trace of sustained traffic on a few hot flows. Op timing comes from
    the cycle model, results from the flow arithmetic, and the verdict and
    XON ports follow the order rules of the interface."""
    rng = random.Random(seed)
    record = []

    def flows(pick):
        return pick.choice(hot) if pick.random() < 0.7 else pick.randrange(fs.FLOWS)

    model = tp.Slice(banks, flows, e2i=True, seed=seed, record=record)
    for _ in range(cycles):
        model.step(offer_ib=rng.random() < offered)
    for _ in range(DRAIN_CYCLES):
        model.step(offer_ib=False, offer_e2i=False)

    lines = ["RESET 0 core 0", "RESET 0 axi 0", f"RESET {RELEASE} core 1", f"RESET {RELEASE} axi 1"]

    def txn(edge, port, value):
        lines.append(f"TXN {edge + ORIGIN} {port} {value:x}")

    results = {}
    lengths = {}
    for kind, edge, op in record:
        if kind == "accept":
            lengths[op.seq] = (rng.choice((64, 1024, 4096, 9000)), rng.randrange(1 << 16), int(rng.random() < 0.05))
            length, tag, becn = lengths[op.seq]
            txn(edge, "ib_rx", ib_desc(op.flow, length, tag, becn))
        elif kind == "e2i":
            header = rng.getrandbits(112) << 16
            if op is not None:
                txn(edge, "eth_rx", header | 1 << 13 | 1 << 11 | op.flow)
            else:
                data = header | rng.getrandbits(1) << 12 | int(rng.random() < 0.02) << 13 | rng.randrange(fs.FLOWS)
                txn(edge, "eth_rx", data)
                txn(edge + 4, "ib_tx", (data & ~0xC000) | (data >> 12 & 1) << 14)
        else:
            results.setdefault(edge, []).append(op)

    rows = {}
    verdicts = {}
    xons = [[] for _ in range(banks)]
    made = [0] * banks
    taken = [0] * banks
    last_token = [None] * banks
    last_xon = {}
    verdict_taken = {}
    xon_taken = {}
    head = 0
    turn = 0
    for edge in range(cycles + DRAIN_CYCLES):
        for op in results.get(edge, ()):
            bank = fs.flow_bank(op.flow, banks)
            row = rows.get(op.flow, fs.init_row())
            if op.kind == tp.TOKEN:
                length, tag, _ = lengths[op.seq]
                row, passed = fs.token(row, length)
                verdicts[op.seq] = (edge + 2, verdict(op.flow, int(not passed), tag), last_xon.get(op.flow))
                last_token[bank] = op.seq
            elif op.kind == tp.CUT:
                row = fs.cut(row, DEFAULT)
            else:
                held, quantum, released = fs.sweep(row, DEFAULT)
                row = held
                if quantum and made[bank] - taken[bank] < cm.XON_SLOTS:
                    row = released
                    xons[bank].append((edge + 2, op.flow | quantum << 11, last_token[bank]))
                    last_xon[op.flow] = (bank, made[bank])
                    made[bank] += 1
            rows[op.flow] = row

        # Verdict port in descriptor order
        if head in verdicts:
            ready, value, after = verdicts[head]
            if ready <= edge and (after is None or xon_taken.get(after, edge) < edge):
                txn(edge, "verdict", value)
                verdict_taken[head] = edge
                head += 1

        # XON port, one bank a cycle in turn
        if xon_ready(edge):
            for step in range(banks):
                bank = (turn + step) % banks
                if taken[bank] >= len(xons[bank]):
                    continue
                ready, value, after = xons[bank][taken[bank]]
                if ready <= edge and (after is None or verdict_taken.get(after, edge) < edge):
                    txn(edge, "xon", value)
                    xon_taken[(bank, taken[bank])] = edge
                    taken[bank] += 1
                    turn = bank + 1
                    break
    return lines


class TimedTraceTest(unittest.TestCase):

    def check(self, lines, banks):
        transfers, resets, _ = cm.read_trace(lines)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            report = cm.Model(transfers, resets, banks, drain=500).run()
        return report, output.getvalue()

    def test_sustained_hot_flows(self):
        for banks in (2, 4, 8):
            lines = timed_trace(banks, 14000, seed=banks)
            report, output = self.check(lines, banks)
            self.assertEqual(report.mismatches, 0, output)
            self.assertGreater(report.checked.get("XON", 0), 20)

    def test_xon_port_held_not_ready(self):
        # Sixteen deferred flows of bank 0 fill its XON slots while the port
        # is held off, and half-rate traffic lets the verdict backlog drain
        def ready(edge):
            return edge % fs.WHEEL_CYCLES >= 1200
        hot = [flow for flow in range(fs.FLOWS) if fs.flow_bank(flow, 4) == 0][:16]
        lines = timed_trace(4, 14000, seed=7, xon_ready=ready, hot=hot, offered=0.5)
        report, output = self.check(lines, 4)
        self.assertEqual(report.mismatches, 0, output)
        self.assertGreater(report.checked.get("XON decisions resolved from the trace", 0), 0)

    def test_corrupted_quantum(self):
        lines = timed_trace(4, 6000, seed=3)
        index = next(n for n, line in enumerate(lines) if " xon " in line)
        cycle, value = lines[index].split()[1], int(lines[index].split()[3], 16)
        lines[index] = f"TXN {cycle} xon {value ^ 1 << 11:x}"
        report, output = self.check(lines, 4)
        self.assertGreaterEqual(report.mismatches, 1, output)


class ThroughputTest(unittest.TestCase):

    def test_uniform_rate_and_latency(self):
        for banks in (2, 4):
            model = tp.Slice(banks, tp.uniform, e2i=True, seed=1)
            for _ in range(3000):
                model.step()
            self.assertGreater(model.i2e_accepted, 2990)
            self.assertEqual(sum(b.queue_overflows + b.buffer_overflows for b in model.bank), 0)
            low, _, _ = tp.latency(banks, count=100)
            self.assertEqual(low, 6)

    def test_same_macro_rate(self):
        model = tp.Slice(4, tp.same_macro_flows(), seed=1)
        for _ in range(fs.WHEEL_CYCLES):
            model.step()
        self.assertAlmostEqual(model.i2e_accepted / fs.WHEEL_CYCLES, 0.44, delta=0.01)


if __name__ == "__main__":
    unittest.main()
