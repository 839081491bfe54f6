# ============================================================================
# throughput.py : cycle model of the I2E path and bank pipelines
# ============================================================================

import argparse
import random
import sys
from collections import deque

from . import flow_state as fs

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

QUEUE_ENTRIES   = 16
RESERVED        = 4
BUFFER_ENTRIES  = 4
ROB_ENTRIES     = 32
WARMUP          = 2000
MEASURE         = 5 * fs.WHEEL_CYCLES
CNP_FRACTION    = 0.02
LATENCY_SPACING = 16

TOKEN = "token"
CUT   = "cut"
SWEEP = "sweep"


class BankOp:

    __slots__ = ("kind", "flow", "macro", "row", "seq", "accept")

    def __init__(self, kind, flow, seq=None, accept=None):
        self.kind = kind
        self.flow = flow
        self.macro = fs.flow_macro(flow)
        self.row = fs.flow_row(flow)
        self.seq = seq
        self.accept = accept


# ----------------------------------------------------------------------------
# Bank: op queue, four stages, write buffers
# ----------------------------------------------------------------------------

class Bank:

    def __init__(self, macros):
        self.macros = macros
        self.queue = deque()
        self.s1 = None
        self.s2 = None
        self.s3 = None
        self.s4 = None
        self.buffers = {macro: [] for macro in macros}
        self.queue_overflows = 0
        self.buffer_overflows = 0
        self.flow_stalls = 0
        self.buffer_stalls = 0
        self.reads = 0

    def step(self, arrivals):
        """One clock edge. Returns the op that leaves the result stage."""
        done = self.s4
        ahead = [op for op in (self.s2, self.s3, self.s4) if op is not None]

        # Issue decision on the state before the edge
        issue = False
        read_macro = None
        op = self.s1
        if op is not None:
            if self.s2 is not None and self.s2.flow == op.flow and not (op.kind == TOKEN and self.s2.kind == TOKEN):
                self.flow_stalls += 1
            elif any(other.flow == op.flow for other in ahead) or op.row in self.buffers[op.macro]:
                issue = True
            else:
                same_macro = sum(1 for other in ahead if other.macro == op.macro)
                if BUFFER_ENTRIES - len(self.buffers[op.macro]) >= 1 + same_macro:
                    issue = True
                    read_macro = op.macro
                    self.reads += 1
                else:
                    self.buffer_stalls += 1

        # A macro that is not read drains its oldest buffered row
        for macro, buffer in self.buffers.items():
            if buffer and macro != read_macro:
                buffer.pop(0)

        # Result into the write buffer, merging with its row
        if done is not None:
            buffer = self.buffers[done.macro]
            if done.row not in buffer:
                buffer.append(done.row)
                if len(buffer) > BUFFER_ENTRIES:
                    self.buffer_overflows += 1

        # Stages and queue
        self.s4 = self.s3
        self.s3 = self.s2
        self.s2 = op if issue else None
        if issue:
            self.s1 = None
        self.queue.extend(arrivals)
        if self.s1 is None and self.queue:
            self.s1 = self.queue.popleft()
        if len(self.queue) > QUEUE_ENTRIES:
            self.queue_overflows += 1
        return done


# ----------------------------------------------------------------------------
# Slice: intakes, banks, wheel, reorder buffer
# ----------------------------------------------------------------------------

