#include "snapshot.h"

#include <algorithm>
#include <cerrno>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>

#include "error.h"

namespace alnasl {

namespace {

struct Record {
    int line = 0;
    std::vector<std::string> fields;
};

[[noreturn]] void fail(int line, const std::string& why) {
    throw badInput("line " + std::to_string(line) + ": " + why);
}

double number(const Record& r, size_t i) {
    const std::string& text = r.fields[i];
    const char* begin = text.c_str();
    char* end = nullptr;
    errno = 0;
    double value = std::strtod(begin, &end);
    if (text.empty() || end != begin + text.size() || errno == ERANGE || std::isnan(value))
        fail(r.line, "'" + r.fields[0] + "' field " + std::to_string(i) + " is not a number: '" + text + "'");
    return value;
}

long integer(const Record& r, size_t i) {
    const std::string& text = r.fields[i];
    const char* begin = text.c_str();
    char* end = nullptr;
    errno = 0;
    long value = std::strtol(begin, &end, 10);
    if (text.empty() || end != begin + text.size() || errno == ERANGE)
        fail(r.line, "'" + r.fields[0] + "' field " + std::to_string(i) + " is not an integer: '" + text + "'");
    return value;
}

void needFields(const Record& r, size_t low, size_t high) {
    size_t n = r.fields.size();
    if (n < low)
        fail(r.line, "'" + r.fields[0] + "' needs " + (low == high ? "" : "at least ") + std::to_string(low - 1) +
                         " fields after the keyword, got " + std::to_string(n - 1));
    if (n > high)
        fail(r.line, "'" + r.fields[0] + "' has " + std::to_string(n - 1) + " fields after the keyword, at most " +
                         std::to_string(high - 1) + " expected");
}

std::string unquote(const std::string& text) {
    if (text.size() >= 2 && text.front() == '"' && text.back() == '"') return text.substr(1, text.size() - 2);
    return text;
}

bool splitKey(const std::string& field, std::string& key, std::string& value) {
    size_t eq = field.find('=');
    if (eq == std::string::npos || eq == 0) return false;
    key = field.substr(0, eq);
    value = unquote(field.substr(eq + 1));
    return true;
}

Direction direction(const Record& r, size_t i, bool allowInternal) {
    const std::string& d = r.fields[i];
    if (d == "input") return Direction::Input;
    if (d == "output") return Direction::Output;
    if (d == "inout") return Direction::Inout;
    if (allowInternal && d == "internal") return Direction::Internal;
    fail(r.line, "unknown direction '" + d + "'");
}

Expr parseFunction(const Record& r, const std::string& text) {
    try {
        return Expr::parse(text);
    } catch (const std::exception& e) {
        fail(r.line, e.what());
    }
}

const std::set<std::string> kKeywords = {
    "alnasl-snapshot", "design", "stage", "dbu", "die", "core", "row", "wire_rc",
    "libcell", "lpin", "lseq", "ldelay", "port", "inst", "net",
    "clock", "async_clocks", "async_input", "spec",
    "slack", "drive", "arrival", "arrival_late", "clocknet", "clk2q", "hold", "setup", "measured", "measured_port",
    "port_arrival", "port_required", "chain", "elem",
    "previous_chain", "previous"};

class Reader {
public:
    Snapshot snap;

    void read(const std::string& text) {
        std::map<std::string, std::vector<Record>> byKey;
        std::istringstream in(text);
        std::string line;
        int number = 0;
        while (std::getline(in, line)) {
            ++number;
            if (!line.empty() && line.back() == '\r') line.pop_back();
            std::vector<std::string> fields = splitFields(line, number);
            if (fields.empty()) continue;
            if (!kKeywords.count(fields[0])) fail(number, "unknown keyword '" + fields[0] + "'");
            byKey[fields[0]].push_back({number, std::move(fields)});
        }
        records_ = std::move(byKey);

        header();
        library();
        design();
        constraints();
        timing();
        chains();
        previousChains();
    }

private:
    std::map<std::string, std::vector<Record>> records_;

    const std::vector<Record>& all(const std::string& key) {
        static const std::vector<Record> none;
        auto it = records_.find(key);
        return it == records_.end() ? none : it->second;
    }

    const Record& single(const std::string& key) {
        const auto& list = all(key);
        if (list.empty()) throw badInput("no '" + key + "' line");
        if (list.size() > 1) fail(list[1].line, "a second '" + key + "' line");
        return list[0];
    }

