// Bit-parallel three-valued logic and stuck-at fault simulation

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <queue>
#include <thread>
#include <vector>

typedef uint64_t word;

enum { OP_INPUT = 0, OP_ZERO = 1, OP_ONE = 2, OP_NOT = 3, OP_AND = 4, OP_OR = 5, OP_XOR = 6 };

struct Model {
    int nets = 0;
    int nodes = 0;
    const int32_t *output = nullptr;
    const int32_t *input_start = nullptr;
    const int32_t *inputs = nullptr;
    const int32_t *program_start = nullptr;
    const int32_t *program = nullptr;
    const int32_t *fanout_start = nullptr;
    const int32_t *fanout = nullptr;
    const int32_t *shape = nullptr;     // 0 program, 1 buffer, 2 inverter, 3 scan flop capture
};

static Model model;

struct Site {
    int node;
    int pin;  // input index, or -1 for the output
    int value;
    word lanes;
};

// A value is a pair of words: the lanes known to be one and those known to be zero.
struct Pair {
    word one, zero;
};

static inline Pair force(Pair value, int level, word lanes) {
    if (level) return {value.one | lanes, value.zero & ~lanes};
    return {value.one & ~lanes, value.zero | lanes};
}

static inline Pair both(Pair a, Pair b) { return {a.one & b.one, a.zero | b.zero}; }
static inline Pair either(Pair a, Pair b) { return {a.one | b.one, a.zero & b.zero}; }
static inline Pair invert(Pair a) { return {a.zero, a.one}; }

template <class Read>
static inline Pair evaluate(int node, Read read, const Site *sites, int site_count) {
    if (site_count == 0) {
        const int32_t *in = model.inputs + model.input_start[node];
        switch (model.shape[node]) {
        case 1:
            return read(in[0]);
        case 2:
            return invert(read(in[0]));
        case 3: {
            // inputs in the order clock, clock held low, D, scan data, scan enable, reset, state
            Pair edge = both(read(in[0]), invert(read(in[1])));
            Pair enable = read(in[4]);
            Pair next = either(both(enable, read(in[3])), both(invert(enable), read(in[2])));
            Pair held = either(both(edge, next), both(invert(edge), read(in[6])));
            return both(read(in[5]), held);
        }
        default:
            break;
        }
    }
    Pair stack[32];
    int depth = 0;
    const int32_t *in = model.inputs + model.input_start[node];
    const int32_t *op = model.program + model.program_start[node];
    const int32_t *end = model.program + model.program_start[node + 1];
    for (; op < end; op += 2) {
        switch (op[0]) {
        case OP_INPUT: {
            Pair value = read(in[op[1]]);
            for (int index = 0; index < site_count; index++)
                if (sites[index].pin == op[1]) value = force(value, sites[index].value, sites[index].lanes);
            stack[depth++] = value;
            break;
        }
        case OP_ZERO:
            stack[depth++] = {0, ~word(0)};
            break;
        case OP_ONE:
            stack[depth++] = {~word(0), 0};
            break;
        case OP_NOT: {
            Pair value = stack[depth - 1];
            stack[depth - 1] = {value.zero, value.one};
            break;
        }
        case OP_AND: {
            Pair right = stack[--depth], left = stack[depth - 1];
            stack[depth - 1] = {left.one & right.one, left.zero | right.zero};
            break;
        }
        case OP_OR: {
            Pair right = stack[--depth], left = stack[depth - 1];
            stack[depth - 1] = {left.one | right.one, left.zero & right.zero};
            break;
        }
        default: {
            Pair right = stack[--depth], left = stack[depth - 1];
            stack[depth - 1] = {(left.one & right.zero) | (left.zero & right.one),
                                (left.one & right.one) | (left.zero & right.zero)};
            break;
        }
        }
    }
    Pair result = stack[0];
    for (int index = 0; index < site_count; index++)
        if (sites[index].pin < 0) result = force(result, sites[index].value, sites[index].lanes);
    return result;
}

