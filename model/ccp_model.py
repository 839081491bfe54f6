# ============================================================================
# ccp_model.py : reference model of ccp_slice checked against a port trace
# ============================================================================

import argparse
import bisect
import itertools
import sys
from collections import namedtuple

from . import flow_state as fs

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE          = 0x43435001
ADDR_ID           = 0x000
ADDR_STATUS       = 0x004
ADDR_TABLE_CTRL   = 0x200
ADDR_TABLE_DATA   = (0x210, 0x214, 0x218, 0x21C)
TABLE_CTRL_FIELDS = 0x00FF37FF
RESP_OKAY         = 0
RESP_SLVERR       = 2

COUNTERS = {
    0x100: "I2E_ACCEPTED",
    0x104: "I2E_PASSED",
    0x108: "I2E_DEFERRED",
    0x10C: "XON_SENT",
    0x110: "E2I_ACCEPTED",
    0x114: "E2I_CE_MARKED",
    0x118: "CNP_CONSUMED",
    0x11C: "CNP_PASSED",
    0x120: "BECN_RECEIVED",
    0x124: "CNP_SENT",
    0x128: "CNP_SUPPRESSED",
    0x12C: "BECN_DROPPED",
    0x130: "BECN_UNWRITTEN",
    0x134: "SWEEP_PERIODS",
}

# ----------------------------------------------------------------------------
# Timing bounds
# ----------------------------------------------------------------------------

# The release line of a core reset is taken as the first cycle in which the
# pin is high. The reset ends two edges later, at the third edge at which the
# pin is seen high, and 256 init cycles follow. The core reset begins
# RESET_SLACK edges after its low line, at the fourth edge at which the pin
# is seen low, and a transfer at that edge still counts.
INIT_OFFSET       = 259
INIT_SLACK        = 4
RESET_SLACK       = 3
AXI_RESET_SLACK   = 4
XON_SLOTS         = 4
CNP_CREDITS       = 5
ISSUE_WAIT_MAX    = 5
QUEUE_WAIT_MAX    = 80
PIPE_TO_RESULT    = 3
CORE_ACCESS_MAX   = 256
BECN_LATENCY_MAX  = 128
COUNTER_SLACK     = 4
MAX_CANDIDATES    = 128
DRAIN             = 1000
NEVER             = 1 << 60
FULL_CARE         = (1 << 128) - 1

PRIORITY = {"open": 0, "token": 1, "cut": 2, "sweep": 3, "becn": 4, "close": 5}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

Transfer = namedtuple("Transfer", "cycle port value extra")
ResetLine = namedtuple("ResetLine", "cycle domain level")

PORTS = {"ib_rx", "eth_rx", "verdict", "xon", "cnp", "ib_tx",
         "axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r"}


def parse_hex(text, unknown):
    digits = text.lower()
    if digits.startswith("0x"):
        digits = digits[2:]
    if any(c in "xz" for c in digits):
        unknown.append(text)
        digits = digits.replace("x", "0").replace("z", "0")
    return int(digits, 16)


def read_trace(lines):
    """Returns the transfers, the reset lines and the transfers that carry
    unknown bits. Other lines of a simulation log are skipped."""
    transfers = []
    resets = []
    unknown = []
    for line in lines:
        words = line.split()
        if len(words) < 3:
            continue
        if words[0] == "TXN" and len(words) >= 4 and words[2] in PORTS:
            port = words[2]
            fields = words[3:]
            bad = []
            value = parse_hex(fields[0], bad)
            extra = parse_hex(fields[1], bad) if len(fields) > 1 else None
            digits = len(fields[0].lower().replace("0x", ""))

            # Strobes and responses may be packed above the 32 data bits
            if port in ("axi_w", "axi_r") and extra is None:
                if digits > 8:
                    extra = value >> 32
                    value &= 0xFFFFFFFF
                else:
                    extra = 0xF if port == "axi_w" else RESP_OKAY
            if port in ("axi_aw", "axi_ar"):
                value &= 0xFFF
            transfers.append(Transfer(int(words[1]), port, value, extra))
            if bad:
                unknown.append(transfers[-1])
        elif words[0] == "RESET" and len(words) >= 4:
            resets.append(ResetLine(int(words[1]), words[2], int(words[3])))
    transfers.sort(key=lambda t: t.cycle)
    resets.sort(key=lambda r: r.cycle)
    return transfers, resets, unknown


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:

    def __init__(self, limit=50):
        self.limit = limit
        self.mismatches = 0
        self.notes = []
        self.checked = {}

    def mismatch(self, cycle, text):
        self.mismatches += 1
        if self.mismatches <= self.limit:
            print(f"MISMATCH cycle {cycle}: {text}")

    def note(self, text):
        if text not in self.notes:
            self.notes.append(text)

    def count(self, what, number=1):
        self.checked[what] = self.checked.get(what, 0) + number


# ----------------------------------------------------------------------------
# AXI4-Lite accesses
# ----------------------------------------------------------------------------

class Access:

    def __init__(self, write, addr, data, strobe, start):
        self.write = write
        self.addr = addr
        self.data = data
        self.strobe = strobe
        self.start = start
        self.end = None
        self.resp = None
        self.rdata = None
        self.cut_axi = None
        self.cut_core = False


