#include <chrono>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "check.h"
#include "library.h"
#include "plan.h"
#include "planner.h"
#include "snapshot.h"

using namespace alnasl;

namespace {

struct Rect {
    long x0, y0, x1, y1;
};

// A block of the link controller's size: 12 macros with halos, three clocks, four lanes
// with rising and falling transmit and receive flops, a core domain over the whole die,
// clock gates, and a ring of inverters and NAND gates between the flops.
std::string largeSnapshot(bool mixAll) {
    std::mt19937 random(7);
    auto uniform = [&](long low, long high) { return std::uniform_int_distribution<long>(low, high)(random); };
    std::ostringstream out;
    std::string library = kLibrary;
    library.replace(library.find("die 0 0 60000 60000"), 19, "die 0 0 150000 150000");
    library.replace(library.find("core 1080 1080 58920 58920"), 26, "core 1080 1080 148920 148920");
    out << library;
    out << "libcell NAND2xp33_ASAP7_75t_R 0.087 324 270 core\n"
        << "lpin NAND2xp33_ASAP7_75t_R A input cap=0.5\nlpin NAND2xp33_ASAP7_75t_R B input cap=0.5\n"
        << "lpin NAND2xp33_ASAP7_75t_R Y output function=\"!(A * B)\" max_cap=20\n";

    std::vector<std::string> clockNets = {"clk_core", "clk_tx", "clk_rx"};
    out << "port clk_core input 10000 0 clk_core\nport clk_tx input 50000 0 clk_tx\nport clk_rx input 90000 0 clk_rx\n"
        << "port scan_en input 130000 0 scan_en\nport test_mode input 131000 0 -\n";
    for (int i = 0; i < 16; ++i)
        out << "port scan_in[" << i << "] input " << 20000 + i * 7000 << " 0 -\nport scan_out[" << i << "] output "
            << 21000 + i * 7000 << " 0 tie_lo\n";

    std::vector<Rect> macros;
    for (int r = 0; r < 2; ++r)
        for (int c = 0; c < 6; ++c) {
            long x = 12000 + c * 22000, y = 30000 + r * 60000;
            out << "inst u_ram" << r * 6 + c << " fakeram7_256x32 " << x << " " << y << " R0 fixed halo=2000,2000,2000,2000\n";
            macros.push_back({x - 2000, y - 2000, x + 10400, y + 44000});
        }
    auto spot = [&](long x0, long x1) {
        for (;;) {
            long x = uniform(x0, x1), y = uniform(2000, 146000) / 270 * 270;
            bool free = true;
            for (const Rect& m : macros)
                if (x + 1300 >= m.x0 && x <= m.x1 && y + 270 >= m.y0 && y <= m.y1) free = false;
            if (free) return std::make_pair(x, y);
        }
    };

    struct Group {
        std::string tag, clock, master;
        int count;
        long x0, x1;
    };
    std::vector<Group> groupsOfFlops = {{"core", "clk_core", "SDFHx1", 5000, 2000, 146000}};
    for (int lane = 0; lane < 4; ++lane) {
        long x0 = 2000 + lane * 36000;
        std::string l = std::to_string(lane);
        groupsOfFlops.push_back({"tx" + l, "clk_tx", "SDFHx1", 375, x0, x0 + 16000});
        groupsOfFlops.push_back({"txf" + l, "clk_tx", "SDFLx1", 125, x0, x0 + 16000});
        groupsOfFlops.push_back({"rx" + l, "clk_rx", "SDFHx1", 375, x0 + 18000, x0 + 34000});
        groupsOfFlops.push_back({"rxf" + l, "clk_rx", "SDFLx1", 125, x0 + 18000, x0 + 34000});
    }

    std::vector<std::string> flops;
    std::vector<std::pair<long, long>> where;
    std::ostringstream clocks[3], gates, enable, tie;
    enable << "net scan_en signal @ scan_en";
    tie << "net tie_lo tieoff u_tie L";
    for (int i = 0; i < 16; ++i) tie << " @ scan_out[" << i << "]";
    out << "inst u_tie TIELOx1_ASAP7_75t_R 70000 1080 R0 placed\n";
    int gateCount = 0;
    for (const Group& g : groupsOfFlops) {
        int clock = g.clock == "clk_core" ? 0 : g.clock == "clk_tx" ? 1 : 2;
        for (int i = 0; i < g.count; ++i) {
            std::string name = "u_" + g.tag + ".q[" + std::to_string(i) + "]";
            auto [x, y] = spot(g.x0, g.x1);
            out << "inst " << name << " " << g.master << "_ASAP7_75t_R " << x << " " << y << " R0 placed\n";
            flops.push_back(name);
            where.push_back({x, y});
            // every fifty core flops share a clock gate
            if (clock == 0 && i % 50 == 0) {
                ++gateCount;
                out << "inst u_icg_" << gateCount << " ICGx1_ASAP7_75t_R " << x + 1400 << " " << y << " R0 placed\n";
                clocks[0] << " u_icg_" << gateCount << " CLK";
                tie << " u_icg_" << gateCount << " SE";
                gates << "net gclk_" << gateCount << " clock u_icg_" << gateCount << " GCLK";
            }
            if (clock == 0 && i % 50 < 40) gates << " " << name << " CLK";
            else clocks[clock] << " " << name << " CLK";
            if (clock == 0 && i % 50 == 49) gates << "\n";
            enable << " " << name << " SE";
            tie << " " << name << " SI";
        }
        if (clock == 0 && g.count % 50 != 0) gates << "\n";
    }
    for (int g = 1; g <= gateCount; ++g) out << "inst u_enable_" << g << " TIEHIx1_ASAP7_75t_R 1500 " << 1080 + g * 270 << " R0 placed\n"
                                             << "net enable_" << g << " signal u_enable_" << g << " H u_icg_" << g << " ENA\n";
    out << gates.str();
    for (int c = 0; c < 3; ++c) out << "net " << clockNets[c] << " clock @ " << clockNets[c] << clocks[c].str() << (c == 0 ? " u_ram0 clk" : "") << "\n";
    out << enable.str() << "\n" << tie.str() << "\n";

    // a ring of inverters joins each flop to the next, and NAND gates fill the rest
    for (size_t k = 0; k < flops.size(); ++k) {
        size_t next = (k + 1) % flops.size();
        auto [x, y] = spot(std::max(1100L, where[next].first - 3000), std::min(147000L, where[next].first + 3000));
        out << "inst u_inv_" << k << " INVx1_ASAP7_75t_R " << x << " " << y << " R0 placed\n";
        out << "net " << flops[k] << "_q signal " << flops[k] << " QN u_inv_" << k << " A\n";
        out << "net inv_" << k << " signal u_inv_" << k << " Y " << flops[next] << " D\n";
    }
    for (int k = 0; k < 27000; ++k) {
        auto [x, y] = spot(1100, 147000);
        out << "inst u_nand_" << k << " NAND2xp33_ASAP7_75t_R " << x << " " << y << " R0 placed\n";
        out << "net n_" << k << " signal u_nand_" << k << " Y";
        if (k + 1 < 27000) out << " u_nand_" << k + 1 << " A";
        out << "\n";
    }

    out << "clock clk_core 800 clk_core\nclock clk_tx 900 clk_tx\nclock clk_rx 900 clk_rx\n"
        << "async_clocks clk_core clk_tx clk_rx\nspec chains 16\nspec scan_in";
    for (int i = 0; i < 16; ++i) out << " scan_in[" << i << "]";
    out << "\nspec scan_out";
    for (int i = 0; i < 16; ++i) out << " scan_out[" << i << "]";
    out << "\nspec scan_enable scan_en\nspec test_mode test_mode\nspec shift_period 10000\n";
    if (mixAll) out << "spec mix_all\n";
    std::normal_distribution<double> slack(150, 60);
    for (const std::string& name : flops) {
        out << "slack " << name << " QN " << slack(random) << "\n";
        out << "drive " << name << " QN " << 1.5 + uniform(0, 30) / 10.0 << " 46.08 " << 60 + uniform(0, 40) << " 320\n";
    }
    return out.str();
}

long statOf(const std::string& plan, const std::string& name) {
    size_t at = plan.find("\nstat " + name + " ");
    if (at == std::string::npos) return -1;
    return std::stol(plan.substr(at + 7 + name.size()));
}

}  // namespace

int main() {
    for (bool mixAll : {true, false}) {
        std::string text = largeSnapshot(mixAll);
        auto start = std::chrono::steady_clock::now();
        Snapshot snap = parseSnapshot(text);
        std::string plan = formatPlan(makePlan(snap));
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        long flops = statOf(plan, "scan_flops"), longest = statOf(plan, "longest_chain");
        std::cout << (mixAll ? "mixed" : "unmixed") << ": " << snap.insts.size() << " instances, " << flops
                  << " scan flops, longest chain " << longest << ", wire " << statOf(plan, "wire_um") << " um, " << seconds
                  << " s\n";
        CHECK(snap.insts.size() > 40000);
        CHECK(seconds < 60);
        CHECK(flops + statOf(plan, "off_synchronizer") == 9000);
        if (mixAll) CHECK(longest == (flops + 15) / 16);
        else CHECK(longest == 625);
    }
    return check::finish("planner_internal_large");
}
