#include "allocate.h"
#include "check.h"
#include "hold.h"

using namespace alnasl;

int main() {
    // three domains kept apart on 16 chains
    std::vector<GroupSize> groups = {{5000, "clk_core/rise"}, {2010, "clk_tx/rise"}, {1990, "clk_rx/rise"}};
    std::vector<int> counts = chainCounts(groups, 16);
    CHECK_EQ(counts[0], 8);
    CHECK_EQ(counts[1], 4);
    CHECK_EQ(counts[2], 4);
    CHECK_EQ(chainLengths(5000, 8)[0], 625);
    CHECK_EQ(chainLengths(2010, 4)[0], 503);
    CHECK_EQ(chainLengths(1990, 4)[0], 498);
    CHECK_EQ(chainLengths(1990, 4)[3], 497);

    // every class in one group
    std::vector<long> all = chainLengths(9000, 16);
    CHECK_EQ(all[0], 563);
    CHECK_EQ(all[7], 563);
    CHECK_EQ(all[8], 562);

    // a group never takes more chains than flops
    std::vector<int> small = chainCounts({{2, "a/rise"}, {100, "b/rise"}}, 10);
    CHECK_EQ(small[0], 1);
    CHECK_EQ(small[1], 9);

    // cut of classes end to end
    std::vector<CutPiece> cut = cutClasses({5, 7, 3}, {5, 5, 5});
    CHECK_EQ(cut.size(), 4u);
    CHECK(cut[0].chain == 0 && cut[0].cls == 0 && cut[0].count == 5);
    CHECK(cut[1].chain == 1 && cut[1].cls == 1 && cut[1].count == 5);
    CHECK(cut[2].chain == 2 && cut[2].cls == 1 && cut[2].count == 2);
    CHECK(cut[3].chain == 2 && cut[3].cls == 2 && cut[3].count == 3);

    // port pairs: the cheapest assignment, not the greedy one
    std::vector<std::vector<long long>> pairCost = {{1, 2, 9}, {2, 10, 9}, {9, 9, 1}};
    std::vector<int> pairOf = assignRows(pairCost);
    CHECK_EQ(pairOf[0], 1);
    CHECK_EQ(pairOf[1], 0);
    CHECK_EQ(pairOf[2], 2);
    std::vector<std::vector<long long>> reversed = {{9, 5, 1}, {5, 1, 5}, {1, 5, 9}};
    pairOf = assignRows(reversed);
    CHECK(pairOf[0] == 2 && pairOf[1] == 1 && pairOf[2] == 0);
    CHECK_EQ(assignRows({{7}})[0], 0);

    // hold edges
    double period = 10000;
    HoldInputs in;
    in.period = period;
    in.launcher = flopEdges(false, period);
    in.capturer = flopEdges(false, period);
    in.launchArrival = 300;
    in.clockToOutput = 45;
    in.captureArrival = 380;
    in.holdTime = 5;
    CHECK_NEAR(holdSlack(in), -40, 1e-6);

    in.launcher = flopEdges(true, period);  // fall into rise gains half a period
    CHECK_NEAR(holdSlack(in), 4960, 1e-6);

    in.launcher = flopEdges(true, period);  // fall into fall
    in.capturer = flopEdges(true, period);
    CHECK_NEAR(holdSlack(in), -40, 1e-6);

    // a DLLx1 on a rise clock opens on the falling edge and closes on the rising one
    in.launcher = latchEdges(true, period);
    in.capturer = flopEdges(false, period);
    in.launchArrival = 310;
    in.captureArrival = 610;
    CHECK_NEAR(holdSlack(in), 5000 + 310 + 45 - 610 - 5, 1e-6);

    // a rise flop into that latch is checked at the closing edge
    in.launcher = flopEdges(false, period);
    in.capturer = latchEdges(true, period);
    in.launchArrival = 300;
    in.captureArrival = 310;
    CHECK_NEAR(holdSlack(in), 300 + 45 - 310 - 5, 1e-6);
    return check::finish("planner_internal_allocate");
}
