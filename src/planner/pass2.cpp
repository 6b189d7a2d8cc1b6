#include <cstdint>
#include <functional>
#include <random>
#include <set>
#include <algorithm>
#include <cmath>
#include <unordered_map>

#include "error.h"
#include "hold.h"
#include "planner_internal.h"

namespace alnasl {
namespace detail {

namespace {
bool portCell(const std::string& name) { return name.rfind("scan_port_", 0) == 0; }

constexpr int kScanIn = -1;
constexpr int kScanOut = -2;
constexpr int kReorderRounds = 20;
constexpr size_t kCandidates = 20;
constexpr int kLeafRun = 16;
constexpr int kSegment = 6;
constexpr int kKicks = 8000;
constexpr int kKickSpan = 30;
constexpr int kKickSteps = 300;
constexpr int kKickMinPiece = 12;

bool toolCell(const std::string& name) {
    return name.rfind("scan_hold_", 0) == 0 || name.rfind("scan_buffer_", 0) == 0 || portCell(name);
}
}  // namespace

Point Planner::pointOf(const WorkChain& chain, int inst) const {
    if (inst == kScanIn) return portAt(chain.scanIn);
    if (inst == kScanOut) return portAt(chain.scanOut);
    return at(inst);
}

void Planner::readChains() {
    std::vector<bool> seen(chains.size(), false);
    for (const BuiltChain& built : snap.chains) {
        if (built.index < 0 || built.index >= static_cast<int>(chains.size()))
            throw badInput("chain " + std::to_string(built.index) + " is outside the spec's " +
                           std::to_string(chains.size()) + " chains");
        WorkChain& chain = chains[built.index];
        seen[built.index] = true;
        if (built.scanIn != chain.scanIn || built.scanOut != chain.scanOut)
            throw badInput("chain " + std::to_string(built.index) + " runs from " + snap.ports[built.scanIn].name + " to " +
                           snap.ports[built.scanOut].name + ", not between the spec's ports");
        if (built.elems.empty()) throw badInput("chain " + std::to_string(built.index) + " has no elements");
        chain.order.push_back(kScanIn);
        for (const ChainElem& e : built.elems) {
            SeqKind kind = snap.master(e.inst).seq.kind;
            if (kind != SeqKind::Flop && kind != SeqKind::Latch)
                throw badInput("chain element " + snap.insts[e.inst].name + " is neither a flop nor a latch");
            chain.order.push_back(e.inst);
        }
        chain.order.push_back(kScanOut);

        // the cells now on each hop, walking back from its capturing pin
        for (size_t k = 1; k < chain.order.size(); ++k) {
            int capture = chain.order[k];
            int driver = chain.order[k - 1];
            int net;
            std::string what;
            if (capture == kScanOut) {
                net = snap.ports[chain.scanOut].net;
                what = "scan-out port " + snap.ports[chain.scanOut].name;
            } else {
                const ChainElem& e = built.elems[k - 1];
                net = snap.insts[capture].pinNet[snap.master(capture).pin(e.inPin)];
                what = snap.insts[capture].name + " " + e.inPin;
            }
            std::vector<int> cells;
            for (int guard = 0;; ++guard) {
                if (net < 0 || !snap.nets[net].hasDriver || guard > 64)
                    throw badInput("chain " + std::to_string(chain.index) + ": " + what + " is not driven along the chain");
                const PinRef& d = snap.nets[net].driver;
                if (driver == kScanIn && d.inst < 0 && d.pin == chain.scanIn) break;
                if (driver >= 0 && d.inst == driver) {
                    const ChainElem& previous = built.elems[k - 2];
                    if (snap.master(driver).pins[d.pin].name == previous.outPin) break;
                }
                if (d.inst >= 0 && toolCell(snap.insts[d.inst].name)) {
                    cells.push_back(d.inst);
                    int input = singlePin(snap.insts[d.inst].master, Direction::Input);
                    net = input < 0 ? -1 : snap.insts[d.inst].pinNet[input];
                    continue;
                }
                throw badInput("chain " + std::to_string(chain.index) + ": " + what + " is not driven by the element before it");
            }
            std::reverse(cells.begin(), cells.end());

            // the port buffers stay with their ports, whatever happens to the hops
            if (driver == kScanIn && !cells.empty() && portCell(snap.insts[cells.front()].name)) {
                chain.portIn = cells.front();
                cells.erase(cells.begin());
            }
            if (capture == kScanOut && !cells.empty() && portCell(snap.insts[cells.back()].name)) {
                chain.portOut = cells.back();
                cells.pop_back();
            }
            chain.oldHops[capture] = {driver, cells};
        }
    }
    for (size_t i = 0; i < seen.size(); ++i)
        if (!seen[i]) throw badInput("chain " + std::to_string(i) + " has no chain line");

    // figures of every chained element
    for (size_t c = 0; c < chains.size(); ++c) {
        const BuiltChain* built = nullptr;
        for (const BuiltChain& b : snap.chains)
            if (b.index == static_cast<int>(c)) built = &b;
        WorkChain& chain = chains[c];
        for (size_t k = 1; k + 1 < chain.order.size(); ++k) {
            int inst = chain.order[k];
            const ChainElem& e = built->elems[k - 1];
            const std::string& name = snap.insts[inst].name;
            ElementTiming t;
            t.inPin = e.inPin;
            t.outPin = e.outPin;
            double period = snap.spec.shiftPeriod;
            EdgeTimes edges;
            if (snap.master(inst).seq.kind == SeqKind::Latch) {
                Element& latch = classifier.latch(inst);
                if (!latch.clock.ok) throw PlanError("no clock arrival", "chain " + std::to_string(c) + " latch " + name + ": " + latch.clock.why);
                edges = latchEdges(latch.fall, period);
            } else {
                const Element& flop = element(inst);
                if (!flop.clock.ok) throw PlanError("no clock arrival", "chain " + std::to_string(c) + " element " + name + ": " + flop.clock.why);
                edges = flopEdges(flop.fall, period);
            }
            t.launch = edges.launch;
            t.capture = edges.capture;

            auto arrival = snap.arrival.find(inst);
            if (arrival == snap.arrival.end())
                throw PlanError("no clock arrival", "chain " + std::to_string(c) + " element " + name + " has no arrival line");
            t.arrivalFast = arrival->second.fast;
            t.arrivalSlow = arrival->second.slow;
            readLateArrival(inst, t);

            int inPin = snap.master(inst).pin(e.inPin);
            auto hold = snap.hold.find({inst, inPin});
            if (hold == snap.hold.end())
                throw PlanError("unconstrained hop", "chain " + std::to_string(c) + " hop into " + name + " " + e.inPin + " has no hold line");
            t.holdFast = hold->second;
            auto setup = snap.setup.find({inst, inPin});
            if (setup != snap.setup.end()) {
                t.hasSetup = true;
                t.setupSlow = setup->second;
            }
            auto measured = snap.measured.find({inst, inPin});
            if (measured != snap.measured.end()) t.measured = measured->second;
            bool launches = chain.order[k + 1] != kScanOut;
            auto c2q = snap.clk2q.find(inst);
            if (c2q == snap.clk2q.end()) {
                if (launches) throw badInput("chain " + std::to_string(c) + " element " + name + " has no clk2q line");
            } else {
                t.clockToOutputFast = c2q->second.fast;
                t.clockToOutputSlow = c2q->second.slow;
            }
            t.inCap = pinCap(inst, e.inPin);

            // the limit counts the load of the present hop off first
            int outPin = snap.master(inst).pin(e.outPin);
            DriverModel m = model(inst, outPin);
            int next = chain.order[k + 1];
            const auto& nextHop = chain.oldHops[next];
            Point firstLoad = pointOf(chain, next);
            double firstCap = next >= 0 ? pinCap(next, built->elems[k].inPin) : 0;
            int cell = !nextHop.second.empty() ? nextHop.second.front() : next == kScanOut ? chain.portOut : -1;
            if (cell >= 0) {
                firstLoad = at(cell);
                int input = singlePin(snap.insts[cell].master, Direction::Input);
                firstCap = input < 0 ? 0 : (present(snap.master(cell).pins[input].cap) ? snap.master(cell).pins[input].cap : 0);
            }
            m.load = std::max(0.0, m.load - wire.cap * wire.margin * hopLength(at(inst), firstLoad) - firstCap);
            m.slew = m.slope * (m.load + kSlewIntercept);
            t.limit = hopLimit(m, wire, t.inCap);
            timing[inst] = t;
        }
    }
    readPortTiming();
}

std::vector<std::pair<int, int>> Planner::pieceRanges(const WorkChain& chain) const {
    std::vector<std::pair<int, int>> ranges;
    int n = static_cast<int>(chain.order.size());
    int k = 1;
    while (k < n - 1) {
        int inst = chain.order[k];
        if (snap.master(inst).seq.kind != SeqKind::Flop) {
            ++k;
            continue;
        }
        int cls = element(inst).cls;
        int end = k + 1;
        while (end < n - 1 && chain.order[end] >= 0 && snap.master(chain.order[end]).seq.kind == SeqKind::Flop &&
               element(chain.order[end]).cls == cls)
            ++end;
        ranges.push_back({k, end});
        k = end;
    }
    return ranges;
}

void Planner::insertNewFlops() {
    std::set<int> chained;
    for (const WorkChain& chain : chains)
        for (int inst : chain.order)
            if (inst >= 0) chained.insert(inst);
    for (int inst : chainable) {
        if (chained.count(inst)) continue;
        int cls = element(inst).cls;
        // the cheapest place that lengthens no protected or limited hop, or else the cheapest
        double best = 1e300, bestAny = 1e300;
        WorkChain* target = nullptr;
        WorkChain* targetAny = nullptr;
        int where = -1, whereAny = -1;
        for (WorkChain& chain : chains) {
            for (auto [begin, end] : pieceRanges(chain)) {
                if (element(chain.order[begin]).cls != cls) continue;
                for (int k = begin - 1; k < end; ++k) {
                    if (k >= begin && chain.fixed.size() > size_t(k) && chain.fixed[k]) continue;
                    int x = chain.order[k], y = chain.order[k + 1];
                    double extra = hopLength(pointOf(chain, x), at(inst)) + hopLength(at(inst), pointOf(chain, y)) -
                                   hopLength(pointOf(chain, x), pointOf(chain, y));
                    if (extra < bestAny) {
                        bestAny = extra;
                        targetAny = &chain;
                        whereAny = k + 1;
                    }
                    if (x >= 0) {
                        double now = hopLength(pointOf(chain, x), pointOf(chain, y));
                        double then = hopLength(pointOf(chain, x), at(inst));
                        if (then > now + 1e-6 && (protectedDrivers.count(x) || then > timing.at(x).limit)) continue;
                    }
                    if (extra < best) {
                        best = extra;
                        target = &chain;
                        where = k + 1;
                    }
                }
            }
        }
        if (!target) {
            target = targetAny;
            where = whereAny;
        }
        if (!target)
            throw PlanError("class without a chain", "flop " + snap.insts[inst].name + " of class " + className(cls) +
                                                         " is new and no chain holds its class");
        target->order.insert(target->order.begin() + where, inst);
        ElementTiming& t = timing[inst];
        const LibCell& cell = snap.master(inst);
        t.inPin = cell.pins[cell.seqPins.scanIn].name;
        t.outPin = cell.pins[cell.seqPins.output].name;
        EdgeTimes edges = flopEdges(element(inst).fall, snap.spec.shiftPeriod);
        t.launch = edges.launch;
        t.capture = edges.capture;
        auto arrival = snap.arrival.find(inst);
        auto hold = snap.hold.find({inst, cell.seqPins.scanIn});
        auto c2q = snap.clk2q.find(inst);
        if (arrival == snap.arrival.end())
            throw PlanError("no clock arrival", "new flop " + snap.insts[inst].name + " has no arrival line");
        if (hold == snap.hold.end())
            throw PlanError("unconstrained hop", "hop into new flop " + snap.insts[inst].name + " has no hold line");
        if (c2q == snap.clk2q.end()) throw badInput("new flop " + snap.insts[inst].name + " has no clk2q line");
        t.arrivalFast = arrival->second.fast;
        t.arrivalSlow = arrival->second.slow;
        readLateArrival(inst, t);
        t.holdFast = hold->second;
        t.clockToOutputFast = c2q->second.fast;
        t.clockToOutputSlow = c2q->second.slow;
        t.inCap = pinCap(inst, t.inPin);
        t.limit = limit(inst, t.inCap);
        target->fixed.assign(target->order.size(), false);
        for (size_t k = 1; k + 1 < target->order.size(); ++k)
            if (target->order[k + 1] >= 0 && snap.master(target->order[k + 1]).seq.kind == SeqKind::Latch)
                target->fixed[k] = true;
    }
}

double Planner::hop2Length(const WorkChain& chain, int from, int to) {
    return hopLength(pointOf(chain, from), pointOf(chain, to));
}

// The late arrival and the clock path count only when the snapshot holds both kinds of lines
void Planner::readLateArrival(int inst, ElementTiming& t) {
    if (snap.clockNets.empty()) return;
    auto late = snap.arrivalLate.find(inst);
    if (late == snap.arrivalLate.end()) return;
    t.arrivalLate = late->second;
    t.clockPath = classifier.clockNets(inst, snap.master(inst).seqPins.clock);
}

// Capture clock of the hold check: the late arrival less the late-minus-early spread at the
// deepest shared clock net that has a clocknet line, which is what the timer gives back as
// clock reconvergence pessimism removal. Without a late arrival, the early one as before.
double Planner::captureArrival(const ElementTiming& launch, const ElementTiming& capture) const {
    if (!present(capture.arrivalLate)) return capture.arrivalFast;
    const std::vector<int>& a = launch.clockPath;
    const std::vector<int>& b = capture.clockPath;
    size_t shared = 0;
    while (shared < a.size() && shared < b.size() && a[shared] == b[shared]) ++shared;
    double credit = 0;
    for (size_t k = shared; k > 0; --k) {
        auto spread = snap.clockNets.find(a[k - 1]);
        if (spread != snap.clockNets.end()) {
            credit = std::max(0.0, spread->second.late - spread->second.early);
            break;
        }
    }
    return capture.arrivalLate - credit;
}

// Port lines of the scan ports of the chains
void Planner::readPortTiming() {
    portModels.clear();
    double period = snap.spec.shiftPeriod;
    for (const WorkChain& chain : chains) {
        for (int port : {chain.scanIn, chain.scanOut}) {
            const auto& lines = port == chain.scanIn ? snap.portArrival : snap.portRequired;
            auto found = lines.find(port);
            if (found == lines.end()) continue;
            const PortTiming& t = found->second;
            PortModel m;
            m.offset = t.fall ? period / 2 : 0;
            m.fast = t.fast;
            m.slow = t.slow;
            portModels[port] = m;
        }
    }
}

// The port end of a hop from a scan-in port or into a scan-out port, when the port is timed
const PortModel* Planner::portModel(const WorkChain& chain, int from, int to) const {
    int port = from == kScanIn ? chain.scanIn : to == kScanOut ? chain.scanOut : -1;
    if (port < 0 || (from < 0 && to < 0)) return nullptr;
    auto found = portModels.find(port);
    return found == portModels.end() ? nullptr : &found->second;
}

// The pin that ends a scan-out hop: the port buffer as built, or the first delay cell in its place
double Planner::portLoadCap(const WorkChain& chain) const {
    int cell = chain.portOut >= 0 ? snap.insts[chain.portOut].master : bufferMaster;
    if (cell < 0) return 0;
    int input = singlePin(cell, Direction::Input);
    return input < 0 || !present(snap.cells[cell].pins[input].cap) ? 0 : snap.cells[cell].pins[input].cap;
}

// Delay of the port buffer as built on a port hop, which the reorder counts in its hold charge
double Planner::portBufferDelay(const WorkChain& chain, int from, bool slow) const {
    int cell = from == kScanIn ? chain.portIn : chain.portOut;
    if (cell < 0 || !snap.master(cell).hasDelay) return 0;
    return slow ? snap.master(cell).delaySlow : snap.master(cell).delayFast;
}

// Hold slack of a port hop at the fast corner. A scan-in port launches at its edge with its
// data arrival in place of clock and clock-to-output, and a scan-out port captures at its edge
// with its hold requirement in place of clock and hold time. The timer gives a port hop no
// reconvergence credit, even where the delay is referred to a register's clock pin.
double Planner::portHopSlack(const WorkChain& chain, int from, int to, double length, double cellDelay) const {
    const PortModel* port = portModel(chain, from, to);
    if (!port) return kMissing;
    double period = snap.spec.shiftPeriod;
    if (from == kScanIn) {
        const ElementTiming& b = timing.at(to);
        double capture = present(b.arrivalLate) ? b.arrivalLate : b.arrivalFast;
        double captureAt = holdCaptureTime(port->offset, b.capture, period);
        return (port->offset + port->fast + wireDelay(wire, length, b.inCap) + cellDelay) -
               (captureAt + capture + b.holdFast);
    }
    const ElementTiming& a = timing.at(from);
    double captureAt = holdCaptureTime(a.launch, port->offset, period);
    return (a.launch + a.arrivalFast + a.clockToOutputFast + wireDelay(wire, length, portLoadCap(chain)) + cellDelay) -
           (captureAt + port->fast);
}

// Shift setup slack of a port hop at the slow corner, against the next capture after the launch;
// missing when the port is not timed or the element has no setup line
double Planner::portHopSetup(const WorkChain& chain, int from, int to, double length, double cellDelaySlow) const {
    const PortModel* port = portModel(chain, from, to);
    if (!port) return kMissing;
    double period = snap.spec.shiftPeriod;
    if (from == kScanIn) {
        const ElementTiming& b = timing.at(to);
        if (!b.hasSetup) return kMissing;
        double capture = holdCaptureTime(port->offset, b.capture, period) + period;
        double arrival = port->offset + port->slow + wireDelay(wire, length, b.inCap) + cellDelaySlow;
        return capture + b.arrivalSlow - b.setupSlow - arrival;
    }
    const ElementTiming& a = timing.at(from);
    double capture = holdCaptureTime(a.launch, port->offset, period) + period;
    double arrival = a.launch + a.arrivalSlow + a.clockToOutputSlow + wireDelay(wire, length, portLoadCap(chain)) +
                     cellDelaySlow;
    return capture + port->slow - arrival;
}

double Planner::hop2Slack(int from, int to, double length, double cellDelay) const {
    const ElementTiming& a = timing.at(from);
    const ElementTiming& b = timing.at(to);
    HoldInputs in;
    in.period = snap.spec.shiftPeriod;
    in.launcher = {a.launch, a.capture};
    in.capturer = {b.launch, b.capture};
    in.launchArrival = a.arrivalFast;
    in.clockToOutput = a.clockToOutputFast;
    in.hopDelay = wireDelay(wire, length, b.inCap) + cellDelay;
    in.captureArrival = captureArrival(a, b);
    in.holdTime = b.holdFast;
    return holdSlack(in);
}

// Shift setup slack at the slow corner against the next capture after the launch
double Planner::hop2Setup(int from, int to, double length, double cellDelaySlow) const {
    const ElementTiming& a = timing.at(from);
    const ElementTiming& b = timing.at(to);
    double period = snap.spec.shiftPeriod;
    double capture = holdCaptureTime(a.launch, b.capture, period) + period;
    double arrival = a.launch + a.arrivalSlow + a.clockToOutputSlow + wireDelay(wire, length, b.inCap) + cellDelaySlow;
    return capture + b.arrivalSlow - b.setupSlow - arrival;
}

double Planner::hop2Cost(const WorkChain& chain, int from, int to) {
    return hop2CostOf(chain, from, to, hop2Length(chain, from, to));
}

double Planner::hop2CostOf(const WorkChain& chain, int from, int to, double length) {
    double cost = length;

    // a timed port hop is charged like any other, with its port buffer on it
    if (from < 0 || to < 0) {
        double slack = portHopSlack(chain, from, to, length, portBufferDelay(chain, from, false));
        double shortBy = present(slack) ? snap.spec.options.holdTargetPs - slack : 0;
        if (shortBy > 0 && !delayCells.empty()) cost += kAreaWeight * holdCellArea(shortBy) + kHoldSlope * shortBy;
        else if (shortBy > 0) cost += kHoldWeight * shortBy;
    }
    if (from >= 0) {
        if (length > timing.at(from).limit) cost += kOverLimitPenalty;
        if (to >= 0) {
            double shortBy = snap.spec.options.holdTargetPs - hop2Slack(from, to, length, 0);
            if (shortBy > 0 && !delayCells.empty()) cost += kAreaWeight * holdCellArea(shortBy) + kHoldSlope * shortBy;
            else if (shortBy > 0) cost += kHoldWeight * shortBy;
            // a previous hop kept as built, so that breaking it costs the change cost
            if (!drop.creditNext.empty() && drop.creditNext[from] == to) cost -= drop.changeCost;
        }
    }
    return cost;
}

// Length and cost of a hop between two elements, kept for the reorder since neither depends on
// the order around them. Hops from and to ports depend on the chain and are not kept.
std::pair<double, double> Planner::pairCost(const WorkChain& chain, int from, int to) {
    if (from < 0 || to < 0) {
        double length = hop2Length(chain, from, to);
        return {length, hop2CostOf(chain, from, to, length)};
    }
    int table = tableOf.empty() ? -1 : tableOf[from];
    if (table >= 0 && table == tableOf[to]) {
        PairTable& pairs = pairTables[table];
        std::pair<double, double>& entry = pairs.entries[slotOf[from] * pairs.size + slotOf[to]];
        if (entry.first < 0) {
            double length = hop2Length(chain, from, to);
            entry = {length, hop2CostOf(chain, from, to, length)};
        }
        return entry;
    }
    std::uint64_t key = (static_cast<std::uint64_t>(from) << 32) | static_cast<std::uint32_t>(to);
    auto found = pairCosts.find(key);
    if (found != pairCosts.end()) return found->second;
    double length = hop2Length(chain, from, to);
    std::pair<double, double> value{length, hop2CostOf(chain, from, to, length)};
    pairCosts.emplace(key, value);
    return value;
}

// Tables for the pieces as they stand, largest number of hops first, within a bound on memory
void Planner::buildPairTables() {
    constexpr size_t kTableEntries = size_t(1) << 23;
    pairTables.clear();
    tableOf.assign(snap.insts.size(), -1);
    slotOf.assign(snap.insts.size(), -1);
    std::vector<std::pair<int, std::vector<int>>> pieces;
    for (const WorkChain& chain : chains)
        for (auto [begin, end] : pieceRanges(chain))
            pieces.push_back({end - begin, std::vector<int>(chain.order.begin() + begin, chain.order.begin() + end)});
    std::stable_sort(pieces.begin(), pieces.end(),
                     [](const auto& x, const auto& y) { return x.first > y.first; });
    size_t total = 0;
    for (const auto& piece : pieces) {
        size_t size = piece.second.size();
        if (total + size * size > kTableEntries) continue;
        total += size * size;
        PairTable pairs;
        pairs.size = size;
        pairs.entries.assign(size * size, {-1.0, 0.0});
        for (size_t i = 0; i < size; ++i) {
            tableOf[piece.second[i]] = static_cast<int>(pairTables.size());
            slotOf[piece.second[i]] = static_cast<int>(i);
        }
        pairTables.push_back(std::move(pairs));
    }
}

void Planner::enterPiece(const std::vector<int>& order, int begin, int end) {
    for (int k = begin; k < end; ++k) piecePos[order[k]] = k;
}

void Planner::leavePiece(const std::vector<int>& order, int begin, int end) {
    for (int k = begin; k < end; ++k) piecePos[order[k]] = -1;
}

// A hop of a protected driver, or one past its driver's limit, may not grow
bool Planner::growthRefused(int from, double length, double old) const {
    if (length <= old + 1e-6) return false;
    if (isProtected(from)) return true;
    double limit = size_t(from) < hopLimits.size() ? hopLimits[from] : kMissing;
    return length > (present(limit) ? limit : timing.at(from).limit);
}

// Applies nothing; returns the saving of replacing the old hops by the new ones, or a
// negative value when a protected driver's hop would grow or a hop would pass its limit.
// Without negative hop costs the saving only falls as the new hops are counted, so the count
// stops once it is down to the floor and that partial saving is returned.
double Planner::tryMove(WorkChain& a, const Pairs& oldA, const Pairs& newA, WorkChain* b, const Pairs& oldB,
                        const Pairs& newB, double floor) {
    double saving = 0;
    bool hopeless = false;
    ++moveStamp;
    auto scanOld = [&](WorkChain& chain, const Pairs& pairs) {
        for (auto [from, to] : pairs) {
            auto [length, cost] = pairCost(chain, from, to);
            saving += cost;
            if (from >= 0) {
                stamp[from] = moveStamp;
                oldLength[from] = length;
            }
        }
    };
    bool ok = true;
    auto scanNew = [&](WorkChain& chain, const Pairs& pairs) {
        for (auto [from, to] : pairs) {
            auto [length, cost] = pairCost(chain, from, to);
            saving -= cost;
            if (costsNonNegative && saving <= floor) {
                hopeless = true;
                return;
            }
            if (from < 0 || !ok) continue;
            double old = stamp[from] == moveStamp ? oldLength[from] : 0;
            if (growthRefused(from, length, old)) ok = false;
        }
    };
    scanOld(a, oldA);
    if (b) scanOld(*b, oldB);
    scanNew(a, newA);
    if (b && !hopeless) scanNew(*b, newB);
    if (hopeless) return saving;
    return ok ? saving : -1;
}

void Planner::reorderChains() {
    pairCosts.clear();
    tableOf.clear();
    stamp.assign(snap.insts.size(), 0);
    oldLength.assign(snap.insts.size(), 0);
    for (WorkChain& chain : chains) {
        chain.fixed.assign(chain.order.size(), false);
        for (size_t k = 1; k + 1 < chain.order.size(); ++k)
            if (chain.order[k + 1] >= 0 && snap.master(chain.order[k + 1]).seq.kind == SeqKind::Latch) chain.fixed[k] = true;
    }
    insertNewFlops();

    // A round with measured slack keeps the order as built, so that every hop keeps its correction
    if (!snap.measured.empty()) return;
    resolveDelayCells();
    buildPairTables();
    hopLimits.assign(snap.insts.size(), kMissing);
    leaves.assign(snap.insts.size(), -1);
    for (const auto& [inst, t] : timing) {
        hopLimits[inst] = t.limit;
        leaves[inst] = t.clockPath.empty() ? -1 : t.clockPath.back();
    }
    piecePos.assign(snap.insts.size(), -1);
    costsNonNegative = drop.creditNext.empty();
    for (int cell : delayCells)
        if (!(snap.cells[cell].area >= 0)) costsNonNegative = false;
    kickLengths.assign(snap.insts.size(), 0);

    std::vector<int> byRank(chains.size());
    for (const WorkChain& chain : chains) byRank[chain.rank] = chain.index;

    auto nearest = [&](int inst, const std::vector<int>& pool, size_t count) {
        std::vector<std::pair<double, int>> order;
        for (int other : pool)
            if (other != inst) order.push_back({manhattan(at(inst), at(other)), other});
        size_t keep = std::min(count, order.size());
        std::partial_sort(order.begin(), order.begin() + static_cast<long>(keep), order.end(),
                          [&](const std::pair<double, int>& x, const std::pair<double, int>& y) {
                              if (x.first != y.first) return x.first < y.first;
                              return snap.insts[x.second].name < snap.insts[y.second].name;
                          });
        std::vector<int> result;
        for (size_t i = 0; i < keep; ++i) result.push_back(order[i].second);
        return result;
    };

    // candidate lists, made once from the pieces as read
    std::unordered_map<int, std::vector<int>> near;
    for (WorkChain& chain : chains)
        for (auto [begin, end] : pieceRanges(chain)) {
            std::vector<int> pool(chain.order.begin() + begin, chain.order.begin() + end);
            for (int inst : pool) near[inst] = nearest(inst, pool, kCandidates);
        }

    for (int round = 0; round < kReorderRounds; ++round) {
        bool improved = false;

        // inside each piece
        for (WorkChain& chain : chains) {
            std::vector<int>& s = chain.order;
            for (auto [begin, end] : pieceRanges(chain)) {
                std::vector<int> pool(s.begin() + begin, s.begin() + end);
                enterPiece(s, begin, end);
                for (int inst : pool)
                    if (improveFlop(chain, begin, end, inst, near[inst], piecePos)) improved = true;
                leavePiece(s, begin, end);
            }
        }

        // two neighbouring leaf runs swapped, either one reversed, to turn the bridge between them
        for (WorkChain& chain : chains)
            for (auto [begin, end] : pieceRanges(chain))
                for (int k = begin; k + 1 < end; ++k)
                    if (swapLeafRuns(chain, begin, end, k)) improved = true;

        // between pieces of one class on neighbouring chains
        for (size_t r = 0; r + 1 < byRank.size(); ++r) {
            WorkChain& a = chains[byRank[r]];
            WorkChain& b = chains[byRank[r + 1]];
            for (auto [beginA, endA] : pieceRanges(a)) {
                for (auto [beginB, endB] : pieceRanges(b)) {
                    if (element(a.order[beginA]).cls != element(b.order[beginB]).cls) continue;
                    std::vector<int> poolB(b.order.begin() + beginB, b.order.begin() + endB);
                    std::map<int, int> posB;
                    for (int k = beginB; k < endB; ++k) posB[b.order[k]] = k;
                    for (int i = beginA; i < endA; ++i) {
                        if (a.fixed[i]) continue;
                        for (int other : nearest(a.order[i], poolB, 5)) {
                            int j = posB[other];
                            if (b.fixed[j]) continue;
                            std::vector<int>& s = a.order;
                            std::vector<int>& t = b.order;
                            Pairs oldA = {{s[i - 1], s[i]}, {s[i], s[i + 1]}};
                            Pairs newA = {{s[i - 1], t[j]}, {t[j], s[i + 1]}};
                            Pairs oldB = {{t[j - 1], t[j]}, {t[j], t[j + 1]}};
                            Pairs newB = {{t[j - 1], s[i]}, {s[i], t[j + 1]}};
                            if (tryMove(a, oldA, newA, &b, oldB, newB) > kMoveGain) {
                                if (drop.active) {
                                    Pairs oldPairs = oldA, newPairs = newA;
                                    oldPairs.insert(oldPairs.end(), oldB.begin(), oldB.end());
                                    newPairs.insert(newPairs.end(), newB.begin(), newB.end());
                                    noteMove(oldPairs, newPairs);
                                    noteSwap(s[i], t[j], oldPairs);
                                }
                                poolB[j - beginB] = s[i];
                                posB.erase(t[j]);
                                std::swap(s[i], t[j]);
                                posB[t[j]] = j;
                                improved = true;
                                break;
                            }
                        }
                    }
                }
            }
        }
        if (!improved) break;
    }

    kickPieces(near);
}

// Iterated local search in the pieces: two neighbouring runs of a random stretch change places,
// the flops next to the cuts are improved again, and the piece keeps the result only when its cost
// fell. The generator has a fixed seed, so a snapshot always gives the same plan.
void Planner::kickPieces(std::unordered_map<int, std::vector<int>>& near) {
    struct Piece {
        int chain, begin, end;
    };
    std::vector<Piece> pieces;
    for (WorkChain& chain : chains)
        for (auto [begin, end] : pieceRanges(chain))
            if (end - begin >= kKickMinPiece) pieces.push_back({chain.index, begin, end});
    if (pieces.empty()) return;

    auto pieceCost = [&](WorkChain& chain, int begin, int end) {
        double total = 0;
        for (int k = begin - 1; k < end; ++k) total += pairCost(chain, chain.order[k], chain.order[k + 1]).second;
        return total;
    };

    int flops = 0;
    for (const Piece& piece : pieces) flops += piece.end - piece.begin;
    int kicks = std::min(kKicks, flops);
    std::mt19937 random(1);
    for (int kick = 0; kick < kicks; ++kick) {
        const Piece& piece = pieces[random() % pieces.size()];
        WorkChain& chain = chains[piece.chain];
        std::vector<int>& s = chain.order;
        int begin = piece.begin, end = piece.end;
        int last = chain.fixed[end - 1] ? end - 2 : end - 1;
        if (last - begin < 8) continue;

        // cuts after s[a], s[b] and s[c], within kKickSpan flops
        int span = std::min(kKickSpan, last - begin);
        int a = begin - 1 + static_cast<int>(random() % static_cast<unsigned>(last - begin - span + 2));
        int c = std::min(last, a + 3 + static_cast<int>(random() % static_cast<unsigned>(span - 2)));
        int b = a + 1 + static_cast<int>(random() % static_cast<unsigned>(c - a - 1));
        std::vector<int> saved(s.begin() + begin, s.begin() + end);
        double before = pieceCost(chain, begin, end);
        for (int k = begin - 1; k < end; ++k)
            if (s[k] >= 0) kickLengths[s[k]] = pairCost(chain, s[k], s[k + 1]).first;
        if (drop.active) {
            drop.journaling = true;
            noteMove({{s[a], s[a + 1]}, {s[b], s[b + 1]}, {s[c], s[c + 1]}},
                     {{s[a], s[b + 1]}, {s[c], s[a + 1]}, {s[b], s[c + 1]}});
        }
        std::rotate(s.begin() + a + 1, s.begin() + b + 1, s.begin() + c + 1);

        enterPiece(s, begin, end);
        std::vector<int>& pos = piecePos;
        std::vector<int> queue;
        for (int k : {a, a + 1, b, b + 1, c, c + 1})
            if (k >= begin && k < end) queue.push_back(s[k]);
        for (int step = 0; step < kKickSteps && !queue.empty(); ++step) {
            int inst = queue.back();
            queue.pop_back();
            if (!improveFlop(chain, begin, end, inst, near[inst], pos)) continue;
            int at = pos[inst];
            for (int k = at - 2; k <= at + 2; ++k)
                if (k >= begin && k < end) queue.push_back(s[k]);
        }
        // as for every move, no protected driver's hop and no hop past its limit may grow
        bool allowed = pieceCost(chain, begin, end) < before - kMoveGain;
        for (int k = begin - 1; k < end && allowed; ++k) {
            if (s[k] < 0) continue;
            if (growthRefused(s[k], pairCost(chain, s[k], s[k + 1]).first, kickLengths[s[k]])) allowed = false;
        }
        leavePiece(s, begin, end);
        if (!allowed) std::copy(saved.begin(), saved.end(), s.begin() + begin);
        if (drop.active) {
            if (!allowed) undoJournal();
            drop.journal.clear();
            drop.journaling = false;
        }
    }
}

// Moves s[start..start+length-1] to between s[after] and s[after + 1], reversed when asked, if
// that saves cost. Flops that must stay in place are neither moved nor shifted.
bool Planner::moveSegment(WorkChain& chain, int begin, int end, int start, int length, int after, bool reversed,
                          std::vector<int>& pos) {
    std::vector<int>& s = chain.order;
    int last = start + length - 1;
    if (start < begin || last >= end) return false;
    if (after >= start - 1 && after <= last) return false;
    if (after < begin - 1 || after + 1 > end) return false;
    int low = std::min(start, after + 1);
    int high = std::max(last, after);

    // Inside a piece only its last flop can be fixed, the one before a lockup latch.
    if (chain.fixed[end - 1] && (high >= end - 1 || after + 1 == end)) return false;

    std::vector<int>& segment = segmentFlops;
    segment.assign(s.begin() + start, s.begin() + last + 1);
    Pairs& oldPairs = segmentOld;
    Pairs& newPairs = segmentNew;
    oldPairs.assign({{s[start - 1], s[start]}, {s[last], s[last + 1]}, {s[after], s[after + 1]}});
    newPairs.clear();
    if (reversed) {
        for (int k = start; k < last; ++k) oldPairs.push_back({s[k], s[k + 1]});
        std::reverse(segment.begin(), segment.end());
        for (size_t k = 0; k + 1 < segment.size(); ++k) newPairs.push_back({segment[k], segment[k + 1]});
    }
    newPairs.push_back({s[start - 1], s[last + 1]});
    newPairs.push_back({s[after], segment.front()});
    newPairs.push_back({segment.back(), s[after + 1]});
    if (tryMove(chain, oldPairs, newPairs, nullptr, {}, {}) <= kMoveGain) return false;
    noteMove(oldPairs, newPairs);

    s.erase(s.begin() + start, s.begin() + last + 1);
    int at = after < start ? after + 1 : after + 1 - length;
    s.insert(s.begin() + at, segment.begin(), segment.end());
    for (int k = low; k <= high; ++k) pos[s[k]] = k;
    return true;
}

// Tries every move between a flop and its candidates in its piece, keeping each move that saves
// cost; true when one was kept
bool Planner::improveFlop(WorkChain& chain, int begin, int end, int inst, const std::vector<int>& candidates,
                          std::vector<int>& pos) {
    std::vector<int>& s = chain.order;
    bool improved = false;
    Pairs& oldPairs = flopOld;
    Pairs& newPairs = flopNew;
    for (int other : candidates) {
        if (pos[other] < 0) continue;
        int i = pos[inst], j = pos[other];
        if (chain.fixed[i] || chain.fixed[j]) continue;
        if (i > j) std::swap(i, j);

        // swap
        if (j == i + 1) {
            oldPairs.assign({{s[i - 1], s[i]}, {s[i], s[j]}, {s[j], s[j + 1]}});
            newPairs.assign({{s[i - 1], s[j]}, {s[j], s[i]}, {s[i], s[j + 1]}});
        } else {
            oldPairs.assign({{s[i - 1], s[i]}, {s[i], s[i + 1]}, {s[j - 1], s[j]}, {s[j], s[j + 1]}});
            newPairs.assign({{s[i - 1], s[j]}, {s[j], s[i + 1]}, {s[j - 1], s[i]}, {s[i], s[j + 1]}});
        }
        if (tryMove(chain, oldPairs, newPairs, nullptr, {}, {}) > kMoveGain) {
            noteMove(oldPairs, newPairs);
            std::swap(s[i], s[j]);
            pos[s[i]] = i;
            pos[s[j]] = j;
            improved = true;
            continue;
        }

        // reverse s[i+1..j] so that s[i] meets s[j]
        bool fixedInside = false;
        for (int k = i + 1; k <= j; ++k) fixedInside = fixedInside || chain.fixed[k];
        if (!fixedInside && j > i + 1) {
            oldPairs.clear();
            newPairs.clear();
            for (int k = i; k <= j; ++k) oldPairs.push_back({s[k], s[k + 1]});
            newPairs.push_back({s[i], s[j]});
            for (int k = j; k > i + 1; --k) newPairs.push_back({s[k], s[k - 1]});
            newPairs.push_back({s[i + 1], s[j + 1]});
            if (tryMove(chain, oldPairs, newPairs, nullptr, {}, {}) > kMoveGain) {
                noteMove(oldPairs, newPairs);
                std::reverse(s.begin() + i + 1, s.begin() + j + 1);
                for (int k = i + 1; k <= j; ++k) pos[s[k]] = k;
                improved = true;
                continue;
            }
        }

        // a run of up to kSegment flops that starts at one of the two, moved to just
        // after or before the other, as it is or reversed
        bool moved = false;
        for (int length = 1; length <= kSegment && !moved; ++length)
            for (int reversed = 0; reversed <= (length > 1 ? 1 : 0) && !moved; ++reversed)
                for (auto [start, after] : {std::pair{j, i}, {j, i - 1}, {i, j}, {i, j - 1}})
                    if (moveSegment(chain, begin, end, start, length, after, reversed, pos)) {
                        moved = true;
                        break;
                    }
        if (moved) {
            improved = true;
            continue;
        }

        // the run of one leaf around inst, moved next to another flop of that leaf
        int leaf = leafOf(inst);
        if (leaf >= 0 && leaf == leafOf(other) && moveLeafRun(chain, begin, end, pos[inst], pos[other], pos))
            improved = true;
    }
    return improved;
}

int Planner::leafOf(int inst) const {
    if (!leaves.empty()) return inst < 0 ? -1 : leaves[inst];
    auto t = timing.find(inst);
    return t == timing.end() || t->second.clockPath.empty() ? -1 : t->second.clockPath.back();
}

// Moves the run of flops on the leaf net of s[at], at most kLeafRun long, to just after or just
// before s[anchor], as it is or reversed, and keeps the first move that saves cost. Flops that
// must stay in place are neither moved nor shifted.
bool Planner::moveLeafRun(WorkChain& chain, int begin, int end, int at, int anchor, std::vector<int>& pos) {
    std::vector<int>& s = chain.order;
    int leaf = leafOf(s[at]);
    int r0 = at, r1 = at;
    while (r0 - 1 >= begin && leafOf(s[r0 - 1]) == leaf && r1 - r0 + 1 < kLeafRun) --r0;
    while (r1 + 1 < end && leafOf(s[r1 + 1]) == leaf && r1 - r0 + 1 < kLeafRun) ++r1;
    if (anchor >= r0 && anchor <= r1) return false;
    for (int k = r0; k <= r1; ++k)
        if (chain.fixed[k]) return false;
    std::vector<int> run(s.begin() + r0, s.begin() + r1 + 1);

    for (int q : {anchor, anchor - 1}) {
        if ((q >= r0 - 1 && q <= r1) || q < begin - 1 || q >= end) continue;
        int lo = q < r0 ? q + 1 : r0;
        int hi = q < r0 ? r1 : q;
        bool blocked = false;
        for (int k = lo; k <= hi; ++k) blocked = blocked || chain.fixed[k];
        if (blocked) continue;
        for (bool reversed : {false, true}) {
            if (reversed && run.size() < 2) continue;
            std::vector<int> moved = run;
            if (reversed) std::reverse(moved.begin(), moved.end());
            Pairs oldPairs = {{s[r0 - 1], s[r0]}, {s[r1], s[r1 + 1]}, {s[q], s[q + 1]}};
            Pairs newPairs = {{s[r0 - 1], s[r1 + 1]}, {s[q], moved.front()}, {moved.back(), s[q + 1]}};
            if (reversed)
                for (size_t k = 0; k + 1 < run.size(); ++k) {
                    oldPairs.push_back({run[k], run[k + 1]});
                    newPairs.push_back({moved[k], moved[k + 1]});
                }
            if (tryMove(chain, oldPairs, newPairs, nullptr, {}, {}) <= kMoveGain) continue;
            noteMove(oldPairs, newPairs);
            int after = s[q];
            s.erase(s.begin() + r0, s.begin() + r1 + 1);
            auto where = std::find(s.begin() + (begin - 1), s.end(), after);
            s.insert(where + 1, moved.begin(), moved.end());
            for (int k = std::min(lo, r0); k <= std::max(hi, r1); ++k) pos[s[k]] = k;
            return true;
        }
    }
    return false;
}

// Swaps the leaf run that ends at s[k] with the leaf run that starts at s[k + 1], each at most
// kLeafRun long, as they are or reversed, and keeps the best arrangement that saves cost.
bool Planner::swapLeafRuns(WorkChain& chain, int begin, int end, int k) {
    std::vector<int>& s = chain.order;
    int first = leafOf(s[k]), second = leafOf(s[k + 1]);
    if (first < 0 || second < 0 || first == second) return false;
    int r0 = k, r1 = k + 1;
    while (r0 - 1 >= begin && leafOf(s[r0 - 1]) == first && k - r0 + 1 < kLeafRun) --r0;
    while (r1 + 1 < end && leafOf(s[r1 + 1]) == second && r1 - k < kLeafRun) ++r1;
    for (int i = r0; i <= r1; ++i)
        if (chain.fixed[i]) return false;

    std::vector<int> a(s.begin() + r0, s.begin() + k + 1), b(s.begin() + k + 1, s.begin() + r1 + 1);
    Pairs oldPairs;
    for (int i = r0 - 1; i <= r1; ++i) oldPairs.push_back({s[i], s[i + 1]});
    double best = kMoveGain;
    std::vector<int> chosen;
    Pairs chosenPairs;
    for (int flip = 0; flip < 4; ++flip) {
        std::vector<int> x = b, y = a;
        if (flip & 1) std::reverse(x.begin(), x.end());
        if (flip & 2) std::reverse(y.begin(), y.end());
        std::vector<int> run = {s[r0 - 1]};
        run.insert(run.end(), x.begin(), x.end());
        run.insert(run.end(), y.begin(), y.end());
        run.push_back(s[r1 + 1]);
        Pairs newPairs;
        for (size_t i = 0; i + 1 < run.size(); ++i) newPairs.push_back({run[i], run[i + 1]});
        double saving = tryMove(chain, oldPairs, newPairs, nullptr, {}, {}, best);
        if (saving > best) {
            best = saving;
            chosen.assign(run.begin() + 1, run.end() - 1);
            chosenPairs = newPairs;
        }
    }
    if (chosen.empty()) return false;
    noteMove(oldPairs, chosenPairs);
    std::copy(chosen.begin(), chosen.end(), s.begin() + r0);
    return true;
}

void Planner::buildLinks2(WorkChain& chain) {
    chain.links.clear();
    chain.pieceClass.clear();
    chain.pieceFlops.clear();
    auto ranges = pieceRanges(chain);
    std::map<int, int> pieceAt;
    for (size_t p = 0; p < ranges.size(); ++p) {
        chain.pieceClass.push_back(element(chain.order[ranges[p].first]).cls);
        chain.pieceFlops.emplace_back(chain.order.begin() + ranges[p].first, chain.order.begin() + ranges[p].second);
        for (int k = ranges[p].first; k < ranges[p].second; ++k) pieceAt[k] = static_cast<int>(p);
    }
    int lastClass = -1, lastPiece = -1;
    for (size_t k = 1; k + 1 < chain.order.size(); ++k) {
        int inst = chain.order[k];
        const ElementTiming& t = timing.at(inst);
        Link link;
        link.inst = inst;
        link.name = snap.insts[inst].name;
        link.master = snap.insts[inst].master;
        link.inPin = t.inPin;
        link.outPin = t.outPin;
        link.at = at(inst);
        if (snap.master(inst).seq.kind == SeqKind::Latch) {
            link.bits = 0;
            link.cls = lastClass;
            link.piece = lastPiece;
        } else {
            link.cls = element(inst).cls;
            link.piece = pieceAt.count(static_cast<int>(k)) ? pieceAt[static_cast<int>(k)] : -1;
            lastClass = link.cls;
            lastPiece = link.piece;
        }
        chain.links.push_back(link);
    }
    chain.hops.assign(chain.links.size() + 1, HopPlan());
}

int Planner::placeHoldCells(WorkChain& chain, size_t k, double deficit, double setupError, double portSetup) {
    if (snap.cells[delayCells.back()].delayFast <= 0) return 0;
    std::vector<int> chosen = holdCells(deficit);
    std::sort(chosen.begin(), chosen.end(),
              [&](int x, int y) { return snap.cells[x].delayFast < snap.cells[y].delayFast; });

    // A port hop keeps its measured setup budget, and its cells sit beside its element
    if (k == 0 || k == chain.links.size()) {
        double cellsSlow = hopCellDelay(chain.hops[k], true);
        auto setupSlack = [&]() {
            double added = cellsSlow;
            for (int cell : chosen) added += snap.cells[cell].delaySlow;
            return portSetup - added;
        };
        while (present(portSetup) && !chosen.empty() && setupSlack() < 0) chosen.pop_back();
        bool toPort = k != 0;
        placeCellsBeside(chain, k, chosen, toPort ? chain.links[k - 1] : chain.links[0], toPort);
        return static_cast<int>(chosen.size());
    }

    // keep shift setup at the slow corner
    const Link& driver = chain.links[k - 1];
    const Link& load = chain.links[k];
    const ElementTiming& b = timing.at(load.inst);
    if (b.hasSetup) {
        double length = hopLength(driver.at, load.at);
        double cellsSlow = 0;
        for (const HopCell& cell : chain.hops[k].cells) cellsSlow += snap.cells[cell.master].delaySlow;
        auto setupSlack = [&]() {
            double added = cellsSlow;
            for (int cell : chosen) added += snap.cells[cell].delaySlow;
            return hop2Setup(driver.inst, load.inst, length, added) + setupError;
        };
        while (!chosen.empty() && setupSlack() < 0) chosen.pop_back();
    }

    bool nearDriver = protectedDrivers.count(driver.inst) > 0;
    placeCellsBeside(chain, k, chosen, nearDriver ? driver : load, nearDriver);
    return static_cast<int>(chosen.size());
}

// Cells in the anchor's row, to its right when it drives the hop, else to its left (to its right
// at the core's edge)
void Planner::placeCellsBeside(WorkChain& chain, size_t k, const std::vector<int>& chosen, const Link& anchor,
                               bool nearDriver) {
    double anchorWidth, anchorHeight;
    snap.footprint(anchor.inst, anchorWidth, anchorHeight);
    long offset = 0;
    for (int cell : chosen) {
        const LibCell& master = snap.cells[cell];
        HopCell hold;
        hold.role = "hold";
        hold.master = cell;
        hold.y = snap.insts[anchor.inst].y;
        if (nearDriver) {
            hold.x = snap.insts[anchor.inst].x + long(anchorWidth) + offset;
        } else {
            hold.x = snap.insts[anchor.inst].x - master.width - offset;
            if (double(hold.x) < snap.core.x0) hold.x = snap.insts[anchor.inst].x + long(anchorWidth) + offset;
        }
        offset += master.width;
        chain.hops[k].cells.push_back(hold);
    }
}

// Delay cells for a deficit: the smallest total area of at most kMaxDelayCells cells whose fast
// delays add up to it, fewer cells and then less delay breaking ties. With no such set, the most
// delay that kMaxDelayCells cells give.
const std::vector<int>& Planner::holdCells(double deficit) {
    if (holdCombos.empty()) {
        std::vector<int> combo;
        std::function<void(size_t)> grow = [&](size_t from) {
            if (!combo.empty()) holdCombos.push_back(combo);
            if (static_cast<int>(combo.size()) == kMaxDelayCells) return;
            for (size_t i = from; i < delayCells.size(); ++i) {
                combo.push_back(delayCells[i]);
                grow(i);
                combo.pop_back();
            }
        };
        grow(0);
        auto total = [&](const std::vector<int>& cells, bool area) {
            double sum = 0;
            for (int cell : cells) sum += area ? snap.cells[cell].area : snap.cells[cell].delayFast;
            return sum;
        };
        std::stable_sort(holdCombos.begin(), holdCombos.end(), [&](const std::vector<int>& x, const std::vector<int>& y) {
            double ax = total(x, true), ay = total(y, true);
            if (std::fabs(ax - ay) > 1e-9) return ax < ay;
            if (x.size() != y.size()) return x.size() < y.size();
            return total(x, false) < total(y, false);
        });
    }
    long key = static_cast<long>(std::ceil(deficit * 10 - 1e-9));
    auto found = holdChoice.find(key);
    if (found != holdChoice.end()) return holdCombos[found->second];
    size_t best = holdCombos.size();
    size_t longest = 0;
    double longestDelay = -1;
    for (size_t i = 0; i < holdCombos.size(); ++i) {
        double delay = 0;
        for (int cell : holdCombos[i]) delay += snap.cells[cell].delayFast;
        if (delay * 10 >= key - 1e-9) {
            best = i;
            break;
        }
        if (delay > longestDelay) {
            longestDelay = delay;
            longest = i;
        }
    }
    if (best == holdCombos.size()) best = longest;
    holdChoice[key] = best;
    return holdCombos[best];
}

// Area of the delay cells that a deficit takes, chosen as placeHoldCells chooses them
double Planner::holdCellArea(double deficit) {
    if (delayCells.empty() || deficit <= 0) return 0;
    double area = 0;
    for (int cell : holdCells(deficit)) area += snap.cells[cell].area;
    return area;
}

void Planner::resolveDelayCells() {
    if (!delayCells.empty()) return;
    for (const std::string& name : snap.spec.options.delayCells) {
        int cell = -1;
        try {
            int like = -1;
            if (!chains.empty() && !chains[0].links.empty()) like = chains[0].links[0].master;
            else if (!chains.empty() && chains[0].order.size() > 2) like = snap.insts[chains[0].order[1]].master;
            cell = resolveMaster(name, like, SeqKind::None, "delay cell");
        } catch (const PlanError&) {
            continue;
        }
        if (snap.cells[cell].hasDelay && singlePin(cell, Direction::Input) >= 0 && singlePin(cell, Direction::Output) >= 0)
            delayCells.push_back(cell);
    }
    std::stable_sort(delayCells.begin(), delayCells.end(),
                     [&](int x, int y) { return snap.cells[x].delayFast < snap.cells[y].delayFast; });
}

void Planner::planHoldCells() {
    delayCells.clear();
    holdCombos.clear();
    holdChoice.clear();
    resolveDelayCells();
    double target = snap.spec.options.holdTargetPs;
    for (WorkChain& chain : chains) {
        for (size_t k = 0; k <= chain.links.size(); ++k) {
            HopPlan& hop = chain.hops[k];
            int from = k == 0 ? kScanIn : chain.links[k - 1].inst;
            int to = k == chain.links.size() ? kScanOut : chain.links[k].inst;
            auto old = chain.oldHops.find(to);
            bool unchanged = old != chain.oldHops.end() && old->second.first == from;
            const std::vector<int> none;
            const std::vector<int>& oldCells = old != chain.oldHops.end() ? old->second.second : none;

            double length = hop2Length(chain, from, to);
            bool portHop = k == 0 || k == chain.links.size();
            int portCell = k == 0 ? chain.portIn : (k == chain.links.size() ? chain.portOut : -1);
            double oldDelay = 0, oldDelaySlow = 0;
            std::vector<int> measuredCells = oldCells;
            if (unchanged && portCell >= 0) measuredCells.push_back(portCell);
            for (int cell : measuredCells) {
                oldDelay += snap.master(cell).hasDelay ? snap.master(cell).delayFast : 0;
                oldDelaySlow += snap.master(cell).hasDelay ? snap.master(cell).delaySlow : 0;
            }

            // A measured port hop is timed by its measurement, against the port's own budget
            const Measured* port = nullptr;
            if (unchanged && from == kScanIn && to >= 0 && present(timing.at(to).measured.hold))
                port = &timing.at(to).measured;
            if (unchanged && to == kScanOut && from >= 0) {
                auto found = snap.measuredPort.find(chain.scanOut);
                if (found != snap.measuredPort.end() && present(found->second.hold)) port = &found->second;
            }
            // Otherwise it is predicted from the port's own line, as the first round does
            bool predicted = !port && portHop && portModel(chain, from, to);
            bool timed = (from >= 0 && to >= 0) || port || predicted;
            double bare = 0;
            double portSetup = kMissing;
            if (port) {
                bare = port->hold - oldDelay;
                if (present(port->setup)) portSetup = port->setup + oldDelaySlow;
            } else if (predicted) {
                bare = portHopSlack(chain, from, to, length, 0);
                portSetup = portHopSetup(chain, from, to, length, 0);
            } else if (timed) {
                bare = hop2Slack(from, to, length, 0);
            }

            // A hop left as built is corrected by what the applier measured on it
            double setupError = 0;
            if (unchanged && timed && !portHop) {
                const ElementTiming& b = timing.at(to);
                if (present(b.measured.hold)) bare = b.measured.hold - oldDelay;
                if (present(b.measured.setup) && b.hasSetup)
                    setupError = b.measured.setup - hop2Setup(from, to, length, oldDelaySlow);
            }

            if (unchanged && !oldCells.empty()) {
                double delay = oldDelay;
                bool allHold = true;
                for (int cell : oldCells) allHold = allHold && snap.insts[cell].name.rfind("scan_hold_", 0) == 0;
                // A hop measured at or above the target keeps its cells: their real delay is not
                // their ldelay, and taking them off on the strength of it can open the hop again
                bool measured = from >= 0 && to >= 0 && present(timing.at(to).measured.hold);
                bool needed = !timed || port || measured || bare < target || !allHold;
                if (needed && (!timed || bare + delay >= target)) {
                    hop.keep = true;
                    hop.hasSlack = timed;
                    hop.slack = bare + delay;
                    continue;
                }
            }
            for (int cell : oldCells) plan.removes.push_back(snap.insts[cell].name);

            if (k >= 1) bufferHop(chain, k);

            // A port buffer as built stays on its port's hop. A port whose element changed and
            // that would meet the new one directly gets a new buffer.
            if (portHop && portCell >= 0) {
                hop.hasPort = true;
                hop.port.role = "port";
                hop.port.inst = portCell;
                hop.port.master = snap.insts[portCell].master;
            } else if (portHop && !unchanged && hop.cells.empty()) {
                hop.hasPort = true;
                hop.port = portBuffer(k == 0 ? chain.scanIn : chain.scanOut, chain.links.front().master);
            }
            if (!timed) continue;
            double slack = bare + hopCellDelay(hop, false);
            if (slack < target) {
                if (delayCells.empty()) throw badInput("no delay cell of the options has an ldelay line");
                size_t before = hop.cells.size();
                placeHoldCells(chain, k, target - slack, setupError, portSetup);
                for (size_t c = before; c < hop.cells.size(); ++c) slack += snap.cells[hop.cells[c].master].delayFast;
            }
            hop.hasSlack = true;
            hop.slack = slack;
        }
    }

    // Old cells of hops that no longer exist, such as a flop moved to a neighbouring chain
    std::set<int> kept;
    for (WorkChain& chain : chains) {
        for (size_t k = 0; k <= chain.links.size(); ++k) {
            if (!chain.hops[k].keep) continue;
            int to = k == chain.links.size() ? kScanOut : chain.links[k].inst;
            auto old = chain.oldHops.find(to);
            if (old != chain.oldHops.end()) kept.insert(old->second.second.begin(), old->second.second.end());
        }
    }
    std::set<std::string> removed(plan.removes.begin(), plan.removes.end());
    for (const WorkChain& chain : chains)
        for (const auto& entry : chain.oldHops)
            for (int cell : entry.second.second)
                if (!kept.count(cell) && removed.insert(snap.insts[cell].name).second)
                    plan.removes.push_back(snap.insts[cell].name);
}

}  // namespace detail
}  // namespace alnasl
