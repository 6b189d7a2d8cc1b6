#pragma once

#include <string>
#include <vector>

namespace alnasl {

struct PlanElem {
    std::string inst;
    std::string inPin;
    std::string outPin;
    int bits = 1;
    std::string cls;
};

struct PlanChain {
    int index = 0;
    std::string scanIn;
    std::string scanOut;
    std::vector<PlanElem> elems;
};

struct PlanCell {
    std::string name;
    std::string master;
    long x = 0;
    long y = 0;
    std::string role;
};

struct PlanConnect {
    std::string inst;  // "@" for a port
    std::string pin;
    std::string net;
};

struct PlanOff {
    std::string inst;
    std::string code;
    std::string detail;
};

struct PlanHop {
    int chain = 0;
    std::string fromInst, fromPin, toInst, toPin;
    double length = 0;
    bool hasSlack = false;
    double slack = 0;
};

struct Plan {
    std::string design;
    int pass = 1;
    std::vector<PlanChain> chains;
    std::vector<std::string> removes;
    std::vector<PlanCell> cells;
    std::vector<std::string> nets;
    std::vector<PlanConnect> connects;
    std::vector<PlanOff> offs;
    std::vector<PlanHop> hops;
    std::vector<std::pair<std::string, std::string>> stats;
};

std::string formatPlan(const Plan& plan);
std::string fixed1(double value);

}  // namespace alnasl
