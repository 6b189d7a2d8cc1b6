#include <string>
#include <vector>

#include "check.h"
#include "error.h"
#include "library.h"
#include "plan.h"
#include "planner.h"
#include "snapshot.h"

using namespace alnasl;

namespace {

struct Flop {
    std::string name;
    std::string master;  // SDFHx1 or SDFLx1
    long x;
    long y;
    double arrival;
};

// One chain after the tree, in the given order, with every element timed.
std::string cts(const std::vector<Flop>& flops, bool withArrivals = true, bool withHolds = true) {
    std::string text = kLibrary;
    text.replace(text.find("stage place"), 11, "stage cts");
    text += "port clk input 75000 0 clk\nport scan_en input 60000 0 scan_en\n";
    text += "port scan_in[0] input 0 0 scan_in[0]\nport scan_out[0] output 120000 0 -\n";
    std::string clock = "net clk clock @ clk", enable = "net scan_en scan @ scan_en";
    std::string previous = "scan_in[0]";
    std::string previousDriver = "@ scan_in[0]";
    for (const Flop& f : flops) {
        text += "inst " + f.name + " " + f.master + "_ASAP7_75t_R " + std::to_string(f.x) + " " + std::to_string(f.y) + " R0 placed\n";
        clock += " " + f.name + " CLK";
        enable += " " + f.name + " SE";
        text += "net " + previous + " scan " + previousDriver + " " + f.name + " SI\n";
        previous = f.name + "_q";
        previousDriver = f.name + " QN";
    }
    text += "net " + previous + " scan " + previousDriver + " @ scan_out[0]\n";
    text.replace(text.find("port scan_out[0] output 120000 0 -"), 34, "port scan_out[0] output 120000 0 " + previous);
    text += clock + "\n" + enable + "\n";
    text += "clock clk 800 clk\nspec chains 1\nspec scan_in scan_in[0]\nspec scan_out scan_out[0]\n";
    text += "spec scan_enable scan_en\nspec shift_period 10000\nspec mix_all\n";
    text += "chain 0 scan_in[0] scan_out[0]\n";
    for (const Flop& f : flops) {
        text += "elem 0 " + f.name + " SI QN 1\n";
        if (withArrivals) text += "arrival " + f.name + " CLK " + std::to_string(f.arrival) + " " + std::to_string(f.arrival * 1.6) + "\n";
        text += "clk2q " + f.name + " 45 90\n";
        if (withHolds) text += "hold " + f.name + " SI 5\n";
        text += "setup " + f.name + " SI 40\n";
    }
    return text;
}

std::string errorOf(const std::string& text) {
    try {
        makePlan(parseSnapshot(text));
    } catch (const PlanError& e) {
        return e.what();
    }
    return "";
}

// Puts the flops of cts() on a small tree: the port drives a trunk buffer, whose net feeds
// one buffer per leaf. leaves[i] is the leaf of the i-th flop. Every net gets a clocknet line
// and every flop an arrival_late line, its early arrival plus 30 ps.
std::string tree(std::string text, const std::vector<Flop>& flops, const std::vector<int>& leaves, double trunkSpread,
                 double leafSpread) {
    size_t at = text.find("net clk clock @ clk");
    text.erase(at, text.find('\n', at) - at + 1);
    text += "inst cb_trunk BUFx2_ASAP7_75t_R 40000 30000 R0 placed\n";
    text += "net clk clock @ clk cb_trunk A\nclocknet clk 0 0\n";
    std::string trunk = "net clk_trunk clock cb_trunk Y";
    int count = 0;
    for (int leaf : leaves) count = std::max(count, leaf + 1);
    for (int leaf = 0; leaf < count; ++leaf) {
        std::string name = "cb_leaf" + std::to_string(leaf);
        text += "inst " + name + " BUFx2_ASAP7_75t_R " + std::to_string(30000 + 2000 * leaf) + " 20000 R0 placed\n";
        trunk += " " + name + " A";
        std::string net = "net clk_leaf" + std::to_string(leaf) + " clock " + name + " Y";
        for (size_t i = 0; i < flops.size(); ++i)
            if (leaves[i] == leaf) net += " " + flops[i].name + " CLK";
        text += net + "\n";
        text += "clocknet clk_leaf" + std::to_string(leaf) + " 280 " + std::to_string(280 + leafSpread) + "\n";
    }
    text += trunk + "\n";
    text += "clocknet clk_trunk 100 " + std::to_string(100 + trunkSpread) + "\n";
    for (const Flop& f : flops) text += "arrival_late " + f.name + " CLK " + std::to_string(f.arrival + 30) + "\n";
    return text;
}

bool has(const std::string& text, const std::string& line) { return text.find(line) != std::string::npos; }

std::string lineStarting(const std::string& text, const std::string& start) {
    size_t at = text.find("\n" + start);
    if (at == std::string::npos) return "";
    return text.substr(at + 1, text.find('\n', at + 1) - at - 1);
}

double hopSlack(const std::string& plan, const std::string& hop) {
    std::string line = lineStarting(plan, hop);
    if (line.empty()) return -1e9;
    return std::stod(line.substr(line.rfind(' ') + 1));
}

}  // namespace