    Rect rect(const Record& r) {
        needFields(r, 5, 5);
        Rect box{double(integer(r, 1)), double(integer(r, 2)), double(integer(r, 3)), double(integer(r, 4))};
        if (box.x1 <= box.x0 || box.y1 <= box.y0) fail(r.line, "'" + r.fields[0] + "' is empty");
        return box;
    }

    void header() {
        const Record& version = single("alnasl-snapshot");
        needFields(version, 2, 2);
        if (version.fields[1] != "1") fail(version.line, "snapshot version " + version.fields[1] + " is not supported");

        const Record& design = single("design");
        needFields(design, 2, 2);
        snap.design = design.fields[1];

        const Record& stage = single("stage");
        needFields(stage, 2, 2);
        if (stage.fields[1] != "place" && stage.fields[1] != "cts")
            fail(stage.line, "stage must be place or cts, not '" + stage.fields[1] + "'");
        snap.stage = stage.fields[1];

        const Record& dbu = single("dbu");
        needFields(dbu, 2, 2);
        snap.dbu = double(integer(dbu, 1));
        if (snap.dbu <= 0) fail(dbu.line, "dbu must be positive");

        snap.die = rect(single("die"));
        snap.core = rect(single("core"));

        if (!all("row").empty()) {
            const Record& row = single("row");
            needFields(row, 3, 3);
            snap.rowHeight = integer(row, 1);
            snap.siteWidth = integer(row, 2);
        }

        const Record& rc = single("wire_rc");
        needFields(rc, 3, 3);
        snap.wireRes = number(rc, 1);
        snap.wireCap = number(rc, 2);
        if (snap.wireRes < 0 || snap.wireCap < 0) fail(rc.line, "wire_rc must not be negative");
    }

    LibCell& cellOf(const Record& r, size_t i) {
        int index = snap.findCell(r.fields[i]);
        if (index < 0) fail(r.line, "unknown library cell '" + r.fields[i] + "'");
        return snap.cells[index];
    }

    void library() {
        static const std::set<std::string> lefClasses = {"core", "block", "pad", "cover", "other"};
        for (const Record& r : all("libcell")) {
            needFields(r, 6, 6);
            LibCell cell;
            cell.name = r.fields[1];
            cell.area = number(r, 2);
            cell.width = integer(r, 3);
            cell.height = integer(r, 4);
            cell.lefClass = r.fields[5];
            cell.line = r.line;
            if (!lefClasses.count(cell.lefClass)) fail(r.line, "unknown cell class '" + cell.lefClass + "'");
            if (snap.cellIndex.count(cell.name)) fail(r.line, "library cell '" + cell.name + "' given twice");
            snap.cellIndex[cell.name] = static_cast<int>(snap.cells.size());
            snap.cells.push_back(std::move(cell));
        }

        for (const Record& r : all("lpin")) {
            needFields(r, 4, 64);
            LibCell& cell = cellOf(r, 1);
            LibPin pin;
            pin.name = r.fields[2];
            pin.direction = direction(r, 3, true);
            for (size_t i = 4; i < r.fields.size(); ++i) {
                const std::string& f = r.fields[i];
                if (f == "clock") {
                    pin.clock = true;
                    continue;
                }
                std::string key, value;
                if (!splitKey(f, key, value)) fail(r.line, "unknown lpin field '" + f + "'");
                Record one{r.line, {r.fields[0], value}};
                if (key == "function") {
                    pin.function = value;
                    pin.expr = parseFunction(r, value);
                } else if (key == "cap") {
                    pin.cap = number(one, 1);
                } else if (key == "max_cap") {
                    pin.maxCap = number(one, 1);
                } else if (key == "max_slew") {
                    pin.maxSlew = number(one, 1);
                } else if (key == "max_fanout") {
                    pin.maxFanout = number(one, 1);
                } else {
                    fail(r.line, "unknown lpin key '" + key + "'");
                }
            }
            if (cell.pinIndex.count(pin.name)) fail(r.line, "pin '" + pin.name + "' of " + cell.name + " given twice");
            cell.pinIndex[pin.name] = static_cast<int>(cell.pins.size());
            cell.pins.push_back(std::move(pin));
        }

        for (LibCell& cell : snap.cells)
            for (LibPin& pin : cell.pins)
                for (const std::string& v : pin.expr.variables()) pin.exprPins.push_back(cell.pin(v));

        static const std::set<std::string> seqKeys = {"state", "clocked_on", "next_state", "enable", "data_in", "clear",
                                                      "preset", "type", "clock", "test", "out"};
        for (const Record& r : all("lseq")) {
            needFields(r, 3, 64);
            LibCell& cell = cellOf(r, 1);
            if (cell.seq.kind != SeqKind::None) fail(r.line, "a second lseq line for " + cell.name);
            const std::string& kind = r.fields[2];
            if (kind == "ff") cell.seq.kind = SeqKind::Flop;
            else if (kind == "latch") cell.seq.kind = SeqKind::Latch;
            else if (kind == "clock_gate") cell.seq.kind = SeqKind::ClockGate;
            else fail(r.line, "unknown lseq kind '" + kind + "'");
            for (size_t i = 3; i < r.fields.size(); ++i) {
                std::string key, value;
                if (!splitKey(r.fields[i], key, value) || !seqKeys.count(key))
                    fail(r.line, "unknown lseq field '" + r.fields[i] + "'");
                cell.seq.fields[key] = value;
            }
            deriveSeqPins(r, cell);
        }

        for (const Record& r : all("ldelay")) {
            needFields(r, 5, 5);
            LibCell& cell = cellOf(r, 1);
            cell.hasDelay = true;
            cell.delaySlow = number(r, 2);
            cell.delayFast = number(r, 3);
            cell.delayCap = number(r, 4);
        }
    }

