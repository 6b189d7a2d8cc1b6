#include <cstdio>
#include <fstream>
#include <iostream>
#include <string>

#include "error.h"
#include "planner.h"

int main(int argc, char** argv) {
    if (argc == 2 && std::string(argv[1]) == "--version") {
        std::cout << "alnasl-plan " << ALNASL_VERSION << "\n";
        return 0;
    }
    if (argc != 3) {
        std::cerr << "alnasl-plan: usage: alnasl-plan SNAPSHOT PLAN\n";
        return 2;
    }
    std::string planPath = argv[2];
    std::string temporary = planPath + ".tmp";
    try {
        alnasl::Snapshot snap = alnasl::readSnapshot(argv[1]);
        std::string text = alnasl::formatPlan(alnasl::makePlan(snap));
        {
            std::ofstream out(temporary, std::ios::binary | std::ios::trunc);
            if (!out) throw alnasl::PlanError("bad snapshot or plan", "cannot write '" + temporary + "'");
            out << text;
            out.close();
            if (!out) throw alnasl::PlanError("bad snapshot or plan", "cannot write '" + temporary + "'");
        }
        if (std::rename(temporary.c_str(), planPath.c_str()) != 0) {
            std::remove(temporary.c_str());
            throw alnasl::PlanError("bad snapshot or plan", "cannot write '" + planPath + "'");
        }
    } catch (const alnasl::PlanError& e) {
        // a stale plan from an earlier run must not be mistaken for this one
        std::remove(temporary.c_str());
        std::remove(planPath.c_str());
        std::cerr << "alnasl-plan: " << e.what() << "\n";
        return 2;
    } catch (const std::exception& e) {
        std::remove(temporary.c_str());
        std::remove(planPath.c_str());
        std::cerr << "alnasl-plan: internal error: " << e.what() << "\n";
        return 2;
    }
    return 0;
}
