#pragma once

#include <string>
#include <vector>

namespace alnasl {

struct GroupSize {
    long flops = 0;
    std::string firstClass;  // for ties
};

// Chains per mixing group: one each, then every further chain to the group with the
// largest ceil(flops / chains).
std::vector<int> chainCounts(const std::vector<GroupSize>& groups, int chains);

// Lengths of a group's chains in port order: the first flops mod chains take the ceiling.
std::vector<long> chainLengths(long flops, int chains);

struct CutPiece {
    int chain = 0;  // position within the group's chains, in port order
    int cls = 0;    // position within the class sequence
    long count = 0;
};

// Lays the classes end to end and cuts them into the chain lengths.
std::vector<CutPiece> cutClasses(const std::vector<long>& classFlops, const std::vector<long>& lengths);

// Minimum-cost assignment on a square matrix: result[row] is the column of that row.
std::vector<int> assignRows(const std::vector<std::vector<long long>>& cost);

}  // namespace alnasl
