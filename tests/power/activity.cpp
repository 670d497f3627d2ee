// Net activity and SRAM access counts over named windows of a gate simulation.
//
// The probe in the netlist calls arf_power_word whenever one of its 64-net words changes, and
// the SRAM counter calls arf_power_sram_edge at each rising A_CLK. A change counts once its time
// step is over, so that settling within one instant makes no transition. A window opened at T
// and closed at U holds the changes at times T <= t < U.

#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <map>
#include <string>
#include <vector>

#include "svdpi.h"
#include "verilated.h"

namespace {

struct Word {
    uint64_t settled = 0;
    uint64_t latest = 0;
    uint64_t time = 0;
};

struct Totals {
    std::vector<uint64_t> toggles;
    std::vector<double> high;
    std::vector<uint64_t> edges;
};

struct Window {
    Totals sum;
    Totals start;
    bool open = false;
    uint64_t opened = 0;
    double duration = 0;
    std::vector<std::pair<double, double>> intervals;
};

std::vector<Word> words;
std::vector<uint64_t> toggles;
std::vector<double> high;
std::vector<double> since;

std::vector<std::string> sram_names;
std::vector<uint64_t> sram_edges;  // eight enable states a macro
std::vector<uint64_t> sram_time;
std::vector<int> sram_pending;

std::map<std::string, Window> windows;
std::vector<std::string> window_order;

double nanoseconds(uint64_t time) {
    static const double per_ns = std::pow(10.0, -9 - Verilated::timeprecision());
    return time / per_ns;
}

std::string plusarg(const char* name) {
    const std::string prefix = std::string(name) + "=";
    const std::string found = Verilated::commandArgsPlusMatch(prefix.c_str());
    return found.empty() ? found : found.substr(prefix.size() + 1);
}

void grow(size_t index) {
    if (index < words.size()) return;
    words.resize(index + 1);
    toggles.resize(64 * words.size());
    high.resize(64 * words.size());
    since.resize(64 * words.size());
}

void settle(size_t index) {
    Word& word = words[index];
    const double time = nanoseconds(word.time);
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const size_t bit = 64 * index + __builtin_ctzll(changed);
        toggles[bit]++;
        if (word.settled >> (bit % 64) & 1) high[bit] += time - since[bit];
        since[bit] = time;
    }
    word.settled = word.latest;
}

void flush_sram(size_t id) {
    if (sram_pending[id] >= 0) sram_edges[8 * id + sram_pending[id]]++;
    sram_pending[id] = -1;
}

// every change before now settled, every change at now left pending
Totals snapshot(uint64_t now) {
    for (size_t index = 0; index < words.size(); index++)
        if (words[index].time < now) settle(index);
    for (size_t id = 0; id < sram_names.size(); id++)
        if (sram_time[id] < now) flush_sram(id);
    Totals totals;
    totals.toggles = toggles;
    totals.high = high;
    const double time = nanoseconds(now);
    for (size_t bit = 0; bit < high.size(); bit++)
        if (words[bit / 64].settled >> (bit % 64) & 1) totals.high[bit] += time - since[bit];
    totals.edges = sram_edges;
    return totals;
}

// nets and macros that first reported after the window opened start from zero
void add(Totals& sum, const Totals& to, const Totals& from) {
    sum.toggles.resize(to.toggles.size());
    sum.high.resize(to.high.size());
    sum.edges.resize(to.edges.size());
    for (size_t i = 0; i < to.toggles.size(); i++)
        sum.toggles[i] += to.toggles[i] - (i < from.toggles.size() ? from.toggles[i] : 0);
    for (size_t i = 0; i < to.high.size(); i++)
        sum.high[i] += to.high[i] - (i < from.high.size() ? from.high[i] : 0);
    for (size_t i = 0; i < to.edges.size(); i++)
        sum.edges[i] += to.edges[i] - (i < from.edges.size() ? from.edges[i] : 0);
}

std::vector<std::string> read_names(const std::string& path) {
    std::vector<std::string> names;
    FILE* file = fopen(path.c_str(), "r");
    if (!file) {
        fprintf(stderr, "arf_power: cannot read the net list %s\n", path.c_str());
        return names;
    }
    char line[4096];
    while (fgets(line, sizeof line, file)) {
        line[strcspn(line, "\n")] = 0;
        char* tab = strchr(line, '\t');
        names.push_back(tab ? tab + 1 : line);
    }
    fclose(file);
    return names;
}

