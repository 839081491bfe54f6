# ============================================================================
# flow_state.py : flow rows, sender entries and DCQCN arithmetic
# ============================================================================

from collections import namedtuple

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

FLOWS          = 2048
MACROS         = 8
ROWS           = 256
WHEEL_CYCLES   = 4250
TIME_BITS      = 22
TOKENS_MIN     = -(1 << 23)
BYTE_COUNT_MAX = (1 << 20) - 1
CREDIT_MAX     = (1 << 20) - 1
STAGE_MAX      = 15
QUANTUM_BYTES  = 8192
QUANTUM_FULL   = 31
QUANTUM_MAX    = 30
CNP_OPCODE     = 0x81

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

Params = namedtuple("Params", [
    "max_rate", "min_rate", "rate_ai", "rate_hai", "alpha_init", "alpha_shift",
    "recovery_steps", "byte_threshold", "bucket_size", "xon_threshold",
    "cnp_interval", "cnp_header",
])

# Address, field, width and default of every parameter register
PARAM_REGISTERS = {
    0x010: ("max_rate",       18, 200000),
    0x014: ("min_rate",       18, 500),
    0x018: ("rate_ai",        18, 200),
    0x01C: ("rate_hai",       18, 2000),
    0x020: ("alpha_init",     16, 65535),
    0x024: ("alpha_shift",    4,  8),
    0x028: ("recovery_steps", 4,  5),
    0x02C: ("byte_threshold", 20, 163840),
    0x030: ("bucket_size",    23, 65536),
    0x034: ("xon_threshold",  23, 0),
    0x038: ("cnp_interval",   21, 53125),
    0x03C: ("cnp_header",     24, 0x00FFFF),
}

DEFAULT_PARAMS = Params(**{field: default for field, _, default in PARAM_REGISTERS.values()})


def clamp(rate, params):
    # MAX_RATE wins when software sets MIN_RATE above it
    return min(max(rate, params.min_rate), params.max_rate)


# ----------------------------------------------------------------------------
# Flow row
# ----------------------------------------------------------------------------

FlowRow = namedtuple("FlowRow", [
    "rate_current", "rate_target", "alpha", "tokens", "byte_count",
    "timer_stage", "byte_stage", "deferred", "cnp_seen", "release_credit",
])

# Field, low bit, width
ROW_FIELDS = [
    ("rate_current",   0,   18),
    ("rate_target",    18,  18),
    ("alpha",          36,  16),
    ("tokens",         52,  24),
    ("byte_count",     76,  20),
    ("timer_stage",    96,  4),
    ("byte_stage",     100, 4),
    ("deferred",       104, 1),
    ("cnp_seen",       105, 1),
    ("release_credit", 106, 20),
]

# TABLE write mask bit and the fields it covers
TABLE_MASK_FIELDS = [
    ["rate_current"],
    ["rate_target"],
    ["alpha"],
    ["tokens"],
    ["byte_count"],
    ["timer_stage", "byte_stage"],
    ["cnp_seen"],
    ["release_credit"],
]


def pack_row(row):
    value = 0
    for field, low, width in ROW_FIELDS:
        value |= (int(getattr(row, field)) & ((1 << width) - 1)) << low
    return value


def unpack_row(value):
    fields = {}
    for field, low, width in ROW_FIELDS:
        fields[field] = (value >> low) & ((1 << width) - 1)
    if fields["tokens"] & (1 << 23):
        fields["tokens"] -= 1 << 24
    return FlowRow(**fields)


def init_row(params=DEFAULT_PARAMS):
    return FlowRow(
        rate_current=params.max_rate, rate_target=params.max_rate,
        alpha=params.alpha_init, tokens=params.bucket_size, byte_count=0,
        timer_stage=0, byte_stage=0, deferred=0, cnp_seen=0, release_credit=0,
    )


# ----------------------------------------------------------------------------
# Ops
# ----------------------------------------------------------------------------

