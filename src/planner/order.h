#pragma once

#include <functional>
#include <vector>

#include "layout.h"

namespace alnasl {

// A chain as a path: seq[0] and seq.back() are the port ends, and each piece holds a
// fixed range of positions in between. Node numbers index points.
struct Path {
    std::vector<int> seq;
    std::vector<std::pair<int, int>> pieces;  // [begin, end) positions in seq
};

using CostFn = std::function<double(int, int)>;

class PathOptimizer {
public:
    PathOptimizer(const std::vector<Point>& points, CostFn cost) : points_(points), cost_(std::move(cost)) {}

    // A cost that depends on the direction of a hop, added to the symmetric one. The moves then
    // also charge the hops inside every run that they reverse.
    void setDirected(CostFn extra) { extra_ = std::move(extra); }

    // fills each piece's positions by nearest neighbour from the end before it
    void construct(Path& path, const std::vector<std::vector<int>>& pieceNodes) const;

    // fills each piece by a serpentine over bands along the port edge, an even number of
    // them, so that the piece leaves and returns to the port side
    void constructSerpentine(Path& path, const std::vector<std::vector<int>>& pieceNodes, const PortEdge& edge) const;

    // 2-opt and Or-opt inside pieces until nothing is gained; returns the total saving
    double improve(Path& path, int rounds = 30);

    double pathCost(const Path& path) const;

private:
    const std::vector<Point>& points_;
    CostFn cost_;
    CostFn extra_;
    std::vector<std::vector<int>> neighbours_;
    std::vector<int> pos_;
    std::vector<double> forward_;   // prefix sums of extra_ along the path, and against it
    std::vector<double> backward_;

    double hop(int a, int b) const { return extra_ ? cost_(a, b) + extra_(a, b) : cost_(a, b); }
    void sumDirected(const Path& path, int from);
    double reversalGain(int from, int to) const;

    void buildNeighbours(const Path& path);
    double twoOpt(Path& path);
    double orOpt(Path& path);
};

}  // namespace alnasl