int main() {
    // three flops in one spot: the late one goes first, so that no hop needs a delay cell
    {
        std::string plan = formatPlan(makePlan(parseSnapshot(cts({{"f0", "SDFHx1", 50000, 20000, 300},
                                                                {"f1", "SDFHx1", 50500, 20000, 500},
                                                                {"f2", "SDFHx1", 51000, 20000, 300}}))));
        CHECK(has(plan, "pass 2\n"));
        CHECK(has(plan, "chain 0 scan_in[0] scan_out[0]\nelem 0 f1 SI QN 1 clk/rise\n"));
        CHECK(has(plan, "stat hold_cells 0\n"));
        CHECK(!has(plan, "cell scan_hold"));
    }

    // far apart, the order stays and the short hop gets a delay cell beside its capture
    {
        std::string text = cts({{"f0", "SDFHx1", 10000, 5000, 300}, {"f1", "SDFHx1", 70000, 5000, 380}});
        text.replace(text.find("port scan_out[0] output 120000"), 30, "port scan_out[0] output 80000 ");
        std::string plan = formatPlan(makePlan(parseSnapshot(text)));
        CHECK(has(plan, "elem 0 f0 SI QN 1 clk/rise\nelem 0 f1 SI QN 1 clk/rise\n"));
        // 300 + 45 + 15.7 of wire - (380 + 5) = -24.3 ps, 44.3 ps short of the 20 ps target,
        // which one HB4xp67 (45 ps) covers
        std::string hop = lineStarting(plan, "hop 0 f0 QN f1 SI");
        CHECK(!hop.empty());
        CHECK(has(plan, "cell scan_hold_0_1 HB4xp67_ASAP7_75t_R 69514 5000 hold\n"));
        CHECK(has(plan, "connect scan_hold_0_1 A f0_q\n"));
        CHECK(has(plan, "connect f1 SI scan_net_hold_0_1\n"));
        double slack = std::stod(hop.substr(hop.rfind(' ') + 1));
        CHECK(slack >= 20 && slack < 22);
        CHECK(has(plan, "stat hold_cells 1\n"));
    }

    // a fall flop into a rise flop has half the shift period
    {
        std::string plan = formatPlan(makePlan(parseSnapshot(cts({{"f0", "SDFLx1", 10000, 5000, 300},
                                                                {"f1", "SDFHx1", 12000, 5000, 600}}))));
        std::string hop = lineStarting(plan, "hop 0 f0 QN f1 SI");
        double slack = std::stod(hop.substr(hop.rfind(' ') + 1));
        CHECK(slack > 4700 && slack < 4800);
        CHECK(!has(plan, "cell scan_hold"));
    }

    // a measured hold slack below the prediction sizes a delay cell to the measured deficit
    std::vector<Flop> near = {{"f0", "SDFHx1", 10000, 5000, 300}, {"f1", "SDFHx1", 12000, 5000, 300}};
    {
        // predicted 300 + 45 + wire - (300 + 5) = 40 ps, so no cell
        std::string plan = formatPlan(makePlan(parseSnapshot(cts(near))));
        CHECK(!has(plan, "cell scan_hold"));

        // measured 12 ps, 8 ps short of the target: the smallest cell that covers it is one HB1xp67
        // (20 ps, 0.073 um2, where a BUFx2 gives 11 ps for 0.087 um2), so 32 ps
        plan = formatPlan(makePlan(parseSnapshot(cts(near) + "measured f1 SI 12 4900\n")));
        CHECK(has(plan, "cell scan_hold_0_1 HB1xp67_ASAP7_75t_R "));
        CHECK(has(plan, "connect f1 SI scan_net_hold_0_1\n"));
        CHECK(has(lineStarting(plan, "hop 0 f0 QN f1 SI"), " 32.0"));
        CHECK(has(plan, "stat worst_hold_slack_ps 32.0\n"));

        // a measured setup slack of 10 ps leaves no room for the cell's 45 ps at the slow corner
        plan = formatPlan(makePlan(parseSnapshot(cts(near) + "measured f1 SI 12 10\n")));
        CHECK(!has(plan, "cell scan_hold"));
        CHECK(has(lineStarting(plan, "hop 0 f0 QN f1 SI"), " 12.0"));

        // a hold figure of "-" leaves the prediction alone
        plan = formatPlan(makePlan(parseSnapshot(cts(near) + "measured f1 SI - 4900\n")));
        CHECK(!has(plan, "cell scan_hold"));
    }

    // a delay cell as built that measures short is replaced by a longer one
    {
        std::string text = cts(near);
        text.replace(text.find("net f0_q scan f0 QN f1 SI"), 25,
                     "net f0_q scan f0 QN scan_hold_0_1 A\nnet scan_net_hold_0_1 scan scan_hold_0_1 Y f1 SI");
        text += "inst scan_hold_0_1 HB1xp67_ASAP7_75t_R 11500 5000 R0 placed\n";

        // predicted 40 + 20 ps of the HB1xp67, so the cell is not needed and goes
        std::string plan = formatPlan(makePlan(parseSnapshot(text)));
        CHECK(has(plan, "remove scan_hold_0_1\n"));
        CHECK(!has(plan, "cell scan_hold"));

        // measured 15 ps with the cell: -5 ps without it, 25 ps short, so one HB4xp67 (45 ps)
        plan = formatPlan(makePlan(parseSnapshot(text + "measured f1 SI 15 4900\n")));
        CHECK(has(plan, "remove scan_hold_0_1\n"));
        CHECK(has(plan, "cell scan_hold_0_2 HB4xp67_ASAP7_75t_R "));
        CHECK(has(lineStarting(plan, "hop 0 f0 QN f1 SI"), " 40.0"));

        // measured 25 ps with the cell: the cell is needed and enough, so it stays
        plan = formatPlan(makePlan(parseSnapshot(text + "measured f1 SI 25 4900\n")));
        CHECK(!has(plan, "remove scan_hold_0_1"));
        CHECK(!has(plan, "cell scan_hold"));
        CHECK(has(lineStarting(plan, "hop 0 f0 QN f1 SI"), " 25.0"));
    }

    // a round with measured slack keeps the order as built and corrects every hop
    {
        std::vector<Flop> three = {{"f0", "SDFHx1", 50000, 20000, 300},
                                   {"f2", "SDFHx1", 51000, 20000, 300},
                                   {"f1", "SDFHx1", 50500, 20000, 500}};
        std::string plain = formatPlan(makePlan(parseSnapshot(cts(three))));
        std::string measured =
            formatPlan(makePlan(parseSnapshot(cts(three) + "measured f1 SI -90 4900\nmeasured f2 SI -90 4900\n")));
        CHECK(plain != measured);
        size_t f0 = measured.find("elem 0 f0 "), f2 = measured.find("elem 0 f2 "), f1 = measured.find("elem 0 f1 ");
        CHECK(f0 != std::string::npos && f2 != std::string::npos && f1 != std::string::npos);
        CHECK(f0 < f2 && f2 < f1);
        CHECK(has(measured, "cell scan_hold_0_"));
    }

    // measured lines are checked
    {
        std::string text = cts(near);
        CHECK(has(errorOf(text + "measured f1 SI 12\n"), "bad snapshot or plan"));
        CHECK(has(errorOf(text + "measured f9 SI 12 4900\n"), "unknown instance 'f9'"));
        CHECK(has(errorOf(text + "measured f1 SI 12 4900\nmeasured f1 SI 13 4900\n"), "a second 'measured' line"));
        std::string place = text;
        place.replace(place.find("stage cts"), 9, "stage place");
        place.erase(place.find("chain 0 scan_in[0]"));
        place += "measured f1 SI 12 4900\n";
        CHECK(has(errorOf(place), "measured lines belong to stage cts"));
    }

    // Capture on its late arrival less the spread at the deepest shared clock net. One leaf
    // keeps its whole 28 ps spread, so 300 + 45 + d - (330 - 28 + 5) is 2 ps below the early
    // rule's 300 + 45 + d - (300 + 5).
    {
        std::string early = formatPlan(makePlan(parseSnapshot(cts(near))));
        std::string sameLeaf = formatPlan(makePlan(parseSnapshot(tree(cts(near), near, {0, 0}, 10, 28))));
        CHECK_NEAR(hopSlack(sameLeaf, "hop 0 f0 QN f1 SI"), hopSlack(early, "hop 0 f0 QN f1 SI") - 2, 0.11);

        // two leaves share only the trunk and its 10 ps, so the hop loses 20 ps
        std::string twoLeaves = formatPlan(makePlan(parseSnapshot(tree(cts(near), near, {0, 1}, 10, 28))));
        CHECK_NEAR(hopSlack(twoLeaves, "hop 0 f0 QN f1 SI"), hopSlack(early, "hop 0 f0 QN f1 SI") - 20, 0.11);

        // without clocknet lines the late arrivals are not used
        std::string text = tree(cts(near), near, {0, 1}, 10, 28);
        std::string stripped;
        for (size_t from = 0; from < text.size();) {
            size_t end = text.find('\n', from);
            std::string line = text.substr(from, end - from + 1);
            if (line.rfind("clocknet ", 0) != 0) stripped += line;
            from = end + 1;
        }
        std::string noNets = formatPlan(makePlan(parseSnapshot(stripped)));
        CHECK_NEAR(hopSlack(noNets, "hop 0 f0 QN f1 SI"), hopSlack(early, "hop 0 f0 QN f1 SI"), 0.01);

        // an element without a late arrival keeps the early rule
        text.erase(text.find("arrival_late f1 CLK"), std::string("arrival_late f1 CLK 330.000000\n").size());
        std::string noLate = formatPlan(makePlan(parseSnapshot(text)));
        CHECK_NEAR(hopSlack(noLate, "hop 0 f0 QN f1 SI"), hopSlack(early, "hop 0 f0 QN f1 SI"), 0.01);

        CHECK(has(errorOf(tree(cts(near), near, {0, 0}, 10, 28) + "clocknet clk_trunk 1 2\n"), "a second 'clocknet' line"));
        CHECK(has(errorOf(tree(cts(near), near, {0, 0}, 10, 28) + "clocknet clk_x 1 2\n"), "unknown net 'clk_x'"));
        CHECK(has(errorOf(tree(cts(near), near, {0, 0}, 10, 28) + "arrival_late f1 CLK\n"), "bad snapshot or plan"));
    }

    // Leaves that alternate along the chain: with a trunk spread of 2 ps every hop between
    // leaves is 8 ps short of the target, so the reorder pairs flops of one leaf and only the
    // bridge between the leaves takes a delay cell.
    {
        std::vector<Flop> row = {{"f0", "SDFHx1", 10000, 5000, 300},
                                 {"f1", "SDFHx1", 12000, 5000, 300},
                                 {"f2", "SDFHx1", 14000, 5000, 300},
                                 {"f3", "SDFHx1", 16000, 5000, 300}};
        std::string early = formatPlan(makePlan(parseSnapshot(cts(row))));
        CHECK(has(early, "elem 0 f0 SI QN 1 clk/rise\nelem 0 f1 SI QN 1 clk/rise\nelem 0 f2 SI QN 1 clk/rise\n"));
        CHECK(has(early, "stat hold_cells 0\n"));

        std::string late = formatPlan(makePlan(parseSnapshot(tree(cts(row), row, {0, 1, 0, 1}, 2, 28))));
        CHECK(has(late, "elem 0 f0 SI QN 1 clk/rise\nelem 0 f2 SI QN 1 clk/rise\nelem 0 f1 SI QN 1 clk/rise\n"
                        "elem 0 f3 SI QN 1 clk/rise\n"));
        CHECK(has(late, "stat hold_cells 1\n"));
        CHECK(hopSlack(late, "hop 0 f0 QN f2 SI") > 37);
        CHECK(hopSlack(late, "hop 0 f2 QN f1 SI") >= 20);
    }

    // Two leaves in two rows, stitched from the early leaf into the one 4 ps later. Against a
    // 10 ps target a bridge from early to late keeps 10 - 4 + 2 ps and needs a BUFx2. The two
    // leaf runs change places, so that the bridge keeps 10 + 4 + 2 ps. The chain stays 107.9 um
    // long, as long as a0 a1 a2 b2 b1 b0, where the moves on single flops stop.
    {
        std::vector<Flop> rows = {{"a0", "SDFHx1", 30000, 20000, 300}, {"a1", "SDFHx1", 31296, 20000, 300},
                                  {"a2", "SDFHx1", 32592, 20000, 300}, {"b0", "SDFHx1", 30000, 21080, 304},
                                  {"b1", "SDFHx1", 31296, 21080, 304}, {"b2", "SDFHx1", 32592, 21080, 304}};
        std::string text = tree(cts(rows), rows, {0, 0, 0, 1, 1, 1}, 2, 28) + "spec option hold_target_ps 10\n";
        text.replace(text.find("port scan_out[0] output 120000"), 30, "port scan_out[0] output 1000  ");
        std::string plan = formatPlan(makePlan(parseSnapshot(text)));
        CHECK(has(plan, "stat hold_cells 0\n"));
        CHECK(!has(plan, "cell scan_hold"));
        CHECK(has(plan, "elem 0 b0 SI QN 1 clk/rise\nelem 0 b1 SI QN 1 clk/rise\nelem 0 b2 SI QN 1 clk/rise\n"
                        "elem 0 a2 SI QN 1 clk/rise\nelem 0 a1 SI QN 1 clk/rise\nelem 0 a0 SI QN 1 clk/rise\n"));
        CHECK(hopSlack(plan, "hop 0 b2 QN a2 SI") >= 10);
        CHECK(has(plan, "stat wire_um 107.9\n"));
    }

    // figures the prediction cannot do without
    std::vector<Flop> two = {{"f0", "SDFHx1", 10000, 5000, 300}, {"f1", "SDFHx1", 12000, 5000, 300}};
    CHECK(has(errorOf(cts(two, false, true)), "no clock arrival: chain 0 element f0 has no arrival line"));
    CHECK(has(errorOf(cts(two, true, false)), "unconstrained hop: chain 0 hop into f0 SI has no hold line"));
    {
        std::string text = cts(two);
        text.replace(text.find("elem 0 f1 SI QN 1"), 17, "elem 0 f1 D QN 1");
        CHECK(has(errorOf(text), "bad snapshot or plan: chain 0: f1 D is not driven"));
    }
    {
        std::string text = cts(two);
        text.replace(text.find("stage cts"), 9, "stage place");
        CHECK(has(errorOf(text), "chain lines belong to stage cts"));
    }
    return check::finish("planner_internal_pass2");
}
