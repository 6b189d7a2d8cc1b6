#include "check.h"
#include "layout.h"

using namespace alnasl;

int main() {
    // the slew limit binds first on an SDFHx1 output
    Wire wire{32.3, 0.173, 1.2};
    DriverModel flop = driverModel(4.0, 46.08, 73.0, 320.0);
    double reach = hopLimit(flop, wire, 0.54);
    std::cout << "SDFHx1 hop limit " << reach << " um\n";
    CHECK(reach > 78 && reach < 84);
    CHECK(hopFits(flop, wire, reach - 1, 0.54));
    CHECK(!hopFits(flop, wire, reach + 1, 0.54));
    double capOnly = (46.08 - 4.0 - 0.54) / (0.173 * 1.2);
    CHECK(reach < capOnly);

    // a driver already past its limit takes no hop
    DriverModel loaded = driverModel(30.0, 46.08, 330.0, 320.0);
    CHECK_EQ(hopLimit(loaded, wire, 0.54), 0.0);

    // a tight capacitance limit binds before the slew
    DriverModel small = driverModel(1.0, 3.0, 20.0, 320.0);
    double capReach = hopLimit(small, wire, 0.5);
    CHECK_NEAR(capReach, (3.0 - 1.0 - 0.5) / (0.173 * 1.2), 0.01);

    // Elmore delay of 100 um routed as 120 um with a 0.5 fF pin
    CHECK_NEAR(wireDelay(wire, 100, 0.5), (32.3 * 0.173 * 120 * 120 / 2 + 32.3 * 120 * 0.5) * 1e-3, 1e-9);

    // router on a 100 um core with one macro across the middle
    Snapshot snap;
    snap.dbu = 1000;
    snap.die = {0, 0, 100000, 100000};
    snap.core = {0, 0, 100000, 100000};
    LibCell ram;
    ram.name = "ram";
    ram.width = 80000;
    ram.height = 10000;
    ram.lefClass = "block";
    snap.cells.push_back(ram);
    Instance macro;
    macro.name = "u_ram";
    macro.master = 0;
    macro.x = 20000;
    macro.y = 45000;
    macro.hasHalo = true;
    for (long& h : macro.halo) h = 2000;
    snap.insts.push_back(macro);

    Router open(snap, 10, 30);
    // beside the macro the route is the Manhattan distance
    CHECK_NEAR(open.length({5, 10}, {5, 90}), 80, 1e-9);
    // straight across the macro the route goes round its left end: from x 50 to x 17 and back
    double around = open.length({50, 30}, {50, 70});
    std::cout << "route around the macro " << around << " um\n";
    CHECK(around >= 40 + 2 * 32 && around <= 40 + 2 * 36);
    // an L-shaped route past the macro still counts as Manhattan
    CHECK_NEAR(open.length({10, 30}, {12, 70}), 42, 1e-9);

    // a second macro leaves a 6 um channel on the left, which costs the penalty to enter
    LibCell block = ram;
    block.name = "blk";
    block.width = 10000;
    snap.cells.push_back(block);
    Instance second = macro;
    second.name = "u_blk";
    second.master = 1;
    second.x = 2000;  // with halo 0..14 um; the channel runs from 14 to 18 um
    snap.insts.push_back(second);
    Router narrow(snap, 10, 30);
    CHECK(narrow.channelAt({16, 50}));
    CHECK(!narrow.channelAt({16, 20}));
    CHECK(narrow.blockedAt({50, 50}));
    double detour = narrow.length({50, 30}, {50, 70});
    std::cout << "route with a channel " << detour << " um\n";
    CHECK(detour >= around + 25);
    return check::finish("planner_internal_layout");
}
