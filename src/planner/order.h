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
    std::vector<std::vector<int>> neighbours_;
    std::vector<int> pos_;

    void buildNeighbours(const Path& path);
    double twoOpt(Path& path);
    double orOpt(Path& path);
};

}  // namespace alnasl