def pair_accesses(transfers, resets, report):
    """Pairs AXI requests with their responses. An AXI reset drops the open
    accesses without a response."""
    accesses = []
    open_writes = []
    open_reads = []
    addresses = []
    data = []
    cuts = [r.cycle for r in resets if r.domain == "axi" and r.level == 0]
    cut_index = 0

    def cut(cycle):
        for access in open_writes + open_reads:
            access.cut_axi = cycle
        open_writes.clear()
        open_reads.clear()
        addresses.clear()
        data.clear()

    for transfer in transfers:
        while cut_index < len(cuts) and transfer.cycle >= cuts[cut_index] + AXI_RESET_SLACK + 1:
            cut(cuts[cut_index])
            cut_index += 1

        port = transfer.port
        if port == "axi_aw":
            addresses.append(transfer)
        elif port == "axi_w":
            data.append(transfer)
        elif port == "axi_ar":
            access = Access(False, transfer.value, 0, 0, transfer.cycle)
            accesses.append(access)
            open_reads.append(access)
        elif port == "axi_b":
            if open_writes:
                access = open_writes.pop(0)
                access.end = transfer.cycle
                access.resp = transfer.value & 3
            else:
                report.mismatch(transfer.cycle, "write response without an open write")
        elif port == "axi_r":
            if open_reads:
                access = open_reads.pop(0)
                access.end = transfer.cycle
                access.resp = transfer.extra & 3
                access.rdata = transfer.value
            else:
                report.mismatch(transfer.cycle, "read response without an open read")
        while addresses and data:
            address = addresses.pop(0)
            word = data.pop(0)
            access = Access(True, address.value, word.value, word.extra,
                            max(address.cycle, word.cycle))
            accesses.append(access)
            open_writes.append(access)

    for cycle in cuts[cut_index:]:
        cut(cycle)
    accesses.sort(key=lambda a: a.start)
    return accesses


# ----------------------------------------------------------------------------
# Values that are known only within a window
# ----------------------------------------------------------------------------

def byte_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class ParamHistory:
    """Option sets of every parameter register over time. A write is in
    force somewhere in its access window, and a write cut by an AXI reset
    may never take effect."""

    def __init__(self):
        self.entries = {field: [] for field in fs.Params._fields}
        self.current = {field: frozenset([getattr(fs.DEFAULT_PARAMS, field)])
                        for field in fs.Params._fields}
        self.starts = None
        self.segments = None
        self.cache = {}

    def write(self, field, width, data, strobe, lo, hi, optional):
        mask = byte_mask(strobe)
        before = self.current[field]
        written = frozenset(((value & ~mask) | (data & mask)) & ((1 << width) - 1) for value in before)
        after = written | before if optional else written
        self.entries[field].append((lo, hi, after))
        self.current[field] = after

    def finish(self):
        bounds = set()
        for entries in self.entries.values():
            for lo, hi, _ in entries:
                bounds.add(lo)
                bounds.add(hi + 1)
        self.starts = [-NEVER] + sorted(bounds)
        ends = self.starts[1:] + [NEVER]
        self.segments = []
        for start, end in zip(self.starts, ends):
            self.segments.append({field: self._field(field, start, end - 1)
                                  for field in fs.Params._fields})

    def _field(self, field, first, last):
        result = frozenset([getattr(fs.DEFAULT_PARAMS, field)])
        for lo, hi, after in self.entries[field]:
            if hi < first:
                result = after
            elif lo <= last:
                result = result | after
        return result

    def options(self, first, last):
        k1 = bisect.bisect_right(self.starts, first) - 1
        k2 = bisect.bisect_right(self.starts, last) - 1
        key = (k1, k2)
        if key not in self.cache:
            fields = {}
            for field in fs.Params._fields:
                values = set()
                for k in range(k1, k2 + 1):
                    values |= self.segments[k][field]
                fields[field] = sorted(values)
            names = list(fields)
            self.cache[key] = [fs.Params(**dict(zip(names, combo)))
                               for combo in itertools.product(*(fields[n] for n in names))]
        return self.cache[key]


class Counter:
    """Event counter whose events and writes are each known to within a
    window of cycles."""

    def __init__(self, start):
        self.events = []
        self.writes = [(0, start, start, False)]
        self.unknown_from = None
        self.widest = 0
        self.sorted = False

    def event(self, lo, hi, certain=True):
        self.events.append((lo, hi, certain))
        self.widest = max(self.widest, hi - lo)
        self.sorted = False

    def write(self, value, lo, hi, optional):
        self.writes.append((value, lo, hi, optional))

    def check(self, value, first, last):
        if self.unknown_from is not None and last >= self.unknown_from:
            return True
        if not self.sorted:
            self.events.sort()
            self.lows = [event[0] for event in self.events]
            self.sorted = True

        # Writes that may be the last one before the read
        bases = []
        for base in self.writes:
            _, lo, hi, optional = base
            if lo > last:
                break
            if hi < first and not optional:
                bases = [base]
            else:
                bases.append(base)

        for written, lo, hi, _ in bases:
            low = 0
            start = bisect.bisect_right(self.lows, hi)
            stop = bisect.bisect_left(self.lows, first)
            for event in self.events[start:stop]:
                if event[2] and event[1] < first:
                    low += 1
            start = bisect.bisect_left(self.lows, lo - self.widest)
            stop = bisect.bisect_right(self.lows, last)
            high = 0
            for event in self.events[start:stop]:
                if event[1] >= lo:
                    high += 1
            if (value - written - low) % (1 << 32) <= high - low:
                return True
        return False