bool write_window(const std::string& folder, const std::string& name, const Window& window,
                  const std::vector<std::string>& nets) {
    const std::string path = folder + "/" + name + ".tsv";
    FILE* file = fopen(path.c_str(), "w");
    if (!file) return false;
    fprintf(file, "window\t%s\n", name.c_str());
    fprintf(file, "duration_ns\t%.4f\n", window.duration);
    for (const auto& interval : window.intervals)
        fprintf(file, "interval_ns\t%.4f\t%.4f\n", interval.first, interval.second);
    fprintf(file, "net\ttoggles\thigh_ns\n");
    for (size_t bit = 0; bit < nets.size() && bit < window.sum.toggles.size(); bit++)
        fprintf(file, "%s\t%" PRIu64 "\t%.4f\n", nets[bit].c_str(), window.sum.toggles[bit], window.sum.high[bit]);
    fclose(file);

    const std::string sram_path = folder + "/" + name + ".sram.tsv";
    file = fopen(sram_path.c_str(), "w");
    if (!file) return false;
    fprintf(file, "instance\tmen\twen\tren\tedges\n");
    for (size_t id = 0; id < sram_names.size(); id++)
        for (int state = 0; state < 8; state++)
            fprintf(file, "%s\t%d\t%d\t%d\t%" PRIu64 "\n", sram_names[id].c_str(), state >> 2 & 1, state >> 1 & 1,
                    state & 1, window.sum.edges[8 * id + state]);
    fclose(file);
    return true;
}

}  // namespace

extern "C" void arf_power_word(int index, unsigned long long value) {
    grow(index);
    Word& word = words[index];
    const uint64_t now = Verilated::time();
    if (now != word.time) settle(index);
    word.latest = value;
    word.time = now;
}

extern "C" int arf_power_sram_register(const char* name) {
    std::string path = name;
    // the counter sits inside the macro model; report the macro's instance name
    const size_t dot = path.rfind('.');
    if (dot != std::string::npos) path = path.substr(0, dot);
    sram_names.push_back(path);
    sram_edges.resize(8 * sram_names.size());
    sram_time.push_back(0);
    sram_pending.push_back(-1);
    return sram_names.size() - 1;
}

extern "C" void arf_power_sram_edge(int id, int state) {
    const uint64_t now = Verilated::time();
    if (now != sram_time[id]) flush_sram(id);
    sram_pending[id] = state & 7;
    sram_time[id] = now;
}

extern "C" void arf_power_mark(const char* name, int open) {
    const uint64_t now = Verilated::time();
    if (!windows.count(name)) window_order.push_back(name);
    Window& window = windows[name];
    if (open && !window.open) {
        window.start = snapshot(now);
        window.open = true;
        window.opened = now;
    } else if (!open && window.open) {
        add(window.sum, snapshot(now), window.start);
        window.open = false;
        window.duration += nanoseconds(now) - nanoseconds(window.opened);
        window.intervals.emplace_back(nanoseconds(window.opened), nanoseconds(now));
    } else {
        fprintf(stderr, "arf_power: window %s %s twice\n", name, open ? "opened" : "closed");
        windows["__misuse__"];
    }
}

// Writes one activity file and one SRAM count file per window, or a FAILED file alone.
extern "C" void arf_power_finish(int passed) {
    const std::string folder = plusarg("power_out");
    if (folder.empty()) return;
    std::string failure;
    if (!passed) failure = "the bench failed";
    if (windows.count("__misuse__")) failure = "a window was opened or closed twice";
    for (const auto& entry : windows)
        if (entry.second.open) failure = "window " + entry.first + " is still open";
    const std::vector<std::string> nets = read_names(plusarg("power_nets"));
    if (failure.empty() && nets.size() != 64 * words.size() && !(words.empty() && nets.empty()))
        if (nets.size() > 64 * words.size() || nets.size() + 64 <= 64 * words.size())
            failure = "the net list does not match the probe";
    if (failure.empty()) {
        for (const std::string& name : window_order)
            if (!write_window(folder, name, windows[name], nets)) failure = "cannot write window " + name;
    }
    FILE* file = fopen((folder + "/" + (failure.empty() ? "PASSED" : "FAILED")).c_str(), "w");
    if (file) {
        fprintf(file, "%s\n", failure.empty() ? "windows written" : failure.c_str());
        fclose(file);
    }
}
