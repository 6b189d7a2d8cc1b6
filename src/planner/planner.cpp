#include "planner.h"

#include <algorithm>
#include <cmath>
#include <map>
#include <numeric>
#include <functional>
#include <memory>
#include <set>

#include "allocate.h"
#include "classify.h"
#include "error.h"
#include "hold.h"
#include "layout.h"
#include "order.h"
#include "planner_internal.h"

namespace alnasl {

using namespace detail;

Point Planner::at(int inst) const { return centres[inst]; }

Point Planner::portAt(int port) const { return {snap.um(double(snap.ports[port].x)), snap.um(double(snap.ports[port].y))}; }

// checks, in the order of the planner document

void Planner::checkPorts() {
    const Spec& spec = snap.spec;
    auto need = [&](const std::string& list, const std::string& name, Direction direction) {
        int port = snap.findPort(name);
        bool ok = port >= 0 && (snap.ports[port].direction == direction || snap.ports[port].direction == Direction::Inout);
        if (!ok)
            throw PlanError("unknown port", list + " lists " + name + ", which is not an " +
                                                (direction == Direction::Input ? "input" : "output") + " port");
        return port;
    };
    for (const std::string& name : spec.scanIn) scanInPorts.push_back(need("scan_in", name, Direction::Input));
    for (const std::string& name : spec.scanOut) scanOutPorts.push_back(need("scan_out", name, Direction::Output));
    scanEnablePort = need("scan_enable", spec.scanEnable, Direction::Input);
    if (!spec.testMode.empty()) need("test_mode", spec.testMode, Direction::Input);
    for (const auto& c : spec.cases) need("case", c.first, Direction::Input);
    for (const auto& mix : spec.mixes)
        for (const std::string& cls : mix.second) {
            std::string port = cls.substr(0, cls.rfind('/'));
            if (snap.findPort(port) < 0) throw PlanError("unknown port", "mix " + mix.first + " names " + cls + ", whose port is not a top port");
        }

    if (spec.scanIn.size() != spec.scanOut.size() || static_cast<int>(spec.scanIn.size()) != spec.chains)
        throw PlanError("port count", std::to_string(spec.chains) + " chains, " + std::to_string(spec.scanIn.size()) +
                                          " scan-in ports, " + std::to_string(spec.scanOut.size()) + " scan-out ports");
    std::set<int> seen;
    for (int port : scanInPorts)
        if (!seen.insert(port).second) throw PlanError("port count", "scan-in port " + snap.ports[port].name + " is listed twice");
    for (int port : scanOutPorts)
        if (!seen.insert(port).second) throw PlanError("port count", "scan-out port " + snap.ports[port].name + " is listed twice");
}

void Planner::checkCounts() {
    for (int inst : classifier.flops)
        if (element(inst).reason == Reason::Chainable) chainable.push_back(inst);
    if (static_cast<int>(chainable.size()) < snap.spec.chains)
        throw PlanError("chain count above scan flops", std::to_string(snap.spec.chains) + " chains, " +
                                                            std::to_string(chainable.size()) + " chainable flops");
}

void Planner::buildGroups() {
    int n = static_cast<int>(classifier.classNames.size());
    std::vector<int> parent(n);
    std::iota(parent.begin(), parent.end(), 0);
    std::function<int(int)> root = [&](int c) { return parent[c] == c ? c : parent[c] = root(parent[c]); };
    auto join = [&](int a, int b) {
        a = root(a);
        b = root(b);
        if (a != b) parent[std::max(a, b)] = std::min(a, b);
    };
    if (snap.spec.mixAll)
        for (int c = 1; c < n; ++c) join(0, c);
    for (const auto& mix : snap.spec.mixes) {
        int first = -1;
        for (const std::string& name : mix.second) {
            int c = classifier.classId(name);
            if (c < 0) continue;
            if (first < 0) first = c;
            else join(first, c);
        }
    }
    std::map<int, std::vector<int>> byRoot;
    for (int c = 0; c < n; ++c) byRoot[root(c)].push_back(c);
    for (auto& entry : byRoot) groups.push_back(entry.second);
    if (static_cast<int>(groups.size()) > snap.spec.chains)
        throw PlanError("class without a chain", std::to_string(groups.size()) + " mixing groups hold flops, " +
                                                     std::to_string(snap.spec.chains) + " chains");
}

void Planner::checkPlaced() {
    for (const Instance& inst : snap.insts)
        if (inst.status == PlaceStatus::Unplaced) throw PlanError("unplaced design", "instance " + inst.name + " is unplaced");
}

// electrical

double Planner::pinCap(int inst, const std::string& pin) const {
    if (inst < 0) return 0;
    int p = snap.master(inst).pin(pin);
    if (p < 0) return 0;
    double cap = snap.master(inst).pins[p].cap;
    return present(cap) ? cap : 0;
}

DriverModel Planner::model(int inst, int outPin) const {
    const LibPin& pin = snap.master(inst).pins[outPin];
    auto it = snap.drive.find({inst, outPin});
    if (it != snap.drive.end()) {
        const Drive& d = it->second;
        double maxCap = present(d.maxCap) ? d.maxCap : (present(pin.maxCap) ? pin.maxCap : 0);
        double maxSlew = present(d.maxSlew) ? d.maxSlew : (present(pin.maxSlew) ? pin.maxSlew : 0);
        return driverModel(d.load, maxCap, d.slew, maxSlew);
    }

    DriverModel m;
    int net = snap.insts[inst].pinNet[outPin];
    if (net >= 0) {
        const Net& n = snap.nets[net];
        double x0 = 1e300, y0 = 1e300, x1 = -1e300, y1 = -1e300;
        auto grow = [&](const PinRef& ref) {
            double x, y;
            snap.pinPoint(ref, x, y);
            x0 = std::min(x0, x);
            y0 = std::min(y0, y);
            x1 = std::max(x1, x);
            y1 = std::max(y1, y);
        };
        if (n.hasDriver) grow(n.driver);
        for (const PinRef& load : n.loads) {
            grow(load);
            if (load.inst >= 0) {
                double cap = snap.master(load.inst).pins[load.pin].cap;
                if (present(cap)) m.load += cap;
            }
        }
        if (x1 >= x0) m.load += wire.cap * snap.um((x1 - x0) + (y1 - y0));
    }
    m.maxCap = present(pin.maxCap) ? pin.maxCap : 1e30;
    m.maxSlew = present(pin.maxSlew) ? pin.maxSlew : kDefaultMaxSlew;
    m.slope = kDefaultSlope;
    m.slew = m.slope * (m.load + kSlewIntercept);
    return m;
}

double Planner::limit(int inst, double cap) {
    auto key = std::make_pair(inst, std::lround(cap * 1000));
    auto it = limitCache.find(key);
    if (it != limitCache.end()) return it->second;
    const SeqPins& sp = snap.master(inst).seqPins;
    double value = sp.output < 0 ? 1e30 : hopLimit(model(inst, sp.output), wire, cap);
    return limitCache[key] = value;
}

int Planner::resolveMaster(const std::string& name, int like, SeqKind kind, const std::string& what) const {
    int found = snap.findCell(name);
    if (found < 0) {
        std::string suffix;
        if (like >= 0) {
            const std::string& model = snap.cells[like].name;
            size_t underscore = model.find('_');
            if (underscore != std::string::npos) suffix = model.substr(underscore);
        }
        if (!suffix.empty()) found = snap.findCell(name + suffix);
        if (found < 0) {
            std::string best;
            for (const LibCell& cell : snap.cells)
                if (cell.name.rfind(name + "_", 0) == 0 && (best.empty() || cell.name < best)) best = cell.name;
            if (!best.empty()) found = snap.findCell(best);
        }
    }
    if (found < 0) throw badInput(what + " " + name + " matches no library cell of the snapshot");
    if (snap.cells[found].seq.kind != kind)
        throw badInput(what + " " + name + " resolves to " + snap.cells[found].name + ", which is of the wrong kind");
    return found;
}

int Planner::singlePin(int cell, Direction direction) const {
    const LibCell& c = snap.cells[cell];
    int found = -1;
    for (size_t i = 0; i < c.pins.size(); ++i)
        if (c.pins[i].direction == direction) {
            if (found >= 0) return -1;
            found = static_cast<int>(i);
        }
    return found;
}

Link Planner::flopLink(int inst, int cls, int piece) const {
    const LibCell& cell = snap.master(inst);
    Link link;
    link.inst = inst;
    link.name = snap.insts[inst].name;
    link.master = snap.insts[inst].master;
    link.inPin = cell.pins[cell.seqPins.scanIn].name;
    link.outPin = cell.pins[cell.seqPins.output].name;
    link.cls = cls;
    link.piece = piece;
    link.at = at(inst);
    return link;
}

void Planner::setupGeometry() {
    std::vector<int> ports = scanInPorts;
    ports.insert(ports.end(), scanOutPorts.begin(), scanOutPorts.end());
    edge = findPortEdge(snap, ports);
    centres.resize(snap.insts.size());
    for (size_t i = 0; i < snap.insts.size(); ++i) {
        double x, y;
        snap.centre(static_cast<int>(i), x, y);
        centres[i] = {snap.um(x), snap.um(y)};
    }
    router = std::make_unique<Router>(snap, snap.spec.options.channelMinUm, snap.spec.options.channelPenaltyUm);
    wire.res = snap.wireRes;
    wire.cap = snap.wireCap;
    wire.margin = snap.spec.options.routeMargin;

    chains.resize(snap.spec.chains);
    std::vector<std::pair<double, int>> order;
    for (int i = 0; i < snap.spec.chains; ++i) {
        chains[i].index = i;
        chains[i].scanIn = scanInPorts[i];
        chains[i].scanOut = scanOutPorts[i];
        double position = (edge.axis(portAt(scanInPorts[i])) + edge.axis(portAt(scanOutPorts[i]))) / 2;
        order.push_back({position, i});
    }
    std::sort(order.begin(), order.end());
    for (size_t r = 0; r < order.size(); ++r) chains[order[r].second].rank = static_cast<int>(r);

    for (const Instance& inst : snap.insts) usedInsts.insert(inst.name);
    for (const Net& net : snap.nets) usedNets.insert(net.name);
}

void Planner::findProtected() {
    protectedFlag.assign(snap.insts.size(), 0);
    if (snap.slack.empty()) return;
    double worst = 1e300;
    for (const auto& entry : snap.slack) worst = std::min(worst, entry.second);
    for (const auto& entry : snap.slack)
        if (entry.second <= worst + snap.spec.options.slackMarginPs) {
            protectedDrivers.insert(entry.first.first);
            protectedFlag[entry.first.first] = 1;
        }
}

// pass 1

// Returns whether any port pair moved
bool Planner::allocateChains(bool pairsByCost) {
    int classes = static_cast<int>(classifier.classNames.size());
    std::vector<std::vector<int>> classFlops(classes);
    for (int inst : chainable) classFlops[element(inst).cls].push_back(inst);

    auto centroid = [&](const std::vector<int>& flops) {
        double sum = 0;
        for (int inst : flops) sum += edge.axis(at(inst));
        return flops.empty() ? 0.0 : sum / double(flops.size());
    };
    std::vector<double> classCentre(classes);
    for (int c = 0; c < classes; ++c) classCentre[c] = centroid(classFlops[c]);

    // groups in order along the port edge
    std::vector<std::pair<double, int>> groupOrder;
    for (size_t g = 0; g < groups.size(); ++g) {
        double sum = 0;
        long count = 0;
        for (int c : groups[g]) {
            sum += classCentre[c] * double(classFlops[c].size());
            count += static_cast<long>(classFlops[c].size());
        }
        groupOrder.push_back({sum / double(count), static_cast<int>(g)});
    }
    std::sort(groupOrder.begin(), groupOrder.end());

    std::vector<GroupSize> sizes;
    for (auto [centre, g] : groupOrder) {
        GroupSize size;
        for (int c : groups[g]) size.flops += static_cast<long>(classFlops[c].size());
        size.firstClass = classifier.classNames[groups[g].front()];
        sizes.push_back(size);
    }
    std::vector<int> counts = chainCounts(sizes, snap.spec.chains);

    std::vector<int> byRank(chains.size());
    for (const WorkChain& chain : chains) byRank[chain.rank] = chain.index;

    for (WorkChain& chain : chains) {
        chain.pieceClass.clear();
        chain.pieceFlops.clear();
        chain.strip = chain.rank;
    }
    bool moved = false;
    int nextRank = 0;
    for (size_t k = 0; k < groupOrder.size(); ++k) {
        std::vector<int> ranked(byRank.begin() + nextRank, byRank.begin() + nextRank + counts[k]);
        cutGroup(groupOrder[k].second, ranked, chains);
        if (pairsByCost && assignPortPairs(ranked, nextRank)) moved = true;
        nextRank += counts[k];
    }
    return moved;
}

// The cut hands its strips to the group's chains in port order, so a strip can lie far to one side
// of its ports. The group's port pairs are therefore dealt out again by one assignment, each strip's
// cost for a pair being the hops from the pair's ports to the nearest flops of its first and last
// pieces. Ties keep the port order. Returns whether any pair moved.
bool Planner::assignPortPairs(const std::vector<int>& ranked, int firstStrip) {
    size_t n = ranked.size();
    if (n < 2) return false;

    auto nearest = [&](const std::vector<int>& flops, const Point& port) {
        double best = 1e300;
        for (int inst : flops) {
            double length = router->length(port, at(inst));
            if (length > flopLimit(inst)) length += kOverLimitPenalty;
            best = std::min(best, length);
        }
        return best;
    };
    long long spread = static_cast<long long>(n * n);
    std::vector<std::vector<long long>> cost(n, std::vector<long long>(n));
    for (size_t c = 0; c < n; ++c) {
        const WorkChain& strip = chains[ranked[c]];
        for (size_t p = 0; p < n; ++p) {
            const WorkChain& pair = chains[ranked[p]];
            double um = nearest(strip.pieceFlops.front(), portAt(pair.scanIn)) +
                        nearest(strip.pieceFlops.back(), portAt(pair.scanOut));
            long long away = c > p ? static_cast<long long>(c - p) : static_cast<long long>(p - c);
            cost[c][p] = std::llround(um * 1000) * spread + away;
        }
    }
    std::vector<int> pairOf = assignRows(cost);
    bool moved = false;
    for (size_t c = 0; c < n; ++c) moved = moved || pairOf[c] != static_cast<int>(c);
    if (!moved) return false;

    std::vector<std::vector<int>> classes(n);
    std::vector<std::vector<std::vector<int>>> flops(n);
    for (size_t c = 0; c < n; ++c) {
        classes[c] = std::move(chains[ranked[c]].pieceClass);
        flops[c] = std::move(chains[ranked[c]].pieceFlops);
    }
    for (size_t c = 0; c < n; ++c) {
        WorkChain& chain = chains[ranked[pairOf[c]]];
        chain.pieceClass = std::move(classes[c]);
        chain.pieceFlops = std::move(flops[c]);
        chain.strip = firstStrip + static_cast<int>(c);
    }
    return true;
}

// The group's classes laid end to end and cut into strips, one run of pieces for each of the
// given chains in port order
void Planner::cutGroup(int g, const std::vector<int>& ranked, std::vector<WorkChain>& target) {
    int classes = static_cast<int>(classifier.classNames.size());
    std::vector<std::vector<int>> classFlops(classes);
    for (int inst : chainable) classFlops[element(inst).cls].push_back(inst);
    std::vector<double> classCentre(classes, 0.0);
    for (int c = 0; c < classes; ++c) {
        double sum = 0;
        for (int inst : classFlops[c]) sum += edge.axis(at(inst));
        if (!classFlops[c].empty()) classCentre[c] = sum / double(classFlops[c].size());
    }
    long groupFlops = 0;
    for (int c : groups[g]) groupFlops += static_cast<long>(classFlops[c].size());

    // fall classes first, then by placement along the edge
    std::vector<int> sequence = groups[g];
    std::sort(sequence.begin(), sequence.end(), [&](int a, int b) {
        if (classifier.classFall[a] != classifier.classFall[b]) return bool(classifier.classFall[a]);
        if (classCentre[a] != classCentre[b]) return classCentre[a] < classCentre[b];
        return classifier.classNames[a] < classifier.classNames[b];
    });
    std::vector<long> sequenceSizes;
    for (int c : sequence) sequenceSizes.push_back(static_cast<long>(classFlops[c].size()));
    std::vector<long> lengths = chainLengths(groupFlops, static_cast<int>(ranked.size()));
    std::vector<CutPiece> cut = cutClasses(sequenceSizes, lengths);

    // strips with a sweep direction per class
    int previousChain = -1;
    Point previousCentre;
    for (size_t s = 0; s < sequence.size(); ++s) {
        int cls = sequence[s];
        std::vector<int> flops = classFlops[cls];
        std::sort(flops.begin(), flops.end(), [&](int a, int b) {
            Point pa = at(a), pb = at(b);
            if (edge.axis(pa) != edge.axis(pb)) return edge.axis(pa) < edge.axis(pb);
            if (edge.across(pa) != edge.across(pb)) return edge.across(pa) < edge.across(pb);
            return snap.insts[a].name < snap.insts[b].name;
        });
        std::vector<CutPiece> mine;
        for (const CutPiece& piece : cut)
            if (piece.cls == static_cast<int>(s)) mine.push_back(piece);
        if (mine.empty()) continue;

        bool descending = false;
        if (mine.front().chain == previousChain) {
            auto meanOf = [&](bool fromHigh) {
                long n = mine.front().count;
                Point sum;
                for (long i = 0; i < n; ++i) {
                    Point p = at(flops[fromHigh ? flops.size() - 1 - i : i]);
                    sum.x += p.x;
                    sum.y += p.y;
                }
                return Point{sum.x / double(n), sum.y / double(n)};
            };
            double ascendingGap = manhattan(meanOf(false), previousCentre);
            double descendingGap = manhattan(meanOf(true), previousCentre);
            descending = descendingGap < ascendingGap;
        }
        if (descending) std::reverse(flops.begin(), flops.end());

        size_t next = 0;
        for (const CutPiece& piece : mine) {
            WorkChain& chain = target[ranked[piece.chain]];
            std::vector<int> part(flops.begin() + static_cast<long>(next),
                                  flops.begin() + static_cast<long>(next + piece.count));
            next += piece.count;
            chain.pieceClass.push_back(cls);
            chain.pieceFlops.push_back(part);
        }
        const CutPiece& last = mine.back();
        previousChain = last.chain;
        const std::vector<int>& lastPart = target[ranked[last.chain]].pieceFlops.back();
        Point sum;
        for (int inst : lastPart) {
            sum.x += at(inst).x;
            sum.y += at(inst).y;
        }
        previousCentre = {sum.x / double(lastPart.size()), sum.y / double(lastPart.size())};
    }
}

void Planner::orderChains() {
    for (WorkChain& chain : chains) orderChain(chain, true);
}

// Hop costs of every chain as ordered, port hops included
double Planner::freshCost() {
    double total = 0;
    for (const WorkChain& chain : chains) {
        int last = -1;
        for (const auto& flops : chain.pieceFlops)
            for (int inst : flops) {
                total += cost1(chain, last, inst);
                last = inst;
            }
        total += cost1(chain, last, -2);
    }
    return total;
}

ChainPath Planner::chainPath(const WorkChain& chain) const {
    ChainPath order;
    order.points = {portAt(chain.scanIn), portAt(chain.scanOut)};
    order.instOf = {-1, -1};
    order.path.seq.push_back(0);
    for (const auto& flops : chain.pieceFlops) {
        int begin = static_cast<int>(order.path.seq.size());
        std::vector<int> nodes;
        for (int inst : flops) {
            nodes.push_back(static_cast<int>(order.points.size()));
            order.path.seq.push_back(nodes.back());
            order.points.push_back(at(inst));
            order.instOf.push_back(inst);
        }
        order.path.pieces.push_back({begin, static_cast<int>(order.path.seq.size())});
        order.pieceNodes.push_back(nodes);
    }
    order.path.seq.push_back(1);
    return order;
}

void Planner::takeOrder(WorkChain& chain, const ChainPath& order) {
    const Path& path = order.path;
    for (size_t p = 0; p < path.pieces.size(); ++p)
        for (int i = path.pieces[p].first; i < path.pieces[p].second; ++i)
            chain.pieceFlops[p][i - path.pieces[p].first] = order.instOf[path.seq[i]];
}

double Planner::orderChain(WorkChain& chain, bool construct) {
    {
        ChainPath order = chainPath(chain);
        const std::vector<Point>& points = order.points;
        const std::vector<int>& instOf = order.instOf;
        Path& path = order.path;
        const std::vector<std::vector<int>>& pieceNodes = order.pieceNodes;
        std::vector<double> limits{1e30, 1e30};
        for (size_t node = 2; node < instOf.size(); ++node) limits.push_back(flopLimit(instOf[node]));

        CostFn cost = [&](int a, int b) {
            double length = router->length(points[a], points[b]);
            if (length > std::min(limits[a], limits[b])) length += kOverLimitPenalty;
            return length;
        };
        // both starts are improved, and the shorter result is kept
        PathOptimizer optimizer(points, cost);
        if (!drop.creditNext.empty()) {
            double credit = drop.changeCost;
            optimizer.setDirected([&, credit](int a, int b) {
                int from = instOf[a], to = instOf[b];
                return from >= 0 && to >= 0 && drop.creditNext[from] == to ? -credit : 0.0;
            });
        }
        if (construct) {
            Path serpentine = path;
            optimizer.construct(path, pieceNodes);
            optimizer.improve(path);
            optimizer.constructSerpentine(serpentine, pieceNodes, edge);
            optimizer.improve(serpentine);
            if (optimizer.pathCost(serpentine) < optimizer.pathCost(path)) path = serpentine;
        } else if (!drop.creditNext.empty()) {
            // A drop also starts from both fresh constructions, since the new placement can leave
            // the kept order where the local moves cannot reach a short chain from it. These are
            // improved without the change cost first, because with it the moves stop at the first
            // local minimum that a few kept hops make.
            Path nearest = path;
            Path serpentine = path;
            optimizer.improve(path);
            PathOptimizer plain(points, cost);
            optimizer.construct(nearest, pieceNodes);
            plain.improve(nearest);
            optimizer.improve(nearest);
            optimizer.constructSerpentine(serpentine, pieceNodes, edge);
            plain.improve(serpentine);
            optimizer.improve(serpentine);
            if (optimizer.pathCost(nearest) < optimizer.pathCost(path)) path = nearest;
            if (optimizer.pathCost(serpentine) < optimizer.pathCost(path)) path = serpentine;
        } else {
            optimizer.improve(path);
        }

        takeOrder(chain, order);
        return optimizer.pathCost(path);
    }
}

double Planner::flopLimit(int inst) {
    const LibCell& cell = snap.master(inst);
    return limit(inst, pinCap(inst, cell.pins[cell.seqPins.scanIn].name));
}

// Pass 1 hop cost between instances, with -1 and -2 for the chain's scan-in and scan-out ports.
double Planner::cost1(const WorkChain& chain, int a, int b) {
    Point pa = a == -1 ? portAt(chain.scanIn) : a == -2 ? portAt(chain.scanOut) : at(a);
    Point pb = b == -1 ? portAt(chain.scanIn) : b == -2 ? portAt(chain.scanOut) : at(b);
    double length = router->length(pa, pb);
    double reach = std::min(a < 0 ? 1e30 : flopLimit(a), b < 0 ? 1e30 : flopLimit(b));
    return length > reach ? length + kOverLimitPenalty : length;
}

// Swaps flops between the pieces of one class on chains that are neighbours in the cut,
// each flop going to its cheapest place in the other piece.
void Planner::exchangePieces() {
    std::vector<int> byStrip(chains.size());
    for (const WorkChain& chain : chains) byStrip[chain.strip] = chain.index;

    struct Flat {
        std::vector<int> seq;
        std::vector<std::pair<int, int>> ranges;
    };
    auto flatten = [](const WorkChain& chain) {
        Flat f;
        f.seq.push_back(-1);
        for (const auto& flops : chain.pieceFlops) {
            int begin = static_cast<int>(f.seq.size());
            f.seq.insert(f.seq.end(), flops.begin(), flops.end());
            f.ranges.push_back({begin, static_cast<int>(f.seq.size())});
        }
        f.seq.push_back(-2);
        return f;
    };
    auto unflatten = [](WorkChain& chain, const Flat& f) {
        for (size_t p = 0; p < f.ranges.size(); ++p)
            chain.pieceFlops[p].assign(f.seq.begin() + f.ranges[p].first, f.seq.begin() + f.ranges[p].second);
    };

    // saving of taking the flop at position i out, and the best place for node in the
    // same range once it is out
    auto removal = [&](const WorkChain& chain, const Flat& f, int i) {
        return cost1(chain, f.seq[i - 1], f.seq[i]) + cost1(chain, f.seq[i], f.seq[i + 1]) -
               cost1(chain, f.seq[i - 1], f.seq[i + 1]);
    };
    // the places tried are those beside the eight flops of the range nearest to the node
    auto insertion = [&](const WorkChain& chain, const Flat& f, int begin, int end, int i, int node, int* where) {
        Point pn = at(node);
        std::vector<std::pair<double, int>> near;
        for (int k = begin; k < end; ++k)
            if (k != i) near.push_back({manhattan(pn, at(f.seq[k])), k});
        size_t keep = std::min<size_t>(8, near.size());
        std::partial_sort(near.begin(), near.begin() + static_cast<long>(keep), near.end());
        double best = 1e300;
        for (size_t n = 0; n < keep; ++n) {
            for (int k : {near[n].second - 1, near[n].second}) {
                if (k < begin - 1 || k > end - 1 || k == i) continue;
                int x = f.seq[k], y = k == i - 1 ? f.seq[i + 1] : f.seq[k + 1];
                double added = cost1(chain, x, node) + cost1(chain, node, y) - cost1(chain, x, y);
                if (added < best) {
                    best = added;
                    *where = k;
                }
            }
        }
        return best;
    };
    auto apply = [](Flat& f, int i, int k, int node) {
        f.seq.erase(f.seq.begin() + i);
        int at = k < i ? k + 1 : k;
        f.seq.insert(f.seq.begin() + at, node);
    };

    for (int round = 0; round < 3; ++round) {
        bool kept = false;
        for (size_t r = 0; r + 1 < byStrip.size(); ++r) {
            WorkChain& a = chains[byStrip[r]];
            WorkChain& b = chains[byStrip[r + 1]];
            bool changed = false;
            for (size_t p = 0; p < a.pieceFlops.size(); ++p) {
                for (size_t q = 0; q < b.pieceFlops.size(); ++q) {
                    if (a.pieceClass[p] != b.pieceClass[q]) continue;
                    Flat fa = flatten(a), fb = flatten(b);
                    auto [beginA, endA] = fa.ranges[p];
                    auto [beginB, endB] = fb.ranges[q];
                    if (endA - beginA < 2 || endB - beginB < 2) continue;
                    for (int i = beginA; i < endA; ++i) {
                        int u = fa.seq[i];
                        Point pu = at(u);

                        // only flops nearer the other piece than their own are tried
                        std::vector<std::pair<double, int>> near;
                        for (int j = beginB; j < endB; ++j) near.push_back({manhattan(pu, at(fb.seq[j])), j});
                        std::partial_sort(near.begin(), near.begin() + std::min<long>(5, long(near.size())), near.end());
                        near.resize(std::min<size_t>(5, near.size()));
                        double own = 1e300;
                        for (int k = beginA; k < endA; ++k)
                            if (k != i) own = std::min(own, manhattan(pu, at(fa.seq[k])));
                        if (near.empty() || near.front().first > own) continue;

                        double outA = removal(a, fa, i);
                        for (auto [distance, j] : near) {
                            int v = fb.seq[j];
                            int whereA = -1, whereB = -1;
                            double gain = outA + removal(b, fb, j) - insertion(a, fa, beginA, endA, i, v, &whereA) -
                                          insertion(b, fb, beginB, endB, j, u, &whereB);
                            if (gain <= kExchangeGain) continue;
                            apply(fa, i, whereA, v);
                            apply(fb, j, whereB, u);
                            unflatten(a, fa);
                            unflatten(b, fb);
                            kept = changed = true;
                            break;
                        }
                        if (fa.seq[i] != u) continue;
                    }
                }
            }
            if (changed) {
                orderChain(a, false);
                orderChain(b, false);
            }
        }
        if (!kept) break;
    }
}

void Planner::addLockups() {
    const Options& o = snap.spec.options;
    for (WorkChain& chain : chains) {
        chain.links.clear();
        int latchNumber = 1;
        for (size_t p = 0; p < chain.pieceFlops.size(); ++p) {
            for (int inst : chain.pieceFlops[p]) chain.links.push_back(flopLink(inst, chain.pieceClass[p], static_cast<int>(p)));
            if (p + 1 == chain.pieceFlops.size()) break;
            int here = chain.pieceClass[p], there = chain.pieceClass[p + 1];
            if (classifier.classFall[here] != classifier.classFall[there]) continue;

            int launcher = chain.pieceFlops[p].back();
            const LibCell& launcherCell = snap.master(launcher);
            bool negated = launcherCell.seqPins.clockNegated;
            int master = resolveMaster(negated ? o.lockupFall : o.lockupRise, snap.insts[launcher].master, SeqKind::Latch,
                                       negated ? "lockup_fall" : "lockup_rise");
            const LibCell& latch = snap.cells[master];
            if (latch.seqPins.data < 0 || latch.seqPins.clock < 0 || latch.seqPins.output < 0)
                throw badInput("lockup latch " + latch.name + " has no plain D, enable and output pins");

            Link link;
            link.newCell = true;
            link.master = master;
            link.name = freshName("scan_lockup_", "scan_net_", chain.index, latchNumber);
            link.inPin = latch.pins[latch.seqPins.data].name;
            link.outPin = latch.pins[latch.seqPins.output].name;
            link.bits = 0;
            link.cls = here;
            link.piece = static_cast<int>(p);
            link.launcher = launcher;
            link.clockNet = snap.insts[launcher].pinNet[launcherCell.seqPins.clock];
            double width, height;
            snap.footprint(launcher, width, height);
            link.x = snap.insts[launcher].x + long(width);
            if (double(link.x + latch.width) > snap.core.x1) link.x = snap.insts[launcher].x - latch.width;
            link.y = snap.insts[launcher].y;
            link.at = {snap.um(double(link.x) + double(latch.width) / 2), snap.um(double(link.y) + double(latch.height) / 2)};
            chain.links.push_back(link);
        }
        chain.hops.assign(chain.links.size() + 1, HopPlan());
    }
}

void Planner::planBuffers() {
    for (WorkChain& chain : chains)
        for (size_t k = 1; k <= chain.links.size(); ++k) bufferHop(chain, k);
}

// Buffers for hop k (from link k-1 to link k or the scan-out port) when it is too long for
// its driver, or when its driver is protected and the hop is not its nearest.
void Planner::bufferHop(WorkChain& chain, size_t k) {
    const Link& driver = chain.links[k - 1];
    if (driver.newCell || driver.inst < 0) return;
    bool toPort = k == chain.links.size();
    Point target = toPort ? portAt(chain.scanOut) : chain.links[k].at;
    double loadCap = 0;
    if (toPort) {
        // the hop ends at the port buffer, or at a buffer of its own in its place
        int master = firstDelayCell(driver.master);
        if (chain.portOut >= 0) {
            target = at(chain.portOut);
        } else {
            HopCell place = portBuffer(chain.scanOut, driver.master);
            target = {snap.um(double(place.x) + double(snap.cells[master].width) / 2),
                      snap.um(double(place.y) + double(snap.cells[master].height) / 2)};
        }
        double cap = snap.cells[master].pins[singlePin(master, Direction::Input)].cap;
        loadCap = present(cap) ? cap : 0;
    } else {
        const Link& load = chain.links[k];
        if (load.newCell) {
            const LibCell& latch = snap.cells[load.master];
            double cap = latch.pins[latch.seqPins.data].cap;
            loadCap = present(cap) ? cap : 0;
        } else {
            loadCap = pinCap(load.inst, load.inPin);
        }
    }
    double length = hopLength(driver.at, target);
    auto timed = timing.find(driver.inst);
    double reachOfDriver = timed != timing.end() ? timed->second.limit : limit(driver.inst, loadCap);
    bool over = length > reachOfDriver;
    bool guard = false;
    if (protectedDrivers.count(driver.inst) && driver.piece >= 0) {
        double nearest = 1e300;
        for (int other : chain.pieceFlops[driver.piece])
            if (other != driver.inst) nearest = std::min(nearest, manhattan(driver.at, at(other)));
        guard = nearest < 1e300 && length > nearest + kProtectedExtraUm;
    }
    if (!over && !guard) return;

    const LibCell& buffer = snap.cells[firstDelayCell(driver.master)];
    double width, height;
    snap.footprint(driver.inst, width, height);
    HopCell first;
    first.role = "buffer";
    first.master = bufferMaster;
    first.x = snap.insts[driver.inst].x + long(width);
    if (double(first.x + buffer.width) > snap.core.x1) first.x = snap.insts[driver.inst].x - buffer.width;
    first.y = snap.insts[driver.inst].y;
    chain.hops[k].cells.push_back(first);

    Point start{snap.um(double(first.x) + double(buffer.width) / 2), snap.um(double(first.y) + double(buffer.height) / 2)};
    const LibPin& out = buffer.pins[singlePin(bufferMaster, Direction::Output)];
    DriverModel unloaded = driverModel(0, present(out.maxCap) ? out.maxCap : 0, 0, present(out.maxSlew) ? out.maxSlew : 0);
    double reach = hopLimit(unloaded, wire, loadCap);
    double rest = hopLength(start, target);
    if (reach > 1 && rest > reach) {
        int extra = static_cast<int>(std::ceil(rest / reach)) - 1;
        for (int j = 1; j <= extra; ++j) {
            double t = double(j) / double(extra + 1);
            HopCell cell = first;
            double cx = start.x + (target.x - start.x) * t, cy = start.y + (target.y - start.y) * t;
            cell.x = std::lround(cx * snap.dbu - double(buffer.width) / 2);
            cell.y = std::lround(cy * snap.dbu - double(buffer.height) / 2);
            chain.hops[k].cells.push_back(cell);
        }
    }
}

// The master of scan buffers and port buffers: the first delay cell of the options
int Planner::firstDelayCell(int like) {
    if (bufferMaster < 0) {
        if (snap.spec.options.delayCells.empty()) throw badInput("no delay cell is given for scan buffers");
        bufferMaster = resolveMaster(snap.spec.options.delayCells.front(), like, SeqKind::None, "delay cell");
        if (singlePin(bufferMaster, Direction::Input) < 0 || singlePin(bufferMaster, Direction::Output) < 0)
            throw badInput("delay cell " + snap.cells[bufferMaster].name + " is not a one-input buffer");
    }
    return bufferMaster;
}

// A new port buffer: its lower left corner at the port's pin centre less half the cell, pulled
// inside the core and onto the row and site grid
HopCell Planner::portBuffer(int port, int like) {
    HopCell cell;
    cell.role = "port";
    cell.master = firstDelayCell(like);
    const LibCell& master = snap.cells[cell.master];
    long x0 = std::lround(snap.core.x0), y0 = std::lround(snap.core.y0);
    long x1 = std::lround(snap.core.x1) - master.width, y1 = std::lround(snap.core.y1) - master.height;
    long x = std::clamp(snap.ports[port].x - master.width / 2, x0, std::max(x0, x1));
    long y = std::clamp(snap.ports[port].y - master.height / 2, y0, std::max(y0, y1));
    if (snap.siteWidth > 0) x = x0 + (x - x0) / snap.siteWidth * snap.siteWidth;
    if (snap.rowHeight > 0) y = y0 + (y - y0) / snap.rowHeight * snap.rowHeight;
    cell.x = x;
    cell.y = y;
    return cell;
}

// Pass 1: every scan-in port, and every scan-out port that would meet the last element directly
void Planner::addPortBuffers() {
    for (WorkChain& chain : chains) {
        if (chain.links.empty()) continue;
        int like = chain.links.front().master;
        chain.hops.front().hasPort = true;
        chain.hops.front().port = portBuffer(chain.scanIn, like);
        HopPlan& last = chain.hops.back();
        if (last.cells.empty()) {
            last.hasPort = true;
            last.port = portBuffer(chain.scanOut, like);
        }
    }
}

double Planner::hopCellDelay(const HopPlan& hop, bool slow) const {
    double total = 0;
    auto add = [&](const HopCell& cell) {
        const LibCell& master = snap.cells[cell.master];
        if (master.hasDelay) total += slow ? master.delaySlow : master.delayFast;
    };
    for (const HopCell& cell : hop.cells) add(cell);
    if (hop.hasPort) add(hop.port);
    return total;
}

// output

std::string Planner::freshName(const std::string& instPrefix, const std::string& netPrefix, int chain, int& k) {
    for (;; ++k) {
        std::string suffix = std::to_string(chain) + "_" + std::to_string(k);
        if (usedInsts.count(instPrefix + suffix) || usedNets.count(netPrefix + suffix)) continue;
        usedInsts.insert(instPrefix + suffix);
        usedNets.insert(netPrefix + suffix);
        return instPrefix + suffix;
    }
}

std::string Planner::freshNet(const std::string& prefix) {
    std::string name = prefix;
    for (int k = 1; usedNets.count(name); ++k) name = prefix + "_" + std::to_string(k);
    usedNets.insert(name);
    return name;
}

// scan_port_in_C or scan_port_out_C with its net scan_net_port_in_C or scan_net_port_out_C, and a
// suffix _K when a name is taken
std::string Planner::freshPortName(const std::string& side, int chain) {
    std::string base = side + "_" + std::to_string(chain);
    for (int k = 0;; ++k) {
        std::string suffix = k == 0 ? base : base + "_" + std::to_string(k);
        if (usedInsts.count("scan_port_" + suffix) || usedNets.count("scan_net_port_" + suffix)) continue;
        usedInsts.insert("scan_port_" + suffix);
        usedNets.insert("scan_net_port_" + suffix);
        return suffix;
    }
}

void Planner::stitch(WorkChain& chain) {
    PlanChain out;
    out.index = chain.index;
    out.scanIn = snap.ports[chain.scanIn].name;
    out.scanOut = snap.ports[chain.scanOut].name;

    int holdNumber = 1, bufferNumber = 1;
    auto netName = [&](int net) { return snap.nets[net].name; };

    std::string previousNet;
    int inNet = snap.ports[chain.scanIn].net;
    if (inNet >= 0) {
        previousNet = netName(inNet);
    } else {
        previousNet = freshNet("scan_net_in_" + std::to_string(chain.index));
        plan.nets.push_back(previousNet);
        plan.connects.push_back({"@", out.scanIn, previousNet});
    }
    std::string previousInst = "@", previousPin = out.scanIn;
    Point previousAt = portAt(chain.scanIn);

    auto addCell = [&](const HopCell& cell, bool toPort) {
        // a port buffer as built keeps its place and output net, and only its input may move
        if (cell.inst >= 0) {
            const Instance& inst = snap.insts[cell.inst];
            int input = singlePin(inst.master, Direction::Input);
            int output = singlePin(inst.master, Direction::Output);
            if (inst.pinNet[input] < 0 || netName(inst.pinNet[input]) != previousNet)
                plan.connects.push_back({inst.name, snap.master(cell.inst).pins[input].name, previousNet});
            if (inst.pinNet[output] >= 0) {
                previousNet = netName(inst.pinNet[output]);
            } else {
                previousNet = freshNet("scan_net_" + inst.name.substr(5));
                plan.nets.push_back(previousNet);
                plan.connects.push_back({inst.name, snap.master(cell.inst).pins[output].name, previousNet});
            }
            return;
        }
        std::string name, net;
        if (cell.role == "port") {
            std::string suffix = freshPortName(toPort ? "out" : "in", chain.index);
            name = "scan_port_" + suffix;
            net = "scan_net_port_" + suffix;
        } else {
            bool hold = cell.role == "hold";
            int& number = hold ? holdNumber : bufferNumber;
            name = freshName(hold ? "scan_hold_" : "scan_buffer_", hold ? "scan_net_hold_" : "scan_net_buffer_", chain.index,
                             number);
            net = (hold ? "scan_net_hold_" : "scan_net_buffer_") + name.substr(hold ? 10 : 12);
        }
        const LibCell& master = snap.cells[cell.master];
        plan.cells.push_back({name, master.name, cell.x, cell.y, cell.role});
        plan.nets.push_back(net);
        plan.connects.push_back({name, master.pins[singlePin(cell.master, Direction::Input)].name, previousNet});
        plan.connects.push_back({name, master.pins[singlePin(cell.master, Direction::Output)].name, net});
        previousNet = net;
    };

    for (size_t k = 0; k <= chain.links.size(); ++k) {
        HopPlan& hop = chain.hops[k];
        bool toPort = k == chain.links.size();

        if (!hop.keep) {
            if (hop.hasPort && !toPort) addCell(hop.port, false);
            for (const HopCell& cell : hop.cells) addCell(cell, toPort);
            if (hop.hasPort && toPort) addCell(hop.port, true);
        }

        PlanHop line;
        line.chain = chain.index;
        line.fromInst = previousInst;
        line.fromPin = previousPin;
        line.hasSlack = hop.hasSlack;
        line.slack = hop.slack;

        if (toPort) {
            int outNet = snap.ports[chain.scanOut].net;
            if (!hop.keep && (outNet < 0 || netName(outNet) != previousNet))
                plan.connects.push_back({"@", out.scanOut, previousNet});
            line.toInst = "@";
            line.toPin = out.scanOut;
            line.length = hopLength(previousAt, portAt(chain.scanOut));
            plan.hops.push_back(line);
            break;
        }

        Link& link = chain.links[k];
        line.toInst = link.name;
        line.toPin = link.inPin;
        line.length = hopLength(previousAt, link.at);
        plan.hops.push_back(line);

        std::string outNet;
        if (link.newCell) {
            const LibCell& latch = snap.cells[link.master];
            plan.cells.push_back({link.name, latch.name, link.x, link.y, "lockup"});
            outNet = "scan_net_" + link.name.substr(std::string("scan_lockup_").size());
            plan.nets.push_back(outNet);
            plan.connects.push_back({link.name, link.inPin, previousNet});
            plan.connects.push_back({link.name, latch.pins[latch.seqPins.clock].name, netName(link.clockNet)});
            plan.connects.push_back({link.name, link.outPin, outNet});
        } else {
            const LibCell& cell = snap.master(link.inst);
            int inNetNow = snap.insts[link.inst].pinNet[cell.pin(link.inPin)];
            if (!hop.keep && (inNetNow < 0 || netName(inNetNow) != previousNet))
                plan.connects.push_back({link.name, link.inPin, previousNet});
            int current = snap.insts[link.inst].pinNet[cell.pin(link.outPin)];
            if (current >= 0) {
                outNet = netName(current);
            } else {
                outNet = freshNet("scan_net_out_" + std::to_string(chain.index) + "_" + std::to_string(k));
                plan.nets.push_back(outNet);
                plan.connects.push_back({link.name, link.outPin, outNet});
            }
        }
        out.elems.push_back({link.name, link.inPin, link.outPin, link.bits, className(link.cls)});
        previousNet = outNet;
        previousInst = link.name;
        previousPin = link.outPin;
        previousAt = link.at;
    }
    plan.chains.push_back(out);
}

// Nets of the scan-enable tree that drive SE pins of chained flops, or every net of the tree when
// none does, with their driver's centre. The tree is followed from the port's net through buffers
// only, and the port's own net counts only when the port drives no buffer.
std::vector<std::pair<int, Point>> Planner::enableTree(const std::set<int>& chained) {
    std::vector<std::pair<int, Point>> found, below;
    int root = snap.ports[scanEnablePort].net;
    if (root < 0) return found;
    auto isBuffer = [&](int inst, int pin) {
        const LibCell& cell = snap.master(inst);
        if (cell.seq.kind != SeqKind::None || cell.pins[pin].direction != Direction::Input) return -1;
        int input = singlePin(snap.insts[inst].master, Direction::Input);
        int output = singlePin(snap.insts[inst].master, Direction::Output);
        if (input != pin || output < 0) return -1;
        const LibPin& out = cell.pins[output];
        if (out.expr.variables().size() != 1 || out.exprPins[0] != input) return -1;
        if (out.expr.follows(std::vector<Tri>(1, Tri::Unknown), 0) != 1) return -1;
        return snap.insts[inst].pinNet[output];
    };

    std::vector<int> queue{root};
    std::set<int> seen{root};
    while (!queue.empty()) {
        int net = queue.back();
        queue.pop_back();
        bool drivesEnable = false;
        for (const PinRef& load : snap.nets[net].loads) {
            if (load.inst < 0) continue;
            if (chained.count(load.inst) && snap.master(load.inst).seqPins.scanEnable == load.pin) drivesEnable = true;
            int next = isBuffer(load.inst, load.pin);
            if (next >= 0 && seen.insert(next).second) queue.push_back(next);
        }
        if (net == root) continue;
        below.push_back({net, at(snap.nets[net].driver.inst)});
        if (drivesEnable) found.push_back(below.back());
    }
    if (found.empty()) found = below;
    if (found.empty()) found.push_back({root, portAt(scanEnablePort)});
    std::sort(found.begin(), found.end(), [&](const auto& a, const auto& b) { return snap.nets[a.first].name < snap.nets[b.first].name; });
    return found;
}

// Test pins of the clock gates on chained flops' clocks go to the scan-enable tree net whose driver
// is nearest to the gate, or to the port's own net when the port drives no buffer
void Planner::fixGates() {
    std::set<int> gates, chained;
    for (const WorkChain& chain : chains)
        for (const Link& link : chain.links)
            if (!link.newCell) {
                chained.insert(link.inst);
                for (int gate : element(link.inst).clock.gates) gates.insert(gate);
            }
    std::vector<int> ordered(gates.begin(), gates.end());
    std::sort(ordered.begin(), ordered.end(), [&](int a, int b) { return snap.insts[a].name < snap.insts[b].name; });

    std::vector<std::pair<int, Point>> tree;
    bool traced = false;
    std::string portNet;
    for (int gate : ordered) {
        const Instance& inst = snap.insts[gate];
        const SeqPins& sp = snap.master(gate).seqPins;
        if (inst.dontTouch || cases.pinValue(gate, sp.gateTest) == Tri::One) continue;
        if (!traced) {
            tree = enableTree(chained);
            traced = true;
        }
        std::string enableNet;
        double best = 1e300;
        for (const auto& [net, driver] : tree) {
            double distance = manhattan(driver, at(gate));
            if (distance < best) {
                best = distance;
                enableNet = snap.nets[net].name;
            }
        }
        if (enableNet.empty()) {
            if (portNet.empty()) {
                int net = snap.ports[scanEnablePort].net;
                if (net >= 0) {
                    portNet = snap.nets[net].name;
                } else {
                    portNet = freshNet("scan_net_scan_enable");
                    plan.nets.push_back(portNet);
                    plan.connects.push_back({"@", snap.ports[scanEnablePort].name, portNet});
                }
            }
            enableNet = portNet;
        }
        plan.connects.push_back({inst.name, snap.master(gate).pins[sp.gateTest].name, enableNet});
    }
}

// Tie cells whose every load, scan-out ports included, is moved to a scan net
void Planner::removeLeftTies() {
    std::map<int, int> moved;
    std::set<std::pair<int, int>> seen;
    for (const PlanConnect& c : plan.connects) {
        int inst = -1, pin = -1, net = -1;
        if (c.inst == "@") {
            pin = snap.findPort(c.pin);
            if (pin < 0) continue;
            net = snap.ports[pin].net;
        } else {
            inst = snap.findInst(c.inst);
            if (inst < 0) continue;
            const LibCell& master = snap.master(inst);
            auto found = master.pinIndex.find(c.pin);
            if (found == master.pinIndex.end()) continue;
            pin = found->second;
            net = snap.insts[inst].pinNet[pin];
        }
        if (net < 0 || c.net == snap.nets[net].name) continue;
        if (seen.insert({inst, pin}).second) moved[net]++;
    }
    for (const auto& [net, count] : moved) {
        const Net& n = snap.nets[net];
        if (!n.hasDriver || n.driver.inst < 0 || count != int(n.loads.size())) continue;
        const LibCell& driver = snap.master(n.driver.inst);
        bool tie = true;
        int outputs = 0;
        for (const LibPin& p : driver.pins) {
            if (p.direction == Direction::Input) tie = false;
            if (p.direction == Direction::Output) {
                outputs++;
                if (p.function != "0" && p.function != "1") tie = false;
            }
        }
        if (tie && outputs == 1) plan.removes.push_back(snap.insts[n.driver.inst].name);
    }
    std::sort(plan.removes.begin(), plan.removes.end());
    plan.removes.erase(std::unique(plan.removes.begin(), plan.removes.end()), plan.removes.end());
}

void Planner::addOffs() {
    for (int inst : classifier.flops) {
        const Element& e = element(inst);
        if (e.reason == Reason::Chainable) continue;
        plan.offs.push_back({snap.insts[inst].name, reasonCode(e.reason), e.detail});
    }
}

void Planner::addStats() {
    long flops = 0, longest = 0, shortest = -1, latches = 0, holds = 0, buffers = 0, portBuffers = 0;
    for (const PlanChain& chain : plan.chains) {
        long length = 0;
        for (const PlanElem& e : chain.elems) {
            length += e.bits;
            latches += e.bits == 0 ? 1 : 0;
        }
        flops += length;
        longest = std::max(longest, length);
        shortest = shortest < 0 ? length : std::min(shortest, length);
    }
    for (const PlanCell& cell : plan.cells) {
        holds += cell.role == "hold" ? 1 : 0;
        buffers += cell.role == "buffer" ? 1 : 0;
        portBuffers += cell.role == "port" ? 1 : 0;
    }
    double wireUm = 0, longestHop = 0, worstSlack = 1e300;
    bool anySlack = false;
    for (const PlanHop& hop : plan.hops) {
        wireUm += hop.length;
        longestHop = std::max(longestHop, hop.length);
        if (hop.hasSlack) {
            anySlack = true;
            worstSlack = std::min(worstSlack, hop.slack);
        }
    }
    auto& s = plan.stats;
    s.push_back({"scan_flops", std::to_string(flops)});
    s.push_back({"chains", std::to_string(plan.chains.size())});
    s.push_back({"longest_chain", std::to_string(longest)});
    s.push_back({"shortest_chain", std::to_string(std::max(0L, shortest))});
    s.push_back({"lockup_latches", std::to_string(latches)});
    s.push_back({"buffers", std::to_string(buffers)});
    s.push_back({"port_buffers", std::to_string(portBuffers)});
    s.push_back({"hold_cells", std::to_string(holds)});
    s.push_back({"wire_um", fixed1(wireUm)});
    s.push_back({"longest_hop_um", fixed1(longestHop)});
    s.push_back({"worst_hold_slack_ps", anySlack ? fixed1(worstSlack) : std::string("-")});
    std::map<std::string, long> off;
    for (const PlanOff& o : plan.offs) ++off[o.code];
    for (Reason r : {Reason::Synchronizer, Reason::DontTouch, Reason::NoScanCell, Reason::ClockUncontrolled,
                     Reason::ShiftUncontrolled, Reason::Excluded})
        s.push_back({std::string("off_") + reasonCode(r), std::to_string(off[reasonCode(r)])});
}

Plan Planner::run() {
    plan.design = snap.design;
    plan.pass = snap.stage == "cts" ? 2 : 1;
    if (plan.pass == 1 && !snap.chains.empty()) throw badInput("chain lines belong to stage cts, not place");
    if (plan.pass == 1 && (!snap.measured.empty() || !snap.measuredPort.empty())) throw badInput("measured lines belong to stage cts, not place");
    if (plan.pass == 2 && snap.chains.empty()) throw badInput("stage cts needs the chain and elem lines of the chains as built");
    if (plan.pass == 2 && !present(snap.spec.shiftPeriod)) throw badInput("no 'spec shift_period' line");

    checkPorts();
    for (const BuiltChain& chain : snap.chains)
        for (const ChainElem& e : chain.elems) classifier.onChain.insert(e.inst);
    classifier.run();
    checkCounts();
    buildGroups();
    checkPlaced();

    setupGeometry();
    findProtected();

    // with previous chains the checks of the drop follow the others, in both passes
    bool dropping = !snap.previous.empty();
    if (plan.pass == 1) {
        if (dropping) {
            readPrevious();
            dropChains();
        } else {
            // The pairs' hop estimate can miss the ends that ordering chooses, so the chains are
            // also planned on the pairs in port order, which win ties.
            if (allocateChains(true)) {
                orderChains();
                exchangePieces();
                std::vector<WorkChain> byCost = chains;
                double byCostTotal = freshCost();
                allocateChains(false);
                orderChains();
                exchangePieces();
                if (byCostTotal < freshCost() - 0.01) chains = byCost;
            } else {
                orderChains();
                exchangePieces();
            }
        }
        addLockups();
        planBuffers();
        addPortBuffers();
    } else {
        readChains();
        if (dropping) {
            readPrevious();
            groupPreviousChains(false);
            readBuiltChains();
        }
        reorderChains();
        for (WorkChain& chain : chains) buildLinks2(chain);
        planHoldCells();
    }

    for (WorkChain& chain : chains) stitch(chain);
    fixGates();
    removeLeftTies();
    addOffs();
    addStats();
    addChanges();
    return plan;
}

Plan makePlan(const Snapshot& snap) {
    Planner planner(snap);
    return planner.run();
}

}  // namespace alnasl