    int pinOf(const Record& r, const LibCell& cell, const std::string& name) {
        int pin = cell.pin(name);
        if (pin < 0) fail(r.line, cell.name + " has no pin '" + name + "'");
        return pin;
    }

    // A one-variable function such as "CLK" or "!CLK"
    int singlePin(const Record& r, const LibCell& cell, const std::string& key, bool& negated) {
        std::string text = cell.seq.field(key);
        if (text.empty()) fail(r.line, cell.name + " lacks '" + key + "'");
        Expr expr = parseFunction(r, text);
        if (expr.variables().size() != 1) return -1;
        std::vector<Tri> values(1, Tri::Unknown);
        int sense = expr.follows(values, 0);
        if (sense == 0) return -1;
        negated = sense < 0;
        return pinOf(r, cell, expr.variables()[0]);
    }

    int outputPin(const LibCell& cell) {
        std::string state = cell.seq.field("state");
        state = state.substr(0, state.find(','));
        for (size_t i = 0; i < cell.pins.size(); ++i) {
            const LibPin& pin = cell.pins[i];
            if (pin.direction != Direction::Output || pin.expr.empty()) continue;
            const auto& vars = pin.expr.variables();
            if (vars.size() == 1 && vars[0] == state) return static_cast<int>(i);
        }
        return -1;
    }

    void deriveSeqPins(const Record& r, LibCell& cell) {
        SeqPins& p = cell.seqPins;
        if (cell.seq.kind == SeqKind::ClockGate) {
            for (const char* key : {"clock", "enable", "test", "out"})
                if (cell.seq.field(key).empty()) fail(r.line, "clock gate " + cell.name + " lacks '" + key + "'");
            p.gateClock = pinOf(r, cell, cell.seq.field("clock"));
            p.gateEnable = pinOf(r, cell, cell.seq.field("enable"));
            p.gateTest = pinOf(r, cell, cell.seq.field("test"));
            p.gateOut = pinOf(r, cell, cell.seq.field("out"));
            return;
        }

        if (cell.seq.field("state").empty()) fail(r.line, cell.name + " lacks 'state'");
        p.output = outputPin(cell);
        for (const char* key : {"clear", "preset"}) {
            std::string text = cell.seq.field(key);
            if (text.empty()) continue;
            p.hasAsync = true;
            Expr expr = parseFunction(r, text);
            for (const std::string& v : expr.variables()) p.asyncPins.push_back(pinOf(r, cell, v));
        }

        if (cell.seq.kind == SeqKind::Latch) {
            p.clock = singlePin(r, cell, "enable", p.clockNegated);
            bool inverted = false;
            p.data = singlePin(r, cell, "data_in", inverted);
            return;
        }

        p.clock = singlePin(r, cell, "clocked_on", p.clockNegated);
        std::string text = cell.seq.field("next_state");
        if (text.empty()) fail(r.line, cell.name + " lacks 'next_state'");
        Expr next = parseFunction(r, text);
        const auto& vars = next.variables();
        for (const std::string& v : vars) pinOf(r, cell, v);
        size_t n = vars.size();

        if (n == 1) {
            p.data = cell.pin(vars[0]);
            return;
        }

        // try each variable as the scan select
        for (size_t select = 0; select < n && !p.scan; ++select) {
            std::vector<Tri> values(n, Tri::Unknown);
            values[select] = Tri::One;
            int scanVar = -1;
            int scanSense = 0;
            for (size_t v = 0; v < n; ++v) {
                if (v == select) continue;
                int sense = next.follows(values, static_cast<int>(v));
                if (sense != 0) {
                    scanVar = static_cast<int>(v);
                    scanSense = sense;
                    break;
                }
            }
            if (scanVar < 0) continue;
            values[select] = Tri::Zero;
            int dataVar = -1;
            for (size_t v = 0; v < n; ++v) {
                if (v == select || static_cast<int>(v) == scanVar) continue;
                if (next.follows(values, static_cast<int>(v)) != 0) {
                    dataVar = static_cast<int>(v);
                    break;
                }
            }
            if (dataVar < 0) continue;
            p.scan = true;
            p.scanEnable = cell.pin(vars[select]);
            p.scanIn = cell.pin(vars[scanVar]);
            p.scanInInverted = scanSense < 0;
            p.data = cell.pin(vars[dataVar]);
        }
    }

