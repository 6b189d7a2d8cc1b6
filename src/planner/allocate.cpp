#include "allocate.h"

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

}  // namespace alnasl
