#include <algorithm>
#include <cmath>
#include <cstdio>
#include <limits>
#include <map>
#include <set>
#include <stdexcept>

#include "error.h"
#include "order.h"
#include "planner_internal.h"

namespace alnasl {
namespace detail {

namespace {
constexpr int kScanIn = -1;
constexpr int kScanOut = -2;
constexpr double kFar = std::numeric_limits<double>::infinity();

std::string compact(double value) {
    char text[64];
    std::snprintf(text, sizeof text, "%g", value);
    return text;
}

const char* breakName(BreakReason reason) {
    switch (reason) {
    case BreakReason::Wire: return "wire";
    case BreakReason::Hold: return "hold";
    }
    return "wire";
}

long ceilDiv(long a, long b) { return (a + b - 1) / b; }

// Minimum-cost assignment of flops to chains with capacities, by successive shortest paths, one
// flop at a time. A path runs from the new flop to a chain and on through reassignments of flops
// already placed, so the residual graph has one node per chain, and the arc from chain i to chain j
// is the cheapest flop to move between them. Costs are integers, so that the sums are exact.
std::vector<int> assignByFlow(const std::vector<std::vector<long long>>& cost, const std::vector<long>& room) {
    size_t m = room.size();
    std::vector<int> where(cost.size(), -1);
    std::vector<long> load(m, 0);
    std::vector<std::vector<std::set<std::pair<long long, int>>>> arcs(m, std::vector<std::set<std::pair<long long, int>>>(m));
    auto place = [&](int f, int k) {
        if (where[f] >= 0)
            for (size_t j = 0; j < m; ++j)
                if (static_cast<int>(j) != where[f]) arcs[where[f]][j].erase({cost[f][j] - cost[f][where[f]], f});
        where[f] = k;
        for (size_t j = 0; j < m; ++j)
            if (static_cast<int>(j) != k) arcs[k][j].insert({cost[f][j] - cost[f][k], f});
    };
    for (size_t f = 0; f < cost.size(); ++f) {
        std::vector<long long> distance(cost[f]);
        std::vector<int> previous(m, -1);
        for (size_t pass = 0; pass < m; ++pass) {
            bool changed = false;
            for (size_t i = 0; i < m; ++i)
                for (size_t j = 0; j < m; ++j) {
                    if (i == j || arcs[i][j].empty()) continue;
                    long long through = distance[i] + arcs[i][j].begin()->first;
                    if (through < distance[j]) {
                        distance[j] = through;
                        previous[j] = static_cast<int>(i);
                        changed = true;
                    }
                }
            if (!changed) break;
        }
        int sink = -1;
        for (size_t j = 0; j < m; ++j)
            if (load[j] < room[j] && (sink < 0 || distance[j] < distance[sink])) sink = static_cast<int>(j);
        if (sink < 0) throw std::logic_error("the assignment found no chain with room");

        std::vector<std::pair<int, int>> path;
        int j = sink;
        for (size_t steps = 0; previous[j] >= 0; ++steps) {
            if (steps > m) throw std::logic_error("the assignment's path loops");
            int i = previous[j];
            path.push_back({arcs[i][j].begin()->second, j});
            j = i;
        }
        path.push_back({static_cast<int>(f), j});
        for (auto [flop, to] : path) place(flop, to);
        ++load[sink];
    }
    return where;
}
}  // namespace

// Previous chains: the checks in the order of the error table, then the state of every previous flop
void Planner::readPrevious() {
    const Spec& spec = snap.spec;
    const std::vector<PreviousChain>& previous = snap.previous;
    int n = spec.chains;

    if (static_cast<int>(previous.size()) != n)
        throw PlanError("previous chain count", std::to_string(previous.size()) + " previous chains, " + std::to_string(n) +
                                                    " chains in the spec");

    std::map<std::pair<std::string, std::string>, int> pairs;
    for (int i = 0; i < n; ++i) pairs[{spec.scanIn[i], spec.scanOut[i]}] = i;
    std::vector<int> specOf(previous.size(), -1), usedBy(n, -1);
    for (const PreviousChain& chain : previous) {
        auto found = pairs.find({chain.scanIn, chain.scanOut});
        if (found == pairs.end())
            throw PlanError("previous ports", "previous chain " + std::to_string(chain.index) + " runs from " + chain.scanIn +
                                                  " to " + chain.scanOut + ", which is not a scan-in and scan-out pair of the spec");
        if (usedBy[found->second] >= 0)
            throw PlanError("previous ports", "previous chains " + std::to_string(usedBy[found->second]) + " and " +
                                                  std::to_string(chain.index) + " both run from " + chain.scanIn + " to " +
                                                  chain.scanOut);
        usedBy[found->second] = chain.index;
        specOf[chain.index] = found->second;
    }

    // matching by name
    drop.active = true;
    drop.changeCost = spec.options.changeCostUm;
    drop.moveCost = spec.options.moveCostUm;
    drop.chains.assign(n, {});
    drop.previousOf.assign(snap.insts.size(), -1);
    drop.previousNext.assign(snap.insts.size(), -1);
    long matched = 0;
    for (const PreviousChain& chain : previous) {
        int index = specOf[chain.index];
        int before = -1;
        for (const std::string& name : chain.flops) {
            PreviousFlop flop;
            flop.name = name;
            flop.chain = index;
            int inst = snap.findInst(name);
            if (inst >= 0 && snap.master(inst).seq.kind == SeqKind::Flop) {
                flop.inst = inst;
                ++matched;
                drop.previousOf[inst] = static_cast<int>(drop.flops.size());
            }
            if (before >= 0 && flop.inst >= 0) drop.previousNext[before] = flop.inst;
            before = flop.inst;
            drop.chains[index].push_back(static_cast<int>(drop.flops.size()));
            drop.flops.push_back(flop);
        }
    }
    long total = static_cast<long>(drop.flops.size());
    if (2 * matched < total)
        throw PlanError("previous chains do not match", std::to_string(matched) + " of " + std::to_string(total) +
                                                           " previous flops match a flop of the design");

    // the group of a chain is that of most of its matched chainable flops
    drop.classOf.assign(snap.insts.size(), -1);
    for (int inst : chainable) drop.classOf[inst] = element(inst).cls;
    drop.groupOfClass.assign(classifier.classNames.size(), -1);
    for (size_t g = 0; g < groups.size(); ++g)
        for (int cls : groups[g]) drop.groupOfClass[cls] = static_cast<int>(g);
    auto groupName = [&](int g) {
        std::string text;
        for (int cls : groups[g]) text += (text.empty() ? "" : " ") + classifier.classNames[cls];
        return text;
    };
    drop.chainGroup.assign(n, -1);
    for (int c = 0; c < n; ++c) {
        std::map<int, long> count;
        long all = 0;
        for (int f : drop.chains[c]) {
            int inst = drop.flops[f].inst;
            if (inst < 0 || drop.classOf[inst] < 0) continue;
            ++count[drop.groupOfClass[drop.classOf[inst]]];
            ++all;
        }
        if (all == 0) continue;
        int best = -1;
        long most = 0;
        for (auto [g, k] : count)
            if (k > most) {
                best = g;
                most = k;
            }
        drop.chainGroup[c] = best;
        long outside = all - most;
        if (4 * outside > all)
            throw PlanError("previous chain split", "previous chain " + std::to_string(c) + " (" + spec.scanIn[c] + " to " +
                                                        spec.scanOut[c] + ") has " + std::to_string(outside) + " of its " +
                                                        std::to_string(all) +
                                                        " matched chainable flops outside its mixing group (" + groupName(best) +
                                                        ")");
    }

    for (PreviousFlop& flop : drop.flops) {
        if (flop.inst < 0) {
            flop.gone = "not_found";
            continue;
        }
        const Element& e = element(flop.inst);
        if (e.reason != Reason::Chainable) {
            flop.gone = reasonCode(e.reason);
            continue;
        }
        flop.state = drop.groupOfClass[e.cls] == drop.chainGroup[flop.chain] ? PreviousState::Survivor : PreviousState::Class;
    }
}

// Groups of the previous chains that hold no survivor, and the balance bound of every group
void Planner::groupPreviousChains(bool check) {
    int n = snap.spec.chains;
    size_t count = groups.size();
    std::vector<long> flops(count, 0);
    std::vector<int> chainsOf(count, 0);
    for (int inst : chainable) ++flops[drop.groupOfClass[drop.classOf[inst]]];
    for (int c = 0; c < n; ++c)
        if (drop.chainGroup[c] >= 0) ++chainsOf[drop.chainGroup[c]];

    // such a chain goes where the fresh rule of chain counts would put the next chain
    for (int c = 0; c < n; ++c) {
        if (drop.chainGroup[c] >= 0) continue;
        int best = -1;
        for (size_t g = 0; g < count; ++g) {
            int k = static_cast<int>(g);
            if (best < 0) {
                best = k;
                continue;
            }
            bool emptyHere = chainsOf[k] == 0, emptyThere = chainsOf[best] == 0;
            if (emptyHere != emptyThere) {
                if (emptyHere) best = k;
                continue;
            }
            if (!emptyHere) {
                long here = ceilDiv(flops[k], chainsOf[k]), there = ceilDiv(flops[best], chainsOf[best]);
                if (here != there) {
                    if (here > there) best = k;
                    continue;
                }
            }
            if (flops[k] > flops[best]) best = k;
        }
        drop.chainGroup[c] = best;
        ++chainsOf[best];
    }

    if (check) {
        for (size_t g = 0; g < count; ++g) {
            std::string names;
            for (int cls : groups[g]) names += (names.empty() ? "" : " ") + classifier.classNames[cls];
            if (chainsOf[g] == 0)
                throw PlanError("class without a chain", "mixing group (" + names + ") holds " + std::to_string(flops[g]) +
                                                             " chainable flops and no previous chain");
            if (flops[g] < chainsOf[g])
                throw PlanError("chain count above scan flops", "mixing group (" + names + ") holds " +
                                                                    std::to_string(flops[g]) + " chainable flops on " +
                                                                    std::to_string(chainsOf[g]) + " previous chains");
        }
    }

    long all = static_cast<long>(chainable.size());
    long block = (101 * all) / (100 * static_cast<long>(n));
    drop.bound.assign(count, block);
    for (size_t g = 0; g < count; ++g)
        if (chainsOf[g] > 0) drop.bound[g] = std::max(block, ceilDiv(flops[g], chainsOf[g]));

    drop.balanceMinimum = 0;
    for (int c = 0; c < n; ++c) {
        long survivors = 0;
        for (int f : drop.chains[c]) survivors += drop.flops[f].state == PreviousState::Survivor ? 1 : 0;
        drop.balanceMinimum += std::max(0L, survivors - drop.bound[drop.chainGroup[c]]);
    }
}

// Pass 1 with previous chains. The chains are built with the survivors kept on their chains but for
// the balance moves, and again with the moves that the assignment makes for wire, which are kept
// only when the ordered chains come out cheaper with them, change costs included.
void Planner::dropChains() {
    groupPreviousChains(true);
    std::vector<WorkChain> start = chains;
    Drop before = drop;
    double withMoves = buildDropChains(true);
    bool wire = std::any_of(drop.balance.begin(), drop.balance.end(), [](const PlanMoved& move) { return move.reason == "wire"; });
    std::vector<WorkChain> moved = chains;
    Drop movedDrop = drop;

    chains = start;
    drop = before;
    double fixed = buildDropChains(false);
    if (wire && withMoves < fixed) {
        chains = moved;
        drop = movedDrop;
    }
}

// Survivors stay or move, added flops join, and each chain's order starts from the previous one.
// Returns the cost of the ordered chains.
double Planner::buildDropChains(bool moves) {
    int n = static_cast<int>(chains.size());
    std::vector<std::vector<int>> members(n), movedIn(n), addedTo(n);
    std::vector<int> chainOf(snap.insts.size(), -1);
    for (int c = 0; c < n; ++c)
        for (int f : drop.chains[c])
            if (drop.flops[f].state == PreviousState::Survivor) {
                members[c].push_back(drop.flops[f].inst);
                chainOf[drop.flops[f].inst] = c;
            }

    if (moves) {
        reassignFlops(members, movedIn, addedTo, chainOf);
        for (int c = 0; c < n; ++c) keptPieces(chains[c], members[c]);
    } else {
        balanceSurvivors(members, movedIn, chainOf);
        for (int c = 0; c < n; ++c) keptPieces(chains[c], members[c]);
        assignAdded(members, movedIn, addedTo, chainOf);
    }

    drop.creditNext.assign(snap.insts.size(), -1);
    std::vector<char> kept(snap.insts.size(), 0);
    for (int c = 0; c < n; ++c)
        for (int inst : members[c]) kept[inst] = 1;

    double total = 0;
    for (int c = 0; c < n; ++c) {
        WorkChain& chain = chains[c];

        // previous hops that the class order pulls apart
        std::map<int, int> joinedNext;
        int before = -1;
        for (const auto& piece : chain.pieceFlops)
            for (int inst : piece) {
                if (!kept[inst]) continue;
                if (before >= 0) joinedNext[before] = inst;
                before = inst;
            }
        for (int inst : members[c]) {
            int next = drop.previousNext[inst];
            if (next < 0 || !kept[next] || chainOf[next] != c) continue;
            auto found = joinedNext.find(inst);
            if (found == joinedNext.end() || found->second != next) drop.classBreaks.insert(hopKey(inst, next));
        }

        std::vector<int> incoming = movedIn[c];
        incoming.insert(incoming.end(), addedTo[c].begin(), addedTo[c].end());
        std::sort(incoming.begin(), incoming.end(), [&](int a, int b) { return snap.insts[a].name < snap.insts[b].name; });
        for (int inst : incoming) insertIntoChain(chain, inst);

        creditChain(chain);
        total += orderChain(chain, false);
    }
    return total;
}

// One piece per class in the given order of the flops, fall classes first, then by first appearance
void Planner::keptPieces(WorkChain& chain, const std::vector<int>& flops) const {
    std::vector<int> classOrder;
    for (int inst : flops)
        if (std::find(classOrder.begin(), classOrder.end(), drop.classOf[inst]) == classOrder.end())
            classOrder.push_back(drop.classOf[inst]);
    std::stable_sort(classOrder.begin(), classOrder.end(),
                     [&](int a, int b) { return classifier.classFall[a] && !classifier.classFall[b]; });
    for (int cls : classOrder) {
        chain.pieceClass.push_back(cls);
        chain.pieceFlops.emplace_back();
        for (int inst : flops)
            if (drop.classOf[inst] == cls) chain.pieceFlops.back().push_back(inst);
    }
}

// Balance moves one at a time: the survivor of an over-full chain and the chain with room whose
// nearest flop of its class is nearest to it
void Planner::balanceSurvivors(std::vector<std::vector<int>>& members, std::vector<std::vector<int>>& movedIn,
                               std::vector<int>& chainOf) {
    int n = static_cast<int>(chains.size());
    std::vector<long> excess(n, 0), room(n, 0);
    long left = 0;
    for (int c = 0; c < n; ++c) {
        long bound = drop.bound[drop.chainGroup[c]];
        long size = static_cast<long>(members[c].size());
        excess[c] = std::max(0L, size - bound);
        room[c] = std::max(0L, bound - size);
        left += excess[c];
    }
    if (left == 0) return;

    std::vector<int> receivers;
    std::vector<int> slot(n, -1);
    for (int c = 0; c < n; ++c)
        if (room[c] > 0) {
            slot[c] = static_cast<int>(receivers.size());
            receivers.push_back(c);
        }

    struct Candidate {
        int inst;
        int from;
        bool alive;
        std::vector<double> same;  // by receiver: nearest flop of its class
        std::vector<double> any;   // by receiver: nearest flop of any class
    };
    std::vector<Candidate> candidates;
    for (int c = 0; c < n; ++c)
        if (excess[c] > 0)
            for (int inst : members[c])
                candidates.push_back({inst, c, true, std::vector<double>(receivers.size(), kFar),
                                      std::vector<double>(receivers.size(), kFar)});
    std::sort(candidates.begin(), candidates.end(),
              [&](const Candidate& a, const Candidate& b) { return snap.insts[a.inst].name < snap.insts[b.inst].name; });
    for (Candidate& candidate : candidates) {
        Point p = at(candidate.inst);
        int group = drop.chainGroup[candidate.from];
        for (size_t r = 0; r < receivers.size(); ++r) {
            if (drop.chainGroup[receivers[r]] != group) continue;
            for (int other : members[receivers[r]]) {
                double distance = manhattan(p, at(other));
                candidate.any[r] = std::min(candidate.any[r], distance);
                if (drop.classOf[other] == drop.classOf[candidate.inst])
                    candidate.same[r] = std::min(candidate.same[r], distance);
            }
        }
    }

    while (left > 0) {
        int best = -1, bestTo = -1;
        double bestCost = kFar;
        for (size_t k = 0; k < candidates.size(); ++k) {
            const Candidate& candidate = candidates[k];
            if (!candidate.alive || excess[candidate.from] == 0) continue;
            int group = drop.chainGroup[candidate.from];
            bool holds = false;
            for (size_t r = 0; r < receivers.size(); ++r)
                holds = holds || (room[receivers[r]] > 0 && drop.chainGroup[receivers[r]] == group && candidate.same[r] < kFar);
            for (size_t r = 0; r < receivers.size(); ++r) {
                int to = receivers[r];
                if (room[to] == 0 || drop.chainGroup[to] != group) continue;
                double cost;
                if (holds) {
                    if (candidate.same[r] == kFar) continue;
                    cost = candidate.same[r];
                } else if (candidate.any[r] < kFar) {
                    cost = 2 * candidate.any[r];
                } else {
                    Point p = at(candidate.inst);
                    cost = manhattan(p, portAt(chains[to].scanIn)) + manhattan(p, portAt(chains[to].scanOut));
                }
                if (cost < bestCost) {
                    bestCost = cost;
                    best = static_cast<int>(k);
                    bestTo = to;
                }
            }
        }
        if (best < 0) throw std::logic_error("balance moves found no chain with room");

        Candidate& moving = candidates[best];
        moving.alive = false;
        --excess[moving.from];
        --room[bestTo];
        --left;
        std::vector<int>& from = members[moving.from];
        from.erase(std::find(from.begin(), from.end(), moving.inst));
        movedIn[bestTo].push_back(moving.inst);
        chainOf[moving.inst] = bestTo;
        drop.balance.push_back({snap.insts[moving.inst].name, moving.from, bestTo, "balance"});

        int r = slot[bestTo];
        Point p = at(moving.inst);
        for (Candidate& other : candidates) {
            if (!other.alive) continue;
            double distance = manhattan(p, at(other.inst));
            other.any[r] = std::min(other.any[r], distance);
            if (drop.classOf[other.inst] == drop.classOf[moving.inst]) other.same[r] = std::min(other.same[r], distance);
        }
    }
}

// Added flops and class changes go to the chains of their group with room, by a minimum-cost
// assignment: a min-cost flow from the flops to the chains, whose capacities are the rooms
void Planner::assignAdded(std::vector<std::vector<int>>& members, std::vector<std::vector<int>>& movedIn,
                          std::vector<std::vector<int>>& addedTo, std::vector<int>& chainOf) {
    int n = static_cast<int>(chains.size());
    std::vector<std::vector<int>> flopsOf(n);
    for (int c = 0; c < n; ++c) {
        flopsOf[c] = members[c];
        flopsOf[c].insert(flopsOf[c].end(), movedIn[c].begin(), movedIn[c].end());
    }

    // a chain costs the distance to its nearest flop of the class, or else the bridges of a new piece
    auto chainCost = [&](int inst, int c) {
        Point p = at(inst);
        int cls = drop.classOf[inst];
        double same = kFar;
        for (int other : flopsOf[c])
            if (drop.classOf[other] == cls) same = std::min(same, manhattan(p, at(other)));
        return same < kFar ? same : newPieceCost(chains[c], inst);
    };

    std::vector<int> added;
    for (int inst : chainable) {
        int f = drop.previousOf[inst];
        if (f < 0 || drop.flops[f].state != PreviousState::Survivor) added.push_back(inst);
    }

    for (size_t g = 0; g < groups.size(); ++g) {
        std::vector<int> mine, left;
        for (int c = 0; c < n; ++c)
            if (drop.chainGroup[c] == static_cast<int>(g)) mine.push_back(c);
        for (int inst : added)
            if (drop.groupOfClass[drop.classOf[inst]] == static_cast<int>(g)) left.push_back(inst);

        for (int c : mine) {
            if (!flopsOf[c].empty()) continue;
            int longest = -1;
            for (int other : mine)
                if (flopsOf[other].size() >= 2 && !members[other].empty() &&
                    (longest < 0 || flopsOf[other].size() > flopsOf[longest].size()))
                    longest = other;
            int best = flopForEmptyChain(c, left, longest < 0 ? std::vector<int>() : members[longest]);
            if (std::find(left.begin(), left.end(), best) != left.end()) {
                chains[c].pieceClass.push_back(drop.classOf[best]);
                chains[c].pieceFlops.push_back({best});
                flopsOf[c].push_back(best);
                chainOf[best] = c;
                left.erase(std::find(left.begin(), left.end(), best));
                continue;
            }
            for (auto* list : {&members[longest], &flopsOf[longest]}) list->erase(std::find(list->begin(), list->end(), best));
            WorkChain& from = chains[longest];
            for (size_t p = 0; p < from.pieceFlops.size(); ++p) {
                auto found = std::find(from.pieceFlops[p].begin(), from.pieceFlops[p].end(), best);
                if (found == from.pieceFlops[p].end()) continue;
                from.pieceFlops[p].erase(found);
                if (from.pieceFlops[p].empty()) {
                    from.pieceFlops.erase(from.pieceFlops.begin() + static_cast<long>(p));
                    from.pieceClass.erase(from.pieceClass.begin() + static_cast<long>(p));
                }
                break;
            }
            movedIn[c].push_back(best);
            flopsOf[c].push_back(best);
            chainOf[best] = c;
            drop.balance.push_back({snap.insts[best].name, longest, c, "balance"});
        }
        if (left.empty()) continue;

        // costs in 0.001 um, so that the flow's sums are exact
        size_t m = mine.size();
        std::vector<std::vector<long long>> cost(left.size(), std::vector<long long>(m));
        for (size_t f = 0; f < left.size(); ++f)
            for (size_t k = 0; k < m; ++k) cost[f][k] = std::llround(chainCost(left[f], mine[k]) * 1000);
        std::vector<long> room(m);
        for (size_t k = 0; k < m; ++k)
            room[k] = std::max(0L, drop.bound[g] - static_cast<long>(flopsOf[mine[k]].size()));
        std::vector<int> where = assignByFlow(cost, room);
        for (size_t f = 0; f < left.size(); ++f) {
            int c = mine[where[f]];
            addedTo[c].push_back(left[f]);
            chainOf[left[f]] = c;
        }
    }
}

// The flop that an empty chain takes: its cheapest added flop, or else the donor survivor nearest
// to its ports
int Planner::flopForEmptyChain(int c, const std::vector<int>& left, const std::vector<int>& donors) {
    int best = -1;
    double bestCost = kFar;
    if (!left.empty()) {
        for (int inst : left) {
            double cost = newPieceCost(chains[c], inst);
            if (cost < bestCost) {
                bestCost = cost;
                best = inst;
            }
        }
        return best;
    }
    if (donors.empty()) throw std::logic_error("an empty chain found no flop");
    Point in = portAt(chains[c].scanIn), out = portAt(chains[c].scanOut);
    for (int inst : donors) {
        double cost = manhattan(at(inst), in) + manhattan(at(inst), out);
        if (cost < bestCost || (cost == bestCost && snap.insts[inst].name < snap.insts[best].name)) {
            bestCost = cost;
            best = inst;
        }
    }
    return best;
}

// Survivors and added flops go to the chains of their group by one minimum-cost assignment whose
// capacities are the balance bound, and a survivor pays the move cost on every chain but its
// previous one. A flop's cost on a chain is its distance to the chain's piece of its class in the
// strips that a fresh pass would cut, or the bridges of a new piece where the strip has no such
// piece. Where the chain's survivors have no piece of the class either, a new piece whose bridges
// on the previous chain pass the hop limit is refused, as for added flops.
void Planner::reassignFlops(std::vector<std::vector<int>>& members, std::vector<std::vector<int>>& movedIn,
                            std::vector<std::vector<int>>& addedTo, std::vector<int>& chainOf) {
    int n = static_cast<int>(chains.size());
    size_t count = snap.insts.size();
    std::vector<int> home(count, -1);
    std::vector<long> survivors(n, 0);
    for (int c = 0; c < n; ++c) {
        survivors[c] = static_cast<long>(members[c].size());
        for (int inst : members[c]) home[inst] = c;
    }
    std::vector<int> added;
    for (int inst : chainable)
        if (home[inst] < 0) added.push_back(inst);
    std::vector<char> pinned(count, 0);
    std::map<int, std::string> movedFor;

    for (size_t g = 0; g < groups.size(); ++g) {
        std::vector<int> mine;
        std::vector<int> slot(n, -1);
        for (int c = 0; c < n; ++c)
            if (drop.chainGroup[c] == static_cast<int>(g)) {
                slot[c] = static_cast<int>(mine.size());
                mine.push_back(c);
            }
        size_t m = mine.size();
        std::vector<int> left;
        for (int inst : added)
            if (drop.groupOfClass[drop.classOf[inst]] == static_cast<int>(g)) left.push_back(inst);

        std::vector<long> pinnedOn(m, 0);
        for (int c : mine) {
            if (!members[c].empty()) continue;
            ++pinnedOn[slot[c]];
            int longest = -1;
            for (int other : mine)
                if (members[other].size() >= 2 && (longest < 0 || members[other].size() > members[longest].size())) longest = other;
            int best = flopForEmptyChain(c, left, longest < 0 ? std::vector<int>() : members[longest]);
            pinned[best] = 1;
            chainOf[best] = c;
            if (std::find(left.begin(), left.end(), best) != left.end()) {
                addedTo[c].push_back(best);
                left.erase(std::find(left.begin(), left.end(), best));
                continue;
            }
            members[longest].erase(std::find(members[longest].begin(), members[longest].end(), best));
            movedIn[c].push_back(best);
            drop.balance.push_back({snap.insts[best].name, longest, c, "balance"});
            drop.movedFor[best] = "balance";
        }

        std::vector<int> flops;
        for (int c : mine)
            for (int inst : members[c])
                if (!pinned[inst]) flops.push_back(inst);
        flops.insert(flops.end(), left.begin(), left.end());
        if (flops.empty()) continue;

        // The strips of a fresh cut, each given to the chain whose survivors it holds most of (ties
        // in port order), with its pieces in the order of a serpentine start
        std::vector<int> ranked = mine;
        std::sort(ranked.begin(), ranked.end(), [&](int x, int y) { return chains[x].rank < chains[y].rank; });
        std::vector<WorkChain> cut(n), strips(n), previous(n);
        for (int c : mine)
            for (WorkChain* shape : {&cut[c], &strips[c], &previous[c]}) {
                shape->index = c;
                shape->scanIn = chains[c].scanIn;
                shape->scanOut = chains[c].scanOut;
            }
        cutGroup(static_cast<int>(g), ranked, cut);
        std::vector<int> stripOf(count, -1);
        for (size_t k = 0; k < m; ++k)
            for (const auto& piece : cut[mine[k]].pieceFlops)
                for (int inst : piece) stripOf[inst] = static_cast<int>(k);
        std::vector<std::vector<long long>> shared(m, std::vector<long long>(m, 0));
        for (size_t k = 0; k < m; ++k)
            for (int inst : members[mine[k]])
                if (stripOf[inst] >= 0) ++shared[stripOf[inst]][k];
        for (size_t s = 0; s < m; ++s)
            for (size_t k = 0; k < m; ++k) shared[s][k] = -shared[s][k] * 1000 + std::abs(chains[mine[s]].rank - chains[mine[k]].rank);
        std::vector<int> owner = assignByFlow(shared, std::vector<long>(m, 1));
        for (size_t s = 0; s < m; ++s) {
            WorkChain& strip = strips[mine[owner[s]]];
            strip.pieceClass = cut[mine[s]].pieceClass;
            strip.pieceFlops = cut[mine[s]].pieceFlops;
            sketchChain(strip);
        }
        for (int c : mine) keptPieces(previous[c], members[c]);

        // costs in 0.001 um, so that the flow's sums are exact
        std::vector<std::vector<double>> distance(flops.size(), std::vector<double>(m, kFar));
        std::vector<std::vector<long long>> cost(flops.size(), std::vector<long long>(m));
        for (size_t f = 0; f < flops.size(); ++f) {
            int inst = flops[f];
            int cls = drop.classOf[inst];
            Point p = at(inst);
            for (size_t k = 0; k < m; ++k) {
                const WorkChain& strip = strips[mine[k]];
                const WorkChain& was = previous[mine[k]];
                auto piece = std::find(strip.pieceClass.begin(), strip.pieceClass.end(), cls);
                bool lacking = std::find(was.pieceClass.begin(), was.pieceClass.end(), cls) == was.pieceClass.end();
                double refused = lacking ? newPieceCost(was, inst) : 0.0;
                if (refused >= kNewPieceOverLimit) {
                    distance[f][k] = refused;
                } else if (piece == strip.pieceClass.end()) {
                    distance[f][k] = newPieceCost(strip, inst);
                } else {
                    for (int other : strip.pieceFlops[static_cast<size_t>(piece - strip.pieceClass.begin())])
                        distance[f][k] = std::min(distance[f][k], manhattan(p, at(other)));
                }
                bool moves = home[inst] >= 0 && slot[home[inst]] != static_cast<int>(k);
                cost[f][k] = std::llround((distance[f][k] + (moves ? drop.moveCost : 0.0)) * 1000);
            }
        }
        std::vector<long> room(m);
        for (size_t k = 0; k < m; ++k) room[k] = std::max(0L, drop.bound[g] - pinnedOn[k]);
        std::vector<int> where = assignByFlow(cost, room);

        for (size_t f = 0; f < flops.size(); ++f) {
            int inst = flops[f];
            int c = mine[where[f]];
            chainOf[inst] = c;
            if (home[inst] < 0) addedTo[c].push_back(inst);
            else if (home[inst] != c) movedIn[c].push_back(inst);
        }
        for (int c : mine)
            members[c].erase(std::remove_if(members[c].begin(), members[c].end(), [&](int inst) { return chainOf[inst] != c; }),
                             members[c].end());

        // A chain's excess over the bound is the part of its moves that balance forces. Those of
        // its survivors that gain the least by moving count as its balance moves, the rest moved
        // for wire.
        for (int c : mine) {
            long excess = std::max(0L, survivors[c] - drop.bound[g]);
            for (const PlanMoved& move : drop.balance)
                if (move.from == c) --excess;
            std::vector<std::pair<double, int>> gave;
            for (size_t f = 0; f < flops.size(); ++f)
                if (home[flops[f]] == c && where[f] != slot[c])
                    gave.push_back({distance[f][slot[c]] - distance[f][where[f]], flops[f]});
            std::sort(gave.begin(), gave.end(), [&](const auto& x, const auto& y) {
                if (x.first != y.first) return x.first < y.first;
                return snap.insts[x.second].name < snap.insts[y.second].name;
            });
            for (size_t k = 0; k < gave.size(); ++k) movedFor[gave[k].second] = static_cast<long>(k) < excess ? "balance" : "wire";
        }
    }

    for (const auto& [inst, reason] : movedFor) {
        drop.balance.push_back({snap.insts[inst].name, home[inst], chainOf[inst], reason});
        drop.movedFor[inst] = reason;
    }
}

// Pieces in the order of a fresh serpentine start, enough to place their ends
void Planner::sketchChain(WorkChain& chain) {
    ChainPath order = chainPath(chain);
    PathOptimizer optimizer(order.points, [](int, int) { return 0.0; });
    optimizer.constructSerpentine(order.path, order.pieceNodes, edge);
    takeOrder(chain, order);
}

// The bridges of a new piece of the flop's class at the chain's cheapest boundary that the class
// order allows and whose bridges stay within the flop's hop limit, or at its cheapest boundary and
// a penalty where none does
double Planner::newPieceCost(const WorkChain& chain, int inst) {
    Point p = at(inst);
    int cls = drop.classOf[inst];
    auto point = [&](int end) { return end == kScanIn ? portAt(chain.scanIn) : end == kScanOut ? portAt(chain.scanOut) : at(end); };
    double reach = flopLimit(inst);
    double allowed = kFar, any = kFar;
    auto [low, high] = newPieceRange(chain, cls);
    for (size_t k = low; k <= high; ++k) {
        Point x = point(pieceEnd(chain, k, false)), y = point(pieceEnd(chain, k, true));
        double into = hopLength(x, p), out = hopLength(p, y);
        double bridges = into + out - hopLength(x, y);
        any = std::min(any, bridges);
        if (into <= reach && out <= reach) allowed = std::min(allowed, bridges);
    }
    return allowed < kFar ? allowed : any + kNewPieceOverLimit;
}

// An added or moved flop goes where it adds the least hop cost in its class piece, or starts a new
// piece in class order at the place of least bridge cost
void Planner::insertIntoChain(WorkChain& chain, int inst) {
    int cls = drop.classOf[inst];
    auto extra = [&](int x, int y) { return cost1(chain, x, inst) + cost1(chain, inst, y) - cost1(chain, x, y); };

    auto piece = std::find(chain.pieceClass.begin(), chain.pieceClass.end(), cls);
    if (piece != chain.pieceClass.end()) {
        size_t p = static_cast<size_t>(piece - chain.pieceClass.begin());
        std::vector<int>& flops = chain.pieceFlops[p];
        double best = kFar;
        size_t where = 0;
        for (size_t k = 0; k <= flops.size(); ++k) {
            int x = k == 0 ? pieceEnd(chain, p, false) : flops[k - 1];
            int y = k == flops.size() ? pieceEnd(chain, p + 1, true) : flops[k];
            double added = extra(x, y);
            if (added < best) {
                best = added;
                where = k;
            }
        }
        flops.insert(flops.begin() + static_cast<long>(where), inst);
        return;
    }

    auto [low, high] = newPieceRange(chain, cls);
    double best = kFar;
    size_t where = low;
    for (size_t p = low; p <= high; ++p) {
        double added = extra(pieceEnd(chain, p, false), pieceEnd(chain, p, true));
        if (added < best) {
            best = added;
            where = p;
        }
    }
    chain.pieceClass.insert(chain.pieceClass.begin() + static_cast<long>(where), cls);
    chain.pieceFlops.insert(chain.pieceFlops.begin() + static_cast<long>(where), std::vector<int>{inst});
}

// The places where a new piece of the class may go, as piece numbers: fall pieces stay ahead of
// rise pieces
std::pair<size_t, size_t> Planner::newPieceRange(const WorkChain& chain, int cls) const {
    size_t falls = 0;
    while (falls < chain.pieceClass.size() && classifier.classFall[chain.pieceClass[falls]]) ++falls;
    return classifier.classFall[cls] ? std::make_pair(size_t(0), falls) : std::make_pair(falls, chain.pieceClass.size());
}

// The last flop before piece p (or the scan-in port), or with after the first flop from piece p on
// (or the scan-out port)
int Planner::pieceEnd(const WorkChain& chain, size_t p, bool after) const {
    if (after) {
        for (size_t q = p; q < chain.pieceFlops.size(); ++q)
            if (!chain.pieceFlops[q].empty()) return chain.pieceFlops[q].front();
        return kScanOut;
    }
    for (size_t q = p; q-- > 0;)
        if (!chain.pieceFlops[q].empty()) return chain.pieceFlops[q].back();
    return kScanIn;
}

// Previous hops between survivors on the chain earn the change credit, unless the hop passes its
// driver's limit or breaks the slack rule
void Planner::creditChain(const WorkChain& chain) {
    std::map<int, size_t> pieceOf;
    for (size_t p = 0; p < chain.pieceFlops.size(); ++p)
        for (int inst : chain.pieceFlops[p]) pieceOf[inst] = p;
    auto survivor = [&](int inst) {
        int f = drop.previousOf[inst];
        return f >= 0 && drop.flops[f].state == PreviousState::Survivor;
    };
    for (size_t p = 0; p < chain.pieceFlops.size(); ++p)
        for (int from : chain.pieceFlops[p]) {
            int to = drop.previousNext[from];
            if (to < 0 || !pieceOf.count(to) || !survivor(from) || !survivor(to)) continue;
            double length = hopLength(at(from), at(to));
            if (length > flopLimit(from)) {
                drop.exempt[hopKey(from, to)] = "limit";
                continue;
            }
            if (isProtected(from)) {
                double nearest = kFar;
                for (int other : chain.pieceFlops[p])
                    if (other != from) nearest = std::min(nearest, manhattan(at(from), at(other)));
                if (nearest < kFar && length > nearest + kProtectedExtraUm) {
                    drop.exempt[hopKey(from, to)] = "slack";
                    continue;
                }
            }
            drop.creditNext[from] = to;
        }
}

// Pass 2: the previous hops that the chains as built keep, and which of them earn the credit
void Planner::readBuiltChains() {
    size_t count = snap.insts.size();
    drop.builtChain.assign(count, -1);
    drop.builtNext.assign(count, -1);
    drop.creditNext.assign(count, -1);
    auto survivor = [&](int inst) {
        int f = inst < 0 ? -1 : drop.previousOf[inst];
        return f >= 0 && drop.flops[f].state == PreviousState::Survivor;
    };

    std::vector<int> position(count, -1);
    for (WorkChain& chain : chains) {
        int before = -1;
        for (size_t k = 1; k + 1 < chain.order.size(); ++k) {
            int inst = chain.order[k];
            position[inst] = static_cast<int>(k);
            if (snap.master(inst).seq.kind != SeqKind::Flop) continue;
            drop.builtChain[inst] = chain.index;
            if (before >= 0) drop.builtNext[before] = inst;
            before = inst;
        }
    }

    for (WorkChain& chain : chains)
        for (auto [begin, end] : pieceRanges(chain))
            for (int k = begin; k < end; ++k) {
                int from = chain.order[k];
                int to = drop.previousNext[from];
                if (to < 0 || drop.builtNext[from] != to || !survivor(from) || !survivor(to)) continue;
                std::uint64_t key = hopKey(from, to);
                drop.keptBefore.insert(key);
                for (int j = k; j < position[to]; ++j) drop.keptStep[hopKey(chain.order[j], chain.order[j + 1])] = key;
                double length = hop2Length(chain, from, to);
                if (length > timing.at(from).limit) {
                    drop.exempt[key] = "limit";
                    continue;
                }
                if (isProtected(from)) {
                    double nearest = kFar;
                    for (int other = begin; other < end; ++other)
                        if (other != k) nearest = std::min(nearest, manhattan(at(from), at(chain.order[other])));
                    if (nearest < kFar && length > nearest + kProtectedExtraUm) {
                        drop.exempt[key] = "slack";
                        continue;
                    }
                }
                drop.creditNext[from] = to;
            }
}

// hold when one of the hops that a move changes is short of the target before it
BreakReason Planner::moveReason(const Pairs& oldPairs) {
    double target = snap.spec.options.holdTargetPs;
    for (auto [from, to] : oldPairs) {
        if (from < 0 || to < 0) continue;
        if (hop2Slack(from, to, hopLength(at(from), at(to)), 0) < target) return BreakReason::Hold;
    }
    return BreakReason::Wire;
}

void Planner::noteBreak(std::uint64_t key, BreakReason reason) {
    auto found = drop.breaks.find(key);
    if (drop.journaling) drop.journal.push_back({key, found == drop.breaks.end() ? -1 : static_cast<int>(found->second)});
    drop.breaks[key] = reason;
}

void Planner::undoJournal() {
    for (auto entry = drop.journal.rbegin(); entry != drop.journal.rend(); ++entry) {
        if (entry->second < 0) drop.breaks.erase(entry->first);
        else drop.breaks[entry->first] = static_cast<BreakReason>(entry->second);
    }
    drop.journal.clear();
}

// Pass 2: a kept hop that a move takes out gets the move's reason. A hop kept across a lockup
// latch is taken out by either of its two steps.
void Planner::noteMove(const Pairs& oldPairs, const Pairs& newPairs) {
    if (drop.keptStep.empty()) return;
    std::vector<std::uint64_t> lost;
    for (const auto& pair : oldPairs) {
        if (pair.first < 0 || pair.second < 0) continue;
        auto step = drop.keptStep.find(hopKey(pair.first, pair.second));
        if (step == drop.keptStep.end()) continue;
        if (std::find(newPairs.begin(), newPairs.end(), pair) == newPairs.end()) lost.push_back(step->second);
    }
    if (lost.empty()) return;
    BreakReason reason = moveReason(oldPairs);
    for (std::uint64_t key : lost) noteBreak(key, reason);
}

void Planner::noteSwap(int a, int b, const Pairs& oldPairs) {
    if (!drop.active) return;
    BreakReason reason = moveReason(oldPairs);
    drop.swaps[a] = reason;
    drop.swaps[b] = reason;
}

// added when the two flops still follow each other on one chain with nothing but added flops and
// survivors from other chains between them, or class when one of those splits their piece
std::string Planner::insertedBetween(int from, int to, const std::vector<int>& chainOf, const std::vector<int>& position,
                                     const std::vector<std::vector<int>>& flops) {
    int chain = chainOf[from];
    if (chain < 0 || chain != chainOf[to] || position[to] <= position[from] + 1) return "";
    int home = drop.flops[drop.previousOf[from]].chain;
    std::string result = "added";
    for (int k = position[from] + 1; k < position[to]; ++k) {
        int inst = flops[chain][k];
        int f = drop.previousOf[inst];
        bool survivor = f >= 0 && drop.flops[f].state == PreviousState::Survivor;
        if (survivor && drop.flops[f].chain == home) return "";
        if (drop.classOf[inst] != drop.classOf[from]) result = "class";
    }
    return result;
}

// Pass 2: the reason of a previous hop that the chains as built kept and the round broke, where
// no flop new since pass 1 stands between its two flops
std::string Planner::secondReason(std::uint64_t key) const {
    auto exempt = drop.exempt.find(key);
    if (exempt != drop.exempt.end()) return exempt->second;
    auto broken = drop.breaks.find(key);
    return broken != drop.breaks.end() ? breakName(broken->second) : "wire";
}

// Plan lines and stat lines of the change figures. A pass-2 round lists only the moves and breaks
// that it made against the chains as built, and every other figure is the state that it leaves.
void Planner::addChanges() {
    if (!drop.active) return;
    bool second = plan.pass == 2;
    size_t count = snap.insts.size();
    int n = static_cast<int>(chains.size());
    std::vector<int> finalChain(count, -1), finalNext(count, -1), finalPosition(count, -1);
    std::vector<std::vector<int>> finalFlops(n);
    for (const WorkChain& chain : chains) {
        int before = -1;
        for (const Link& link : chain.links) {
            if (link.newCell || link.inst < 0 || snap.master(link.inst).seq.kind != SeqKind::Flop) continue;
            finalChain[link.inst] = chain.index;
            finalPosition[link.inst] = static_cast<int>(finalFlops[chain.index].size());
            finalFlops[chain.index].push_back(link.inst);
            if (before >= 0) finalNext[before] = link.inst;
            before = link.inst;
        }
    }

    // pass 2: nothing but flops new since pass 1 between the two flops of a hop
    auto newBetween = [&](int from, int to) {
        int chain = finalChain[from];
        if (chain < 0 || chain != finalChain[to] || finalPosition[to] <= finalPosition[from] + 1) return false;
        for (int k = finalPosition[from] + 1; k < finalPosition[to]; ++k)
            if (drop.builtChain[finalFlops[chain][k]] >= 0) return false;
        return true;
    };

    std::vector<PlanChange> perChain(n);
    for (int c = 0; c < n; ++c) perChain[c].chain = c;
    auto byName = [](const auto& a, const auto& b) { return a.inst < b.inst; };

    // flops
    long matched = 0, survivors = 0, kept = 0, balanceMoves = 0;
    std::map<std::string, long> goneBy;
    for (const PreviousFlop& flop : drop.flops) {
        if (flop.inst >= 0) ++matched;
        if (flop.state == PreviousState::Gone) {
            plan.gone.push_back({flop.name, flop.chain, flop.gone});
            ++goneBy[flop.gone];
            ++perChain[flop.chain].gone;
        }
        if (flop.state != PreviousState::Survivor) continue;
        ++survivors;
        int now = finalChain[flop.inst];
        plan.survivors.push_back({flop.name, flop.chain, now});
        if (now == flop.chain) {
            ++kept;
            ++perChain[now].survivorsKept;
        } else if (now >= 0) {
            ++perChain[flop.chain].movedOut;
            ++perChain[now].movedIn;
        }
        if (!second) continue;

        // Pass 2 applies no balance rule. The chains as built also hold pass 1's wire moves, so
        // a survivor off its previous chain there is no balance move of this pass.
        int built = drop.builtChain[flop.inst];
        if (built >= 0 && now != built) {
            auto swap = drop.swaps.find(flop.inst);
            BreakReason reason = swap == drop.swaps.end() ? BreakReason::Wire : swap->second;
            plan.moved.push_back({flop.name, built, now, breakName(reason)});
        }
    }
    if (!second) {
        plan.moved = drop.balance;
        balanceMoves = static_cast<long>(std::count_if(drop.balance.begin(), drop.balance.end(),
                                                       [](const PlanMoved& move) { return move.reason == "balance"; }));
    }

    long classes = 0;
    for (int inst : chainable) {
        int f = drop.previousOf[inst];
        if (f >= 0 && drop.flops[f].state == PreviousState::Survivor) continue;
        bool changed = f >= 0;
        classes += changed ? 1 : 0;
        plan.added.push_back({snap.insts[inst].name, finalChain[inst], changed ? "class" : "new"});
        if (finalChain[inst] >= 0) ++perChain[finalChain[inst]].added;
    }

    // a hop with a flop moved by the balance rule is broken for balance, else for wire
    auto movedReason = [&](int a, int b) {
        for (int inst : {a, b}) {
            if (finalChain[inst] == drop.flops[drop.previousOf[inst]].chain) continue;
            auto found = drop.movedFor.find(inst);
            if (found == drop.movedFor.end() || found->second == "balance") return std::string("balance");
        }
        return std::string("wire");
    };

    // hops
    long hopsPrevious = 0, hopsSurvivors = 0, hopsKept = 0, keptBefore = 0, rejoined = 0;
    std::map<std::string, long> brokenBy;
    for (int c = 0; c < n; ++c) {
        const std::vector<int>& list = drop.chains[c];
        for (size_t k = 0; k + 1 < list.size(); ++k) {
            ++hopsPrevious;
            const PreviousFlop& a = drop.flops[list[k]];
            const PreviousFlop& b = drop.flops[list[k + 1]];
            bool both = a.state == PreviousState::Survivor && b.state == PreviousState::Survivor;
            if (both) {
                ++hopsSurvivors;
                ++perChain[c].hopsSurvivors;
            }
            std::uint64_t key = both ? hopKey(a.inst, b.inst) : 0;
            bool keptAsBuilt = second && both && drop.keptBefore.count(key);
            keptBefore += keptAsBuilt ? 1 : 0;
            if (both && finalNext[a.inst] == b.inst) {
                ++hopsKept;
                ++perChain[c].hopsKept;
                // a hop that the chains as built had broken and this round joined again
                if (second && !keptAsBuilt) ++rejoined;
                continue;
            }

            std::string reason;
            if (second) {
                if (!keptAsBuilt) continue;
                reason = newBetween(a.inst, b.inst) ? "added" : secondReason(key);
            } else if (a.state == PreviousState::Gone || b.state == PreviousState::Gone) {
                reason = "gone";
            } else if (a.state == PreviousState::Class || b.state == PreviousState::Class) {
                reason = "class";
            } else {
                auto exempt = drop.exempt.find(key);
                std::string between = insertedBetween(a.inst, b.inst, finalChain, finalPosition, finalFlops);
                if (drop.classBreaks.count(key)) reason = "class";
                else if (finalChain[a.inst] != a.chain || finalChain[b.inst] != b.chain) reason = movedReason(a.inst, b.inst);
                else if (!between.empty()) reason = between;
                else if (exempt != drop.exempt.end()) reason = exempt->second;
                else reason = "wire";
            }
            plan.broken.push_back({c, a.name, b.name, reason});
            ++brokenBy[reason];
        }
    }

    std::sort(plan.survivors.begin(), plan.survivors.end(), byName);
    std::sort(plan.moved.begin(), plan.moved.end(), byName);
    std::sort(plan.added.begin(), plan.added.end(), byName);
    std::sort(plan.gone.begin(), plan.gone.end(), byName);
    plan.changes = perChain;

    auto& s = plan.stats;
    s.push_back({"change_previous_flops", std::to_string(drop.flops.size())});
    s.push_back({"change_matched", std::to_string(matched)});
    s.push_back({"change_survivors", std::to_string(survivors)});
    s.push_back({"change_survivors_kept", std::to_string(kept)});
    s.push_back({"change_balance_moves", std::to_string(balanceMoves)});
    s.push_back({"change_balance_minimum", std::to_string(drop.balanceMinimum)});
    s.push_back({"change_moves", std::to_string(static_cast<long>(plan.moved.size()) - (second ? 0 : balanceMoves))});
    s.push_back({"change_added", std::to_string(plan.added.size())});
    s.push_back({"change_class", std::to_string(classes)});
    s.push_back({"change_gone_not_found", std::to_string(goneBy["not_found"])});
    for (Reason r : {Reason::Synchronizer, Reason::DontTouch, Reason::NoScanCell, Reason::ClockUncontrolled,
                     Reason::ShiftUncontrolled, Reason::Excluded})
        s.push_back({std::string("change_gone_") + reasonCode(r), std::to_string(goneBy[reasonCode(r)])});
    s.push_back({"change_hops_previous", std::to_string(hopsPrevious)});
    s.push_back({"change_hops_survivors", std::to_string(hopsSurvivors)});
    s.push_back({"change_hops_kept", std::to_string(hopsKept)});
    if (second) s.push_back({"change_hops_kept_before", std::to_string(keptBefore)});
    if (second) s.push_back({"change_hops_rejoined", std::to_string(rejoined)});
    for (const char* reason : {"gone", "class", "balance", "added", "limit", "slack", "wire", "hold"})
        s.push_back({std::string("change_broken_") + reason, std::to_string(brokenBy[reason])});
    s.push_back({"change_cost_um", compact(drop.changeCost)});
    if (!second) s.push_back({"change_move_cost_um", compact(drop.moveCost)});
}

}  // namespace detail
}  // namespace alnasl