    PinRef pinRef(const Record& r, const std::string& inst, const std::string& pin) {
        if (inst == "@") {
            int port = snap.findPort(pin);
            if (port < 0) fail(r.line, "unknown port '" + pin + "'");
            return {-1, port};
        }
        int index = snap.findInst(inst);
        if (index < 0) fail(r.line, "unknown instance '" + inst + "'");
        int p = snap.master(index).pin(pin);
        if (p < 0) fail(r.line, "instance '" + inst + "' of " + snap.master(index).name + " has no pin '" + pin + "'");
        return {index, p};
    }

    void design() {
        for (const Record& r : all("port")) {
            needFields(r, 6, 6);
            Port port;
            port.name = r.fields[1];
            port.direction = direction(r, 2, false);
            port.x = integer(r, 3);
            port.y = integer(r, 4);
            if (snap.portIndex.count(port.name)) fail(r.line, "port '" + port.name + "' given twice");
            snap.portIndex[port.name] = static_cast<int>(snap.ports.size());
            snap.ports.push_back(port);
        }

        static const std::set<std::string> orients = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"};
        for (const Record& r : all("inst")) {
            needFields(r, 7, 9);
            Instance inst;
            inst.name = r.fields[1];
            inst.master = snap.findCell(r.fields[2]);
            if (inst.master < 0) fail(r.line, "unknown master '" + r.fields[2] + "'");
            inst.x = integer(r, 3);
            inst.y = integer(r, 4);
            inst.orient = r.fields[5];
            static const std::map<std::string, std::string> defNames = {
                {"N", "R0"}, {"S", "R180"}, {"W", "R90"}, {"E", "R270"},
                {"FN", "MY"}, {"FS", "MX"}, {"FW", "MXR90"}, {"FE", "MYR90"}};
            auto alias = defNames.find(inst.orient);
            if (alias != defNames.end()) inst.orient = alias->second;
            if (!orients.count(inst.orient)) fail(r.line, "unknown orientation '" + r.fields[5] + "'");
            const std::string& status = r.fields[6];
            if (status == "placed") inst.status = PlaceStatus::Placed;
            else if (status == "fixed" || status == "firm") inst.status = PlaceStatus::Fixed;
            else if (status == "unplaced") inst.status = PlaceStatus::Unplaced;
            else fail(r.line, "unknown placement status '" + status + "'");
            for (size_t i = 7; i < r.fields.size(); ++i) {
                const std::string& f = r.fields[i];
                if (f == "dont_touch") {
                    inst.dontTouch = true;
                } else if (f.rfind("halo=", 0) == 0) {
                    std::string list = f.substr(5);
                    std::vector<std::string> parts;
                    size_t start = 0;
                    for (;;) {
                        size_t comma = list.find(',', start);
                        parts.push_back(list.substr(start, comma - start));
                        if (comma == std::string::npos) break;
                        start = comma + 1;
                    }
                    if (parts.size() != 4) fail(r.line, "halo needs four values");
                    for (int k = 0; k < 4; ++k) {
                        Record one{r.line, {"halo", parts[k]}};
                        inst.halo[k] = integer(one, 1);
                    }
                    inst.hasHalo = true;
                } else {
                    fail(r.line, "unknown inst flag '" + f + "'");
                }
            }
            inst.pinNet.assign(snap.cells[inst.master].pins.size(), -1);
            if (snap.instIndex.count(inst.name)) fail(r.line, "instance '" + inst.name + "' given twice");
            snap.instIndex[inst.name] = static_cast<int>(snap.insts.size());
            snap.insts.push_back(std::move(inst));
        }

        static const std::set<std::string> netTypes = {"signal", "clock", "reset", "scan", "tieoff", "power", "ground"};
        for (const Record& r : all("net")) {
            needFields(r, 3, 1u << 30);
            if (r.fields.size() % 2 != 1) fail(r.line, "net '" + r.fields[1] + "' has an odd number of pin fields");
            Net net;
            net.name = r.fields[1];
            net.type = r.fields[2];
            if (!netTypes.count(net.type)) fail(r.line, "unknown net type '" + net.type + "'");
            if (snap.netIndex.count(net.name)) fail(r.line, "net '" + net.name + "' given twice");
            int index = static_cast<int>(snap.nets.size());
            for (size_t i = 3; i < r.fields.size(); i += 2) {
                bool first = i == 3;
                if (first && r.fields[i] == "-" && r.fields[i + 1] == "-") continue;
                PinRef ref = pinRef(r, r.fields[i], r.fields[i + 1]);
                if (first) {
                    bool drives = ref.inst < 0 ? snap.ports[ref.pin].direction != Direction::Output
                                               : snap.master(ref.inst).pins[ref.pin].direction != Direction::Input;
                    if (!drives) fail(r.line, "net '" + net.name + "' has a driver that cannot drive");
                    net.hasDriver = true;
                    net.driver = ref;
                } else {
                    net.loads.push_back(ref);
                }
                int& slot = ref.inst < 0 ? snap.ports[ref.pin].net : snap.insts[ref.inst].pinNet[ref.pin];
                if (slot >= 0 && slot != index)
                    fail(r.line, "pin " + r.fields[i] + " " + r.fields[i + 1] + " is on two nets");
                slot = index;
            }
            snap.netIndex[net.name] = index;
            snap.nets.push_back(std::move(net));
        }

        for (const Record& r : all("port")) {
            const std::string& name = r.fields[5];
            if (name == "-") continue;
            int net = snap.findNet(name);
            Port& port = snap.ports[snap.findPort(r.fields[1])];
            if (net < 0) fail(r.line, "port '" + port.name + "' names unknown net '" + name + "'");
            if (port.net >= 0 && port.net != net)
                fail(r.line, "port '" + port.name + "' is on net '" + snap.nets[port.net].name + "', not '" + name + "'");
            port.net = net;
        }
    }