extern "C" {

void fsim_model(int nets, int nodes, const int32_t *output, const int32_t *input_start, const int32_t *inputs,
                const int32_t *program_start, const int32_t *program, const int32_t *fanout_start,
                const int32_t *fanout, const int32_t *shape) {
    model.shape = shape;
    model.nets = nets;
    model.nodes = nodes;
    model.output = output;
    model.input_start = input_start;
    model.inputs = inputs;
    model.program_start = program_start;
    model.program = program;
    model.fanout_start = fanout_start;
    model.fanout = fanout;
}

// Fault-free values of every node output; the caller sets the sources.
void fsim_good(word *one, word *zero) {
    auto read = [&](int net) { return Pair{one[net], zero[net]}; };
    for (int node = 0; node < model.nodes; node++) {
        Pair value = evaluate(node, read, nullptr, 0);
        one[model.output[node]] = value.one;
        zero[model.output[node]] = value.zero;
    }
}

// One fault at a time against up to 64 patterns. Nodes are numbered in
// topological order, so the queue visits each node once, after its inputs.
// A lane is detected where an observed net differs with both values known.
void fsim_faults(const word *good_one, const word *good_zero, int fault_count, const int32_t *site_start,
                 const int32_t *site_node, const int32_t *site_pin, const int32_t *site_value,
                 const uint8_t *observed, word lanes, word *detected, int threads) {
    std::atomic<int> next(0);
    auto worker = [&]() {
        std::vector<word> one(model.nets), zero(model.nets);
        std::vector<int> stamp(model.nets, -1);
        std::vector<char> queued(model.nodes, 0);
        std::priority_queue<int, std::vector<int>, std::greater<int>> queue;
        for (;;) {
            int fault = next.fetch_add(1);
            if (fault >= fault_count) break;
            Site sites[8];
            int site_count = 0;
            for (int index = site_start[fault]; index < site_start[fault + 1] && site_count < 8; index++) {
                sites[site_count++] = {site_node[index], site_pin[index], site_value[index], lanes};
                if (!queued[site_node[index]]) {
                    queued[site_node[index]] = 1;
                    queue.push(site_node[index]);
                }
            }
            auto read = [&](int net) {
                if (stamp[net] == fault) return Pair{one[net], zero[net]};
                return Pair{good_one[net], good_zero[net]};
            };
            word seen = 0;
            while (!queue.empty()) {
                int node = queue.top();
                queue.pop();
                queued[node] = 0;
                Site here[8];
                int here_count = 0;
                for (int index = 0; index < site_count; index++)
                    if (sites[index].node == node) here[here_count++] = sites[index];
                Pair value = evaluate(node, read, here, here_count);
                int net = model.output[node];
                if (value.one == good_one[net] && value.zero == good_zero[net]) continue;
                one[net] = value.one;
                zero[net] = value.zero;
                stamp[net] = fault;
                if (observed[net])
                    seen |= ((good_one[net] & value.zero) | (good_zero[net] & value.one)) & lanes;
                for (int index = model.fanout_start[net]; index < model.fanout_start[net + 1]; index++) {
                    int reader = model.fanout[index];
                    if (!queued[reader]) {
                        queued[reader] = 1;
                        queue.push(reader);
                    }
                }
            }
            detected[fault] = seen;
        }
    };
    std::vector<std::thread> pool;
    for (int index = 0; index < threads; index++) pool.emplace_back(worker);
    for (auto &thread : pool) thread.join();
}

// Shift with up to 63 faults side by side, lane 0 fault-free. Each cycle
// sets the sources, evaluates the group's nodes in order, strobes the observed nets against
// lane 0 and then clocks every state from its capture net. A lane's first
// cycle with a difference is written to first; the group stops once every
// lane has one. Lane 0's strobes go to trace.
void fsim_shift(int group_count, const int32_t *group_start, const int32_t *group_node_start,
                const int32_t *group_nodes, const int32_t *site_start, const int32_t *site_node,
                const int32_t *site_pin, const int32_t *site_value, int cycles, int fixed_count,
                const int32_t *fixed_net, const int32_t *fixed_value, int scan_count, const int32_t *scan_net,
                const uint8_t *scan_bits, int state_count, const int32_t *state_net, const int32_t *capture_net,
                const uint8_t *initial, int strobe_count, const int32_t *strobe_net, int compare_states,
                int32_t *first, uint8_t *trace, int threads) {
    std::atomic<int> next(0);
    auto worker = [&]() {
        std::vector<word> one(model.nets), zero(model.nets);
        std::vector<word> state_one(state_count), state_zero(state_count);
        std::vector<int> node_first(model.nodes, -1), node_count(model.nodes, 0);
        std::vector<Site> sites;
        auto read = [&](int net) { return Pair{one[net], zero[net]}; };
        for (;;) {
            int group = next.fetch_add(1);
            if (group >= group_count) break;
            int first_fault = group_start[group], last_fault = group_start[group + 1];
            int lanes_used = last_fault - first_fault;

            // sites of the group, sorted by node
            sites.clear();
            for (int fault = first_fault; fault < last_fault; fault++) {
                word lane = word(1) << (fault - first_fault + 1);
                for (int index = site_start[fault]; index < site_start[fault + 1]; index++)
                    sites.push_back({site_node[index], site_pin[index], site_value[index], lane});
            }
            std::sort(sites.begin(), sites.end(), [](const Site &a, const Site &b) { return a.node < b.node; });
            for (size_t index = 0; index < sites.size(); index++) {
                if (node_first[sites[index].node] < 0) node_first[sites[index].node] = index;
                node_count[sites[index].node]++;
            }

            word all = lanes_used >= 63 ? ~word(1) : (((word(1) << lanes_used) - 1) << 1);
            word found = 0;
            for (int fault = first_fault; fault < last_fault; fault++) first[fault] = -1;
            for (int index = 0; index < state_count; index++) {
                state_one[index] = initial[index] == 1 ? ~word(0) : 0;
                state_zero[index] = initial[index] == 0 ? ~word(0) : 0;
            }
            std::fill(one.begin(), one.end(), 0);
            std::fill(zero.begin(), zero.end(), 0);
            const int32_t *order = group_nodes + group_node_start[group];
            int order_count = group_node_start[group + 1] - group_node_start[group];
            for (int cycle = 0; cycle < cycles && (all == 0 || found != all); cycle++) {
                for (int index = 0; index < fixed_count; index++) {
                    one[fixed_net[index]] = fixed_value[index] == 1 ? ~word(0) : 0;
                    zero[fixed_net[index]] = fixed_value[index] == 0 ? ~word(0) : 0;
                }
                for (int index = 0; index < scan_count; index++) {
                    int bit = scan_bits[(size_t)cycle * scan_count + index];
                    one[scan_net[index]] = bit ? ~word(0) : 0;
                    zero[scan_net[index]] = bit ? 0 : ~word(0);
                }
                for (int index = 0; index < state_count; index++) {
                    one[state_net[index]] = state_one[index];
                    zero[state_net[index]] = state_zero[index];
                }
                for (int position = 0; position < order_count; position++) {
                    int node = order[position];
                    Pair value = node_first[node] < 0
                                     ? evaluate(node, read, nullptr, 0)
                                     : evaluate(node, read, &sites[node_first[node]], node_count[node]);
                    one[model.output[node]] = value.one;
                    zero[model.output[node]] = value.zero;
                }
                word differ = 0;
                auto compare = [&](word value_one, word value_zero) {
                    word good_one = (value_one & 1) ? ~word(0) : 0;
                    word good_zero = (value_zero & 1) ? ~word(0) : 0;
                    differ |= (good_one & value_zero) | (good_zero & value_one);
                };
                for (int index = 0; index < strobe_count; index++) {
                    int net = strobe_net[index];
                    if (group == 0 && trace)
                        trace[(size_t)cycle * strobe_count + index] = (one[net] & 1) ? 1 : (zero[net] & 1) ? 0 : 2;
                    compare(one[net], zero[net]);
                }
                for (int index = 0; index < state_count; index++) {
                    state_one[index] = one[capture_net[index]];
                    state_zero[index] = zero[capture_net[index]];
                    if (compare_states) compare(state_one[index], state_zero[index]);
                }
                differ &= all & ~found;
                for (int lane = 1; lane <= lanes_used; lane++)
                    if (differ & (word(1) << lane)) first[first_fault + lane - 1] = cycle;
                found |= differ;
            }

            for (const Site &site : sites) {
                node_first[site.node] = -1;
                node_count[site.node] = 0;
            }
        }
    };
    std::vector<std::thread> pool;
    for (int index = 0; index < threads; index++) pool.emplace_back(worker);
    for (auto &thread : pool) thread.join();
}
}
