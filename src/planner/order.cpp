#include "order.h"

#include <algorithm>
#include <cmath>

namespace alnasl {

namespace {
constexpr double kGain = 0.01;
constexpr size_t kNeighbours = 10;
constexpr double kBandSpacings = 1.7;  // band width in mean flop spacings
}  // namespace

void PathOptimizer::construct(Path& path, const std::vector<std::vector<int>>& pieceNodes) const {
    for (size_t p = 0; p < path.pieces.size(); ++p) {
        auto [begin, end] = path.pieces[p];
        std::vector<int> left = pieceNodes[p];
        int current = path.seq[begin - 1];
        for (int position = begin; position < end; ++position) {
            size_t best = 0;
            double bestDistance = 1e300;
            for (size_t k = 0; k < left.size(); ++k) {
                double d = manhattan(points_[current], points_[left[k]]);
                if (d < bestDistance) {
                    bestDistance = d;
                    best = k;
                }
            }
            current = left[best];
            path.seq[position] = current;
            left.erase(left.begin() + static_cast<long>(best));
        }
    }
}

void PathOptimizer::constructSerpentine(Path& path, const std::vector<std::vector<int>>& pieceNodes,
                                        const PortEdge& edge) const {
    bool awayAscending = edge.side == 'S' || edge.side == 'W';
    for (size_t p = 0; p < path.pieces.size(); ++p) {
        auto [begin, end] = path.pieces[p];
        const std::vector<int>& nodes = pieceNodes[p];
        if (nodes.empty()) continue;
        double a0 = 1e300, a1 = -1e300, c0 = 1e300, c1 = -1e300;
        for (int node : nodes) {
            a0 = std::min(a0, edge.axis(points_[node]));
            a1 = std::max(a1, edge.axis(points_[node]));
            c0 = std::min(c0, edge.across(points_[node]));
            c1 = std::max(c1, edge.across(points_[node]));
        }
        double width = std::max(a1 - a0, 1.0), height = std::max(c1 - c0, 1.0);
        double spacing = std::sqrt(width * height / double(nodes.size()));
        int bands = 2 * std::max(1, int(std::lround(width / (2 * kBandSpacings * spacing))));
        double entry = edge.axis(points_[path.seq[begin - 1]]);
        bool fromLow = std::fabs(entry - a0) <= std::fabs(entry - a1);

        struct Key {
            int band;
            double across;
            double axis;
            int node;
        };
        std::vector<Key> keys;
        for (int node : nodes) {
            double axis = edge.axis(points_[node]);
            int band = std::min(bands - 1, int((axis - a0) / width * bands));
            if (!fromLow) band = bands - 1 - band;
            bool away = (band % 2 == 0) == awayAscending;
            double across = edge.across(points_[node]);
            keys.push_back({band, away ? across : -across, fromLow ? axis : -axis, node});
        }
        std::sort(keys.begin(), keys.end(), [](const Key& x, const Key& y) {
            if (x.band != y.band) return x.band < y.band;
            if (x.across != y.across) return x.across < y.across;
            if (x.axis != y.axis) return x.axis < y.axis;
            return x.node < y.node;
        });
        for (size_t k = 0; k < keys.size(); ++k) path.seq[begin + static_cast<int>(k)] = keys[k].node;
    }
}

double PathOptimizer::pathCost(const Path& path) const {
    double total = 0;
    for (size_t i = 0; i + 1 < path.seq.size(); ++i) total += hop(path.seq[i], path.seq[i + 1]);
    return total;
}

// forward_[k] and backward_[k] sum the directed cost of the hops before position k, taken along
// the path and against it, from position from on
void PathOptimizer::sumDirected(const Path& path, int from) {
    const std::vector<int>& s = path.seq;
    forward_.resize(s.size());
    backward_.resize(s.size());
    if (from <= 0) {
        forward_[0] = backward_[0] = 0;
        from = 0;
    }
    for (size_t k = static_cast<size_t>(from); k + 1 < s.size(); ++k) {
        forward_[k + 1] = forward_[k] + extra_(s[k], s[k + 1]);
        backward_[k + 1] = backward_[k] + extra_(s[k + 1], s[k]);
    }
}

// Saving of the directed cost when the run at positions from..to is reversed
double PathOptimizer::reversalGain(int from, int to) const {
    return (forward_[to] - forward_[from]) - (backward_[to] - backward_[from]);
}

void PathOptimizer::buildNeighbours(const Path& path) {
    int maxNode = 0;
    for (int node : path.seq) maxNode = std::max(maxNode, node);
    neighbours_.assign(maxNode + 1, {});
    pos_.assign(maxNode + 1, -1);
    for (size_t i = 0; i < path.seq.size(); ++i) pos_[path.seq[i]] = static_cast<int>(i);
    for (auto [begin, end] : path.pieces) {
        std::vector<std::pair<double, int>> order;
        for (int i = begin; i < end; ++i) {
            int node = path.seq[i];
            order.clear();
            for (int j = begin; j < end; ++j)
                if (j != i) order.push_back({manhattan(points_[node], points_[path.seq[j]]), path.seq[j]});
            size_t keep = std::min(kNeighbours, order.size());
            std::partial_sort(order.begin(), order.begin() + static_cast<long>(keep), order.end());
            for (size_t k = 0; k < keep; ++k) neighbours_[node].push_back(order[k].second);
        }
    }
}

double PathOptimizer::twoOpt(Path& path) {
    std::vector<int>& s = path.seq;
    double saved = 0;
    if (extra_) sumDirected(path, 0);
    bool again = true;
    while (again) {
        again = false;
        for (auto [begin, end] : path.pieces) {
            for (int i = begin; i < end; ++i) {
                int u = s[i];
                // the piece's own ends are candidates too, so that its first and last
                // flops can change
                std::vector<int> candidates = neighbours_[u];
                candidates.push_back(s[begin]);
                candidates.push_back(s[end - 1]);
                for (int v : candidates) {
                    if (v == u) continue;
                    int j = pos_[v];
                    int from, to;  // reverse s[from..to]
                    double gain;
                    if (j > i) {
                        from = i + 1;
                        to = j;
                        gain = hop(u, s[i + 1]) + hop(v, s[j + 1]) - hop(u, v) - hop(s[i + 1], s[j + 1]);
                    } else {
                        from = j;
                        to = i - 1;
                        if (to <= from) continue;
                        gain = hop(s[j - 1], v) + hop(s[i - 1], u) - hop(s[j - 1], s[i - 1]) - hop(v, u);
                    }
                    if (to <= from) continue;
                    if (extra_) gain += reversalGain(from, to);
                    if (gain <= kGain) continue;
                    std::reverse(s.begin() + from, s.begin() + to + 1);
                    for (int k = from; k <= to; ++k) pos_[s[k]] = k;
                    if (extra_) sumDirected(path, from - 1);
                    saved += gain;
                    again = true;
                    u = s[i];
                }
            }
        }
    }
    return saved;
}

double PathOptimizer::orOpt(Path& path) {
    std::vector<int>& s = path.seq;
    double saved = 0;
    for (auto [begin, end] : path.pieces) {
        for (int length = 1; length <= 3; ++length) {
            for (int start = begin; start + length <= end; ++start) {
                int first = s[start], last = s[start + length - 1];
                int before = s[start - 1], after = s[start + length];
                double removal = hop(before, first) + hop(last, after) - hop(before, after);
                if (removal <= kGain) continue;
                // the hops inside a run that goes in reversed
                double turned = 0;
                if (extra_)
                    for (int k = start; k + 1 < start + length; ++k) turned += extra_(s[k + 1], s[k]) - extra_(s[k], s[k + 1]);
                double bestGain = kGain;
                int bestK = -1;
                bool bestReversed = false;
                for (int end1 : {first, last}) {
                    for (int v : neighbours_[end1]) {
                        for (int k : {pos_[v], pos_[v] - 1}) {
                            // insert between s[k] and s[k+1], both outside the run
                            if (k < begin - 1 || k > end - 1) continue;
                            if (k >= start - 1 && k <= start + length - 1) continue;
                            int x = s[k], y = s[k + 1];
                            double forward = hop(x, first) + hop(last, y) - hop(x, y);
                            double backward = hop(x, last) + hop(first, y) - hop(x, y) + turned;
                            double gain = removal - std::min(forward, backward);
                            if (gain > bestGain) {
                                bestGain = gain;
                                bestK = k;
                                bestReversed = backward < forward;
                            }
                        }
                    }
                }
                if (bestK < 0) continue;
                std::vector<int> run(s.begin() + start, s.begin() + start + length);
                if (bestReversed) std::reverse(run.begin(), run.end());
                s.erase(s.begin() + start, s.begin() + start + length);
                int insertAt = bestK < start ? bestK + 1 : bestK + 1 - length;
                s.insert(s.begin() + insertAt, run.begin(), run.end());
                int low = std::min(start, insertAt), high = std::max(start + length, insertAt + length);
                for (int k = low; k < high; ++k) pos_[s[k]] = k;
                saved += bestGain;
            }
        }
    }
    return saved;
}

double PathOptimizer::improve(Path& path, int rounds) {
    buildNeighbours(path);
    double saved = 0;
    for (int round = 0; round < rounds; ++round) {
        double gain = twoOpt(path);
        gain += orOpt(path);
        saved += gain;
        if (gain <= kGain) break;
    }
    return saved;
}

}  // namespace alnasl