    int port(const Record& r, const std::string& name) {
        int index = snap.findPort(name);
        if (index < 0) fail(r.line, "unknown port '" + name + "'");
        return index;
    }

    void constraints() {
        std::set<std::string> clockNames;
        for (const Record& r : all("clock")) {
            needFields(r, 3, 1u << 20);
            Clock clock;
            clock.name = r.fields[1];
            clock.period = number(r, 2);
            for (size_t i = 3; i < r.fields.size(); ++i) clock.sources.push_back(port(r, r.fields[i]));
            if (!clockNames.insert(clock.name).second) fail(r.line, "clock '" + clock.name + "' given twice");
            snap.clocks.push_back(clock);
        }
        for (const Record& r : all("async_clocks")) {
            needFields(r, 3, 1u << 20);
            for (size_t i = 1; i < r.fields.size(); ++i)
                if (!clockNames.count(r.fields[i])) fail(r.line, "unknown clock '" + r.fields[i] + "'");
            for (size_t i = 1; i < r.fields.size(); ++i)
                for (size_t j = i + 1; j < r.fields.size(); ++j)
                    snap.asyncClocks.emplace_back(r.fields[i], r.fields[j]);
        }
        for (const Record& r : all("async_input")) {
            needFields(r, 2, 1u << 20);
            for (size_t i = 1; i < r.fields.size(); ++i) snap.asyncInputs.push_back(port(r, r.fields[i]));
        }
        specLines();
    }

