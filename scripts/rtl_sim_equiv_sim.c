// ============================================================================
// rtl_sim_equiv_sim.c : random simulation of the RTL-to-netlist miter
// ============================================================================

#define _POSIX_C_SOURCE 200809L

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

typedef uint64_t lanes;

#define RUNS               64
#define DIFFERENCE_REPORTS 5
#define DESCRIPTOR_BITS    128
#define FLOW_BITS          11
#define HOT_FLOWS          4
#define STALL_LIMIT        400
#define RESET_SPACING      6000

// Minimum reset lengths in clk_core cycles, 80 clk_axi cycles for the AXI reset
#define CORE_RESET         4
#define AXI_RESET          (80 * 2)

static void fail(const char *message, const char *detail)
{
    printf("rtl_sim_equiv: FAIL %s%s%s\n", message, detail ? " " : "", detail ? detail : "");
    exit(2);
}

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------
static uint64_t random_state;

static uint64_t draw(void)
{
    uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static unsigned below(unsigned limit)
{
    return (unsigned)(draw() % limit);
}

// ----------------------------------------------------------------------------
// AIGER reader
// ----------------------------------------------------------------------------
// Binary AIGER with a symbol table, as write_aiger -symbols gives it.
static unsigned input_count, latch_count, output_count, and_count, variable_count;
static unsigned *latch_next, *output_literal, *and_gates;
static char **input_name, **output_name;

static unsigned read_delta(FILE *file)
{
    unsigned value = 0, shift = 0;
    int byte;
    do {
        byte = fgetc(file);
        if (byte == EOF)
            fail("miter ends inside its AND gates", NULL);
        value |= (unsigned)(byte & 0x7f) << shift;
        shift += 7;
    } while (byte & 0x80);
    return value;
}

static void read_aiger(const char *path)
{
    FILE *file = fopen(path, "rb");
    if (!file)
        fail("cannot open the miter", path);

    char line[4096];
    if (!fgets(line, sizeof line, file) ||
        sscanf(line, "aig %u %u %u %u %u", &variable_count, &input_count, &latch_count, &output_count, &and_count) != 5)
        fail("the miter has no binary AIGER header", path);
    if (variable_count != input_count + latch_count + and_count)
        fail("the miter's header does not add up", path);

    latch_next     = calloc(latch_count, sizeof *latch_next);
    output_literal = calloc(output_count, sizeof *output_literal);
    and_gates      = calloc(3 * (size_t)and_count, sizeof *and_gates);
    input_name     = calloc(input_count, sizeof *input_name);
    output_name    = calloc(output_count, sizeof *output_name);

    for (unsigned i = 0; i < latch_count; i++) {
        unsigned next, start = 0;
        if (!fgets(line, sizeof line, file) || sscanf(line, "%u %u", &next, &start) < 1)
            fail("unparsed latch line in the miter", NULL);
        if (start != 0)
            fail("a latch of the miter does not start at 0", NULL);
        latch_next[i] = next;
    }
    for (unsigned i = 0; i < output_count; i++)
        if (!fgets(line, sizeof line, file) || sscanf(line, "%u", &output_literal[i]) != 1)
            fail("unparsed output line in the miter", NULL);

    for (unsigned i = 0; i < and_count; i++) {
        unsigned left = 2 * (input_count + latch_count + i + 1);
        unsigned first = left - read_delta(file);
        unsigned second = first - read_delta(file);
        and_gates[3 * i] = left >> 1;
        and_gates[3 * i + 1] = first;
        and_gates[3 * i + 2] = second;
    }

    // Latch lines can list thousands of aliases, so lines are read whole
    char *text = NULL;
    size_t size = 0;
    while (getline(&text, &size, file) > 0 && text[0] != 'c') {
        char kind;
        unsigned index;
        char symbol[1024];
        if (text[0] == 'l')
            continue;
        if (sscanf(text, "%c%u %1023s", &kind, &index, symbol) != 3)
            fail("unparsed symbol line in the miter:", text);
        if (kind == 'i' && index < input_count)
            input_name[index] = strdup(symbol);
        else if (kind == 'o' && index < output_count)
            output_name[index] = strdup(symbol);
        else
            fail("unparsed symbol line in the miter:", text);
    }
    free(text);
    fclose(file);

    for (unsigned i = 0; i < input_count; i++)
        if (!input_name[i])
            fail("an input of the miter has no name", NULL);
    for (unsigned i = 0; i < output_count; i++)
        if (!output_name[i])
            fail("an output of the miter has no name", NULL);
}

// Splits "in_eth_rx_desc_data[5]" into the port name and bit 5.
static int split_name(const char *symbol, const char *prefix, char *port, size_t size)
{
    size_t skip = strlen(prefix);
    if (strncmp(symbol, prefix, skip) != 0)
        return -1;
    snprintf(port, size, "%s", symbol + skip);
    char *open = strchr(port, '[');
    if (!open)
        return 0;
    *open = 0;
    return atoi(open + 1);
}

// ----------------------------------------------------------------------------
// Evaluation
// ----------------------------------------------------------------------------
static lanes *value, *state;

static inline lanes literal(unsigned code)
{
    return value[code >> 1] ^ -(lanes)(code & 1);
}

static void evaluate(void)
{
    for (unsigned i = 0; i < latch_count; i++)
        value[1 + input_count + i] = state[i];
    const unsigned *gate = and_gates;
    for (unsigned i = 0; i < and_count; i++, gate += 3)
        value[gate[0]] = literal(gate[1]) & literal(gate[2]);
}

static void step_latches(void)
{
    for (unsigned i = 0; i < latch_count; i++)
        state[i] = literal(latch_next[i]);
}

// ----------------------------------------------------------------------------
// Inputs
// ----------------------------------------------------------------------------
enum source {
    LOW, TICK, RESET_CORE, RESET_AXI, RANDOM,
    STREAM_VALID, STREAM_DATA, SINK_READY,
    AW_VALID, AW_ADDR, W_VALID, W_DATA, W_STRB, B_READY, AR_VALID, AR_ADDR, R_READY
};

enum stream { ETH_RX, IB_RX, STREAMS };
enum sink { VERDICT, XON, CNP, IB_TX, SINKS };

static const char *stream_port[STREAMS] = {"eth_rx_desc", "ib_rx_desc"};
static const char *sink_port[SINKS]     = {"eth_verdict", "eth_xon", "eth_cnp", "ib_tx_desc"};

static enum source *input_source;
static int *input_bit, *input_port;

static void classify_inputs(void)
{
    input_source = calloc(input_count, sizeof *input_source);
    input_bit    = calloc(input_count, sizeof *input_bit);
    input_port   = calloc(input_count, sizeof *input_port);

    for (unsigned i = 0; i < input_count; i++) {
        char port[1024], wanted[256];
        int bit = split_name(input_name[i], "in_", port, sizeof port);
        if (bit < 0)
            fail("input without the miter's prefix:", input_name[i]);
        input_bit[i] = bit;
        enum source source = (enum source)-1;

        if (!strcmp(port, "clk_core") || !strcmp(port, "clk_axi") || !strcmp(port, "scan_en") ||
            !strcmp(port, "test_mode") || !strcmp(port, "scan_in"))
            source = LOW;
        else if (!strcmp(port, "axi_tick"))
            source = TICK;
        else if (!strcmp(port, "rst_core_n"))
            source = RESET_CORE;
        else if (!strcmp(port, "rst_axi_n"))
            source = RESET_AXI;
        else if (!strcmp(port, "s_axil_awprot") || !strcmp(port, "s_axil_arprot"))
            source = RANDOM;
        else if (!strncmp(port, "macro_", 6) && strstr(port, "_rd_out"))
            source = RANDOM;
        else if (!strcmp(port, "s_axil_awvalid")) source = AW_VALID;
        else if (!strcmp(port, "s_axil_awaddr"))  source = AW_ADDR;
        else if (!strcmp(port, "s_axil_wvalid"))  source = W_VALID;
        else if (!strcmp(port, "s_axil_wdata"))   source = W_DATA;
        else if (!strcmp(port, "s_axil_wstrb"))   source = W_STRB;
        else if (!strcmp(port, "s_axil_bready"))  source = B_READY;
        else if (!strcmp(port, "s_axil_arvalid")) source = AR_VALID;
        else if (!strcmp(port, "s_axil_araddr"))  source = AR_ADDR;
        else if (!strcmp(port, "s_axil_rready"))  source = R_READY;

        for (int s = 0; s < STREAMS; s++) {
            snprintf(wanted, sizeof wanted, "%s_valid", stream_port[s]);
            if (!strcmp(port, wanted)) { source = STREAM_VALID; input_port[i] = s; }
            snprintf(wanted, sizeof wanted, "%s_data", stream_port[s]);
            if (!strcmp(port, wanted)) { source = STREAM_DATA; input_port[i] = s; }
        }
        for (int s = 0; s < SINKS; s++) {
            snprintf(wanted, sizeof wanted, "%s_ready", sink_port[s]);
            if (!strcmp(port, wanted)) { source = SINK_READY; input_port[i] = s; }
        }
        if (source == (enum source)-1)
            fail("no stimulus for input", input_name[i]);
        input_source[i] = source;
    }
}

// ----------------------------------------------------------------------------
// Outputs
// ----------------------------------------------------------------------------
// Each output bit of the RTL is paired with the netlist's. A data bit is
// judged only while its valid is high in the RTL, and a macro's address
// and write data only while it is enabled and, for the data, written.
struct pair {
    char port[1024];
    int bit;
    unsigned rtl, netlist;
    int qualifier, second;
    int compared;
};

static struct pair *pairs;
static unsigned pair_count, trigger_output;
static unsigned compared_bits, macro_bits, ignored_bits;

static int find_pair(const char *port, int bit)
{
    for (unsigned p = 0; p < pair_count; p++)
        if (pairs[p].bit == bit && !strcmp(pairs[p].port, port))
            return (int)p;
    return -1;
}

static int find_output(const char *port)
{
    int p = find_pair(port, 0);
    if (p < 0)
        fail("no output named", port);
    return p;
}

static void pair_outputs(void)
{
    pairs = calloc(output_count, sizeof *pairs);
    int trigger_found = 0;

    for (unsigned o = 0; o < output_count; o++) {
        char port[1024];
        int bit, gold = 1;
        if (!strcmp(output_name[o], "trigger")) {
            trigger_output = o;
            trigger_found = 1;
            continue;
        }
        if ((bit = split_name(output_name[o], "gold_", port, sizeof port)) < 0) {
            gold = 0;
            if ((bit = split_name(output_name[o], "gate_", port, sizeof port)) < 0)
                fail("output of unknown side:", output_name[o]);
        }
        int p = find_pair(port, bit);
        if (p < 0) {
            p = (int)pair_count++;
            snprintf(pairs[p].port, sizeof pairs[p].port, "%s", port);
            pairs[p].bit = bit;
            pairs[p].rtl = pairs[p].netlist = ~0u;
        }
        if (gold)
            pairs[p].rtl = output_literal[o];
        else
            pairs[p].netlist = output_literal[o];
    }
    if (!trigger_found)
        fail("the miter has no trigger output", NULL);

    static const char *data_valid[][2] = {
        {"eth_verdict_data", "eth_verdict_valid"}, {"eth_xon_data", "eth_xon_valid"},
        {"eth_cnp_data", "eth_cnp_valid"},         {"ib_tx_desc_data", "ib_tx_desc_valid"},
        {"s_axil_rdata", "s_axil_rvalid"},         {"s_axil_rresp", "s_axil_rvalid"},
        {"s_axil_bresp", "s_axil_bvalid"}};

    for (unsigned p = 0; p < pair_count; p++) {
        struct pair *pair = &pairs[p];
        if (pair->rtl == ~0u || pair->netlist == ~0u)
            fail("output on one side only:", pair->port);
        pair->qualifier = pair->second = -1;
        pair->compared = strcmp(pair->port, "scan_out") != 0;
        if (!pair->compared) {
            ignored_bits++;
            continue;
        }
        for (size_t d = 0; d < sizeof data_valid / sizeof data_valid[0]; d++)
            if (!strcmp(pair->port, data_valid[d][0]))
                pair->qualifier = find_output(data_valid[d][1]);
        if (!strncmp(pair->port, "macro_", 6)) {
            static const char *pins[] = {"_ce_in", "_we_in", "_wd_in", "_addr_in"};
            size_t length = strlen(pair->port), stem = 0;
            int pin = -1;
            for (int k = 0; k < 4; k++) {
                size_t size = strlen(pins[k]);
                if (length > size && !strcmp(pair->port + length - size, pins[k])) {
                    pin = k;
                    stem = length - size;
                }
            }
            if (pin < 0)
                fail("unknown macro pin", pair->port);
            char enable[1100];
            if (pin > 0) {
                snprintf(enable, sizeof enable, "%.*s_ce_in", (int)stem, pair->port);
                pair->qualifier = find_output(enable);
            }
            if (pin == 2) {
                snprintf(enable, sizeof enable, "%.*s_we_in", (int)stem, pair->port);
                pair->second = find_output(enable);
            }
            macro_bits++;
        }
        compared_bits++;
    }
}

// ----------------------------------------------------------------------------
// Stimulus
// ----------------------------------------------------------------------------
// Register addresses of the interface specification, with two that no
// register holds (0x008 and 0x3FC) to draw SLVERR.
static const unsigned addresses[] = {
    0x000, 0x004, 0x008, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C, 0x030,
    0x034, 0x038, 0x03C, 0x100, 0x104, 0x108, 0x10C, 0x110, 0x114, 0x118, 0x11C, 0x120,
    0x124, 0x128, 0x12C, 0x130, 0x134, 0x200, 0x210, 0x214, 0x218, 0x21C, 0x3FC};
#define ADDRESS_COUNT (sizeof addresses / sizeof addresses[0])

struct run {
    int core_until, axi_until, compare_from;
    int stream_rate[STREAMS], sink_style[SINKS], hot[STREAMS];
    unsigned hot_flow[STREAMS][HOT_FLOWS];
    int sink_level[SINKS], sink_left[SINKS];
    int aw_pending, w_pending, b_waiting, ar_pending, r_waiting;
    unsigned awaddr, wdata, wstrb, araddr;
    int bready, rready;
};

static struct run runs[RUNS];
static lanes stream_valid[STREAMS], stream_data[STREAMS][DESCRIPTOR_BITS];
static lanes sink_ready[SINKS], core_pin, axi_pin;
static lanes aw_valid, w_valid, b_ready, ar_valid, r_ready;
static lanes aw_addr[12], w_data[32], w_strb[4], ar_addr[12];

struct counts {
    unsigned long long ib, roce, verdicts, xons, cnps, edited, writes, reads, core_resets, axi_resets;
};

static lanes rate_mask(int rate_of_run[RUNS])
{
    lanes mask = 0;
    lanes half = draw(), quarter = draw() & draw(), three = draw() | draw();
    for (int r = 0; r < RUNS; r++) {
        lanes bit = (lanes)1 << r;
        switch (rate_of_run[r]) {
        case 0: mask |= quarter & bit; break;
        case 1: mask |= half & bit; break;
        case 2: mask |= three & bit; break;
        default: mask |= bit; break;
        }
    }
    return mask;
}

static void setup_runs(void)
{
    for (int r = 0; r < RUNS; r++) {
        struct run *run = &runs[r];
        memset(run, 0, sizeof *run);
        run->core_until = CORE_RESET + (int)below(4);
        run->axi_until = AXI_RESET + 2 * (int)below(4);
        run->compare_from = run->axi_until > run->core_until ? run->axi_until : run->core_until;
        for (int s = 0; s < STREAMS; s++) {
            run->stream_rate[s] = (int)below(4);
            run->hot[s] = below(2);
            for (int h = 0; h < HOT_FLOWS; h++)
                run->hot_flow[s][h] = below(1u << FLOW_BITS);
        }
        for (int s = 0; s < SINKS; s++) {
            run->sink_style[s] = (int)below(4);
            run->sink_level[s] = 1;
            run->sink_left[s] = 1 + (int)below(STALL_LIMIT);
        }
    }
}

// One clk_core cycle of stimulus, from the outputs of the cycle before.
static void drive(int cycle, struct counts *counts, const lanes *before)
{
    int axi_edge_before = cycle > 0 && (cycle - 1) % 2 == 1;
    int axi_cycle_start = cycle % 2 == 0;

    // Resets at their minimum lengths
    core_pin = axi_pin = 0;
    for (int r = 0; r < RUNS; r++) {
        struct run *run = &runs[r];
        if (cycle >= run->compare_from && cycle >= run->core_until && below(RESET_SPACING) == 0) {
            run->core_until = cycle + CORE_RESET;
            counts->core_resets++;
        }
        if (axi_cycle_start && cycle >= run->compare_from && cycle >= run->axi_until &&
            below(RESET_SPACING / 2) == 0) {
            run->axi_until = cycle + AXI_RESET;
            run->aw_pending = run->w_pending = run->b_waiting = run->ar_pending = run->r_waiting = 0;
            counts->axi_resets++;
        }
        if (cycle >= run->core_until) core_pin |= (lanes)1 << r;
        if (cycle >= run->axi_until) axi_pin |= (lanes)1 << r;
    }

    // Descriptor sources
    for (int s = 0; s < STREAMS; s++) {
        lanes accepted = stream_valid[s] & before[s];
        lanes fresh = (~stream_valid[s] | accepted);
        int rates[RUNS];
        for (int r = 0; r < RUNS; r++) rates[r] = runs[r].stream_rate[s];
        fresh &= rate_mask(rates);
        stream_valid[s] = (stream_valid[s] & ~accepted) | fresh;
        for (int b = 0; b < DESCRIPTOR_BITS; b++)
            stream_data[s][b] = (stream_data[s][b] & ~fresh) | (draw() & fresh);
        for (int r = 0; r < RUNS; r++) {
            lanes bit = (lanes)1 << r;
            if (!(fresh & bit) || !runs[r].hot[s])
                continue;
            unsigned flow = runs[r].hot_flow[s][below(HOT_FLOWS)];
            for (int b = 0; b < FLOW_BITS; b++)
                stream_data[s][b] = (stream_data[s][b] & ~bit) | ((flow >> b) & 1 ? bit : 0);
        }
    }

    // Output sinks
    for (int s = 0; s < SINKS; s++) {
        lanes half = draw(), three = draw() | draw();
        sink_ready[s] = 0;
        for (int r = 0; r < RUNS; r++) {
            struct run *run = &runs[r];
            lanes bit = (lanes)1 << r;
            switch (run->sink_style[s]) {
            case 0: sink_ready[s] |= bit; break;
            case 1: sink_ready[s] |= three & bit; break;
            case 2: sink_ready[s] |= half & bit; break;
            default:
                if (--run->sink_left[s] <= 0) {
                    run->sink_level[s] ^= 1;
                    run->sink_left[s] = 1 + (int)below(STALL_LIMIT);
                }
                if (run->sink_level[s]) sink_ready[s] |= bit;
                break;
            }
        }
    }

    // AXI4-Lite master, changing only after a clk_axi edge
    if (!axi_cycle_start)
        return;
    aw_valid = w_valid = b_ready = ar_valid = r_ready = 0;
    memset(aw_addr, 0, sizeof aw_addr);
    memset(w_data, 0, sizeof w_data);
    memset(w_strb, 0, sizeof w_strb);
    memset(ar_addr, 0, sizeof ar_addr);
    for (int r = 0; r < RUNS; r++) {
        struct run *run = &runs[r];
        lanes bit = (lanes)1 << r;
        if (axi_edge_before) {
            if (before[STREAMS + 0] & bit) run->aw_pending = 0;
            if (before[STREAMS + 1] & bit) run->w_pending = 0;
            if (run->b_waiting && (before[STREAMS + 2] & bit) && run->bready) {
                run->b_waiting = 0;
                counts->writes++;
            }
            if (before[STREAMS + 3] & bit) run->ar_pending = 0;
            if (run->r_waiting && (before[STREAMS + 4] & bit) && run->rready) {
                run->r_waiting = 0;
                counts->reads++;
            }
        }
        if (cycle < run->axi_until)
            continue;
        if (!run->b_waiting && below(8) == 0) {
            run->aw_pending = run->w_pending = run->b_waiting = 1;
            run->awaddr = addresses[below(ADDRESS_COUNT)];
            run->wdata = (unsigned)draw();
            if (below(2)) run->wdata &= 0xFF;
            run->wstrb = below(4) ? 0xF : below(16);
        }
        if (!run->r_waiting && below(4) == 0) {
            run->ar_pending = run->r_waiting = 1;
            run->araddr = addresses[below(ADDRESS_COUNT)];
        }
        run->bready = below(4) != 0;
        run->rready = below(4) != 0;
        if (run->aw_pending) aw_valid |= bit;
        if (run->w_pending) w_valid |= bit;
        if (run->ar_pending) ar_valid |= bit;
        if (run->bready) b_ready |= bit;
        if (run->rready) r_ready |= bit;
        for (int b = 0; b < 12; b++) {
            if ((run->awaddr >> b) & 1) aw_addr[b] |= bit;
            if ((run->araddr >> b) & 1) ar_addr[b] |= bit;
        }
        for (int b = 0; b < 32; b++)
            if ((run->wdata >> b) & 1) w_data[b] |= bit;
        for (int b = 0; b < 4; b++)
            if ((run->wstrb >> b) & 1) w_strb[b] |= bit;
    }
}

static void apply_inputs(int cycle)
{
    for (unsigned i = 0; i < input_count; i++) {
        lanes v = 0;
        int bit = input_bit[i];
        switch (input_source[i]) {
        case LOW:          v = 0; break;
        case TICK:         v = cycle % 2 == 1 ? ~(lanes)0 : 0; break;
        case RESET_CORE:   v = core_pin; break;
        case RESET_AXI:    v = axi_pin; break;
        case RANDOM:       v = draw(); break;
        case STREAM_VALID: v = stream_valid[input_port[i]]; break;
        case STREAM_DATA:  v = bit < DESCRIPTOR_BITS ? stream_data[input_port[i]][bit] : 0; break;
        case SINK_READY:   v = sink_ready[input_port[i]]; break;
        case AW_VALID:     v = aw_valid; break;
        case AW_ADDR:      v = bit < 12 ? aw_addr[bit] : 0; break;
        case W_VALID:      v = w_valid; break;
        case W_DATA:       v = bit < 32 ? w_data[bit] : 0; break;
        case W_STRB:       v = bit < 4 ? w_strb[bit] : 0; break;
        case B_READY:      v = b_ready; break;
        case AR_VALID:     v = ar_valid; break;
        case AR_ADDR:      v = bit < 12 ? ar_addr[bit] : 0; break;
        case R_READY:      v = r_ready; break;
        }
        value[1 + i] = v;
    }
}

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------
int main(int argc, char **argv)
{
    if (argc < 4) {
        fprintf(stderr, "usage: rtl_sim_equiv_sim MITER CYCLES SEED [--stop]\n");
        return 2;
    }
    const char *miter = argv[1];
    int cycles = atoi(argv[2]);
    unsigned long long seed = strtoull(argv[3], NULL, 10);
    int stop = argc > 4 && !strcmp(argv[4], "--stop");
    if (cycles <= AXI_RESET + 16)
        fail("too few cycles", argv[2]);

    read_aiger(miter);
    classify_inputs();
    pair_outputs();

    random_state = seed * 0x2545F4914F6CDD1Dull + 1;
    value = calloc(variable_count + 1, sizeof *value);
    state = calloc(latch_count, sizeof *state);

    // Start states: all zeros, all ones, and random in the other runs
    for (unsigned i = 0; i < latch_count; i++)
        state[i] = (draw() & ~(lanes)3) | 2;

    setup_runs();

    int handshake_output[STREAMS + 5];
    static const char *axi_handshake[] = {"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};
    for (int s = 0; s < STREAMS; s++) {
        char name[64];
        snprintf(name, sizeof name, "%s_ready", stream_port[s]);
        handshake_output[s] = find_output(name);
    }
    for (int a = 0; a < 5; a++)
        handshake_output[STREAMS + a] = find_output(axi_handshake[a]);
    int sink_valid[SINKS];
    for (int s = 0; s < SINKS; s++) {
        char name[64];
        snprintf(name, sizeof name, "%s_valid", sink_port[s]);
        sink_valid[s] = find_output(name);
    }

    struct counts counts = {0};
    lanes before[STREAMS + 5] = {0}, failed = 0, comparing = 0;
    int first_cycle[RUNS], first_pair[RUNS];
    lanes first_rtl = 0;
    for (int r = 0; r < RUNS; r++) first_cycle[r] = first_pair[r] = -1;

    int cycle;
    for (cycle = 0; cycle < cycles; cycle++) {
        drive(cycle, &counts, before);
        apply_inputs(cycle);
        evaluate();

        for (int r = 0; r < RUNS; r++)
            if (cycle == runs[r].compare_from)
                comparing |= (lanes)1 << r;

        // Every named pair must account for the miter's own trigger
        lanes raw = 0;
        for (unsigned p = 0; p < pair_count; p++) {
            struct pair *pair = &pairs[p];
            lanes differ = literal(pair->rtl) ^ literal(pair->netlist);
            raw |= differ;
            if (!pair->compared)
                continue;
            if (pair->qualifier >= 0) differ &= literal(pairs[pair->qualifier].rtl);
            if (pair->second >= 0) differ &= literal(pairs[pair->second].rtl);
            differ &= comparing & ~failed;
            if (!differ)
                continue;
            for (int r = 0; r < RUNS; r++)
                if ((differ >> r) & 1) {
                    first_cycle[r] = cycle;
                    first_pair[r] = (int)p;
                    if ((literal(pair->rtl) >> r) & 1) first_rtl |= (lanes)1 << r;
                }
            failed |= differ;
        }
        if (raw != literal(output_literal[trigger_output])) {
            char where[32];
            snprintf(where, sizeof where, "%d", cycle);
            fail("the miter's trigger disagrees with its named outputs at cycle", where);
        }

        // Transfers seen in the RTL
        lanes seen = comparing;
        counts.ib += __builtin_popcountll(stream_valid[IB_RX] & literal(pairs[handshake_output[IB_RX]].rtl) & seen);
        counts.roce += __builtin_popcountll(stream_valid[ETH_RX] & literal(pairs[handshake_output[ETH_RX]].rtl) & seen);
        counts.verdicts += __builtin_popcountll(sink_ready[VERDICT] & literal(pairs[sink_valid[VERDICT]].rtl) & seen);
        counts.xons += __builtin_popcountll(sink_ready[XON] & literal(pairs[sink_valid[XON]].rtl) & seen);
        counts.cnps += __builtin_popcountll(sink_ready[CNP] & literal(pairs[sink_valid[CNP]].rtl) & seen);
        counts.edited += __builtin_popcountll(sink_ready[IB_TX] & literal(pairs[sink_valid[IB_TX]].rtl) & seen);

        for (int s = 0; s < STREAMS; s++)
            before[s] = literal(pairs[handshake_output[s]].rtl);
        if (cycle % 2 == 1) {
            before[STREAMS + 0] = aw_valid & literal(pairs[handshake_output[STREAMS + 0]].rtl);
            before[STREAMS + 1] = w_valid & literal(pairs[handshake_output[STREAMS + 1]].rtl);
            before[STREAMS + 2] = literal(pairs[handshake_output[STREAMS + 2]].rtl);
            before[STREAMS + 3] = ar_valid & literal(pairs[handshake_output[STREAMS + 3]].rtl);
            before[STREAMS + 4] = literal(pairs[handshake_output[STREAMS + 4]].rtl);
        }
        step_latches();

        if (stop && failed) {
            cycle++;
            break;
        }
    }

    int differing = __builtin_popcountll(failed);
    printf("rtl_sim_equiv: seed %llu: %d runs of %d clk_core cycles, %d with a difference\n", seed, RUNS, cycle,
           differing);
    printf("rtl_sim_equiv: seed %llu: taken %llu IB and %llu RoCE descriptors, %llu verdicts, %llu XONs, "
           "%llu CNPs, %llu edited descriptors, %llu writes, %llu reads; %llu core and %llu AXI resets\n",
           seed, counts.ib, counts.roce, counts.verdicts, counts.xons, counts.cnps, counts.edited, counts.writes,
           counts.reads, counts.core_resets, counts.axi_resets);
    int shown = 0;
    for (int r = 0; r < RUNS && shown < DIFFERENCE_REPORTS; r++) {
        if (first_cycle[r] < 0)
            continue;
        struct pair *pair = &pairs[first_pair[r]];
        int rtl = (int)((first_rtl >> r) & 1);
        printf("rtl_sim_equiv: seed %llu run %d: difference at cycle %d on %s[%d], RTL %d, netlist %d\n", seed, r,
               first_cycle[r], pair->port, pair->bit, rtl, !rtl);
        shown++;
    }
    printf("rtl_sim_equiv: compared %u output bits (%u of them macro pins), %u not compared (scan_out)\n",
               compared_bits, macro_bits, ignored_bits);
    return differing ? 1 : 0;
}
