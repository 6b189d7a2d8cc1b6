#include "classify.h"

#include <algorithm>
#include <set>

namespace alnasl {

const char* reasonCode(Reason reason) {
    switch (reason) {
    case Reason::Chainable: return "chainable";
    case Reason::Excluded: return "excluded";
    case Reason::Synchronizer: return "synchronizer";
    case Reason::DontTouch: return "dont_touch";
    case Reason::NoScanCell: return "no_scan_cell";
    case Reason::ClockUncontrolled: return "clock_uncontrolled";
    case Reason::ShiftUncontrolled: return "shift_uncontrolled";
    }
    return "?";
}

// case analysis

CaseAnalysis::CaseAnalysis(const Snapshot& snap) : snap_(snap) {
    value_.assign(snap.nets.size(), Tri::Unknown);
    state_.assign(snap.nets.size(), 0);

    auto setPort = [&](const std::string& name, int value) {
        int port = snap.findPort(name);
        if (port < 0 || snap.ports[port].net < 0) return;
        int net = snap.ports[port].net;
        value_[net] = value ? Tri::One : Tri::Zero;
        state_[net] = 2;
    };
    if (!snap.spec.scanEnable.empty()) setPort(snap.spec.scanEnable, 1);
    if (!snap.spec.testMode.empty()) setPort(snap.spec.testMode, 1);
    for (const auto& c : snap.spec.cases) setPort(c.first, c.second);
}

Tri CaseAnalysis::pinValue(int inst, int pin) {
    int net = snap_.insts[inst].pinNet[pin];
    return net < 0 ? Tri::Unknown : value(net);
}

Tri CaseAnalysis::value(int net) {
    if (net < 0) return Tri::Unknown;
    if (state_[net] == 2) return value_[net];
    // a loop or a very deep cone reads as unknown
    if (state_[net] == 1 || depth_ > 4000) return Tri::Unknown;
    const Net& n = snap_.nets[net];
    Tri result = Tri::Unknown;
    if (n.hasDriver && n.driver.inst >= 0) {
        const LibCell& cell = snap_.master(n.driver.inst);
        const LibPin& pin = cell.pins[n.driver.pin];
        if (cell.seq.kind == SeqKind::None && !pin.expr.empty()) {
            state_[net] = 1;
            ++depth_;
            std::vector<Tri> values(pin.exprPins.size(), Tri::Unknown);
            for (size_t i = 0; i < values.size(); ++i)
                if (pin.exprPins[i] >= 0) values[i] = pinValue(n.driver.inst, pin.exprPins[i]);
            result = pin.expr.eval(values);
            --depth_;
        }
    }
    value_[net] = result;
    state_[net] = 2;
    return result;
}

// classification

Classifier::Classifier(const Snapshot& s, CaseAnalysis& c) : snap(s), cases(c) {
    netTrace_.resize(snap.nets.size());
    upstream_.assign(snap.nets.size(), -1);
}

int Classifier::classId(const std::string& name) const {
    auto it = std::lower_bound(classNames.begin(), classNames.end(), name);
    return (it != classNames.end() && *it == name) ? static_cast<int>(it - classNames.begin()) : -1;
}

const ClockPath& Classifier::traceNet(int net, int depth) {
    NetTrace& t = netTrace_[net];
    if (t.state == 2) return t.path;
    ClockPath path;
    const Net& n = snap.nets[net];
    if (t.state == 1 || depth > 500) {
        path.why = "clock loop through net " + n.name;
        return netTrace_[net].path = path;
    }
    t.state = 1;

    if (!n.hasDriver) {
        path.why = "clock net " + n.name + " has no driver";
    } else if (n.driver.inst < 0) {
        int port = n.driver.pin;
        bool source = false;
        for (const Clock& clock : snap.clocks)
            for (int p : clock.sources) source = source || p == port;
        if (source) {
            path.ok = true;
            path.port = port;
        } else {
            path.why = "clock from port " + snap.ports[port].name + ", which is no clock source";
        }
    } else {
        int inst = n.driver.inst;
        const Instance& instance = snap.insts[inst];
        const LibCell& cell = snap.cells[instance.master];
        const SeqPins& sp = cell.seqPins;
        if (cell.seq.kind == SeqKind::ClockGate && n.driver.pin == sp.gateOut) {
            bool open = cases.pinValue(inst, sp.gateTest) == Tri::One || cases.pinValue(inst, sp.gateEnable) == Tri::One;
            int clockNet = instance.pinNet[sp.gateClock];
            if (!open && instance.dontTouch) {
                path.why = "clock gate " + instance.name + " stays closed in shift";
            } else if (clockNet < 0) {
                path.why = "clock gate " + instance.name + " has no clock";
            } else {
                path = traceNet(clockNet, depth + 1);
                upstream_[net] = clockNet;
                if (path.ok) path.gates.insert(path.gates.begin(), inst);
            }
        } else if (cell.seq.kind != SeqKind::None) {
            path.why = "clock from sequential cell " + instance.name;
        } else {
            const LibPin& pin = cell.pins[n.driver.pin];
            std::vector<Tri> values(pin.exprPins.size(), Tri::Unknown);
            for (size_t i = 0; i < values.size(); ++i)
                if (pin.exprPins[i] >= 0) values[i] = cases.pinValue(inst, pin.exprPins[i]);
            Tri constant;
            if (pin.expr.empty()) {
                path.why = "clock through " + instance.name + ", whose output has no function";
            } else if (pin.expr.isConstant(values, &constant)) {
                path.why = "clock stopped at " + instance.name;
            } else {
                int follow = -1;
                int sense = 0;
                for (size_t v = 0; v < values.size(); ++v) {
                    if (values[v] != Tri::Unknown || pin.exprPins[v] < 0) continue;
                    sense = pin.expr.follows(values, static_cast<int>(v));
                    if (sense != 0) {
                        follow = static_cast<int>(v);
                        break;
                    }
                }
                int inputNet = follow < 0 ? -1 : instance.pinNet[pin.exprPins[follow]];
                if (follow < 0) {
                    path.why = "clock not controlled at " + instance.name;
                } else if (inputNet < 0) {
                    path.why = "clock input of " + instance.name + " is unconnected";
                } else {
                    path = traceNet(inputNet, depth + 1);
                    upstream_[net] = inputNet;
                    if (path.ok && sense < 0) ++path.inversions;
                }
            }
        }
    }
    NetTrace& done = netTrace_[net];
    done.state = 2;
    done.path = path;
    return done.path;
}

ClockPath Classifier::traceClockPin(int inst, int pin) {
    ClockPath path;
    if (pin < 0) {
        path.why = "no single clock pin in " + snap.master(inst).name;
        return path;
    }
    int net = snap.insts[inst].pinNet[pin];
    if (net < 0) {
        path.why = "clock pin unconnected";
        return path;
    }
    return traceNet(net, 0);
}

std::vector<int> Classifier::clockNets(int inst, int pin) {
    std::vector<int> nets;
    if (!traceClockPin(inst, pin).ok) return nets;
    for (int net = snap.insts[inst].pinNet[pin]; net >= 0; net = upstream_[net]) nets.push_back(net);
    std::reverse(nets.begin(), nets.end());
    return nets;
}

PinRef Classifier::traceData(int net, std::vector<int>* nets, bool* inverted) const {
    bool odd = false;
    std::set<int> seen;
    while (net >= 0 && seen.insert(net).second) {
        if (nets) nets->push_back(net);
        const Net& n = snap.nets[net];
        if (!n.hasDriver) return PinRef{-2, -1};
        if (n.driver.inst < 0) break;
        const LibCell& cell = snap.master(n.driver.inst);
        const LibPin& pin = cell.pins[n.driver.pin];
        int inputs = 0;
        for (const LibPin& p : cell.pins) inputs += p.direction == Direction::Input ? 1 : 0;
        if (cell.seq.kind != SeqKind::None || inputs != 1 || pin.expr.variables().size() != 1 || pin.exprPins[0] < 0)
            break;
        std::vector<Tri> values(1, Tri::Unknown);
        int sense = pin.expr.follows(values, 0);
        if (sense == 0) break;
        odd = odd != (sense < 0);
        net = snap.insts[n.driver.inst].pinNet[pin.exprPins[0]];
        if (net < 0) return PinRef{-2, -1};
    }
    if (inverted) *inverted = odd;
    if (net < 0) return PinRef{-2, -1};
    return snap.nets[net].driver;
}

std::vector<std::string> Classifier::clocksOf(int port) const {
    std::vector<std::string> names;
    for (const Clock& clock : snap.clocks)
        if (std::find(clock.sources.begin(), clock.sources.end(), port) != clock.sources.end())
            names.push_back(clock.name);
    return names;
}

bool Classifier::asynchronous(int port, int otherPort) const {
    for (const std::string& a : clocksOf(port))
        for (const std::string& b : clocksOf(otherPort))
            for (const auto& pair : snap.asyncClocks)
                if ((pair.first == a && pair.second == b) || (pair.first == b && pair.second == a)) return true;
    return false;
}

Element& Classifier::latch(int inst) {
    auto it = elements.find(inst);
    if (it != elements.end()) return it->second;
    Element e;
    e.inst = inst;
    e.latch = true;
    const SeqPins& sp = snap.master(inst).seqPins;
    e.clock = traceClockPin(inst, sp.clock);
    e.fall = sp.clockNegated != (e.clock.inversions % 2 == 1);
    return elements[inst] = e;
}

void Classifier::run() {
    for (size_t i = 0; i < snap.insts.size(); ++i)
        if (snap.master(static_cast<int>(i)).seq.kind == SeqKind::Flop) flops.push_back(static_cast<int>(i));
    std::sort(flops.begin(), flops.end(), [&](int a, int b) { return snap.insts[a].name < snap.insts[b].name; });

    auto listed = [&](const std::string& pattern, int inst) { return globMatch(pattern, snap.insts[inst].name); };

    for (int inst : flops) {
        Element e;
        e.inst = inst;
        const LibCell& cell = snap.master(inst);
        const SeqPins& sp = cell.seqPins;
        e.clock = traceClockPin(inst, sp.clock);
        e.fall = sp.clockNegated != (e.clock.inversions % 2 == 1);
        elements[inst] = e;
    }

    findSynchronizers();

    std::set<std::string> names;
    for (int inst : flops) {
        Element& e = elements[inst];
        const Instance& instance = snap.insts[inst];
        const LibCell& cell = snap.master(inst);
        const SeqPins& sp = cell.seqPins;
        Reason reason = Reason::Chainable;
        std::string detail;

        for (const auto& ex : snap.spec.excludes)
            if (reason == Reason::Chainable && listed(ex.first, inst)) {
                reason = Reason::Excluded;
                detail = ex.second;
            }
        if (reason == Reason::Chainable) {
            for (const std::string& pattern : snap.spec.synchronizers)
                if (reason == Reason::Chainable && listed(pattern, inst)) {
                    reason = Reason::Synchronizer;
                    detail = "listed in the chain spec";
                }
        }
        if (reason == Reason::Chainable && e.reason == Reason::Synchronizer) {
            reason = Reason::Synchronizer;
            detail = e.detail;
        }
        if (reason == Reason::Chainable) {
            if (instance.dontTouch) {
                reason = Reason::DontTouch;
                detail = "dont_touch in the database";
            }
            for (const auto& dt : snap.spec.dontTouch)
                if (reason == Reason::Chainable && listed(dt.first, inst)) {
                    reason = Reason::DontTouch;
                    detail = dt.second;
                }
        }
        if (reason == Reason::Chainable) {
            if (sp.hasAsync) {
                reason = Reason::NoScanCell;
                detail = "asynchronous clear or preset in " + cell.name;
            } else if (!sp.scan || sp.output < 0) {
                reason = Reason::NoScanCell;
                detail = "no scan function in " + cell.name;
            }
        }
        if (reason == Reason::Chainable && !e.clock.ok) {
            reason = Reason::ClockUncontrolled;
            detail = e.clock.why;
        }
        if (reason == Reason::Chainable) {
            Tri se = cases.pinValue(inst, sp.scanEnable);
            if (se != Tri::One) {
                reason = Reason::ShiftUncontrolled;
                detail = instance.pinNet[sp.scanEnable] < 0 ? "SE is unconnected"
                         : se == Tri::Zero                   ? "SE is 0 in shift"
                                                             : "SE is not held at 1 in shift";
            }
        }
        if (reason != Reason::Chainable && onChain.count(inst) && e.clock.ok && sp.scan && sp.output >= 0) {
            reason = Reason::Chainable;
            detail.clear();
        }
        e.reason = reason;
        e.detail = detail;
        if (reason == Reason::Chainable)
            names.insert(snap.ports[e.clock.port].name + (e.fall ? "/fall" : "/rise"));
    }

    classNames.assign(names.begin(), names.end());
    for (const std::string& name : classNames) {
        size_t slash = name.rfind('/');
        classPort.push_back(snap.findPort(name.substr(0, slash)));
        classFall.push_back(name.substr(slash + 1) == "fall");
    }
    for (int inst : flops) {
        Element& e = elements[inst];
        if (e.reason == Reason::Chainable)
            e.cls = classId(snap.ports[e.clock.port].name + (e.fall ? "/fall" : "/rise"));
    }
}

// Marks structural synchronizer stages in elements[].reason and detail.
void Classifier::findSynchronizers() {
    std::set<int> asyncPorts(snap.asyncInputs.begin(), snap.asyncInputs.end());
    std::map<int, int> stage;

    auto isConstantDriver = [&](const PinRef& end) {
        if (end.inst < 0) return false;
        const LibPin& pin = snap.master(end.inst).pins[end.pin];
        return !pin.expr.empty() && pin.expr.variables().empty();
    };

    for (int inst : flops) {
        Element& e = elements[inst];
        if (!e.clock.ok) continue;
        const SeqPins& sp = snap.master(inst).seqPins;
        if (sp.data < 0) continue;
        int dataNet = snap.insts[inst].pinNet[sp.data];
        if (dataNet < 0) continue;
        PinRef end = traceData(dataNet, nullptr);
        std::string from;
        if (end.inst == -1 && asyncPorts.count(end.pin)) {
            from = "port " + snap.ports[end.pin].name;
        } else if (end.inst >= 0 && snap.master(end.inst).seq.kind == SeqKind::Flop) {
            const Element& source = elements[end.inst];
            if (source.clock.ok && asynchronous(e.clock.port, source.clock.port)) {
                std::vector<std::string> names = clocksOf(source.clock.port);
                from = names.empty() ? snap.ports[source.clock.port].name : names.front();
            }
        }
        if (from.empty() && sp.hasAsync && isConstantDriver(end)) {
            for (int pin : sp.asyncPins) {
                int net = snap.insts[inst].pinNet[pin];
                if (net < 0) continue;
                PinRef reset = traceData(net, nullptr);
                if (reset.inst == -1 && asyncPorts.count(reset.pin)) {
                    from = "port " + snap.ports[reset.pin].name;
                    break;
                }
            }
        }
        if (!from.empty()) {
            stage[inst] = 1;
            e.reason = Reason::Synchronizer;
            e.detail = "first stage from " + from;
        }
    }

    auto exclusive = [&](const std::vector<int>& nets) {
        for (int net : nets) {
            int count = 0;
            for (const PinRef& load : snap.nets[net].loads) {
                if (load.inst >= 0) {
                    const SeqPins& sp = snap.master(load.inst).seqPins;
                    if (sp.scan && load.pin == sp.scanIn) continue;
                }
                ++count;
            }
            if (count != 1) return false;
        }
        return true;
    };

    for (int level = 1; level <= 2; ++level) {
        for (int inst : flops) {
            if (stage.count(inst)) continue;
            Element& e = elements[inst];
            if (!e.clock.ok) continue;
            const SeqPins& sp = snap.master(inst).seqPins;
            if (sp.data < 0) continue;
            int dataNet = snap.insts[inst].pinNet[sp.data];
            if (dataNet < 0) continue;
            std::vector<int> nets;
            PinRef end = traceData(dataNet, &nets);
            if (end.inst < 0) continue;
            auto it = stage.find(end.inst);
            if (it == stage.end() || it->second != level) continue;
            if (snap.master(end.inst).pins[end.pin].direction == Direction::Input) continue;
            const Element& previous = elements[end.inst];
            if (previous.clock.port != e.clock.port || !exclusive(nets)) continue;
            stage[inst] = level + 1;
            e.reason = Reason::Synchronizer;
            e.detail = "stage " + std::to_string(level + 1) + " after " + snap.insts[end.inst].name;
        }
    }
}

}  // namespace alnasl