    void specLines() {
        Spec& spec = snap.spec;
        std::set<std::string> seen;
        for (const Record& r : all("spec")) {
            needFields(r, 2, 1u << 20);
            const std::string& key = r.fields[1];
            bool repeatable = key == "case" || key == "mix" || key == "exclude" || key == "dont_touch" ||
                              key == "synchronizer" || key == "option";
            if (!repeatable && !seen.insert(key).second) fail(r.line, "a second 'spec " + key + "' line");
            if (key == "chains") {
                needFields(r, 3, 3);
                spec.chains = static_cast<int>(integer(r, 2));
                if (spec.chains < 1) fail(r.line, "spec chains must be at least 1");
                spec.specLine = r.line;
            } else if (key == "scan_in" || key == "scan_out") {
                needFields(r, 3, 1u << 20);
                auto& list = key == "scan_in" ? spec.scanIn : spec.scanOut;
                list.assign(r.fields.begin() + 2, r.fields.end());
            } else if (key == "scan_enable" || key == "test_mode") {
                needFields(r, 3, 3);
                (key == "scan_enable" ? spec.scanEnable : spec.testMode) = r.fields[2];
            } else if (key == "case") {
                needFields(r, 4, 4);
                if (r.fields[3] != "0" && r.fields[3] != "1") fail(r.line, "spec case value must be 0 or 1");
                spec.cases.emplace_back(r.fields[2], r.fields[3] == "1" ? 1 : 0);
            } else if (key == "shift_period") {
                needFields(r, 3, 3);
                spec.shiftPeriod = number(r, 2);
                if (spec.shiftPeriod <= 0) fail(r.line, "spec shift_period must be positive");
            } else if (key == "mix") {
                needFields(r, 4, 1u << 20);
                spec.mixes.emplace_back(r.fields[2], std::vector<std::string>(r.fields.begin() + 3, r.fields.end()));
                for (const std::string& cls : spec.mixes.back().second) {
                    size_t slash = cls.rfind('/');
                    std::string edge = slash == std::string::npos ? "" : cls.substr(slash + 1);
                    if (slash == 0 || (edge != "rise" && edge != "fall"))
                        fail(r.line, "mix class '" + cls + "' is not PORT/rise or PORT/fall");
                }
            } else if (key == "mix_all") {
                needFields(r, 2, 2);
                spec.mixAll = true;
            } else if (key == "exclude" || key == "dont_touch") {
                needFields(r, 3, 1u << 20);
                std::string reason;
                for (size_t i = 3; i < r.fields.size(); ++i) reason += (i > 3 ? " " : "") + unquote(r.fields[i]);
                (key == "exclude" ? spec.excludes : spec.dontTouch).emplace_back(r.fields[2], reason);
            } else if (key == "synchronizer") {
                needFields(r, 3, 3);
                spec.synchronizers.push_back(r.fields[2]);
            } else if (key == "option") {
                needFields(r, 4, 1u << 20);
                option(r);
            } else {
                fail(r.line, "unknown spec line '" + key + "'");
            }
        }
        if (spec.chains < 0) throw badInput("no 'spec chains' line");
        if (spec.scanIn.empty()) throw badInput("no 'spec scan_in' line");
        if (spec.scanOut.empty()) throw badInput("no 'spec scan_out' line");
        if (spec.scanEnable.empty()) throw badInput("no 'spec scan_enable' line");
    }

    void option(const Record& r) {
        Options& o = snap.spec.options;
        const std::string& name = r.fields[2];
        auto value = [&]() {
            needFields(r, 4, 4);
            return number(r, 3);
        };
        if (name == "channel_min_um") o.channelMinUm = value();
        else if (name == "channel_penalty_um") o.channelPenaltyUm = value();
        else if (name == "route_margin") o.routeMargin = value();
        else if (name == "slack_margin_ps") o.slackMarginPs = value();
        else if (name == "hold_target_ps") o.holdTargetPs = value();
        else if (name == "lockup_rise" || name == "lockup_fall") {
            needFields(r, 4, 4);
            (name == "lockup_rise" ? o.lockupRise : o.lockupFall) = r.fields[3];
        } else if (name == "delay_cells") {
            o.delayCells.assign(r.fields.begin() + 3, r.fields.end());
        } else if (name == "change_cost_um") {
            o.changeCostUm = value();
            if (o.changeCostUm < 0) fail(r.line, "change_cost_um must not be negative");
        } else if (name == "move_cost_um") {
            o.moveCostUm = value();
            if (o.moveCostUm < 0) fail(r.line, "move_cost_um must not be negative");
        } else {
            fail(r.line, "unknown option '" + name + "'");
        }
        if (o.routeMargin < 1) fail(r.line, "route_margin must be at least 1");
    }

    std::pair<int, int> instPin(const Record& r) {
        int inst = snap.findInst(r.fields[1]);
        if (inst < 0) fail(r.line, "unknown instance '" + r.fields[1] + "'");
        int pin = pinOf(r, snap.master(inst), r.fields[2]);
        return {inst, pin};
    }

    int instOnly(const Record& r) {
        int inst = snap.findInst(r.fields[1]);
        if (inst < 0) fail(r.line, "unknown instance '" + r.fields[1] + "'");
        return inst;
    }

