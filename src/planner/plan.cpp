#include "plan.h"

#include <cmath>
#include <cstdio>
#include <sstream>

namespace alnasl {

std::string fixed1(double value) {
    char text[64];
    if (std::fabs(value) < 0.05) value = 0;
    std::snprintf(text, sizeof text, "%.1f", value);
    return text;
}

namespace {
std::string quoted(std::string text) {
    for (char& c : text)
        if (c == '"' || c == '\n' || c == '\r') c = '\'';
    return "\"" + text + "\"";
}
}  // namespace

std::string formatPlan(const Plan& plan) {
    std::ostringstream out;
    out << "alnasl-plan 1\n";
    out << "design " << plan.design << "\n";
    out << "pass " << plan.pass << "\n";
    for (const PlanChain& chain : plan.chains) {
        out << "chain " << chain.index << " " << chain.scanIn << " " << chain.scanOut << "\n";
        for (const PlanElem& e : chain.elems)
            out << "elem " << chain.index << " " << e.inst << " " << e.inPin << " " << e.outPin << " " << e.bits << " "
                << e.cls << "\n";
    }
    for (const std::string& name : plan.removes) out << "remove " << name << "\n";
    for (const PlanCell& cell : plan.cells)
        out << "cell " << cell.name << " " << cell.master << " " << cell.x << " " << cell.y << " " << cell.role << "\n";
    for (const std::string& net : plan.nets) out << "net " << net << "\n";
    for (const PlanConnect& c : plan.connects) out << "connect " << c.inst << " " << c.pin << " " << c.net << "\n";
    for (const PlanOff& off : plan.offs) out << "off " << off.inst << " " << off.code << " " << quoted(off.detail) << "\n";
    for (const PlanSurvivor& s : plan.survivors) out << "survivor " << s.inst << " " << s.previous << " " << s.chain << "\n";
    for (const PlanMoved& m : plan.moved)
        out << "moved " << m.inst << " " << m.from << " " << m.to << " " << m.reason << "\n";
    for (const PlanAdded& a : plan.added) out << "added " << a.inst << " " << a.chain << " " << a.kind << "\n";
    for (const PlanGone& g : plan.gone) out << "gone " << g.inst << " " << g.previous << " " << g.reason << "\n";
    for (const PlanBroken& b : plan.broken)
        out << "broken " << b.previous << " " << b.driver << " " << b.load << " " << b.reason << "\n";
    for (const PlanChange& c : plan.changes)
        out << "change " << c.chain << " survivors_kept " << c.survivorsKept << " moved_in " << c.movedIn << " moved_out "
            << c.movedOut << " added " << c.added << " gone " << c.gone << " hops_survivors " << c.hopsSurvivors
            << " hops_kept " << c.hopsKept << "\n";
    for (const PlanHop& hop : plan.hops)
        out << "hop " << hop.chain << " " << hop.fromInst << " " << hop.fromPin << " " << hop.toInst << " " << hop.toPin
            << " " << fixed1(hop.length) << " " << (hop.hasSlack ? fixed1(hop.slack) : std::string("-")) << "\n";
    for (const auto& stat : plan.stats) out << "stat " << stat.first << " " << stat.second << "\n";
    return out.str();
}

}  // namespace alnasl
