#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "snapshot.h"

namespace alnasl {

enum class Reason { Chainable, Excluded, Synchronizer, DontTouch, NoScanCell, ClockUncontrolled, ShiftUncontrolled };

const char* reasonCode(Reason reason);

struct ClockPath {
    bool ok = false;
    int port = -1;
    int inversions = 0;
    std::vector<int> gates;  // clock gate instances, nearest the sink first
    std::string why;
};

// One flop or latch as the planner sees it.
struct Element {
    int inst = -1;
    bool latch = false;
    Reason reason = Reason::Chainable;
    std::string detail;
    ClockPath clock;
    bool fall = false;  // flop: captures on the port's falling edge; latch: opens on it
    int cls = -1;
};

// Constant values of nets in shift, from the case analysis.
class CaseAnalysis {
public:
    explicit CaseAnalysis(const Snapshot& snap);
    Tri value(int net);
    Tri pinValue(int inst, int pin);

private:
    const Snapshot& snap_;
    std::vector<Tri> value_;
    std::vector<uint8_t> state_;
    int depth_ = 0;
};

class Classifier {
public:
    Classifier(const Snapshot& snap, CaseAnalysis& cases);

    void run();

    const Snapshot& snap;
    CaseAnalysis& cases;
    std::set<int> onChain;                  // pass 2: flops on a chain as built stay chainable
    std::vector<int> flops;                 // every flop, in name order
    std::map<int, Element> elements;        // flops and traced latches, by instance
    std::vector<std::string> classNames;    // sorted
    std::vector<int> classPort;
    std::vector<bool> classFall;

    int classId(const std::string& name) const;
    Element& latch(int inst);                // traces a latch on first use
    ClockPath traceClockPin(int inst, int pin);

    // Nets of a traced clock path, from the port's net down to the pin's own net; empty when
    // the trace stops
    std::vector<int> clockNets(int inst, int pin);

    // D-side trace through buffers and inverters; returns the driver at the end
    PinRef traceData(int net, std::vector<int>* nets, bool* inverted = nullptr) const;

private:
    struct NetTrace {
        uint8_t state = 0;
        ClockPath path;
    };
    std::vector<NetTrace> netTrace_;
    std::vector<int> upstream_;  // the net a clock net's trace continues on, -1 at the port
    const ClockPath& traceNet(int net, int depth);
    void findSynchronizers();
    std::vector<std::string> clocksOf(int port) const;
    bool asynchronous(int port, int otherPort) const;
};

}  // namespace alnasl