    void timing() {
        for (const Record& r : all("slack")) {
            needFields(r, 4, 4);
            snap.slack[instPin(r)] = number(r, 3);
        }
        for (const Record& r : all("drive")) {
            needFields(r, 7, 7);
            // a limit that Liberty does not give is written as "-"
            auto limitField = [&](size_t i) { return r.fields[i] == "-" ? kMissing : number(r, i); };
            snap.drive[instPin(r)] = Drive{number(r, 3), limitField(4), number(r, 5), limitField(6)};
        }
        for (const Record& r : all("arrival")) {
            needFields(r, 5, 5);
            snap.arrival[instPin(r).first] = Arrival{number(r, 3), number(r, 4)};
        }
        for (const Record& r : all("arrival_late")) {
            needFields(r, 4, 4);
            snap.arrivalLate[instPin(r).first] = number(r, 3);
        }
        for (const Record& r : all("clocknet")) {
            needFields(r, 4, 4);
            int net = snap.findNet(r.fields[1]);
            if (net < 0) fail(r.line, "unknown net '" + r.fields[1] + "'");
            if (snap.clockNets.count(net)) fail(r.line, "a second 'clocknet' line for " + r.fields[1]);
            snap.clockNets[net] = ClockSpread{number(r, 2), number(r, 3)};
        }
        for (const Record& r : all("clk2q")) {
            needFields(r, 4, 4);
            snap.clk2q[instOnly(r)] = Arrival{number(r, 2), number(r, 3)};
        }
        for (const Record& r : all("hold")) {
            needFields(r, 4, 4);
            snap.hold[instPin(r)] = number(r, 3);
        }
        for (const Record& r : all("setup")) {
            needFields(r, 4, 4);
            snap.setup[instPin(r)] = number(r, 3);
        }
        for (const Record& r : all("measured")) {
            needFields(r, 5, 5);
            auto slackField = [&](size_t i) { return r.fields[i] == "-" ? kMissing : number(r, i); };
            auto key = instPin(r);
            if (snap.measured.count(key)) fail(r.line, "a second 'measured' line for " + r.fields[1] + " " + r.fields[2]);
            snap.measured[key] = Measured{slackField(3), slackField(4)};
        }
        for (const Record& r : all("measured_port")) {
            needFields(r, 4, 4);
            auto slackField = [&](size_t i) { return r.fields[i] == "-" ? kMissing : number(r, i); };
            int at = port(r, r.fields[1]);
            if (snap.measuredPort.count(at)) fail(r.line, "a second 'measured_port' line for " + r.fields[1]);
            snap.measuredPort[at] = Measured{slackField(2), slackField(3)};
        }
        for (const char* key : {"port_arrival", "port_required"}) {
            bool input = std::string(key) == "port_arrival";
            auto& lines = input ? snap.portArrival : snap.portRequired;
            for (const Record& r : all(key)) {
                needFields(r, 5, 5);
                int at = port(r, r.fields[1]);
                Direction wanted = input ? Direction::Input : Direction::Output;
                if (snap.ports[at].direction != wanted)
                    fail(r.line, std::string("'") + key + "' for " + r.fields[1] + ", which is not an " +
                                     (input ? "input" : "output") + " port");
                if (lines.count(at)) fail(r.line, std::string("a second '") + key + "' line for " + r.fields[1]);
                PortTiming t;
                if (r.fields[2] == "fall") t.fall = true;
                else if (r.fields[2] != "rise") fail(r.line, "edge '" + r.fields[2] + "' is neither rise nor fall");
                t.fast = number(r, 3);
                t.slow = number(r, 4);
                lines[at] = t;
            }
        }
    }

    void chains() {
        std::map<long, int> byIndex;
        for (const Record& r : all("chain")) {
            needFields(r, 4, 4);
            BuiltChain chain;
            chain.index = static_cast<int>(integer(r, 1));
            chain.scanIn = port(r, r.fields[2]);
            chain.scanOut = port(r, r.fields[3]);
            if (byIndex.count(chain.index)) fail(r.line, "chain " + r.fields[1] + " given twice");
            byIndex[chain.index] = static_cast<int>(snap.chains.size());
            snap.chains.push_back(chain);
        }
        std::set<int> used;
        for (const Record& r : all("elem")) {
            needFields(r, 6, 6);
            long index = integer(r, 1);
            auto it = byIndex.find(index);
            if (it == byIndex.end()) fail(r.line, "elem of undefined chain " + r.fields[1]);
            ChainElem elem;
            elem.inst = snap.findInst(r.fields[2]);
            if (elem.inst < 0) fail(r.line, "unknown instance '" + r.fields[2] + "'");
            pinOf(r, snap.master(elem.inst), r.fields[3]);
            pinOf(r, snap.master(elem.inst), r.fields[4]);
            elem.inPin = r.fields[3];
            elem.outPin = r.fields[4];
            elem.bits = static_cast<int>(integer(r, 5));
            if (!used.insert(elem.inst).second) fail(r.line, "instance '" + r.fields[2] + "' is on two chains");
            snap.chains[it->second].elems.push_back(elem);
        }
        std::sort(snap.chains.begin(), snap.chains.end(),
                  [](const BuiltChain& a, const BuiltChain& b) { return a.index < b.index; });
    }