class Slice:

    def __init__(self, banks, ib_flows, e2i=False, seed=1, record=None):
        self.banks = banks
        self.bank = [Bank([m for m in range(fs.MACROS) if m % banks == b]) for b in range(banks)]
        self.ib_flows = ib_flows
        self.e2i = e2i
        self.rng = random.Random(seed)
        self.record = record
        self.sweeps = {}
        for wheel, flow in fs.sweep_schedule(banks):
            self.sweeps.setdefault(wheel, []).append(flow)
        self.edge = 0
        self.credits = ROB_ENTRIES
        self.seq = 0
        self.rob = {}
        self.head = 0
        self.output = None
        self.inflight = []
        self.i2e_accepted = 0
        self.e2i_accepted = 0
        self.latencies = []

    def room(self):
        # Every bank keeps room for all ops in flight to it, the new op and
        # one each of the other kinds, since ready is registered a cycle early
        counts = [0] * self.banks
        for op in self.inflight:
            counts[fs.flow_bank(op.flow, self.banks)] += 1
        return all(len(bank.queue) + counts[b] + RESERVED <= QUEUE_ENTRIES
                   for b, bank in enumerate(self.bank))

    def step(self, offer_ib=True, offer_e2i=None):
        edge = self.edge
        room = self.room()
        accepted = []

        # I2E intake
        if offer_ib and room and self.credits > 0:
            flow = self.ib_flows(self.rng)
            op = BankOp(TOKEN, flow, seq=self.seq, accept=edge)
            self.seq += 1
            self.credits -= 1
            self.i2e_accepted += 1
            accepted.append(op)
            if self.record is not None:
                self.record.append(("accept", edge, op))

        # E2I intake and its CUT ops
        if (self.e2i if offer_e2i is None else offer_e2i) and room:
            self.e2i_accepted += 1
            op = None
            if self.rng.random() < CNP_FRACTION:
                op = BankOp(CUT, self.rng.randrange(fs.FLOWS), accept=edge)
                accepted.append(op)
            if self.record is not None:
                self.record.append(("e2i", edge, op))

        # Arrivals at this edge in the order TOKEN, CUT, SWEEP
        arrivals = [[] for _ in range(self.banks)]
        for op in self.inflight:
            arrivals[fs.flow_bank(op.flow, self.banks)].append(op)
        for flow in self.sweeps.get(edge % fs.WHEEL_CYCLES, ()):
            arrivals[fs.flow_bank(flow, self.banks)].append(BankOp(SWEEP, flow))
        self.inflight = accepted

        # Banks
        for b, bank in enumerate(self.bank):
            done = bank.step(arrivals[b])
            if done is None:
                continue
            if self.record is not None:
                self.record.append(("result", edge - 1, done))
            if done.kind == TOKEN:
                self.rob[done.seq] = done

        # Verdict output register, taken one edge after it is loaded
        if self.output is not None:
            self.latencies.append(edge - self.output.accept)
            self.output = None
        if self.head in self.rob:
            self.output = self.rob.pop(self.head)
            self.head += 1
            self.credits += 1

        self.edge += 1


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

def uniform(rng):
    return rng.randrange(fs.FLOWS)


def one_flow(rng):
    return 7


def same_macro_flows():
    flows = [flow for flow in range(fs.FLOWS) if fs.flow_macro(flow) == 0]
    state = {"next": 0}

    def pick(rng):
        flow = flows[state["next"] % len(flows)]
        state["next"] += 1
        return flow
    return pick


# BECNs of the sustained workload are left out because the CNP generator
# drops a BECN rather than stall the I2E intake.
WORKLOADS = [
    ("uniform",    "sustained, uniform flows", lambda: uniform,    True,
     lambda banks: 1000),
    ("one_flow",   "one flow",                 lambda: one_flow,   False,
     lambda banks: 1000 * (1 - 1 / (2 * banks))),
    ("same_macro", "flows 0, 9, 18 ... of F0", same_macro_flows,   False,
     lambda banks: 500),
]


def measure(banks, flows, e2i, seed=1):
    model = Slice(banks, flows, e2i, seed)
    for _ in range(WARMUP):
        model.step()
    i2e = model.i2e_accepted
    e2i_count = model.e2i_accepted
    for _ in range(MEASURE):
        model.step()
    i2e_rate = (model.i2e_accepted - i2e) * 1000 / MEASURE
    e2i_rate = (model.e2i_accepted - e2i_count) * 1000 / MEASURE
    overflows = sum(b.queue_overflows + b.buffer_overflows for b in model.bank)
    return i2e_rate, e2i_rate, overflows, model


def latency(banks, seed=1, count=2000):
    """Verdict latency of isolated descriptors on random flows with the
    sweep running. Returns the least and the largest latency."""
    model = Slice(banks, uniform, False, seed)
    for n in range(count * LATENCY_SPACING):
        model.step(offer_ib=n % LATENCY_SPACING == 0)
    return min(model.latencies), max(model.latencies), model.latencies


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.throughput",
                                     description="Accepted descriptors per 1000 cycles of the ccp_slice I2E path.")
    parser.add_argument("--banks", default="2,4,8")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    banks_list = [int(b) for b in args.banks.split(",")]

    print(f"{'BANKS':>5}  {'workload':<26}  {'I2E/kcycle':>10}  {'expected':>8}  {'E2I/kcycle':>10}  {'overflows':>9}")
    short = False
    for banks in banks_list:
        for _, title, flows, e2i, expected in WORKLOADS:
            i2e_rate, e2i_rate, overflows, _ = measure(banks, flows(), e2i, args.seed)
            e2i_text = f"{e2i_rate:10.1f}" if e2i else f"{'--':>10}"
            print(f"{banks:>5}  {title:<26}  {i2e_rate:10.1f}  {expected(banks):8.1f}  {e2i_text}  {overflows:>9}")
            if i2e_rate < expected(banks) - 0.5 or overflows:
                short = True
        low, high, latencies = latency(banks, args.seed)
        share = sum(1 for value in latencies if value == low) / len(latencies)
        print(f"{banks:>5}  {'verdict latency, edges':<26}  {low:>10}  {6:>8}  "
              f"max {high}, {share:.1%} at {low}")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
