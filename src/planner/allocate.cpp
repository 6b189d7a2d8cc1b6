#include "allocate.h"

#include <limits>

namespace alnasl {

std::vector<int> chainCounts(const std::vector<GroupSize>& groups, int chains) {
    std::vector<int> counts(groups.size(), 1);
    int left = chains - static_cast<int>(groups.size());
    auto ceilDiv = [](long a, long b) { return (a + b - 1) / b; };
    for (; left > 0; --left) {
        int best = -1;
        for (size_t g = 0; g < groups.size(); ++g) {
            if (groups[g].flops <= counts[g]) continue;
            if (best < 0) {
                best = static_cast<int>(g);
                continue;
            }
            long here = ceilDiv(groups[g].flops, counts[g]);
            long there = ceilDiv(groups[best].flops, counts[best]);
            if (here != there) {
                if (here > there) best = static_cast<int>(g);
            } else if (groups[g].flops != groups[best].flops) {
                if (groups[g].flops > groups[best].flops) best = static_cast<int>(g);
            } else if (groups[g].firstClass < groups[best].firstClass) {
                best = static_cast<int>(g);
            }
        }
        if (best < 0) break;
        ++counts[best];
    }
    return counts;
}

std::vector<long> chainLengths(long flops, int chains) {
    std::vector<long> lengths(chains, flops / chains);
    for (long i = 0; i < flops % chains; ++i) ++lengths[i];
    return lengths;
}

std::vector<CutPiece> cutClasses(const std::vector<long>& classFlops, const std::vector<long>& lengths) {
    std::vector<CutPiece> pieces;
    size_t chain = 0;
    long room = lengths.empty() ? 0 : lengths[0];
    for (size_t cls = 0; cls < classFlops.size(); ++cls) {
        long left = classFlops[cls];
        while (left > 0 && chain < lengths.size()) {
            if (room == 0) {
                ++chain;
                if (chain >= lengths.size()) break;
                room = lengths[chain];
                continue;
            }
            long take = left < room ? left : room;
            pieces.push_back({static_cast<int>(chain), static_cast<int>(cls), take});
            left -= take;
            room -= take;
        }
    }
    return pieces;
}

// Hungarian method with row and column potentials, one row added at a time
std::vector<int> assignRows(const std::vector<std::vector<long long>>& cost) {
    int n = static_cast<int>(cost.size());
    const long long infinite = std::numeric_limits<long long>::max() / 4;
    std::vector<long long> rowPotential(n + 1, 0), columnPotential(n + 1, 0);
    std::vector<int> rowOf(n + 1, 0), way(n + 1, 0);
    for (int row = 1; row <= n; ++row) {
        rowOf[0] = row;
        int column = 0;
        std::vector<long long> least(n + 1, infinite);
        std::vector<char> used(n + 1, 0);
        do {
            used[column] = 1;
            int current = rowOf[column], next = 0;
            long long delta = infinite;
            for (int j = 1; j <= n; ++j) {
                if (used[j]) continue;
                long long reduced = cost[current - 1][j - 1] - rowPotential[current] - columnPotential[j];
                if (reduced < least[j]) {
                    least[j] = reduced;
                    way[j] = column;
                }
                if (least[j] < delta) {
                    delta = least[j];
                    next = j;
                }
            }
            for (int j = 0; j <= n; ++j) {
                if (used[j]) {
                    rowPotential[rowOf[j]] += delta;
                    columnPotential[j] -= delta;
                } else {
                    least[j] -= delta;
                }
            }
            column = next;
        } while (rowOf[column] != 0);
        do {
            int previous = way[column];
            rowOf[column] = rowOf[previous];
            column = previous;
        } while (column != 0);
    }
    std::vector<int> result(n, -1);
    for (int j = 1; j <= n; ++j) result[rowOf[j] - 1] = j - 1;
    return result;
}

}  // namespace alnasl