    void previousChains() {
        std::map<long, PreviousChain> byIndex;
        for (const Record& r : all("previous_chain")) {
            needFields(r, 4, 4);
            long index = integer(r, 1);
            if (index < 0) fail(r.line, "previous chain index must not be negative");
            if (byIndex.count(index)) fail(r.line, "previous chain " + r.fields[1] + " given twice");
            PreviousChain& chain = byIndex[index];
            chain.index = static_cast<int>(index);
            chain.scanIn = r.fields[2];
            chain.scanOut = r.fields[3];
            chain.line = r.line;
        }
        long expected = 0;
        for (const auto& entry : byIndex) {
            if (entry.first != expected)
                fail(entry.second.line, "previous chains must be numbered from 0 without a gap, and " +
                                            std::to_string(expected) + " is missing");
            ++expected;
        }
        std::set<std::string> seen;
        for (const Record& r : all("previous")) {
            needFields(r, 3, 3);
            auto it = byIndex.find(integer(r, 1));
            if (it == byIndex.end()) fail(r.line, "previous flop of undefined previous chain " + r.fields[1]);
            if (!seen.insert(r.fields[2]).second) fail(r.line, "'" + r.fields[2] + "' is on two previous chains");
            it->second.flops.push_back(r.fields[2]);
        }
        for (auto& entry : byIndex) snap.previous.push_back(std::move(entry.second));
    }
};

}  // namespace

std::vector<std::string> splitFields(const std::string& line, int lineNumber) {
    std::vector<std::string> fields;
    size_t i = 0;
    size_t n = line.size();
    while (i < n) {
        while (i < n && (line[i] == ' ' || line[i] == '\t')) ++i;
        if (i >= n) break;
        if (line[i] == '#') break;
        std::string field;
        while (i < n && line[i] != ' ' && line[i] != '\t') {
            if (line[i] == '"') {
                size_t close = line.find('"', i + 1);
                if (close == std::string::npos) fail(lineNumber, "unclosed quote");
                field.append(line, i, close - i + 1);
                i = close + 1;
            } else {
                field.push_back(line[i++]);
            }
        }
        fields.push_back(std::move(field));
    }
    return fields;
}

bool globMatch(const std::string& pattern, const std::string& text) {
    size_t p = 0, t = 0, star = std::string::npos, mark = 0;
    while (t < text.size()) {
        if (p < pattern.size() && pattern[p] == '*') {
            star = p++;
            mark = t;
        } else if (p < pattern.size() && pattern[p] == text[t]) {
            ++p;
            ++t;
        } else if (star != std::string::npos) {
            p = star + 1;
            t = ++mark;
        } else {
            return false;
        }
    }
    while (p < pattern.size() && pattern[p] == '*') ++p;
    return p == pattern.size();
}

void Snapshot::footprint(int inst, double& width, double& height) const {
    const LibCell& cell = master(inst);
    const std::string& o = insts[inst].orient;
    bool turned = o == "R90" || o == "R270" || o == "MXR90" || o == "MYR90";
    width = double(turned ? cell.height : cell.width);
    height = double(turned ? cell.width : cell.height);
}

void Snapshot::centre(int inst, double& x, double& y) const {
    double w, h;
    footprint(inst, w, h);
    x = double(insts[inst].x) + w / 2;
    y = double(insts[inst].y) + h / 2;
}

void Snapshot::pinPoint(const PinRef& ref, double& x, double& y) const {
    if (ref.inst < 0) {
        x = double(ports[ref.pin].x);
        y = double(ports[ref.pin].y);
    } else {
        centre(ref.inst, x, y);
    }
}

Snapshot parseSnapshot(const std::string& text) {
    Reader reader;
    reader.read(text);
    return std::move(reader.snap);
}

Snapshot readSnapshot(const std::string& path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw badInput("cannot read '" + path + "'");
    std::ostringstream text;
    text << in.rdbuf();
    return parseSnapshot(text.str());
}

}  // namespace alnasl