# ----------------------------------------------------------------------------
# Bank ops
# ----------------------------------------------------------------------------

class Op:

    __slots__ = ("kind", "arrival", "flow", "bank", "index", "length", "tag",
                 "accept", "lo", "hi")

    def __init__(self, kind, arrival, flow, bank, index=None, length=0, tag=0, accept=None):
        self.kind = kind
        self.arrival = arrival
        self.flow = flow
        self.bank = bank
        self.index = index
        self.length = length
        self.tag = tag
        self.accept = accept
        self.lo = None
        self.hi = None


Candidate = namedtuple("Candidate", "row pending")


class TableOp:

    def __init__(self, access, flow, target, write, mask, data):
        self.access = access
        self.flow = flow
        self.target = target
        self.write = write
        self.mask = mask
        self.data = data
        self.values = set()
        self.optional = access.end is None


Predicted = namedtuple("Predicted", "value lo hi after")


# ----------------------------------------------------------------------------
# One epoch: from the first cycle after init to the next core reset
# ----------------------------------------------------------------------------

# The ports do not show the cycle at which a register access, an XON slot
# or a CNP credit takes effect in the core. Each is bounded by a window of
# edges, every outcome possible in that window is kept as a candidate, and
# the candidates are pruned by the verdicts, XONs and CNP headers seen at
# the ports. Only order-independent results are compared inside a window.
class Epoch:

    def __init__(self, model, start, stop, by_reset, inputs, outputs, accesses):
        self.model = model
        self.report = model.report
        self.banks = model.banks
        self.start = start
        self.stop = stop
        self.by_reset = by_reset
        self.inputs = inputs
        self.outputs = outputs
        self.accesses = accesses
        self.flows = {}
        self.senders = {}
        self.table_ops = {}
        self.next_table_id = 0
        self.pending_reads = {}
        self.pending_sender_reads = {}
        self.pending_sender_writes = {}
        self.cnp_holders = []
        self.capped = False
        self.counters = {name: Counter(start) for name in COUNTERS.values()}
        self.counter_reads = []
        self.table_data = {(0, FULL_CARE)}
        self.table_ctrl = {0}
        self.params = ParamHistory()

        self.obs_verdicts = [t for t in outputs if t.port == "verdict"]
        self.obs_cnps = [t for t in outputs if t.port == "cnp"]
        self.obs_edited = [t for t in outputs if t.port == "ib_tx"]
        self.obs_xons = [[] for _ in range(self.banks)]
        for t in outputs:
            if t.port == "xon":
                self.obs_xons[fs.flow_bank(t.value & 0x7FF, self.banks)].append(t)
        self.xon_takes = [[t.cycle for t in xons] for xons in self.obs_xons]

        self.pred_verdicts = []
        self.pred_xons = [[] for _ in range(self.banks)]
        self.pred_cnps = []
        self.pred_edited = []
        self.bank_last_token = [None] * self.banks
        self.flow_last_xon = {}

    # ------------------------------------------------------------------------
    # Flow candidates
    # ------------------------------------------------------------------------

    def candidates(self, flow):
        if flow not in self.flows:
            self.flows[flow] = [Candidate(fs.init_row(), ())]
        return self.flows[flow]

    def set_candidates(self, flow, candidates):
        unique = list(dict.fromkeys(candidates))
        if len(unique) > MAX_CANDIDATES:
            unique = unique[:MAX_CANDIDATES]
            if not self.capped:
                self.report.note(f"flow {flow}: more than {MAX_CANDIDATES} possible rows, the rest dropped")
                self.capped = True
        self.flows[flow] = unique
        read = self.pending_reads.get(flow)
        if read is not None:
            read.values.update(fs.pack_row(c.row) for c in unique)

    def expand(self, flow):
        # A pending TABLE write may have reached the bank before this op
        result = {}
        for candidate in self.candidates(flow):
            result[candidate] = None
            rows = [candidate.row]
            pending = list(candidate.pending)
            while pending:
                table = self.table_ops[pending.pop(0)]
                rows = [fs.table_write(row, table.mask, data) for row in rows for data in table.data]
                for row in rows:
                    result[Candidate(row, tuple(pending))] = None
        return list(result)

    # ------------------------------------------------------------------------
    # Op windows
    # ------------------------------------------------------------------------

    def op_windows(self, ops):
        """Bounds the edge at which each op of a bank reaches its result
        stage. The bank issues at most one op a cycle in arrival order."""
        for bank in range(self.banks):
            bank_ops = [op for op in ops if op.bank == bank]
            issue_lo = -NEVER
            issue_hi = -NEVER
            for op in bank_ops:
                issue_lo = max(op.arrival, issue_lo + 1)
                issue_hi = min(max(op.arrival, issue_hi + ISSUE_WAIT_MAX), op.arrival + QUEUE_WAIT_MAX)
                op.lo = issue_lo + PIPE_TO_RESULT
                op.hi = issue_hi + PIPE_TO_RESULT

            # A verdict is made at least one edge before it is taken
            bound = NEVER
            for op in reversed(bank_ops):
                if op.kind == "token" and op.index < len(self.obs_verdicts):
                    bound = min(bound, self.obs_verdicts[op.index].cycle - 1)
                op.hi = max(min(op.hi, bound), op.lo)
                bound = op.hi - 1

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self):
        ops = []
        becns = []
        index = 0
        for t in self.inputs:
            if t.port == "ib_rx":
                flow = t.value & 0x7FF
                op = Op("token", t.cycle + 1, flow, fs.flow_bank(flow, self.banks), index=index,
                        length=t.value >> 16 & 0x3FFF, tag=t.value >> 32 & 0xFFFF, accept=t.cycle)
                ops.append(op)
                self.counters["I2E_ACCEPTED"].event(t.cycle, t.cycle + COUNTER_SLACK)
                if t.value >> 11 & 1:
                    becns.append(Op("becn", t.cycle + 1, flow, None, accept=t.cycle))
                    self.counters["BECN_RECEIVED"].event(t.cycle, t.cycle + COUNTER_SLACK)
                index += 1
            elif t.port == "eth_rx":
                self.e2i(t, ops)

        # Sweep schedule up to the reset or the end of the trace
        schedule = fs.sweep_schedule(self.banks)
        last = min(self.stop, self.model.last_cycle + 1)
        period = 0
        while self.start + period * fs.WHEEL_CYCLES < last:
            base = self.start + period * fs.WHEEL_CYCLES
            for wheel, flow in schedule:
                if base + wheel >= last:
                    break
                ops.append(Op("sweep", base + wheel, flow, fs.flow_bank(flow, self.banks)))
            end = base + fs.WHEEL_CYCLES - 1
            if end < last:
                self.counters["SWEEP_PERIODS"].event(end - COUNTER_SLACK, end + COUNTER_SLACK)
            period += 1

        ops.sort(key=lambda op: (op.arrival, PRIORITY[op.kind]))
        self.op_windows(ops)

        # Register writes that change parameters
        for access in self.accesses:
            if access.write and access.addr in fs.PARAM_REGISTERS and not access.cut_core:
                field, width, _ = fs.PARAM_REGISTERS[access.addr]
                lo, hi, optional = self.access_window(access)
                self.params.write(field, width, access.data, access.strobe, lo, hi, optional)
        self.params.finish()

        # Events in edge order
        events = [(op.arrival, PRIORITY[op.kind], n, op) for n, op in enumerate(ops)]
        events += [(op.arrival, PRIORITY["becn"], n, op) for n, op in enumerate(becns)]
        for n, access in enumerate(self.accesses):
            lo, hi, _ = self.access_window(access)
            events.append((lo, PRIORITY["open"], n, access))
            events.append((hi, PRIORITY["close"], n, access))
        events.sort(key=lambda e: e[:3])

        opened = {}
        for time, priority, n, item in events:
            if isinstance(item, Access):
                if priority == PRIORITY["open"]:
                    opened[n] = self.access_open(item)
                else:
                    self.access_close(item, opened.get(n))
            elif item.kind == "token":
                self.token(item)
            elif item.kind == "cut":
                self.cut(item)
            elif item.kind == "sweep":
                self.sweep(item)
            else:
                self.becn(item)

        self.compare()

    def access_window(self, access):
        if access.end is not None:
            return access.start, access.end, False
        if access.cut_axi is not None:
            return access.start, access.cut_axi + CORE_ACCESS_MAX, True
        return access.start, NEVER - 1, True

    # ------------------------------------------------------------------------
    # E2I path
    # ------------------------------------------------------------------------

    def e2i(self, t, ops):
        data = t.value
        flow = data & 0x7FF
        limited = data >> 11 & 1
        ce = data >> 12 & 1
        cnp = data >> 13 & 1
        window = (t.cycle, t.cycle + COUNTER_SLACK)
        self.counters["E2I_ACCEPTED"].event(*window)
        if ce:
            self.counters["E2I_CE_MARKED"].event(*window)
        if cnp and limited:
            self.counters["CNP_CONSUMED"].event(*window)
            ops.append(Op("cut", t.cycle + 1, flow, fs.flow_bank(flow, self.banks), accept=t.cycle))
            return
        if cnp:
            self.counters["CNP_PASSED"].event(*window)
        edited = (data & ~0xC000) | ce << 14
        self.pred_edited.append(Predicted(edited, t.cycle, t.cycle, None))

    # ------------------------------------------------------------------------
    # TOKEN, CUT and SWEEP
    # ------------------------------------------------------------------------

    def token(self, op):
        results = []
        for candidate in self.expand(op.flow):
            row, passed = fs.token(candidate.row, op.length)
            results.append((Candidate(row, candidate.pending), passed))

        outcomes = {passed for _, passed in results}
        observed = self.obs_verdicts[op.index] if op.index < len(self.obs_verdicts) else None
        certain = len(outcomes) == 1
        if certain:
            choice = results[0][1]
        elif observed is not None:
            choice = not (observed.value >> 11 & 1)
            self.report.count("verdicts resolved from the trace")
            certain = True
        else:
            choice = results[0][1]
        results = [r for r in results if r[1] == choice]
        self.set_candidates(op.flow, [candidate for candidate, _ in results])

        value = op.flow | (0 if choice else 1) << 11 | op.tag << 16
        self.pred_verdicts.append(Predicted(value, op.lo, op.hi, self.flow_last_xon.get(op.flow)))
        self.bank_last_token[op.bank] = op.index
        if certain:
            self.counters["I2E_PASSED" if choice else "I2E_DEFERRED"].event(op.lo, op.hi)
        else:
            self.counters["I2E_PASSED"].event(op.lo, op.hi, False)
            self.counters["I2E_DEFERRED"].event(op.lo, op.hi, False)

    def cut(self, op):
        params = self.params.options(op.arrival, op.hi)
        self.set_candidates(op.flow, [Candidate(fs.cut(c.row, p), c.pending)
                                      for c in self.expand(op.flow) for p in params])

    def xon_slot(self, bank, lo, hi):
        """Whether the bank's XON queue has a free slot at the sweep's result
        edge. A slot is taken from the XON's result edge until it is taken
        at the port, less one that may wait in the output register."""
        made = len(self.pred_xons[bank])
        taken_early = bisect.bisect_right(self.xon_takes[bank], lo - 2)
        taken_late = bisect.bisect_right(self.xon_takes[bank], hi + 1)
        if made - taken_early < XON_SLOTS:
            return "free"
        if made - taken_late - 1 >= XON_SLOTS:
            return "full"
        return "maybe"

    def sweep(self, op):
        params = self.params.options(op.arrival, op.hi)
        slot = None
        branches = []
        for candidate in self.expand(op.flow):
            for p in params:
                held, quantum, released = fs.sweep(candidate.row, p)
                if quantum and slot is None:
                    slot = self.xon_slot(op.bank, op.lo, op.hi)
                if quantum == 0 or slot == "full":
                    branches.append((0, Candidate(held, candidate.pending)))
                    continue
                branches.append((quantum, Candidate(released, candidate.pending)))
                if slot == "maybe":
                    branches.append((0, Candidate(held, candidate.pending)))

        outcomes = {quantum for quantum, _ in branches}
        made = len(self.pred_xons[op.bank])
        if len(outcomes) == 1:
            choice = branches[0][0]
        else:
            observed = self.obs_xons[op.bank][made] if made < len(self.obs_xons[op.bank]) else None
            if observed is not None and observed.value & 0x7FF == op.flow and observed.value >> 11 in outcomes:
                choice = observed.value >> 11
            elif 0 in outcomes:
                choice = 0
            else:
                choice = min(outcomes)
            self.report.count("XON decisions resolved from the trace")
        self.set_candidates(op.flow, [c for quantum, c in branches if quantum == choice])

        if choice:
            last_token = self.bank_last_token[op.bank]
            self.pred_xons[op.bank].append(Predicted(op.flow | choice << 11, op.lo, op.hi, last_token))
            self.flow_last_xon[op.flow] = (op.bank, made)

    # ------------------------------------------------------------------------
    # CNP generator
    # ------------------------------------------------------------------------

    def sender(self, flow):
        return self.senders.get(flow, fs.SENDER_INIT)

    def expired_options(self, entry, now):
        if entry.last is None:
            return {1}
        elapsed = now - entry.last
        if elapsed >= 1 << fs.TIME_BITS:
            return {1}
        intervals = [p.cnp_interval for p in self.params.options(entry.last, now)]
        if elapsed < min(intervals):
            return {0}
        # Every sender word is scrubbed once per 65,536 cycles
        if elapsed >= max(intervals) + 65536 + 64:
            return {1}
        return {0, 1}

    def becn(self, op):
        now = op.accept
        request = op.arrival

        # Credits of the CNP queue and output register
        self.cnp_holders = [h for h in self.cnp_holders if h[1] >= request - 1]
        least = sum(1 for lo, hi, certain in self.cnp_holders if certain and lo > request)
        most = len(self.cnp_holders)
        if most < CNP_CREDITS:
            room = {True}
        elif least >= CNP_CREDITS:
            room = {False}
        else:
            room = {True, False}

        # Entry before and after a racing register write
        entries = [self.sender(op.flow)]
        write = self.pending_sender_writes.get(op.flow)
        if write is not None:
            entries += [fs.sender_write(entries[0], data) for data in write.data]

        outcomes = set()
        if False in room:
            outcomes.add(("dropped", None))
        if True in room:
            params = self.params.options(request, request + BECN_LATENCY_MAX)
            for entry in entries:
                for p in params:
                    if not entry.valid:
                        outcomes.add(("unwritten", None))
                        continue
                    elapsed = None if entry.last is None else now - entry.last
                    header = fs.cnp_header(entry, op.flow, p)
                    if elapsed is None or elapsed >= p.cnp_interval or elapsed >= 1 << fs.TIME_BITS:
                        outcomes.add(("sent", header))
                    else:
                        expired = self.expired_options(entry, now)
                        if 1 in expired:
                            outcomes.add(("sent", header))
                        if 0 in expired:
                            outcomes.add(("suppressed", None))

        index = len(self.pred_cnps)
        observed = self.obs_cnps[index] if index < len(self.obs_cnps) else None
        sent = [o for o in outcomes if o[0] == "sent"]
        quiet = sorted(o for o in outcomes if o[0] != "sent")
        if len(outcomes) > 1:
            self.report.count("BECN outcomes resolved from the trace")
        if observed is not None and ("sent", observed.value) in outcomes:
            choice = [("sent", observed.value)]
        elif quiet:
            choice = quiet
        else:
            choice = sorted(sent)[:1]

        kind, header = choice[0]
        if kind == "sent":
            taken = observed.cycle if observed is not None and observed.value == header else NEVER
            self.pred_cnps.append(Predicted(header, request, min(taken, request + BECN_LATENCY_MAX), None))
            self.cnp_holders.append((taken - 1, taken + 1, True))
            self.counters["CNP_SENT"].event(request, min(taken, request + BECN_LATENCY_MAX))
            self.senders[op.flow] = self.sender(op.flow)._replace(last=now)
        else:
            certain = len(choice) == 1
            for other, _ in choice:
                name = {"dropped": "BECN_DROPPED", "unwritten": "BECN_UNWRITTEN",
                        "suppressed": "CNP_SUPPRESSED"}[other]
                self.counters[name].event(request, request + BECN_LATENCY_MAX, certain)
            if kind != "dropped" or not certain:
                self.cnp_holders.append((request + 1, request + 32, kind != "dropped"))

        read = self.pending_sender_reads.get(op.flow)
        if read is not None:
            self.sender_read_values(read, op.flow, now)

    def sender_read_values(self, read, flow, now):
        entry = self.sender(flow)
        entries = [entry]
        write = self.pending_sender_writes.get(flow)
        if write is not None:
            entries += [fs.sender_write(entry, data) for data in write.data]
        for entry in entries:
            care = FULL_CARE if entry.last is not None else FULL_CARE & ~(((1 << 22) - 1) << 42)
            for expired in self.expired_options(entry, now):
                read.values.add((fs.pack_sender(entry, expired, self.start), care))

    # ------------------------------------------------------------------------
    # Register accesses
    # ------------------------------------------------------------------------

    def access_open(self, access):
        if access.cut_core or not access.write:
            return None
        addr = access.addr
        mask = byte_mask(access.strobe)
        lo, hi, optional = self.access_window(access)

        if addr in COUNTERS.keys():
            counter = self.counters[COUNTERS[addr]]
            if mask == 0xFFFFFFFF:
                counter.write(access.data, lo, hi, optional)
            elif mask:
                # The live value under a partial write is not known here
                counter.unknown_from = lo
                self.report.note(f"{COUNTERS[addr]} not checked after a partial-strobe write")
        elif addr in ADDR_TABLE_DATA:
            shift = 32 * ADDR_TABLE_DATA.index(addr)
            slice_mask = mask << shift
            written = {((value & ~slice_mask) | (access.data << shift & slice_mask), care | slice_mask)
                       for value, care in self.table_data}
            self.table_data = written | self.table_data if optional else written
        elif addr == ADDR_TABLE_CTRL:
            written = {(value & ~mask) | (access.data & mask) for value in self.table_ctrl}
            self.table_ctrl = written | self.table_ctrl if optional else written
            if mask:
                return self.table_open(access, min(written))
        return None

    def table_open(self, access, ctrl):
        flow = ctrl & 0x7FF
        target = ctrl >> 12 & 1
        write = ctrl >> 13 & 1
        data = sorted({value for value, _ in self.table_data})
        table = TableOp(access, flow, target, write, ctrl >> 16 & 0xFF, data)
        ident = self.next_table_id
        self.next_table_id += 1
        self.table_ops[ident] = table

        if target == 0 and write:
            self.flows[flow] = [Candidate(c.row, c.pending + (ident,)) for c in self.candidates(flow)]
        elif target == 0:
            self.pending_reads[flow] = table
            table.values.update(fs.pack_row(c.row) for c in self.expand(flow))
        elif write:
            self.pending_sender_writes[flow] = table
        else:
            self.pending_sender_reads[flow] = table
            self.sender_read_values(table, flow, access.start)
        return ident

    def table_close(self, ident):
        table = self.table_ops[ident]
        flow = table.flow
        if table.target == 0 and table.write:
            result = []
            for candidate in self.candidates(flow):
                if ident not in candidate.pending:
                    result.append(candidate)
                    continue
                pending = tuple(p for p in candidate.pending if p != ident)
                for data in table.data:
                    result.append(Candidate(fs.table_write(candidate.row, table.mask, data), pending))
                if table.optional:
                    result.append(Candidate(candidate.row, pending))
            self.set_candidates(flow, result)
        elif table.target == 0:
            del self.pending_reads[flow]
            values = {(value, FULL_CARE) for value in table.values}
            self.table_data = values | self.table_data if table.optional else values
        elif table.write:
            del self.pending_sender_writes[flow]
            entry = self.sender(flow)
            if table.optional:
                self.report.note(f"sender entry {flow}: write cut by an AXI reset taken as done")
            self.senders[flow] = fs.sender_write(entry, table.data[0])
            for data in table.data[1:]:
                self.report.note(f"sender entry {flow}: several possible values, the first kept")
        else:
            del self.pending_sender_reads[flow]
            self.sender_read_values(table, flow, table.access.end or table.access.start)
            self.table_data = set(table.values) | (self.table_data if table.optional else set())

    def access_close(self, access, ident):
        if ident is not None:
            self.table_close(ident)
        if access.end is None:
            return

        # Expected response
        addr = access.addr
        listed = (addr in (ADDR_ID, ADDR_STATUS, ADDR_TABLE_CTRL) or addr in fs.PARAM_REGISTERS
                  or addr in COUNTERS or addr in ADDR_TABLE_DATA)
        expected = RESP_OKAY if listed else RESP_SLVERR
        allowed = {expected, RESP_SLVERR} if access.cut_core else {expected}
        kind = "write" if access.write else "read"
        self.report.count("register accesses")
        if access.resp not in allowed:
            self.report.mismatch(access.end, f"{kind} of 0x{addr:03X}: response {access.resp}, expected {expected}")
            return
        if access.write or access.resp != RESP_OKAY:
            return

        # Read data
        value = access.rdata
        if addr == ADDR_ID:
            good = value == ID_VALUE
            text = f"0x{ID_VALUE:08X}"
        elif addr == ADDR_STATUS:
            good = value == (1 | self.banks << 4)
            text = f"0x{1 | self.banks << 4:02X}"
        elif addr in fs.PARAM_REGISTERS:
            field = fs.PARAM_REGISTERS[addr][0]
            options = self.params.current[field]
            good = value in options
            text = " or ".join(f"0x{v:X}" for v in sorted(options))
        elif addr in COUNTERS:
            self.counter_reads.append((COUNTERS[addr], value, access.start, access.end))
            return
        elif addr == ADDR_TABLE_CTRL:
            options = {ctrl & TABLE_CTRL_FIELDS for ctrl in self.table_ctrl}
            good = value & (TABLE_CTRL_FIELDS | 1 << 31) in options
            text = " or ".join(f"0x{v:08X}" for v in sorted(options)) + " in the defined fields"
        else:
            shift = 32 * ADDR_TABLE_DATA.index(addr)
            matching = {(v, c) for v, c in self.table_data
                        if ((v >> shift ^ value) & c >> shift & 0xFFFFFFFF) == 0}
            good = bool(matching)
            text = " or ".join(sorted({f"0x{v >> shift & 0xFFFFFFFF:08X}" for v, _ in self.table_data}))
            if matching:
                self.table_data = matching
        if not good:
            self.report.mismatch(access.end, f"read of 0x{addr:03X}: 0x{value:08X}, expected {text}")

    # ------------------------------------------------------------------------
    # Comparison with the trace
    # ------------------------------------------------------------------------

    def compare_stream(self, name, predicted, observed, width):
        for pred, obs in zip(predicted, observed):
            if pred.value != obs.value:
                self.report.mismatch(obs.cycle, f"{name}: 0x{obs.value:0{width}X}, expected 0x{pred.value:0{width}X}")
        self.report.count(name, min(len(predicted), len(observed)))
        for obs in observed[len(predicted):]:
            self.report.mismatch(obs.cycle, f"{name}: 0x{obs.value:0{width}X} not expected")
        missing = predicted[len(observed):]
        if missing and not self.by_reset:
            late = [p for p in missing if p.lo + self.model.drain < self.model.last_cycle]
            for pred in late:
                self.report.mismatch(pred.lo, f"{name}: 0x{pred.value:0{width}X} never taken")
            if len(missing) > len(late):
                self.report.note(f"{len(missing) - len(late)} {name} items still in flight at the end of the trace")

    def compare(self):
        self.compare_stream("verdict", self.pred_verdicts, self.obs_verdicts, 8)
        self.compare_stream("edited descriptor", self.pred_edited, self.obs_edited, 32)
        self.compare_stream("CNP header", self.pred_cnps, self.obs_cnps, 64)
        for bank in range(self.banks):
            self.compare_stream("XON", self.pred_xons[bank], self.obs_xons[bank], 4)

        # Timing that the pipeline makes impossible
        for pred, obs in zip(self.pred_verdicts, self.obs_verdicts):
            if obs.cycle < pred.lo + 2:
                self.report.note("a verdict was taken earlier than the bank pipeline allows")
        for bank in range(self.banks):
            for pred, obs in zip(self.pred_xons[bank], self.obs_xons[bank]):
                if obs.cycle < pred.lo + 2:
                    self.report.note("an XON was taken earlier than its sweep slot allows (check --init-offset)")

        # Order of verdicts and XONs
        for bank in range(self.banks):
            for pred, obs in zip(self.pred_xons[bank], self.obs_xons[bank]):
                if pred.after is None:
                    continue
                if pred.after >= len(self.obs_verdicts):
                    self.report.mismatch(obs.cycle, f"XON 0x{obs.value:04X} taken before verdict #{pred.after}")
                elif self.obs_verdicts[pred.after].cycle >= obs.cycle:
                    self.report.mismatch(obs.cycle, f"XON 0x{obs.value:04X} taken before verdict #{pred.after}")
        for index, (pred, obs) in enumerate(zip(self.pred_verdicts, self.obs_verdicts)):
            if pred.after is None:
                continue
            bank, position = pred.after
            xons = self.obs_xons[bank]
            if position >= len(xons) or xons[position].cycle >= obs.cycle:
                self.report.mismatch(obs.cycle, f"verdict #{index} taken before the XON of its flow")

        # Counters
        for xons in self.obs_xons:
            for t in xons:
                self.counters["XON_SENT"].event(t.cycle, t.cycle + COUNTER_SLACK)
        for name, value, first, last in self.counter_reads:
            self.report.count("counter reads")
            if not self.counters[name].check(value, first, last):
                self.report.mismatch(last, f"{name} read {value}, outside the possible range")


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Model:

    def __init__(self, transfers, resets, banks=4, init_ends=None, init_offset=INIT_OFFSET,
                 drain=DRAIN, limit=50):
        self.transfers = transfers
        self.resets = resets
        self.banks = banks
        self.init_ends = list(init_ends or [])
        self.init_offset = init_offset
        self.drain = drain
        self.report = Report(limit)
        self.last_cycle = max([t.cycle for t in transfers] + [r.cycle for r in resets] + [0])

    def epochs(self):
        """Start, stop and end cause of every stretch between core resets."""
        inputs = [t.cycle for t in self.transfers if t.port in ("ib_rx", "eth_rx", "axi_aw", "axi_ar")]
        spans = []
        low = None
        releases = 0
        in_reset = False
        for line in self.resets:
            if line.domain != "core":
                continue
            if line.level == 0 and not in_reset:
                if spans and spans[-1][1] == NEVER:
                    spans[-1] = (spans[-1][0], line.cycle + RESET_SLACK + 1, True)
                in_reset = True
                low = line.cycle
            elif line.level == 1 and in_reset:
                in_reset = False
                if releases < len(self.init_ends):
                    start = self.init_ends[releases]
                else:
                    start = line.cycle + self.init_offset
                    first = next((c for c in inputs if c >= line.cycle), None)
                    if first is not None and start - INIT_SLACK <= first < start:
                        self.report.note(f"init end taken as cycle {first}, the first accepted transfer")
                        start = first
                releases += 1
                spans.append((start, NEVER, False))
        if not spans and not in_reset:
            start = self.init_ends[0] if self.init_ends else (inputs[0] if inputs else 0)
            self.report.note(f"no core reset in the trace, init end taken as cycle {start}")
            spans.append((start, NEVER, False))
        return spans

    def run(self):
        accesses = pair_accesses(self.transfers, self.resets, self.report)
        spans = self.epochs()

        # Transfers outside the time after init
        for t in self.transfers:
            if t.port in ("axi_b", "axi_r"):
                continue
            if not any(start <= t.cycle < stop for start, stop, _ in spans):
                self.report.mismatch(t.cycle, f"{t.port} transfer while the core is in reset or init")

        # Requests during an AXI reset
        low = None
        quiet = []
        for line in self.resets:
            if line.domain == "axi" and line.level == 0 and low is None:
                low = line.cycle
            elif line.domain == "axi" and line.level == 1 and low is not None:
                quiet.append((low + AXI_RESET_SLACK + 1, line.cycle + 1))
                low = None
        if low is not None:
            quiet.append((low + AXI_RESET_SLACK + 1, NEVER))
        for t in self.transfers:
            if t.port in ("axi_aw", "axi_w", "axi_ar") and any(a <= t.cycle <= b for a, b in quiet):
                self.report.mismatch(t.cycle, f"{t.port} transfer during an AXI reset")

        for start, stop, by_reset in spans:
            inputs = [t for t in self.transfers if start <= t.cycle < stop and t.port in ("ib_rx", "eth_rx")]
            outputs = [t for t in self.transfers if start <= t.cycle < stop
                       and t.port in ("verdict", "xon", "cnp", "ib_tx")]
            own = [a for a in accesses if start <= a.start < stop]
            for access in own:
                if by_reset and (access.end is None or access.end >= stop):
                    access.cut_core = True
            Epoch(self, start, stop, by_reset, inputs, outputs, own).run()
        return self.report


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.ccp_model",
                                     description="Check a ccp_slice port trace against the reference model.")
    parser.add_argument("trace")
    parser.add_argument("--banks", type=int, default=4, choices=(2, 4, 8))
    parser.add_argument("--init-end", default="",
                        help="comma-separated first cycle after init, one per core reset release")
    parser.add_argument("--init-offset", type=int, default=INIT_OFFSET,
                        help="first cycle after init less the cycle of the core reset release line")
    parser.add_argument("--drain", type=int, default=DRAIN,
                        help="cycles after which an output still missing at the end of the trace is an error")
    parser.add_argument("--limit", type=int, default=50, help="mismatches printed")
    args = parser.parse_args(argv)

    with open(args.trace) as handle:
        transfers, resets, unknown = read_trace(handle)
    init_ends = [int(c) for c in args.init_end.split(",") if c.strip()]
    model = Model(transfers, resets, args.banks, init_ends, args.init_offset, args.drain, args.limit)
    for t in unknown:
        model.report.mismatch(t.cycle, f"{t.port} transfer with unknown bits")
    report = model.run()

    for what, number in sorted(report.checked.items()):
        print(f"checked {number} {what}")
    for text in report.notes:
        print(f"NOTE {text}")
    if report.mismatches:
        print(f"MODEL FAIL {report.mismatches} mismatches")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