def token(row, length):
    passed = not row.deferred and row.tokens >= length
    row = row._replace(
        tokens=max(row.tokens - length, TOKENS_MIN),
        deferred=int(row.deferred or not passed),
        byte_count=min(row.byte_count + (length + 63) // 64, BYTE_COUNT_MAX),
    )
    return row, passed


def cut(row, params):
    reduction = (row.rate_current * row.alpha) >> 17
    return row._replace(
        rate_target=clamp(row.rate_current, params),
        rate_current=clamp(row.rate_current - reduction, params),
        alpha=row.alpha + ((65535 - row.alpha) >> params.alpha_shift),
        timer_stage=0, byte_stage=0, byte_count=0, cnp_seen=1,
    )


def sweep(row, params):
    """Returns the row kept when no XON goes out, the quantum, and the row
    after the XON is sent (None when the quantum is 0)."""

    # Refill at the rate before this sweep's increase
    tokens = min(row.tokens + row.rate_current, params.bucket_size)
    refilled = max(tokens - row.tokens, 0)
    row = row._replace(tokens=tokens)

    # Alpha decay and rate increase
    if row.cnp_seen:
        row = row._replace(cnp_seen=0)
    else:
        timer_stage = min(row.timer_stage + 1, STAGE_MAX)
        byte_stage = row.byte_stage
        byte_count = row.byte_count
        if byte_count >= params.byte_threshold:
            byte_stage = min(byte_stage + 1, STAGE_MAX)
            byte_count = 0
        high = max(timer_stage, byte_stage)
        low = min(timer_stage, byte_stage)
        if high < params.recovery_steps:
            target = row.rate_target
        elif low < params.recovery_steps:
            target = clamp(row.rate_target + params.rate_ai, params)
        else:
            target = clamp(row.rate_target + params.rate_hai, params)
        row = row._replace(
            alpha=row.alpha - (row.alpha >> params.alpha_shift),
            timer_stage=timer_stage, byte_stage=byte_stage, byte_count=byte_count,
            rate_target=target,
            rate_current=clamp((target + row.rate_current) >> 1, params),
        )

    # Release of a deferred flow
    if not row.deferred:
        return row._replace(release_credit=0), 0, None
    credit = min(row.release_credit + refilled, CREDIT_MAX)

    # A threshold above the bucket is met once the tokens are back at the bucket
    if tokens >= min(params.xon_threshold, params.bucket_size):
        quantum = QUANTUM_FULL
    else:
        quantum = min(credit >> 13, QUANTUM_MAX)
    held = row._replace(release_credit=credit)
    if quantum == 0:
        return held, 0, None
    if quantum == QUANTUM_FULL:
        released = row._replace(deferred=0, release_credit=0)
    else:
        released = row._replace(release_credit=credit - quantum * QUANTUM_BYTES)
    return held, quantum, released


def table_write(row, mask, data):
    """Merges the masked fields of a 128-bit TABLE_DATA value into the row.
    The deferred flag is kept."""
    incoming = unpack_row(data)
    for bit, fields in enumerate(TABLE_MASK_FIELDS):
        if mask >> bit & 1:
            row = row._replace(**{field: getattr(incoming, field) for field in fields})
    return row


# ----------------------------------------------------------------------------
# Sender entry
# ----------------------------------------------------------------------------

# Time of the last CNP as an absolute clk_core cycle, or None since init
SenderEntry = namedtuple("SenderEntry", ["dqp", "ah", "valid", "last"])

SENDER_INIT = SenderEntry(dqp=0, ah=0, valid=0, last=None)


def sender_write(entry, data):
    return entry._replace(
        dqp=data & 0xFFFFFF, ah=(data >> 24) & 0xFFFF, valid=(data >> 40) & 1,
    )


def pack_sender(entry, expired, time_origin):
    value = entry.dqp | entry.ah << 24 | entry.valid << 40 | int(expired) << 41
    if entry.last is not None:
        value |= ((entry.last - time_origin) % (1 << TIME_BITS)) << 42
    return value


def cnp_header(entry, flow, params):
    return (
        entry.dqp
        | entry.ah << 24
        | CNP_OPCODE << 40
        | (params.cnp_header & 0xFFFF) << 48
        | (params.cnp_header >> 16 & 0xFF) << 64
        | flow << 72
    )


# ----------------------------------------------------------------------------
# Mapping and sweep schedule
# ----------------------------------------------------------------------------

def flow_macro(flow):
    return (flow ^ flow >> 3 ^ flow >> 6) & 7


def flow_row(flow):
    return flow >> 3


def row_flow(macro, row):
    return row << 3 | (macro ^ row ^ row >> 3) & 7


def flow_bank(flow, banks):
    return flow_macro(flow) % banks


def sweep_schedule(banks):
    """Wheel cycle and flow of every SWEEP op in one period, in wheel order."""
    schedule = []
    macros_per_bank = MACROS // banks
    for bank in range(banks):
        for k in range(ROWS * macros_per_bank):
            macro = bank + banks * (k % macros_per_bank)
            row = k // macros_per_bank
            schedule.append((2 * banks * k + 2 * bank, row_flow(macro, row)))
    schedule.sort()
    return schedule
