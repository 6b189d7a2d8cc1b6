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

// Change figures of a netlist drop. Previous chains are named by the spec index of their ports.
struct PlanSurvivor {
    std::string inst;
    int previous = 0;
    int chain = 0;
};

struct PlanMoved {
    std::string inst;
    int from = 0;
    int to = 0;
    std::string reason;
};

struct PlanAdded {
    std::string inst;
    int chain = 0;
    std::string kind;  // new or class
};

struct PlanGone {
    std::string inst;
    int previous = 0;
    std::string reason;
};

struct PlanBroken {
    int previous = 0;
    std::string driver;
    std::string load;
    std::string reason;
};

struct PlanChange {
    int chain = 0;
    long survivorsKept = 0;
    long movedIn = 0;
    long movedOut = 0;
    long added = 0;
    long gone = 0;
    long hopsSurvivors = 0;
    long hopsKept = 0;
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
    std::vector<PlanSurvivor> survivors;
    std::vector<PlanMoved> moved;
    std::vector<PlanAdded> added;
    std::vector<PlanGone> gone;
    std::vector<PlanBroken> broken;
    std::vector<PlanChange> changes;
    std::vector<PlanHop> hops;
    std::vector<std::pair<std::string, std::string>> stats;
};

std::string formatPlan(const Plan& plan);
std::string fixed1(double value);

}  // namespace alnasl
